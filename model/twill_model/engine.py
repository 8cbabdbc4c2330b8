import numpy as np

POINTS = 256
POSITIONS = np.arange(POINTS)


def sat(x, bits):
    """Clamp to the signed range of the given width."""
    return np.clip(x, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def rnd(x, shift):
    """Round half up, then shift right arithmetically."""
    return (np.asarray(x, dtype=np.int64) + (1 << (shift - 1))) >> shift


def neg(x, width):
    """Saturating negation."""
    return sat(-np.asarray(x, dtype=np.int64), width)


def bitrev8(t):
    """Reverse the eight bits of a position or bin."""
    t = np.asarray(t, dtype=np.int64)
    r = np.zeros_like(t)
    for bit in range(8):
        r |= ((t >> bit) & 1) << (7 - bit)
    return r


BITREV = bitrev8(POSITIONS)
STANDARD_ORDER = (7, 6, 5, 4, 3, 2, 1, 0)


def check_order(order):
    """A stage order is the partner bit of stages 1 to 8, each bit once."""
    order = tuple(int(d) for d in order)
    assert sorted(order) == list(range(8)), order
    return order


def logical_positions(order):
    """Position of the standard engine that each position of an ordered engine stands for.

    Stage s pairs position bit order[s - 1], which carries the bit 8 - s of the standard position."""
    order = check_order(order)
    logical = np.zeros(POINTS, dtype=np.int64)
    for stage, partner in enumerate(order, start=1):
        logical |= ((POSITIONS >> partner) & 1) << (8 - stage)
    return logical


def input_index(order):
    """Time index (or bin, for pass C) that an ordered engine takes at each input position."""
    return logical_positions(order)


def output_index(order):
    """Bin (or time index, for pass C) that an ordered engine gives at each output position."""
    return BITREV[logical_positions(order)]


def input_position(order):
    """Input position of each index."""
    return np.argsort(input_index(order))


def output_position(order):
    """Output position of each index."""
    return np.argsort(output_index(order))


def bit(t, n):
    """Bit n of a position."""
    return (t >> n) & 1


def twiddle_table():
    """Cosine and sine of 2*pi*e/256 as 16-bit integers, 1.0 = 16384."""
    angle = 2 * np.pi * POSITIONS / POINTS
    cosine = np.floor(16384 * np.cos(angle) + 0.5).astype(np.int64)
    sine = np.floor(16384 * np.sin(angle) + 0.5).astype(np.int64)
    return cosine, sine


COSINE, SINE = twiddle_table()


def twiddle_exponents(stage, order=STANDARD_ORDER):
    """Exponent applied after an even stage, per position."""
    t = logical_positions(order)
    if stage == 2:
        return (t & 63) * (bit(t, 7) + 2 * bit(t, 6)) % POINTS
    if stage == 4:
        return 4 * (t & 15) * (bit(t, 5) + 2 * bit(t, 4)) % POINTS
    if stage == 6:
        return 16 * (t & 3) * (bit(t, 3) + 2 * bit(t, 2)) % POINTS
    raise ValueError(stage)


def rotation_mask(odd_stage, order=STANDARD_ORDER):
    """Positions multiplied by -j after an odd stage."""
    order = check_order(order)
    return (bit(POSITIONS, order[odd_stage - 1]) == 1) & (bit(POSITIONS, order[odd_stage]) == 1)


def butterfly(re, im, stage, width, order=STANDARD_ORDER):
    """One SDF stage of delay 2^order[stage - 1]: sum to the earlier position, difference to the later."""
    delay = 1 << check_order(order)[stage - 1]
    earlier = POSITIONS[(POSITIONS & delay) == 0]
    later = earlier + delay
    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    out_re[..., earlier] = re[..., earlier] + re[..., later]
    out_im[..., earlier] = im[..., earlier] + im[..., later]
    out_re[..., later] = re[..., earlier] - re[..., later]
    out_im[..., later] = im[..., earlier] - im[..., later]
    if stage % 2:
        return sat(out_re, width), sat(out_im, width)
    # the largest difference rounds up to one past full scale
    return sat(rnd(out_re, 1), width), sat(rnd(out_im, 1), width)


def rotate(re, im, odd_stage, width, order=STANDARD_ORDER):
    """Trivial -j rotation ahead of an even stage."""
    mask = rotation_mask(odd_stage, order)
    new_re = np.where(mask, im, re)
    new_im = np.where(mask, neg(re, width), im)
    return new_re, new_im


def twiddle(re, im, stage, width, order=STANDARD_ORDER):
    """Multiply every position by W_256^e after an even stage."""
    e = twiddle_exponents(stage, order)
    c = COSINE[e]
    s = SINE[e]
    new_re = sat(rnd(re * c + im * s, 14), width)
    new_im = sat(rnd(im * c - re * s, 14), width)
    return new_re, new_im


def transform(re, im, inverse=False, width=14, probes=None, order=STANDARD_ORDER):
    """One engine pass by position: input index input_index(order), output index output_index(order).

    The standard order takes natural input and gives bin bitrev8(t) at position t."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    assert re.shape[-1] == POINTS and re.shape == im.shape
    assert np.all(re == sat(re, width)) and np.all(im == sat(im, width))
    if inverse:
        im = neg(im, width)
    for stage in range(1, 9):
        if stage % 2 == 0:
            re, im = rotate(re, im, stage - 1, width, order)
        re, im = butterfly(re, im, stage, width, order)
        if stage in (2, 4, 6):
            re, im = twiddle(re, im, stage, width, order)
        if probes is not None:
            probes.append((re, im))
    if inverse:
        im = neg(im, width)
    return re, im


def ordered_pass(re, im, inverse, width, order):
    """Engine pass on natural-order data, fed in the order's input order and returned in natural order."""
    taken = input_index(order)
    given = output_position(order)
    out_re, out_im = transform(np.asarray(re)[..., taken], np.asarray(im)[..., taken], inverse, width, order=order)
    return out_re[..., given], out_im[..., given]


def forward_bins(re, im, width=14, order=STANDARD_ORDER):
    """Forward pass returned in natural bin order."""
    return ordered_pass(re, im, False, width, order)


def inverse_natural(re_bins, im_bins, width=14, order=STANDARD_ORDER):
    """Inverse pass fed in natural bin order, returned in natural time order."""
    return ordered_pass(re_bins, im_bins, True, width, order)


def check(width=14, trials=200, seed=1, order=STANDARD_ORDER):
    """Compare the engine with numpy.fft, return worst and RMS errors in LSB."""
    generator = np.random.default_rng(seed)
    amplitude = 1 << (width - 3)
    re = generator.integers(-amplitude, amplitude, (trials, POINTS))
    im = generator.integers(-amplitude, amplitude, (trials, POINTS))
    x = re + 1j * im
    out_re, out_im = forward_bins(re, im, width, order)
    back_re, back_im = inverse_natural(re, im, width, order)
    loop_re, loop_im = inverse_natural(out_re, out_im, width, order)
    # every order does the same arithmetic on the same values, so the results must be identical
    standard = (forward_bins(re, im, width) + inverse_natural(re, im, width)) if order != STANDARD_ORDER else ()
    identical = all(np.array_equal(a, b) for a, b in zip(standard, (out_re, out_im, back_re, back_im)))
    errors = {
        "forward": out_re + 1j * out_im - np.fft.fft(x, axis=-1) / 16,
        "inverse": back_re + 1j * back_im - np.fft.ifft(x, axis=-1) * 16,
        "inverse(forward)": loop_re + 1j * loop_im - x,
    }
    return identical, {name: (np.max(np.abs(e)), np.sqrt(np.mean(np.abs(e) ** 2)), np.max(np.abs(e[..., 1:])))
                       for name, e in errors.items()}


REVISED_ORDER = (0, 2, 4, 7, 6, 5, 3, 1)


def delays(order):
    """Stage delays of an order, stage 1 first."""
    return tuple(1 << d for d in check_order(order))


def parse_order(text):
    """Stage order from stage delays such as 1,128,16,4,8,32,64,2."""
    values = [int(value) for value in text.split(",")]
    assert all(value > 0 and value & (value - 1) == 0 for value in values), text
    return check_order(value.bit_length() - 1 for value in values)


if __name__ == "__main__":
    import argparse

    parser = argparse.ArgumentParser(description="Check the engine against numpy.fft for widths 13 to 16.")
    parser.add_argument("--delays", action="append", type=parse_order,
                        help="stage delays, stage 1 first, e.g. 1,128,16,4,8,32,64,2 (repeatable)")
    parser.add_argument("--natural-input", action="store_true",
                        help="feed an ordered engine in natural order, which the check must fail")
    arguments = parser.parse_args()
    orders = arguments.delays or [STANDARD_ORDER, REVISED_ORDER]
    if arguments.natural_input:
        input_index = lambda order: POSITIONS
    failed = False
    # half-up rounding in the even stages leaves a bias that gathers in bin 0 (time 0 after the loop)
    for order in orders:
        for width in range(13, 17):
            identical, results = check(width, order=order)
            if not identical:
                print(f"delays {delays(order)} width {width} differs from the standard order FAIL")
                failed = True
            for name, (worst, rms, worst_rest) in results.items():
                good = rms < 2.5 and worst < 16 and worst_rest < 12
                failed |= not good
                print(f"delays {delays(order)} width {width} {name:17s} worst {worst:5.2f} LSB, rms {rms:4.2f} LSB, "
                      f"worst outside 0 {worst_rest:5.2f} LSB" + ("" if good else " FAIL"))
    if failed:
        raise SystemExit("engine check failed")
