# Mindoro-EQ reference model

import os
import re

import numpy as np


def package_taps():
    """TAPS as set in the RTL package, so that the model follows the RTL's size."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'rtl', 'eq_pkg.sv')
    with open(path) as handle:
        found = re.search(r'localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;', handle.read())
    if found is None:
        raise RuntimeError(f'no TAPS parameter in {path}')
    return int(found.group(1))


TAPS = package_taps()
SLICES = 8
ARMS = 4
SAMPLES_PER_WORD = 16
LATENCY = 12
FOURTH_SHIFT = 2
START_TAP = 64

CORDIC_ANGLES = (512, 302, 160, 81, 41, 20, 10, 5, 3, 1)
CORDIC_START = 1234

# ID register: block identity, revision (0 at release 1.0) and taps per arm
ID_BASE = 0x4D51_0000
REVISION = 1

# largest LOCK_LOSSES count
LOCK_LOSSES_MAX = 0xFF

# arm order: xx, xy, yx, yy; output polarization and input of each arm
ARM_OUTPUT = (0, 0, 1, 1)
ARM_INPUT = (0, 1, 0, 1)

RESET_CONFIG = {
    'step': 4,
    'radius': 6400,
    'lock_threshold': 320,
    'snapshot_interval': 0,
    'freeze': False,
    'x_first': True,
}


def identity(taps=TAPS, revision=REVISION):
    """Value of the ID register."""
    return ID_BASE | (revision << 8) | taps


# integer helpers

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def sgn(value):
    return (value > 0) - (value < 0)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, position, bits):
    return signed(word >> position, bits)


def put(value, position, bits):
    return (value & ((1 << bits) - 1)) << position


# bus packing

def unpack_adc_word(word):
    samples = np.zeros((SAMPLES_PER_WORD, 4), dtype=np.int64)
    for n in range(SAMPLES_PER_WORD):
        for c in range(4):
            samples[n, c] = field(word, 24 * n + 6 * c, 6)
    return samples


def pack_adc_word(samples):
    word = 0
    for n in range(SAMPLES_PER_WORD):
        for c in range(4):
            word |= put(int(samples[n][c]), 24 * n + 6 * c, 6)
    return word


def unpack_window(word, taps=TAPS):
    window = np.zeros((taps, 4), dtype=np.int64)
    for m in range(taps):
        for c in range(4):
            window[m, c] = field(word, 24 * m + 6 * c, 6)
    return window


def pack_window(window):
    word = 0
    for m in range(len(window)):
        for c in range(4):
            word |= put(int(window[m][c]), 24 * m + 6 * c, 6)
    return word


def component_index(arm, tap, part, taps=TAPS):
    return (arm * taps + tap) * 2 + part


def unpack_components(word, bits, taps=TAPS):
    values = np.zeros((ARMS, taps, 2), dtype=np.int64)
    for a in range(ARMS):
        for m in range(taps):
            for r in range(2):
                values[a, m, r] = field(word, bits * component_index(a, m, r, taps), bits)
    return values


def pack_components(values, bits):
    values = np.asarray(values)
    taps = values.shape[1]
    word = 0
    for a in range(ARMS):
        for m in range(taps):
            for r in range(2):
                word |= put(int(values[a, m, r]), bits * component_index(a, m, r, taps), bits)
    return word


def unpack_taps(word, taps=TAPS):
    return unpack_components(word, 8, taps)


def pack_taps(taps):
    return pack_components(taps, 8)


def unpack_gradient(word, taps=TAPS):
    return unpack_components(word, 2, taps)


def pack_gradient(trits):
    return pack_components(trits, 2)


def pack_error(errors):
    return put(errors[0], 0, 6) | put(errors[1], 6, 6)


def pack_fourth(f_x, f_y):
    return (put(f_x[0], 0, 12) | put(f_x[1], 12, 12)
            | put(f_y[0], 24, 12) | put(f_y[1], 36, 12))


def unpack_fourth(word):
    return ((field(word, 0, 12), field(word, 12, 12)),
            (field(word, 24, 12), field(word, 36, 12)))


def pack_carrier(carrier_x, carrier_y):
    return (put(carrier_x[0], 0, 8) | put(carrier_x[1], 8, 8)
            | put(carrier_y[0], 16, 8) | put(carrier_y[1], 24, 8))


def unpack_carrier(word):
    return ((field(word, 0, 8), field(word, 8, 8)),
            (field(word, 16, 8), field(word, 24, 8)))


def pack_symbol(soft_x, soft_y):
    return (put(soft_x[0], 0, 6) | put(soft_x[1], 6, 6)
            | put(soft_y[0], 12, 6) | put(soft_y[1], 18, 6))


def unpack_symbol(word):
    return ((field(word, 0, 6), field(word, 6, 6)),
            (field(word, 12, 6), field(word, 18, 6)))


def pack_block(slice_words):
    word = 0
    for j, value in enumerate(slice_words):
        word |= (value & 0xFFFFFF) << (24 * j)
    return word


# window builder

class WindowBuilder:

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.reset()

    def reset(self):
        self.tail = np.zeros((self.taps - 1, 4), dtype=np.int64)

    def push(self, word):
        """Take one ADC word (int or 16x4 samples) and return the 8 windows, shape (8, TAPS, 4)."""
        samples = unpack_adc_word(word) if isinstance(word, int) else np.asarray(word, dtype=np.int64)
        sequence = np.concatenate([self.tail, samples])
        windows = np.stack([sequence[2 * j:2 * j + self.taps] for j in range(SLICES)])
        self.tail = sequence[len(sequence) - (self.taps - 1):].copy()
        return windows


def build_windows(words, taps=TAPS):
    builder = WindowBuilder(taps)
    return [builder.push(word) for word in words]


# slice arithmetic on one window

def _complex_inputs(window):
    window = np.asarray(window, dtype=np.int64)
    x = [(int(s[0]), int(s[1])) for s in window]
    v = [(int(s[2]), int(s[3])) for s in window]
    return x, v


def fir(window, taps):
    """Butterfly FIR of one window: returns ((yx_re, yx_im), (yy_re, yy_im))."""
    if isinstance(window, int):
        window = unpack_window(window)
    if isinstance(taps, int):
        taps = unpack_taps(taps, len(window))
    taps = np.asarray(taps, dtype=np.int64)
    x, v = _complex_inputs(window)
    inputs = (x, v)
    outputs = []
    for p in range(2):
        total_re = 0
        total_im = 0
        for a in range(ARMS):
            if ARM_OUTPUT[a] != p:
                continue
            u = inputs[ARM_INPUT[a]]
            for m in range(len(u)):
                h_re = int(taps[a, m, 0])
                h_im = int(taps[a, m, 1])
                total_re += h_re * u[m][0] - h_im * u[m][1]
                total_im += h_re * u[m][1] + h_im * u[m][0]
        outputs.append((sat(total_re >> 4, 10), sat(total_im >> 4, 10)))
    return tuple(outputs)


def modulus(y):
    return y[0] * y[0] + y[1] * y[1]


def cma_error(y, radius):
    return radius - modulus(y)


def error_size(error):
    return min(63, abs(error) >> 7)


def cma(y, window, radius):
    """Sign gradients and error sizes: returns (trits[arm, tap, part], (err_x, err_y))."""
    if isinstance(window, int):
        window = unpack_window(window)
    x, v = _complex_inputs(window)
    inputs = (x, v)
    errors = [cma_error(y[p], radius) for p in range(2)]
    trits = np.zeros((ARMS, len(x), 2), dtype=np.int64)
    for a in range(ARMS):
        y_re, y_im = y[ARM_OUTPUT[a]]
        sign_error = sgn(errors[ARM_OUTPUT[a]])
        for m, (u_re, u_im) in enumerate(inputs[ARM_INPUT[a]]):
            q_re = y_re * u_re + y_im * u_im
            q_im = y_im * u_re - y_re * u_im
            trits[a, m, 0] = sign_error * sgn(q_re)
            trits[a, m, 1] = sign_error * sgn(q_im)
    return trits, (error_size(errors[0]), error_size(errors[1]))


def _complex_square(a):
    return (a[0] * a[0] - a[1] * a[1], 2 * a[0] * a[1])


def fourth(y):
    """Scaled fourth power of one FIR output (re, im)."""
    w = (sat(y[0] >> FOURTH_SHIFT, 6), sat(y[1] >> FOURTH_SHIFT, 6))
    w2 = _complex_square(w)
    t = (sat(w2[0] >> 4, 8), sat(w2[1] >> 4, 8))
    t2 = _complex_square(t)
    return (sat(t2[0] >> 4, 12), sat(t2[1] >> 4, 12))


def derotate(y, cos, sin):
    """Rotate one FIR output by the carrier estimate: returns z (re, im)."""
    z_re = (y[0] * cos + y[1] * sin) >> 7
    z_im = (y[1] * cos - y[0] * sin) >> 7
    return (z_re, z_im)


def soft(z):
    return (sat(z[0] >> 2, 6), sat(z[1] >> 2, 6))


def soft_symbol(y, cos, sin):
    return soft(derotate(y, cos, sin))


# carrier phase

def cordic_vector(f_re, f_im):
    """Angle of -F in 1/4096 turn, 0..4095 (A of the specification)."""
    x = -f_re
    y = -f_im
    z = 0
    if x < 0:
        x, y, z = -x, -y, 2048
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return z % 4096


def carrier_theta(f_re, f_im):
    return cordic_vector(f_re, f_im) >> 2


def unwrap(theta, phi):
    d = signed((theta - phi) % 1024, 10)
    return (phi + d) % 4096


def cordic_rotate(phi):
    """cos and sin of phi (1/4096 turn), each 8 bits in 1/128."""
    if 1024 <= phi < 3072:
        x, z = -CORDIC_START, phi - 2048
    else:
        x, z = CORDIC_START, phi - 4096 if phi >= 3072 else phi
    y = 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
    return (sat((x + 8) >> 4, 8), sat((y + 8) >> 4, 8))


def carrier_step(f_sum, phi, valid=True):
    """Phase of the next block from the summed fourth power F (re, im); holds on no data."""
    if not valid or (f_sum[0] == 0 and f_sum[1] == 0):
        return phi
    return unwrap(carrier_theta(f_sum[0], f_sum[1]), phi)


# tap update

def centre_spike(taps=TAPS):
    values = np.zeros((ARMS, taps, 2), dtype=np.int64)
    centre = (taps - 1) // 2
    values[0, centre, 0] = START_TAP
    values[3, centre, 0] = START_TAP
    return values


def load_accumulators(initial_taps):
    return np.asarray(initial_taps, dtype=np.int64) << 8


def taps_of(acc):
    return np.asarray(acc, dtype=np.int64) >> 8


def sum_trits(trits, valid=None):
    """S per component from the slices' trits, shape (slices, arms, taps, 2)."""
    trits = np.asarray(trits, dtype=np.int64)
    if valid is not None:
        trits = trits[np.asarray(valid, dtype=bool)]
    return trits.sum(axis=0)


