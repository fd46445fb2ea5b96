Release 1.4 sign-off
====================

Release 1.4 changes the routed top of release 1.3 in metal alone. The tap
history now counts every X first Y load as an update, as the Mindoro-EQ
specification gives in Tap update: the load counts in its slot even when
window ``b+1`` is not valid or the block is frozen. Release 1.3 registered the
history's update mark from the window update alone, so the Y load counted
only when window ``b+1`` updated the X arms in the same slot. With adaptation
frozen, ``SNAPSHOT_INTERVAL`` 1 and an X lock on clean QPSK,
``HISTORY_POINTER`` stayed where it was and no entry held the loaded Y arms.
The RTL mark is now ``update | y_load`` (``rtl/top/eq_tap_update.sv``), the
reference model counts the slot in the same way, and the change is also the
patch ``eco/release_1_4.patch`` on release 1.3.1. ``ID`` keeps revision 2.
Two spare cells of the release 1.3 top take the change, every cell stays
where it is, and the slice is not touched. The layout code is commit
3e75577; the records and documents after it change no layout input.

The run
-------

A fresh clone of 3e75577 (``/work/rel14``) ran ``make signoff
SIGNOFF_OPTIONS="--record -j 8"`` into a build folder that started empty.
From 03:54 to 05:39 UTC (105 minutes, with CI and the two extra rule-deck
draws beside it) it built the slice and the release 1.2 top from RTL, found
the routed top's sha256 to be release 1.2's, built the release 1.3 ECO and
found its routed DEF to be release 1.3's (b1b6529912d6), built the release
1.4 ECO and the synthesis of ``rtl/``, compared the masks, signed off the
slice and the release 1.4 top, wrote ``runs/signoff.csv``, and ran the
target checks, the drop-in check of the abstracts, the spare inventory and
the read-back of every hand-off view on the release 1.4 top. ``signoff run
--release -j 8`` followed on each level in the same build folder: the
slice's from 05:41 to 05:50 UTC and the top's from 05:50 to 06:45, with the
top's extra mutant draws beside it.

.. list-table::
   :header-rows: 1

   * - run
     - ``eq_slice``
     - ``mindoro_eq`` release 1.4
   * - sign-off command, with ``--record``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 30 checks
   * - target checks (``make checks-1_4``)
     - pass
     - pass (SLVT 3 of 3, scan 17, 17 and 25, reset from X 128 of 128, gated
       idle 11 of 11, clock targets 16 of 16, flat timing 19 of 19)
   * - drop-in check of the abstracts (``make check-pins-1_4``)
     - equal to release 1.1 (0 reference lines missing, 0 new)
     - equal to release 1.1 (0 missing, 0 new)
   * - read-back (functional views, shift views)
     - 11 of 11
     - 11 of 11, 4 of 4
   * - ``--release``
     - SIGNOFF PASS, 28 checks, record compared (16 of 16)
     - SIGNOFF PASS, 31 checks, record compared (21 of 21)

::

   SIGNOFF PASS eq_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mindoro_eq-1_4: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mindoro_eq-1_4: 31 passed; not applicable: antenna, rebuilt, faults
   figures: ... cell_area_um2=7003.5 wire_length_um=1.0727e+06 power_mw=237.64 period_ns=1
            setup_slack_ns=0.028186 hold_slack_ns=0.005865 timed_endpoints=62210

The routed DEFs of the build have the released sha256 (slice f50201c5a69e,
release 1.2 top c8cd69deddd9, release 1.3 top b1b6529912d6), and the
release 1.4 top's is 2079a6cd14ba, the same file as the development build
of 3e75577 gave. ``runs/releases/files_1_4.sha256`` and
``runs/releases/mindoro_eq_1_4.layers`` hold them and the release 1.4 GDS
by layer, written from this build; the development build's GDS equals it on
all 50 layers.

``make releases`` from a fresh clone of 484fc6a, in the release build
folder, rebuilt releases 1.0, 1.1 and 1.2 from their commits and found
releases 1.3 and 1.4 up to date (06:49 to 07:16 UTC): every routed DEF has
its released sha256 and every GDS equals its table layer by layer (37 and 50
layers, 0 differ), release 1.4's among them. CI (``.ci/run`` with an empty
home folder) passed from a fresh clone of 3e75577 in 1,058 s (03:59 to 04:16
UTC) and from one of 484fc6a in 842 s (06:49 to 07:03 UTC).

