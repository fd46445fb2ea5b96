Top static drop, third grid
===========================

The top's second whole sign-off run (layout of commit 89b0664) left one item
open, the static drop: 3.07% on VDD and 3.38% on VSS at the FIFO macros on the
west edge, against the top's 2.0% share (12.6 mV). This record gives the cause
and the grid of commit 168ac24 that closes it.

Where the drop is
-----------------

``scripts/ir_map.py`` reads a sign-off run's node voltages and instance powers
and prints the worst drop in 10 um squares of the west strip. On the run of
89b0664 (excerpt, mV, the FIFO macros stand at x 12 to 21 um)::

   VDD   y \ x     0    10    20    30    40    50    60
          210   10.3  10.2   4.8   4.0   2.4   1.6   5.1
          200   12.0  17.7   5.5   4.7   2.5   1.4   1.6
          190   11.5  11.4   9.0   5.0   2.5   1.0   4.7
          180   11.4  11.3   5.7   4.8   2.5   1.2   2.6
          170   12.0  18.0   5.2   4.4   2.5   1.6   2.6
   VSS    80   11.6  11.6   8.0   5.4   2.3   0.7   0.5
           70   11.8  21.3   7.8   5.4   2.5   1.2   0.7
   worst nodes: VDD 19.34 mV u_sample_fifo.g_bank[1] (16.28, 111.12)
                VSS 21.29 mV u_sample_fifo.g_bank[0] (16.28, 78.72)
   worst standard cell: VDD 12.61 mV, VSS 12.77 mV, both at x < 11 um

The same run gives the power by region (workload, SS):

.. list-table::
   :header-rows: 1

   * - region
     - power (mW)
   * - eight slices (their own run)
     - 122.6
   * - six FIFO macros, Liberty at the workload
     - 33.8 (5.6 each)
   * - six FIFO macros, the specification's figure that sign-off adds
     - 18.0 (3.0 each)
   * - top cells in the west strip (x < 70 um), window builder and ADC
       capture included
     - 6.3
   * - other top cells
     - 20.5
   * - four history macros (Liberty; sign-off adds 6.0 each)
     - 0.7

So the drop analysis loads each FIFO macro with 8.6 mW, about 14 mA a rail,
and the six draw 51.6 of the west strip's 58 mW. Moving logic out of the strip
(the window registers, for example) could take at most 6 mW away, so it was not
tried.

Cause
-----

A FIFO macro's current leaves on 19 M4 strips 0.096 um wide, which the grid
reached through M5 straps of 0.12 um at 2.16 um. Those ran up to 3.2 um to the
top's M6 straps, and each M6 strap reached the mesh only through the via
stacks at the M9 crossings, two cuts across: five stacks a rail for each
macro. The top's cells beside the macros read 12.6 mV, the macros up to
21.3 mV, so this path took about 7 mV, a third of the drop. The rest is the
mesh's spread from the bumps, one a rail every 70 um along the column. The
VSS pads of that column also covered only two VSS M9 straps with their centres
against three VDD ones, which is why VSS read worse.

Grid trials
-----------

The variants were judged in scratch analyses, not part of the flow: the grid
was rebuilt on the placed top of 89b0664 and solved by OpenROAD's drop analysis
with the powers of that run's instance table (the SRAMs with the specification's
figure added), the layer resistances of the kit's RC file (M8 and M9 at M7's)
and the bump feed points. On two layouts this read within 0.1% of sign-off's
check: 3.15% and 3.48% for 89b0664 (sign-off 3.07% and 3.38%), 2.29% and 2.70%
for the earlier trial grid (sign-off 2.25% and 2.63%). The router's own drop
analysis was 0.3% optimistic on the trial grid, so it was not used to rank
them.

