Top floorplan
=============

The top of Mindoro-EQ is a 1.6:1 die built round a 4 by 2 array of hardened
slices. The SRAMs of the sample FIFO stand in a column on the west side, the
tap history in two pairs on the east side, and the top's own logic fills a
north band above the array. The PLL takes the southwest corner, and
``dsp_clk`` enters just east of it and climbs to a clock-control cluster at
the centre of the array. The scripts in ``flow/mindoro_eq`` find every object
by query and derive every size from the slice abstract, so a new slice outline
gives a new floorplan without edits.

Sizes
-----

The die follows from the slice outline. The floorplan script reads the width
``W`` and height ``H`` of the slice abstract and computes:

* column pitch ``W + 10 um`` and row pitch ``H + 10 um``, each rounded to the
  nearest grid step, 0.432 um in x (sites and M5 tracks) and 2.16 um in y
  (rows and M4 tracks), so the slice pins stay on the top's tracks and every
  channel lies between 8.9 and 11.1 um, under the specification's 12 um;
* a south band of 15 um (rounded up to 15.12 um) for the clock feeder and the
  symbol bus, and a north band of at least 55 um for the window bus, the tap
  loop and the configuration logic;
* the die height from the bands and the two rows, and the die width as 1.6
  times the height;
* a west region of at least 65 um (the 60 um keep-out and the lane of the
  column-0 clock branch) and an east region of at least 50 um (two macro
  widths and a pin channel), which share the width left over equally.

With the slice of the current slice run (74.196 x 100.710 um), ``make
place-mindoro_eq`` gives:

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
   * - die
     - 452.736 x 282.960 (1.600:1)
   * - slice pitch
     - 84.240 x 110.160
   * - channels between columns, between rows
     - 10.044, 9.450
   * - west region, east region
     - 70.416, 55.404
   * - south band, north band
     - 15.120, 56.970

Regions
-------

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - PLL keep-out, 60 x 60 um at the southwest corner
     - nothing: a placement blockage and routing blockages on M1 to M6; rows
       start 0.5 um east of it
   * - slices
     - ``u_slice_0`` to ``u_slice_7``, all R0; slice ``j`` in column ``j/2``
       and row ``j%2``, row 0 to the north
   * - channels
     - soft placement blockages: only the clock cluster, trunk buffers and
       repair buffers, with the south row's port wires dropping from M7
   * - south band
     - soft placement blockage: the ``dsp_clk`` feeder and the symbol bus
   * - north band
     - window bus, configuration, tap update, carrier phase, lock detector,
       broadcast registers (placed freely; the blockages keep them here)
   * - west region
     - ADC capture, six ``fakeregfile_64x64``, window builder
   * - east region
     - four ``fakeram_256x128``, symbol output registers

Macros
------

The six FIFO macros stand in one column 12.096 um from the west edge, from
64.8 um up at a pitch of 32.4 um, mirrored (MY) so their pins face east toward
the window builder. Macro ``i`` holds ``adc_data[64i+63:64i]``, and the macros
are stacked in that order, so each one sits beside its own 64 bus pins. The
order is read from the instance names.

The four history macros form two back-to-back pairs, stacked from the north
edge down in the east region. The west macro of a pair is R0 with its pins
toward the broadcast bus, its partner MY with its pins toward a 6.48 um channel
along the east edge. Every macro origin lies on the 0.432 x 2.16 um grid, and
rows keep 1.08 um from every macro.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - placement
   * - west
     - ``adc_data``, ``adc_valid``, ``adc_clk``, ``adc_rst_n``
     - M4
     - 64 bits beside each FIFO macro at 0.432 um; ``adc_clk`` between macros
       2 and 3 with ``adc_valid`` and ``adc_rst_n`` beside it
   * - east
     - ``symbol_data``, ``symbol_valid``
     - M4
     - below the history macros at 0.384 um, bit 0 lowest
   * - north
     - configuration port, ``cfg_clk``, ``cfg_rst_n``
     - M5
     - centred over column 1 at 0.48 um
   * - south
     - ``dsp_clk``, ``dsp_rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``,
       ``scan_in``
     - M5
     - from 61.5 um, just east of the keep-out, at 0.48 um
   * - south
     - ``scan_out``
     - M5
     - under column 3, where chains 0 to 7 leave slice 7

Routing layers
--------------

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the
supply mesh. The slices block M1 to M6, so the top crosses a slice only on M7,
vertically. The south row takes its north-edge ports on M7 over the north row
and drops into the middle channel.

Power grid
----------