The ``synth_cells`` figure of the top, 35,215, is that of ``rtl/``
synthesized for the equivalence check alone (release 1.3's RTL gave
34,942), and the size check counts 35,201 of them, buffers and ties aside.
The layout's netlist is release 1.2's with the spare cells of releases 1.3
and 1.4 wired in.

The plan and what was built
---------------------------

The routed netlist of release 1.3 gives the update mark's register as
``u_tap_update.update_event$_DFF_P_`` (an ``SDFHx1`` at 314.3, 253.8 um),
whose ``D`` is ``_40665_``, the output of the AND2 ``_68606_`` of ``net4982``
and the window update. ``net4982`` is the buffered inverse of the ``dsp_clk``
reset (the ``QN`` of ``u_clock_control.reset_register`` through an OR2 with
``scan_mode``, two inverters and two buffers), so ``_40665_`` is the old
next value. The Y load, ``x_lock_event`` without ``load_now``, is taken from
its inverse ``_16561_``, the OR2 ``_47342_`` of ``load_now`` and the ``QN``
of ``u_lock_detect.x_lock_event``, at 251.5, 263.5 um. The new next value is

::

   eco_update_event_next = _40665_ | (net4982 & ~_16561_)

from an inverter and an AO22 (``A1`` and ``A2`` both on ``_40665_``).

.. list-table:: Spare cells taken
   :header-rows: 1

   * - group
     - cell
     - function
     - inputs from, output to
   * - ``spare_update_10`` (251.7, 265.8)
     - ``invb``
     - the Y load, from its inverse
     - ``_16561_`` (2.2 um), to the AO22 as ``eco_y_load`` (82.2 um)
   * - ``spare_update_5`` (311.8, 243.7)
     - ``ao22``
     - the update mark's next value
     - ``_40665_`` (26.6 um), ``net4982`` (31.8 um), to
       ``update_event/D`` (13.5 um)

