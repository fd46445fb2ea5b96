Runs
====

Each row is a run that reached a stage worth recording, with the commit whose
files it was built from. Slack is at SS with the specification's uncertainty
and 5% derates; hold is the worst of every corner. The records beside this
page give the cause and the outcome of each run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - `eq_slice trial <eq_slice_trial.rst>`_
     - ``eq_slice``
     - 6cdfff3
     - routed, sign-off without function checks
     - +11.4
     - 0
     - +5.0
     - 0
     - 0
     - 4,594.7
   * - `mindoro_eq placement <mindoro_eq_placement.rst>`_
     - ``mindoro_eq``
     - 7fb9b99
     - placed, ideal clocks
     - +11.3
     - 0
     - -97 (before the tree)
     - not routed
     - not run
     - 8,187 (top cells)
   * - `eq_slice sign-off 1 <eq_slice_signoff_1.rst>`_
     - ``eq_slice``
     - 464e9c0 and working-tree bench
     - whole sign-off run
     - +11.4
     - 0
     - +5.0
     - 0
     - 0
     - 4,594.7
   * - `mindoro_eq sign-off 1 <mindoro_eq_signoff_1.rst>`_
     - ``mindoro_eq``
     - 97d9e18 (flow), 464e9c0 (RTL)
     - routed, ECO, whole sign-off run
     - -0.3 (flow), met in sign-off
     - -0.3 (flow)
     - -510 (shift), +8.6 (func, flow)
     - 0
     - 0 router violations
     - top cells and slices
   * - `mindoro_eq channels <mindoro_eq_channels.rst>`_
     - ``mindoro_eq``
     - 97d9e18 (flow as committed)
     - global route, overflow
     - +12.9 (placement)
     - 0
     - not repaired
     - 8% of the die, 153% at worst
     - not routed
     - not counted
   * - `mindoro_eq clock pins <mindoro_eq_clock_pins.rst>`_
     - ``mindoro_eq``
     - 97d9e18 (flow as committed)
     - global route; detailed route refused (no access to four slice clk pins)
     - -38.5
     - -38.5
     - +5.4
     - 0
     - not routed
     - not counted
   * - `mindoro_eq route <mindoro_eq_route.rst>`_
     - ``mindoro_eq``
     - 97d9e18 (flow as committed)
     - routed, ECO, GDS; sign-off slack, electrical, clocks
     - +2.1 (sign-off), -0.3 (flow)
     - 0 (sign-off), -0.3 (flow)
     - +4.2 (sign-off, FF)
     - 0
     - 0
     - 7,863.2 (top cells, taps and fill aside)
   * - `eq_slice sign-off 2 <mindoro_eq_signoff_2.rst>`_
     - ``eq_slice``
     - db3ebf3
     - rebuilt from a clean build folder, whole sign-off run, SIGNOFF PASS
     - +11.4
     - 0
     - +5.0
     - 0
     - 0
     - 4,594.7
   * - `mindoro_eq sign-off 2 <mindoro_eq_signoff_2.rst>`_
     - ``mindoro_eq``
     - 89b0664
     - routed, ECO, GDS, whole sign-off run, SIGNOFF OPEN (static drop)
     - +9.0
     - 0
     - +1.3 (FF, both modes)
     - 0
     - 0 (router and deck)
     - 8,048.8 (top cells)
   * - `mindoro_eq grid trial <mindoro_eq_signoff_2.rst>`_
     - ``mindoro_eq``
     - 89b0664 with 2.0 um M9 and denser SRAM M5 straps
     - routed; ECO stopped (DPL-0036); sign-off drop check only
     - -17.6 (flow, routed)
     - -299.7 (flow, routed)
     - +2.9 (flow)
     - 0
     - not run
     - not counted
   * - `mindoro_eq third grid <mindoro_eq_ir.rst>`_
     - ``mindoro_eq``
     - 168ac24
     - routed, ECO, GDS; sign-off ir, slack, electrical, routing, clocks
     - +9.3 (sign-off), +6.1 (flow)
     - 0
     - +7.0 (FF, both modes)
     - 0
     - 0 router violations, deck not run
     - not counted
   * - `release 1.0 first build, slice <release_1_0.rst>`_
     - ``eq_slice``
     - 1e95843
     - clean build folder, whole sign-off run, SIGNOFF PASS; ``--release``
       failed (control mutants by its own bench)
     - +11.4
     - 0
     - +5.0
     - 0
     - 0
     - 4,594.7
   * - `release 1.0 first build, top <release_1_0.rst>`_
     - ``mindoro_eq``
     - b10849f
     - same build folder, top rebuilt from the floorplan, whole sign-off run,
       SIGNOFF PASS
     - +20.1
     - 0
     - +6.9 (FF, both modes)
     - 0
     - 0 (267 of 1,334 windows)
     - 8,472.5 (top cells)
   * - `release 1.0, slice <release_1_0.rst>`_
     - ``eq_slice``
     - dbedb75
     - ``make signoff`` from a clean clone and an empty build folder,
       SIGNOFF PASS; ``--release`` SIGNOFF PASS
     - +11.4
     - 0
     - +5.0
     - 0
     - 0 (all 88 windows over nine draws)
     - 4,594.7
   * - `release 1.0, top <release_1_0.rst>`_
     - ``mindoro_eq``
     - dbedb75
     - the same invocation, SIGNOFF PASS; ``--release`` SIGNOFF PASS
     - +20.1
     - 0
     - +6.9 (FF, both modes)
     - 0
     - 0 (770 of 1,334 windows over eleven draws)
     - 8,472.5 (top cells)
   * - `release 1.1 ECO trials 1 to 4 <release_1_1.rst>`_
     - ``mindoro_eq-1_1``
     - ad6bf16 and working tree
     - development build, ECO routed with held wires; trial 4 whole
       sign-off run: parasitics, power and drop failed on unescaped names
     - -31.6, -9.3, +5.8 (flow, trials 2 to 4); +23.7 (sign-off, trial 4)
     - -52.1, -9.3, 0 (flow)
     - +7.2 (flow), +6.9 (sign-off, FF)
     - 0 (23 router violations in trial 1)
     - 0 (default draw and seeds 5, 11)
     - 8,483.2 (top cells)
   * - `release 1.1, slice and release 1.0 top <release_1_1.rst>`_
     - ``eq_slice``, ``mindoro_eq``
     - bb53888
     - ``make signoff`` in a build folder that started empty, with the
       capture mode; SIGNOFF PASS at both
     - +11.4, +20.1
     - 0
     - +5.0, +6.9 (FF, every mode)
     - 0
     - 0, 0
     - 4,594.7, 8,472.5
   * - `release 1.1, top <release_1_1.rst>`_
     - ``mindoro_eq-1_1``
     - bb53888
     - the same invocation, ECO from the patched RTL to GDS, SIGNOFF PASS;
       ``--release`` SIGNOFF PASS
     - +23.7
     - 0
     - +6.9 (FF, every mode)
     - 0
     - 0 (539 of 1,334 windows over five draws, 107 of the 113 ECO windows)
     - 8,483.2 (top cells)
   * - `release 1.2 candidate, slice <candidate_1_2.rst>`_
     - ``eq_slice``
     - b2cdbee
     - built with calibrated estimates, delay-cell hold repair, spares and
       the recovery stage; whole sign-off run passes every check but the
       record comparison with release 1.1
     - +12.2
     - 0
     - +7.4 (FF, every mode)
     - 0
     - 0 (default draw, 36 of 88 windows)
     - 4,546.9 (with spares)
   * - `release 1.2 candidate, top <candidate_1_2.rst>`_
     - ``mindoro_eq``
     - b2cdbee, then the slew repair
     - built with the same changes, the built ``adc_clk`` tree and the
       crossing balance; sign-off of timing, power, placement and crossings
     - +34.4
     - 0
     - +7.0 (FF, every mode)
     - 0
     - not run
     - 7,303.4 (top cells, with spares)
   * - `release 1.2 second build, top <candidate_1_2.rst>`_
     - ``mindoro_eq``
     - 2c43826 (the same routed DEF as the release)
     - no hold margin at global route, hold repaired only where missed on
       extracted wires, the measured gaps padded; sign-off of timing, power
       and placement
     - +28.4
     - 0
     - +5.9 (FF, every mode)
     - 0
     - not run
     - 7,003.5 (top cells, with spares)
   * - `release 1.2 <release_1_2.rst>`_
     - ``eq_slice``, ``mindoro_eq``
     - 2c43826
     - ``make signoff`` with ``--record`` from a clean clone into an empty
       build folder, SIGNOFF PASS at both levels; ``--release`` SIGNOFF PASS
       at both
     - +12.2, +28.4
     - 0
     - +7.4, +5.9 (FF, every mode)
     - 0
     - 0, 0 (76 of 88 and 556 of 1,334 windows over five draws)
     - 4,546.9, 7,003.5
   * - `release 1.3 <release_1_3.rst>`_
     - ``eq_slice``, ``mindoro_eq`` release 1.3
     - 5e72b6e
     - ``make signoff`` with ``--record`` from a clean clone into an empty
       build folder: the release 1.2 top rebuilt byte for byte, the
       metal-only ECO on it, SIGNOFF PASS for the slice and the 1.3 top;
       ``--release`` SIGNOFF PASS at both
     - +12.2, +28.4
     - 0
     - +7.4, +5.9 (FF, every mode)
     - 0
     - 0, 0 (447 of 1,334 top windows over three draws, 35 of the 40 ECO windows)
     - 4,546.9, 7,003.5
   * - `release 1.3.1 <release_1_3_1.rst>`_
     - ``eq_slice``, ``mindoro_eq`` release 1.3
     - 0d0d6f3
     - ``make signoff`` with ``--record`` from a clean clone into an empty
       build folder, with the folded RTL and the bench of both grades: the
       release 1.3 layout rebuilt byte for byte, SIGNOFF PASS for the slice
       and the 1.3 top; ``--release`` SIGNOFF PASS at both
     - +12.2, +28.4
     - 0
     - +7.4, +5.9 (FF, every mode)
     - 0
     - 0, 0 (the default draw only; the GDS is release 1.3's)
     - 4,546.9, 7,003.5
   * - `release 1.4 <release_1_4.rst>`_
     - ``eq_slice``, ``mindoro_eq`` release 1.4
     - 3e75577 (06d0c13 for the second ECO plan)
     - ``make signoff`` with ``--record`` from a clean clone into an empty
       build folder: the release 1.2 and 1.3 tops rebuilt byte for byte, the
       metal-only ECO on the 1.3 top, SIGNOFF PASS for the slice and the 1.4
       top; ``--release`` SIGNOFF PASS at both. Two earlier plans of the ECO failed
       the mask check (M6, M7) and lost 106 ps through ``_16561_``
     - +12.2, +28.2
     - 0
     - +7.4, +5.9 (FF, every mode)
     - 0
     - 0, 0 (447 of 1,334 top windows over three draws, 29 of the 29 ECO windows)
     - 4,546.9, 7,003.5
