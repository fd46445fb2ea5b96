Release 1.3 sign-off
====================

Release 1.3 changes the routed top of release 1.2 in metal alone. ``CONTROL``
gains bit 3, ``keep_snapshots``: while it is set, a loss of lock leaves
``STATUS.history_frozen`` as it is and the snapshots go on, and
``LOCK_LOSSES`` still counts every loss. ``ID[15:8]`` reads revision 2. The
function is the patch ``eco/release_1_3.patch`` on the release 1.2 RTL and
bench (Mindoro-EQ specification, Registers; Mindoro-EQ verification, Release
1.3 bench). Nineteen spare cells of the release 1.2 top take the change, every
cell stays where it is, and the slice is not touched. The layout code is
commit 5e72b6e; the records and documents after it change no layout input.

The run
-------

A fresh clone of 5e72b6e (``/work/release13``) ran ``make signoff
SIGNOFF_OPTIONS="--record -j 8"`` into a build folder that started empty.
From 23:19 to 00:33 UTC (74 minutes) it built the slice and
the release 1.2 top from RTL, found the routed top's sha256 to be release
1.2's, built the ECO and the synthesis of the patched RTL, compared the masks,
signed off the slice and the release 1.3 top, wrote ``runs/signoff.csv``
(committed as 2092f93), and ran the target checks, the drop-in check of
the abstracts, the spare inventory and the read-back of every hand-off view on
the release 1.3 top. ``signoff run --release -j 8`` followed on each level in
the same build folder, with the two rule-deck seeds beside it.

.. list-table::
   :header-rows: 1

   * - run
     - ``eq_slice``
     - ``mindoro_eq`` release 1.3
   * - sign-off command, with ``--record``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 30 checks
   * - target checks (``make checks-1_3``)
     - pass
     - pass
   * - drop-in check of the abstracts (``make check-pins-1_3``)
     - equal to release 1.2
     - equal to release 1.2
   * - read-back (functional views, shift views)
     - 11 of 11
     - 11 of 11, 4 of 4
   * - ``--release``
     - SIGNOFF PASS, 28 checks, record compared (16 of 16)
     - SIGNOFF PASS, 31 checks, record compared (21 of 21)

::

   SIGNOFF PASS eq_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mindoro_eq-1_3: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mindoro_eq-1_3: 31 passed; not applicable: antenna, rebuilt, faults
   figures: ... cell_area_um2=7003.5 wire_length_um=1.0726e+06 power_mw=237.64 period_ns=1
            setup_slack_ns=0.028358 hold_slack_ns=0.005865 timed_endpoints=62210

``make releases`` (``scripts/releases.mk`` of commit f40a659, which adds
release 1.2) rebuilt releases 1.0, 1.1 and 1.2 from their commits into an
empty build folder in 19 minutes: every routed DEF has its released sha256
(the 1.0 slice and top, the 1.1 top, the 1.2 slice and top) and every GDS
equals its released table layer by layer (37, 50, 50, 37 and 50 layers, 0
differ). The 1.2 build inside ``make signoff`` gave the same two DEFs again
(slice f50201c5a69e, top c8cd69deddd9).

Stage digests
~~~~~~~~~~~~~

The stage digests now hash the build folder's path and the checkout's as
placeholders (commit c3fa0ef). From an empty build folder, the release 1.2
levels came out with the released sha256, and a copy of that folder under
another name, and the same folder named by its absolute path, found all 20
stages of both levels up to date. The release build of 5e72b6e, which changed
the digest scheme, rebuilt the release 1.2 top byte for byte.
The plan and what was built
---------------------------

The change was planned on the routed netlist of release 1.2 before any script
ran. Each new function was placed on a net that already carries the signal it
needs, and the setup slack of every endpoint that takes a term was read on
sign-off's extraction of release 1.2 first (a timing session of the release
1.2 sign-off's ``SS.spef`` with the top's constraints; ``ack_data[2]`` read
+51.0 ps there against +51.5 ps in the sign-off run). The flops' outputs are
``QN`` only, so a register's true value is the net behind its output
inverter, and each new flop stores its value inverted so that its ``QN``
gives the true value.

