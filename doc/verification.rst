Mindoro-EQ verification
=======================

The top-level testbench ``mindoro_eq_tb`` drives ``mindoro_eq`` at its ports
only and checks it against the Mindoro-EQ specification and interface
description. It is written from those documents, not from the RTL. Every run
starts with the resets at their minimum lengths, prints one line per phase,
and ends with ``BENCH PASS`` or ``BENCH FAIL``.

This page describes the bench of release 1.4. The RTL under ``rtl/`` is
that of release 1.4, which counts the X first Y load as an update of the tap
history (see Release 1.4 bench). Release 1.3 was first delivered as the patch
``eco/release_1_3.patch`` on the release 1.2 sources, and release 1.3.1
folded it into ``rtl/`` and ``tb/``. The RTL and bench changes of release
1.4 are the patch ``eco/release_1_4.patch`` on those of release 1.3.1
(commit 0d0d6f3). ``make check-fold`` shows that release 1.3.1's RTL equals
release 1.2's with the release 1.3 patch applied, and that ``rtl/`` and
``tb/`` equal release 1.3.1's with the release 1.4 patch applied. The case data under
``tests/cases`` are locked, and the sign-off command's lock check compares
them with the locked copies. The bench is not locked in release 1.3.1. It
was changed to hold at either clock grade (see Clocks and Release 1.3.1
bench) and gained the tests listed there. The RTL and bench of release 1.0
stand at its commit dbedb75, and those of releases 1.1 and 1.2 at their
commits.

Release 1.1 added the checks of the loss count and the ``ID`` revision (see
below) to the ``history`` run and kept ``0x000A`` out of the unmapped
addresses of ``registers``. The bench part of the release 1.3 patch changes
exactly two expectations of the locked bench:

- The read-back of ``CONTROL`` after a write is masked with ``0xF`` instead
  of ``0x7``, in ``registers`` and wherever the configuration is read back.
- ``ID`` is expected with revision 2 instead of 1.

It adds the checks of ``keep_snapshots`` (see below) to ``history``,
``resets`` and ``reset_lengths``, and lets the bench model follow the bit.
In ``resets`` the programmed ``CONTROL`` is ``0x8`` (``keep_snapshots``)
where it was 0. Every other check stays as it is.

The top-level bench is made of two files, and a third holds a small bench of
the slice alone:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/eq_tb_pkg.sv``
     - a bit-exact model of the equalizer at block level (FIR, CMA trits, tap
       update with the loop latency, X first, lock detector, loss count,
       ``keep_snapshots``, fourth power, both CORDICs, derotation) and a
       tracker that follows the hypotheses that still match the symbols at
       the ports
   * - ``tb/mindoro_eq_tb.sv``
     - clocks, pin drivers, port monitors, the configuration packet driver
       and the twelve runs
   * - ``tb/eq_slice_tb.sv``
     - ``eq_slice`` alone, the slice's own bench: every output word against
       the slice arithmetic, the valid outputs of every window at their
       edges, and none in a reset of the shortest internal length

How the checks work
-------------------

The ADC words come from the reference vectors in ``tests/cases`` (see the
Mindoro-EQ model guide). In the workload and convergence runs each block of
``symbol_data`` is compared with the model file ``symbols_12.hex`` of the case.
The bench model is compared with the same blocks, so the two models are
checked against each other as well.

In the other runs the window that a block comes from, or the block at which a
configuration write takes effect, is set by clock crossings that the ports do
not show. The tracker then forks the model over the possible cases (the ADC
word that starts the windows after a gap, the windows lost in flight at a
sleep, the block at which a freeze, lift, load or ``STEP`` write lands) and
drops every hypothesis that mismatches a block. A run fails as soon as no
hypothesis is left. A write is searched over the 100 blocks that follow it.
Because the freeze and the lift cross the same synchronizers at the same
clock phase, the bench also requires the lift to land 10 blocks further from
its write than the freeze (9 to 11 are accepted), which pins the first window
that updates after a lift.

Inputs change at the falling edge of their clock and outputs are sampled at
the falling edge. The pins are written from module processes, never from the
class that holds the run procedures, because Verilator does not always
re-evaluate the logic behind a pin that a class method writes.

Saturation and wake length
~~~~~~~~~~~~~~~~~~~~~~~~~~

The end of ``freeze`` sets ``STEP`` to 255 and ``RADIUS`` to its largest value,
so that every error is positive and each update pushes the taps away from
zero. It then loads every tap at -128 and later at 127, 200 blocks each. The
bench model counts, per tap component, the sums that ``sat_16`` clamps, and
the run fails unless every component was clamped at both limits. The blocks
stay bit for bit, and ``TAP`` is compared after the words stop.

The wake length is taken from two measurements at the ports. Both writes of a
pair cross the same way, so the distance between their data words equals the
distance between their landings. After a sleep cleared during the drain, the
outputs of the windows in flight come out and leave two gaps in the symbols.
The distance between the starts of the two gaps is the latency from window to
port, and the second gap is as long as the time between the writes. A full
sleep stops the symbols for the time between its writes, that latency and
exactly the four edges of the wake. Both full sleeps must give the same stop.
The specification leaves it free whether the outputs in flight are used after
such a return. If none were, the latency could not be measured this way, and
the run fails with a message that says so.

Resets in a FIFO crossing
~~~~~~~~~~~~~~~~~~~~~~~~~

The ``fifo_resets`` run marks one word of the stream. An offset is the edge
at which a reset pin is first sampled low, counted in cycles from the
``adc_clk`` edge that takes the marked word (for ``dsp_rst_n``, from the first
``dsp_clk`` edge at or after it). Both clocks have the same period, so a sweep
over every ``adc_clk`` edge also meets every ``dsp_clk`` edge once. The word is
read about five cycles after the first offset at which ``adc_rst_n`` no longer
drops it, because the flush reaches the read side through two synchronizers.
The ``adc_rst_n`` sweep therefore runs eight offsets past that one. The
``dsp_rst_n`` sweep starts 22 offsets early, so that the internal reset 16
cycles after the pin also crosses the word. The specification does not say
which offsets drop the word, so the run prints it for each offset and checks
only the bounds in the table below.

