#!/usr/bin/env python3
# Reference model self-test

import argparse
import math
import os
import random
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
import eq_model as m

passed = 0
failed = 0


def check(name, got, want):
    """Count one comparison and print it; returns whether it matched."""
    global passed, failed
    same = silent_match(got, want)
    if same:
        passed += 1
        print(f'pass  {name}')
    else:
        failed += 1
        print(f'FAIL  {name}: got {got}, expected {want}')
    return same


def silent_match(got, want):
    try:
        return bool(np.array_equal(np.asarray(got), np.asarray(want)))
    except ValueError:
        return got == want


# hand-worked values

def test_integer_helpers():
    check('sat clamps to 10 bits', [m.sat(600, 10), m.sat(-600, 10), m.sat(17, 10)], [511, -512, 17])
    check('arithmetic shift rounds down', [(-1) >> 4, (-17) >> 4, 17 >> 4], [-1, -2, 1])
    check('sgn', [m.sgn(-5), m.sgn(0), m.sgn(9)], [-1, 0, 1])


def test_cordic_rotate_hand():
    # phi = 0: X = 1234 and Z = 0, then Z steps 0, -512, -210, -50, 31, -10, 10, 0, -5, -2
    # and X ends at 2032, Y at 4, so cos = (2032 + 8) >>> 4 = 127 and sin = 12 >>> 4 = 0
    check('cordic_rotate(0) by hand', m.cordic_rotate(0), (127, 0))
    check('cordic_rotate(1024) is a quarter turn', m.cordic_rotate(1024), (0, 127))
    check('cordic_rotate(2048) is a half turn', m.cordic_rotate(2048), (-127, 0))
    check('cordic_rotate(3072) is three quarter turns', m.cordic_rotate(3072), (0, -127))
    check('cordic_rotate(512) is 45 degrees', m.cordic_rotate(512), (89, 90))


def test_cordic_vector_hand():
    # F = (-100, 0): -F = (100, 0); Y goes 0, -100, -50, -13, 7, -3, 2, 0, -1, -1 and
    # Z goes 512, 210, 50, -31, 10, -10, 0, 5, 2, 1, so A = 1
    check('cordic_vector(-100, 0) by hand', m.cordic_vector(-100, 0), 1)
    check('cordic_vector(100, 0) is a half turn', m.cordic_vector(100, 0), 2049)
    check('theta of a negative real sum is zero', m.carrier_theta(-100, 0), 0)


def test_cordic_accuracy():
    worst_rotate = 0
    for phi in range(4096):
        cos, sin = m.cordic_rotate(phi)
        angle = 2 * math.pi * phi / 4096
        worst_rotate = max(worst_rotate, abs(cos - 127 * math.cos(angle)), abs(sin - 127 * math.sin(angle)))
    check('cordic_rotate within 2 LSB of 127 cos and sin for every phi', worst_rotate <= 2, True)
    rng = random.Random(5)
    worst_vector = 0
    for _ in range(2000):
        f_re = rng.randint(-16384, 16383)
        f_im = rng.randint(-16384, 16383)
        if abs(f_re) + abs(f_im) < 64:
            continue
        exact = (math.atan2(-f_im, -f_re) / (2 * math.pi) * 4096) % 4096
        error = (m.cordic_vector(f_re, f_im) - exact + 2048) % 4096 - 2048
        worst_vector = max(worst_vector, abs(error))
    check('cordic_vector within 4 LSB of atan2 on 2000 sums', worst_vector <= 4, True)


def test_unwrap_hand():
    # phi 4000, theta 10: (10 - 4000) mod 1024 = 106, so phi = 4106 mod 4096 = 10
    check('unwrap across the turn', m.unwrap(10, 4000), 10)
    # phi 0, theta 1020: d = 1020 read as signed 10 bits = -4
    check('unwrap backwards', m.unwrap(1020, 0), 4092)
    check('carrier holds on F = 0', m.carrier_step((0, 0), 1234), 1234)
    check('carrier holds with no valid slice', m.carrier_step((-50, 3), 77, valid=False), 77)


