Mindoro-EQ verification
=======================

The top-level testbench ``mindoro_eq_tb`` drives ``mindoro_eq`` at its ports
only and checks it against the Mindoro-EQ specification and interface
description. It is written from those documents, not from the RTL. Every run
starts with the resets at their minimum lengths, prints one line per phase,
and ends with ``BENCH PASS`` or ``BENCH FAIL``.

The bench is made of two files:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/eq_tb_pkg.sv``
     - a bit-exact model of the equalizer at block level (FIR, CMA trits, tap
       update with the loop latency, X first, lock detector, fourth power,
       both CORDICs, derotation) and a tracker that follows the hypotheses
       that still match the symbols at the ports
   * - ``tb/mindoro_eq_tb.sv``
     - clocks, pin drivers, port monitors, the configuration packet driver
       and the eleven runs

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

Clocks
~~~~~~

``dsp_clk`` takes its period from ``+period_ns`` (1.0 ns when absent),
``adc_clk`` has the same period at a phase drawn at the start of the run,
``cfg_clk`` is four periods and ``scan_clk`` ten. Only the sleep and FIFO
runs move the ``adc_clk`` phase. Every clock stops while ``scan_mode``
changes.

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
     - R4
   * - ``+test=reset_lengths``
     - the resets together, overlapping and each alone at their minimum
       lengths, each followed by the configuration read-back and 150 blocks
       bit for bit. Then a configuration write and a reset of each kind
       (``dsp_rst_n``, ``cfg_rst_n``, both, ``adc_rst_n``) in each
       ``dsp_clk`` cycle of the write's crossing. The read-back and ``TAP``
       after ``load_taps`` must equal what the specification allows for that
       reset. The same follows for ``dsp_rst_n`` between the header and the
       data word of a write, and for a register read with each reset in each
       cycle of its crossing.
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
       cleared during the drain is checked at the ports only.
     - R7
   * - ``+test=freeze``
     - a freeze after a stretch of doubled samples, so that a sum kept across
       it would show, with ``TAP`` equal to the model while frozen.
       ``load_taps`` while frozen, with ``TAP`` equal to the loaded values.
       The lift, whose first update uses new windows only. A load, a ``STEP``
       write and a ``RADIUS`` write during adaptation, a freeze and lift with
       no load between, and a freeze and a load back to back.
     - R5
   * - ``+test=history``
     - snapshots every third update until lock is lost on zero samples. The
       pointer must stop at the snapshot of the update that lost lock, and 24
       entries of every arm must equal the model's snapshots. After
       ``release_history`` the reads go next to the write pointer at an
       interval of 2, and the entries and the pointer count are checked once
       the snapshots stop.
     - history collisions
   * - ``+test=fifo``
     - ``fifo_underflow`` after 12 cycles without ``adc_valid``, with the
       symbols bit for bit across the gap, then ``clear_status``. Then
       ``fifo_overflow`` with ``adc_clk`` 1% fast, and a clear again.
     - FIFO status
   * - ``+test=registers``
     - the reset value of every register, and the read-back of every
       read-write register after writes of five patterns. Read-only and
       unmapped addresses, ``COMMAND`` reading zero, header bits 27:16 ignored
       and ``INIT_TAP`` acting only at ``load_taps``. Every kind of bad packet
       must set ``packet_error`` without a response. Responses under back
       pressure must hold ``cfg_out`` stable, and no request is taken while a
       response waits.
     - configuration

Running the bench
-----------------

Verilator builds and runs it from the repository root, with the files of
the design description ``designs/mindoro_eq.json`` (RTL, the simulation
models in ``rtl/macros``, then the two bench files):

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
       --top-module mindoro_eq_tb -Mdir build/work/bench/obj FILES
   build/work/bench/obj/Vmindoro_eq_tb +test=workload +period_ns=1.0

The sign-off command runs all eleven runs this way. The build takes about
two minutes on four threads, and the eleven runs take about 22 s one after
another on a busy machine (``reset_lengths`` 7 s and ``converge`` 6 s of it). Add ``+trace_port`` to print every word on the
configuration port, and ``+verbose`` to print each hypothesis that a block
rejects.

The four-state simulator runs the same files and plusargs. Its command line,
and the options that start the design from a random two-state value, are in
the tool guide (Tools). Run ``xstart`` there for the unknown start, and
``reset_lengths``, ``resets``, ``xstart`` and ``registers`` from a random start
with a few seeds, because Verilator cannot start the design from a random
state at the bench's request.

Checks not made
---------------

- After a sleep cleared during the drain, the top ignores only the part of
  the slice outputs that falls into the drain. The bench model does not
  follow that split, so those blocks are not compared bit for bit.
- The ADC words dropped at the flush after ``adc_rst_n`` are found by search
  over 0 to 96 words. Only "no word sent before the release reaches a
  window" is checked.
- Configuration writes land at a cycle that the ports do not show. The
  landing is searched, and only the freeze and lift pair is pinned against
  each other.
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
- At the ports, "every register known after reset" (R3) is seen only through
  the outputs, ``TAP`` and history read data.
