import argparse
import itertools
from multiprocessing import Pool

import numpy as np

from twill_model import datapath

from twill_model.engine import delays, input_position, output_position, parse_order
from twill_model.schedule import (RevisedPlan, data_hazards, port_conflicts, revised_accesses, revised_latencies,
                                  APPLY_LEAD, HALF, PASS_DELAY, PERIOD, POINTS, REORDER_TO_DECISION,
                                  REORDER_TO_PORT, SLOT_CLOSE, SLOT_CYCLES, WINDOW_READ_LEAD)

PAIRS = np.arange(HALF, POINTS, 2)
VALID = np.arange(HALF, POINTS)


def pair_bit(order):
    """Bin bit that pairs two bins in one word: the one at position bit 0 of the engine input."""
    return 8 - (order.index(0) + 1)


def bounds(order):
    """Latest start of B(m) for C(m + 1), earliest start of B(m) after C(m), and the latency they give."""
    order = tuple(order)
    into = input_position(order)
    out = output_position(order)

    # X_m, two bins to a word: out of B(m), written a cycle after its second bin, read a cycle later by C(m + 1)
    low = np.arange(POINTS)[(np.arange(POINTS) >> pair_bit(order)) & 1 == 0]
    high = low | (1 << pair_bit(order))
    written = PASS_DELAY + np.maximum(out[low], out[high]) + 1
    read = PERIOD + np.minimum(into[low], into[high]) - APPLY_LEAD
    b_latest = int(np.min(read - 1 - written))

    # pass C's valid half, pairs (j, j + 1) a word: written after the second sample, read for B(m)
    written = PASS_DELAY + np.maximum(out[PAIRS], out[PAIRS + 1]) + 1
    b_earliest = int(np.max(written + 1 + REORDER_TO_DECISION - np.minimum(into[PAIRS], into[PAIRS + 1])))

    # A(m + 1) just ahead of B(m); its window reads set the last strobe, C(m + 1)'s pairs the outputs
    b_start = b_latest
    a_start = b_start - POINTS
    last_strobe = int(np.min(a_start - WINDOW_READ_LEAD + into[VALID] - SLOT_CLOSE - 1 + SLOT_CYCLES * (POINTS - 1 - VALID)))
    port_first = int(np.max(PERIOD + written + 1 + REORDER_TO_PORT - (PAIRS - HALF)))
    feasible = b_earliest <= b_start and a_start >= POINTS
    latency = port_first + HALF - 1 - last_strobe
    return dict(order=order, b_latest=b_latest, b_earliest=b_earliest, a_start=a_start, feasible=feasible,
                latency=latency, last_strobe=last_strobe, port_first=port_first)


def trial(order, b_start, port_start, periods):
    plan = RevisedPlan(order=tuple(order), b_start=b_start, port_start=port_start)
    accesses, statistics = revised_accesses(plan, periods)
    if port_conflicts(accesses) or data_hazards(accesses):
        return None
    return dict(placed=max(revised_latencies(plan, accesses, periods)), b_start=b_start, port_start=port_start,
                pauses=max(statistics["pauses"].values(), default=0), update_end=max(statistics["update_end"].values()))


def placed(order, periods=5, extra=128):
    """Earliest output start at which the cycle model of the revised memory plan shows no double-booked port and no
    hazard, with B(m) at its latest start or up to two cycles earlier. Later outputs only free the banks, so the
    start is found by bisection and then confirmed one cycle earlier."""
    r = bounds(order)
    best = None
    if r["feasible"]:
        for b_shift in range(3):
            b_start = r["b_latest"] - b_shift
            if b_start - POINTS < POINTS or b_start < r["b_earliest"]:
                continue
            low, high = r["port_first"] - PERIOD, r["port_first"] - PERIOD + extra
            found = trial(order, b_start, high, periods)
            if found is None:
                continue
            while high - low > 1:
                middle = (low + high) // 2
                result = trial(order, b_start, middle, periods)
                if result is None:
                    low = middle
                else:
                    high, found = middle, result
            if trial(order, b_start, found["port_start"] - 1, periods) is not None:
                found["monotonic"] = False
            if best is None or found["placed"] < best["placed"]:
                best = found
    return dict(r, placed=None) if best is None else dict(r, **best)