.. list-table:: Endpoints that take a term, setup at SS on sign-off's extraction (ps)
   :header-rows: 1

   * - endpoint
     - term
     - release 1.2
     - release 1.3
   * - ``u_config.ack_data[3]``
     - read of ``CONTROL`` bit 3
     - +59.7
     - +59.4 (the term enters an input with +449.4 ps)
   * - ``u_config.ack_data[8]``
     - ``ID[8]`` masked on a read of ``ID``
     - +248.9
     - +155.1
   * - ``u_config.ack_data[9]``
     - ``ID[9]`` set on a read of ``ID``
     - +248.6
     - +109.7
   * - ``u_config.request_data[3]``
     - replay of bit 3 in sequence item 0
     - +1,552.7
     - +1,544.2
   * - ``u_tap_history.history_frozen``
     - a loss of lock freezes only with ``keep_snapshots`` clear
     - +614.0
     - +614.5

The first plan put the read term of bit 3 on the D pin of ``ack_data[3]``,
the endpoint of the top's worst ``cfg_clk`` to ``dsp_clk`` response path. The
flow's own timing of that build read -10.8 ps there, and a sign-off run of it
+13.9 ps, because the spare NAND2 stood 13 um from the flop. The term was
restructured: ``ack_data[3]`` keeps its own inverter, and the term masks the
``A2`` input of the AO32 ahead of it (``_44898_``), whose paths had 449.4 ps of
slack. A read of ``CONTROL`` forces that AO32's output low through the
masked input, so the inverted output loads a 1. Equivalence proved it
(``equiv`` of the sign-off run).

.. list-table:: Spare cells taken
   :header-rows: 1

   * - group
     - cell
     - function
     - inputs from, output to
   * - ``spare_update_11`` (280.6, 265.7)
     - ``flop``
     - ``dsp_clk`` copy of ``keep_snapshots``, stored inverted
     - ``clknet_leaf_95_trunk_top_out`` (ungated, 14.6 um from its buffer),
       scan from ``init_taps[276]`` (12.6 um)
   * -
     - ``nand2a``
     - written value with the reset: ``request_data[3]`` and not reset
     - ``_19136_`` (30.0 um), ``net4977`` (15.9 um)
   * -
     - ``oa22``
     - next state, inverted: hold or load, from the freeze bit's own load
       and hold nets
     - ``_40641_`` (15.1 um), ``_40640_`` (15.9 um)
   * -
     - ``invb``
     - the bit's complement for the OA22, and the scan hop to ``freeze``
       (chain polarity kept)
     - ``u_config.freeze/SI`` (15.2 um)
   * -
     - ``nor2b``
     - a loss of lock with ``keep_snapshots`` clear
     - ``lock_lost`` (15.0 um), to the AO32 of ``history_frozen`` (19.0 um)
   * - ``spare_update_12`` (312.0, 265.7)
     - ``flop``
     - ``cfg_clk`` register ``config_control[3]``, stored inverted
     - ``clknet_leaf_18__10149_`` (7.9 um from its buffer), scan from
       ``read_address[4]`` (14.3 um)
   * -
     - ``ao22``, ``inva``
     - next state: the loaded value or the register, by the load and hold
       nets of ``config_control[0]``
     - ``_28992_`` (10.7 um), ``_28993_`` (13.9 um)
   * -
     - ``invb``
     - scan hop to ``config_control[0]`` (chain polarity kept)
     - ``config_control[0]/SI`` (14.5 um)
   * -
     - ``nor2a``, ``nand2a``
     - a read of ``CONTROL`` landed with ``keep_snapshots`` set, inverted
     - ``_13654_`` (25.6 um), ``_13636_`` (24.5 um)
   * - ``spare_config_2`` (294.1, 274.6)
     - ``nor2a``, ``ao22``
     - the value loaded into ``config_control[3]``: ``cfg_in_data[3]`` on a
       write, ``ack_data[3]`` on the read-back, 0 in reset
     - ``_19046_`` (2.2 um), ``_10169_`` (1.9 um), ``net76`` (26.9 um),
       ``net18092`` (34.0 um), ``net8247`` (32.9 um)
   * -
     - ``nand2a``, ``nand2b``
     - bit 3 ORed into sequence item 0 of ``request_data[3]``
     - ``_12693_`` (17.4 um), ``_26436_`` (23.4 um), to the AO33 (22.9 um)
   * -
     - ``oa22``
     - the read term of bit 3 on the read multiplexer
     - ``_13831_`` (18.7 um), to ``_44898_/A2`` (15.6 um)
   * - ``spare_update_5`` (312.0, 243.5)
     - ``inva``
     - a read of ``ID`` landed, from the inverted net that sets the ``ID``
       constant bits
     - ``_14044_`` (18.1 um)
   * -
     - ``nor2a``
     - ``ID[8]`` masked
     - ``_14047_`` (22.5 um), to the AO32 of ``ack_data[8]`` (19.3 um)
   * -
     - ``oa22``
     - ``ID[9]`` ORed in, with its inputs paired (no tie cell)
     - ``_14055_`` (21.7 um), to the AO32 of ``ack_data[9]`` (20.4 um)