def test_fir_hand():
    window = np.array([[1, 2, 3, 4], [5, -6, 7, -8], [9, 10, -11, 12], [0, 0, 0, 0], [-3, -2, -1, 31]])
    # centre spike: y = (64 * sample) >>> 4 = 4 * sample of tap 2
    check('fir with the centre spike', m.fir(window, m.centre_spike()), ((36, 40), (-44, 48)))
    taps = np.zeros((4, 5, 2), dtype=np.int64)
    taps[1, 0] = (10, -20)
    # xy arm, tap 0, v[0] = 3 + 4j: (10 - 20j)(3 + 4j) = 110 + -20j, then >>> 4
    check('fir of one xy tap', m.fir(window, taps), ((110 >> 4, -20 >> 4), (0, 0)))
    taps[1, 0] = (127, 127)
    window[0, 2:] = (-32, -32)
    # (127 + 127j)(-32 - 32j) = 0 - 8128j, so Y = -8128 >>> 4 = -508, inside 10 bits
    check('fir near full scale', m.fir(window, taps), ((0, -508), (0, 0)))
    check('fir on packed words', m.fir(m.pack_window(window), m.pack_taps(taps)), ((0, -508), (0, 0)))


def test_cma_hand():
    window = np.zeros((5, 4), dtype=np.int64)
    window[2] = (3, -2, 0, 5)
    y = ((40, 30), (-50, 0))
    # |y_x|^2 = 2500 and |y_y|^2 = 2500 against R2 = 6400: both errors +3900, size 3900 >>> 7 = 30
    trits, errors = m.cma(y, window, 6400)
    check('cma error sizes', errors, (30, 30))
    # xx tap 2: y_x conj(x) = (40 + 30j)(3 + 2j) = 60 + 170j, both signs +
    check('cma trits of xx tap 2', trits[0, 2], (1, 1))
    # yy tap 2: (-50)(0 - 5j) = 0 + 250j, so the real trit is 0
    check('cma trits of yy tap 2', trits[3, 2], (0, 1))
    check('cma trits of empty taps', np.abs(trits[:, [0, 1, 3, 4]]).sum(), 0)
    trits, errors = m.cma(y, window, 0)
    check('cma flips the trits when the error is negative', trits[0, 2], (-1, -1))
    check('cma error size saturates at 63', m.error_size(-(64 << 7) - 5), 63)


def test_fourth_hand():
    # y = (8, 8): w = (2, 2), w2 = (0, 8), t = (0, 0), f = (0, 0)
    check('fourth of a small y', m.fourth((8, 8)), (0, 0))
    # y = (-75, 25): w = (-19, 6), w2 = (325, -228), t = (20, -15), t2 = (175, -600), f = (10, -38)
    check('fourth of (-75, 25)', m.fourth((-75, 25)), (10, -38))
    # y = (511, 511): w saturates to 31, w2 = (0, 1922), t = (0, 120), t2 = (-14400, 0), f = -900
    check('fourth saturates w', m.fourth((511, 511)), (-900, 0))
    # y = (56, -57) near the radius: w = (14, -15), w2 = (-29, -420), t = (-2, -27), t2 = (-725, 108)
    check('fourth of a symbol at the radius', m.fourth((56, -57)), (-46, 6))


def test_derotate_hand():
    # (100 + 50j) by cos 127, sin 0: (12700 >>> 7, 6350 >>> 7) = (99, 49)
    check('derotate by zero phase', m.derotate((100, 50), 127, 0), (99, 49))
    # by a quarter turn (0, 127): z = ((50 * 127) >>> 7, (-100 * 127) >>> 7) = (49, -100)
    check('derotate by a quarter turn', m.derotate((100, 50), 0, 127), (49, -100))
    check('soft symbol scaling', m.soft((49, -100)), (12, -25))
    check('soft symbol saturates', m.soft((500, -500)), (31, -32))


