Release 1.1 sign-off
====================

Release 1.1 adds the ``LOCK_LOSSES`` register (0x000A) and the revision in
``ID[15:8]`` (Mindoro-EQ interface description, Registers) to the top by a
functional ECO on the routed top of release 1.0. The slice does not change,
and the RTL, bench and layout scripts of release 1.0 stay as they were, so
``make`` still rebuilds release 1.0. The layout code of release 1.1 is commit
bb53888.

The run
-------

The release 1.0 layouts were built by ``make handoff-eq_slice
handoff-mindoro_eq`` from a fresh clone of 75c4c78 into an empty build
folder, from 04:01 to 04:08 UTC. The routed top came out the same file as
release 1.0's (``eco.def`` sha256 1d6812ea67fc).

A fresh clone of bb53888 then ran ``make signoff SIGNOFF_OPTIONS="--record
-j 8"`` in that build folder, from 05:58 to 07:56 UTC (118 minutes, beside
CI and rule-deck runs). The stage digests hash the contents of the inputs and
the commands, which 75c4c78 and bb53888 share, so every layout stage of
release 1.0 was reported up to date. The invocation signed off both levels
of release 1.0 and ran their target checks and read-back. It then built the
ECO from the patched RTL to GDS and views, and ran its sign-off, target checks
and read-back. ``signoff run signoff/mindoro_eq_1_1.toml --release -j 8``
followed in the same build folder.

.. list-table::
   :header-rows: 1

   * - run
     - ``eq_slice``
     - ``mindoro_eq`` (release 1.0)
     - ``mindoro_eq-1_1``
   * - sign-off command
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - target checks
     - pass
     - pass
     - pass
   * - read-back (func views, shift views)
     - 11 of 11
     - 11 of 11, 4 of 4
     - 11 of 11, 4 of 4
   * - ``--release``
     - not run
     - not run
     - SIGNOFF PASS, 31 checks

::

   SIGNOFF PASS eq_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mindoro_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  frozen       7 of 7 items passed, 385 s
           note: clock_tree: frozen.except allows 8 changes
   PASS  mutants      2 of 2 items passed, 1185 s
   PASS  drc          3 of 3 items passed, 2104 s
           note: the deck ran on 267 of the die's 1334 windows; --seed draws others
   SIGNOFF PASS mindoro_eq-1_1: 30 passed; not applicable: antenna, rebuilt, faults, record

   (--release, mindoro_eq-1_1, 07:58 to 08:36 UTC)
   PASS  frozen       7 of 7 items passed, 361 s
   PASS  mutants      2 of 2 items passed, 1148 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mindoro_eq-1_1: 31 passed; not applicable: antenna, rebuilt, faults

The sign-off configurations now hold a ``capture`` mode at both levels, so
release 1.0 was signed off again with it, and both levels still pass. The
figures of release 1.0 are those of its own release run (runs/release_1_0.rst).

.. list-table:: Figures of the sign-off runs
   :header-rows: 1

   * - figure
     - ``eq_slice``
     - ``mindoro_eq`` (release 1.0)
     - ``mindoro_eq-1_1``
   * - setup, SS
     - +11.4 ps
     - +20.1 ps
     - +23.7 ps
   * - hold, FF (every mode)
     - +5.0 ps
     - +6.9 ps
     - +6.9 ps
   * - capture, setup SS and hold FF
     - +1,840.8 ps, +5.0 ps
     - +4,943.9 ps, +6.9 ps
     - +4,942.8 ps, +6.9 ps
   * - static drop VDD, VSS
     - 0.083%, 0.076%
     - 1.68%, 1.66%
     - 1.68% (10.6 mV), 1.66% (10.4 mV)
   * - power at the workload
     - 17.99 mW
     - 248.12 mW
     - 248.14 mW
   * - cell area
     - 4,594.7 um2
     - 8,472.5 um2 (top cells)
     - 8,483.2 um2 (top cells)
   * - synthesized cells
     - 28,883
     - 35,202
     - 35,620
   * - mutants, all and control
     - 30 of 30, 6 of 6
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 99.6%, 99.7%
     - 99.6%, 99.7%