Loss-of-lock count
~~~~~~~~~~~~~~~~~~

The bench model counts each loss of lock that it decides and holds the
count at 255. ``LOCK_LOSSES`` is read and compared with every hypothesis only
where no loss is pending, with the words stopped or while zero samples keep
the design out of lock. A ``clear_status`` is written to the model only with
no window in flight.

Losses are made quickly with ``RADIUS`` at 0 and adaptation frozen. A block
of zero samples then has no modulus error and is good, and a block of case
words has error sizes near 63 and is bad. Bursts of 20 case words every 88
words among zero samples lose lock once per burst and lock again in the 68
zero words between them, so 258 losses take about 23,000 cycles.

The cycle in which ``clear_status`` acts does not show at the ports, so the
bench writes it together with ``release_history`` in one ``COMMAND`` write,
whose bits act in the same cycle. A loss and ``release_history`` in the same
cycle leave the history frozen (Mindoro-EQ specification, Tap history), so
``STATUS.history_frozen`` after the write shows whether it landed at or
before the loss, and ``LOCK_LOSSES`` must then read 1, and 0 otherwise. Each
trial has two bursts, the first well before the write so that the count is
not zero when the clear acts. The bursts move by one word, which is one
``dsp_clk`` cycle, against a write at a fixed ``cfg_clk`` edge. A bisection
over 64 shifts ends on two neighbouring shifts with different outcomes, and
the later one put the write in the cycle of the second loss.

keep_snapshots
~~~~~~~~~~~~~~

The bench model leaves the history running at a loss while its copy of
``keep_snapshots`` is set. The bench writes that copy into every hypothesis
only where no loss is pending, and after each trial below from the
``STATUS`` it reads.

A ``CONTROL`` write and a ``COMMAND`` write made at the same ``cfg_clk``
edge cross the same synchronizers and land in the same ``dsp_clk`` cycle.
A ``COMMAND`` bit acts in the cycle after the landing, which is the first
cycle that uses the new ``CONTROL`` copy. The clearing sweep ends on the
shift that puts the loss into the cycle in which ``release_history`` acts,
and on the shift before it, which puts the loss into the landing cycle. The
bench then runs four trials with the words still flowing. Each has one burst
where a clearing trial has its second burst, and a ``CONTROL`` write at the
edge of that trial's ``COMMAND`` write. The history is released and
``keep_snapshots`` holds its old value before each trial.

.. list-table::
   :header-rows: 1

   * - write
     - loss in the landing cycle
     - loss one cycle later
   * - sets ``keep_snapshots``
     - history frozen
     - history running
   * - clears ``keep_snapshots``
     - history running
     - history frozen

A loss during the replay after ``dsp_rst_n`` is made with the configuration
of the loss count (adaptation frozen, ``RADIUS`` 0, X first) and
``keep_snapshots`` set. Zero samples flow through the reset, and one burst
starts 400 words after the release. The lock detector can lock only once
the replayed ``RADIUS`` of 0 has landed, so the loss falls after ``CONTROL``,
the first item of the replay. The run requires the burst to end at least 60
words before ``cfg_in_ready`` rises, and then ``LOCK_LOSSES`` to read 1,
``history_frozen`` 0 and ``CONTROL`` the written value. In the sign-off
bench run of release 1.3 the replay ended 364 words after the burst.

Clocks
~~~~~~

Each clock takes its period from a figure of its own. The sign-off command
adds ``+period_ns`` to every run, the period of the design description's
first clock.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - default
   * - ``dsp_clk``
     - ``+period_ns``, rounded to whole picoseconds, each half a whole number
       of picoseconds
     - 1.0 ns
   * - ``adc_clk``
     - that of ``dsp_clk``, at a phase drawn at the start of the run
     - 1.0 ns
   * - ``cfg_clk``
     - ``+cfg_period_ns``
     - 4.0 ns
   * - ``scan_clk``
     - ``+scan_period_ns``
     - 10.0 ns

