Slice sign-off, first whole run
===============================

The routed slice of the trial run was judged by a whole run of the sign-off
command (4 cores, 32 minutes) on the RTL of commit 464e9c0 with the
testbench as it stood in the working tree, which already carried new checks
for mutants. Verdict: SIGNOFF FAIL, 23 checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, routing, grid, lvs, drc
     - pass (no DRC marker outside the stock rules)
   * - slack, clocks, electrical, sdc, constrained, exceptions
     - pass; setup +11.4 ps, hold +5.0 ps, skew 14.3 ps
   * - equiv, rtl, structure, crossings, size
     - pass; 48 of 8,552 points of ``rtl`` rest on random cycles
   * - power, ir
     - pass; 15.3 mW on the workload, drop 0.08% (0.51 mV) against 1.0%
   * - coverage
     - pass; 98.2% of lines, 94.4% of branches
   * - bench, gatesim
     - fail: runs ``sleep`` and ``freeze`` of the working-tree bench
   * - mutants
     - not started: the baseline run ``sleep`` fails
   * - record
     - fail: ``runs/signoff.csv`` had no row yet

Lines from the report::

   FAIL  bench        12 of 14 items passed, 1533 s
           fail run/test=sleep: BENCH FAIL sleep: a wake from sleep takes 13 cycles
           more than a return during the drain, not 4
   PASS  power        3 of 3 items passed, 1703 s
   PASS  ir           2 of 2 items passed, 1873 s
   PASS  coverage     3 of 3 items passed, 1936 s

The two failing runs come from checks added to the bench after its last
commit. In the sleep run the bench expected the windows in flight at a
return during the drain to be lost, as they are in a full sleep, while the
specification leaves their use free; the freeze run's saturation check
disagreed with a harness of the tap update that matches
``sat_16(acc + STEP*S)`` on every edge. Both are settled in the bench, not
the design. The flow's own drop estimate (0.93% at an assumed 182 mW) was
far above the signed figure, because the measured workload power is 15.3 mW.
