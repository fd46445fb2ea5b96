Top detailed route: slice clock pins out of reach
=================================================

The first detailed route of the top stopped before it began:

::

   [WARNING DRT-0074] No access point for u_slice_1/clk (eq_slice).
   [ERROR DRT-0073] No access point for u_slice_0/clk (eq_slice). 4 pins have none
   (eq_slice/clk N: 4). 4 pins of blocks lie on no track of their layer ...

The slice's ``clk`` pin is a 70 by 32 nm M6 shape at its west edge. Its centre,
50.384 um above the slice's origin, fell between two of the top's M6 tracks in
both rows (a quarter and a half pitch off), because the row pitch of 110.16 um is
no multiple of the 64 nm M6 pitch. The router could still reach the pins of
columns 2 and 3 with a via from M7, whose tracks cross the pin there at 16 and
32 nm from the slice edge, but not those of columns 0 and 1, where they cross at
0 or 48 nm and the via's M6 enclosure runs into the slice's obstruction. A top
M6 VDD strap also ran at the pin's height in every channel, ending between
0.4 and 2.6 um west of the pin, with its stacks above it.

Two changes were made. The floorplan moves each row of slices by up to half an
M6 pitch so that the clock pins lie on the nearest track (the rows are now at
15.104 and 125.248 um, 16 and 32 nm lower than before), and the power grid is
built with M5 to M8 barred in a 3 um box west of each pin, so the M6 strap now
ends 3 um short of it. Neither options of the router that allow vias inside pins
nor off-track wires reached the pins (tried on the saved global routes).

.. list-table::
   :header-rows: 1

   * - run
     - pins without access
     - router violations
   * - rows on the 2.16 um grid
     - 4 of 8 (slices 0 to 3)
     - not routed
   * - rows moved onto M6 tracks, grid kept clear
     - 0
     - 0

The routed trunk then matched its plan: the eight gate outputs are 84.1 to
85.0 um long, the pair-node nets 44.3 to 45.1 um and the lane nets 58.7 to
60.1 um (``report_net_routing`` on the trial route).
