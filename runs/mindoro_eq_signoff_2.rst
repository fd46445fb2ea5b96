Top sign-off, second whole run
==============================

Both levels were rebuilt from a clean build folder with the flow of commit
db3ebf3 and the RTL of commit 464e9c0. The slice's whole sign-off run gave
SIGNOFF PASS again with the same figures as its first (setup +11.4 ps, hold
+5.0 ps, 15.3 mW). On the top, runs of the sign-off command limited to some
checks found the causes of the open items of the first run, and the fixes of
commits 6ac4d26, bc84c41 and 89b0664 followed. A whole sign-off run was then
made on the result.

Shift-mode hold
---------------

The first run on the rebuilt top read these misses (``--only slack``)::

   fail hold/shift/SS: -0.056021 ns, cfg_rst_n to u_cfg_reset_sync.u_sync.stage[0]
        10 of 20473 endpoints miss
   fail hold/shift/FF: -0.064543 ns, u_sample_fifo.write_running
        to u_sample_fifo.u_write_running_sync.stage[0]; 22 of 20473 endpoints miss

The scan clock tree of the clock stage had already cut the first run's
-510 ps to -64 ps. It removes the chain of small repeaters that placement had
put on ``scan_clk``, feeds the three root muxes from buffers beside the
``dsp_clk`` feeder, and delays the ``adc_clk`` and ``cfg_clk`` branches until
their registers arrive with the ungated ``dsp_clk`` ones in shift (333.8 and
328.2 ps against 332.0 ps). The rest were paths that only shift times: the
reset inputs and the synchronizer first stages, whose functional hold checks
are false paths. The flow had repaired hold in the functional mode alone. The
clock, route and ECO stages now load the shift mode beside the functional one
(one scene a corner in each mode), so hold repair pads these paths while it
keeps functional setup.

Slew
----

Of the 15 pins over the slew limit, nine were on the inverted ``scan_mode``
net, which drives the select pins of the three root muxes and some gates
across the die. ``scan_mode`` is held by case analysis in both modes, so the
repair took the net for a constant and left it alone, while sign-off still
judges its slew. The route stage now buffers each group of that net's loads
that lies more than 30 um from its driver (six buffers). The other six were
slice input pins that the repair had left just under its own limit; it now
keeps a 10% slew margin.

Grid
----

The first whole run had 4,275 markers of V6.S.1-2-3. The wide via rule between
M6 and M7 places its 288 nm cuts 34 nm apart, and the deck asks for 45 nm. The
via stacks now take square cuts at 0.114 um. A run of the deck that was stopped
before its end had read every window of the new layout and found no V6 marker.

The drop analysis of the placed top stopped on four cells without supply. The
grid leaves the M1 rails open in a 0.5 um column north of slices 6 and 7, and
placement had put the cells there. Each such gap (552 rows) is now a placement
blockage.

Static drop
-----------

The drop peaked at the FIFO macros on the west edge, 33.3 mV (5.28%) on VDD
and 35.6 mV (5.65%) on VSS. A map of the node voltages of that run in 30 um
squares showed the whole west strip at 26 to 36 mV, the strip beside it at 11
to 17 mV and the top's cells between the slices at 1 to 4 mV. The bump array
had 12 columns, and its outer columns stood 34 um in from the edges. It now
takes every column whose pad fits, 13, so that the outer columns stand over
the FIFO and history macros, and each strap under a pad takes five feed
points over the pad's height instead of one.

.. list-table:: Static drop (``--only ir``, workload power)
   :header-rows: 1

   * - bump plan
     - VDD
     - VSS
   * - 12 columns, one point a strap
     - 5.28% (33.3 mV)
     - 5.65% (35.6 mV)
   * - 13 columns, five points a strap
     - 3.07% (19.3 mV)
     - 3.38% (21.3 mV)

The drop is still over the top's 2.0%. The worst points are the FIFO macros,
whose current the analysis puts into their M4 pins at each macro's centre, and
they rank by their distance from the nearest bump of their rail (17 to 24 um).
The top's cells beside them read up to 12.6 mV, so about 7 mV lies between the
macros' pins and the mesh and the rest in the mesh's spread from the bumps.

A third grid was tried in a build folder of its own: M9 straps of 2.0 um
instead of 1.6 um, and SRAM M5 straps of 0.216 um at a 1.08 um pitch instead
of 0.12 um at 2.16 um. The sign-off command's drop check on its routed layout
(before the ECO) read 2.25% (14.2 mV) on VDD and 2.63% (16.6 mV) on VSS, with
the top's cells beside the macros at 11.1 mV. Its ECO stage stopped because
legalization found no site for one repair buffer (``DPL-0036``) among the held
cells, so that grid was not taken into the flow, and the committed flow
still builds the 3.07% and 3.38% layout. The remaining drop is mostly the
mesh's spread along the west edge, where each rail has a bump only every 70 um
in the outer column.

