Top sign-off, first whole run
=============================

The top was taken through its planned clock trunk, routing and one ECO
round with the flow of commit 97d9e18 on the RTL of commit 464e9c0, and a
whole sign-off run was made on the ECO's layout (8 cores, about 45 minutes,
``build/signoff/mindoro_eq``). The slice's own run had given SIGNOFF PASS
on the same slice GDS just before.

.. list-table:: Flow stages (the router's extraction, SS)
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
   * - global route, before repair
     - -207.6 ps
     - -2,631 ps
     - -30.6 ps
   * - global route, after repair
     - -59.9 ps
     - -91.8 ps
     - +8.6 ps
   * - detailed route (0 violations)
     - -18.3 ps
     - -219.8 ps
     - +8.6 ps
   * - ECO round
     - -0.3 ps
     - -0.3 ps
     - +8.6 ps

In the sign-off run the functional mode meets setup and hold at SS, TT and
FF, and lock, design, bench, coverage, mutants (27 of 30, 20 of 20),
gatesim, size, structure, equiv, rtl, placement, grid, power, lvs, corners,
parasitics and macros pass. It fails these:

::

   FAIL  slack        30 of 36 items passed, 2093 s
           fail hold/shift/SS: -0.50992 ns (at least 0), u_sample_fifo.write_running
           to u_sample_fifo.u_write_running_sync.stage[0]; 39 of 20473 endpoints miss
           fail output_hold/shift/SS: -0.21725 ns (at least 0), ... to scan_out[10]
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 18 pins over; worst u_slice_3/window_data[95] 0.6612 ns
   FAIL  ir           0 of 2 items passed, 2444 s
           fail drop/VDD: 5.2937 % (at most 2), 33.3 mV at u_sample_fifo.g_bank[1]
   FAIL  crossings    2 of 3 items passed
           fail unlisted/func: 7904 crossings with no [[crossing]] entry

The shift-mode hold misses sit on the FIFO's synchronizer first stages,
where in shift both domains' trees carry ``scan_clk`` and arrive far apart.
The slew misses are long window-bus wires into the north pins of the slices.
The drop peaks at the west FIFO macros, fed from too few bumps. The
crossings were unlisted in this run's configuration and have been listed
since. Each stands in ``signoff/pending``.

The project's own checks on the same layouts: every slice register within
453 to 476 ps of the ``dsp_clk`` pin, 529.5 ps at the worst SRAM clock pin,
76.1 ps of skew across the block, trunk arrivals 6.1 ps apart at SS and
4.5 ps at FF, gate enable slacks of 436 to 489 ps, all twelve chains
shifting (30,204 flops). Flat timing across the hierarchy misses ``func``
setup at SS by 7.9 ps, which the top's run, timing the slices by their
Liberty views, does not see.
