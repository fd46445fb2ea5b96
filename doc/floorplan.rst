Mindoro-EQ floorplan
====================

Slice
-----

The slice is a hard partition that the top places eight times, in four columns
and two rows, all in orientation R0. Its outline follows from its own netlist:
the floorplan step sums the cell area of the synthesized slice with every flop
counted as the scan flop that replaces it, and makes the core large enough to
hold that area at 60% utilization. The step prints the figures on every run,
so you can see the outline move with the RTL until it is frozen.

Outline
~~~~~~~

The top holds the slices between its west region (65 um) and east region
(50 um), and between its north band (55 um) and south band (15 um), with
channels of 10 um. At the trial estimate of a 425 by 265 um die this leaves
slices of about 68 by 93 um, so the slice keeps a height-to-width ratio of
93/68 = 1.37. Width and height are rounded up to whole sites (0.054 um) and
rows (0.27 um), and the die adds a margin of 1.08 um on every side for pin
access.

.. list-table:: Slice outline from the synthesized netlist of the current RTL
   :header-rows: 1

   * - quantity
     - value
   * - cells after synthesis
     - 28,883
   * - registers
     - 2,795
   * - cell area with scan flops
     - 4,256 um\ :sup:`2`
   * - core at 60% utilization
     - 72.036 x 98.550 um (365 rows of 1,334 sites)
   * - die
     - 74.196 x 100.710 um

These figures come from ``make floorplan-eq_slice`` on the slice RTL before
freeze, which writes them to ``build/eq_slice/floorplan.txt``. At freeze the
outline is taken from that netlist and joins the locked limits.

Pins
~~~~

Every data port is registered inside the slice, so the top's wires get 75% of
the cycle ahead of an input and 80% after an output (see the port budgets in
the constraints).

.. list-table::
   :header-rows: 1

   * - edge
     - layers
     - ports
   * - north
     - M3 and M5
     - ``window_valid``, ``window_data``, ``tap_data``, ``carrier_data``,
       ``radius``, ``gradient_valid``, ``gradient_data``, ``error_data``,
       ``fourth_valid``, ``fourth_data``
   * - south
     - M3 and M5
     - ``symbol_valid``, ``symbol_data``, ``rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``
   * - west
     - M6
     - ``clk``, at mid-height

The north edge carries 635 pins. On M5 alone, with two tracks between pins,
the edge offers about 730 places, which leaves little freedom to order the
pins by their logic, so the pins use M3 as well. Pins keep 2 um clear of the
die corners.

Routing and power
~~~~~~~~~~~~~~~~~

Signals route on M2 to M6, and the top crosses a slice only on M7. The power
grid ends on M6, whose straps are the slice's supply pins. The top reaches
them with via stacks from its M7 straps.

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps, VDD and VSS alternating
     - 0.216
     - 1.35
   * - M6
     - horizontal straps and block pins
     - 0.288
     - 2.7

The M5 pitch follows from the drop. The slice may lose 1.0% of the supply, and
the rest of the 3% belongs to the top. The routing step estimates the drop at
SS with every input toggling 0.2 times a cycle, which gives about 180 mW, and
with the grid fed along its M6 pins. With M5 and M6 straps every 5.4 um the
estimate was 3.7%; straps of 0.216 um every 1.35 um on M5 bring it to between
0.6% and 0.9% (``build/eq_slice/reports/route.ir.VDD.txt``). Sign-off measures
the drop again with the activity of the workload.

Tap cells (``TAPCELL_ASAP7_75t_R``) end every row and stand every 25 um along
it, so that no cell lies more than 30 um from a tap.

Scan
~~~~

After the floorplan every ``DFFHQNx1`` to ``DFFHQNx3`` becomes the
``SDFHx1`` to ``SDFHx3`` of the same threshold, under the same name. After the
first global placement the flops are cut into eight vertical bands of equal
count, one chain each, and each band is linked row by row in alternating
direction from ``scan_in[k]`` to ``scan_out[k]``. The chain links run from
``QN`` to ``SI``, so each chain inverts at every flop.

Spare cells
~~~~~~~~~~~

The slice of release 1.0 holds no spare cells, so a change to its logic after
masks needs new base layers. At the next rebuild of the layout the slice gets
the same groups of spare cells as the top (Top floorplan, Spare cells): two
each of ``NAND2x1``, ``NOR2x1``, ``INVx1`` and ``BUFx2``, one each of
``AO22x1``, ``OA22x2``, ``SDFHx1``, ``TIELOx1`` and ``TIEHIx1``, all
``_ASAP7_75t_R``, 13 cells and 1.31 um\ :sup:`2` a group. The layouts from
release 1.2 on carry them.

The slice is one region. Its 28,883 synthesized cells give 29 groups at one
group for every 1,000 cells, rounded up to 30 for an even grid of 5 across by
6 up over the 72.036 x 98.550 um core, at a pitch of 14.4 by 16.4 um. No point
of the core is then more than 15.4 um (Manhattan distance) from a group. The
grid is even because the slice's placement is. In release 1.0 each 18 by 20 um
window of the core holds between 1,186 and 1,893 of its 32,553 cells, and the
registers of the CMA error and gradient and of the butterfly FIR, which hold
82% of the cells, cover the core between them. The groups take 390 cells and
39.4 um\ :sup:`2`, 0.9% of the slice's 4,594.7 um\ :sup:`2` of cells.

The groups are placed, tied and kept as at the top. They go in after the
floorplan as FIXED cells named ``spare_slice_N_KIND``. Every input, the flop's
clock pin included, joins the group's ``TIELOx1``, the outputs stay open, and
``set_dont_touch`` keeps the cells and their tie nets once they are wired. The
flop stays on no clock net, so that the clock tree builder never takes it as a
sink, and the scan stitching skips the ``spare_*`` names. Since the top places
one slice master eight times, a fix that uses the slice's spares changes all
eight slices alike.
