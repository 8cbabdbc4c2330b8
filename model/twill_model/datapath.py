from dataclasses import dataclass, field

import numpy as np

from .engine import POINTS, forward_bins, inverse_natural, rnd, sat

HALF = POINTS // 2
TAP_ONE = 8192


@dataclass
class Config:
    """Active configuration of one period."""
    order: int = 5
    step_ff: int = 4
    step_fb: int = 6
    cursor: int = 0
    freeze: bool = False
    tap_reset: bool = False


@dataclass
class BlockResult:
    """Outputs and internal values of one block."""
    soft_i: np.ndarray
    soft_q: np.ndarray
    dec_i: np.ndarray
    dec_q: np.ndarray
    mse: int
    error_sum: int
    taps_used: tuple = field(repr=False, default=None)
    spectra: dict = field(repr=False, default=None)


def slot_samples(valid, sym_i, sym_q):
    """Receive buffer contents per slot: the symbol, or zero when no strobe came."""
    valid = np.asarray(valid, dtype=bool)
    return (np.where(valid, np.asarray(sym_i, dtype=np.int64), 0),
            np.where(valid, np.asarray(sym_q, dtype=np.int64), 0))


def window(slot_re, slot_im, block):
    """Window of a block, slots 128(m-1) .. 128m+127, old half of window 0 zero."""
    start = HALF * (block - 1)
    index = np.arange(start, start + POINTS)
    re = np.where(index >= 0, slot_re[np.maximum(index, 0)], 0)
    im = np.where(index >= 0, slot_im[np.maximum(index, 0)], 0)
    return re, im


def receive_spectrum(window_re, window_im, width):
    """Pass A: R_m in natural bin order."""
    return forward_bins(window_re, window_im, width)


def initial_taps(cursor):
    """Tap-initialisation values: W_k = 8192 W_256^(k d), B_k = 0."""
    angle = 2 * np.pi * np.arange(POINTS) * cursor / POINTS
    ff_re = np.floor(TAP_ONE * np.cos(angle) + 0.5).astype(np.int64)
    ff_im = -np.floor(TAP_ONE * np.sin(angle) + 0.5).astype(np.int64)
    zero = np.zeros(POINTS, dtype=np.int64)
    return ff_re, ff_im, zero, zero.copy()


def apply(r_re, r_im, x_re, x_im, taps, width):
    """Z = W R + B X per bin, exact sum, then sat_W(rnd(sum, 13))."""
    ff_re, ff_im, fb_re, fb_im = taps
    sum_re = ff_re * r_re - ff_im * r_im + fb_re * x_re - fb_im * x_im
    sum_im = ff_re * r_im + ff_im * r_re + fb_re * x_im + fb_im * x_re
    return sat(rnd(sum_re, 13), width), sat(rnd(sum_im, 13), width)


def equalized_time(z_re, z_im, width):
    """Pass C: time samples of Z_m in natural time order."""
    return inverse_natural(z_re, z_im, width)


def slice_axis(value, order):
    """Slicer on one axis: soft value, decision index and decision value."""
    soft = sat(np.asarray(value, dtype=np.int64), 12)
    index = np.clip((soft + 2048) >> (12 - order), 0, (1 << order) - 1)
    decision = (2 * index + 1 - (1 << order)) << (11 - order)
    return soft, index, decision


def decision_spectrum(decision_re, decision_im, width):
    """Pass B: X_m of [128 zeros, decisions of block m] in natural bin order."""
    zero = np.zeros(HALF, dtype=np.int64)
    return forward_bins(np.concatenate([zero, decision_re]), np.concatenate([zero, decision_im]), width)


def block_mse(soft_i, soft_q, decision_i, decision_q):
    """MSE snapshot of a block and its exact error sum."""
    error_sum = int(np.sum((soft_i - decision_i) ** 2 + (soft_q - decision_q) ** 2))
    return min(error_sum >> 7, 65535), error_sum


