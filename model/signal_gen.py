"""Test signal: filter-bank transmitter, four-port channel, sampling front end."""

import numpy as np

import irx_model as model

SUBBANDS = model.SUBBANDS
WINDOW = model.WINDOW
ACTIVE = np.arange(model.FIRST_ACTIVE, model.LAST_ACTIVE + 1)
FIRST_MARK = 64
INTERPOLATION = 128
KAISER_BETA = 10.0

# port impulse responses, taps one sample apart
CHANNEL = [
    [1.0, 0.22, -0.09, 0.04],
    [0.75, -0.30, 0.12],
    [0.62, 0.34, 0.10, -0.05],
    [0.35, 0.12, -0.06],
]


def prototype_float():
    """Extended lapped transform window for overlap factor 2, peak 0.99.

    It gives perfect reconstruction with the modulation of the plan (phase
    n + 256.5), so the test signal carries no filter-bank self-interference
    beyond the quantized taps.
    """
    n = np.arange(WINDOW)
    h = 1 / (2 * np.sqrt(2)) - 0.5 * np.cos((n + 0.5) * np.pi / (2 * SUBBANDS))
    return 0.99 * h / np.max(np.abs(h))


def prototype_taps():
    return np.round(prototype_float()[:model.TAPS] * 32768).astype(np.int64)


def synthesis_basis():
    n = np.arange(WINDOW)
    k = np.arange(SUBBANDS) + 0.5
    return prototype_float()[:, None] * np.cos(np.pi / SUBBANDS * np.outer(n + 256.5, k))


class Transmitter:
    """BPSK on subbands 41 to 472, pilots from their own fixed sequence.

    Receiver symbol j (window ending at line FIRST_MARK + 512 j + 511 without
    slips) sees transmitted symbol j, whose basis starts 1,536 lines earlier.
    """

    def __init__(self, symbols, seed, margin=4096):
        rng = np.random.default_rng(seed)
        pilot_rng = np.random.default_rng(12345)
        self.first = -4
        self.symbols = symbols
        count = symbols - self.first + 4
        self.data = rng.choice([-1.0, 1.0], size=(count, SUBBANDS))
        pilot_signs = pilot_rng.choice([-1.0, 1.0], size=(count, model.PILOTS.size))
        self.data[:, model.PILOTS] = pilot_signs
        mask = np.zeros(SUBBANDS)
        mask[ACTIVE] = 1.0
        self.data *= mask
        self.margin = margin
        length = margin + FIRST_MARK + 512 * (symbols + 4) + margin
        self.signal = np.zeros(length)
        basis = synthesis_basis()
        for index in range(count):
            m = index + self.first
            start = margin + FIRST_MARK - 1536 + 512 * m
            self.signal[start:start + WINDOW] += basis @ self.data[index]

    def symbol_data(self, j):
        return self.data[j - self.first]


class FrontEnd:
    """Samples the four channel outputs at lines n, at time
    n (1 + offset) + correction - delay, with noise and a 12-bit converter.

    A positive correction samples later, the same sense as a slip with
    slip_dir 1 (a 513-sample symbol).
    """

    def __init__(self, transmitter, clock_offset_ppm=0.0, delay=0.0, snr_db=30.0,
                 rms=512.0, seed=1):
        self.tx = transmitter
        self.offset = clock_offset_ppm * 1e-6
        self.delay = delay
        self.rng = np.random.default_rng(seed)
        self.ports = np.stack([np.convolve(transmitter.signal, taps)[:transmitter.signal.size]
                               for taps in CHANNEL])
        reference = np.std(transmitter.signal[transmitter.margin:-transmitter.margin])
        self.scale = rms / reference
        self.noise = rms * 10 ** (-snr_db / 20)

    def clean(self, times):
        """Values of the four ports at the given grid times, interpolated with a
        Kaiser-windowed sinc of INTERPOLATION taps."""
        times = np.asarray(times, dtype=float)
        whole = np.floor(times).astype(np.int64)
        offsets = np.arange(1 - INTERPOLATION // 2, INTERPOLATION // 2 + 1)
        distance = (times - whole)[:, None] - offsets[None, :]
        window = np.kaiser(INTERPOLATION + 1, KAISER_BETA)
        position = np.clip(INTERPOLATION / 2 + distance, 0, INTERPOLATION)
        taper = np.interp(position, np.arange(INTERPOLATION + 1), window)
        kernel = np.sinc(distance) * taper
        index = np.clip(whole[:, None] + offsets[None, :], 0, self.ports.shape[1] - 1)
        return np.einsum("nt,pnt->np", kernel, self.ports[:, index]) * self.scale

    def sample(self, lines, correction):
        times = self.tx.margin + lines * (1 + self.offset) + correction - self.delay
        values = self.clean(times)
        values += self.rng.standard_normal(values.shape) * self.noise
        return values

    @staticmethod
    def convert(values):
        return np.clip(np.round(values), -2048, 2047).astype(np.int64)


def follow(previous, corr):
    """Change of the sampling phase from one fe_corr to the next, in samples.

    The front end rotates its phase through the wrap, so the change is taken
    modulo one sample into [-0.5, 0.5).
    """
    return (((corr - previous + 32768) & 0xFFFF) - 32768) / 65536.0


def run(transmitter, front_end, receiver, symbols, apply_correction=True):
    """Closed loop over whole symbols: the correction from the update of
    symbol s is applied by the front end from the first line of symbol s+3,
    where its slip (if any) also takes effect.

    Returns the converter lines (n x 4) and the start marks.
    """
    lines = []
    marks = []

    def emit(first, count, correction):
        index = np.arange(first, first + count)
        values = front_end.convert(front_end.sample(index, correction))
        for offset, row in enumerate(values):
            line = first + offset
            mark = line >= FIRST_MARK and (line - FIRST_MARK) % 512 == 0
            lines.append(row)
            marks.append(mark)
            receiver.push(row, mark)

    emit(0, FIRST_MARK, 0.0)
    corrections = {}
    corr = 0
    total = 0.0
    line = FIRST_MARK
    for j in range(symbols):
        length = receiver.symbol_length(j)
        correction = corrections.get(j, corrections.get("last", 0.0))
        emit(line, length, correction if apply_correction else 0.0)
        line += length
        if receiver.delivered and receiver.delivered[-1]["symbol"] == j:
            record = receiver.delivered[-1]
            total += follow(corr, record["corr"])
            corr = record["corr"]
            corrections[j + 3] = total
        if j in corrections:
            corrections["last"] = corrections[j]
    return np.array(lines, dtype=np.int64), np.array(marks, dtype=bool)