The three surviving mutants of the top are those of release 1.0 (Mindoro-EQ
verification, Mutants and coverage). Hold at FF stays at +6.9 ps, above the
ECO stage's 5 ps aim. The worst setup path of release 1.0 (``u_slice_2`` to
``u_carrier_phase.pair_sum[1][0][1][11]``) reads +24.2 ps in release 1.1,
because the clock at its endpoint arrives 4.1 ps later. Its leaf
(``clknet_leaf_52_trunk_top_out``) was not rerouted. The cause lies two levels
up, in coupling. The level-2 trunk net ``clknet_2_2_0_trunk_top_out`` feeds
both ``clkbuf_3_3__f_trunk_top_out``, the parent of leaf 52, and
``clkbuf_3_4__f_trunk_top_out``, the parent of the four leaves that took the
new flops. Its wire is the same in both releases (2,176.3 ohm in both SPEFs).
The ECO rerouted the scan-enable net ``net7894`` (driven by ``rebuffer7894``,
BUFx12), because the new flops' ``SE`` pins joined it, and the new route runs
beside the trunk net. In sign-off's SS extraction the coupling between the two
nets rose from 0.16 to 4.54 fF, and the trunk net's total from 25.1 to
27.2 fF, as the timing report reads at ``clkbuf_2_2_0_trunk_top_out/Y``. Its
slew rose from 38.4 to 40.7 ps, ``clkbuf_3_3__f_trunk_top_out`` took 65.6 ps
in place of 61.7 ps, and every leaf below it arrives about 4 ps later (leaf 52
at 1,434.3 against 1,430.2 ps in the setup report). This was read from the
SPEFs and SS setup reports of the release 1.0 and release 1.1 sign-off runs
in the build of the release 1.1 record. The worst setup path of release 1.1
is now one of the changed paths, below.

The ECO
-------

The change is specified in the Mindoro-EQ specification and interface
description. Its RTL and bench changes are ``eco/release_1_1.patch``, which
``make source-1_1`` applies to a copy of ``rtl/`` and ``tb/`` under the build
folder, and ``designs/mindoro_eq_1_1.json`` names that copy. The bench folds
the new checks into its ``history`` run. On the release 1.0 RTL it fails
in two runs:

::

   BENCH FAIL history: after the loss of lock: LOCK_LOSSES 00000000, model 1 (1 losses since reset)
   BENCH FAIL registers: ID: register 0000 reads 4d510005, expected 4d510105

A synthesis of the patched RTL redraws the cells of the whole top. In a trial,
6,934 register and port inputs had a cone of another structure than in the
release 1.0 netlist, and 7,193 when the synthesis was told to build as the
release 1.0 run did. The ECO therefore
copies only what is new, and adds the read entries as terms of their own:

* ``scripts/eco_patch.py`` copies the fan-in cones of the eight new
  ``lock_losses`` registers (the counter, its clear and saturation) gate by
  gate from the netlist of the patched RTL, down to registers and ports that
  the routed top has under the same names: 47 cells, 8 of them flops.
* The read entries come from ``eco/read_entry.sv``, synthesized alone
  (26 cells). The frozen read multiplexer gives 0 at 0x000A, which it does not
  decode, and in ``ID[8]``, so each entry is an OR term on the D input of the
  read data register ``u_config.ack_data[0..8]``. ``eco/release_1_1.json``
  binds the entries' ports to nets of the routed top.
