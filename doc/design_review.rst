Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again by a second reading of the plan. Each
row below is a failing case that was worked through the plan, the fix that
the specification now carries, and the test or run that covers it. Rows R9
to R12 were found while writing the specification and the reference model.
Test names are runs of the testbench (``+test=NAME``) and cases of the
reference model (Mindoro-EQ reference model, Cases).

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - R1
     - At zero carrier phase every QPSK symbol gives a negative real
       ``y^4``, so ``arg(sum)/4`` returns plus or minus pi/4, one soft
       component is always zero, and the estimate flips on the branch cut.
     - serious
     - the angle of ``-F`` is taken (Carrier recovery)
     - ``converge`` with the cases ``phase_0``, ``phase_20`` and
       ``phase_ramp``
   * - R2
     - A designer who steps against the gradient subtracts ``STEP * S`` and
       the taps run to saturation.
     - minor
     - the sum is added, stated in Tap update
     - ``converge`` with ``gain_half``: ``|y|^2`` settles near ``RADIUS``,
       no tap saturates
   * - R3
     - Synchronous resets never reach registers behind a closed regional
       gate, so the history or the slices stay unknown after power-up.
     - serious
     - the internal ``dsp_clk`` reset forces every gate open; the minimum
       ``dsp_rst_n`` covers synchronizer, enable flop, gate and slice
       ``rst_n`` register
     - ``xstart`` (four-state, from X, at the minimum reset length) and
       ``reset_lengths``
   * - R4
     - A ``dsp_clk`` reset alone loses the ``dsp_clk`` copies while the
       configuration still reads back the old values, and all-zero taps
       never adapt.
     - serious
     - replay of every register and a load of the initial taps after a
       ``dsp_clk`` reset alone, with ``cfg_in_ready`` low; accumulators
       reset to the centre spike
     - ``resets``
   * - R5
     - Initial taps written while frozen never load because the tap-update
       region is gated, and at unfreeze the load meets stale sums.
     - serious
     - the tap-update gate is open while a load is pending; a load wins
       and clears the sum pipeline's valid bits; freeze clears them too
     - ``freeze``
   * - R6
     - Enable flops on the ungated root net arrive about 200 ps before the
       configuration flops that feed them, against the 100 ps skew limit.
     - serious
     - enable flops are balanced leaves of the top tree beside the gates;
       the clock-gating check absorbs the difference
     - the top's sign-off timing (gating checks) and ``clock_targets`` on
       the routed top: enable slacks of 436 to 489 ps, block skew 76.1 ps
   * - R7
     - After sleep the FIFO sits full, so the first windows after wake are
       stale, and each later phase slip drops a word unflagged.
     - serious
     - the window builder reads and discards while the slices sleep; reads
       start at a low fill level; sticky overflow and underflow bits
     - ``sleep`` (1,000-cycle sleep with an ``adc_clk`` phase ramp) and
       ``fifo``
   * - R8
     - The insertion budget assumed a 120 ps slice tree, but about 3,700
       sinks need three buffer levels, and the total reached 609 ps.
     - serious
     - at most 300 ps from the pin to a slice port and 230 ps inside a
       slice, LVT clock buffers on M6 and M7
     - ``clock_targets`` on the routed top: 289 to 295 ps to the slice
       ports and 529.5 ps to the worst sink at SS
   * - R9
     - The plan's slice ports carry no radius, yet each slice forms
       ``e = R2 - |y|^2``.
     - serious
     - a ``radius`` input on the slice, registered at its port and static
       between writes
     - ``workload`` (bit-exact symbols) and ``registers``
   * - R10
     - With ``w = y >>> 4`` the fourth power has one or two levels at the
       default radius, so the carrier estimate slips by quarter turns under
       frequency offset (bit error ratio 0.49 in the reference model's
       workload case).
     - serious
     - ``w = sat_6(y >>> 2)``; the workload case then has 2 bit errors in
       114,400 in the reference model
     - ``workload`` and ``converge`` with ``phase_ramp``
   * - R11
     - Lock was lost only after 16 bad blocks in a row. After a
       60-degree polarization step the longest bad run was 11, so the
       history never froze while the bit error ratio was high.
     - moderate
     - an up/down bad count that loses lock at 16
     - ``history`` (case ``history``: a 45-degree step at block 1000)
   * - R12
     - X first stalls below about 11 dB signal-to-noise ratio at the
       default ``LOCK_THRESHOLD``, and the Y arms keep the centre spike.
     - moderate
     - none in the design; the operating range and the remedies (a higher
       threshold or ``x_first`` clear) are stated in Lock detector
     - reference model runs only; not in the testbench
   * - R13
     - Under 2.5 dB of polarization-dependent loss at 45 degrees, both
       outputs converge to the stronger polarization while lock is
       reported, and the other polarization is lost.
     - serious
     - X first: the X arms adapt alone until X lock, then the Y arms are
       loaded with ``conj(h_xx)`` reversed and ``-conj(h_xy)`` reversed
     - ``converge`` with ``pdl_x_first``; the model case
       ``pdl_no_x_first`` shows the fault without it
   * - R14
     - A ``dsp_clk`` reset reaches the configuration side two ``cfg_clk``
       cycles late, so a read accepted in between is cleared in the
       ``dsp_clk`` logic, and the configuration unit waits forever.
     - serious
     - the ``dsp_clk`` side notifies the configuration side 16 cycles
       before its internal reset, ``cfg_in_ready`` falls, and an unanswered
       read is reissued after the replay
     - ``resets`` and ``reset_lengths``
   * - R15
     - After a ``cfg_clk`` reset alone, the configuration registers read
       their reset values while the ``dsp_clk`` copies keep the programmed
       ones, and a later ``dsp_clk`` reset replays the reset values.
     - serious
     - after a ``cfg_clk`` reset the configuration side reads every
       ``dsp_clk`` copy back before ``cfg_in_ready`` rises
     - ``resets``
   * - R16
     - A history read and a snapshot write can meet on one single-port
       macro with no stated order. With a snapshot in every cycle
       (``SNAPSHOT_INTERVAL = 1``) a read that always yields never gets a
       cycle, and the configuration port hangs.
     - moderate
     - the write goes first and the read follows in the next cycle; a read
       that has waited one cycle takes the macro, and at an interval of 1
       the snapshot due in that cycle is dropped
     - ``history``; ``xstart`` reads the history at an interval of 1 with
       samples flowing
   * - R17
     - If the history's freeze followed the level of lock, writing would
       resume at relock and overwrite the snapshots from before the loss
       before software read them.
     - moderate
     - a loss of lock sets ``STATUS.history_frozen``, which only the command
       ``release_history`` clears; the history runs from reset until the
       first loss
     - ``history``: frozen history read against the model, then released

