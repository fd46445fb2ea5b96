Release 1.0 sign-off
====================

Both levels were built from a clean checkout into an empty build folder and
signed off there. The run started from commit 1e95843 with ``make signoff
SIGNOFF_OPTIONS="--record -j 8"``, which builds both levels to GDS and views,
runs the sign-off command on each, then the target checks and the read-back
of the views. It took 54 minutes to the end of the top's sign-off run.

First pass, commit 1e95843
--------------------------

::

   SIGNOFF PASS eq_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   FAIL  crossings    5 of 6 items passed
           fail reset/dsp_rst_n: cfg_rst_n to u_cfg_reset_sync.u_sync.stage[0]: stage 1 of 2
           (u_cfg_reset_sync.u_sync.stage[0]) must feed one flip-flop of its own clock and nothing
           else, and feeds scan_out[11], u_cfg_reset_sync.u_sync.stage[1]
   FAIL  drc          3 of 4 items passed
           fail rule/M7.W.2: 36 of 'Max. horizontal width of M7 : 640nm' at (412.96, 238.77) ...
   SIGNOFF FAIL mindoro_eq (not signed off): 27 passed; failed: crossings, drc

The slice passed and stays as built. Two faults of the top were fixed, and the
top was built again in the same build folder from its floorplan:

* The top's scan stitching is meant to keep a synchronizer's first stage off
  the end of a chain, but its name pattern missed the escaped brackets that
  the database keeps, and on this placement chain 11 ended on the
  ``cfg_rst_n`` synchronizer. The pattern now takes the escapes (1cfb355).
* The 0.8 um M7 straps over the SRAMs broke the deck's limit of 0.64 um for
  M7 across its direction. The partial sign-off run of the third grid had
  not run the deck. The straps are now 0.6 um at a pitch of 3.24 um
  (1f9c200). A pitch of 2.16 um was tried first and left one FIFO read net a
  650 ps detour (setup -115 ps after the ECO).
* After that rebuild the ECO left two endpoints from ``u_slice_7`` into the
  lock detector at -1.5 ps, since setup repair aimed at zero. It now aims at
  the flow's 5 ps margin (b10849f), and the ECO ended at +5.8 ps setup and
  +7.2 ps hold in the flow.

Top, commit b10849f
-------------------

The top's flow ran again from its floorplan in the same build folder
(8, 5 and 3 minutes for the three rebuilds), and its whole sign-off run
(``signoff run signoff/mindoro_eq.toml --record -j 8``, 39 minutes) ended::

   PASS  crossings    6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 267 of the die's 1334 windows; --seed draws others
   PASS  routing      6 of 6 items passed
   SIGNOFF PASS mindoro_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top, before and after (sign-off command)
   :header-rows: 1

   * - figure
     - second whole run, 89b0664
     - release 1.0, b10849f
   * - verdict
     - SIGNOFF OPEN (ir)
     - SIGNOFF PASS
   * - setup ``func``, SS
     - +9.0 ps
     - +20.1 ps
   * - hold, FF (both modes)
     - +1.3 ps
     - +6.9 ps
   * - hold, SS (both modes)
     - +20.6 ps
     - +17.2 ps
   * - static drop VDD, VSS
     - 3.07%, 3.38%
     - 1.68% (10.6 mV), 1.66% (10.4 mV)
   * - power at the workload
     - 225.8 mW
     - 226.8 mW
   * - cell area, top
     - 8,048.8 um2
     - 8,472.5 um2
   * - signal wire length
     - 1.109 m
     - 1.094 m
   * - mutants
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.6%, 99.7%
     - 99.6%, 99.7%

The slice's run of 1e95843 gave the same figures as its runs before (setup
+11.4 ps, hold +5.0 ps, 15.3 mW, coverage 100% and 100%, mutants 30 of 30
and 6 of 6). The three mutants that survive at the top are the ones that
Mindoro-EQ verification, Mutants and coverage, explains. The record check
compared nothing, because the run wrote its figures to ``runs/signoff.csv``.

Target checks and read-back
---------------------------

``make checks`` and ``make readback-eq_slice readback-mindoro_eq`` ran in the
same build folder on the release layouts (9 minutes). Every check passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - ``func`` setup +5.7 ps at SS, hold +5.0 ps at FF; ``shift`` hold
       +14.9 ps at SS, +5.0 ps at FF
   * - clock targets
     - insertion 540.1 ps, skew 15.5 ps in each slice and 85.0 ps across the
       block, trunk arrivals 7.5 ps apart at SS and 4.8 ps at FF
   * - gated idle
     - 7.3% of full load (13.188 of 179.847 mW, macros left out)
   * - SLVT share
     - 10.87% of 325,569 cells
   * - scan
     - all 12 top chains and all 8 slice chains shift
   * - four-state reset
     - passes
   * - read-back
     - 11 of 11 views at each level

``doc/trunk_plan.rst`` was written from this layout by ``make trunk-plan
LAYOUT_ID=b10849f``. The flat setup (+5.7 ps) is below sign-off's +20.1 ps,
because the flat check times the slices' own netlists and wires where
sign-off uses their timing views.

DRC windows
-----------

The drc check reads a random sample of each die's windows. Further runs with
``--seed`` (``signoff run ... --only drc --seed N``, each with its own
``--out``) drew other windows of the same layouts, and
``scripts/drc_windows.py`` counted the distinct windows over all runs:

.. list-table::
   :header-rows: 1

   * - level
     - runs
     - windows read
     - markers judged
   * - ``eq_slice``
     - the release run, an earlier whole run and seeds 2 to 8 (same DEF)
     - all 88
     - 0
   * - ``mindoro_eq``
     - the release run
     - 267 of 1,334
     - 0

The slice's seed runs read the working build folder's slice, whose DEF is the
same file as the release build's. The top's further draws were not run in the
time left; a run of one draw takes about 36 minutes on 8 cores.

Release bar
-----------

``signoff run signoff/eq_slice.toml --release -j 8`` on the same build
(commit 1e95843) ended::

   FAIL  mutants      1 of 2 items passed
           fail control: 66.667 % (at least 70), 4 of 6 caught (0 others proved equivalent)
           note: survivor 92 (control): rtl/slice/eq_slice.sv:45: reset_q stuck at 1
           note: survivor 94 (control): rtl/slice/eq_slice.sv:58: reset_q stuck at 1 as the condition of 'valid_q <= '0;'
   SIGNOFF FAIL eq_slice (not signed off): 27 passed; failed: mutants

At a release only the slice's own bench counts, and it did not look at the
outputs while the slice was in reset, so the windows in flight drained
unseen. Commit 1af5c70 adds that check. A later ``--only bench,mutants`` run
lists both mutants as caught by the slice's bench, but its note for the own
bench still reads 66.7% for the control group, which is not explained, and
the release run has not been repeated. The top's release run
(``--release``) was started on the build of b10849f and had passed every
check up to power when this record was written; its end is not recorded
here.

Not checked
-----------

* The drc windows that no run drew.
* The SRAMs have no layout and typical-only timing views, so their insides
  are not checked and every figure through them is an estimate.
* The slice's sign-off run was the one of the clean build at 1e95843; the
  fixes after it touched only the top's scripts, which the slice's stages do
  not read, so the slice was not run again.