def test_tap_update_hand():
    acc = m.load_accumulators(m.centre_spike())
    sums = np.zeros((4, 5, 2), dtype=np.int64)
    sums[0, 2, 0] = 8
    sums[2, 1, 1] = -3
    new = m.tap_update(acc, sums, 4)
    check('tap update adds step times sum', [new[0, 2, 0], new[2, 1, 1]], [16384 + 32, -12])
    acc[0, 2, 0] = 32760
    check('tap update saturates at 16 bits', m.tap_update(acc, sums, 4)[0, 2, 0], 32767)
    check('tap update leaves the Y arms while X first acquires',
          m.tap_update(acc, sums, 4, arms=(0, 1))[2, 1, 1], 0)
    check('the tap is the upper byte', m.taps_of([[[-1, 256 + 255]]]), [[[-1, 1]]])


def test_x_first_load_hand():
    acc = np.zeros((4, 5, 2), dtype=np.int64)
    acc[0, 1] = (100, 200)
    acc[1, 3] = (-300, 400)
    acc[1, 0] = (-32768, -32768)
    loaded = m.x_first_load(acc)
    # yy[3] = conj(xx[1]) and yx[1] = -conj(xy[3]); -(-32768) saturates to 32767
    check('x first load yy', loaded[3, 3], (100, -200))
    check('x first load yx', loaded[2, 1], (300, 400))
    check('x first load saturates the negation', loaded[2, 4], (32767, -32768))
    check('x first load keeps the X arms', loaded[:2], acc[:2])


def test_packing():
    rng = random.Random(3)
    word = rng.getrandbits(384)
    check('ADC word round trip', m.pack_adc_word(m.unpack_adc_word(word)), word)
    taps = np.array(np.random.default_rng(3).integers(-128, 128, size=(4, 5, 2)))
    check('tap word round trip', m.unpack_taps(m.pack_taps(taps)), taps)
    check('tap (a, m, r) position', m.pack_taps(np.eye(1, 40, m.component_index(2, 3, 1)).reshape(4, 5, 2)),
          1 << (8 * m.component_index(2, 3, 1)))
    check('trit coding', m.pack_gradient(np.array([-1, 1, 0] + [0] * 37).reshape(4, 5, 2)), 0b000111)
    check('symbol word layout', m.pack_symbol((1, -1), (-32, 31)), 1 | 0x3F << 6 | 0x20 << 12 | 0x1F << 18)
    check('carrier word layout', m.unpack_carrier(m.pack_carrier((127, -3), (0, -128))), ((127, -3), (0, -128)))


def test_window_builder():
    samples = np.arange(64).reshape(16, 4) % 32
    builder = m.WindowBuilder()
    first = builder.push(m.pack_adc_word(samples))
    check('first window starts with four zero samples', first[0, :4], np.zeros((4, 4)))
    check('slice 7 window ends at sample 14', first[7, 4], samples[14])
    second = builder.push(m.pack_adc_word(samples[::-1]))
    check('the tail carries samples 12 to 15', second[0, :4], samples[12:16])
    check('slice 3 gets s[6 .. 10]', second[3], np.concatenate([samples[12:16], samples[::-1]])[6:11])


