import argparse
import itertools
from multiprocessing import Pool

import numpy as np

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


def main():
    parser = argparse.ArgumentParser(description="Latency of every engine stage order under the revised pass order.")
    parser.add_argument("--best", type=int, default=12, help="orders to list")
    parser.add_argument("--delays", type=parse_order, help="report one order only, e.g. 1,128,16,4,8,32,64,2")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--place", type=int, default=0, help="place the memory plan for this many of the best orders")
    parser.add_argument("--place-under", type=int, help="place the memory plan for every order under this latency")
    arguments = parser.parse_args()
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