Every start offset, phase window, watchdog, sampling delay and edge
tolerance is a fraction of the period of the clock that it belongs to, so the
same bench runs at 1.0 ns and at the 1.1 GHz grade's 0.909 ns. Only the sleep
and FIFO runs move the ``adc_clk`` phase. Every clock stops while
``scan_mode`` changes.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - review finding
   * - ``+test=workload``
     - 4,000 blocks of sustained traffic with the default configuration from
       the centre spike, bit for bit against the model file. The blocks are
       compared with the model files of loop latencies 10 to 14 and with the
       bench model at the same five latencies, and the latency that matches
       is printed as ``FIGURE tap_loop_cycles``. ``FIGURE symbol_rate_gbd``
       is eight symbols times the blocks over the cycles from block 200 to the
       last. ``load_start_ns`` and ``load_end_ns`` give that window.
     - loop latency
   * - ``+test=idle``
     - gated idle (freeze, sleep, no samples) for 4,000 cycles between
       ``FIGURE idle_start_ns`` and ``idle_end_ns``. ``symbol_valid`` stays
       low, ``STATUS`` shows only ``asleep``, and the taps and the history
       pointer keep their reset values.
     - idle power
   * - ``+test=converge``
     - cases ``phase_0``, ``phase_20``, ``phase_ramp``, ``gain_half`` and
       ``pdl_x_first`` from the centre spike, bit for bit. From the
       convergence point of each case on, the bit errors of each output
       against the transmitted symbols (best over delay, quarter turns and
       polarization) must equal the model's count and stay below 1e-3. The
       mean soft I and Q magnitudes must lie within 0.8 to 1.25 of each other,
       the mean of ``16(I^2+Q^2)`` within 25% of ``RADIUS``, and no tap may sit
       at -128 or 127. ``TAP`` and ``STATUS`` must equal the model, and in
       ``pdl_x_first`` the two outputs must carry different polarizations.
     - R1, R2
   * - ``+test=resets``
     - each reset alone in traffic, with a configuration away from the reset
       values. During ``cfg_rst_n`` the port keeps ``cfg_in_ready`` and
       ``cfg_out_valid`` low, a read waiting at the port moves after the
       release and returns the value in use, the read-back equals the values
       in use, and the symbols go on bit for bit. During ``adc_rst_n`` a read
       is answered, the symbols resume bit for bit, and no word sent before
       the release reaches a window. Across ``dsp_rst_n`` a read in flight is
       answered, ``cfg_in_ready`` stays low, the read-back and ``TAP`` equal
       the programmed values, the symbols follow the replayed configuration
       bit for bit, and lock comes back. All-zero initial taps are loaded in
       traffic (the windows of the load cycle restart adaptation), loaded with
       no window in flight (the taps stay zero) and replayed through
       ``dsp_rst_n`` (they stay zero) before the centre spike is loaded again.
       The programmed ``CONTROL`` sets ``keep_snapshots``, so the read-back
       after ``cfg_rst_n`` and the replay after ``dsp_rst_n`` that follows it
       must both carry the bit.
     - R4
   * - ``+test=reset_lengths``
     - the resets together, overlapping and each alone at their minimum
       lengths, each followed by the configuration read-back and 150 blocks
       bit for bit. Then a configuration write and a reset of each kind
       (``dsp_rst_n``, ``cfg_rst_n``, both, ``adc_rst_n``) in each
       ``dsp_clk`` cycle of the write's crossing. The read-back and ``TAP``
       after ``load_taps`` must equal what the specification allows for that
       reset, and after each kind of reset every configuration register is
       read back once more. The same follows for ``dsp_rst_n`` between the header and the
       data word of a write, and for a register read with each reset in each
       cycle of its crossing. ``CONTROL`` is written with ``keep_snapshots``
       before ``dsp_rst_n`` alone, so the replay after it, the read-back after
       ``cfg_rst_n`` alone and the replays of the ``dsp_rst_n`` sweep must
       keep the bit, and the resets together must clear it.
     - resets
   * - ``+test=xstart``
     - the resets at their minimum lengths from an unknown start (four-state).
       Afterwards no control output (``symbol_valid``, ``cfg_in_ready``,
       ``cfg_out_valid``, ``cfg_out_last``, ``scan_out``) and no symbol,
       ``TAP`` or history word may be unknown. The same follows a scan shift.
     - R3
   * - ``+test=sleep``
     - ``adc_valid`` high through two 1,000-cycle sleeps with an ``adc_clk``
       phase ramp of +1.5 and then -1.5 cycles. The first window after wake
       is found by search, and every block is then bit for bit. The latency
       from ADC word to symbol stays within 3 cycles of the value before the
       sleep, and ``fifo_overflow`` and ``fifo_underflow`` stay clear. A sleep
       cleared during the drain is checked at the ports only. The length of
       the wake is measured against it (see below).
     - R7
   * - ``+test=freeze``
     - a freeze after a stretch of doubled samples, so that a sum kept across
       it would show, with ``TAP`` equal to the model while frozen.
       ``load_taps`` while frozen, with ``TAP`` equal to the loaded values.
       The lift, whose first update uses new windows only. A load, a ``STEP``
       write and a ``RADIUS`` write during adaptation, a freeze and lift with
       no load between, and a freeze and a load back to back. Last, every
       accumulator is driven past both of its limits (see below), and the X
       first lock is made while frozen and before a gap in the samples (see
       Release 1.4 bench).
     - R5
   * - ``+test=history``
     - snapshots every third update until lock is lost on zero samples. The
       pointer must stop at the snapshot of the update that lost lock, and 24
       entries of every arm must equal the model's snapshots. After
       ``release_history`` the reads go next to the write pointer at an
       interval of 2, and the entries and the pointer count are checked once
       the snapshots stop. Then ``ID`` with its revision, and ``LOCK_LOSSES``
       against the model (see above): after the first loss, after five
       losses with adaptation frozen (the first freezes the history, the
       other four find it frozen), after a load in lock and an X first lock,
       after ``clear_status``, in each trial of the clearing sweep, after 258
       losses (255), after ``cfg_rst_n`` (kept) and after ``dsp_rst_n``
       (zero). ``keep_snapshots`` (see above): a loss on zero samples with
       adaptation running leaves ``history_frozen`` clear, ``LOCK_LOSSES``
       counts it, and the pointer moves by the snapshots due. Set while the
       history is frozen, it leaves the history frozen until
       ``release_history``, and three more losses then only count. It is
       set and cleared in the landing cycle of a loss and one cycle before
       it, and a loss during the replay after ``dsp_rst_n`` sees it restored.
     - history collisions, E1, E3
   * - ``+test=fifo``
     - ``fifo_underflow`` after 12 cycles without ``adc_valid``, with the
       symbols bit for bit across the gap, then ``clear_status``. Then
       ``fifo_overflow`` with ``adc_clk`` 1% fast, and a clear again.
     - FIFO status
   * - ``+test=fifo_resets``
     - ``adc_rst_n`` at its minimum length at each offset from -3 to at least
       14 (see above), in traffic with a programmed configuration. Each time
       the windows have exactly one gap. No word taken two edges or more after
       the pin is sampled low reaches a window, the first window after the gap
       comes from a word sent after the release and has a zero history, the
       word to symbol latency is that of before to within one cycle (the read
       side waited for ``START_LEVEL`` again), and no FIFO status bit is set.
       The model runs on across every reset, and ``TAP`` and the read-back
       equal it and the programmed values afterwards. A flush by
       ``adc_rst_n`` clears ``fifo_overflow`` and keeps ``fifo_underflow``,
       and ``dsp_rst_n`` clears both. Then ``dsp_rst_n`` at each offset from
       -22 to the last one of the ``adc_rst_n`` sweep, with the words running
       until 30 cycles after the release. No block may leave from 29 cycles
       after the pin is sampled low until the traffic starts again,
       ``STATUS`` reads zero, and the fresh start is bit for bit from its
       first word at the latency of before.
     - resets
   * - ``+test=registers``
     - the reset value of every register (``ID`` with revision 2), and the
       read-back of every read-write register after writes of five patterns
       (``CONTROL`` under the mask ``0xF``). Read-only (with
       ``LOCK_LOSSES``) and unmapped addresses, ``COMMAND`` reading zero,
       header bits 27:16 ignored and ``INIT_TAP`` acting only at
       ``load_taps``. Every kind of bad packet
       must set ``packet_error`` without a response. Responses under back
       pressure must hold ``cfg_out`` stable, and no request is taken while a
       response waits.
     - configuration