Cases named by the reviewers but not yet settled by a run: the return from
``shift`` mode, IR hot spots at the FIFO macros, and M7 capacity at
``TAPS = 7`` once the power via stacks are counted.

Release 1.1
-----------

The plan of release 1.1, which adds the loss-of-lock count and the ``ID``
revision by ECO on the routed top of release 1.0, with shift-mode views and
capture timing, was reviewed against the requirements and the project at
commit 75c4c78. Rows E1 to E5 are its failing cases. The sign-off and layout
ECO of release 1.1 are recorded in ``runs/release_1_1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - E1
     - New flops clocked from "the tree of the configuration registers"
       could land on ``cfg_clk``, or on ``dsp_clk`` behind the tap-update
       gate. The first crosses domains with no synchronizer and fails
       equivalence on the register's clock. The second misses the losses
       during a freeze, because the detector keeps judging while frozen.
     - serious
     - the count is clocked from ungated ``dsp_clk`` leaves that already
       clock the lock detector or the ``dsp_clk`` side of the configuration
       unit, spread over enough leaves for the slew limit
     - equivalence and crossing checks of the release 1.1 sign-off
       (``runs/release_1_1.rst``); ``history``: losses with adaptation
       frozen are counted
   * - E2
     - One bench cannot pass on both RTLs, because ``ID`` changes and the
       new checks must fail on release 1.0. Edited in place, it breaks the
       release 1.0 configuration, and a release 1.1 configuration that names
       the release 1.0 design description proves the layout against the
       release 1.0 RTL. The bench also has all twelve of its runs already.
     - serious
     - the RTL and bench changes are one patch under ``eco/``, applied to a
       copy by ``make source-1_1``; the release 1.1 configuration has a
       design description of its own; the new checks join the ``history``
       run (commit bb53888; the change was later folded into ``rtl/`` and
       ``tb/``, and ``make releases`` rebuilds release 1.1 from its commit)
     - the release 1.1 bench passes on the patched RTL and fails on the
       release 1.0 RTL, and the release 1.0 configuration passes its bench
       check beside the patch (Mindoro-EQ verification, Release 1.1 bench on
       the release 1.0 RTL)
   * - E3
     - A 16-bit saturating count needs over five million cycles to
       saturate, far beyond the bench's 40 s. A loss in the cycle of
       ``clear_status`` had no stated outcome, nor had a loss while the
       history is already frozen.
     - serious
     - 8 bits held at 255; a loss in the clearing cycle leaves 1; every
       loss counts, frozen or not
     - ``history``: saturation, the clearing cycle and losses while frozen,
       each against the bench model; the reference model's self-test
   * - E4
     - Drawing rule-deck seeds until every ECO window is read may never
       end, because draws cluster, and eleven draws read only 770 of the
       1,334 windows.
     - minor
     - seeds and time are fixed in advance; the ECO windows read and unread
       are reported, and the unread ones listed as not checked
     - ``runs/release_1_1.rst``
   * - E5
     - Routing the ECO with the stock router moves neighbouring wires and
       the clock trunks, so the method itself breaks "the trunk stays as it
       is".
     - serious
     - the changed nets are routed with every other wire held (special
       nets from the DEF, the wiring spliced in), and any other wire that
       moves is counted
     - the frozen-layout figures of the release 1.1 sign-off and the trunk
       arrivals of ``make checks`` (``runs/release_1_1.rst``)