def run_delayed(valid, sym_i, sym_q, blocks, configs, width=14, feedback=True, keep_taps=False):
    """Datapath with the revised update timing: the update of block m runs in period m + 1 after C(m + 1)'s apply,
    adds its gradient to the taps then in memory, and is first used by C(m + 2). A stream after a tap initialisation
    is held like the first block's."""
    if isinstance(configs, datapath.Config):
        configs = [configs] * (blocks + 1)
    slot_re, slot_im = datapath.slot_samples(valid, sym_i, sym_q)
    taps = datapath.initial_taps(configs[0].cursor)
    zero = np.zeros(POINTS, dtype=np.int64)
    previous_re, previous_im = zero, zero
    waiting = None
    initialised = True
    results = []
    for block in range(blocks):
        config = configs[block + 1]
        r_re, r_im = datapath.receive_spectrum(*datapath.window(slot_re, slot_im, block), width)
        z_re, z_im = datapath.apply(r_re, r_im, previous_re, previous_im, taps, width)
        used = taps

        # stream of this period: update of the previous block, or initialisation on a tap reset
        if config.tap_reset:
            taps = datapath.initial_taps(config.cursor)
            initialised = True
        elif waiting is not None:
            spectra, block_config, held = waiting
            if not (held or block_config.freeze):
                taps = datapath.update(taps, spectra, block_config, width)
            initialised = False
        else:
            initialised = False
        if not feedback:
            taps = taps[:2] + (zero, zero)

        y_re, y_im = datapath.equalized_time(z_re, z_im, width)
        soft_i, dec_i, decision_i = datapath.slice_axis(y_re[HALF:], config.order)
        soft_q, dec_q, decision_q = datapath.slice_axis(y_im[HALF:], config.order)
        mse, error_sum = datapath.block_mse(soft_i, soft_q, decision_i, decision_q)
        results.append(datapath.BlockResult(soft_i, soft_q, dec_i, dec_q, mse, error_sum, used if keep_taps else None))
        x_re, x_im = datapath.decision_spectrum(decision_i, decision_q, width)
        spectra = (r_re, r_im, z_re, z_im, x_re, x_im, previous_re, previous_im)
        # the first block's update is held, and so is the one whose Z was formed with discarded taps
        waiting = (spectra, config, block == 0 or initialised)
        previous_re, previous_im = x_re, x_im
    return results


def study(step_ff, step_fb, grid):
    """The convergence study with the revised update timing."""
    import study as convergence
    convergence.run = run_delayed
    channels = convergence.load_channels()
    print("update delayed by one block (revised schedule)")
    if grid:
        convergence.step_grid(channels, 100)
        convergence.level_margin(channels, 60)
    convergence.defaults(channels, step_ff, step_fb)
    convergence.cursor_cost(channels, step_ff, step_fb, 60)


def main():
    parser = argparse.ArgumentParser(description="Latency of every engine stage order under the revised pass order.")
    parser.add_argument("--best", type=int, default=12, help="orders to list")
    parser.add_argument("--delays", type=parse_order, help="report one order only, e.g. 1,128,16,4,8,32,64,2")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--place", type=int, default=0, help="place the memory plan for this many of the best orders")
    parser.add_argument("--place-under", type=int, help="place the memory plan for every order under this latency")
    parser.add_argument("--study", action="store_true", help="run the convergence study with the revised update timing")
    parser.add_argument("--grid", action="store_true", help="with --study, also scan the step sizes")
    parser.add_argument("--step-ff", type=int, default=3)
    parser.add_argument("--step-fb", type=int, default=8)
    arguments = parser.parse_args()
    if arguments.study:
        study(arguments.step_ff, arguments.step_fb, arguments.grid)
        return
    if arguments.delays:
        results = [bounds(arguments.delays)]
    else:
        with Pool(arguments.processes) as pool:
            results = pool.map(bounds, itertools.permutations(range(8)), chunksize=512)
    feasible = sorted((r for r in results if r["feasible"]), key=lambda r: (r["latency"], r["order"]))
    print(f"orders {len(results)}, feasible {len(feasible)}")
    for r in (feasible[:arguments.best] if feasible else results):
        print(f"  delays {','.join(str(d) for d in delays(r['order'])):26s} latency {r['latency']:5d}  "
              f"B from {r['b_earliest']} to {r['b_latest']}, A at {r['a_start']}, "
              f"last strobe {r['last_strobe']}, first output {r['port_first']}")
    if feasible:
        latencies = np.array([r["latency"] for r in feasible])
        print(f"  feasible orders at or under 1,100 cycles: {np.sum(latencies <= 1100)}")
    if arguments.place_under:
        arguments.place = sum(r["latency"] < arguments.place_under for r in feasible)
    if arguments.place:
        with Pool(arguments.processes) as pool:
            results = pool.map(placed, [r["order"] for r in feasible[:arguments.place]])
        print(f"memory plan placed for the best {arguments.place} orders:")
        for r in sorted(results, key=lambda r: (r["placed"] is None, r["placed"] or 0, r["order"])):
            text = "none within the offsets tried" if r["placed"] is None else (
                f"latency {r['placed']}, B at {r['b_start']}, first output at phase {r['port_start']}, "
                f"update pauses {r['pauses']}, last update read {r['update_end']}")
            if r.get("monotonic") is False:
                text += ", though one cycle earlier also passes"
            print(f"  delays {','.join(str(d) for d in delays(r['order'])):26s} ports alone {r['latency']}, placed: {text}")


if __name__ == "__main__":
    main()
