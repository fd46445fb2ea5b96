Mindoro-EQ specification
========================

Mindoro-EQ is the receive equalizer of a 25G-class coherent PON ONU. It
takes 8 GBd DP-QPSK at two samples per symbol from the ADC, equalizes both
polarizations with a 2x2 complex butterfly FIR adapted by sign-sign CMA,
removes the carrier phase, and hands 6-bit soft I and Q to the FEC. Every
``dsp_clk`` cycle carries one block of eight symbols per polarization, so the
block runs at 8 GBd on a 1.0 GHz clock.

The design has two levels. The top, ``mindoro_eq``, holds the sample
ingress, the FIFO, the window builder, the tap update, the carrier phase,
the lock detector, the tap history, the configuration port, the clock
control and the symbol output, and all ten SRAMs. Eight identical slice
partitions, ``eq_slice``, each produce one symbol per polarization per cycle.
Ports, registers and the configuration packets are given in the interface
description (Mindoro-EQ interface).

This specification describes the function of release 1.4. Release 1.3
added bit 3 of ``CONTROL``, ``keep_snapshots``, which keeps the tap history
running through a loss of lock (see Lock detector), and reads revision 2 in
``ID[15:8]``. It changed the release 1.2 layout of the top in metal alone,
on its spare cells, and the slice stayed as it was. Release 1.3.1 has the
same function and layout, and makes the function hold at the 1.1 GHz grade's
clocks (see Clocks). Release 1.4 counts the X first Y load as an update for
the tap history in every case, as Tap update gives, where release 1.3 counted
it only when a window updated the X arms in the same slot. It changes the
release 1.3 layout of the top in metal alone, and keeps revision 2, because
the function that this specification gives for that revision is unchanged.
The RTL under ``rtl/`` is that of release 1.4.

Release 1.1 added a count of the losses of lock (``LOCK_LOSSES``, address
``0x000A``) and the revision in ``ID[15:8]``. It was built as an ECO on the
routed top of release 1.0, and the slice is the same in both.

The revision in ``ID[15:8]`` counts the releases of the function that
software sees: registers, fields, commands and their behaviour. A layout
release that leaves all of those as they are keeps the revision. You tell
such releases apart in the hand-off by the release named in the integration
notes and by the sign-off record of each release, never from the device.

.. list-table:: Revision in ``ID[15:8]``
   :header-rows: 1

   * - release
     - revision
     - function
   * - 1.0
     - 0
     - the first release
   * - 1.1
     - 1
     - adds ``LOCK_LOSSES``
   * - 1.2
     - 1
     - the function of release 1.1 on a new layout
   * - 1.3
     - 2
     - adds ``CONTROL.keep_snapshots``
   * - 1.4
     - 2
     - the function of release 1.3, with every X first Y load counted for
       the tap history

Sizing parameter
----------------

``TAPS`` is the number of taps per FIR arm. It is set once in the package
``eq_pkg`` and may lie between 3 and 7. Every width below that depends on it
is given as a formula, with its value at ``TAPS = 5`` in brackets.

Number formats
--------------

All data are two's complement. ``a >>> n`` is an arithmetic shift right by
``n`` bits, which rounds toward minus infinity. ``sat_n(v)`` clamps ``v`` to
``[-2^(n-1), 2^(n-1)-1]``. ``sgn(v)`` is -1, 0 or +1. Complex values carry
the real part first.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - meaning of one LSB
   * - ADC sample
     - 6
     - one ADC step
   * - tap
     - 8
     - 1/64, so +64 is a gain of 1.0
   * - tap accumulator
     - 16
     - 1/16384; the tap is the upper 8 bits
   * - FIR output ``y``
     - 10
     - 1/4 ADC step
   * - modulus ``|y|^2`` and radius ``R2``
     - 20 (unsigned)
     - 1/16 ADC step squared
   * - phase
     - 12 (unsigned)
     - 1/4096 of a turn
   * - cos, sin
     - 8
     - 1/128
   * - soft symbol
     - 6
     - one ADC step

Data path
---------

Sample ingress
~~~~~~~~~~~~~~

The ADC bus carries 16 T/2 samples per ``adc_clk`` cycle. Sample ``n``
(``n = 0`` is the oldest) of component ``c`` (0 XI, 1 XQ, 2 YI, 3 YQ) is
``adc_data[24n + 6c +: 6]``. A word is taken when ``adc_valid`` is high. It
is registered on ``adc_clk`` and written into a 64-deep FIFO made of six
``fakeregfile_64x64`` macros (FIFO word bits ``64i+63 : 64i`` in macro
``i``). The FIFO pointers are 7-bit binary counts that cross as Gray code
through two-flop synchronizers.