Release 1.2
-----------

The plan of release 1.2, a rebuild of both levels with the release 1.1
function that recovers hold buffers, area and power and puts in the spare
cells, was reviewed against the requirements and the release 1.1 layouts
before work began. Rows G1 to G5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - G1
     - Counting hold buffers one at a time shows none needed, because a
       buffer taken out alone never breaks hold, while a whole chain may be
       needed (the 12 before ``radius[18]`` leave +5.1 ps at FF when all
       go). A count by buffer overstates what can be recovered.
     - serious
     - hold buffers are grouped into chains by endpoint and judged in one
       batch a mode and corner on sign-off's extraction, with all buffers,
       then only the over-padding, at zero delay; the over-padding is
       verified in all nine sessions
     - ``make breakdown`` (``scripts/hold_chains.py``),
       ``runs/breakdown_1_1.rst``
   * - G2
     - Aims made into sign-off bars would turn a recovery short of its aim
       into an open sign-off item, and tempt the flow to trade a target of
       the specification for area or power.
     - serious
     - the aims are unbounded goals of the configurations or project
       figures, compared in the record; release 1.2 replaces 1.1 only with
       SIGNOFF PASS at both levels and no aim's figure worse than in 1.1,
       and a missed aim is a listed miss
     - aims in ``runs/breakdown_1_1.rst``; the goals of
       ``signoff/eq_slice.toml`` and ``signoff/mindoro_eq.toml``
   * - G3
     - Threshold and drive moves judged on a level's own slack read more
       slack than flat timing has (release 1.1: flat ``func`` setup +5.7 ps
       against +11.4 ps at the slice and +23.7 ps at the top), so they can
       break a path across the slice boundary.
     - serious
     - the recovery stage holds every cell on a path through a partition
       port and keeps a margin at least as large as the level-to-flat gap;
       flat timing runs again in all three modes after it
     - ``make check-flat-timing`` in ``func``, ``shift`` and ``capture``
       after the stage
   * - G4
     - Under ``scan_clk`` the crossings run both ways, so a delay on one
       clock's scan branch that helps requests into ``dsp_clk`` costs the
       acknowledges, status and FIFO pointers back, and a balance made on
       the placement estimate at one corner does not hold on the wires.
     - serious
     - a bound on the launch-to-capture leaf skew of each crossing at SS
       and FF, both directions, and a trim of the scan-only delay on the
       extracted wires after routing; padding still needed counts as needed
     - capture and shift timed at SS and FF in sign-off at both levels
   * - G5
     - Both levels are full scan, so spare flops outside the chains would
       fail the scan check, and a check that simply skipped them would also
       pass a functional flop that fell out of its chain.
     - serious
     - the specification makes spare flops an exception; the scan check
       passes an unchained flop only when it is a spare whose ``D``,
       ``SI``, ``SE`` and ``CLK`` are all on a tie net
     - the scan check on the layout, and its failure on an unchained
       functional flop

Release 1.3
-----------