Running the bench
-----------------

Verilator builds and runs it from the repository root, with the files of
the design description ``designs/mindoro_eq.json`` (RTL, the simulation
models in ``rtl/macros``, then the two bench files). Add
``+cfg_period_ns`` or ``+scan_period_ns`` to run those clocks at other
periods, and ``+period_ns=0.909`` for the 1.1 GHz grade.

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
       --top-module mindoro_eq_tb -Mdir build/work/bench/obj FILES
   build/work/bench/obj/Vmindoro_eq_tb +test=workload +period_ns=1.0

The sign-off command runs all twelve runs this way. The build takes about
two minutes on four threads. With Verilator 5.046 on a shared machine the
eleven runs took 19.7 s one after another (``reset_lengths`` 6.8 s and
``converge`` 4.8 s of it), against the limit of 40 s. A later bench check of
the sign-off command (``--only bench``) with ``fifo_resets`` added gave 13.9 s
for all twelve runs, of which ``fifo_resets`` took 2.0 s. For release 1.1 the
``history`` run grew from 0.65 s to 1.58 s, and the twelve runs took 13.35 s
in the function check of the release 1.1 configuration (see Mutants and
coverage), against 14.29 s and 13.38 s for the release 1.0 bench in two
bench checks of the release 1.0 configuration, before and after the patch
was written. The machine was shared, so the totals vary by about a second.
In the function check of the release 1.3 configuration (see Mutants and
coverage) the twelve runs took 19.35 s, with ``history`` at 2.49 s,
``reset_lengths`` at 4.01 s and ``converge`` at 3.92 s, on a machine shared
with other work. With the release 1.3.1 bench, two bench checks before the
release commit gave 14.0 s at 1.0 ns and 14.8 s at 0.909 ns for the twelve
runs, and the bench check of CI at 0.909 ns, at low priority, 19.7 s. Add ``+trace_port`` to print every word on the
configuration port, and ``+verbose`` to print each hypothesis that a block
rejects.

Slice bench
~~~~~~~~~~~

The slice has a bench of its own, ``eq_slice_tb``, built the same way from
the files of ``designs/eq_slice.json``. It drives the slice's ports as the
top does and keeps the port values of every edge. Each output word is
compared with the slice arithmetic of the Mindoro-EQ specification (FIR,
modulus error and its size, sign gradients, fourth power, derotation and
soft symbols), computed from the window and taps taken at the window's edge,
``radius`` at edge 5 and ``carrier_data`` at edge 24. The valid outputs must
come exactly at their edges, and none may be high from the fourth edge of a
reset on.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
   * - ``valid``
     - random windows at rates of 1 to 4 in 4 cycles, each round ended by a
       24-cycle reset in traffic
   * - ``workload``
     - the sample words of the workload case as slice 0 sees them, every
       cycle for 3,999 blocks, with the case's taps of each block and a
       carrier that turns by 1/4096 of a cycle a block; its activity gives
       the slice's power
   * - ``random`` (seeds 1, 2, 3)
     - full-range and small taps, taps and carrier new in every cycle, zero
       windows with zero ``radius``, ``radius`` equal to a window's modulus,
       samples, taps and carrier at their limits, and a reset in traffic

``radius`` changes only after 40 idle cycles, because the top holds it
static while windows are in flight. The sign-off command's bench check,
which builds the bench and runs all five, ended 31 s into the slice's
release run.

The four-state simulator runs the same files and plusargs. Its command line,
and the options that start the design from a random two-state value, are in
the tool guide (Tools). Run ``xstart`` there for the unknown start, and
``reset_lengths``, ``resets``, ``xstart`` and ``registers`` from a random start
with a few seeds, because Verilator cannot start the design from a random
state at the bench's request.

Mutants and coverage
--------------------

The sign-off command draws mutants from the RTL and runs every run against
each one. The figures below come from ``--only mutants`` and
``--only coverage`` runs of both configurations on the current RTL, before
and after the checks listed further down were added to the bench.

.. list-table::
   :header-rows: 1

   * - level
     - check
     - before
     - after
   * - top
     - mutants, all modules (bar 26 of 30)
     - 26 of 30
     - 27 of 30
   * - top
     - mutants, control (bar 14 of 20)
     - 17 of 20
     - 20 of 20
   * - top
     - lines, branches (bar 90%)
     - not measured
     - 99.6%, 99.7%
   * - slice
     - mutants, all modules (bar 26 of 30)
     - 29 of 30
     - 30 of 30
   * - slice
     - mutants, control (bar 70% of those not proved equivalent)
     - 4 of 6
     - 6 of 6, by the slice's own bench
   * - slice
     - lines, branches (bar 90%)
     - not measured
     - 100%, 100%

At a release only a level's own bench counts. The slice was first tested
where it stands, by the top-level bench, which caught 4 of its 6 control
mutants, below the bar of 70%. The two survivors (``reset_q`` stuck at 1)
leave stale valid bits in the slice's pipeline during a reset, which never
reach the top's ports: the internal reset lasts longer than the pipeline,
and the top takes a block only when all eight slices are valid. The slice
therefore got its own bench. With it, sign-off's design, bench, mutants and
coverage checks of the slice gave 30 of 30 and 6 of 6 mutants and 100% of
lines and branches, all by the slice's own bench.

The ``fifo_resets`` run was added after these figures were taken. The
mutant and coverage checks of the release 1.0 sign-off runs include it.