def update(taps, spectra, config, width):
    """Block-LMS tap update from R_p, Z_p, X_p and X_(p-1)."""
    ff_re, ff_im, fb_re, fb_im = taps
    r_re, r_im, z_re, z_im, x_re, x_im, previous_re, previous_im = spectra
    sign = 1 - 2 * (np.arange(POINTS) & 1)
    e_re = sat(x_re + sign * previous_re - z_re, width)
    e_im = sat(x_im + sign * previous_im - z_im, width)
    shift_ff = 8 + config.step_ff
    shift_fb = 8 + config.step_fb
    new_ff_re = sat(ff_re + rnd(r_re * e_re + r_im * e_im, shift_ff), 16)
    new_ff_im = sat(ff_im + rnd(r_re * e_im - r_im * e_re, shift_ff), 16)
    new_fb_re = sat(fb_re + rnd(previous_re * e_re + previous_im * e_im, shift_fb), 16)
    new_fb_im = sat(fb_im + rnd(previous_re * e_im - previous_im * e_re, shift_fb), 16)
    return new_ff_re, new_ff_im, new_fb_re, new_fb_im


def update_stream(taps, waiting, config, width):
    """Stream of a period: the initialisation on a tap reset, else the update of the previous block unless it is held."""
    if config.tap_reset:
        return initial_taps(config.cursor)
    if waiting is None:
        return taps
    spectra, block_config = waiting
    return update(taps, spectra, block_config, width)


def run(valid, sym_i, sym_q, blocks, configs, width=14, feedback=True, keep_taps=False):
    """Whole datapath over a number of blocks; configs is one Config or one per period from -1; feedback=False holds B at
    zero, keep_taps keeps taps and spectra. The stream of period p runs after C(p)'s apply and updates block p - 1 with
    that block's configuration, R_(p-1), Z_(p-1) and X_(p-2) as C(p - 1) used them, so C(p + 1) first uses it."""
    if isinstance(configs, Config):
        configs = [configs] * (blocks + 1)
    slot_re, slot_im = slot_samples(valid, sym_i, sym_q)
    assert len(slot_re) >= HALF * blocks
    taps = initial_taps(configs[0].cursor)
    zero = np.zeros(POINTS, dtype=np.int64)
    previous_re, previous_im = zero, zero
    waiting = None
    results = []
    for block in range(blocks):
        config = configs[block + 1]

        # pass A and apply
        r_re, r_im = receive_spectrum(*window(slot_re, slot_im, block), width)
        z_re, z_im = apply(r_re, r_im, previous_re, previous_im, taps, width)
        used = taps

        # stream of this period
        taps = update_stream(taps, waiting, config, width)
        if not feedback:
            taps = taps[:2] + (zero, zero)

        # pass C, slicer and MSE
        y_re, y_im = equalized_time(z_re, z_im, width)
        soft_i, dec_i, decision_i = slice_axis(y_re[HALF:], config.order)
        soft_q, dec_q, decision_q = slice_axis(y_im[HALF:], config.order)
        mse, error_sum = block_mse(soft_i, soft_q, decision_i, decision_q)
        results.append(BlockResult(soft_i, soft_q, dec_i, dec_q, mse, error_sum, used if keep_taps else None))

        # pass B and the update that waits for the next period
        x_re, x_im = decision_spectrum(decision_i, decision_q, width)
        spectra = (r_re, r_im, z_re, z_im, x_re, x_im, previous_re, previous_im)
        if keep_taps:
            results[-1].spectra = {"R": (r_re, r_im), "Z": (z_re, z_im), "X": (x_re, x_im),
                                   "X_previous": (previous_re, previous_im), "C_output": (y_re, y_im)}

        # block 0 is held, and so is a block whose period initialised the taps, since its Z used the discarded ones
        held = block == 0 or config.tap_reset or config.freeze
        waiting = None if held else (spectra, config)
        previous_re, previous_im = x_re, x_im
    return results
