import json
import pathlib

import numpy as np

from .datapath import HALF

CHANNELS_FILE = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases" / "channels.json"


def load_channels(path=CHANNELS_FILE):
    """Channels by name as (complex taps normalised to unit energy, index of the main tap)."""
    channels = {}
    for name, entry in json.loads(pathlib.Path(path).read_text()).items():
        taps = np.array([complex(re, im) for re, im in entry["taps"]])
        channels[name] = (taps / np.sqrt(np.sum(np.abs(taps) ** 2)), entry["main"])
    return channels


def response_db(taps, points=1024):
    """Magnitude response in dB on a frequency grid."""
    return 20 * np.log10(np.abs(np.fft.fft(taps, points)))


def grid_value(index, order):
    """Decision value of an index on one axis (the slicer's grid)."""
    return (2 * np.asarray(index) + 1 - (1 << order)) << (11 - order)


def symbol_power(order):
    """Mean power of a uniform QAM constellation on the slicer's grid, both axes."""
    values = grid_value(np.arange(1 << order), order)
    return 2 * np.mean(values.astype(float) ** 2)


def received_stream(channel, order, slots, snr_db, seed):
    """Transmitted indices per slot and the 12-bit received symbols after channel and noise."""
    taps, main = channel
    generator = np.random.default_rng(seed)
    memory = len(taps)
    index_i = generator.integers(0, 1 << order, slots + memory)
    index_q = generator.integers(0, 1 << order, slots + memory)
    transmitted = grid_value(index_i, order) + 1j * grid_value(index_q, order)
    signal = np.convolve(transmitted, taps)[memory:memory + slots]
    noise_rms = 0.0 if snr_db is None else np.sqrt(symbol_power(order) / 2 * 10 ** (-snr_db / 10))
    noisy = signal + noise_rms * (generator.standard_normal(slots) + 1j * generator.standard_normal(slots))
    sym_i = np.clip(np.floor(noisy.real + 0.5), -2048, 2047).astype(np.int64)
    sym_q = np.clip(np.floor(noisy.imag + 0.5), -2048, 2047).astype(np.int64)

    # slot n carries the main path of transmitted symbol n - main
    sent_i = index_i[memory - main:memory - main + slots]
    sent_q = index_q[memory - main:memory - main + slots]
    return sent_i, sent_q, sym_i, sym_q


def expected_indices(sent_i, sent_q, blocks, cursor):
    """Transmitted indices that the outputs of each block should decide, shape (blocks, 128)."""
    slot = HALF * np.arange(blocks)[:, None] + np.arange(HALF)[None, :] - cursor
    valid = slot >= 0
    slot = np.maximum(slot, 0)
    return sent_i[slot], sent_q[slot], valid