For release 1.1, ``signoff run signoff/mindoro_eq_1_1.toml --only
design,bench,mutants,coverage -j 4`` at commit bb53888, where release 1.1 was
an ECO patch applied to a copy of the release 1.0 sources, passed its four
checks: 27 of 30 mutants over all
modules (two more proved equivalent), 20 of 20 in control logic (one more
proved equivalent), 99.6% of lines (847 of 850) and 99.7% of branches (335
of 336). The survivors are the three of release 1.0 given below, and the
uncovered branch is the one given below. That draw put no mutant into the
loss count or ``ID``, so twelve mutants of the new logic were made by hand
and run with ``history`` and ``registers``. ``history`` caught every one:

.. list-table::
   :header-rows: 1

   * - mutant of ``eq_config``
     - first failing check in ``history``
   * - the clear wins over a loss in its cycle
     - clearing sweep, the trial whose write lands with the loss
   * - the clear yields to a loss in its cycle, which then adds one
     - clearing sweep, the same trial (2 read, 1 expected)
   * - the clear sets the count to 1, or adds the loss to the old count, or
       never acts
     - after ``clear_status``
   * - no hold at 255
     - after 258 losses (2 read)
   * - a step of 2
     - after the first loss
   * - no reset of the count
     - after ``dsp_rst_n``
   * - revision 0 in ``ID``
     - ``ID`` (``registers`` fails on it too)
   * - a loss not counted while adaptation is frozen, or while the history
       is frozen
     - after the five bursts
   * - a load in lock counted as a loss
     - after the load and the X first lock

Each survivor was answered with a check in the run that fits it:

.. list-table::
   :header-rows: 1

   * - mutant
     - check that catches it
   * - low saturation of a tap accumulator returns the wrong limit
       (``eq_tap_update``); Booth digit 2 lost in the derotation
       (``eq_slice_derotate``)
     - ``freeze``: every accumulator clamped at both limits, bit for bit
   * - wake of the slices one cycle short, on either path into it
       (``eq_clock_control``)
     - ``sleep``: wake length against a sleep cleared during the drain
   * - a write of one ``INIT_TAP`` also lands in another one in the
       ``cfg_clk`` copy (``eq_config``)
     - ``reset_lengths``: every register read back after each reset sweep
   * - the slice's valid pipeline not cleared by its reset (``eq_slice``)
     - slice bench: no valid output from the fourth edge of a 24-cycle reset

These survivors cannot be caught at the ports, for the reasons given:

- ``eq_carrier_phase``, bit 0 of the rotating CORDIC's angle stuck at 0 in
  its sign test. The sign of a two's complement value does not depend on
  bit 0, so the result never changes.
- ``eq_window_builder``, the column data loaded in cycles without a block.
  That data only travels with a low valid bit, and the symbol output holds
  its last block while no block is valid. The enable only saves toggling.
- ``eq_sample_fifo``, the reset value of one read pointer synchronizer flop
  inverted. The wrong value lasts only through the write side's reset and
  the first cycle after it, while the write side still holds its pointer
  for the running flag's synchronizer.

The one branch that no run reaches is the wake's own test of
``CONTROL.sleep`` in ``eq_clock_control``: sleep set again during the four
cycles of a wake. A second ``CONTROL`` write lands only after a whole
request and acknowledge handshake, which takes longer than the wake.

For release 1.3, ``signoff run signoff/mindoro_eq_1_3.toml --only
lock,design,bench,mutants,coverage -j 4``, on the copy that ``make
source-1_3`` had written, passed its five checks in 11 min 17 s: 27 of 30
mutants over all modules (two more proved equivalent), 20 of 20 in control
logic (one more proved equivalent), 99.6% of lines (849 of 852) and 99.7% of
branches (335 of 336). The survivors are the three of release 1.0 given
above, the uncovered branch is the one given above, and every new line is
covered. One mutant of the draw fell on a changed line, a constant bit of
the ``CONTROL`` address in the ``cfg_clk`` write, and ``fifo_resets`` caught
it. Fourteen mutants of the new logic were therefore made by hand in copies
of the release 1.3 RTL and run with all twelve runs in the four-state
simulator. Each was caught:

.. list-table::
   :header-rows: 1

   * - mutant
     - runs that fail, and the first failing check
   * - the history ignores ``keep_snapshots``
     - ``history``: after a loss with ``keep_snapshots``
   * - the history freezes only with ``keep_snapshots`` set
     - ``history``: after the first loss of lock
   * - ``keep_snapshots`` releases a frozen history
     - ``history``: ``keep_snapshots`` set while frozen
   * - the ``dsp_clk`` copy never written, or written from bit 2
     - ``history``, ``registers``, ``resets`` (and ``reset_lengths`` for the
       first)
   * - no reset of the ``dsp_clk`` copy
     - ``registers``, ``reset_lengths`` and ``xstart`` (unknown read of
       ``CONTROL``); from a start at zero, ``reset_lengths`` after the
       resets together
   * - the ``dsp_clk`` copy reset to 1
     - ``registers``, ``reset_lengths``, ``xstart``: reset value of
       ``CONTROL``
   * - the ``cfg_clk`` write keeps bits 2:0 only
     - ``history`` (loss during the replay), ``reset_lengths``
   * - the read-back after ``cfg_rst_n`` keeps bits 2:0 only
     - ``resets`` and ``reset_lengths``: ``CONTROL`` after the next
       ``dsp_rst_n``
   * - the replay sends bits 2:0 only
     - ``history`` (loss during the replay), ``resets``, ``reset_lengths``
   * - the read of ``CONTROL`` without bit 3
     - ``history``, ``registers``, ``resets``, ``reset_lengths``
   * - revision 1 in ``ID``
     - ``history`` and ``registers``
   * - the new value used in the landing cycle
     - ``history``: set in the cycle of a loss
   * - the old value used one cycle longer
     - ``history``: set the cycle before a loss

Two of them went through the sign-off command's bench check as well, each
in a scratch design description with the mutated RTL and the release 1.3
bench. The new value in the landing cycle failed ``history`` alone, and the
read-back of bits 2:0 failed ``resets`` and ``reset_lengths``.