A word that arrives while the FIFO is full is dropped and sets the sticky
``fifo_overflow`` status bit. Words are dropped, without a status bit, while
either side of the FIFO is in reset or being flushed. Each side sends a
running flag to the other through a synchronizer, holds its pointer at zero
while either side is in reset, and the write side takes words again about
3 cycles after both run. A flush clears ``fifo_overflow`` and sets neither
sticky bit. An ``adc_clk`` reset may set ``fifo_underflow``.

Window builder
~~~~~~~~~~~~~~

The read side waits until the FIFO holds at least ``START_LEVEL = 4`` words.
It then reads one word every ``dsp_clk`` cycle. If the FIFO runs empty while
reading, that cycle carries no word, the sticky ``fifo_underflow`` bit is set,
and reading starts again at ``START_LEVEL``. The clocks share a reference,
so in normal operation the fill level stays within a few words of
``START_LEVEL``. Note that a stream that stops, as on entry to the gated
idle state, also sets ``fifo_underflow``. A new overflow or underflow in the
cycle of ``clear_status`` stays set.

The builder keeps the last ``TAPS-1`` samples of the previous word read
(zero after reset and after every flush) and forms the sequence ``s[0 .. TAPS+14]``: those samples
first, then the 16 samples of the current word. Slice ``j`` receives the
window ``s[2j .. 2j+TAPS-1]``, with sample ``s[2j+m]`` component ``c`` at
``window_data[24m + 6c +: 6]`` (``24*TAPS`` bits [120]). Windows are counted
``b = 0, 1, 2 ...`` in the order read, and every slice gets its window of
block ``b`` in the same cycle.

While the slices sleep the builder still reads and discards words, so the
FIFO stays near ``START_LEVEL``.

Butterfly FIR (slice)
~~~~~~~~~~~~~~~~~~~~~

Let ``x[m]`` and ``v[m]`` be the complex X and Y samples of the window, and
``h_xx[m], h_xy[m], h_yx[m], h_yy[m]`` the complex taps. Tap ``m`` multiplies
window sample ``m``, the oldest first. The exact sums are

::

   Yx = sum_m ( h_xx[m] * x[m] + h_xy[m] * v[m] )
   Yy = sum_m ( h_yx[m] * x[m] + h_yy[m] * v[m] )

with the complex product ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``. Each
real product needs 14 bits and each part of the sum at most 18 bits for any
``TAPS`` up to 7, so the sums are exact. The FIR output is

::

   y_x = sat_10(Yx >>> 4)      y_y = sat_10(Yy >>> 4)

applied to the real and the imaginary part separately.

CMA error and gradient (slice)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each polarization ``p`` (X or Y), ``|y_p|^2 = re^2 + im^2`` (20 bits,
unsigned) and ``e_p = R2 - |y_p|^2``, where ``R2`` is the ``RADIUS`` register.

For each arm ``a`` (0 ``xx``, 1 ``xy``, 2 ``yx``, 3 ``yy``), output
polarization ``p`` (X for arms 0 and 1, Y for 2 and 3), input ``u`` (``x``
for arms 0 and 2, ``v`` for 1 and 3) and tap ``m``:

::

   q = y_p * conj(u[m])
     = (y_re*u_re + y_im*u_im) + j(y_im*u_re - y_re*u_im)
   g_re = sgn(e_p) * sgn(Re q)
   g_im = sgn(e_p) * sgn(Im q)

Each trit is sent as a 2-bit two's complement value (01 is +1, 11 is -1, 00
is 0; 10 never occurs). Trit ``(a, m, r)``, with ``r = 0`` for the real
part, sits at ``gradient_data[2*((a*TAPS + m)*2 + r) +: 2]`` (``16*TAPS``
bits [80]).

The slice also reports the size of each error for the lock detector:
``err_p = min(63, |e_p| >>> 7)``, with X at ``error_data[5:0]`` and Y at
``error_data[11:6]``.

Tap update (top)
~~~~~~~~~~~~~~~~

For every tap component the top adds the trits of all slices whose
``gradient_valid`` is high, giving ``S`` in ``-8 .. 8``. The 16-bit
accumulator then takes

::

   acc = sat_16(acc + STEP * S)

where ``STEP`` is an 8-bit unsigned register. The trits already point along
the CMA update ``e * y * conj(x)``, so the product is added, never
subtracted. The tap is ``acc[15:8]``. The broadcast to the slices carries
every tap: tap ``(a, m, r)`` is at ``tap_data[8*((a*TAPS + m)*2 + r) +: 8]``
(``64*TAPS`` bits [320]).

