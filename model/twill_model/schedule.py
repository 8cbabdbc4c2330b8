from collections import defaultdict, deque
from dataclasses import dataclass, field

import numpy as np

from .engine import REVISED_ORDER, delays, input_index, input_position, output_index, output_position

PERIOD = 896
POINTS = 256
HALF = 128
ENGINE_LATENCY = 16
PASS_DELAY = POINTS - 1 + ENGINE_LATENCY
SLOT_CYCLES = 7
SLOT_CLOSE = 4
APPLY_LEAD = 7
WINDOW_READ_LEAD = 3
UPDATE_READ_LEAD = 3
UPDATE_WRITE_DELAY = 6
REORDER_TO_DECISION = 5
REORDER_TO_PORT = 8
BUFFERED_POSITIONS = 16
PREFETCH_PHASE = 300

SINGLE_PORT = ("rx_spectrum0", "rx_spectrum1", "eq_spectrum", "dec_spectrum")
TWO_PORT = ("rx_window", "delay128", "delay64", "ff_taps", "fb_taps")


def bit(value, n):
    """Bit n of an integer."""
    return (value >> n) & 1


@dataclass
class Engine:
    """Engine output order: stage_bits[i] is the position bit that carries index bit i."""
    stage_bits: tuple = (7, 6, 5, 4, 3, 2, 1, 0)

    def index(self, position):
        """Bin or time index carried at an output position."""
        return sum(bit(position, b) << i for i, b in enumerate(self.stage_bits))

    def position(self, index):
        """Output position that carries an index."""
        return sum(bit(index, i) << b for i, b in enumerate(self.stage_bits))


STANDARD = Engine()
ALTERNATIVE = Engine((7, 5, 3, 1, 0, 2, 4, 6))


@dataclass
class Access:
    """One use of a memory port, with the data cells it writes or reads."""
    cycle: int
    memory: str
    port: str
    write: bool
    address: int
    cells: list
    label: str


@dataclass
class Plan:
    """Pass start phases, how far ahead pass A runs, and the engine order."""
    c_start: int = 0
    b_start: int = 377
    a_start: int = 640
    a_lead: int = 2
    engine: Engine = field(default_factory=Engine)

    def first_strobe(self):
        """Cycle of the first strobe (slot 0) relative to phase 0 of period 0."""
        last_read = self.a_start - WINDOW_READ_LEAD + POINTS - 1 - PERIOD * self.a_lead
        last_written = SLOT_CYCLES * (HALF - 1) + SLOT_CLOSE
        return last_read - 1 - last_written

    def c_out(self, position):
        return self.c_start + PASS_DELAY + position

    def b_out(self, position):
        return self.b_start + PASS_DELAY + position

    def a_out(self, position):
        return self.a_start + PASS_DELAY + position

    def reorder_read(self, j):
        """Phase of the reorder read of the pair holding time index j."""
        return self.b_start + (j & ~1) - REORDER_TO_DECISION

    def port_phase(self, j):
        """Phase in which symbol j is on the output port register."""
        return self.reorder_read(j) + REORDER_TO_PORT + (j & 1)

    def earliest_latency(self):
        """Latency if the output bus had reorder reads of its own, as early as the writes allow."""
        offset = max(self.c_out(self.engine.position(j)) + 2 + REORDER_TO_PORT - (j & ~1) for j in range(HALF, POINTS))
        last_strobe = self.first_strobe() + SLOT_CYCLES * (HALF - 1)
        return offset + POINTS - 1 - last_strobe

    def latency(self):
        """Cycles from a block's last nominal strobe to its last output on the port."""
        last_strobe = self.first_strobe() + SLOT_CYCLES * (HALF - 1)
        return self.port_phase(POINTS - 1) - last_strobe


