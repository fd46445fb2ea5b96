Slice trial to routing
======================

The first full slice (``TAPS = 5``) was synthesized, floorplanned at 60%
utilization of its scan netlist, placed, given a clock tree and routed with
the flow of commit 6cdfff3, and the sign-off command was run on it without its
function group (``--only logic,timing,layout,decks``, 8 cores, about 11
minutes). Every layout, logic and timing check passed except ``power`` and
``ir``, which could not build the testbench: the slice is tested inside the
top's bench, and the slice configuration lacked the simulation models of the
top's two memories. The configuration now names them.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 28,883 (2,795 registers)
   * - placed cells after the tree and hold repair
     - 32,553
   * - die
     - 74.196 x 100.710 um
   * - utilization
     - 65.2%
   * - setup slack, SS / TT / FF
     - +11.4 / +78.2 / +94.7 ps
   * - hold slack, FF / TT / SS
     - +5.0 / +8.2 / +14.7 ps
   * - clock latency at SS, skew
     - 160.9 ps, 14.3 ps
   * - router violations, DRC markers judged
     - 0, 0

Lines from the report::

   PASS  slack        30 of 30 items passed, 179 s
   PASS  rtl          6 of 6 items passed, 492 s
           note: not a full proof: 48 of 8552 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 632 s
           note: the deck ran on 36 of the die's 88 windows; --seed draws others
   ERROR power        0 of 1 items passed, 147 s
           error run: the bench does not build: %Error-MODMISSING: ... 'fakeram_256x128'

The worst setup path runs from the window port register through the first
FIR stage (about 20 cells, ten of them full adders) and meets by 11 ps. The
inputs' budget was cut from 80% to 75% of the cycle in this run, because the
fast corner's hold buffers on the input port paths had cost 5 ps against the
80% budget. Not run: the function checks, power and drop.