After reset every accumulator holds the centre spike: the real part of
``h_xx[C]`` and ``h_yy[C]`` is ``64 << 8``, with ``C = (TAPS-1)/2`` rounded
down, and every other component is zero. All-zero taps would give ``y = 0``,
zero trits and no adaptation.

An update happens only when the sum carries at least one valid slice, the
block is not frozen and no tap load takes the cycle. Windows captured
before freeze is lifted, or before a load, never update the taps. Their
gradients are still in the slice and sum pipelines for up to ten cycles,
and the tap update discards them. Freeze stops every update from the cycle
after the ``dsp_clk`` copy of ``CONTROL.freeze`` is set. After it is cleared, the first
update applies the first window captured after that cycle.

**Load.** A load (command ``load_taps``, and the replay after a ``dsp_clk``
reset) sets every accumulator to ``INIT_TAP << 8`` in one cycle ``L``. The
slices filter with the loaded taps from the window captured at ``L+2``. The
windows captured at ``L`` and ``L+1`` were filtered with the old taps, yet
they still update the loaded ones, because they are captured at or after
the load. So all-zero initial taps loaded while windows flow restart
adaptation through those two windows, while all-zero taps loaded with no
window in flight leave ``y = 0`` and stay zero. It takes effect even
while frozen. A load wins over an update in the same cycle and clears the
windows in flight as above, so no sum of windows from before the load is
ever added to the loaded taps.

**X first.** When ``CONTROL.x_first`` is set (its reset value), only the X
arms (``xx`` and ``xy``) adapt at first, and the lock detector watches the
X output alone. When X lock is declared on window ``b`` (see below), the
update that would apply window ``b+1`` instead loads the Y arms from the X
arms as they stand after window ``b``:

::

   acc_yy[m] = conj(acc_xx[TAPS-1-m])
   acc_yx[m] = -conj(acc_xy[TAPS-1-m])

(with ``sat_16`` on each negation), while the X arms apply window ``b+1`` as
usual. Both outputs adapt from window ``b+2`` on. The Y load happens in that
slot even when window ``b+1`` is not valid or the block is frozen, and it
counts as an update for the tap history. ``x_first`` is read at reset and
at each load, so a write of ``CONTROL.x_first`` alone acts at the next
``load_taps``. For a unitary channel this
points the Y output at the other polarization. Without it, both outputs can
converge to the same, stronger polarization under polarization-dependent
loss, and the lock detector cannot tell. With ``x_first`` clear, all four
arms adapt from the start.

Loop latency
~~~~~~~~~~~~

Edges are counted from the ``dsp_clk`` edge at which a slice's window port
register captures window ``b`` (edge 0).

.. list-table::
   :header-rows: 1

   * - section
     - edge
   * - slice: window port register
     - 0
   * - slice: multiply, carry-save tree, final add, square, compare, trit
     - 1 to 6
   * - slice: gradient and error port registers
     - 7
   * - top: column pair sum above each column
     - 8
   * - top: 8-slice sum
     - 9
   * - top: accumulator update
     - 10
   * - top: broadcast register above each column
     - 11
   * - slice: tap port register
     - 12

The FIR of window ``b`` uses the taps in the tap port register at edge 0 of
that window. With windows in every cycle, window ``b`` is therefore filtered
with the taps after the updates of windows ``0 .. b-12``. The loop takes 12
cycles against the limit of 14, and the two spare cycles may only be spent
with a timing report as the reason. The bench measures the loop at the ports
and prints ``FIGURE tap_loop_cycles N``.

Carrier recovery
~~~~~~~~~~~~~~~~

Each slice sends the fourth power of each FIR output:

::

   w  = sat_6(y >>> 2)                            (per part)
   w2 = w * w                                     (complex, exact)
   t  = sat_8(w2 >>> 4)
   t2 = t * t                                     (complex, exact)
   f  = sat_12(t2 >>> 4)

The saturation of the real part of ``t`` and that of ``f`` can never act
for any input, so the slice leaves them out. ``f`` for X is at
``fourth_data[23:0]`` (real in ``[11:0]``) and for Y at
``fourth_data[47:24]``.

The top sums ``f`` per polarization over the slices whose ``fourth_valid``
is high (``F``, 16 bits per part). At zero carrier phase every QPSK symbol
gives a negative real ``y^4``, so the top takes the angle of ``-F``. A
vectoring CORDIC with ten iterations gives it in 1/4096 of a turn:

::

   X = -F_re, Y = -F_im, Z = 0
   if X < 0:  X = -X, Y = -Y, Z = 2048
   for i in 0..9:
       if Y >= 0: X, Y, Z = X + (Y >>> i), Y - (X >>> i), Z + T[i]
       else:      X, Y, Z = X - (Y >>> i), Y + (X >>> i), Z - T[i]
   A = Z mod 4096
   T = [512, 302, 160, 81, 41, 20, 10, 5, 3, 1]

