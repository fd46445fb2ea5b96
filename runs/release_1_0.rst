Release 1.0 sign-off
====================

Release 1.0 is commit dbedb75. It was cloned afresh into an empty build
folder and built with ``make signoff SIGNOFF_OPTIONS="--record -j 8"``, which
takes both levels from their sources to GDS and views, runs the sign-off
command on each, then the project's target checks and the read-back of the
views. The whole invocation took 63 minutes on 15 cores. The release bar
(``signoff run signoff/NAME.toml --release -j 8``) then ran on each level in
the same build folder.

.. list-table::
   :header-rows: 1

   * - run
     - ``eq_slice``
     - ``mindoro_eq``
   * - ``make signoff``, sign-off command
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - ``make signoff``, target checks and read-back
     - pass
     - pass
   * - ``--release``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks

::

   SIGNOFF PASS eq_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed, 1653 s
           note: static, with ideal supplies: VDD at the 680 points of power.sources; VSS at the 700 points of power.sources
   PASS  drc          3 of 3 items passed, 2362 s
           note: the deck ran on 267 of the die's 1334 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS mindoro_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   (--release, eq_slice)
   PASS  mutants      2 of 2 items passed, 356 s
           note: control: the draw gave only 6 of 20 mutants that are not equivalent
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   (--release, mindoro_eq)
   PASS  mutants      2 of 2 items passed, 1222 s
           note: survivor 9 (all): rtl/top/eq_carrier_phase.sv:83: bit 41 of 'rotate[s-1]' stuck at 0 in 'state.z >= 0', ...
           note: survivor 13 (all): rtl/top/eq_window_builder.sv:78: u_window_builder.block_valid stuck at 1 as the condition of ...
           note: survivor 14 (all): rtl/common/eq_sync.sv:17: bit 1 of the value after 'stage <= '0;' inverted, ...
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mindoro_eq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs took 7 minutes for the slice and 39 minutes for the top.
Their record checks compared each level's figures with ``runs/signoff.csv``
as ``make signoff`` had just written it, and found them within 2%.

The routed top is the same file as the layout of the first build at b10849f
below (``eco.def`` sha256 1d6812ea67fc), and every figure of the layout, the
timing and the target checks came out the same. Only the slice's bench
changed, and with it the slice's power.