def tap_update(acc, sums, step, arms=range(ARMS)):
    """acc = sat_16(acc + STEP * S) on the given arms; the other arms are left alone."""
    acc = np.array(acc, dtype=np.int64)
    sums = np.asarray(sums, dtype=np.int64)
    for a in arms:
        acc[a] = np.clip(acc[a] + step * sums[a], -32768, 32767)
    return acc


def x_first_load(acc):
    """Y arms from the X arms: yy[m] = conj(xx[T-1-m]), yx[m] = -conj(xy[T-1-m])."""
    acc = np.array(acc, dtype=np.int64)
    reverse = acc[:, ::-1, :]
    acc[3, :, 0] = reverse[0, :, 0]
    acc[3, :, 1] = np.clip(-reverse[0, :, 1], -32768, 32767)
    acc[2, :, 0] = np.clip(-reverse[1, :, 0], -32768, 32767)
    acc[2, :, 1] = reverse[1, :, 1]
    return acc


# lock detector

class LockDetector:

    GOOD_BLOCKS = 64
    BAD_BLOCKS = 16

    def __init__(self, x_first=True):
        self.restart(x_first)

    def restart(self, x_first):
        """Reset or load: clear the counts and both locks, and start X first if it is enabled."""
        self.good = 0
        self.bad = 0
        self.locked = False
        self.x_locked = False
        self.acquiring = bool(x_first)

    def metric(self, errors, valid=None):
        errors = np.asarray(errors, dtype=np.int64).reshape(-1, 2)
        if valid is not None:
            errors = errors[np.asarray(valid, dtype=bool)]
        if self.acquiring:
            return 2 * int(errors[:, 0].sum())
        return int(errors.sum())

    def step(self, errors, threshold, valid=None):
        """Judge one block from its error sizes, shape (slices, 2).

        Returns None or the event of this block: 'x_lock', 'lock' or 'lost'.
        """
        if valid is not None and not np.any(valid):
            return None
        good = self.metric(errors, valid) <= threshold

        # search for lock, the X lock first while X first acquires
        if not self.locked:
            self.good = self.good + 1 if good else 0
            if self.good < self.GOOD_BLOCKS:
                return None
            self.good = 0
            self.bad = 0
            if self.acquiring:
                self.acquiring = False
                self.x_locked = True
                return 'x_lock'
            self.locked = True
            return 'lock'

        # count bad blocks up and good blocks down while locked
        self.bad = max(0, self.bad - 1) if good else self.bad + 1
        if self.bad < self.BAD_BLOCKS:
            return None
        self.good = 0
        self.bad = 0
        self.locked = False
        return 'lost'