The estimate ``theta = A >>> 2`` lies in ``[0, 1024)``, a quarter turn,
since the fourth power folds the QPSK ambiguity. It is unwrapped against
the previous block's phase ``phi`` (zero after reset):

::

   d   = (theta - phi) mod 1024, read as a signed 10-bit value
   phi = (phi + d) mod 4096

When no slice is valid, or ``F`` is zero in both parts, ``phi`` holds. The
top then forms cos and sin of ``phi`` with a rotating CORDIC:

::

   if 1024 <= phi < 3072: X = -1234, Z = phi - 2048
   else:                  X = 1234,  Z = phi (minus 4096 if phi >= 3072)
   Y = 0
   for i in 0..9:
       if Z >= 0: X, Y, Z = X - (Y >>> i), Y + (X >>> i), Z - T[i]
       else:      X, Y, Z = X + (Y >>> i), Y - (X >>> i), Z + T[i]
   cos = sat_8((X + 8) >>> 4)      sin = sat_8((Y + 8) >>> 4)

The start value 1234 is 127 times 16 divided by the CORDIC gain 1.6468.
``carrier_data`` carries X cos in ``[7:0]``, X sin in ``[15:8]``, Y cos in
``[23:16]`` and Y sin in ``[31:24]``.

The carrier path is feedforward. The fourth power of window ``b`` is in the
slice's fourth port register at edge 6, and the cos and sin made from it are
in every slice's carrier port register at edge 24. Each slice delays its
``y`` to meet them and rotates:

::

   z_re = (y_re*cos + y_im*sin) >>> 7
   z_im = (y_im*cos - y_re*sin) >>> 7
   soft = sat_6(z >>> 2)          (per part)

The slice drives ``symbol_data`` as X I, X Q, Y I, Y Q, each 6 bits, from
``[5:0]`` upward. The top's ``symbol_data`` places slice ``j`` at bits
``24j+23 : 24j``, so symbol ``j`` of a block is the ``j``-th in time.

Lock detector
~~~~~~~~~~~~~

Each block gives a metric ``M``: the sum of ``err_x + err_y`` over the
valid slices, or twice the sum of ``err_x`` alone while X first is still
acquiring. A block is good when at least one slice is valid and
``M <= LOCK_THRESHOLD``. Two counts follow the blocks:

- out of lock, a good count rises with each good block and is cleared by
  each bad one, and lock is declared when it reaches 64;
- in lock, a bad count rises by one with each bad block and falls by one,
  not below zero, with each good one, and lock is lost when it reaches 16.

Both counts are cleared when lock is declared or lost. Blocks with no valid
slice leave both counts unchanged. The decision on window ``b`` is taken in
the cycle of window ``b``'s accumulator update (edge 10).

While X first is acquiring, the first declared lock is the X lock. It
loads the Y arms, clears the lock counts and starts the ordinary lock
search with both outputs, from window ``b+1`` on. ``STATUS.locked`` only
reports the ordinary lock. The lock detector keeps judging while frozen. A
load clears the lock and the counts and restarts X first, but is not a
loss of lock, so it never freezes the history. A loss of lock does not
restart X first.

The metric of one block rests on only eight symbols per polarization, so
it is noisy. With the default ``LOCK_THRESHOLD`` of 320, X first reaches its
lock at a signal-to-noise ratio (per T/2 sample) of 12 dB and above; at 10 dB
it does not, and the Y arms then keep the centre spike. Below that range,
raise ``LOCK_THRESHOLD`` (400 served at 10 dB in the reference model) or
clear ``x_first``.

A loss of lock freezes the tap history (``STATUS.history_frozen``) until
the command ``release_history`` is written, unless ``CONTROL.keep_snapshots``
is set. While ``keep_snapshots`` is 1, a loss of lock leaves
``history_frozen`` as it is, so the snapshots go on. Setting
``keep_snapshots`` does not release a history that is already frozen. Only
``release_history`` does. A loss is judged by the ``dsp_clk`` copy of
``keep_snapshots`` as it stands in the cycle in which the loss freezes the
history, one cycle after its decision, so a ``CONTROL`` write that lands in
that cycle does not affect it (Mindoro-EQ interface,
Requests that meet). Release 1.2 and earlier have no ``keep_snapshots``, and
every loss freezes the history there.

