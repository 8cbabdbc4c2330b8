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


def twiddle_exponents(stage):
    """Exponent applied after an even stage, per position."""
    t = POSITIONS
    if stage == 2:
        return (t & 63) * (bit(t, 7) + 2 * bit(t, 6)) % POINTS
    if stage == 4:
        return 4 * (t & 15) * (bit(t, 5) + 2 * bit(t, 4)) % POINTS
    if stage == 6:
        return 16 * (t & 3) * (bit(t, 3) + 2 * bit(t, 2)) % POINTS
    raise ValueError(stage)


def rotation_mask(odd_stage):
    """Positions multiplied by -j after an odd stage."""
    high = 8 - odd_stage
    return (bit(POSITIONS, high) == 1) & (bit(POSITIONS, high - 1) == 1)


def butterfly(re, im, stage, width):
    """One SDF stage: sum to the earlier position, difference to the later."""
    delay = 1 << (8 - stage)
    shape = re.shape
    re = re.reshape(shape[:-1] + (POINTS // (2 * delay), 2, delay))
    im = im.reshape(re.shape)
    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    out_re[..., 0, :] = re[..., 0, :] + re[..., 1, :]
    out_im[..., 0, :] = im[..., 0, :] + im[..., 1, :]
    out_re[..., 1, :] = re[..., 0, :] - re[..., 1, :]
    out_im[..., 1, :] = im[..., 0, :] - im[..., 1, :]
    out_re = out_re.reshape(shape)
    out_im = out_im.reshape(shape)
    if stage % 2:
        return sat(out_re, width), sat(out_im, width)
    # the largest difference rounds up to one past full scale
    return sat(rnd(out_re, 1), width), sat(rnd(out_im, 1), width)


def rotate(re, im, odd_stage, width):
    """Trivial -j rotation ahead of an even stage."""
    mask = rotation_mask(odd_stage)
    new_re = np.where(mask, im, re)
    new_im = np.where(mask, neg(re, width), im)
    return new_re, new_im


def twiddle(re, im, stage, width):
    """Multiply every position by W_256^e after an even stage."""
    e = twiddle_exponents(stage)
    c = COSINE[e]
    s = SINE[e]
    new_re = sat(rnd(re * c + im * s, 14), width)
    new_im = sat(rnd(im * c - re * s, 14), width)
    return new_re, new_im


def transform(re, im, inverse=False, width=14, probes=None):
    """One engine pass: natural-order input by position, output by position (bin bitrev8(t))."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    assert re.shape[-1] == POINTS and re.shape == im.shape
    assert np.all(re == sat(re, width)) and np.all(im == sat(im, width))
    if inverse:
        im = neg(im, width)
    for stage in range(1, 9):
        if stage % 2 == 0:
            re, im = rotate(re, im, stage - 1, width)
        re, im = butterfly(re, im, stage, width)
        if stage in (2, 4, 6):
            re, im = twiddle(re, im, stage, width)
        if probes is not None:
            probes.append((re, im))
    if inverse:
        im = neg(im, width)
    return re, im


def forward_bins(re, im, width=14):
    """Forward pass returned in natural bin order."""
    out_re, out_im = transform(re, im, False, width)
    return out_re[..., BITREV], out_im[..., BITREV]


def inverse_natural(re_bins, im_bins, width=14):
    """Inverse pass fed in natural bin order, returned in natural time order."""
    out_re, out_im = transform(re_bins, im_bins, True, width)
    return out_re[..., BITREV], out_im[..., BITREV]


def check(width=14, trials=200, seed=1):
    """Compare the engine with numpy.fft, return worst and RMS errors in LSB."""
    generator = np.random.default_rng(seed)
    amplitude = 1 << (width - 3)
    re = generator.integers(-amplitude, amplitude, (trials, POINTS))
    im = generator.integers(-amplitude, amplitude, (trials, POINTS))
    x = re + 1j * im
    out_re, out_im = forward_bins(re, im, width)
    back_re, back_im = inverse_natural(re, im, width)
    loop_re, loop_im = inverse_natural(out_re, out_im, width)
    errors = {
        "forward": out_re + 1j * out_im - np.fft.fft(x, axis=-1) / 16,
        "inverse": back_re + 1j * back_im - np.fft.ifft(x, axis=-1) * 16,
        "inverse(forward)": loop_re + 1j * loop_im - x,
    }
    return {name: (np.max(np.abs(e)), np.sqrt(np.mean(np.abs(e) ** 2)), np.max(np.abs(e[..., 1:])))
            for name, e in errors.items()}


if __name__ == "__main__":
    # half-up rounding in the even stages leaves a bias that gathers in bin 0 (time 0 after the loop)
    for width in range(13, 17):
        for name, (worst, rms, worst_rest) in check(width).items():
            print(f"width {width} {name:17s} worst {worst:5.2f} LSB, rms {rms:4.2f} LSB, worst outside 0 {worst_rest:5.2f} LSB")
            assert rms < 2.5 and worst < 16 and worst_rest < 12