.. list-table:: Figures of the release runs
   :header-rows: 1

   * - figure
     - ``eq_slice``
     - ``mindoro_eq``
   * - setup, SS
     - +11.4 ps
     - +20.1 ps (``func``)
   * - hold, worst corner and mode
     - +5.0 ps
     - +6.9 ps (FF); +17.2 ps at SS
   * - static drop VDD, VSS
     - 0.083%, 0.076% (limit 1.0%)
     - 1.68% (10.6 mV), 1.66% (10.4 mV) at the FIFO macros (limit 2.0%)
   * - power at the workload
     - 17.99 mW (its own bench's workload)
     - 248.1 mW (each slice at 17.99 mW)
   * - cell area
     - 4,594.7 um2
     - 8,472.5 um2 (top cells)
   * - mutants, all and control
     - 30 of 30, 6 of 6 (own bench)
     - 27 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 100% (own bench)
     - 99.6%, 99.7%

The top's power rose from 226.8 mW to 248.1 mW because sign-off counts each
slice with the power of its own run, and the slice's run now takes its
activity from its own workload (17.99 mW, against 15.33 mW from the top-level
workload). The drop at the top did not move, since its worst points lie at
the FIFO macros on the west edge.

Target checks and read-back
---------------------------

``make checks`` and ``make readback-eq_slice readback-mindoro_eq`` ran as
part of ``make signoff``. Every check passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - ``func`` setup +5.7 ps at SS, hold +5.0 ps at FF; ``shift`` hold
       +14.9 ps at SS, +5.0 ps at FF
   * - clock targets
     - insertion 540.1 ps, skew 15.5 ps in each slice and 85.0 ps across the
       block, trunk arrivals 7.5 ps apart at SS and 4.8 ps at FF, regional
       gate enables 385.6 to 477.1 ps (setup, SS) and 220.8 to 249.7 ps
       (hold, FF)
   * - gated idle
     - 7.3% of full load (13.188 mW, macros left out)
   * - SLVT share
     - 10.87% of 325,569 cells
   * - scan
     - all 12 top chains (30,204 flops) and all 8 slice chains shift
   * - four-state reset
     - passes
   * - read-back
     - 11 of 11 views at each level

``doc/trunk_plan.rst`` was written from this layout by ``make trunk-plan
LAYOUT_ID=dbedb75``. The flat setup (+5.7 ps) is below sign-off's +20.1 ps,
because the flat check times the slices' own netlists and wires where
sign-off uses their timing views.

Release bar of the slice
------------------------

At a release only a level's own bench counts for mutants and coverage. The
slice was first tested where it stands, by the top-level bench, and its
release run on the first build (below) failed::

   FAIL  mutants      1 of 2 items passed
           fail control: 66.667 % (at least 70), 4 of 6 caught (0 others proved equivalent)
           note: survivor 92 (control): rtl/slice/eq_slice.sv:45: reset_q stuck at 1
           note: survivor 94 (control): rtl/slice/eq_slice.sv:58: reset_q stuck at 1 as the condition of 'valid_q <= '0;'

Both survivors leave stale valid bits in the slice's pipeline during a
reset. At the top's ports they never show: the internal ``dsp_clk`` reset
lasts longer than the pipeline, and the top takes a block only when all eight
slices are valid. Two attempts followed:

* A monitor of the slices' valid outputs in the top-level bench (d01c744)
  caught both, but sign-off's design check refuses a bench that reaches
  inside the design (``fail bench/inside: 72 places where the bench reaches
  inside the design``), and it was taken out again (2ba2637).
* The slice got a bench of its own (dbedb75), which compares every output
  word with the slice arithmetic of the specification. With it the slice's
  mutants are 30 of 30 and 6 of 6, and coverage 100% of lines and branches,
  all by that bench, and the release run passes.

First build, commits 1e95843 and b10849f
----------------------------------------

The first build of release 1.0 ran ``make signoff`` from a clean clone of
1e95843 on an earlier machine. The slice passed, and the top failed two
checks::

   FAIL  crossings    5 of 6 items passed
           fail reset/dsp_rst_n: cfg_rst_n to u_cfg_reset_sync.u_sync.stage[0]: stage 1 of 2
           (u_cfg_reset_sync.u_sync.stage[0]) must feed one flip-flop of its own clock and nothing
           else, and feeds scan_out[11], u_cfg_reset_sync.u_sync.stage[1]
   FAIL  drc          3 of 4 items passed
           fail rule/M7.W.2: 36 of 'Max. horizontal width of M7 : 640nm' at (412.96, 238.77) ...
   SIGNOFF FAIL mindoro_eq (not signed off): 27 passed; failed: crossings, drc

* The top's scan stitching keeps a synchronizer's first stage off the end of
  a chain, but its name pattern missed the escaped brackets that the
  database keeps, and chain 11 ended on the ``cfg_rst_n`` synchronizer. The
  pattern now takes the escapes (1cfb355).
* The 0.8 um M7 straps over the SRAMs broke the deck's limit of 0.64 um for
  M7 across its direction. They are now 0.6 um at a pitch of 3.24 um
  (1f9c200). A pitch of 2.16 um was tried first and left one FIFO read net a
  650 ps detour (setup -115 ps after the ECO).
* The ECO then left two endpoints from ``u_slice_7`` into the lock detector
  at -1.5 ps, since setup repair aimed at zero. It now aims at the flow's
  5 ps margin (b10849f).

The top was rebuilt from its floorplan in the same build folder, and its
whole run at b10849f gave SIGNOFF PASS with the layout that release 1.0
keeps:

.. list-table:: Top, before and after (sign-off command)
   :header-rows: 1

   * - figure
     - second whole run, 89b0664
     - b10849f and release 1.0
   * - verdict
     - SIGNOFF OPEN (ir)
     - SIGNOFF PASS
   * - setup ``func``, SS
     - +9.0 ps
     - +20.1 ps
   * - hold, FF (both modes)
     - +1.3 ps
     - +6.9 ps
   * - static drop VDD, VSS
     - 3.07%, 3.38%
     - 1.68%, 1.66%
   * - cell area, top
     - 8,048.8 um2
     - 8,472.5 um2
   * - signal wire length
     - 1.109 m
     - 1.094 m

DRC windows
-----------

The drc check reads a random sample of each die's windows. Further runs
with ``--seed`` (``signoff run ... --only drc --seed N``, each with its own
``--out``) drew other windows of the same layouts, and
``scripts/drc_windows.py`` counted the distinct windows over all runs. The
seed runs read a working build folder whose ``final.def`` and ``eco.def`` are
the same files as the release build's.

.. list-table::
   :header-rows: 1

   * - level
     - runs
     - windows read
     - markers judged
   * - ``eq_slice``
     - the release run (its ``--release`` run drew the same windows) and
       seeds 2 to 9
     - all 88
     - 0
   * - ``mindoro_eq``
     - the release run and its ``--release`` run (the same draw), seeds 2 to
       9, 11 and 12
     - 770 of 1,334
     - 0

Each draw of the top took 29 to 41 minutes on 4 to 6 cores beside other
runs. The draws overlap more than chance would give: the second added 92 new
windows, and the last four 28 to 37 each. The top's other 564 windows have
not been read.

Not checked
-----------

* The drc windows that no run drew.
* The SRAMs have no layout and typical-only timing views, so their insides
  are not checked and every figure through them is an estimate.