Each loss of lock also adds one to ``LOCK_LOSSES``, an 8-bit count that
stays at 255 once it gets there. Every loss counts, also while adaptation is
frozen, while the history is already frozen and while ``keep_snapshots``
keeps it running. A load, a reset and the X first lock are not losses.
``clear_status`` and the ``dsp_clk`` reset set the count to zero, and a loss
that adds to the count in the cycle in which ``clear_status`` acts, one cycle
after its decision, is counted after the clear (Mindoro-EQ interface,
Requests that meet). The count is a register of the
``dsp_clk`` side of the configuration unit, clocked like the lock detector
from the ungated ``dsp_clk`` tree. Release 1.0 has no such count.

Tap history
~~~~~~~~~~~

Four ``fakeram_256x128`` macros hold one arm each. Word ``k`` of arm ``a``
holds that arm's taps, component ``(m, r)`` at bits
``8*(m*2 + r) +: 8`` (``16*TAPS`` bits [80]; the upper bits are written as
zero). With ``SNAPSHOT_INTERVAL = N`` not zero and the history not frozen,
every ``N``-th accumulator update writes the taps as they stand after that
update into all four macros at the write pointer, which then advances and
wraps after 255. Updates are counted from the write of ``SNAPSHOT_INTERVAL``
or from reset, and the count runs on while the history is frozen. The
snapshot due with the update of the window that loses lock is still
written. With ``keep_snapshots`` clear none is written after it until
``release_history``, and with ``keep_snapshots`` set the snapshots go on.

A history read and a snapshot write can meet on the same single-port macro.
The write then goes first, and the read is performed in the next cycle, so
a read of the entry being written returns the new taps. The history's
regional clock gate is open only in cycles that write or read a macro. With
``SNAPSHOT_INTERVAL = 1`` and an update in every cycle, a read that has
waited one cycle takes the macro and the snapshot due in that cycle is
dropped, so that a read is always answered. With ``keep_snapshots`` clear,
a loss of lock that meets ``release_history`` in the cycle in which the
release acts, one cycle after the loss's decision, leaves the history
frozen. With it set, the history is released.

Sleep
~~~~~

Setting ``CONTROL.sleep`` stops the windows at the next block, lets the
slices take 40 more edges to drain their pipeline, and then closes the
eight slice gates. Clearing it opens the gates, gives the slices 4 edges,
and sends windows again from the next block. Clearing sleep while the
slices still drain returns at once, and setting it while they wake starts
the drain again. Counted in cycles after the one in which the write lands,
setting sleep lets the slices capture windows in the next three cycles and
makes the top ignore every slice output from the second cycle on. Clearing
it uses them again from the second cycle and sends the first window to the
slices in the eighth cycle, or in the fourth if they were still draining,
when a word is read then. ``STATUS.asleep`` is set while the gates are
closed. When sleep is cleared during the drain, whether the outputs of the windows still
in flight are used or ignored is free; the first window sent after the wake
is used. The top ignores every slice output while the slices
sleep or drain, and ``symbol_valid`` stays low. The gated idle state is no
valid samples, all slice gates closed and adaptation frozen.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - reaches
   * - ``dsp_clk``
     - 0.909 to 1.0 ns
     - sampling PLL, south edge
     - slices, FIFO read side and all top logic but the two below
   * - ``adc_clk``
     - that of ``dsp_clk``
     - ADC deserializer, forwarded with the data
     - capture registers, FIFO write side
   * - ``cfg_clk``
     - 4.0 ns
     - ONU management fabric
     - configuration port and registers
   * - ``scan_clk``
     - 10 ns
     - test controller
     - every register in ``shift``

The function holds for any ``dsp_clk`` period from 0.909 ns (the 1.1 GHz
grade, 8.8 GBd) to 1.0 ns (the 1.0 GHz grade). ``cfg_clk`` and ``scan_clk``
keep their periods at either grade, because the management fabric and the test
controller supply them. The layout targets of each grade come with its own
release. The layout of release 1.3 is the 1.0 GHz grade.

``dsp_clk`` and ``adc_clk`` share a reference with unknown phase. All four
clocks are asynchronous to each other. Every crossing goes through the FIFO
or a synchronizer wrapper (``eq_sync``).

Modes
~~~~~

``func`` is the functional mode. ``shift`` is scan shift: ``scan_mode``
selects ``scan_clk`` in a clock mux wrapper (``eq_clock_mux``) at the root of
each domain, ``scan_en`` opens every clock gate through its test enable, and
every reset is held released. Both levels are full scan, and chains stay
inside one clock domain.

The spare flops of the layout's spare-cell groups are the one exception to
full scan. A flop may stay off the chains only if it is named ``spare_*`` and
its ``D``, ``SI``, ``SE`` and ``CLK`` pins all lie on a net that a tie cell
drives and nothing else does. Any other flop off the chains, a spare flop
whose clock joined a clock net among them, fails the scan check. A fix that
puts a spare flop into use must stitch it into the chain of its clock domain
in the same change.

