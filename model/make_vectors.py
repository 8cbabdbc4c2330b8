import argparse
import pathlib

import numpy as np

from twill_model.channels import load_channels, received_stream
from twill_model.datapath import HALF, Config, run

CASES_DIRECTORY = pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases"
STEP_FF = 3
STEP_FB = 8

# name: channel, order, cursor, blocks, SNR in dB (None for no noise), missing slots
CASES = {
    "identity": ("identity", 5, 0, 4, None, ()),
    "multipath": ("multipath", 5, 0, 16, 40.0, ()),
    "qam4": ("echo", 1, 0, 16, 25.0, ()),
    "missing": ("identity", 2, 3, 6, 30.0, (5, 127, 200, 383, 384, 600, 601, 602)),
}


def write_case(directory, channel, order, cursor, blocks, snr_db, missing, seed):
    slots = HALF * blocks + HALF
    sent_i, sent_q, sym_i, sym_q = received_stream(channel, order, slots, snr_db, seed)
    valid = np.ones(slots, dtype=bool)
    valid[list(missing)] = False
    assert valid[0]
    sym_i = np.where(valid, sym_i, 0)
    sym_q = np.where(valid, sym_q, 0)
    config = Config(order=order, step_ff=STEP_FF, step_fb=STEP_FB, cursor=cursor)
    results = run(valid, sym_i, sym_q, blocks, config, keep_taps=True)

    directory.mkdir(parents=True, exist_ok=True)
    params = [order, STEP_FF, STEP_FB, cursor, blocks]
    (directory / "params.hex").write_text("".join(f"{value:x}\n" for value in params))
    symbols = (valid.astype(np.int64) << 24) | ((sym_i & 0xFFF) << 12) | (sym_q & 0xFFF)
    (directory / "symbols.hex").write_text("".join(f"{value:07x}\n" for value in symbols))
    lines = []
    for result in results:
        for index in range(HALF):
            word = (int(result.dec_i[index]) << 29) | (int(result.dec_q[index]) << 24)
            word |= ((int(result.soft_i[index]) & 0xFFF) << 12) | (int(result.soft_q[index]) & 0xFFF)
            lines.append(f"{word:09x}\n")
    (directory / "expected.hex").write_text("".join(lines))
    (directory / "mse.hex").write_text("".join(f"{result.mse:04x}\n" for result in results))
    return results


def word(re, im):
    return ((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF)


def write_trace(directory, results):
    """Per-block spectra and taps, one word per bin in natural order, for unit benches."""
    directory.mkdir(parents=True, exist_ok=True)
    files = {name: [] for name in ("R", "Z", "X", "X_previous", "C_output", "ff_taps", "fb_taps")}
    for result in results:
        for name, (re, im) in result.spectra.items():
            files[name] += [f"{word(a, b):08x}\n" for a, b in zip(re, im)]
        ff_re, ff_im, fb_re, fb_im = result.taps_used
        files["ff_taps"] += [f"{word(a, b):08x}\n" for a, b in zip(ff_re, ff_im)]
        files["fb_taps"] += [f"{word(a, b):08x}\n" for a, b in zip(fb_re, fb_im)]
    for name, lines in files.items():
        (directory / f"{name.lower()}.hex").write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write the bench vectors of every case.")
    parser.add_argument("--directory", type=pathlib.Path, default=CASES_DIRECTORY)
    parser.add_argument("--trace", type=pathlib.Path, help="also write per-block spectra and taps of every case here")
    arguments = parser.parse_args()
    channels = load_channels()
    for seed, (name, (channel, order, cursor, blocks, snr_db, missing)) in enumerate(CASES.items(), start=11):
        results = write_case(arguments.directory / name, channels[channel], order, cursor, blocks, snr_db, missing, seed)
        print(f"{name}: {blocks} blocks, mse " + " ".join(str(result.mse) for result in results))
        if arguments.trace:
            write_trace(arguments.trace / name, results)


if __name__ == "__main__":
    main()