def accesses(plan, periods):
    """Every memory access of periods -2 .. periods-1, cycles relative to phase 0 of period 0."""
    engine = plan.engine
    result = []

    def add(cycle, memory, port, write, address, cells, label):
        result.append(Access(cycle, memory, port, write, address, cells, label))

    def taps_key(block):
        # the update of block 0 is held, so the next apply still reads the initial values
        return ("taps", block if block >= 1 else -1)

    buffered = set(range(POINTS - BUFFERED_POSITIONS, POINTS))

    # receive window: one write per slot, pass A reads
    first = plan.first_strobe()
    for slot in range(HALF * (periods + plan.a_lead + 1)):
        add(first + SLOT_CYCLES * slot + SLOT_CLOSE, "rx_window", "a", True, slot % POINTS,
            [((slot % POINTS,), ("slot", slot))], f"slot {slot}")
    for period in range(-2, periods):
        base = PERIOD * period
        block = period + plan.a_lead
        for n in range(POINTS):
            slot = HALF * (block - 1) + n
            if slot >= 0:
                add(base + plan.a_start - WINDOW_READ_LEAD + n, "rx_window", "b", False, slot % POINTS,
                    [((slot % POINTS,), ("slot", slot))], f"A({block}) window {n}")

        # engine delay lines run every cycle
        for phase in range(PERIOD):
            for memory in ("delay128", "delay64"):
                add(base + phase, memory, "a", True, phase % POINTS, [], "delay write")
                add(base + phase, memory, "b", False, phase % POINTS, [], "delay read")

        # receive spectrum written by pass A
        bank = f"rx_spectrum{block % 2}"
        for position in range(POINTS):
            k = engine.index(position)
            add(base + plan.a_out(position) + 1, bank, "", True, k, [((k,), ("R", block, k))], f"A({block}) R{k}")

    for period in range(-1, periods):
        base = PERIOD * period
        bank = f"rx_spectrum{period % 2}"

        # apply of C(p)
        if period >= 0:
            for k in range(POINTS):
                cycle = base + plan.c_start + k - APPLY_LEAD
                for memory in ("ff_taps", "fb_taps"):
                    add(cycle, memory, "b", False, k, [((k,), taps_key(period - 1))], f"apply C({period}) tap {k}")
                add(cycle, bank, "", False, k, [((k,), ("R", period, k))], f"apply C({period}) R{k}")
                if period >= 1 and engine.position(k) not in buffered:
                    add(cycle, "dec_spectrum", "", False, k, [((k, 0), ("X", period - 1, k))], f"apply C({period}) X{k}")
                add(base + plan.c_start + k, "eq_spectrum", "", True, k, [((k,), ("ZX", period, k))], f"apply C({period}) Z{k}")

            # reorder of C(p) into symbol order
            for position in range(POINTS):
                j = engine.index(position)
                if j >= HALF:
                    word = (j - HALF) >> 1
                    add(base + plan.c_out(position) + 1, "dec_spectrum", "", True, word,
                        [((word, j & 1), ("y", period, j))], f"C({period}) y{j}")
            for j in range(HALF, POINTS, 2):
                word = (j - HALF) >> 1
                add(base + plan.reorder_read(j), "dec_spectrum", "", False, word,
                    [((word, 0), ("y", period, j)), ((word, 1), ("y", period, j + 1))], f"C({period}) pair {j}")

            # pass B output: decision spectrum, update reads and tap writes
            for position in range(POINTS):
                k = engine.index(position)
                out = base + plan.b_out(position)
                if position not in buffered:
                    add(out + 1, "dec_spectrum", "", True, k, [((k, 0), ("X", period, k))], f"B({period}) X{k}")
                    read = out - UPDATE_READ_LEAD
                else:
                    read = base + PREFETCH_PHASE + position - (POINTS - BUFFERED_POSITIONS)
                for memory in ("ff_taps", "fb_taps"):
                    add(read, memory, "b", False, k, [((k,), taps_key(period - 1))], f"update {period} tap {k}")
                add(read, "eq_spectrum", "", False, k, [((k,), ("ZX", period, k))], f"update {period} Z{k}")
                add(read, bank, "", False, k, [((k,), ("R", period, k))], f"update {period} R{k}")
                if period >= 1:
                    for memory in ("ff_taps", "fb_taps"):
                        add(out + UPDATE_WRITE_DELAY, memory, "a", True, k, [((k,), ("taps", period))], f"update {period} write {k}")

        # tap initialisation stream of period -1, on phases alone
        else:
            for position in range(POINTS):
                k = engine.index(position)
                for memory in ("ff_taps", "fb_taps"):
                    add(base + plan.b_out(position) + UPDATE_WRITE_DELAY, memory, "a", True, k,
                        [((k,), ("taps", -1))], f"initialise tap {k}")
    return result


def port_conflicts(all_accesses):
    """Cycles in which a port carries more than one access, in cycle order."""
    usage = defaultdict(list)
    for access in all_accesses:
        port = access.port if access.memory in TWO_PORT else ""
        usage[(access.memory, port, access.cycle)].append(access.label)
    conflicts = [(cycle, memory, port, labels) for (memory, port, cycle), labels in usage.items() if len(labels) > 1]
    return sorted(conflicts)