Distances are from the spare cell to the cell that drives its input, or to
the farthest cell that its output drives, x plus y between centres
(``reports/eco_plan.txt`` of the ECO's results).

Seven base cells changed nine input pins, and no output:

.. list-table:: Base pins rewired and the nets broken
   :header-rows: 1

   * - pin
     - was on
     - now on
   * - ``u_config.freeze$_DFFE_PP_/SI``
     - ``_01157_`` (``init_taps[276]``)
     - the scan inverter behind ``spare_update_11_flop``
   * - ``u_config.config_control[0]$_DFFE_PP_/SI``
     - ``_01892_`` (``read_address[4]``)
     - the scan inverter behind ``spare_update_12_flop``
   * - ``_68578_/B2`` (``history_frozen``)
     - ``_19697_`` (``lock_lost``)
     - ``lock_lost`` with ``keep_snapshots`` clear
   * - ``_44898_/A2`` (read multiplexer of ``ack_data[3]``)
     - ``_13831_``
     - ``_13831_`` masked by the read of bit 3
   * - ``_55755_/A3`` (``request_data[3]``)
     - ``_26437_``
     - sequence data with bit 3 in item 0
   * - ``_45114_/A2``, ``A3`` (``ack_data[8]``)
     - ``_14048_``
     - the read value masked on a read of ``ID``
   * - ``_45121_/A2``, ``A3`` (``ack_data[9]``)
     - ``_14055_``
     - the read value ORed with a read of ``ID``

The inverters ``_45113_`` and ``_55754_`` now drive nothing; they stay,
since no cell is removed. The two flops are the clock trees' only new sinks,
one on each leaf named above. Of the top's 37 spare groups, four gave 19 cells;
the rest stay tied. ``make spare-inventory-1_3`` lists what is left:

.. list-table:: Spare cells by region after the ECO
   :header-rows: 1

   * - region
     - groups
     - cells used
     - flops, AO22, OA22, NAND2, NOR2, INV, BUFx2 free
   * - ``update``
     - 14
     - 14 (groups 5, 11, 12)
     - 12, 13, 12, 26, 25, 24, 28
   * - ``config``
     - 5
     - 5 (group 2)
     - 5, 4, 4, 8, 9, 10, 10
   * - ``carrier``
     - 10
     - 0
     - 10, 10, 10, 20, 20, 20, 20
   * - ``ingress``
     - 5
     - 0
     - 5, 5, 5, 10, 10, 10, 10
   * - ``history``
     - 3
     - 0
     - 3, 3, 3, 6, 6, 6, 6

The table's figures come from one timing session for each release (sign-off's
``SS.spef`` of the release 1.2 run and of the release 1.3 development run,
whose routed DEF has the release's sha256, b1b6529912d6), loaded as the
sign-off run loads them. The release 1.3 sign-off run's own listing reads
``ack_data[9]`` at +119.4 ps and ``ack_data[8]`` at +164.6 ps.

Routing and masks
-----------------

The 52 changed nets (the new nets, the base nets that gained or lost a pin,
the four groups' tie nets and the two clock leaves) were unrouted and routed
again on M2 to M5, with every other net's wires held as special wire in a
scratch session and the new wiring spliced into the DEF; ``def_splice.py``
found the 55,688 held nets unchanged and the text outside the nets
identical. Fifty of the 52 take wiring (the outputs of ``_45113_`` and
``_55754_`` drive nothing now). The router ran in about 90 seconds with no
violation. Sign-off counts 52 nets rerouted.

Three base nets that the first plan tapped (the ``dsp_clk`` reset buffer
``net5247``, the ``cfg_clk`` reset ``_28171_`` and ``net7739`` of
``cfg_in_data[3]``) had wires on M6, which a reroute on M5 removes, and the
frozen check of a development run failed on M6 and V5 for them. The plan then
took the same signals from nets routed at most on M4: ``net4977`` (not reset,
with a NAND2 in place of a NOR2), ``_10169_`` (the gate that the ``cfg_clk``
reset's inverter follows) and ``net18092`` (the input's buffer ahead of
``rebuffer7739``).

``make masks-mindoro_eq_1_3`` compared the two GDS layer by layer, each via
placement counted on the layers the via draws: M1, V1, M2, V2, M3, V3, M4, V4
and M5 differ (9 of 50 layers), no other layer and no cell placement
(``instances``, 1,557,864 placements, the same). M1 differs only by the landing
pads of the new vias. The slice's GDS equals release 1.2's on all 37 layers.
The masks to recut are therefore M1 to M5 and V1 to V4, as the Mindoro-EQ
integration notes, Release 1.3 masks, list with the shape counts.

Scan hand-off
-------------

The scan check traced the release 1.3 netlist: chain 9 (``dsp_clk``, the
configuration's registers among others) has 3,397 flops, one more than in
release 1.2, and chain 11 (``cfg_clk``) 632, one more; both keep their
polarity (chain 9 the same as its input, chain 11 inverted), because each new
hop carries a spare inverter. The flops on chains are 30,214 of 30,489, the
other 275 being the tied spare flops (35 at the top, 30 in each slice). The
shift of every chain passed.

Targets, release 1.2 against release 1.3
----------------------------------------

Each figure has one bar, its limit. The release 1.2 figures are those of its
release record; the release 1.3 figures come from the sign-off runs and the
target checks of the ``make signoff`` above.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.2
     - release 1.3
   * - verdict, slice and top
     - SIGNOFF PASS
     - PASS, PASS
     - PASS, PASS
   * - top setup, SS, worst mode
     - positive
     - +28.4 ps
     - +28.4 ps (``u_tap_update.product[36][11]``)
   * - top hold at FF, ``func``, ``shift``, ``capture``
     - at least 5 ps
     - +5.9, +5.9, +5.9 ps
     - +5.9, +5.9, +5.9 ps
   * - top hold at SS, every mode
     - positive
     - +18.9 ps
     - +18.0 ps
   * - top setup at SS, ``shift`` and ``capture``
     - positive
     - +4,976.7 ps
     - +4,968.7 ps
   * - slice setup and hold
     - positive
     - +12.2, +7.4 ps
     - +12.2, +7.4 ps (the same layout)
   * - flat ``func`` setup SS, hold FF
     - positive
     - +12.0, +7.7 ps (the flat script as changed, run F2 of the 1.2 record)
     - +12.0, +7.7 ps
   * - flat ``shift``/``capture`` hold SS, FF
     - positive
     - +18.0, +7.7 ps (run F2)
     - +17.0, +7.7 ps
   * - flat timing on sign-off's extraction, ``func`` setup SS, every hold FF
     - positive
     - +18.1, +5.9 ps (run F2s)
     - +18.1, +5.9 ps
   * - insertion, pin to any sink
     - 600 ps
     - 533.0 ps
     - 533.0 ps
   * - skew in a slice, across the block
     - 80 ps, 100 ps
     - 11.9, 92.3 ps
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
     - 6.5% (10.985 against 168.420 mW)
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
     - 237.63 mW
     - 237.64 mW
   * - clock slew, top
     - Liberty and SDC
     - 27.1 ps
     - 29.3 ps
   * - ``make check-pins``, both levels
     - equal to release 1.2
     - equal
     - equal (681 and 679 pins, 0 missing, 0 new)
   * - read-back of the hand-off views
     - every view
     - 11 of 11 a level, 4 of 4 shift
     - 11 of 11 a level, 4 of 4 shift
   * - cells added, moved, resized, removed; nets rerouted
     - 0; 200
     - no ECO
     - 0, 0, 0, 0; 52
   * - mutants and coverage, top
     - 14 of 20 control, 90%
     - 27 of 30, 20 of 20; 99.6%, 99.7%
     - 27 of 30, 20 of 20; 99.6%, 99.7% (every new line covered)

Two setup or hold figures lose more than 2 ps. Top setup in ``shift`` and
``capture`` at SS loses 8.0 ps on ``cfg_in_valid`` to
``u_config.request_toggle``: the AND2 that drives ``_19046_``, the write
event, now also drives the spare NOR2 of ``spare_config_2`` (3.04 to 4.15 fF),
which costs 4.1 ps there and 2.6 ps in the next inverter, and the capture
register changed (``config_init_taps[115]`` on leaf 15 in place of
``config_snapshot_interval[15]`` on leaf 24). The slack is still 4,968.7 ps.
Flat ``shift``/``capture`` hold at SS loses 1.0 ps (18.0 to 17.0), within the
2 ps. The clock slew at the top rose by 2.2 ps, because the two leaves with a
new sink were routed again on M2 to M5; it is within its limit in both modes.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - path
     - figure
     - run
   * - worst setup through an ECO cell, ``func`` SS
     - +109.7 ps: ``request_address`` to ``u_config.ack_data[9]`` through
       ``spare_update_5_oa22`` (sign-off's own listing +119.4 ps)
     - timing session on sign-off's ``SS.spef``
   * - worst hold through an ECO cell, FF
     - +25.5 ps: ``u_config.read_address[4]`` to ``spare_update_12_flop/SI``
       in ``shift`` and ``capture`` (+29.2 ps for ``init_taps[276]`` to
       ``spare_update_11_flop/SI``)
     - top sign-off run, ``sta.tsv``
   * - worst setup of the top, SS
     - +28.4 ps, ``u_tap_update.pair_sum[1][36][1]`` to
       ``u_tap_update.product[36][11]``, as in release 1.2
     - top sign-off run
   * - worst hold of the top, FF
     - +5.9 ps, ``u_window_builder.column_data[601]`` to
       ``u_tap_update.tap_data_column[623]/SI``, as in release 1.2
     - top sign-off run
   * - the response path into ``ack_data[3]``
     - +59.9 ps (release 1.2: +60.3 ps)
     - top sign-off run

No new scan hop or crossing missed hold, so no spare buffer was needed.

Review findings
---------------

The five findings of the release 1.2 review are recorded in
``runs/release_1_2.rst`` (Review findings on the release 1.2 build): the
timer's joint-input model behind the 68 ps between flat and top timing, fixed
in the flat check's timer settings; the flat hold from ``cfg_rst_n``, a
reference register taken from a mean that included the slices', fixed in the
flat check; the top picture; and the hold-chain script's guards. On release
1.3, flat timing on sign-off's extraction (the flat script with both fixes,
the release 1.3 top's and the slice's sign-off parasitics) reads +5.9 ps of
hold at FF in every mode, ``cfg_rst_n`` among the inputs, and +18.1 ps of
``func`` setup at SS. The stage digests are in Stage digests above.

Rule deck
---------

Before the runs, the extra draws were fixed at two, seeds 5 and 11, at about
an hour each, side by side at three cores each (``make drc-seeds-1_3``). A
seed draws the same windows on layouts this alike, and on release 1.2 the
default draw with seeds 5 and 11 read 35 of the 40 windows that hold this
ECO's cells and wires, as many as any pair of the four seeds drawn there. A
window counts as an ECO window when it holds a used spare cell or lies in the
box of a rerouted net's wiring (``reports/eco_objects.txt``).

All three draws passed the rule deck with no judged marker (``drc`` 3 of 3
items in each run).

.. list-table::
   :header-rows: 1

   * - draws
     - windows read
     - ECO windows read
     - judged markers
   * - default (the ``make signoff`` run)
     - 267
     - 31 of 40
     - 0
   * - default and seeds 5 and 11
     - 447 of 1,334
     - 35 of 40
     - 0

The seeds took 53 minutes each, side by side (01:56 to 02:50), within the hour
set for them. Every window that holds a used spare cell was read. The five
that were not checked hold only rerouted wiring, four of them only the long
``_13654_`` (the inverted read-landed net that the read term of bit 3 taps)
and one also the tie net of ``spare_update_12``::

   (314.9, 263.4) to (324.8, 273.2) um    _13654_, spare_update_12_low
   (324.8, 253.7) to (334.6, 263.4) um    _13654_
   (334.6, 263.4) to (344.5, 273.2) um    _13654_
   (354.3, 263.4) to (364.2, 273.2) um    _13654_
   (364.2, 263.4) to (374.0, 273.2) um    _13654_

The slice's GDS is release 1.2's, layer by layer, so its draws of release 1.2
(76 of its 88 windows over five draws) stand for it; it was drawn again by
its default seed in this release's runs.

Run time and disk
-----------------

``make signoff`` took 74 minutes (23:19 to 00:33 UTC), with ``make releases``
running beside it from 23:17 to 23:36 and CI from 23:36 to 23:57. The first
``--release`` runs and the first two seeds, started at 00:34, stopped at 00:40
on a full disk (``OSError 28`` in the slice's ``gatesim``, ``mutants`` and
``drc`` and in both seeds; the top's run stopped as it began). Scratch build folders
of earlier sessions were deleted, and the ``--release`` runs and the seeds were
run again from 01:56 in the same build folder, whose ``make signoff`` results
had all been written before the disk filled. The slice's ``--release`` run took 8 minutes (01:56 to 02:04) and the top's 42 (02:04 to 02:46).

What is still open
------------------

- Flow fixes found in review wait for the next rebuild of the layout, so
  that the ECO starts from release 1.2 byte for byte: the layout stages still
  time gate inputs with the timer's joint-input model, whose effect on the
  release's area and hold buffers was not measured, and the top's hand-off
  constraints take their port-budget reference from an SRAM pin (5.3 ps more
  hold on the ``scan_clk`` inputs than sign-off gives).
- The patched bench cannot tell the landing cycle of a ``CONTROL`` write from
  the ports; the trials of the bit in the cycle of a loss are pinned to the
  cycle in which a ``COMMAND`` bit acts, so a design that shifted both alike
  would pass. A loss and ``release_history`` in the same cycle with
  ``keep_snapshots`` set is specified but not made by a test. The read-back
  after a ``cfg_clk`` reset is seen only through a later ``dsp_clk`` replay,
  and the history entries written after a kept loss are counted, not compared
  with the model (Mindoro-EQ verification, Release 1.3 bench).
- Extra mutant draws (seeds 2 and 3) on the patched RTL left six survivors in
  unchanged logic (``eq_clock_mux`` test clock, ``eq_sample_fifo`` read
  enable, ``eq_lock_detect`` threshold bit 8, ``eq_window_builder`` column
  data, ``eq_config`` ``cfg_rst`` on the request data, ``eq_tap_update``
  ``sum_valid`` reset); no test was added for them. The release draw leaves
  the three survivors of releases 1.0 to 1.2.
- The inverters ``_45113_`` and ``_55754_`` drive nothing after the ECO.
- The integration notes had listed chains 8 and 9 at 3,392 flops each, where
  the release 1.2 trace gives 3,396; the table now gives the release 1.3
  trace.
- Unchanged from release 1.2: typical-only SRAM views, three surviving top
  mutants, top Liberty views without pin-ended exceptions, the locked top
  cell limit of 34,000 below the synthesized 35,779 (34,942 for the patched
  RTL), ECO legalization round 3 never run, and the flow-to-sign-off
  extraction gaps on long wires covered by padding margins.