Whole run
---------

The whole run on the layout of commit 89b0664 (8 cores, 65 minutes,
``build/signoff/mindoro_eq``, figures written to ``runs/signoff.csv``) ended
with SIGNOFF OPEN: 28 checks passed, and the static drop is the one open item::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings     6 of 6 items passed
   PASS  exceptions    3 of 3 items passed
   PASS  routing       6 of 6 items passed
   PASS  drc           3 of 3 items passed
           note: the deck ran on 267 of the die's 1334 windows; --seed draws others
   PASS  mutants       2 of 2 items passed
   OPEN  ir            0 of 2 items passed
           fail drop/VDD: 3.0698 % (at most 2), 19.3 mV at u_sample_fifo.g_bank[1]
           fail drop/VSS: 3.3787 % (at most 2), 21.3 mV at u_sample_fifo.g_bank[0]
   SIGNOFF OPEN mindoro_eq (not signed off): 28 passed; open: ir

.. list-table:: Before and after (sign-off command)
   :header-rows: 1

   * - figure
     - first whole run (97d9e18)
     - this run (89b0664)
   * - setup, ``func`` SS
     - +2.1 ps
     - +9.0 ps
   * - hold, worst mode and corner
     - -510 ps (``shift`` SS)
     - +1.3 ps (FF)
   * - pins over the slew limit
     - 18
     - 0
   * - V6.S.1-2-3 markers
     - 4,275
     - 0 (in 267 windows)
   * - static drop, VDD and VSS
     - 5.3%, 5.7%
     - 3.07%, 3.38%
   * - port skew
     - 512 ps (``shift``, adc chain)
     - 103 ps
   * - block power at the workload
     - not recorded
     - 225.8 mW (slices at their own run's 15.33 mW)

Three mutants survive, as in the first run (27 of 30). They are the ones
that Mindoro-EQ verification, Mutants and coverage, explains as unobservable at the
ports. The drc check reads a sample of windows. A marker outside them would
not be seen.

Trunk plan
----------

The clock target check (``make check-clock-targets``) writes the trunk plan of
this layout. Arrivals are at the first cell behind each slice ``clk`` pin,
with the late derate. Enable slacks are those of each regional gate's
clock-gating check.

.. list-table::
   :header-rows: 1

   * - slice
     - arrival SS (ps)
     - arrival FF (ps)
   * - ``u_slice_0``
     - 295.9
     - 181.6
   * - ``u_slice_1``
     - 299.7
     - 183.5
   * - ``u_slice_2``
     - 293.0
     - 180.1
   * - ``u_slice_3``
     - 292.1
     - 179.4
   * - ``u_slice_4``
     - 290.4
     - 178.4
   * - ``u_slice_5``
     - 290.2
     - 178.0
   * - ``u_slice_6``
     - 293.6
     - 179.9
   * - ``u_slice_7``
     - 291.2
     - 178.5

.. list-table::
   :header-rows: 1

   * - region
     - enable setup slack, SS (ps)
     - enable hold slack, FF (ps)
   * - slice 0
     - 477.7
     - 208.6
   * - slice 1
     - 479.2
     - 208.7
   * - slice 2
     - 499.0
     - 202.9
   * - slice 3
     - 461.5
     - 215.1
   * - slice 4
     - 490.9
     - 210.6
   * - slice 5
     - 491.3
     - 210.5
   * - slice 6
     - 491.5
     - 209.9
   * - slice 7
     - 488.8
     - 211.7
   * - tap history
     - 501.2
     - 206.1
   * - tap update
     - 452.7
     - 222.5

Own checks
----------

``make checks`` on the same layouts (CHECK_NETLIST=final, the top's ECO
netlist) passed all 13 checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, ``func``
     - setup +9.3 ps at SS, hold +3.4 ps at FF
   * - flat timing, ``shift``
     - hold +14.9 ps at SS, +3.4 ps at FF
   * - insertion, pin to every sink
     - 529.9 ps at SS (limit 600 ps)
   * - skew within each slice
     - 15.5 ps (limit 80 ps)
   * - skew across the block
     - 75.6 ps over 29,154 registers (limit 100 ps)
   * - trunk arrivals at the slice clk pins
     - 9.5 ps apart at SS, 5.5 ps at FF (limit 20 ps)
   * - gated idle against full load
     - 7.2% (12.900 mW against 178.393 mW, limit 18%)
   * - SLVT share
     - 10.65% of 321,669 cells (limit 28%)
   * - scan shift
     - all 12 top chains and 8 slice chains, 30,204 flops
   * - four-state reset
     - every control output known after the resets
