import argparse
import os

# keep the linear algebra to two threads on the shared machine
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")

import numpy as np

from twill_model.channels import expected_indices, grid_value, load_channels, received_stream, response_db, symbol_power
from twill_model.datapath import HALF, POINTS, Config, run

# channel, order, SNR in dB, blocks for the settled figures
RUNS = {
    "identity": ("identity", 5, 40.0, 40),
    "multipath": ("multipath", 5, 40.0, 60),
    "echo": ("echo", 2, 30.0, 150),
    "notch20": ("notch20", 1, 25.0, 300),
}
SETTLED_BLOCKS = 20
SEED = 5


def gray_bits(index):
    """Gray code of a per-axis decision index."""
    return index ^ (index >> 1)


def bit_count(value):
    """Number of set bits, elementwise."""
    return np.vectorize(lambda v: bin(int(v)).count("1"))(value)


def settling(results, first, tolerance):
    """First block from which a tap set stays within a relative distance of its mean over the last quarter."""
    taps = np.array([result.taps_used[first] + 1j * result.taps_used[first + 1] for result in results])
    final = taps[-max(1, len(taps) // 4):].mean(axis=0)
    scale = np.linalg.norm(final)
    if scale == 0:
        return None
    outside = np.nonzero(np.linalg.norm(taps - final, axis=1) > tolerance * scale)[0]
    return int(outside[-1] + 1) if len(outside) else 0


def simulate(channel, order, snr_db, blocks, step_ff, step_fb, cursor=0, feedback=True, level=1.0):
    """One run with per-block register MSE, true MSE, symbol and bit errors."""
    sent_i, sent_q, sym_i, sym_q = received_stream(channel, order, HALF * blocks + HALF, snr_db, SEED)
    if level != 1.0:
        sym_i = np.clip(np.floor(sym_i * level + 0.5), -2048, 2047).astype(np.int64)
        sym_q = np.clip(np.floor(sym_q * level + 0.5), -2048, 2047).astype(np.int64)
    config = Config(order=order, step_ff=step_ff, step_fb=step_fb, cursor=cursor)
    results = run(np.ones(len(sym_i), dtype=bool), sym_i, sym_q, blocks, config, feedback=feedback, keep_taps=True)
    want_i, want_q, valid = expected_indices(sent_i, sent_q, blocks, cursor)
    power = symbol_power(order)
    register = np.array([result.mse for result in results])
    true = np.array([np.mean((result.soft_i - grid_value(want_i[b], order)) ** 2
                             + (result.soft_q - grid_value(want_q[b], order)) ** 2) for b, result in enumerate(results)])
    symbol_errors = np.array([np.sum(((result.dec_i != want_i[b]) | (result.dec_q != want_q[b])) & valid[b])
                              for b, result in enumerate(results)])
    bit_errors = np.array([np.sum(valid[b] * (bit_count(gray_bits(result.dec_i) ^ gray_bits(want_i[b]))
                                              + bit_count(gray_bits(result.dec_q) ^ gray_bits(want_q[b]))))
                           for b, result in enumerate(results)])
    return {
        "ff_settled": settling(results, 0, 0.1),
        "fb_settled": settling(results, 2, 0.5),
        "register_db": 10 * np.log10(np.maximum(register, 0.5) / power),
        "true_db": 10 * np.log10(true / power),
        "settled_db": 10 * np.log10(np.mean(true[-SETTLED_BLOCKS:]) / power),
        "settled_register_db": 10 * np.log10(max(np.mean(register[-SETTLED_BLOCKS:]), 0.5) / power),
        "symbol_errors": symbol_errors,
        "bit_errors": bit_errors,
        "acquired": int(np.nonzero(symbol_errors)[0][-1] + 1) if symbol_errors.any() else 0,
        "saturated": int(np.sum(register == 65535)),
    }


def least_squares_floor(channel, order, snr_db, blocks):
    """MSE of the best unconstrained 256-tap circular filter with the error on the valid half alone, in dB."""
    sent_i, sent_q, sym_i, sym_q = received_stream(channel, order, HALF * blocks + HALF, snr_db, SEED)
    want_i, want_q, _ = expected_indices(sent_i, sent_q, blocks, 0)
    received = sym_i + 1j * sym_q
    lags = np.arange(POINTS)
    outputs = np.arange(HALF, POINTS)
    normal = np.zeros((POINTS, POINTS), dtype=complex)
    target = np.zeros(POINTS, dtype=complex)
    rows = []
    for block in range(1, blocks):
        window = received[HALF * (block - 1):HALF * (block - 1) + POINTS]
        matrix = window[(outputs[:, None] - lags[None, :]) % POINTS]
        desired = grid_value(want_i[block], order) + 1j * grid_value(want_q[block], order)
        normal += matrix.conj().T @ matrix
        target += matrix.conj().T @ desired
        rows.append((matrix, desired))
    taps = np.linalg.solve(normal, target)
    error = np.mean([np.mean(np.abs(desired - matrix @ taps) ** 2) for matrix, desired in rows])
    return 10 * np.log10(error / symbol_power(order)), np.max(np.abs(np.fft.fft(taps)))


def step_grid(channels, blocks):
    """Settled MSE and acquisition over a grid of step sizes."""
    print(f"step grid, {blocks} blocks, settled true MSE over the last {SETTLED_BLOCKS} blocks, "
          "block after the last symbol error, errors in the settled blocks")
    for step_ff in (1, 2, 3, 4, 5):
        for step_fb in (4, 6, 8):
            cells = []
            for name in ("multipath", "echo", "notch20"):
                channel, order, snr_db, _ = RUNS[name]
                figures = simulate(channels[channel], order, snr_db, blocks, step_ff, step_fb)
                settled_errors = int(np.sum(figures["symbol_errors"][-SETTLED_BLOCKS:]))
                cells.append(f"{name} {figures['settled_db']:6.1f} dB, {figures['acquired']:3d}, {settled_errors:4d}")
            print(f"  step_ff {step_ff} step_fb {step_fb}: " + " | ".join(cells))


def level_margin(channels, blocks):
    """Acquisition with the input 3 dB above the nominal level."""
    print("input 3 dB above nominal, multipath channel at 4-QAM")
    for step_ff in (2, 3):
        figures = simulate(channels["multipath"], 1, 30.0, blocks, step_ff, 8, level=np.sqrt(2))
        print(f"  step_ff {step_ff}: settled {figures['settled_db']:.1f} dB, "
              f"errors in the settled blocks {int(np.sum(figures['symbol_errors'][-SETTLED_BLOCKS:]))}")


def defaults(channels, step_ff, step_fb):
    """Convergence, settled MSE, errors and feedback gain at the chosen steps."""
    print(f"chosen steps: step_ff {step_ff} (S_f {8 + step_ff}), step_fb {step_fb} (S_b {8 + step_fb})")
    for name, (channel, order, snr_db, blocks) in RUNS.items():
        with_feedback = simulate(channels[channel], order, snr_db, blocks, step_ff, step_fb)
        without = simulate(channels[channel], order, snr_db, blocks, step_ff, step_fb, feedback=False)
        stride = max(1, blocks // 15)
        trace = " ".join(f"{value:.1f}" for value in with_feedback["register_db"][::stride])
        settled_symbols = int(np.sum(with_feedback["symbol_errors"][-SETTLED_BLOCKS:]))
        settled_bits = int(np.sum(with_feedback["bit_errors"][-SETTLED_BLOCKS:]))
        print(f"  {name} ({2 ** (2 * order)}-QAM, SNR {snr_db:.0f} dB, {blocks} blocks)")
        print(f"    MSE register per {stride} blocks, dB: {trace}")
        print(f"    register saturated in {with_feedback['saturated']} blocks, last symbol error in block "
              f"{with_feedback['acquired'] - 1 if with_feedback['acquired'] else 'none'}, W within 10 % of its final "
              f"mean from block {with_feedback['ff_settled']}, B within 50 % from block {with_feedback['fb_settled']}")
        print(f"    settled MSE {with_feedback['settled_db']:.2f} dB (register {with_feedback['settled_register_db']:.2f} dB), "
              f"{settled_symbols} symbol and {settled_bits} bit errors in the last {SETTLED_BLOCKS * HALF} symbols")
        print(f"    without feedback {without['settled_db']:.2f} dB, feedback gain "
              f"{without['settled_db'] - with_feedback['settled_db']:+.2f} dB")
        if name == "notch20":
            floor, tap_peak = least_squares_floor(channels[channel], order, snr_db, 200)
            print(f"    least-squares floor (error on the valid half, unlimited taps) {floor:.2f} dB, "
                  f"with a peak tap gain of {tap_peak:.1f} against the 16-bit limit of 4.0")
            print(f"    settled MSE above that floor: {with_feedback['settled_db'] - floor:.2f} dB with feedback, "
                  f"{without['settled_db'] - floor:.2f} dB without")


def cursor_cost(channels, step_ff, step_fb, blocks):
    """Settled MSE on the identity channel for several cursor delays."""
    print(f"cursor delay on the identity channel at 1024-QAM, {blocks} blocks")
    for cursor in (0, 1, 2, 4):
        figures = simulate(channels["identity"], 5, 40.0, blocks, step_ff, step_fb, cursor=cursor)
        print(f"  cursor {cursor}: settled {figures['settled_db']:.2f} dB, "
              f"errors in the settled blocks {int(np.sum(figures['symbol_errors'][-SETTLED_BLOCKS:]))}")


def main():
    parser = argparse.ArgumentParser(description="Convergence study of the equalizer on the test channels.")
    parser.add_argument("--step-ff", type=int, default=3)
    parser.add_argument("--step-fb", type=int, default=8)
    parser.add_argument("--grid", action="store_true", help="also scan the step sizes (about 20 s)")
    arguments = parser.parse_args()
    channels = load_channels()
    for name, (taps, main) in channels.items():
        response = response_db(taps)
        print(f"channel {name}: {len(taps)} taps, main tap {main}, peak to notch {response.max() - response.min():.1f} dB")
    if arguments.grid:
        step_grid(channels, 100)
        level_margin(channels, 60)
    defaults(channels, arguments.step_ff, arguments.step_fb)
    cursor_cost(channels, arguments.step_ff, arguments.step_fb, 60)


if __name__ == "__main__":
    main()