Distances are from the spare cell to the cell that drives its input, or to
the farthest cell that its output drives, x plus y between centres
(``reports/eco_plan.txt`` of the ECO's results). One base pin changed, the
register's ``D``, from ``_40665_`` to ``eco_update_event_next``. No flop
was added, so the chains and the clock trees keep every sink.

Two plans came before this one, each built in the development build folder
and judged before the next:

.. list-table::
   :header-rows: 1

   * - plan
     - cells
     - outcome
   * - 1 (not committed)
     - NOR2 of ``spare_update_5`` on ``_07798_`` (``QN`` of
       ``x_lock_event``) and ``_12636_`` (``load_now``), AO22 of the same
       group
     - ``make masks-mindoro_eq_1_4`` failed: M6, V5, V6 and M7 differ from
       release 1.3, because both nets had wires on M6 and M7 that the
       reroute on M2 to M5 removed
   * - 2 (commit 06d0c13)
     - inverter of ``spare_update_5`` on ``_16561_`` (routed on M1 to M3),
       AO22 beside it
     - masks pass, but ``_16561_``, which also selects the Y arms'
       accumulator inputs, gained 83 um of wire: the worst setup path
       through it fell from +162.0 to +56.4 ps
   * - 3 (commit 3e75577)
     - inverter of ``spare_update_10``, beside ``_16561_``'s driver, and the
       AO22 of ``spare_update_5``
     - masks pass; through ``_16561_`` +155.2 ps

The slack of the paths through the nets that gained a load, from a timing
session of each ECO database with its own extraction (the flow's, without
cut resistance), worst setup at SS in ``func``:

.. list-table:: Setup through the changed nets (ps)
   :header-rows: 1

   * - net or endpoint
     - release 1.3
     - plan 2
     - release 1.4
   * - ``_16561_``, the Y load inverted
     - +162.0
     - +56.4
     - +155.2
   * - ``net4982``, not reset
     - +172.4
     - +163.6
     - +163.5
   * - ``_40665_``, the old next value
     - +601.4
     - +506.9
     - +505.6
   * - ``update_event/D``, setup and hold
     - +601.4, +81.9
     - +506.9, +103.5
     - +448.8, +103.6

Routing and masks
-----------------

The seven changed nets (``_16561_``, ``_40665_``, ``net4982``, the two new
nets and the tie nets of groups ``update_5`` and ``update_10``) were
unrouted and routed again on M2 to M5, with every other net's wires held as
special wire in a scratch session and the new wiring spliced into the DEF;
the splice found the text outside the nets identical. The router ran with no
violation. Sign-off counts 7 nets rerouted against the target of 20, and
its frozen check found no change to the base layers, pins, pin order,
outline, or M6 to M9 and V5 to V8 (12 of 12 items).

``make masks-mindoro_eq_1_4`` compared the release 1.4 GDS with the rebuilt
release 1.3 GDS layer by layer, each via placement counted on the layers the
via draws: M1, V1, M2, V2, M3, V3, M4, V4 and M5 differ (9 of 50 layers), no
other layer and no cell placement (``instances``, 1,557,864 placements, the
same). The slice's GDS equals release 1.2's on all 37 layers. The Mindoro-EQ
integration notes, Release 1.4 masks, list the shape counts.

The long run from the inverter to the AO22 gives the top's worst slew at SS:
287.9 ps at ``spare_update_5_ao22/B2`` against Liberty's 320 ps, in every
mode. At TT and FF the worst stays on a base net (``rebuffer19498/A``,
258.8 and 250.3 ps). Release 1.3's worst slew at SS is not in its record.
The update mark's setup
slack there is +448.8 ps on the flow's extraction, so the slew costs no
timing; a spare BUFx2 behind the inverter would have halved it for a third
cell and an eighth net.

Targets, release 1.3 against release 1.4
----------------------------------------

Each figure has one bar, its limit. The release 1.3 figures are those of its
record; the release 1.4 figures come from the sign-off runs and the target
checks of the ``make signoff`` above.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.3
     - release 1.4
   * - verdict, slice and top
     - SIGNOFF PASS
     - PASS, PASS
     - PASS, PASS
   * - top setup, SS, worst mode
     - positive
     - +28.4 ps
     - +28.2 ps (``u_tap_update.product[36][11]``, the same path)
   * - top hold at FF, ``func``, ``shift``, ``capture``
     - positive
     - +5.9, +5.9, +5.9 ps
     - +5.9, +5.9, +5.9 ps
   * - top hold at SS, every mode
     - positive
     - +18.0 ps
     - +18.0 ps
   * - top setup at SS, ``shift`` and ``capture``
     - positive
     - +4,968.7 ps
     - +4,968.7 ps
   * - slice setup and hold
     - positive
     - +12.2, +7.4 ps
     - +12.2, +7.4 ps (the same layout)
   * - flat ``func`` setup SS, hold FF
     - positive
     - +12.0, +7.7 ps
     - +12.0, +7.7 ps
   * - flat ``shift``/``capture`` hold SS, FF
     - positive
     - +17.0, +7.7 ps
     - +17.0, +7.7 ps
   * - insertion, pin to any sink
     - 600 ps
     - 533.0 ps
     - 533.0 ps
   * - skew in a slice, across the block
     - 80 ps, 100 ps
     - 11.9, 92.4 ps
     - 11.9, 92.4 ps
   * - trunk arrivals at the slice pins, SS and FF
     - 20 ps
     - 5.8, 3.0 ps
     - 5.8, 3.0 ps
   * - regional gate enables, setup SS and hold FF
     - positive
     - 457.0 to 503.4 ps, 210.3 to 225.6 ps
     - the same
   * - gated idle against full load
     - 18%
     - 6.5% (10.989 against 168.420 mW)
     - 6.5% (10.989 against 168.420 mW)
   * - SLVT share
     - 28%
     - 7.47%
     - 7.47%
   * - static drop, top VDD and VSS
     - 2.0%
     - 1.64%, 1.62%
     - 1.64%, 1.62%
   * - block power at the workload
     - none (figure)
     - 237.64 mW
     - 237.64 mW (237.635)
   * - clock slew, top
     - 60 ps
     - 29.3 ps
     - 29.3 ps
   * - data slew, top, SS
     - 320 ps
     - within the limit (figure not recorded)
     - 287.9 ps at ``spare_update_5_ao22/B2``
   * - cells added, moved, resized, removed; nets rerouted
     - 0; 20
     - (release 1.3: 0; 52 of 200)
     - 0, 0, 0, 0; 7
   * - mutants and coverage, top
     - 85% and 70%, 90%
     - 27 of 30, 20 of 20; 99.6%, 99.7%
     - 27 of 30, 20 of 20; 99.6%, 99.7% (the changed line covered)
   * - benches, 1.0 ns (top 18 items, slice 8)
     - every item
     - pass, tap loop 12, 8.000 GBd
     - pass, tap loop 12, 8.000 GBd

The worst setup path of the top lost 0.2 ps and its endpoint is
``product[36][11]`` as before; no path through the change comes near it. The
reference registers of the per-corner constraint files are release 1.3's at
slow and fast; at typical the ``func`` ``dsp_clk`` reference moved to
``u_carrier_phase.rotate[1][0][14]`` and the test modes' ``scan_clk``
reference to ``u_symbol_output.symbol_data[82]``, the nearest registers to
a mean that moved by a fraction of a picosecond. The Liberty reset tables of
all three corners equal release 1.3's to 0.01 ps, and the LEF abstract is the
same file.

Rule deck
---------

The extra draws were fixed before the runs at release 1.3's seeds 5 and 11
(``make drc-seeds-1_4``), run in the development build folder from 03:55 to
05:04 UTC beside the release run, on a GDS equal to the release build's on
every layer. A window counts as an ECO window when it holds a used spare
cell or lies in the box of a rerouted net's wiring
(``reports/eco_objects.txt``).

.. list-table::
   :header-rows: 1

   * - draws
     - windows read
     - ECO windows read
     - judged markers
   * - default (the ``make signoff`` run)
     - 267
     - 29 of 29
     - 0
   * - default and seeds 5 and 11
     - 447 of 1,334
     - 29 of 29
     - 0

All three draws passed the rule deck (``drc`` 3 of 3 items in each run). The
count of windows came from ``scripts/drc_windows.py`` on the three run
folders, run by hand since the default draw lay in the release build folder.

What is still open
------------------

- The ``ID`` revision stays 2, as the Mindoro-EQ specification gives for a
  release whose specified function is unchanged, so software cannot tell a
  release 1.4 device from a release 1.3 device.
- The Mindoro-EQ specification says that both outputs adapt from window
  ``b+2`` on. When the Y load has a slot of its own because window ``b+1``
  is missing, the next window, ``b+1`` by count, updates all four arms in the
  RTL, the reference model and the bench model. The bench's gap check does
  not depend on it for its pointer and entries (Mindoro-EQ verification,
  Checks not made).
- The new net ``eco_y_load`` carries the top's worst slew at SS, 287.9 ps of
  the 320 ps limit (see Routing and masks).
- The extra mutant draws of the top (seeds 2 and 3, ``--only mutants``, run
  from 05:51 UTC beside the ``--release`` run) caught 30 and 29 of 30 and
  19 and 18 of 20, with the four survivors of release 1.3.1's draws
  (``eq_sample_fifo`` read enable; ``eq_window_builder`` column bit,
  ``eq_config`` ``cfg_rst`` on the request data, ``eq_tap_update``
  ``sum_valid`` reset). No test was added for them.
- Unchanged from release 1.3.1: the survivors without a port test, the
  ``CONTROL`` landing cycle pinned only against a ``COMMAND`` bit, the
  ``cfg_clk`` copy read only through a replay, ``scan_out`` tied low, views
  without via resistance, ``-ignore_clock_latency`` not carried by Liberty,
  the per-corner fast and typical constraint files not read by the read-back
  script, the shift reference picked with ``scan_en`` free, the joint-input
  timer setting in the layout stages, typical-only SRAM views, the top cell
  limit of 34,000 below the synthesized count, ECO legalization round 3
  never run, and the extraction gaps covered by margins.