def test_lock_detector():
    detector = m.LockDetector(x_first=True)
    good = np.full((8, 2), 10)
    events = [detector.step(good, 320) for _ in range(64)]
    check('X lock after 64 good blocks', (events[-1], events.count(None)), ('x_lock', 63))
    events = [detector.step(good, 320) for _ in range(64)]
    check('lock after 64 more', (events[-1], detector.locked), ('lock', True))
    bad = np.full((8, 2), 21)
    for _ in range(15):
        detector.step(bad, 320)
    detector.step(good, 320)
    detector.step(good, 320)
    check('good blocks count the bad count down', (detector.bad, detector.locked), (13, True))
    events = [detector.step(bad, 320) for _ in range(3)]
    check('lost when the bad count reaches 16', (events, detector.locked), ([None, None, 'lost'], False))
    check('both counts cleared at the loss', (detector.good, detector.bad), (0, 0))
    for _ in range(20):
        detector.step(good, 320)
    check('good blocks out of lock do not count down below zero', detector.bad, 0)
    detector = m.LockDetector(x_first=False)
    for k in range(200):
        detector.step(bad if k % 3 else good, 320)
    check('a bad run broken by good blocks never locks', detector.locked, False)
    for _ in range(64):
        detector.step(good, 320)
    for k in range(48):
        event = detector.step(good if k % 3 == 0 else bad, 320)
    check('two bad blocks in three lose lock within 48 blocks', detector.locked, False)
    detector = m.LockDetector(x_first=True)
    errors = np.zeros((8, 2), dtype=np.int64)
    errors[:, 0] = 20
    errors[:, 1] = 63
    check('X first watches X alone, doubled', detector.metric(errors), 320)
    check('metric at the threshold is good', detector.step(errors, 320) is None and detector.good == 1, True)
    check('no valid slice leaves the counts', (detector.step(errors, 320, valid=[0] * 8), detector.good), (None, 1))


# model against itself

def test_vectorized_slices():
    rng = np.random.default_rng(9)
    mismatches = 0
    for trial in range(200):
        windows = rng.integers(-32, 32, size=(8, 5, 4))
        taps = rng.integers(-128, 128, size=(4, 5, 2))
        radius = int(rng.integers(0, 1 << 20))
        y, trits, errors, fourth_power = m.slice_block(windows, taps, radius)
        for s in range(8):
            y_scalar = m.fir(windows[s], taps)
            trits_scalar, errors_scalar = m.cma(y_scalar, windows[s], radius)
            fourth_scalar = [m.fourth(y_scalar[p]) for p in range(2)]
            if not (silent_match(y[s], y_scalar) and silent_match(trits[s], trits_scalar)
                    and silent_match(errors[s], errors_scalar)
                    and silent_match(fourth_power[s], fourth_scalar)):
                mismatches += 1
    check('vectorized slices equal the scalar entry points on 1600 windows', mismatches, 0)


def reference_blocks(words, latency, x_first, step=4, radius=6400, threshold=320):
    """A plain loop over the scalar entry points, used to check the block-level class."""
    builder = m.WindowBuilder()
    acc = m.load_accumulators(m.centre_spike())
    after = []
    detector = m.LockDetector(x_first)
    y_adapting = not x_first
    load_next = False
    phase = [0, 0]
    words_out = []
    for b, word in enumerate(words):
        windows = builder.push(word)
        taps = m.taps_of(after[b - latency] if b >= latency else m.load_accumulators(m.centre_spike()))
        outputs = [m.fir(w, taps) for w in windows]
        results = [m.cma(y, w, radius) for y, w in zip(outputs, windows)]
        carriers = []
        for p in range(2):
            total = np.sum([m.fourth(y[p]) for y in outputs], axis=0)
            phase[p] = m.carrier_step((int(total[0]), int(total[1])), phase[p])
            carriers.append(m.cordic_rotate(phase[p]))
        symbols = [m.pack_symbol(m.soft_symbol(y[0], *carriers[0]), m.soft_symbol(y[1], *carriers[1]))
                   for y in outputs]
        words_out.append(m.pack_block(symbols))
        sums = m.sum_trits([r[0] for r in results])
        if load_next:
            acc = m.tap_update(m.x_first_load(acc), sums, step, arms=(0, 1))
            load_next = False
            y_adapting = True
        else:
            acc = m.tap_update(acc, sums, step, arms=range(4) if y_adapting else (0, 1))
        after.append(acc)
        if detector.step([r[1] for r in results], threshold) == 'x_lock':
            load_next = True
    return words_out