* ``flow/mindoro_eq/eco_1_1.tcl`` places each new cell at the centre of the
  cells that it connects to and legalizes with every other cell held, by at
  most 20 um. It hangs the new flops on four ungated ``dsp_clk`` leaves of the
  configuration block (``clknet_leaf_68``, ``70``, ``71`` and ``72`` of the
  top's tree, two flops each, 6 to 18 um from the leaf buffer) and stitches
  them into top chain 9, in front of ``u_lock_detect.bad_run[2]``. The chain
  grows from 3,392 to 3,400 flops and keeps its polarity.
* The entries lengthen the read multiplexer's paths from the cfg_clk request
  registers by one gate, and take the early address into the read data
  registers in the test modes. Two entry gates move to SLVT, 11 buffers from
  the hold repair and 23 from padding the entries' inputs go on new nets
  only, and the changed paths read +29.2 ps setup and +10.5 ps hold on the
  stage's estimates.
* ``flow/mindoro_eq/eco_route.tcl`` reads the placed DEF, makes every other
  net special with its shapes as special wires, routes the changed nets on
  M2 to M7 and splices their wiring into the DEF. The router ended with no
  violation, and ``scripts/def_splice.py`` compared the 70,885 held nets with
  the input: none differs.

The targets were set in ``signoff/mindoro_eq_1_1.toml`` before the first
whole run. Sign-off's frozen check compared the routed top of release 1.1
with release 1.0's ``eco.def``:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.1
   * - cells added
     - at most 120
     - 107 (73 of the patch, 34 hold buffers)
   * - cells moved
     - none
     - 0
   * - cells resized
     - none
     - 0
   * - cells removed
     - none
     - 0
   * - nets rerouted
     - at most 320
     - 268
   * - ports, pins, pin order, outline, placement
     - kept
     - kept
   * - clock tree
     - kept, the eight counter flops added as sinks
     - kept, 8 changes, all of them the listed sinks

The ECO routed 295 nets: the new ones, the base nets whose pins changed, and
150 base nets whose wires on M1 or M2 crossed a site that a new cell took.
Four of those 150 are clock leaves, three of the ``cfg_clk`` tree and one of
the tap-update region's gated ``dsp_clk`` tree. A held wire over a new cell meets its pins and
blockages, and the router cannot move it: the first trial (below) left 23
violations on M2 there. Sign-off counts 268 rerouted nets, the base nets
among the 295.

Target checks of release 1.1
----------------------------

``make checks-1_1`` ran as part of ``make signoff`` on the release 1.1 layout,
with the patched bench for gated idle and the patched RTL for the four-state
reset check:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - ``func`` setup +5.7 ps at SS, hold +5.0 ps at FF; ``shift`` and
       ``capture`` hold +14.9 ps at SS, +5.0 ps at FF
   * - clock targets
     - insertion 540.1 ps; skew 15.5 ps in each slice and 85.0 ps across the
       block (29,162 registers); trunk arrivals 7.5 ps apart at SS and
       4.8 ps at FF; regional gate enables 385.6 to 477.1 ps (setup, SS) and
       220.8 to 249.7 ps (hold, FF)
   * - gated idle
     - 7.3% of full load (13.203 mW against 179.867 mW, macros left out)
   * - SLVT share
     - 10.87% of 325,676 cells
   * - scan
     - all 12 top chains shift (30,212 flops; chain 9 has 3,400) and all 8
       slice chains
   * - four-state reset
     - passes (64 items)
   * - read-back
     - 11 of 11 views, and the shift views 4 of 4

``doc/trunk_plan.rst`` was written from this layout by ``make trunk-plan
TOP_RESULTS=build/mindoro_eq_1_1 CHECKS=build/checks_1_1 LAYOUT_ID=bb53888``.
Its arrivals are those of release 1.0 but for the eight new registers.

Worst paths
-----------

``scripts/worst_paths.py`` printed these from the sign-off folders of this
run. The capture excerpts equal those of shift, because the kit's scan flop
keeps its checks on both inputs whatever ``scan_en`` holds.

.. list-table::
   :header-rows: 1

   * - level, mode
     - worst setup, SS
     - worst hold, FF
   * - ``eq_slice`` ``func``
     - +11.4 ps, ``carrier_data[1]`` to ``carrier_q[1]``: the 750 ps input
       delay, a long wire from ``input2841`` (71.6 ps) and a hold buffer
     - +5.0 ps, ``u_cma.digits_3[123]`` to ``u_cma.digits_3[121]/SI``: a
       scan hop of 25.6 ps against 17.4 ps of hold time and uncertainty
   * - ``eq_slice`` ``shift``, ``capture``
     - +1,840.8 ps, ``gradient_data[60]`` to its port, behind the 8 ns
       output delay
     - +5.0 ps, the same hop
   * - ``mindoro_eq-1_1`` ``func``
     - +23.7 ps, ``u_config.request_address[2]`` to
       ``u_config.ack_data[7]``: the 1 ns bound of the cfg_clk to dsp_clk
       crossing, 20 stages and 6 hold buffers (249.7 ps); largest stages
       ``_44553_`` 92.8 ps, ``_44555_`` 68.7 ps, ``_44560_`` 68.2 ps
     - +6.9 ps, ``u_tap_update.pair_sum[0][19][0]`` to
       ``u_tap_update.acc[25][13]/SI``: a scan hop of 23.1 ps against
       15.8 ps of hold time and uncertainty
   * - ``mindoro_eq-1_1`` ``shift``, ``capture``
     - +4,942.8 ps, ``cfg_in_last`` to ``u_config.request_data[8]``, behind
       the 4 ns input delay
     - +6.9 ps, the same hop

The paths of release 1.0, and the hold check that each of the 20 hold buffers
on its two named paths serves, are in runs/worst_paths_1_0.rst.

Rule deck
---------

Before the runs, the number of extra draws was fixed at four, at about an
hour each, beside the other runs. A seed draws the same windows on layouts
this alike, so the four seeds were those whose draws on release 1.0 had read
the most windows holding the ECO's cells and wires beyond the default draw:
5, 11, 9 and 8. On release 1.1, 266 of the 267 windows of seeds 5 and 11 and
of the default draw were those of release 1.0. They ran on the release 1.1 layout of the
development build, whose GDS has the same geometry as this run's (seeds 8
and 9 on the same DEF, compared in the layout viewer; seeds 5 and 11 on a
DEF that differed only in the escaping of the new flops' names).

.. list-table::
   :header-rows: 1

   * - draws
     - windows read
     - ECO windows read
     - judged markers
   * - default (this run)
     - 267
     - 92 of 113
     - 0
   * - default and seeds 5, 11, 9, 8
     - 539 of 1,334
     - 107 of 113
     - 0

A window counts as an ECO window when it holds a new cell or lies in the box
of a rerouted net's wiring. Every window with a new cell was read. The six that
were not checked lie only in the boxes of three long rerouted nets
(``net17125``, ``net15940``, ``_10162_``, ``net19895``):

::

   (147.6, 263.4) to (157.5, 273.2) um    net17125
   (167.3, 263.4) to (177.2, 273.2) um    net17125
   (177.2, 263.4) to (187.0, 273.2) um    net17125
   (314.9, 263.4) to (324.8, 273.2) um    net15940, _10162_, net19895
   (354.3, 263.4) to (364.2, 273.2) um    net19895
   (364.2, 263.4) to (374.0, 273.2) um    net19895

Trials of the ECO
-----------------

Four trials on a development build led to the committed script. Their
figures are the stage's own, after routing and extraction.

.. list-table::
   :header-rows: 1

   * - trial
     - outcome
     - change that followed
   * - 1
     - 23 router violations on M2 (shorts and end-of-line spacing), between
       held wires and the new flops' pins
     - held nets whose M1 or M2 wires cross a new cell are rerouted, and the
       new cells take a site of padding on each side
   * - 2
     - routed clean; setup -31.6 ps into ``ack_data[8]``, through three hold
       buffers that the hold repair put after the entry, on the frozen
       multiplexer's long path
     - the D nets of the read data registers are held, and hold delay goes
       on the entries' own inputs
   * - 3
     - setup -9.3 ps into ``ack_data[7]``; the repair cannot size the entry,
       since it starts from the block's worst endpoints, all of them held
     - entry gates under 30 ps of setup slack move to SLVT
   * - 4
     - setup +5.8 ps and hold +7.2 ps, as the base; sign-off's parasitics,
       power and drop checks then found 22 nets without parasitics
     - the new flops' names take escaped brackets, as the base's do (bb53888)

What was not checked
--------------------

* Six windows of the rule deck that hold only rerouted wires (above).
* The SRAM views are typical only, so power, drop and the slack of paths
  through a macro are estimates.
* The release 1.1 bench cannot tell the specified order from a design where
  both ``release_history`` and ``clear_status`` beat a loss in the same cycle
  (Mindoro-EQ verification).
* The ECO script's escape to neighbour moves in legalization was not needed,
  and so has still not run on a layout.
