Mindoro-EQ reference model
==========================

The reference model is a bit-exact Python description of the equalizer's
arithmetic, written from the Mindoro-EQ specification. It computes what the
ports carry: the windows, the FIR outputs, the trits and error sizes, the
fourth powers, the carrier phase, the soft symbols, the taps, the lock
state and the count of losses of lock. A channel generator feeds it with
simulated DP-QPSK, and a generator script writes the test cases that the
testbench reads.

The model follows release 1.1. Release 1.0 has no loss count and reads
revision 0 in ``ID`` (``identity(revision=0)``). Neither reaches the case
files, so the cases are the same for both releases.

You need Python 3 with numpy and nothing else. Run every command below from
the repository root. The model takes ``TAPS`` from the RTL package
``eq_pkg``, so a change of the tap count reaches the model, the channel and
the cases together.

Running the model
-----------------

``model/eq_model.py`` holds small functions for each unit, named after the
specification's steps, and the block-level class ``Equalizer``. Every value
is a Python or numpy integer, and every shift is arithmetic. For example::

   import sys
   sys.path.insert(0, 'model')
   import eq_model

   y = eq_model.fir(window_data, tap_data)
   trits, errors = eq_model.cma(y, window_data, 6400)
   cos_sin = eq_model.cordic_rotate(phi)

.. list-table:: Unit functions
   :header-rows: 1

   * - function
     - result
   * - ``fir(window, taps)``
     - ``y`` of both polarizations as ``((re, im), (re, im))``
   * - ``cma(y, window, radius)``
     - trits per arm, tap and part, and ``(err_x, err_y)``
   * - ``fourth(y_p)``
     - ``f`` of one polarization
   * - ``cordic_vector(f_re, f_im)``
     - ``A``, the angle of ``-F`` in 1/4096 of a turn
   * - ``unwrap(theta, phi)``
     - the next ``phi``
   * - ``cordic_rotate(phi)``
     - ``(cos, sin)``
   * - ``derotate(y_p, cos, sin)``, ``soft(z)``
     - ``z`` and the 6-bit soft symbol
   * - ``tap_update(acc, sums, step)``, ``x_first_load(acc)``
     - the next accumulators
   * - ``LockDetector.step(errors, threshold)``
     - the decision on one block
   * - ``identity(taps, revision)``
     - the ``ID`` register, revision 1 unless given
   * - ``WindowBuilder.push(adc_word)``
     - the eight windows of one ADC word

Windows, taps, trits and words can be given as arrays or as the packed port
words. The ``pack_`` and ``unpack_`` functions convert between the two in
the layouts of the specification.

``Equalizer`` runs a stream of ADC words one ``dsp_clk`` cycle at a time. You
give it ``STEP``, ``RADIUS``, ``LOCK_THRESHOLD``, ``x_first``, freeze,
initial taps, ``SNAPSHOT_INTERVAL`` and the tap loop latency (12 by default).
Window ``b`` is filtered with the taps after the updates of windows
``0 .. b-latency``. Each block gives its 192-bit symbol word, the taps in
use, the carrier phase, the lock metric and state, the count of losses of
lock (``LOCK_LOSSES``), and any snapshot written. Updates, lock decisions,
the X first load and snapshots happen in the update slot ten cycles after a
window's capture, in window order.

Between cycles you can call ``load()``, ``set_freeze()``,
``set_snapshot_interval()``, ``release_history()`` and ``clear_status()``.
A call acts in the next cycle, so a loss of lock decided in that cycle is
counted after a ``clear_status()``. No window captured
before a load or before the end of a freeze updates the taps, and the lock
detector keeps judging every window. The configuration crossing makes the
cycle of such a change uncertain at the ports, so the cases do not use
them.

Test cases
----------

``python3 model/generate.py`` writes every case into ``tests/cases/`` in
about 35 seconds with four processes, and prints the table of results
below. Give case names to write only those. The channel of each case is
seeded, so the files come out the same on every run. The file formats are
given in Test cases, section File formats.

The channel generator (``model/channel.py``) draws random QPSK on both
polarizations at 8 GBd, shapes it with a raised-cosine pulse (roll-off 0.2)
at two samples per symbol, and applies T/2-spaced ISI, a 2x2 polarization
matrix, a carrier phase with an optional frequency offset and Lorentzian
phase noise, and white Gaussian noise. It then scales the samples, rounds
them to 6 bits with clipping, and packs 16 samples into each ADC word. The
SNR is the signal power of one polarization over the noise power per T/2
sample. The symbols sit on the T/2 samples that the centre tap sees, so the
centre spike starts on the symbols for any ``TAPS``. The amplitude is the QPSK symbol magnitude in ADC steps, so an
amplitude of 20 matches ``RADIUS = 6400`` with the centre spike.