def data_hazards(all_accesses):
    """Reads whose cell was last written by something other than the intended producer."""
    history = defaultdict(list)
    for access in all_accesses:
        if access.write:
            for cell, key in access.cells:
                history[(access.memory, cell)].append((access.cycle, key))
    for entries in history.values():
        entries.sort(key=lambda entry: entry[0])
    hazards = []
    for access in all_accesses:
        if access.write:
            continue
        for cell, key in access.cells:
            earlier = [entry for entry in history[(access.memory, cell)] if entry[0] < access.cycle]
            found = earlier[-1][1] if earlier else None
            if found != key:
                hazards.append((access.cycle, access.memory, access.label, key, found))
    return sorted(hazards, key=lambda hazard: hazard[0])


def engine_input_overlaps(plan):
    """Pairs of passes that share an engine input or output cycle."""
    starts = {"C": plan.c_start, "B": plan.b_start, "A": plan.a_start}
    used = defaultdict(list)
    for name, start in starts.items():
        for offset in (0, PASS_DELAY):
            for phase in range(start + offset, start + offset + POINTS):
                used[("out" if offset else "in", phase % PERIOD)].append(name)
    return sorted((side, phase, names) for (side, phase), names in used.items() if len(names) > 1)


def loop_slack(plan):
    """Spare cycles (read address cycle minus write cycle minus one) of the tap loop, decision spectrum and reorder."""
    engine = plan.engine
    buffered = range(POINTS - BUFFERED_POSITIONS, POINTS)
    tap = min(PERIOD + plan.c_start + k - APPLY_LEAD - (plan.b_out(engine.position(k)) + UPDATE_WRITE_DELAY)
              for k in range(POINTS))
    decision = min(PERIOD + plan.c_start + k - APPLY_LEAD - (plan.b_out(engine.position(k)) + 1)
                   for k in range(POINTS) if engine.position(k) not in buffered)
    reorder = min(plan.reorder_read(j) - (plan.c_out(engine.position(j)) + 1) for j in range(HALF, POINTS))
    return tap - 1, decision - 1, reorder - 1


def timeline(all_accesses, start, stop, memories=("ff_taps", "fb_taps", "eq_spectrum", "dec_spectrum")):
    """Accesses of some memories per cycle, one line per cycle."""
    lines = []
    for cycle in range(start, stop):
        entries = [f"{access.memory}{'.' + access.port if access.port else ''}: {access.label}"
                   for access in all_accesses if access.cycle == cycle and access.memory in memories]
        lines.append(f"    cycle {cycle} (phase {cycle % PERIOD}): " + "; ".join(entries))
    return lines


def minimum_b_start(plan):
    """Earliest pass B start at which every decision pair is read after both its samples are written, and the symbol that sets it."""
    engine = plan.engine
    need = {j: plan.c_out(engine.position(j)) + 2 - (j & ~1) + REORDER_TO_DECISION for j in range(HALF, POINTS)}
    critical = max(need, key=need.get)
    return need[critical], critical


def phase_table(all_accesses, plan, block=2):
    """Phase ranges of the accesses that belong to one block, relative to the period that processes it."""
    import re
    groups = defaultdict(list)
    for access in all_accesses:
        if access.memory.startswith("delay") or access.label.startswith("initialise"):
            continue
        numbers = [int(n) for n in re.findall(r"-?\d+", access.label)]
        if access.label.startswith("slot"):
            owner, period = numbers[0] // HALF, numbers[0] // HALF - plan.a_lead
        elif access.label.startswith("A("):
            owner, period = numbers[0], numbers[0] - plan.a_lead
        else:
            owner, period = numbers[0], numbers[0]
        if owner == block:
            kind = re.sub(r"-?\d+", "n", access.label)
            groups[(access.memory, access.port, kind)].append(access.cycle - PERIOD * period)
    lines = []
    for (memory, port, kind), phases in sorted(groups.items()):
        phases = sorted(phases)
        runs = [[phases[0], phases[0]]]
        for phase in phases[1:]:
            if phase - runs[-1][1] > 8:
                runs.append([phase, phase])
            runs[-1][1] = phase
        ranges = ", ".join(f"{first}..{last}" for first, last in runs)
        lines.append(f"    {memory + ('.' + port if port else ''):16s} {kind:22s} {len(phases):4d} accesses, phases {ranges}")
    return lines