Two more draws of the mutant check alone (``--only mutants``) with
``--seed 2`` and ``--seed 3`` passed both bars: 29 and 28 of 30 over all
modules, 19 and 18 of 20 in control logic. The second put one mutant on a
new line, the history's freeze condition stuck at 0, which ``history``
caught, and the first none. Their survivors all lie in logic that release
1.3 leaves as it is. Release 1.3 added no test for them, and release 1.3.1
catches the first and the third (see Release 1.3.1 bench):

- ``eq_clock_mux``, the test clock input of the ``adc_clk`` mux stuck at 0
  (seed 2).
- ``eq_sample_fifo``, the read enable of FIFO bank 0 stuck at 1 as the
  condition of the read pointer update (seed 2, control).
- ``eq_lock_detect``, bit 8 of ``LOCK_THRESHOLD`` stuck at 0 in the X
  metric's compare (seed 3).
- ``eq_window_builder``, one bit of the column data inverted, the survivor
  of release 1.0 given above in another bit (seed 3).
- ``eq_config``, ``cfg_rst`` stuck at 0 as the reset condition of the held
  request data (seed 3, control).
- ``eq_tap_update``, the reset value of ``sum_valid`` inverted (seed 3,
  control).

Release 1.4 bench
-----------------

The Mindoro-EQ specification (Tap update, X first) counts the Y load as an
update for the tap history, in its slot even when window ``b+1`` is not
valid or the block is frozen. Release 1.3 counted it only when window
``b+1`` updated the X arms in the same slot. Two checks at the end of
``freeze`` drive clean QPSK at the CMA radius: every component is +14 or -14
at the samples that the centre tap takes, with signs from a fixed hash of the
symbol index, and zero at the samples between. With a centre tap of 64 every
block is good, so the X lock falls on block 63 in both, which each check
confirms through the bench model before it reads the history.

.. list-table::
   :header-rows: 1

   * - check
     - what it checks
     - on the release 1.3 RTL
   * - X first lock while frozen, ``SNAPSHOT_INTERVAL`` 1
     - ``CONTROL`` 0x5 and a load of taps whose X arms hold the centre spike
       and values on the taps that see only the zero samples, one real and
       one imaginary part at -128. After 100 blocks ``x_locked`` is set, the
       ``TAP`` registers equal the Y arms that the specification's formula
       gives (conjugated, reversed, ``yx`` negated, -128 saturating to 127),
       ``HISTORY_POINTER`` has advanced by one, and the entry at the old
       pointer holds those taps in all four arms, ``HISTORY[2]`` and
       ``HISTORY[3]`` first.
     - "HISTORY_POINTER 00000000, expected 00000001, so the Y load wrote no
       snapshot"
   * - X first lock before a gap, ``SNAPSHOT_INTERVAL`` 8
     - adaptation running, 64 words, a gap of 40 cycles so that the Y load
       has a slot of its own, then 7 words: 72 updates, so the pointer
       advances by 9, the ninth entry holds the taps at the end and the
       eighth the model's taps after window 63 with the Y arms as programmed
     - "HISTORY_POINTER 00000008, expected 00000009 for 72 updates", seen
       with the first check taken out of a copy of the bench, since that
       check stops the run first

Both pass on ``rtl/`` at 1.0 and 0.909 ns. On the release 1.3 RTL the first
failed in the sign-off command's bench at both grades, and the second, run in
the four-state simulator at 1.0 ns, failed as the table gives. With ``TAPS = 7`` in a copy of the sources,
and the cases written again by the reference model for that count, the whole
bench passed on the release 1.4 RTL and only ``freeze`` failed on the release
1.3 RTL. On changed copies of the release 1.4 RTL, a negation without
saturation in the Y load fails the ``TAP`` comparison, and an update mark
taken one cycle early, so that the snapshot holds the taps before the load,
fails the entry comparison. The reference model counts the Y load the same
way, and the cases that it writes are unchanged: none of them makes an X lock
while frozen or before a gap.

Release 1.3.1 bench
-------------------

Release 1.3.1 keeps the function of release 1.3 and makes its bench hold at
the 1.1 GHz grade's clocks. With ``dsp_clk`` and ``adc_clk`` at 0.909 ns in
the design description, the release 1.3 bench failed four of the 18 items of
the sign-off command's bench check. ``cfg_clk`` ran at 3.636 ns and
``scan_clk`` at 9.09 ns, because the bench made them four and ten ``dsp_clk``
periods, and two runs failed:

- ``fifo_resets``: "dsp_rst_n at crossing offset -21: word to symbol latency
  24.16 cycles after the restart, 25.16 before". The bench built ``dsp_clk``
  from halves of ``period / 2``, which the 1 ps precision rounds to 0.455 ns,
  so ``dsp_clk`` ran at 0.910 ns while ``adc_clk``, scheduled from absolute
  edge times, ran at 0.909 ns. The FIFO level then rose by about one word
  every 900 cycles, against the specification's clocks from one reference
  with equal periods, and the latency after the restart differed by a cycle.
- ``history``: "keep_snapshots set in the cycle of a loss (shift 31): the
  history runs on". The trials placed their bursts at ``source_index +
  shift`` from a ``cfg_clk`` edge and relied on the ``CONTROL`` write of a
  later trial landing in the same ``dsp_clk`` cycle, relative to the words, as
  the ``COMMAND`` write of the sweep. With a period ratio other than four, the
  phase between the clocks slid by 4 ps every ``cfg_clk`` cycle, and the
  write landed a cycle early against the loss. The design acts as the
  interface description's Requests that meet gives: a loss in the landing
  cycle sees the old value.

