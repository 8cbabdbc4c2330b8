import argparse
import pathlib

import numpy as np

from twill_model import engine

LATENCY = 255 + 16
PERIOD = 896
PASS_C, PASS_B, PASS_A = 0, 1, 2
# valid bit of each pass's input port in a stimulus word: apply, decision, window
PORT_BIT = {PASS_C: 4, PASS_B: 2, PASS_A: 1}
# pass starts of the revised block schedule, in phases of a period
PERIOD_STARTS = ((0, PASS_C), (274, PASS_A), (530, PASS_B))


def word(re, im):
    return ((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF)


def samples(generator, width, kind):
    """Input values of one pass by input position."""
    limit = 1 << (width - 1)
    if kind == "extreme":
        values = generator.choice([-limit, -limit + 1, limit - 1, limit - 2, 0, -1, 1], (2, engine.POINTS))
    elif kind == "minimum":
        values = np.full((2, engine.POINTS), -limit)
    else:
        amplitude = {"small": limit // 64, "moderate": limit // 8, "half": limit // 2, "full": limit}[kind]
        values = generator.integers(-amplitude, amplitude, (2, engine.POINTS))
    return values[0], values[1]


def back_to_back(generator, width, count):
    """Passes one after another: inverse, forward, forward, amplitudes from small to full scale."""
    passes = []
    for index in range(count):
        kind = "minimum" if index == 1 else ["small", "moderate", "half", "full"][index % 4]
        pass_id = PASS_C if index % 3 == 0 else (PASS_B if index % 3 == 1 else PASS_A)
        passes.append((engine.POINTS * index, pass_id, *samples(generator, width, kind), engine.POINTS))
    return passes


def periods(generator, width, count):
    """Passes of the revised block schedule, the decision feed zero at even input positions."""
    passes = []
    kinds = ["full", "extreme", "moderate", "half"]
    for period in range(count):
        for phase, pass_id in PERIOD_STARTS:
            re, im = samples(generator, width, kinds[(3 * period + pass_id) % 4])
            if pass_id == PASS_B:
                even = np.arange(engine.POINTS) % 2 == 0
                re[even] = 0
                im[even] = 0
            passes.append((PERIOD * period + phase, pass_id, re, im, engine.POINTS))
    return passes


def random_passes(generator, width, count):
    """Random ports, random gaps (none included) and some passes cut short."""
    passes = []
    cycle = 0
    for _ in range(count):
        cycle += int(generator.choice([0, 0, 1, 2, 7, 40, 129, 300]))
        pass_id = int(generator.integers(0, 3))
        length = engine.POINTS if generator.random() > 0.2 else int(generator.integers(1, engine.POINTS))
        kind = ["full", "moderate", "extreme"][int(generator.integers(0, 3))]
        passes.append((cycle, pass_id, *samples(generator, width, kind), length))
        cycle += length
        # a pass cut short ends with a gap, or the next pass would continue its positions
        if length < engine.POINTS:
            cycle += 1 + int(generator.integers(0, 3))
    return passes


def main():
    parser = argparse.ArgumentParser(description="Random engine passes and their bit-exact results.")
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--width", type=int, default=14)
    parser.add_argument("--passes", type=int, default=12)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--delays", type=engine.parse_order, default=engine.REVISED_ORDER,
                        help="stage delays, stage 1 first (default 1,4,16,128,64,32,8,2, the engine's order)")
    parser.add_argument("--schedule", choices=["back-to-back", "period", "random"], default="back-to-back",
                        help="pass starts: one after another, the revised block schedule (passes per period "
                             "C, A, B), or random gaps and cut passes")
    arguments = parser.parse_args()
    width = arguments.width
    order = arguments.delays
    generator = np.random.default_rng(arguments.seed)
    arguments.directory.mkdir(parents=True, exist_ok=True)

    if arguments.schedule == "back-to-back":
        passes = back_to_back(generator, width, arguments.passes)
    elif arguments.schedule == "period":
        passes = periods(generator, width, -(-arguments.passes // 3))
    else:
        passes = random_passes(generator, width, arguments.passes)

    cycles = max(start + length for start, _, _, _, length in passes) + LATENCY + 20
    stimulus = [0] * cycles
    expected = [None] * cycles
    inputs = []
    outputs = []
    stages = []
    for start, pass_id, re, im, length in passes:
        for t in range(length):
            assert stimulus[start + t] == 0, f"passes overlap in cycle {start + t}"
            stimulus[start + t] = (PORT_BIT[pass_id] << 32) | word(re[t], im[t])
        if length < engine.POINTS:
            continue
        inverse = pass_id == PASS_C
        probes = []
        out_re, out_im = engine.transform(re, im, inverse, width, probes, order)
        for t in range(engine.POINTS):
            expected[start + LATENCY + t] = (1 << 42) | (pass_id << 40) | (t << 32) | word(out_re[t], out_im[t])
            inputs.append(f"{int(inverse):x}{word(re[t], im[t]):08x}")
            outputs.append(f"{word(out_re[t], out_im[t]):08x}")
            stages.append(" ".join(f"{word(r[t], i[t]):08x}" for r, i in probes))

    # The output of a pass cut short is undefined: its cycles are checked only where a whole pass gives
    # an output, and otherwise only for no output at all where no pass could give one.
    care = [True] * cycles
    for start, _, _, _, length in passes:
        if length < engine.POINTS:
            for cycle in range(start + LATENCY, start + LATENCY + engine.POINTS):
                care[cycle] = False
    lines = []
    for cycle in range(cycles):
        value = expected[cycle]
        checked = value is not None or care[cycle]
        lines.append(f"{(int(checked) << 44) | (value or 0):012x}")

    # one line per cycle, stimulus {apply, decision, window valid, re, im}
    # and expected {checked, valid, pass, position, re, im}
    (arguments.directory / "stimulus.hex").write_text("".join(f"{value:09x}\n" for value in stimulus))
    (arguments.directory / "expected.hex").write_text("\n".join(lines) + "\n")
    (arguments.directory / "cycles.txt").write_text(f"{cycles}\n")
    # one line per sample of every whole pass, in position order within each pass
    (arguments.directory / "engine_input.hex").write_text("\n".join(inputs) + "\n")
    (arguments.directory / "engine_output.hex").write_text("\n".join(outputs) + "\n")
    (arguments.directory / "engine_stages.txt").write_text("\n".join(stages) + "\n")
    print(f"{len(passes)} passes, {sum(length < engine.POINTS for *_, length in passes)} cut short, {cycles} cycles, "
          f"width {width}, stage delays {engine.delays(order)}")


if __name__ == "__main__":
    main()