def test_block_level():
    generated = channel.Channel(seed=41, blocks=420, amplitude=16, snr_db=18,
                                jones=channel.polarization_matrix(15), isi=(0.1, 1, -0.1j)).generate()
    words = generated['words']
    for latency, x_first in ((12, True), (10, False), (14, True)):
        equalizer = m.Equalizer(latency=latency, x_first=x_first)
        blocks = equalizer.run(words)
        model = [b.symbols for b in blocks]
        reference = reference_blocks(words, latency, x_first)
        first = next((k for k in range(len(model)) if model[k] != reference[k]), None)
        check(f'block class equals the plain loop at latency {latency}, x_first {x_first}', first, None)
        if x_first:
            check(f'X lock reached in the short stream at latency {latency}',
                  any(b.event == 'x_lock' for b in blocks), True)


def test_snapshots():
    generated = channel.Channel(seed=42, blocks=120, amplitude=16).generate()
    equalizer = m.Equalizer(snapshot_interval=5, x_first=False)
    blocks = equalizer.run(generated['words'])
    written = [b for b in blocks if b.snapshot is not None]
    check('a snapshot every 5 updates', [b.index for b in written[:3]], [4, 9, 14])
    check('snapshot holds the taps used 12 blocks later', written[0].snapshot[1], blocks[4 + 12].taps)
    check('history pointer', equalizer.history_pointer, 24)


def test_freeze_and_load():
    words = channel.Channel(seed=43, blocks=200, amplitude=16,
                            jones=channel.polarization_matrix(30)).generate()['words']
    equalizer = m.Equalizer(x_first=False, freeze=True)
    blocks = [equalizer.step(word) for word in words[:60]]
    check('frozen taps stay on the centre spike', blocks[-1].taps, m.centre_spike())
    equalizer.set_freeze(False)
    blocks = [equalizer.step(word) for word in words[60:120]]
    check('windows captured before the lift are dropped', blocks[60 - 60 + 11].taps, m.centre_spike())
    check('the first window after the lift is applied', silent_match(blocks[12].taps, m.centre_spike()), False)
    initial = m.centre_spike()
    initial[1, 2, 1] = -20
    equalizer.load(initial)
    blocks = [equalizer.step(word) for word in words[120:]]
    check('loaded taps in use after the loop latency', blocks[m.LATENCY - 1].taps, initial)


def test_y_load_counts_as_update():
    # zero samples at this RADIUS give an X metric of 384, a good block at threshold 0x1FF
    initial = m.centre_spike()
    initial[0, 1] = (12, -128)
    initial[1, 3] = (-128, 7)
    equalizer = m.Equalizer(radius=24 * 128, lock_threshold=0x1FF, freeze=True, snapshot_interval=1,
                            initial_taps=initial)
    equalizer.load()
    blocks = equalizer.run([0] * 100)
    check('frozen X lock reached on zero samples', any(b.event == 'x_lock' for b in blocks), True)
    check('the frozen Y load writes one snapshot', equalizer.history_pointer, 1)
    check('the snapshot holds the loaded Y arms', equalizer.history[0],
          m.taps_of(m.x_first_load(m.load_accumulators(initial))))


def burst_words(bursts, burst=20, period=88):
    """Channel words in bursts among zero words: at RADIUS 0 each burst loses lock and the
    zero words after it lock again."""
    generated = channel.Channel(seed=44, blocks=burst, amplitude=16).generate()['words']
    words = []
    for _ in range(bursts):
        words += [0] * (period - burst) + list(generated)
    return words + [0] * (period - burst)