The kit has no two-input multiplexer cell, so each root mux is one AND-OR
cell (``AO22x2_ASAP7_75t_R``) through which both clocks pass the same kind
of arc. ``scan_mode`` is static: change it only with the clocks stopped, and
apply all three resets at their minimum lengths after returning to
``func``, because shift leaves every register at an arbitrary value.

Clock trunk and regional gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dsp_clk`` enters on the south edge just east of the PLL keep-out. A feeder
carries it east along the south band and up to the clock-control cluster in
the middle channel. The cluster holds ten scan-aware regional gates
(``eq_clock_gate``): one for each slice, one for the tap-update region and
one for the tap-history region, next to the root of the ungated top tree.
From there a symmetric H-tree runs along the middle channel and the vertical
channels to each slice's ``clk`` pin at mid-height of its west edge. The
eight branches have the same length, layers and buffers.

Each gate's enable comes from a flop beside the gate, clocked by an ordinary
leaf of the ungated top tree. Its launch is therefore about 200 ps later than
the gate's own clock, and the clock-gating check absorbs that, leaving about
450 ps of slack. The internal ``dsp_clk`` reset forces every gate open, so
registers behind a gate see the synchronous reset.

.. list-table:: Gate enables
   :header-rows: 1

   * - gate
     - open when
   * - slice ``j``
     - awake or draining, or in reset
   * - tap update
     - not frozen, a load pending, X first loading, or in reset
   * - tap history
     - a snapshot write or a history read in this cycle, or in reset

The clock targets are: insertion delay from the ``dsp_clk`` pin to any sink
at most 600 ps at SS, skew at most 80 ps inside a slice and 100 ps across
the block, and the trunk's arrivals at the eight slice ``clk`` ports within
20 ps of each other at SS and at FF.

Insertion budget at SS: at most 300 ps from the pin to a slice ``clk`` port
and at most 230 ps inside a slice, about 560 ps with the 5% late derate
against the limit of 600 ps. The top's own registers must arrive between
about 460 and 600 ps to stay within 100 ps of the slices.

Resets
------

Each domain has its own active-low reset pin. A reset is asserted and
released synchronously through a two-flop synchronizer (``eq_reset_sync``)
clocked by its own domain's clock, so every register can be a scan cell. No
port accepts a transfer while the logic behind it is in reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - pin
     - minimum low time
     - what it must cover
   * - ``dsp_rst_n``
     - 64 ``dsp_clk`` cycles and 4 ``cfg_clk`` cycles
     - synchronizer (2), notice to the configuration side before the
       internal reset (16), internal reset held at least 24 cycles for the
       enable flops, the gates, the slice ``rst_n`` port register and the
       FIFO flush
   * - ``adc_rst_n``
     - 16 ``adc_clk`` cycles and 8 ``dsp_clk`` cycles
     - synchronizer (2), FIFO flush seen by the read side through its
       synchronizer
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - synchronizer (2), the configuration state and the handshake

**dsp_clk reset alone.** Once the synchronized ``dsp_rst_n`` is seen, the
``dsp_clk`` side first tells the configuration side, which drops
``cfg_in_ready`` and abandons any transfer in progress. The internal
``dsp_clk`` reset follows exactly 16 cycles later. It falls at the 39th
edge after the first edge that sees the synchronized pin released, so it
lasts the synchronized pin's length plus 23 cycles, and at least 24 cycles
for any pulse that the synchronizer catches (2 cycles or more). A shift
register, not a counter, times the 16 cycles, so the sequence clears an
unknown power-up state. It opens every gate, resets the slices
through their ``rst_n`` port, returns the ``dsp_clk`` copies of the
configuration to their reset values, puts the accumulators on the centre
spike, and flushes the FIFO. The write side of the FIFO sees the flush and
drops words until both sides are out of reset. When the ``dsp_clk`` side is
out of reset, the configuration side replays every register into the
``dsp_clk`` copies, loads the initial taps, and reissues a read that had not
been answered. ``cfg_in_ready`` stays low until that is done.

**adc_clk reset alone.** The capture register and the write side are reset.
The read side sees it through a synchronizer, flushes, and waits for
``START_LEVEL`` again. Adaptation and configuration are not disturbed.

**cfg_clk reset alone.** The configuration registers and the port state
return to their reset values, and a packet in progress is lost. The
``dsp_clk`` copies keep their values, so adaptation goes on. Before
``cfg_in_ready`` rises, the configuration side reads every ``dsp_clk`` copy
back into its own registers, so the read-back matches the values in use.