Both were faults of the bench. No run fails on the release 1.3 RTL at either
grade, and the RTL is unchanged. The bench's changes, check by check:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3
     - release 1.3.1
   * - clock periods
     - ``cfg_clk`` four and ``scan_clk`` ten ``dsp_clk`` periods
     - each from its own plusarg (see Clocks); ``dsp_clk`` from halves of
       whole picoseconds
   * - clock start offsets and the ``adc_clk`` phase
     - 0.001, 0.211, 0.5 and 0.377 ns, and a phase of 0.05 to 0.95 ns
     - the same fractions of the clock's own period
   * - ``adc_clk`` phase limits
     - plus and minus 100 ns
     - plus and minus 100 ``dsp_clk`` periods
   * - watchdogs
     - a figure in ns for each run
     - the same number of ``dsp_clk`` periods
   * - ready sample of the configuration port, back pressure
     - one ``dsp_clk`` period after the falling edge
     - a quarter ``cfg_clk`` period after it
   * - clock stop and start around ``scan_mode``
     - 30 ``dsp_clk`` periods
     - three ``scan_clk`` periods
   * - ``cfg_rst_n`` release and the response filter after it
     - 2 and 8.5 ``dsp_clk`` periods
     - 0.5 and 2.125 ``cfg_clk`` periods
   * - edge tolerances of the crossing sweeps and the request timing
     - 0.01 ns
     - 0.01 ``dsp_clk`` period
   * - symbol rate
     - at least 8.0 GBd
     - eight symbols a ``dsp_clk`` cycle, the same bar at 1.0 ns, and 8.8 GBd
       at 0.909 ns
   * - freeze pair, sleep and wake
     - the write's block counted from the port's transfer
     - counted from the ``dsp_clk`` edge that samples the write; the bands
       (9 to 11 cycles, four cycles of wake) are unchanged
   * - clearing and ``keep_snapshots`` trials
     - bursts at ``source_index + shift`` from a ``cfg_clk`` edge
     - bursts placed in ``dsp_clk`` cycles from the edge that samples the
       write, a ``cfg_clk`` edge within a tenth of a cycle of a ``dsp_clk``
       edge skipped, and a new failure when the write does not move at that
       edge or the bursts would start before the next word
   * - slice bench
     - ``clk`` from halves of ``period / 2``, a 20 us watchdog
     - halves of whole picoseconds, a watchdog of 20,000 cycles

No check was removed or widened. The two new failures were seen to fail on
changed copies of the bench ("the write moved at 17470.211 ns, not at
17466.211 ns", and a symbol rate of 3,800 blocks in 3,800 cycles). A run
with ``+cfg_period_ns=3.6`` fails the sign-off command's ``clock/cfg_clk``
item. After the change the clearing sweep ends on shifts 28 and 29 at 1.0,
0.95 and 0.909 ns, with seeds 1 to 3 at 0.909 ns.

The release 1.3 bench also had a fault that no period showed: ``scan_mode``
followed its drive value through an ``always`` block on an event that the
simulator did not raise, so ``scan_mode`` never rose in the scan phase of
``xstart``, which ran in functional mode. It now follows the drive value, and
that phase runs in scan mode. ``scan_out`` is tied low in the RTL, so that
phase checks no chain.

New checks, in ``tb/mindoro_eq_tb_extra.svh`` and called from existing runs,
answer the gaps that release 1.3 listed and two survivors of its extra
mutant draws. Each passes on ``rtl/`` and was seen to fail on a changed copy
of the RTL:

.. list-table::
   :header-rows: 1

   * - check (run)
     - what it checks
     - seen to fail on
   * - scan capture (``xstart``)
     - with ``scan_mode`` high and ``scan_en`` low, words on ``scan_clk``
       reach the symbol output, at least 100 blocks in 200 cycles
     - the ``adc_clk`` root mux's test clock tied low (seed 2 survivor)
   * - X-first lock while frozen (``freeze``)
     - adaptation frozen, ``x_first`` set, ``RADIUS`` 3,072 and
       ``LOCK_THRESHOLD`` 0x1FF with zero samples: the X metric of 384 locks
       only through bit 8 of the threshold, the Y arms take the X arms, and
       ``x_locked`` and ``TAP`` match the model
     - bit 8 cleared in the X compare (seed 3 survivor)
   * - ``keep_snapshots`` sweep (``history``)
     - the bit set and cleared at every shift from three before to three
       after the loss-cycle pair: the old value acts up to the landing cycle,
       the new one from the next
     - the old value used in the second cycle after a change
   * - release in the loss cycle (``history``)
     - the history frozen, ``keep_snapshots`` set, then ``clear_status`` with
       ``release_history`` in the cycle of a loss: ``LOCK_LOSSES`` reads 1,
       which pins the cycle, and the history runs on
     - a loss beating a release in the same cycle with the bit set
   * - kept entries (``history``)
     - after a kept loss, with doubled samples moving the taps, the last 16
       entries of the four arms against the model's snapshots (15 of 16
       differ from each other)
     - stale snapshot data after a kept loss

Mutant draws of release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each draw ran with the release 1.3 bench and with the release 1.3.1 bench
(``--only mutants``; the release 1.3.1 default draw is the top's sign-off run
of the release):

.. list-table::
   :header-rows: 1

   * - level and draw
     - release 1.3 bench, all and control
     - release 1.3.1 bench, all and control
     - survivors with the release 1.3.1 bench
   * - top, default
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - the three of release 1.0 (see Mutants and coverage)
   * - top, seed 2
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - ``eq_sample_fifo`` read enable (control)
   * - top, seed 3
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - ``eq_window_builder`` column data, ``eq_config`` ``cfg_rst`` on the
       request data (control), ``eq_tap_update`` ``sum_valid`` reset
       (control)
   * - slice, default, seed 2, seed 3
     - 30 of 30, 6 of 6 each
     - 30 of 30, 6 of 6 each
     - none (14 of 20 control mutants proved equivalent in each draw)

The survivors left have no test at the ports:

- ``eq_sample_fifo``, the Gray read pointer updated in cycles without a read.
  The write side then sees the read pointer one word ahead only while the
  read side is idle, at empty or below the start level of 4, for about five
  cycles. A write into a full FIFO in that time needs the level to rise from
  about 3 to 64, which needs ``adc_clk`` about twelve times faster than
  ``dsp_clk``, and the specification gives both one period.
