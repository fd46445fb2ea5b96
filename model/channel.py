# Mindoro-EQ channel generator

import numpy as np

import eq_model

SYMBOL_RATE = 8e9
SAMPLES_PER_SYMBOL = 2
SYMBOLS_PER_BLOCK = 8
PULSE_SPAN = 12


def raised_cosine(rolloff, span=PULSE_SPAN):
    """T/2-spaced raised-cosine pulse, centred, with its symbol instants on even samples."""
    t = np.arange(-span * SAMPLES_PER_SYMBOL, span * SAMPLES_PER_SYMBOL + 1) / SAMPLES_PER_SYMBOL
    pulse = np.sinc(t)
    denominator = 1 - (2 * rolloff * t) ** 2
    singular = np.isclose(denominator, 0)
    pulse = np.where(singular, np.pi / 4 * np.sinc(1 / (2 * rolloff)),
                     pulse * np.cos(np.pi * rolloff * t) / np.where(singular, 1, denominator))
    return pulse


def polarization_matrix(rotation_deg=0.0, pdl_db=0.0, retardance_deg=0.0):
    """Jones matrix: rotation, then a phase retardance, then loss on the second axis."""
    angle = np.radians(rotation_deg)
    rotation = np.array([[np.cos(angle), np.sin(angle)], [-np.sin(angle), np.cos(angle)]])
    retarder = np.diag([np.exp(0.5j * np.radians(retardance_deg)),
                        np.exp(-0.5j * np.radians(retardance_deg))])
    loss = np.diag([1.0, 10 ** (-pdl_db / 20)])
    return loss @ retarder @ rotation


class Channel:
    """Random DP-QPSK through a linear fibre channel to 6-bit T/2 ADC words.

    Symbol n of either polarization sits at T/2 sample 2n + offset of the stream. The default
    offset puts the symbols on the samples that the centre tap sees, so with TAPS = 5 the
    output symbol 8b+j of block b carries transmitted symbol 8b+j-1 from the start.
    """

    def __init__(self, seed, blocks, amplitude=20.0, snr_db=16.0, rolloff=0.2,
                 jones=None, isi=(1.0,), phase_deg=0.0, frequency_offset=0.0,
                 linewidth=0.0, gain=1.0, events=(), offset=None):
        self.seed = seed
        self.blocks = blocks
        self.amplitude = amplitude
        self.snr_db = snr_db
        self.rolloff = rolloff
        self.jones = np.eye(2) if jones is None else np.asarray(jones, dtype=complex)
        self.isi = np.asarray(isi, dtype=complex)
        self.phase_deg = phase_deg
        self.frequency_offset = frequency_offset
        self.linewidth = linewidth
        self.gain = gain
        self.events = tuple(events)
        self.offset = (eq_model.TAPS - 1) // 2 % 2 if offset is None else offset

    def generate(self):
        rng = np.random.default_rng(self.seed)
        symbols = self.blocks * SYMBOLS_PER_BLOCK
        samples = symbols * SAMPLES_PER_SYMBOL

        # draw the transmitted bits
        bits = rng.integers(0, 2, size=(symbols, 2, 2))
        transmitted = ((1 - 2 * bits[:, :, 0]) + 1j * (1 - 2 * bits[:, :, 1])) / np.sqrt(2)

        # shape the pulses at T/2
        pulse = raised_cosine(self.rolloff)
        delay = (len(pulse) - 1) // 2
        upsampled = np.zeros((samples + 2 * delay, 2), dtype=complex)
        start = delay + self.offset
        upsampled[start:start + samples:SAMPLES_PER_SYMBOL] = transmitted[:(samples - self.offset + 1) // 2]
        shaped = np.stack([np.convolve(upsampled[:, p], pulse)[2 * delay:2 * delay + samples]
                           for p in range(2)], axis=1)

        # apply ISI with its largest tap as the cursor
        cursor = int(np.argmax(np.abs(self.isi)))
        padded = np.concatenate([shaped, np.zeros((len(self.isi), 2))])
        filtered = np.stack([np.convolve(padded[:, p], self.isi)[cursor:cursor + samples]
                             for p in range(2)], axis=1)

        # mix the polarizations, switching the matrix at the given events
        mixed = filtered @ self.jones.T
        for start_block, matrix in self.events:
            start = start_block * SYMBOLS_PER_BLOCK * SAMPLES_PER_SYMBOL
            mixed[start:] = filtered[start:] @ np.asarray(matrix, dtype=complex).T

        # rotate by the carrier phase
        time = np.arange(samples) / (SYMBOL_RATE * SAMPLES_PER_SYMBOL)
        phase = np.radians(self.phase_deg) + 2 * np.pi * self.frequency_offset * time
        if self.linewidth > 0:
            variance = 2 * np.pi * self.linewidth / (SYMBOL_RATE * SAMPLES_PER_SYMBOL)
            phase = phase + np.cumsum(rng.normal(0, np.sqrt(variance), samples))
        carried = mixed * np.exp(1j * phase)[:, None]

        # add noise at the symbol SNR of an undistorted polarization
        sigma = np.sqrt(10 ** (-self.snr_db / 10) / 2)
        noisy = carried + sigma * (rng.normal(size=carried.shape) + 1j * rng.normal(size=carried.shape))

        # quantize to 6 bits
        scaled = noisy * self.amplitude * self.gain
        components = np.stack([scaled[:, 0].real, scaled[:, 0].imag,
                               scaled[:, 1].real, scaled[:, 1].imag], axis=1)
        adc = np.clip(np.round(components), -32, 31).astype(np.int64)
        clipped = np.count_nonzero(np.abs(np.round(components)) > 31.5)

        words = [eq_model.pack_adc_word(adc[16 * b:16 * b + 16]) for b in range(self.blocks)]
        return {'words': words, 'bits': bits, 'symbols': transmitted, 'adc': adc,
                'clipped': clipped}


def transmitted_words(bits):
    """One 32-bit word per 8 symbols: symbol j at bits 4j+3:4j as XI, XQ, YI, YQ sign bits."""
    words = []
    for k in range(len(bits) // SYMBOLS_PER_BLOCK):
        word = 0
        for j in range(SYMBOLS_PER_BLOCK):
            b = bits[SYMBOLS_PER_BLOCK * k + j]
            nibble = int(b[0, 0]) | int(b[0, 1]) << 1 | int(b[1, 0]) << 2 | int(b[1, 1]) << 3
            word |= nibble << (4 * j)
        words.append(word)
    return words