**Resets together.** Each side returns to its reset values. The
configuration side then reads back the ``dsp_clk`` copies, which hold their
reset values too.

Configuration crossing
----------------------

The configuration registers live in the ``cfg_clk`` domain, and the
``dsp_clk`` side keeps its own copy of every register it uses, the initial
taps included. A write or a read request crosses through one request and
acknowledge handshake: the configuration side holds the address and data in
a register, toggles a request that crosses through ``eq_sync``, and the
``dsp_clk`` side takes the held values and toggles an acknowledge back with
any read data held beside it. Only one request is in flight at a time.
Status bits of the ``adc_clk`` side reach the ``dsp_clk`` side through
``eq_sync``, and their clear goes back as a toggle.

Planned size
------------

The planned size is that of the synthesized netlist of the frozen RTL at
``TAPS = 5``: 266,266 standard cells, 28,883 in each of the eight slices and
35,202 in the top, with the ten SRAMs beside them. It replaces the first
estimate of about 233,000 cells (27,000 a slice and 17,000 at the top). The
slice came out 7% over its estimate and the top about twice its estimate.
No logic was added or removed to meet either figure. The estimate is
corrected to the design, not the design to the estimate.

.. list-table:: Planned size
   :header-rows: 1

   * - level
     - first estimate
     - synthesized
     - registers
   * - ``eq_slice``, each
     - 27,000
     - 28,883
     - 2,795
   * - ``mindoro_eq``, slices and SRAMs aside
     - 17,000
     - 35,202
     - 7,844
   * - block, 8 slices and the top
     - about 233,000
     - 266,266
     - 30,204

The counts are those of release 1.0, without the eight flops of
``LOCK_LOSSES`` and their logic that release 1.1 adds to the configuration
unit, and without the two flops of ``keep_snapshots`` (the ``cfg_clk``
register and its ``dsp_clk`` copy) and their logic that release 1.3 adds.
They come from ``build/eq_slice/synth.v`` and ``build/mindoro_eq/synth.v``,
synthesized from the RTL of commit 464e9c0 with the synthesis script and
constraints of commit db3ebf3, in the clean rebuild
that preceded the top's second whole sign-off run. The synthesis inputs have
not changed since. Scan flops are swapped in after the floorplan and chained
after global placement, so scan adds no cells to these counts.

Synthesis flattens the logic of each level. Registers and macros keep their
hierarchy path in their instance names (``u_tap_update...``), while the
combinational cells are nameless. ``scripts/cell_count.py`` therefore gives
each nameless cell the unit of the nearest named cell that it feeds, and a
cell that feeds only ports or slice inputs the unit of the nearest named cell
that drives it. Logic between two units is counted with the unit that
registers its result. The script fails when an instance belongs to no listed
unit, or when its total differs from the synthesis report's cell list. The two
tables below, the top first and then the slice, are its output from these
commands, with ``PLATFORM_DIR`` set to the kit as the make include sets it::

   scripts/cell_count.py build/mindoro_eq/synth.v --level mindoro_eq \
       --block build/eq_slice/synth.v --report build/mindoro_eq/synth_cells.txt
   scripts/cell_count.py build/eq_slice/synth.v --level eq_slice \
       --report build/eq_slice/synth_cells.txt

.. Generated by scripts/cell_count.py build/mindoro_eq/synth.v --level mindoro_eq --block build/eq_slice/synth.v --report build/mindoro_eq/synth_cells.txt
   Do not edit; run the generator again.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - share
     - registers
   * - ADC capture and sample FIFO
     - 1,459
     - 4.1%
     - 472
   * - window builder
     - 3,479
     - 9.9%
     - 1,157
   * - tap update
     - 13,969
     - 39.7%
     - 2,893
   * - carrier phase
     - 8,717
     - 24.8%
     - 1,406
   * - lock detector
     - 575
     - 1.6%
     - 98
   * - configuration
     - 4,675
     - 13.3%
     - 1,123
   * - clock control and reset synchronizers
     - 176
     - 0.5%
     - 47
   * - tap history
     - 1,569
     - 4.5%
     - 455
   * - symbol output
     - 583
     - 1.7%
     - 193
   * - not traced to a unit
     - 0
     - 0.0%
     - 0
   * - ``mindoro_eq``, standard cells
     - 35,202
     - 100%
     - 7,844

Not counted above: 4 ``fakeram_256x128``, 6 ``fakeregfile_64x64`` and 8 ``eq_slice``.

The tap update and the carrier phase hold 64% of the top's cells: the 40 tap
accumulators with their sums over eight slices, and the ten-iteration
vectoring and rotating CORDICs of both polarizations. The configuration keeps
a ``dsp_clk`` copy of every register it serves, the initial taps included (see
Configuration crossing).