.. list-table:: Scratch analyses, worst drop VDD and VSS
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - 89b0664 (M9 1.6 um, SRAM M5 0.12 um at 2.16 um)
     - 3.15%
     - 3.48%
   * - M9 2.0 um, SRAM M5 0.216 um at 1.08 um (the earlier trial)
     - 2.29%
     - 2.70%
   * - that, with M6 to M9 stacks of any width over the SRAMs
     - 1.75%
     - 2.37%
   * - that, with M9 2.4 um
     - 1.27%
     - 2.15%
   * - M9 2.4 um, SRAM M5 straps and M7 straps of 0.8 um at 3.24 um over the
       SRAMs joining M6 to M8, feed on every covered strap
     - 1.47%
     - 1.45%
   * - as above without the M5 straps
     - 2.09%
     - 2.09%
   * - as above with M9 2.0 um (the grid taken)
     - 1.56%
     - 1.60%

The M7 straps over the SRAMs gave VSS the paths from M6 up to the mesh that
the stacks lacked, and the wide M5 straps shortened the way from the pins.
Wide stacks together with the M7 straps broke the grid round the history
macros (the analysis read 4.0% and 5.0% there), so the stacks stay at two cuts. M9 at 2.0 um was kept, as in the earlier trial, since
2.4 um gained 0.1% more. The bump plan is unchanged. A pad now feeds every
strap of its rail that it covers by 0.5 um or more (VSS feed points 620 to
700), which reflects the pad's via array over the covered part of the strap.

Result
------

The flow of commit 168ac24 was run from the floorplan in the working build
folder (11 minutes to the ECO), and the sign-off command's ir, slack,
electrical, routing and clocks checks on its routed layout
(``--only``, ``build/so/check1``, 34 minutes at ``-j 8``) read::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row mindoro_eq:ir: remove the row
   PASS  routing      6 of 6 items passed

The ir check's drop items passed, and the pending row was removed.

.. list-table:: Before and after (sign-off command)
   :header-rows: 1

   * - figure
     - 89b0664, whole run
     - 168ac24, ``--only``
   * - drop VDD
     - 3.07% (19.3 mV), FIFO macro 1
     - 1.58% (9.9 mV), FIFO macro 1
   * - drop VSS
     - 3.38% (21.3 mV), FIFO macro 0
     - 1.57% (9.9 mV), FIFO macro 5
   * - worst standard cell, VDD and VSS
     - 12.6 mV, 12.8 mV
     - 9.5 mV, 8.7 mV
   * - setup ``func`` SS, FF
     - +9.0 ps, +288.6 ps
     - +9.3 ps, +281.2 ps
   * - hold SS, FF (both modes)
     - +20.6 ps, +1.3 ps
     - +18.0 ps, +7.0 ps
   * - router violations
     - 0
     - 0
   * - signal wire length
     - 1.109 m
     - 1.128 m

The worst setup path is still ``adc_valid`` into the capture registers, whose
D pins share a chain of hold buffers with the ``adc_data`` inputs. After
detailed routing it read -18.3 ps in the flow, and the ECO stage took it to
+6.1 ps (commit bac10aa). The drc, power, LVS and function checks were not run
in this partial run; the clean sign-off run of the release covers them.

ECO stage
---------

The earlier trial's ECO stopped with ``DPL-0036`` because the stage removed
the fillers after it had held every placed cell, so held fillers took every
free site, and hold repair also reported no room (``RSZ-9913``). The stage now
removes the fillers first. A repair cell that still finds no site frees the
held logic cells in a window round it, which may move by a bounded distance,
and the moved cells' nets are routed again. Hold endpoints left under 5 ps with
setup to spare take a buffer, and the LVT trade on hold buffers runs to a
5 ps setup margin. The flow's own figures:

.. list-table:: ECO stage (router's extraction)
   :header-rows: 1

   * - layout
     - before the ECO, setup and hold
     - old stage
     - new stage
   * - 89b0664
     - +9.4 ps, +3.5 ps
     - +9.4 ps, +3.4 ps
     - +9.4 ps, +7.1 ps, legalized in the first round
   * - earlier trial grid
     - -17.6 ps, +2.9 ps
     - stopped, ``DPL-0036``
     - -5.3 ps, +7.0 ps, legalized in the first round
   * - 168ac24
     - -18.3 ps, +2.4 ps
     - not run
     - +6.1 ps, +7.2 ps, legalized in the first round

The bounded moves of neighbours were not needed on any of the three layouts,
so that part of the stage has not yet run on a real layout.