# vectorized slices

def _sat_array(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def _square_array(re, im):
    return re * re - im * im, 2 * re * im


def slice_block(windows, taps, radius):
    """All eight slices of one block, arrays indexed by slice first.

    Returns y (s, p, r), trits (s, a, m, r), errors (s, p) and fourth (s, p, r).
    """
    windows = np.asarray(windows, dtype=np.int64)
    taps = np.asarray(taps, dtype=np.int64)
    inputs_re = (windows[:, :, 0], windows[:, :, 2])
    inputs_im = (windows[:, :, 1], windows[:, :, 3])
    slices = windows.shape[0]

    # filter
    y = np.zeros((slices, 2, 2), dtype=np.int64)
    for p in range(2):
        total_re = 0
        total_im = 0
        for a in range(ARMS):
            if ARM_OUTPUT[a] != p:
                continue
            u_re = inputs_re[ARM_INPUT[a]]
            u_im = inputs_im[ARM_INPUT[a]]
            h_re = taps[a, :, 0]
            h_im = taps[a, :, 1]
            total_re = total_re + (u_re * h_re - u_im * h_im).sum(axis=1)
            total_im = total_im + (u_im * h_re + u_re * h_im).sum(axis=1)
        y[:, p, 0] = _sat_array(total_re >> 4, 10)
        y[:, p, 1] = _sat_array(total_im >> 4, 10)

    # modulus error and trits
    error = radius - (y[:, :, 0] ** 2 + y[:, :, 1] ** 2)
    sign_error = np.sign(error)
    trits = np.zeros((slices, ARMS, taps.shape[1], 2), dtype=np.int64)
    for a in range(ARMS):
        p = ARM_OUTPUT[a]
        u_re = inputs_re[ARM_INPUT[a]]
        u_im = inputs_im[ARM_INPUT[a]]
        y_re = y[:, p, 0:1]
        y_im = y[:, p, 1:2]
        trits[:, a, :, 0] = sign_error[:, p:p + 1] * np.sign(y_re * u_re + y_im * u_im)
        trits[:, a, :, 1] = sign_error[:, p:p + 1] * np.sign(y_im * u_re - y_re * u_im)
    errors = np.minimum(63, np.abs(error) >> 7)

    # fourth power
    w_re = _sat_array(y[:, :, 0] >> FOURTH_SHIFT, 6)
    w_im = _sat_array(y[:, :, 1] >> FOURTH_SHIFT, 6)
    w2_re, w2_im = _square_array(w_re, w_im)
    t_re = _sat_array(w2_re >> 4, 8)
    t_im = _sat_array(w2_im >> 4, 8)
    t2_re, t2_im = _square_array(t_re, t_im)
    fourth_power = np.stack([_sat_array(t2_re >> 4, 12), _sat_array(t2_im >> 4, 12)], axis=2)
    return y, trits, errors, fourth_power


def soft_block(y, carriers):
    """Soft symbols (s, p, r) from y (s, p, r) and (cos, sin) per polarization."""
    result = np.zeros_like(y)
    for p in range(2):
        cos, sin = carriers[p]
        y_re = y[:, p, 0]
        y_im = y[:, p, 1]
        z_re = (y_re * cos + y_im * sin) >> 7
        z_im = (y_im * cos - y_re * sin) >> 7
        result[:, p, 0] = _sat_array(z_re >> 2, 6)
        result[:, p, 1] = _sat_array(z_im >> 2, 6)
    return result


def symbol_word(soft_symbols):
    return pack_block(pack_symbol(s[0], s[1]) for s in soft_symbols.tolist())


# block-level equalizer

class Block:
    """What the model knows about one window; lock fields are filled at its update slot."""

    __slots__ = ('index', 'cycle', 'symbols', 'soft', 'taps', 'phase', 'carrier', 'metric',
                 'event', 'locked', 'x_locked', 'history_frozen', 'lock_losses', 'updated', 'snapshot', 'y')

    def __init__(self, index, cycle):
        self.index = index
        self.cycle = cycle
        self.event = None
        self.updated = False
        self.snapshot = None
        self.metric = None
        self.locked = self.x_locked = self.history_frozen = self.lock_losses = None


class Equalizer:
    """The equalizer cycle by cycle: one FIFO word read (or none) per call of step().

    Window b is filtered with the taps after the updates of windows 0 .. b-latency. Updates,
    lock decisions, X first loads and snapshots happen in the update slot ten cycles after
    a window's capture, as at the accumulator edge.
    """

    UPDATE_EDGE = 10

    def __init__(self, step=4, radius=6400, lock_threshold=320, x_first=True, freeze=False,
                 initial_taps=None, snapshot_interval=0, latency=LATENCY, taps=TAPS,
                 keep_y=False):
        if latency < 2:
            raise ValueError('latency must be at least 2 cycles')

        # Latencies below 11 move the update slot earlier, because the taps of a window are
        # taken before the update slot of its own cycle.
        self.update_edge = min(self.UPDATE_EDGE, latency - 1)
        self.step_size = step
        self.radius = radius
        self.lock_threshold = lock_threshold
        self.x_first = x_first
        self.freeze = freeze
        self.snapshot_interval = snapshot_interval
        self.latency = latency
        self.taps = taps
        self.keep_y = keep_y
        self.initial_taps = centre_spike(taps) if initial_taps is None else np.asarray(initial_taps)

        self.builder = WindowBuilder(taps)
        self.acc = load_accumulators(self.initial_taps)
        self.broadcast = [self.acc.copy()] * (latency - self.update_edge)
        self.lock = LockDetector(x_first)
        self.y_adapting = not x_first
        self.x_load_pending = False
        self.history_frozen = False
        self.lock_losses = 0
        self.update_count = 0
        self.history_pointer = 0
        self.history_wrapped = False
        self.history = {}
        self.phase = [0, 0]
        self.pipeline = {}
        self.cycle = 0
        self.window_count = 0
        self.blocks = []

    # configuration changes between cycles

    def load(self, initial_taps=None):
        """Command load_taps: no window in flight updates the loaded taps, and X first starts again."""
        if initial_taps is not None:
            self.initial_taps = np.asarray(initial_taps)
        self.acc = load_accumulators(self.initial_taps)
        for entry in self.pipeline.values():
            entry['frozen'] = True
        self.lock.restart(self.x_first)
        self.y_adapting = not self.x_first
        self.x_load_pending = False

    def set_freeze(self, freeze):
        """While frozen no window updates the taps, and none captured before the lift does."""
        self.freeze = freeze
        for entry in self.pipeline.values():
            entry['frozen'] = True

    def set_snapshot_interval(self, interval):
        self.snapshot_interval = interval
        self.update_count = 0

    def release_history(self):
        self.history_frozen = False

    def clear_status(self):
        """Command clear_status: LOCK_LOSSES to zero. The next step stands for the cycle in which
        the write lands. A loss decided in it is counted after the clear, since it adds to the
        count in the following cycle, the one in which the clear acts."""
        self.lock_losses = 0

    # one dsp_clk cycle

    def step(self, word=None, enabled=True):
        """Read one FIFO word (None: no word this cycle); enabled=False reads and discards it."""
        block = None
        if word is not None:
            windows = self.builder.push(word)
            if enabled:
                block = self._filter(windows)
        self._update_slot()
        self.broadcast = self.broadcast[1:] + [self.acc.copy()]
        self.cycle += 1
        return block

    def _filter(self, windows):
        block = Block(self.window_count, self.cycle)
        self.window_count += 1
        taps = taps_of(self.broadcast[0])
        y, trits, errors, fourth_power = slice_block(windows, taps, self.radius)

        # carrier phase and soft symbols
        carriers = []
        for p in range(2):
            total = fourth_power[:, p, :].sum(axis=0)
            self.phase[p] = carrier_step((int(total[0]), int(total[1])), self.phase[p])
            carriers.append(cordic_rotate(self.phase[p]))
        soft_symbols = soft_block(y, carriers)

        block.symbols = symbol_word(soft_symbols)
        block.soft = soft_symbols
        block.taps = taps
        block.phase = tuple(self.phase)
        block.carrier = pack_carrier(carriers[0], carriers[1])
        block.y = y if self.keep_y else None
        self.blocks.append(block)
        self.pipeline[self.cycle + self.update_edge] = {
            'block': block, 'sums': trits.sum(axis=0), 'errors': errors,
            'frozen': self.freeze}
        return block

    def _update_slot(self):
        entry = self.pipeline.pop(self.cycle, None)
        updated = False

        # X first load of the Y arms, one slot after the X lock
        if self.x_load_pending:
            self.acc = x_first_load(self.acc)
            self.x_load_pending = False
            self.y_adapting = True
            updated = True
            if entry is not None and not entry['frozen'] and not self.freeze:
                self.acc = tap_update(self.acc, entry['sums'], self.step_size, arms=(0, 1))
        elif entry is not None and not entry['frozen'] and not self.freeze:
            arms = range(ARMS) if self.y_adapting else (0, 1)
            self.acc = tap_update(self.acc, entry['sums'], self.step_size, arms=arms)
            updated = True

        # snapshot of the taps after this update
        snapshot = None
        if updated:
            self.update_count += 1
            if self.snapshot_interval and self.update_count >= self.snapshot_interval:
                self.update_count = 0
                if not self.history_frozen:
                    snapshot = (self.history_pointer, taps_of(self.acc))
                    self.history[self.history_pointer] = snapshot[1]
                    self.history_pointer = (self.history_pointer + 1) % 256
                    self.history_wrapped |= self.history_pointer == 0

        if entry is None:
            return

        # lock decision on this window
        block = entry['block']
        block.metric = self.lock.metric(entry['errors'])
        event = self.lock.step(entry['errors'], self.lock_threshold)
        if event == 'x_lock':
            self.x_load_pending = True
        if event == 'lost':
            self.history_frozen = True
            self.lock_losses = min(self.lock_losses + 1, LOCK_LOSSES_MAX)
        block.event = event
        block.updated = updated
        block.snapshot = snapshot
        block.locked = self.lock.locked
        block.x_locked = self.lock.x_locked
        block.history_frozen = self.history_frozen
        block.lock_losses = self.lock_losses

    def run(self, words):
        """Every word in its own cycle, then enough empty cycles to finish every update slot."""
        for word in words:
            self.step(word)
        for _ in range(self.update_edge + 1):
            self.step(None)
        return self.blocks