def report(plan, name, periods=4):
    """Print the schedule checks of one plan and return the first conflict and hazard."""
    all_accesses = accesses(plan, periods)
    conflicts = port_conflicts(all_accesses)
    hazards = data_hazards(all_accesses)
    overlaps = engine_input_overlaps(plan)
    tap, decision, reorder = loop_slack(plan)
    print(f"{name}: passes C {plan.c_start}, B {plan.b_start}, A {plan.a_start} (window {plan.a_lead} periods ahead), "
          f"engine stage bits {plan.engine.stage_bits}")
    print(f"  first strobe at cycle {plan.first_strobe()} of period 0, block interval {PERIOD} cycles")
    print(f"  latency from last strobe to last output: {plan.latency()} cycles")
    earliest, critical = minimum_b_start(plan)
    print(f"  earliest pass B start {earliest}: time index {critical} leaves the engine at position "
          f"{plan.engine.position(critical)} in phase {plan.c_out(plan.engine.position(critical))}, is written one cycle later, "
          f"its pair is read the cycle after and reaches the decision input {REORDER_TO_DECISION} cycles after the read")
    print(f"  latency with separate, earliest output-bus reads: {plan.earliest_latency()} cycles")
    print(f"  latency for strobes 3 cycles early or late: {plan.latency() - 3} to {plan.latency() + 3} cycles")
    print(f"  spare cycles: tap loop {tap}, decision spectrum {decision}, decision reorder {reorder}")
    print(f"  engine passes sharing a cycle: {len(overlaps)}" + (f", first {overlaps[0]}" if overlaps else ""))
    print(f"  memory accesses {len(all_accesses)}, double-booked cycles {len(conflicts)}, data hazards {len(hazards)}")
    for cycle, memory, port, labels in conflicts[:6]:
        period, phase = divmod(cycle, PERIOD)
        print(f"    double-booked: cycle {cycle} (period {period} phase {phase}) {memory} {port}: {', '.join(labels)}")
    for cycle, memory, label, key, found in hazards[:6]:
        period, phase = divmod(cycle, PERIOD)
        print(f"    hazard: cycle {cycle} (period {period} phase {phase}) {memory} {label} wants {key}, finds {found}")
    if not conflicts:
        print("  accesses for block 2, phases relative to the period that processes the pass "
              "(the delay lines take one write and one read every cycle):")
        print("\n".join(phase_table(all_accesses, plan)))
    if conflicts:
        print("  accesses around the first double-booked cycle:")
        print("\n".join(timeline(all_accesses, conflicts[0][0] - 4, conflicts[0][0] + 3)))
    return conflicts, hazards, overlaps


UPDATE_READ_TO_WRITE = UPDATE_READ_LEAD + UPDATE_WRITE_DELAY
STEADY_MODES = {-1: "initialise", 0: "hold", 1: "hold"}
CHANGING_MODES = {-1: "initialise", 0: "hold", 1: "hold", 3: "hold", 4: "initialise", 5: "hold"}