- ``eq_window_builder``, a column bit inverted in cycles without a block:
  the same case as the release 1.0 survivor above.
- ``eq_config``, the request data loaded during ``cfg_rst``. The data are
  used only in the cycle after a toggle change, and during ``cfg_rst`` the
  toggle changes only at the ``dsp_clk`` reset notice, which is followed
  within a few cycles by the ``dsp_clk`` reset of every copy and pulse. Only
  a history entry written in those cycles could keep a trace, and the
  specification gives no content for entries across a ``dsp_clk`` reset.
- ``eq_tap_update``, ``sum_valid`` reset to 1. It adds one update in the
  first cycle after the reset, whose product is the step times sums taken
  during the reset, which are zero, and the history's interval count is
  still 0 then, so no snapshot is written.

Release 1.1 bench on the release 1.0 RTL
----------------------------------------

The release 1.1 bench must fail on the release 1.0 RTL. At commit bb53888 a
design description with the release 1.0 files of ``rtl/`` and the release 1.1
bench, run
through the sign-off command's bench check (``--only design,bench``), failed
in two runs and passed the other ten:

.. list-table::
   :header-rows: 1

   * - run
     - first failure
   * - ``history``
     - ``after the loss of lock: LOCK_LOSSES 00000000, model 1``
   * - ``registers``
     - ``ID: register 0000 reads 4d510005, expected 4d510105``

At the same commit, ``signoff run signoff/mindoro_eq.toml --only
design,bench`` passed both checks on the release 1.0 RTL and bench.

Release 1.3 bench on the release 1.2 RTL
----------------------------------------

The release 1.3 bench must fail on the release 1.2 RTL. A scratch design
description with the files of ``rtl/`` and the release 1.3 bench, run
through the sign-off command's bench check (``--only design,bench``), failed
in four runs and passed the other eight:

.. list-table::
   :header-rows: 1

   * - run
     - first failure
   * - ``resets``
     - ``after cfg_rst_n alone: register 0001 reads 00000000, expected
       00000008``
   * - ``reset_lengths``
     - ``after dsp_rst_n alone: register 0001 reads 00000004, expected
       0000000c``
   * - ``history``
     - ``after a loss with keep_snapshots: STATUS 00000014, expected
       00000000 under mask 00000004``
   * - ``registers``
     - ``ID: register 0000 reads 4d510105, expected 4d510205``

The other way round, the locked bench under ``tb/`` was run on the release
1.3 RTL in the four-state simulator before the new checks were written. Ten
runs passed, and ``history`` and ``registers`` failed on the revision in
``ID``. With only the two changed expectations applied to the bench, all
twelve passed.

Checks not made
---------------

- After a sleep cleared during the drain, the top ignores only the part of
  the slice outputs that falls into the drain. The bench model does not
  follow that split, so those blocks are not compared bit for bit.
- The ADC words dropped at the flush after ``adc_rst_n`` are found by search
  over 0 to 96 words. Only "no word sent before the release reaches a
  window" is checked.
- Configuration writes land at a cycle that the ports do not show. The
  landing is searched, and only the freeze and lift pair and the writes of
  a sleep and its wake are pinned against each other.
- In the gap check the window after the gap is ``b+1`` by count, and it
  updates all four arms in the RTL, the reference model and the bench model.
  The specification says that both outputs adapt from window ``b+2`` on,
  which reads as the window after the Y load's slot only when no window is
  missing. The check's pointer and entries do not depend on it, and its
  final ``TAP`` comparison follows the model.
- ``x_first`` is read at reset and at each load. Every bench write of
  ``CONTROL.x_first`` is followed by ``load_taps``, so a design that applied
  it at once would pass.
- ``STATUS.locked`` and ``x_locked`` are compared with the model only where
  nothing changes for a while (end of a case, after reconvergence), not at
  each lock or loss.
- A history read and a snapshot write meet in one cycle only by chance, many
  times per run. The outcome is checked through the entries and the pointer
  count afterwards, not in the cycle itself.
- Blocks during a FIFO overflow are not compared, since words are dropped at
  a rate the bench does not know.
- In ``fifo_resets`` the offsets at which the marked word is dropped are
  printed, not checked, since the specification does not give them. Across
  ``dsp_rst_n`` the slices are reset before the marked word's block leaves,
  so at the ports it is lost at every offset of that sweep. The words stop
  30 cycles after the release of ``dsp_rst_n``, so the first word that the
  write side takes after the internal reset is not searched.
- At the ports, "every register known after reset" (R3) is seen only through
  the outputs, ``TAP`` and history read data.
- The clearing sweep takes the history as its reference for the cycle in
  which the ``COMMAND`` write acts. A design in which both the release of
  the history and the clear of the count won over a loss in their cycle
  passes, because the bisection then stops one shift later. This was seen
  on a copy of the RTL with both faults. Either fault alone fails.
- The bisection assumes that the outcome changes once along the shifts, and
  only the two neighbouring shifts where it changes are run.
- ``LOCK_LOSSES`` is compared only at quiet points, 16 times in the run, not
  at each loss.
- The loss count is checked in ``history`` alone. The other runs read it only
  as a read-only register at reset in ``registers``.
- The landing cycle of a ``CONTROL`` write does not show at the ports. The
  ``keep_snapshots`` trials and their sweep over seven shifts pin the first
  cycle that uses the new value to the cycle in which a ``COMMAND`` bit
  written at the same edge acts, as the clearing sweep finds it. A design
  that moved both by the same number of cycles would pass.
- A read of ``CONTROL`` returns the ``dsp_clk`` copy, and no read at the
  ports returns the ``cfg_clk`` copy, so the ``cfg_clk`` register that the
  read-back after ``cfg_rst_n`` fills is seen only through the replay after
  a later ``dsp_rst_n``. ``resets`` reads every register right after
  ``cfg_rst_n`` and then applies ``dsp_rst_n`` with no write between, so the
  replay shows what the read-back stored.
- The loss during the replay is made only with ``keep_snapshots`` set. A
  loss before ``CONTROL`` lands cannot be made, since the lock detector
  starts out of lock.
