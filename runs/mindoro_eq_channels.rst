Top global route: buffers in the channels
=========================================

The first global routes of the top, after the trunk and the leaf trees were
built, overflowed. The placement had put 2,750 cells into the vertical channels
beside the slices and 1,688 into the middle channel, almost all of them repair
buffers (``load_slew``, ``max_length`` and ``rebuffer`` cells) on the port wires
of the south-row slices. Those wires cross the north-row slices on M7, where no
cell can stand, so the repair's buffers went to the nearest rows, which were in
the vertical channels. Each of them pulled its net off M7 into a 10 um channel
and back, and the channels ran out of horizontal tracks:

::

   [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill,
   up to 153% near (238.3, 220.0) um.
   [INFO GRT-1286] Routing has little room in the area from (143.6, 125.4) to
   (155.0, 225.2) um: 1055 nets must cross its edge ... Macros there: u_slice_0, u_slice_2.

The vertical channels then became hard placement blockages with their rows cut
out (``cut_rows_across`` in the floorplan), while the middle channel stayed a
soft blockage for the clock cluster and the trunk buffers. That alone did not
help: the repair still buffered the same nets, 5,307 buffers in 2,451 nets, and
legalization moved them up to 77 um to the west region and the middle channel.
The repair's log named the reason:

::

   [INFO RSZ-0037] Found 2554 long wires.
   [INFO RSZ-9972] Found 1265 net(s) into or over blocks that need sharper edges.

Both are crosstalk repairs of the place-and-route tool, which no limit of the
specification asks for. With them left out (the tool's own setting, in the
tools folder), the repair buffered only the 584 slew violations, with 1,411
buffers in 1,142 nets, and the tool's routability check passed, its tightest
place at 118% near (255.4, 228.0) um. The global route of the next run had no
overflow.

.. list-table::
   :header-rows: 1

   * - run
     - cells in the vertical channels
     - repair buffers at placement
     - placement WNS (ps)
     - global route
   * - soft channel blockages
     - 2,750
     - (not counted)
     - +12.9
     - overflow on 8% of the die, 153% at worst
   * - hard vertical channels, rows cut
     - 62
     - 5,307
     - -16.7
     - routed; -328 ps after repair, 2,790 hold ends
   * - and crosstalk repairs off
     - 53
     - 1,411
     - -0.3
     - routability check passes

The second run was stopped during hold repair at global route, since it was not
converging. Not checked here: the detailed route of these placements.