@dataclass
class RevisedPlan:
    """Revised schedule: passes C(m), A(m + 1), B(m) in period m, the update of block m in period m + 1.

    The spectrum banks hold {X_m, Z_m} in bank m mod 2, two bins a word: Z pairs at words 0 to 127, X pairs at 128 to
    255, and the time-domain reorder buffer of pass C in the X words that the update has read."""
    order: tuple = REVISED_ORDER
    b_start: int = 530
    port_start: int = 475
    update_start: int = 248
    update_last_read: int = 545
    modes: dict = field(default_factory=lambda: dict(STEADY_MODES))

    def __post_init__(self):
        self.a_start = self.b_start - POINTS
        self.into = input_position(self.order)
        self.taken = input_index(self.order)
        self.out = output_position(self.order)
        self.given = output_index(self.order)
        # bins of one word: the bin bit at input position bit 0, so that the apply reads a word every other cycle
        self.pair_bit = 8 - (self.order.index(0) + 1)
        # reorder words in the order pass C completes the pairs (j, j + 1)
        pairs = sorted(range(HALF, POINTS, 2), key=lambda j: max(self.out[j], self.out[j + 1]))
        self.reorder_word = {j: POINTS // 2 + rank for rank, j in enumerate(pairs)}

    def mode(self, period):
        return self.modes.get(period, "update")

    def x_word(self, k):
        return POINTS // 2 + (int(self.into[k]) >> 1)

    def z_word(self, k):
        return int(self.into[k]) >> 1

    def half(self, k):
        return (k >> self.pair_bit) & 1

    def last_strobe(self, block):
        """Latest nominal strobe of a block's last slot that pass A's window reads allow."""
        n = np.arange(HALF, POINTS)
        read = PERIOD * (block - 1) + self.a_start - WINDOW_READ_LEAD + self.into[n]
        return int(np.min(read - 1 - SLOT_CLOSE + SLOT_CYCLES * (POINTS - 1 - n)))

    def first_strobe(self):
        return self.last_strobe(0) - SLOT_CYCLES * (HALF - 1)

    def port_cycle(self, block, j):
        return PERIOD * block + self.port_start + j - HALF

    def taps_version(self, period):
        """Last stream before a period that wrote the taps."""
        writer = period - 1
        while self.mode(writer) == "hold":
            writer -= 1
        return ("taps", writer)


def revised_accesses(plan, periods):
    """Every memory access of periods -1 .. periods-1 under the revised schedule, with the arbitrated streams placed."""
    result = []
    booked = {}
    statistics = {"pauses": defaultdict(int), "buffer": defaultdict(int), "update_end": {}}

    def key(memory, port, cycle):
        return (memory, port if memory in TWO_PORT else "", cycle)

    def add(cycle, memory, port, write, address, cells, label):
        result.append(Access(cycle, memory, port, write, address, cells, label))
        booked.setdefault(key(memory, port, cycle), label)

    def free(memory, port, cycle):
        return key(memory, port, cycle) not in booked

    def bank(block):
        return f"spectrum{block % 2}"

    first = plan.first_strobe()
    end = PERIOD * periods
    queues = defaultdict(deque)

    # receive window, slot writes and pass A reads
    for slot in range(HALF * (periods + 2)):
        add(first + SLOT_CYCLES * slot + SLOT_CLOSE, "rx_window", "a", True, slot % POINTS,
            [((slot % POINTS,), ("slot", slot))], f"slot {slot}")
    for period in range(-1, periods):
        base = PERIOD * period
        block = period + 1
        for position in range(POINTS):
            n = int(plan.taken[position])
            slot = HALF * (block - 1) + n
            # the old half of window 0 is forced to zero
            if slot >= 0:
                add(base + plan.a_start - WINDOW_READ_LEAD + position, "rx_window", "b", False, slot % POINTS,
                    [((slot % POINTS,), ("slot", slot))], f"A({block}) window {n}")
        for phase in range(PERIOD):
            for memory in ("delay128", "delay64"):
                add(base + phase, memory, "a", True, phase % POINTS, [], "delay write")
                add(base + phase, memory, "b", False, phase % POINTS, [], "delay read")
        for position in range(POINTS):
            k = int(plan.given[position])
            add(base + plan.a_start + PASS_DELAY + position + 1, f"rx_spectrum{block % 2}", "", True, k,
                [((k,), ("R", block, k))], f"A({block}) R{k}")

    for period in range(0, periods):
        base = PERIOD * period

        # apply of C(p): taps, R_p and X_(p-1) by input position, Z_p written a cycle after its second bin
        for position in range(POINTS):
            k = int(plan.taken[position])
            cycle = base + position - APPLY_LEAD
            for memory in ("ff_taps", "fb_taps"):
                add(cycle, memory, "b", False, k, [((k,), plan.taps_version(period))], f"apply C({period}) tap {k}")
            add(cycle, f"rx_spectrum{period % 2}", "", False, k, [((k,), ("R", period, k))], f"apply C({period}) R{k}")
            if position % 2 == 0:
                pair = [int(plan.taken[position]), int(plan.taken[position + 1])]
                if period >= 1:
                    add(cycle, bank(period - 1), "", False, plan.x_word(k),
                        [((plan.x_word(b), plan.half(b)), ("X", period - 1, b)) for b in pair], f"apply C({period}) X{k}")
            else:
                pair = [int(plan.taken[position - 1]), k]
                queues[bank(period)].append((base + position + 1, plan.z_word(k),
                                             [((plan.z_word(b), plan.half(b)), ("Z", period, b)) for b in pair],
                                             f"apply C({period}) Z{k}"))

        # pass C's valid half in reorder words, written a cycle after the second sample
        for j in range(HALF, POINTS, 2):
            done = base + PASS_DELAY + max(plan.out[j], plan.out[j + 1]) + 1
            word = plan.reorder_word[j]
            queues[bank(period)].append((done, word, [((word, 0), ("y", period, j)), ((word, 1), ("y", period, j + 1))],
                                         f"C({period}) y{j}"))

        # output bus, a pair every other cycle
        for j in range(HALF, POINTS, 2):
            word = plan.reorder_word[j]
            add(plan.port_cycle(period, j) - REORDER_TO_PORT, bank(period), "", False, word,
                [((word, 0), ("y", period, j)), ((word, 1), ("y", period, j + 1))], f"port {period} y{j}")

        # decision feed of B(p): a pair at its first input position, a cycle earlier where the output bus reads
        for j in range(HALF, POINTS, 2):
            word = plan.reorder_word[j]
            cycle = base + plan.b_start + min(plan.into[j], plan.into[j + 1]) - REORDER_TO_DECISION
            while not free(bank(period), "", cycle):
                cycle -= 1
            add(cycle, bank(period), "", False, word,
                [((word, 0), ("y", period, j)), ((word, 1), ("y", period, j + 1))], f"B({period}) y{j}")

        # X_p out of B(p), a word a cycle after its second bin
        for position in range(POINTS):
            k = int(plan.given[position])
            partner = k ^ (1 << plan.pair_bit)
            if plan.out[partner] < position:
                pair = [partner, k]
                queues[bank(period)].append((base + plan.b_start + PASS_DELAY + position + 1, plan.x_word(k),
                                             [((plan.x_word(b), plan.half(b)), ("X", period, b)) for b in pair],
                                             f"B({period}) X{k}"))

    # update streams (block p - 1 in period p) take free slots, buffered writes take what is left
    pending = {name: deque(sorted(queue)) for name, queue in queues.items()}
    waiting = defaultdict(deque)
    streams = {period: 0 for period in range(-1, periods)}
    next_slot = {period: PERIOD * period + plan.update_start for period in range(-1, periods)}
    for cycle in range(PERIOD * -1, end + PERIOD):
        period, phase = divmod(cycle, PERIOD)
        # buffered writes go first, and the update pauses while one waits for the bank it needs next
        for name, queue in pending.items():
            while queue and queue[0][0] <= cycle:
                waiting[name].append(queue.popleft())
            if waiting[name] and free(name, "", cycle):
                _, address, cells, label = waiting[name].popleft()
                add(cycle, name, "", True, address, cells, label)
            statistics["buffer"][name] = max(statistics["buffer"][name], len(waiting[name]))
        if period in streams and streams[period] < POINTS // 2 and cycle >= next_slot[period]:
            i = streams[period]
            block = period - 1
            mode = plan.mode(period)
            k0, k1 = int(plan.taken[2 * i]), int(plan.taken[2 * i + 1])
            if mode == "initialise":
                for offset, k in ((1, k0), (2, k1)):
                    for memory in ("ff_taps", "fb_taps"):
                        add(cycle + offset + UPDATE_READ_TO_WRITE, memory, "a", True, k, [((k,), ("taps", period))],
                            f"initialise {period} tap {k}")
                streams[period] += 1
                next_slot[period] = cycle + 2
            elif mode == "hold":
                streams[period] += 1
                next_slot[period] = cycle + 2
            else:
                # the previous decisions are read in the second cycle of the slot, or in the first when a read or
                # a waiting write of the output stage takes the second
                other = bank(block - 1)
                write_due = bool(waiting[other]) or bool(pending[other] and pending[other][0][0] <= cycle + 1)
                previous_read = None
                if free(other, "", cycle + 1) and not write_due:
                    previous_read = cycle + 1
                elif free(other, "", cycle):
                    previous_read = cycle
                needs = [(bank(block), "", cycle), (bank(block), "", cycle + 1),
                         (f"rx_spectrum{block % 2}", "", cycle + 1), (f"rx_spectrum{block % 2}", "", cycle + 2)]
                needs += [(memory, "b", cycle + offset) for memory in ("ff_taps", "fb_taps") for offset in (1, 2)]
                if previous_read is not None and all(free(*need) for need in needs):
                    cells_z = [((i, plan.half(b)), ("Z", block, b)) for b in (k0, k1)]
                    cells_x = [((POINTS // 2 + i, plan.half(b)), ("X", block, b)) for b in (k0, k1)]
                    cells_previous = [((POINTS // 2 + i, plan.half(b)), ("X", block - 1, b)) for b in (k0, k1)]
                    add(cycle, bank(block), "", False, i, cells_z, f"update {block} Z{k0}")
                    add(cycle + 1, bank(block), "", False, POINTS // 2 + i, cells_x, f"update {block} X{k0}")
                    add(previous_read, other, "", False, POINTS // 2 + i, cells_previous,
                        f"update {block} X{k0} of {block - 1}")
                    for offset, k in ((1, k0), (2, k1)):
                        add(cycle + offset, f"rx_spectrum{block % 2}", "", False, k, [((k,), ("R", block, k))],
                            f"update {block} R{k}")
                        for memory in ("ff_taps", "fb_taps"):
                            add(cycle + offset, memory, "b", False, k, [((k,), plan.taps_version(period))],
                                f"update {block} tap {k}")
                            add(cycle + offset + UPDATE_READ_TO_WRITE, memory, "a", True, k, [((k,), ("taps", period))],
                                f"update {block} write {k}")
                    streams[period] += 1
                    next_slot[period] = cycle + 2
                    if streams[period] == POINTS // 2:
                        statistics["update_end"][period] = phase + 2
                else:
                    statistics["pauses"][period] += 1
    return result, statistics


def revised_latencies(plan, all_accesses, periods):
    """Latency of every block from its last nominal strobe to its last output, checking that its last pair was read."""
    reads = {access.label: access.cycle for access in all_accesses if access.label.startswith("port")}
    latencies = []
    for block in range(periods):
        assert reads[f"port {block} y{POINTS - 2}"] + REORDER_TO_PORT + 1 == plan.port_cycle(block, POINTS - 1)
        last_strobe = plan.first_strobe() + SLOT_CYCLES * (HALF * block + HALF - 1)
        latencies.append(plan.port_cycle(block, POINTS - 1) - last_strobe)
    return latencies


def spare_cycles(all_accesses, first_period=2):
    """Fewest spare cycles per stream from periods on: from its producer's write to a read, and from the last read of
    a cell's old content to the write that replaces it."""
    import re
    writes = defaultdict(list)
    reads = defaultdict(list)
    for access in all_accesses:
        for cell, key in access.cells:
            (writes if access.write else reads)[(access.memory, cell)].append((access.cycle, key, access.label))
    ready = {}
    freed = {}
    for place, entries in writes.items():
        entries.sort(key=lambda entry: entry[0])
        for read_cycle, key, label in reads.get(place, []):
            if read_cycle < PERIOD * first_period:
                continue
            earlier = [entry for entry in entries if entry[0] < read_cycle and entry[1] == key]
            if earlier:
                kind = (place[0], re.sub(r"-?\d+", "n", label))
                ready[kind] = min(ready.get(kind, 1 << 20), read_cycle - earlier[-1][0] - 1)
        for (cycle, key, label), (next_cycle, _, next_label) in zip(entries, entries[1:]):
            last = [entry[0] for entry in reads.get(place, []) if entry[1] == key and cycle < entry[0] <= next_cycle]
            if last and next_cycle >= PERIOD * first_period:
                kind = (place[0], re.sub(r"-?\d+", "n", next_label))
                freed[kind] = min(freed.get(kind, 1 << 20), next_cycle - max(last) - 1)
    return ready, freed


def revised_report(plan, name, periods=8, table=True):
    """Print the checks of a revised plan and return its conflicts and hazards."""
    all_accesses, statistics = revised_accesses(plan, periods)
    conflicts = port_conflicts(all_accesses)
    hazards = data_hazards(all_accesses)
    latencies = revised_latencies(plan, all_accesses, periods)
    starts = Plan(c_start=0, b_start=plan.b_start, a_start=plan.a_start)
    overlaps = engine_input_overlaps(starts)
    print(f"{name}: passes C 0, A(m + 1) {plan.a_start}, B {plan.b_start}, engine stage delays {delays(plan.order)}")
    print(f"  first strobe at cycle {plan.first_strobe()} of period 0, output of symbol 128 at phase {plan.port_start}")
    print(f"  update modes by period {dict(sorted(plan.modes.items()))}, then update")
    print(f"  latency from last strobe to last output: {min(latencies)} to {max(latencies)} cycles over blocks 0 to "
          f"{periods - 1}, spread {max(latencies) - min(latencies)}")
    print(f"  engine passes sharing a cycle: {len(overlaps)}")
    ends = statistics["update_end"]
    print(f"  update pauses per period {dict(statistics['pauses'])}, last read phase per period {ends}")
    print(f"  write buffer words at most: {dict(statistics['buffer'])}")
    print(f"  memory accesses {len(all_accesses)}, double-booked cycles {len(conflicts)}, data hazards {len(hazards)}")
    for cycle, memory, port, labels in conflicts[:6]:
        period, phase = divmod(cycle, PERIOD)
        print(f"    double-booked: cycle {cycle} (period {period} phase {phase}) {memory} {port}: {', '.join(labels)}")
    for cycle, memory, label, key, found in hazards[:6]:
        period, phase = divmod(cycle, PERIOD)
        print(f"    hazard: cycle {cycle} (period {period} phase {phase}) {memory} {label} wants {key}, finds {found}")
    if table and not conflicts and not hazards:
        print("  accesses of block 3, phases of the period that starts the stream (update 3 in period 4, A(3) in period 2):")
        print("\n".join(revised_phase_table(all_accesses)))
        ready, freed = spare_cycles(all_accesses)
        print("  fewest spare cycles from a write to the read of its data:")
        print("\n".join(f"    {memory:16s} {kind:26s} {spare:4d}" for (memory, kind), spare in sorted(ready.items())))
        print("  fewest spare cycles from the last read of a word to the write that replaces it:")
        print("\n".join(f"    {memory:16s} {kind:26s} {spare:4d}" for (memory, kind), spare in sorted(freed.items())))
        slots = sorted(access.cycle - PERIOD * 4 for access in all_accesses if access.label.startswith("update 3 Z"))
        print("  update slots of period 4 (first cycle of each pair): " + ", ".join(
            f"{first}..{last} by {step}" for first, last, step in runs_of(slots)))
    return conflicts, hazards, overlaps, latencies, statistics


def runs_of(values):
    """Arithmetic runs of a sorted list as (first, last, step)."""
    runs = []
    for value in values:
        if runs and runs[-1][1] + runs[-1][2] == value and runs[-1][2] > 0:
            runs[-1][1] = value
        elif runs and runs[-1][0] == runs[-1][1]:
            runs[-1] = [runs[-1][0], value, value - runs[-1][0]]
        else:
            runs.append([value, value, 0])
    return [tuple(run) for run in runs]


def revised_phase_table(all_accesses, block=3):
    """Phase ranges of the streams of one block in the revised schedule."""
    import re
    groups = defaultdict(list)
    for access in all_accesses:
        if access.memory.startswith("delay") or access.label.startswith("slot"):
            continue
        numbers = [int(n) for n in re.findall(r"-?\d+", access.label)]
        if numbers[0] != block:
            continue
        if access.label.startswith("A("):
            period = block - 1
        elif access.label.startswith("update"):
            period = block + 1
        else:
            period = block
        kind = re.sub(r"-?\d+", "n", access.label)
        groups[(access.memory, access.port, kind)].append(access.cycle - PERIOD * period)
    lines = []
    for (memory, port, kind), phases in sorted(groups.items()):
        phases = sorted(phases)
        gaps = sorted({b - a for a, b in zip(phases, phases[1:])})
        lines.append(f"    {memory + ('.' + port if port else ''):16s} {kind:26s} {len(phases):4d} accesses, phases "
                     f"{phases[0]}..{phases[-1]}, spacing {', '.join(str(gap) for gap in gaps[:4])}")
    return lines


def buffer_flops(statistics, width=14):
    """Flops of the write buffers: per word two complex values of the engine width, an address and a valid bit."""
    return sum(words * (4 * width + 7 + 1) for words in statistics["buffer"].values())


if __name__ == "__main__":
    import argparse
    import sys

    parser = argparse.ArgumentParser(description="Schedule checks of the planned and the revised schedule.")
    parser.add_argument("--output-start", type=int, default=RevisedPlan.port_start,
                        help="phase of a block's first output in the revised schedule")
    parser.add_argument("--b-start", type=int, default=RevisedPlan.b_start, help="start of pass B in the revised schedule")
    arguments = parser.parse_args()

    planned = Plan()
    conflicts, hazards, overlaps = report(planned, "planned schedule")
    assert not conflicts and not hazards and not overlaps
    assert planned.latency() == 1540 and min(loop_slack(planned)) >= 0 and minimum_b_start(planned)[0] == planned.b_start
    alternative = Plan(c_start=0, a_start=256, b_start=512, a_lead=1, engine=ALTERNATIVE)
    report(alternative, "alternative schedule")

    failed = []
    for modes, name in ((STEADY_MODES, "revised schedule"), (CHANGING_MODES, "revised schedule, freeze and tap reset")):
        revised = RevisedPlan(b_start=arguments.b_start, port_start=arguments.output_start, modes=dict(modes))
        conflicts, hazards, overlaps, latencies, statistics = revised_report(revised, name, table=modes is STEADY_MODES)
        print(f"  write buffer flops at width 14: {buffer_flops(statistics)}")
        late = [period for period, phase in statistics["update_end"].items() if phase > revised.update_last_read]
        if late:
            print(f"  update reads R after phase {revised.update_last_read} in periods {late}")
        if conflicts or hazards or overlaps or late or max(latencies) > 1100 or max(latencies) != min(latencies):
            failed.append(name)
    if failed:
        sys.exit("not accepted: " + ", ".join(failed))