def test_lock_losses():
    check('ID carries the revision and the taps', [m.identity(5), m.identity(7, revision=0)],
          [0x4D51_0105, 0x4D51_0007])
    equalizer = m.Equalizer(radius=0, x_first=False, freeze=True)
    blocks = equalizer.run(burst_words(3))
    events = [b.event for b in blocks if b.event]
    check('each burst loses lock once', (events, equalizer.lock_losses),
          (['lock', 'lost', 'lock', 'lost', 'lock', 'lost', 'lock'], 3))
    check('the count is kept in the block that lost lock',
          [b.lock_losses for b in blocks if b.event == 'lost'], [1, 2, 3])
    equalizer.load()
    check('a load in lock is no loss', (equalizer.lock.locked, equalizer.lock_losses), (False, 3))
    equalizer.x_first = True
    equalizer.load()
    first = len(equalizer.blocks)
    events = [b.event for b in equalizer.run([0] * 200)[first:] if b.event]
    check('the X first lock is no loss', (events, equalizer.lock_losses), (['x_lock', 'lock'], 3))
    equalizer.clear_status()
    check('clear_status clears the count', equalizer.lock_losses, 0)

    # the loss is decided in the step of its update slot
    words = burst_words(1)
    lost = [b for b in m.Equalizer(radius=0, x_first=False, freeze=True).run(words) if b.event == 'lost'][0]
    decision = lost.cycle + m.Equalizer.UPDATE_EDGE
    for clear_cycle, counted in ((decision - 1, 1), (decision, 1), (decision + 1, 0)):
        equalizer = m.Equalizer(radius=0, x_first=False, freeze=True)
        for cycle, word in enumerate(words):
            if cycle == clear_cycle:
                equalizer.clear_status()
            equalizer.step(word)
        check(f'clear_status {clear_cycle - decision:+d} cycles from the loss leaves {counted}',
              equalizer.lock_losses, counted)

    equalizer = m.Equalizer(radius=0, x_first=False, freeze=True)
    equalizer.lock_losses = 250
    equalizer.run(burst_words(8))
    check('the count saturates at 255', equalizer.lock_losses, 255)


# checks seen to fail on wrong input

def test_checks_catch_errors():
    check('the comparison rejects a wrong CORDIC angle',
          silent_match(m.cordic_rotate(1), m.cordic_rotate(0)) and
          silent_match(m.cordic_rotate(40), (127, 0)), False)
    wrong_taps = m.centre_spike()
    wrong_taps[0, 2, 0] = 63
    window = np.full((5, 4), 7)
    check('a one-LSB tap error changes y', silent_match(m.fir(window, wrong_taps), m.fir(window, m.centre_spike())), False)


def inject_fault():
    """Replace the tap update with one that subtracts, so that the checks must fail."""
    original = m.tap_update

    def subtracting(acc, sums, step, arms=range(m.ARMS)):
        return original(acc, -np.asarray(sums), step, arms)
    m.tap_update = subtracting
    print('fault injected: the tap update subtracts STEP * S')


TESTS = [
    test_integer_helpers, test_cordic_rotate_hand, test_cordic_vector_hand, test_cordic_accuracy,
    test_unwrap_hand, test_fir_hand, test_cma_hand, test_fourth_hand, test_derotate_hand,
    test_tap_update_hand, test_x_first_load_hand, test_packing, test_window_builder,
    test_lock_detector, test_vectorized_slices, test_block_level, test_snapshots,
    test_freeze_and_load, test_y_load_counts_as_update, test_lock_losses,
    test_checks_catch_errors,
]


def main():
    parser = argparse.ArgumentParser(description='Self-test of the reference model.')
    parser.add_argument('--inject-fault', action='store_true',
                        help='make the tap update subtract, to see the checks fail')
    arguments = parser.parse_args()
    if arguments.inject_fault:
        inject_fault()
    for test in TESTS:
        print(f'-- {test.__name__}', flush=True)
        try:
            test()
        except Exception as error:
            global failed
            failed += 1
            print(f'FAIL  {test.__name__} raised {type(error).__name__}: {error}')
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