.. Generated by scripts/cell_count.py build/eq_slice/synth.v --level eq_slice --report build/eq_slice/synth_cells.txt
   Do not edit; run the generator again.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - share
     - registers
   * - input port registers
     - 551
     - 1.9%
     - 520
   * - butterfly FIR
     - 8,692
     - 30.1%
     - 369
   * - CMA error and gradient
     - 15,090
     - 52.2%
     - 830
   * - fourth power
     - 980
     - 3.4%
     - 80
   * - output delay line
     - 1,600
     - 5.5%
     - 800
   * - derotation and slicer
     - 1,970
     - 6.8%
     - 196
   * - not traced to a unit
     - 0
     - 0.0%
     - 0
   * - ``eq_slice``, standard cells
     - 28,883
     - 100%
     - 2,795

The CMA error and gradient take half of the slice: the modulus and error of
both outputs and the signs of the 20 complex products behind the 40 trits. The
kit's flop has only an inverted output, so each stage of the output delay line
takes an inverter beside its flop.

Layout adds the clock trees, the port buffers and the repair and hold buffers.
The routed slice holds 32,553 standard cells and the top after its ECO 61,245,
or 321,669 for the whole block. Tap, filler and decap cells are not counted.
These counts come from ``make checks`` (SLVT share) on the slice of commit
db3ebf3 and the top of commit 89b0664.

Floorplan
---------

The top outline is 1.6:1, long along north and south. It follows from the
slice outline, which follows from the slice's area at 60% utilization.

.. list-table:: Outlines at RTL freeze
   :header-rows: 1

   * - step
     - value
   * - slice cells after synthesis, ``TAPS = 5``
     - 28,883 (2,795 registers)
   * - slice cell area with every flop as its scan flop
     - 4,256 um\ :sup:`2`
   * - slice core at 60% utilization, height to width 93/68
     - 72.036 x 98.550 um (4,256 / 0.60 = 7,093 um\ :sup:`2`,
       rounded up to whole sites and rows)
   * - slice die, with a 1.08 um margin for pin access
     - 74.196 x 100.710 um
   * - slice pitch, with channels of about 10 um
     - 84.240 x 110.160 um (channels 10.044 and 9.450 um)
   * - top height: south band, two slice rows and their channel, north band
     - 15.120 + 2 x 100.710 + 9.450 + 56.970 = 282.960 um
   * - top width, 1.6 times the height
     - 452.736 um = 70.416 (west) + 4 x 74.196 + 3 x 10.044 + 55.404 (east)

The sizes come from the synthesized slice of the frozen RTL and from the
floorplan scripts, which print them on every run (Mindoro-EQ floorplan).

::

     north: cfg port
    +------+--------------------------------------------+--------+
    |      | north band: window bus, config, tap update |  tap   |
    | ADC  | (centre), carrier phase, broadcast regs     | history|
    | capt +----------+----------+----------+----------+  4 x   |
    | FIFO | slice 0  | slice 2  | slice 4  | slice 6  | 256x128|
    | 6 x  +----------+----------+----------+----------+        |
    | 64x64| slice 1  | slice 3  | slice 5  | slice 7  | symbol |
    | win  +----------+----------+----------+----------+ output |
    +------+ south band: clock feeder, symbol bus      |  regs  |
    | PLL  |dsp_clk                                     |        |
    +------+--------------------------------------------+--------+

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - contents
   * - PLL keep-out
     - 60 x 60, southwest corner
     - no cells, no routing on M1 to M6
   * - west
     - 65 wide
     - ADC capture, six FIFO macros with pins facing east, window builder
   * - north band
     - about 55 high
     - window bus, configuration, tap update, carrier phase, lock detector,
       broadcast registers
   * - slices
     - 4 columns x 2 rows, all R0, channels of at most 12 um
     - eight ``eq_slice``
   * - south band
     - about 15 high
     - clock feeder, symbol bus
   * - east
     - about 50 wide
     - four history macros, symbol output registers

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power.
The top crosses a slice only vertically on M7, so all horizontal top
traffic runs in the bands.

Power and drop
--------------

The static drop limit of 3% per rail is shared as 2.0% at the top and 1.0%
inside a slice, because their drops add. For the drop analysis each
``fakeregfile_64x64`` draws 3 mW and each ``fakeram_256x128`` 6 mW. Power,
drop and the gated-idle ratio (at most 18% of full load) are taken at SS,
0.63 V and 100 C. SLVT cells are at most 28% of all cells.

Both SRAM views are typical only, so every figure that passes through them is
an estimate.
