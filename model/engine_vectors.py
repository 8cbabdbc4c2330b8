import argparse
import pathlib

import numpy as np

from twill_model import engine


def word(re, im):
    return ((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF)


def main():
    parser = argparse.ArgumentParser(description="Random engine passes and their bit-exact results.")
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--width", type=int, default=14)
    parser.add_argument("--passes", type=int, default=12)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    width = arguments.width
    generator = np.random.default_rng(arguments.seed)
    limit = 1 << (width - 1)
    arguments.directory.mkdir(parents=True, exist_ok=True)

    # pass kinds cycle through inverse, forward and forward, with amplitudes from small to full scale
    inputs = []
    outputs = []
    stages = []
    for index in range(arguments.passes):
        inverse = index % 3 == 0
        amplitude = [limit // 64, limit // 8, limit // 2, limit][index % 4]
        re = generator.integers(-amplitude, amplitude, engine.POINTS)
        im = generator.integers(-amplitude, amplitude, engine.POINTS)
        if index == 1:
            re[:] = -limit
            im[:] = -limit
        probes = []
        out_re, out_im = engine.transform(re, im, inverse, width, probes)
        for t in range(engine.POINTS):
            inputs.append(f"{int(inverse):x}{word(re[t], im[t]):08x}")
            outputs.append(f"{word(out_re[t], out_im[t]):08x}")
            stages.append(" ".join(f"{word(r[t], i[t]):08x}" for r, i in probes))

    # one line per sample, in position order within each pass
    (arguments.directory / "engine_input.hex").write_text("\n".join(inputs) + "\n")
    (arguments.directory / "engine_output.hex").write_text("\n".join(outputs) + "\n")
    (arguments.directory / "engine_stages.txt").write_text("\n".join(stages) + "\n")


if __name__ == "__main__":
    main()