The plan of release 1.3, a metal-only ECO on the routed top of release 1.2
that adds ``CONTROL.keep_snapshots`` and revision 2 in ``ID`` from the spare
cells, was reviewed against the requirements and the release 1.2 layout
before work began. Rows H1 to H5 are its findings. Rows I1 to I5 were found
while the ECO was built.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - H1
     - The revision is a constant, so no net carries it, and its bits must be
       folded into the read response, on the ``cfg_clk`` to ``dsp_clk``
       response path that was the top's worst in release 1.1. The spares
       are RVT x1 and cannot be resized, so a term placed on a critical
       endpoint could miss setup with no metal-only repair.
     - serious
     - the 1.2 setup slack of every endpoint that takes a term was read
       first on sign-off's extraction; ``ID[8]`` and ``ID[9]`` take their
       terms on the read value (249 ps of slack), and the ``CONTROL`` bit 3
       term, whose endpoint had 60 ps, gates an input of the read
       multiplexer with 449 ps of slack instead of the endpoint itself
     - the setup table of ``runs/release_1_3.rst``, and the release 1.3
       sign-off
   * - H2
     - Flow fixes made for the review findings would change the rebuilt
       release 1.2 top, and the ECO would then start from a layout that was
       never signed off.
     - serious
     - the ECO stops unless the rebuilt routed DEF has release 1.2's
       sha256; fixes in the flow are written down for the next rebuild, and
       only the project's check scripts change now
     - ``make start-mindoro_eq_1_3``, run by ``make signoff``
   * - H3
     - A figure held from release 1.2 could be judged against two bars (its
       limit and its 1.2 value), so a small loss would read as a failure or
       be argued away.
     - minor
     - each figure has one bar, its limit; the record gives 1.2 beside 1.3
       and explains every setup or hold figure that loses more than 2 ps
     - ``runs/release_1_3.rst``
   * - H4
     - A patched bench that changed more than the two expectations that the
       new function changes could hide a regression behind the change.
     - serious
     - the patch changes exactly the ``CONTROL`` mask (0x7 to 0xF) and the
       ``ID`` revision (1 to 2) among the locked checks, and only adds cases
     - the patch under ``eco/`` (Mindoro-EQ verification, Release 1.3
       bench)
   * - H5
     - The kit's scan flop has only an inverting output, so a spare flop
       stitched into a chain flips the chain's polarity, and the hand-off's
       patterns would shift inverted data.
     - serious
     - each new hop carries a spare inverter, which keeps the polarity and
       adds hold delay; the hand-off follows the scan check's trace
     - the scan check of ``make checks`` on the release 1.3 netlist
   * - I1
     - Three of the base nets that the first plan tapped (the ``dsp_clk``
       and ``cfg_clk`` resets and ``cfg_in_data[3]``) had wires on M6. A
       rerouted net that keeps to M5 loses them, so M6 and V5 would change.
     - serious
     - the same signals are taken from nets routed at most on M4 (another
       buffer of the reset tree, the input buffer's first stage), and
       ``[frozen]`` holds M6 to M9 and V5 to V8
     - the frozen check of the release 1.3 sign-off
   * - I2
     - A spare tie-high cell whose output was open in release 1.2 counts as
       an added cell once wired, though it neither moved nor changed.
     - minor
     - the OR term of ``ID[9]`` uses the spare OA22 with its inputs paired,
       so no tie cell is used and the count of added cells is 0
     - the goals of the release 1.3 sign-off
   * - I3
     - The old wire of a net that lost a pin covered the pin that now
       belongs to another net, and the router found no access to it.
     - serious
     - every changed net is unrouted before the router runs
     - the route stage of the ECO
   * - I4
     - The timer of the place-and-route tool took two inputs of a gate that
       carry one signal as switching together, so flat timing read a chain
       of full adders 68 ps slower than sign-off does.
     - serious
     - the flat check takes timer settings from ``tools/`` that turn the
       model off; the flow keeps it until the next rebuild (H2)
     - ``runs/release_1_2.rst``, findings on the release 1.2 build
   * - I5
     - Flat timing took the port budgets' reference register from a mean
       that included the slices' registers, so the inputs under
       ``scan_clk`` launched 23.7 ps early at FF.
     - serious
     - the reference is picked from the top's own registers
     - ``runs/release_1_2.rst``, findings on the release 1.2 build

Release 1.3.1
-------------

The plan of the 1.1 GHz grade, with ``dsp_clk`` and ``adc_clk`` at 0.909 ns
and the function and outlines of release 1.3, was reviewed against the
requirements before its bench was frozen. Row S2 is the finding that release
1.3.1 acts on.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - S2
     - The bench made ``cfg_clk`` four and ``scan_clk`` ten ``dsp_clk``
       periods. At the grade's 0.909 ns it would run ``cfg_clk`` at
       3.636 ns and ``scan_clk`` at 9.09 ns, though the management fabric
       gives 250 MHz and the test controller 100 MHz at either grade, and
       every window written in ns for a 1 ns clock would shift.
     - serious
     - each clock takes its own period (``cfg_clk`` and ``scan_clk`` from
       plusargs of their own, 4 and 10 ns by default), and every delay,
       window and tolerance is derived from the period of its clock
       (Mindoro-EQ verification, Clocks)
     - the benches of both levels at 0.909 ns (``signoff/eq_slice_1g1.toml``
       and ``signoff/mindoro_eq_1g1.toml``, ``--only design,bench``)

