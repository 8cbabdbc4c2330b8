from collections import defaultdict
from dataclasses import dataclass, field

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


if __name__ == "__main__":
    planned = Plan()
    conflicts, hazards, overlaps = report(planned, "planned schedule")
    assert not conflicts and not hazards and not overlaps
    assert planned.latency() == 1540 and min(loop_slack(planned)) >= 0 and minimum_b_start(planned)[0] == planned.b_start
    alternative = Plan(c_start=0, a_start=256, b_start=512, a_lead=1, engine=ALTERNATIVE)
    report(alternative, "alternative schedule")