The supplies are fed from a bump array on a 35 um pitch, centred on the die,
with VDD and VSS alternating like a checkerboard. The array takes every column
and row whose pad fits on the die, 13 columns by 8 rows, so the outer columns
stand over the FIFO macros in the west and the history macros in the east.
Each bump carries a 16 um pad on M9, and sign-off takes each M9 strap under a
pad as five feed points 3.5 um apart (``flow/mindoro_eq/ir.tcl`` writes them as
``power.sources``). With 12 columns the outer ones stood 34 um in from the
edges, and the drop at the FIFO macros was 5.3% on VDD and 5.7% on VSS.

The M6 to M7 cuts of the via stacks are square, at a pitch of 0.114 um. The
kit's wide via rule between these layers sets its long cuts 34 nm apart, and
the rule deck asks for 45 nm.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width, pitch per rail (um)
   * - M9
     - mesh, vertical; the pitch divides the column pitch and each channel
       holds one strap of each rail
     - 2.0, 6.48
   * - M8
     - mesh, horizontal; the pitch divides the row pitch and the middle
       channel holds one strap of each rail
     - 0.96, 6.48
   * - M7
     - via stacks, two cuts across; straps over the SRAMs only
     - 0.6, 3.24 over the SRAMs (the deck's M7.W.2 allows 0.64)
   * - M6
     - top straps, midway between the M8 straps; the slices' supply pins
     - 0.288, 6.48
   * - M5
     - top straps; wide straps over the SRAMs reach their M4 pins
     - 0.12, 5.4; 0.216, 1.08 over the SRAMs
   * - M1, M2
     - rails along the rows
     - 0.018

The mesh reaches M6 through via stacks at the M9 crossings. A stack cannot pass
an M8 strap, which is why the top's M6 straps run between them and the M8
straps stay under 1 um wide, where the spacing rule to the stack's M8 pad drops
from 1 um to 0.5 um. M8 is left out over the slices, whose M6 pins take the
stacks. Every stack is limited to two cuts across, so the top's M7 wires over
a slice lose about a fifth of their tracks.

Each FIFO macro draws about 8.6 mW in the drop analysis (its Liberty power at
the workload plus the specification's 3 mW), about 14 mA a rail, on 19 thin M4
strips. With only the stacks at the M9 crossings, the path from those pins to
the mesh took about half of the drop at the macros. Over every SRAM the grid
therefore has M5 straps of 0.216 um at 1.08 um, and M7 straps of 0.6 um at
3.24 um that join each M6 strap to each M8 strap they cross. No vertical
signal wire of the top needs M7 over the macros. The run record "Top static
drop, third grid" gives the analysis.

The static drop limit at the top is 2.0% of 0.63 V, 12.6 mV. ``make
ir-mindoro_eq`` estimates it on the placed top at SS with the top's own cells at
an activity of 0.2, 18.0 mW for each slice (its own sign-off run, since its
view carries no power), 8.6 mW for a FIFO macro and 6.2 mW for a history macro
(Liberty at the workload plus the specification's figure, as sign-off counts
them), M8 and M9 at M7's sheet resistance, and the clock drivers at 50 uW each,
since before the tree the whole clock load falls on them. On the placement of
release 1.0 it reads:

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - where
   * - VDD
     - 10.4 mV (1.64%)
     - clock-control cluster, centre of the array (history gate)
   * - VSS
     - 10.7 mV (1.70%)
     - clock-control cluster (gate of slice 3)

These figures are estimates: the cluster's clock drivers carry an assumed
power, the SRAM views are typical only, and the router's own drop analysis read
less than sign-off's where via arrays are dense (1.94% against 2.25% on an
earlier grid). Sign-off measures the drop again with the workload's power.

Clock trunk
-----------

``dsp_clk`` runs from its pin east along the south band and up over the
south-row slice of column 1 on M7 to the clock-control cluster, which sits in
the middle channel at the centre of the four clock lanes. The cluster holds the
root mux, the ten regional gates and their enable flops, fixed before global
placement: the gates of columns 0 and 1 west of the mux, those of columns 2 and
3 east of it, each enable flop on the outer side of its gate, and the tap-update
and history gates above and below the mux.

From each slice gate a branch follows the same H: along the middle channel to
the node between its column pair, on to its own lane half a channel west of the
slice, up or down to its row, and east into the slice's ``clk`` pin on M6.
Every branch has the same lengths and the same two buffers, at the pair node
and at the lane node. ``place-mindoro_eq`` writes the plan to
``build/mindoro_eq/reports/trunk_plan.txt``; on the current floorplan it reads:

.. list-table::
   :header-rows: 1

   * - segment
     - from
     - to
     - length (um)
   * - feeder
     - pin (61.5, 0)
     - buffer beside the pin (61.5, 3.0)
     - 3.0
   * - feeder
     - buffer (61.5, 3.0)
     - buffer (126.6, 7.6)
     - 69.7
   * - feeder
     - buffer (126.6, 7.6)
     - buffer (191.8, 7.6)
     - 65.1
   * - feeder
     - buffer (191.8, 7.6)
     - root mux (191.8, 120.6), over slice 3 on M7
     - 113.0
   * - branch
     - gate at the root
     - pair node (107.6 or 276.0, 120.6)
     - 84.2
   * - branch
     - pair node
     - lane node (65.4, 149.7, 233.9 or 318.2, 120.6)
     - 42.1
   * - branch
     - lane node
     - row middle (65.5 or 175.7)
     - 55.1
   * - branch
     - row middle
     - slice ``clk`` pin
     - 5.0

The root mux drives one buffer beside it, which drives the ten gates and the
ungated top tree. The trunk uses LVT cells: BUFx16f for the feeder, the root
and the branch buffers, the mux in its LVT version, and the gates as ICGx4.
``insert_trunk`` in ``flow/mindoro_eq/trunk.tcl`` puts these in at the planned
places; the clock-tree stage builds the rest of the trees round them.

A trial of ``insert_trunk`` on the placed top, with placement wire estimates
on M6 and M7 and the ungated registers moved off the root net, gave these
arrivals at the eight slice ``clk`` pins (early and late, derates included):

.. list-table::
   :header-rows: 1

   * - corner
     - arrival (ps)
     - spread over the eight pins (ps)
   * - SS
     - 283.3 to 333.5
     - 2.6
   * - FF
     - 182.6 to 215.0
     - 2.5

The mean at SS, about 308 ps, is 8 ps over the 300 ps that the specification's
insertion budget gives the top. With the slice's own mean insertion of 154 ps,
a slice register sees about 462 ps against the 600 ps limit. The top's own
registers must then arrive between about 360 and 560 ps to stay within the
100 ps skew.

Before the tree exists, placement offsets the slice ``clk`` pins by the slice's
own insertion (read from the slice run), so the ports between the levels are
timed and repaired as they will be once the trunk is balanced.

Placement
---------

``make place-mindoro_eq`` places the top at SS with 5% derates, the
specification's uncertainties and ideal clocks, stitches the scan chains by
location after a first global placement, and repairs timing. The current run
gives:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top cells, taps included
     - 8,187 um2, 14.2% of the area outside the slices, SRAMs and keep-out
   * - setup WNS, TNS
     - +11.3 ps, 0 ps
   * - worst path
     - ``u_slice_1`` fourth power into ``u_carrier_phase.pair_sum``, +11.3 ps
   * - chains
     - 8 and 9 of 3,392 flops (``dsp_clk``), 10 of 429 (``adc_clk``), 11 of
       631 (``cfg_clk``)

Hold is not repaired before the tree.

Floorplan check
---------------

``make check-floorplan-mindoro_eq`` holds the placed DEF to these targets and
prints one line per item:

* the die at 1.6:1 within 1%;
* the keep-out: a placement blockage and routing blockages on M1 to M6 over
  it, no instance and no supply or signal wire on M1 to M6 inside it;
* the eight slices present, R0, in their columns and rows, with channels of
  at most 12 um;
* six FIFO macros west of the array, above the keep-out, pins east; four
  history macros east of the array in two back-to-back pairs; all on the
  manufacturing grid, inside the die and apart;
* every pin placed, each group on its edge, the ADC pins above the keep-out,
  ``dsp_clk`` within 10 um east of the keep-out;
* the top's cells at most 70% of the area outside the macros and the keep-out;
* the routing layers: the limits' top layer M7, the flow's signal and clock
  layers up to M7, pins and signal wires on M7 or below, the mesh on M8 and
  M9, and no top signal wire below M7 over a slice.

It ends with ``N passed, N failed`` and exits 1 on any failure.

Spare cells
-----------

The layout of release 1.0 holds no spare cells at either level, so a change
to its logic after masks needs new base layers. At the next rebuild of the
layout each region of the top gets groups of spare cells, which a later fix can
wire up by changing metal and vias alone. The layouts from release 1.2 on
carry them. The layout takes the regions below as boxes in microns
(``flow/mindoro_eq/spares.tcl``), each the 5th to 95th percentile of its
registers' positions in release 1.0. The ADC capture registers lie west of
the FIFO column, so the ingress box reaches there, and the configuration row
keeps to the north edge, clear of the tap update's upper row. Each group's
tie-low net is ``spare_REGION_N_low``, since a net and an instance may not
share a name in the netlist.

Every group holds the same 13 cells, all RVT like most of the logic, and
takes 1.31 um\ :sup:`2`, about 4.9 um of row:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per group
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
   * - inverter, buffer
     - ``INVx1_ASAP7_75t_R``, ``BUFx2_ASAP7_75t_R``
     - 2 each
   * - AO22, OA22
     - ``AO22x1_ASAP7_75t_R``, ``OA22x2_ASAP7_75t_R``
     - 1 each
   * - scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
   * - tie cells
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each

The NAND2, NOR2 and inverter pairs make any small function, such as a missing
term or an inverted condition. The AO22 and OA22 take a two-way select or a
gated term in one cell, the buffers a slow wire or a hold miss, and the flop a
pipeline stage or a held bit. The sizes are x1 and x2, because the repair
steps do not use the weaker xp cells either.

A region gets one group for every 1,000 of its synthesized cells, rounded up
(the counts by unit are in the Mindoro-EQ specification, Planned size). The
groups of a region stand on an even grid over the rows where its registers lie
in the layout of release 1.0, commit dbedb75 (the 5th to 95th percentile of
their positions):

.. list-table::
   :header-rows: 1

   * - region
     - units
     - where
     - synthesized cells
     - groups
   * - FIFO and ingress
     - ADC capture, sample FIFO, window builder
     - west region between the FIFO column and the array (x 20 to 70 um,
       y 65 to 255 um), and the north band's west end (x 70 to 160 um)
     - 4,938
     - 5: four along the FIFO column, one in the band
   * - tap update
     - tap update
     - north band, x 140 to 360 um
     - 13,969
     - 14, in two rows of seven
   * - configuration
     - configuration
     - north band along the north edge, x 210 to 380 um
     - 4,675
     - 5, in one row
   * - carrier phase
     - carrier phase, lock detector
     - north band east of x 320 um, and the east region below and west of
       the history macros
     - 9,292
     - 10: four in the band, six in the east region
   * - history
     - tap history, symbol output
     - east region, in the 15 um strip west of the history macros and by the
       symbol output registers below them
     - 2,152
     - 3
   * - clock control
     - clock control, reset synchronizers
     - the cluster in the middle channel
     - 176
     - none

That gives 37 groups, 481 cells and 48.6 um\ :sup:`2`, 0.6% of the top's
8,472.5 um\ :sup:`2` of cells in release 1.0. On that layout half of the
7,797 registers outside the clock-control cluster lie within 14 um of a group
(Manhattan distance), 90% within 32 um and all within 79 um. A fix takes the
nearest free group, whichever region it belongs to. The clock-control cluster
gets none, because its cells are fixed with the trunk, and a change there
means a new trunk. The channels and the south band get none either, since
their soft blockages keep them for the trunk and the repair buffers. The
slices have groups of their own (Mindoro-EQ floorplan, Spare cells), which the
top cannot reach under the slices' M1 to M6 blockages.

The groups go in after the floorplan and before global placement, as FIXED
cells named ``spare_REGION_N_KIND``, so that placement works round them and
neither detailed placement nor the ECO stage's legalization moves them (the
ECO frees only cells that it locked itself). Fillers fill round them. Each
group is tied and kept as follows:

* Every input of the group, the flop's ``D``, ``SI``, ``SE`` and ``CLK``
  included, joins the output of its ``TIELOx1``. The ``TIEHIx1`` output stays
  open for a fix that needs a constant 1, and so do all other outputs.
* ``set_dont_touch`` goes on the spare cells and their tie nets once they are
  wired, or the repair steps size them or remove them as cells that drive
  nothing.
* The flop's clock pin stays on the tie net, on no clock net, so the clock
  tree builder never takes it for a sink. The builder may leave a clock net of
  ten registers or fewer without a tree, which sign-off fails, so spare flops
  never get a clock net of their own. A fix that uses a spare flop joins its
  ``CLK`` to the nearest leaf net of its clock.
* The scan stitching takes every ``SDFH`` cell, so it must skip the
  ``spare_*`` names. The spare flops stay out of the chains.

Since their inputs are constant and their outputs drive nothing, the groups
add no timed path. The equivalence check and sign-off have not yet read a
layout with spares, so the first rebuild with them must show that gates with
open outputs and flops outside the chains pass both.