.. list-table:: Cases
   :header-rows: 1

   * - case
     - blocks
     - channel
     - configuration
   * - ``workload``
     - 4000
     - amplitude 16, SNR 14 dB, 30 degree rotation with 40 degree
       retardance and 1 dB PDL, five ISI taps, 20 MHz offset, 1 MHz
       linewidth
     - reset values; symbols for latencies 10 to 14
   * - ``phase_0``
     - 2500
     - amplitude 16, SNR 16 dB, 20 degree rotation, three ISI taps, phase 0
     - reset values
   * - ``phase_20``
     - 2500
     - as ``phase_0`` at a fixed phase of 20 degrees
     - reset values
   * - ``phase_ramp``
     - 2500
     - as ``phase_0`` with a 2 MHz offset (0.72 degrees a block)
     - reset values
   * - ``gain_half``
     - 2500
     - as ``phase_0`` at amplitude 10, half the level that matches
       ``RADIUS``
     - reset values
   * - ``pdl_x_first``
     - 2500
     - ``x = 0.8 s1 + 0.6 s2`` and ``y = 0.8 s1 - 0.6 s2`` (45 degrees with
       2.5 dB PDL), three ISI taps, SNR 16 dB
     - ``x_first`` set
   * - ``pdl_no_x_first``
     - 2500
     - the same channel and noise
     - ``CONTROL = 0``
   * - ``history``
     - 1600
     - as ``phase_0``, with a 45 degree step of the polarization at block
       1000
     - ``SNAPSHOT_INTERVAL = 3``

Results
-------

The table below comes from the run of ``python3 model/generate.py`` that
wrote the committed cases. Bit errors are counted on both outputs from the
first block with ``STATUS.locked`` up to the end of the case, or up to the
channel step in ``history``, after the best alignment of each output
against the transmitted symbols (polarization, delay and quarter turns).
Soft magnitudes are the mean absolute soft I and Q of the X output over the
same blocks.

.. list-table::
   :header-rows: 1

   * - case
     - X lock
     - lock
     - bit errors
     - soft I, Q
     - largest tap
     - outputs carry
   * - ``workload``
     - 349
     - 425
     - 2 of 114400
     - 13.8, 13.8
     - 76
     - X, Y
   * - ``phase_0``
     - 165
     - 229
     - 0 of 72672
     - 14.0, 14.0
     - 72
     - X, Y
   * - ``phase_20``
     - 145
     - 214
     - 0 of 73152
     - 14.0, 13.9
     - 72
     - X, Y
   * - ``phase_ramp``
     - 161
     - 225
     - 0 of 72800
     - 13.9, 13.9
     - 72
     - X, Y
   * - ``gain_half``
     - 337
     - 413
     - 0 of 66784
     - 14.0, 13.9
     - 98
     - X, Y
   * - ``pdl_x_first``
     - 1160
     - 1271
     - 1 of 39328
     - 13.9, 13.9
     - 76
     - X, Y
   * - ``pdl_no_x_first``
     - none
     - 1058
     - 0 of 46144
     - 13.9, 13.9
     - 73
     - X, X
   * - ``history``
     - 160
     - 224
     - 0 of 24832
     - 13.9, 14.0
     - 78
     - X, Y

Every case converges from the centre spike, and ``|y|^2`` settles within 2%
of ``RADIUS``. The soft I and Q magnitudes are equal within 1% at every
carrier phase, and the slow ramp is tracked through five turns without a
quarter-turn slip. With half the input level the centre taps rise from 64
to 98 and no tap saturates.

Under polarization-dependent loss with ``x_first`` set, the two outputs
carry different polarizations. With ``x_first`` clear, both outputs
converge to the stronger polarization ``s1``, and lock is still declared,
because the modulus error cannot tell the two outputs apart. The bit errors
of ``pdl_no_x_first`` are counted against ``s1`` on both outputs.

In ``history`` the polarization step at block 1000 loses lock at block 1023.
By then 341 snapshots are written, so the history pointer has wrapped once
before the history freezes.

Self-test
---------

``python3 model/test_model.py`` checks the model in about five seconds and
ends with the count of passed and failed checks. It compares the functions
with values worked out by hand from the specification, the CORDICs with
floating-point sine, cosine and arctangent, the vectorized slices with the
scalar functions, and the block-level class with a plain loop over the
scalar functions at latencies 10, 12 and 14. The loss-of-lock count is
checked on bursts of channel words among zero words at ``RADIUS`` 0, where
each burst loses lock: one count per loss, none for a load or the X first
lock, ``clear_status()`` called before the step that decides a loss, one
step earlier and one later, and the hold at 255. ``--inject-fault`` makes
the tap update subtract, and the self-test must then report failures.
