Release 1.2 sign-off
====================

Release 1.2 rebuilds both levels from RTL with the release 1.1 function, to
recover hold buffers, area and power at their causes (runs/breakdown_1_1.rst)
and to carry the spare cells of both floorplan documents. Software sees no
change, so ``ID`` keeps revision 1. The layout code is commit 2c43826. The
records and documents after it change no layout input.

The run
-------

A fresh clone of 2c43826 (``/work/release12``) ran ``make signoff
SIGNOFF_OPTIONS="--record -j 8"`` into a build folder that started empty. In
69 minutes (18:17 to 19:26 UTC) it built both levels from RTL to GDS and
views, signed off each level, wrote ``runs/signoff.csv`` (committed as
085a3ff), and ran the target checks and the read-back of every hand-off view.
``signoff run --release -j 6`` followed on each level in the same build
folder, the slice in 11 minutes and the top in 50. Beside the top's run,
``make releases`` rebuilt releases 1.0 and 1.1 from their commits in 15
minutes.

.. list-table::
   :header-rows: 1

   * - run
     - ``eq_slice``
     - ``mindoro_eq``
   * - sign-off command, with ``--record``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - target checks (``make checks``)
     - pass
     - pass
   * - read-back (functional views, shift views)
     - 11 of 11
     - 11 of 11, 4 of 4
   * - ``--release``
     - SIGNOFF PASS, 28 checks, record within 2%
     - SIGNOFF PASS, 30 checks, record within 2%

::

   SIGNOFF PASS eq_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mindoro_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mindoro_eq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... cell_area_um2=7003.5 wire_length_um=1.072e+06 power_mw=237.63 period_ns=1
            setup_slack_ns=0.028358 hold_slack_ns=0.005866 timed_endpoints=62198

During the top's ``--release`` run, a make of a later target from another
checkout, with the build folder named by its absolute path, ran every layout
stage of the build folder again, because the stage digests hash the input
paths as well as their contents. The DEFs came out with the same sha256 and
the GDS of both levels equal layer by layer to an independent build of the
same commit, so the files that the run read did not change in content. A
build folder should always be named the same way.

The routed DEFs of both levels are byte for byte those of the candidate build
of the same code (runs/candidate_1_2.rst), so its partial sign-off runs and
flat timing apply to this layout too.

Targets, release 1.1 against release 1.2
----------------------------------------

Figures at SS with 5% OCV unless the row says otherwise. Release 1.1 figures
are those of runs/release_1_1.rst.

.. list-table::
   :header-rows: 1

   * - target (limit)
     - release 1.1
     - release 1.2
   * - slice setup, hold (1.0 GHz, 30 and 10 ps uncertainty)
     - +11.4 ps, +5.0 ps
     - +12.2 ps, +7.4 ps
   * - top setup, worst mode
     - +23.7 ps
     - +28.4 ps
   * - top hold at FF, ``func`` / ``shift`` / ``capture``
     - +6.9 / +6.9 / +6.9 ps
     - +5.9 / +5.9 / +5.9 ps
   * - flat timing, ``func`` setup at SS; hold at FF in every mode
     - +5.7 ps; +5.0 ps
     - +5.3 ps; +7.7, +5.4, +5.4 ps
   * - slew, capacitance, fanout
     - met
     - met
   * - insertion, pin to any sink (600 ps)
     - 540.1 ps
     - 533.0 ps
   * - skew within a slice (80 ps); across the block (100 ps)
     - 15.5 ps; 85.0 ps
     - 11.9 ps; 92.3 ps
   * - trunk arrivals at the slice ports (20 ps), SS and FF
     - 7.5 and 4.8 ps
     - 5.8 and 3.0 ps
   * - regional gate enables, setup at SS and hold at FF
     - 385.6 to 477.1 ps, 220.8 to 249.7 ps
     - 457.0 to 503.4 ps, 210.3 to 225.6 ps
   * - gated idle against full load (18%)
     - 7.3%
     - 6.5% (10.99 against 168.42 mW)
   * - SLVT share (28%)
     - 10.87% of 325,676 cells
     - 7.47% of 307,916 cells
   * - static drop, slice (1.0%); top (2.0%)
     - 0.083%; 1.68% VDD, 1.66% VSS
     - 0.065%; 1.64% VDD, 1.62% VSS
   * - mutants, slice (own bench) and top
     - 30 of 30, 6 of 6; 27 of 30, 20 of 20
     - the same
   * - coverage, lines and branches
     - slice 100%, 100%; top 99.6%, 99.7%
     - the same
   * - symbol rate, tap loop
     - 8.000 GBd, 12 cycles
     - the same
   * - scan chains that shift, flops on chains
     - 20 of 20, 30,212 at the top
     - 20 of 20, 30,212 at the top and 2,795 in each slice, with 277 and 30
       spare flops tied off the chains
   * - slice outline, pins, abstracts
     - 74.196 x 100.710 um
     - the same; ``make check-pins`` equal to release 1.1 at both levels

Aims of the recovery
--------------------

The aims were set in runs/breakdown_1_1.rst before the first rebuild. Every
aim is met.

.. list-table::
   :header-rows: 1

   * - aim
     - release 1.1
     - release 1.2
   * - top hold buffers, at most 8,000
     - 16,711
     - 4,068 (met at the second of three attempts, runs/candidate_1_2.rst)
   * - top standard-cell area with spares, at most 7,900 um2
     - 8,483.2 um2
     - 7,003.5 um2
   * - slice hold buffers, at most 701
     - 1,402
     - 643
   * - slice area with spares, at most 4,594.7 um2
     - 4,594.7 um2
     - 4,546.9 um2
   * - slice workload power, at most 17.6 mW
     - 17.99 mW
     - 17.23 mW
   * - block workload power, at most 243 mW
     - 248.1 mW
     - 237.6 mW

Breakdown of release 1.2
------------------------

``make breakdown`` on this build's sign-off runs splits power and area as
runs/breakdown_1_1.rst does. The classes add up to sign-off's totals, and the
hold-buffer types to the buffers of each DEF. Power in mW at the sign-off
power corner with the workload's activity.

.. list-table:: Top, release 1.1 against release 1.2
   :header-rows: 1

   * - class
     - cells 1.1
     - cells 1.2
     - area 1.1 (um2)
     - area 1.2 (um2)
     - power 1.1
     - power 1.2
   * - clock tree
     - 380
     - 494
     - 86.3
     - 84.5
     - 4.138
     - 3.862
   * - clock gates
     - 10
     - 10
     - 3.1
     - 3.1
     - 0.064
     - 0.065
   * - flops
     - 7,852
     - 7,889
     - 2,950.8
     - 2,913.9
     - 10.249
     - 9.964
   * - hold buffers
     - 16,711
     - 4,068
     - 1,449.2
     - 330.3
     - 3.073
     - 0.542
   * - port buffers
     - 661
     - 657
     - 49.2
     - 48.4
     - 0.288
     - 0.318
   * - other repair buffers
     - 12,216
     - 9,013
     - 1,084.5
     - 722.9
     - 5.083
     - 3.962
   * - other logic and ties
     - 27,422
     - 28,129
     - 2,860.1
     - 2,900.4
     - 4.884
     - 4.611
   * - standard cells
     - 65,234
     - 50,260
     - 8,483.2
     - 7,003.5
     - 27.779
     - 23.324
   * - with the slices and SRAMs
     - 
     - 
     - 
     - 
     - 248.141
     - 237.631

.. list-table:: Slice, release 1.1 against release 1.2
   :header-rows: 1

   * - class
     - cells 1.1
     - cells 1.2
     - area 1.1 (um2)
     - area 1.2 (um2)
     - power 1.1
     - power 1.2
   * - clock tree
     - 151
     - 83
     - 22.7
     - 19.3
     - 1.171
     - 1.137
   * - flops
     - 2,795
     - 2,825
     - 1,027.9
     - 1,037.5
     - 4.684
     - 4.671
   * - hold buffers
     - 1,402
     - 643
     - 124.9
     - 38.6
     - 0.132
     - 0.040
   * - port buffers
     - 677
     - 678
     - 60.9
     - 62.5
     - 0.278
     - 0.241
   * - other repair buffers
     - 1,644
     - 1,773
     - 121.1
     - 127.8
     - 2.378
     - 2.349
   * - other logic and ties
     - 25,884
     - 26,205
     - 3,237.3
     - 3,261.1
     - 9.344
     - 8.792
   * - total
     - 32,553
     - 32,207
     - 4,594.7
     - 4,546.9
     - 17.987
     - 17.231

The flops and logic of release 1.2 include the spare cells (30 groups of 13
cells in the slice, 37 at the top). The recovery stages moved cells to higher
threshold voltages at both levels: SLVT fell from 10.9% to 7.6% of the
slice's cells and to 6.8% of the top's.

Hold buffers by cause
---------------------

Needed buffers are the fewest in each endpoint's chain that keep 5 ps of hold
on sign-off's extraction in every mode and corner; the rest is over-padding
(runs/breakdown_1_1.rst gives the method).

.. list-table:: Top
   :header-rows: 1

   * - type
     - 1.1 needed
     - 1.1 over-padding
     - 1.2 needed
     - 1.2 over-padding
   * - ADC input
     - see runs/breakdown_1_1.rst
     - 
     - 843
     - 0
   * - scan hop
     - 
     - 
     - 820
     - 193
   * - crossing under ``scan_clk``
     - 
     - 
     - 588
     - 131
   * - functional
     - 
     - 
     - 519
     - 971
   * - no timed path
     - 
     - 
     - 0
     - 3
   * - total
     - 5,722
     - 10,989
     - 2,770
     - 1,298

The ADC inputs carry 843 hold buffers (release 1.1: 6,146), a median of 2 an
input, all needed. The ``adc_clk`` capture tree's insertion is 114.8 to
134.9 ps at SS and 66.7 to 87.3 ps at FF over the 385 capture flops. The
crossings under ``scan_clk`` need 588 of their 719; their 131 of over-padding
include the ECO's delay cells on the crossings into ``cfg_clk``, which the
breakdown counts against sign-off's 5 ps while the ECO pads to the measured
gap plus 1 ps.

.. list-table:: Slice
   :header-rows: 1

   * - type
     - 1.2 needed
     - 1.2 over-padding
   * - scan hop
     - 39
     - 144
   * - functional
     - 54
     - 405
   * - no timed path
     - 0
     - 1
   * - total (release 1.1: 799 and 603)
     - 93
     - 550

Worst paths
-----------

From ``scripts/worst_paths.py`` on this build's sign-off runs. ``shift`` and
``capture`` share their worst paths.

.. list-table::
   :header-rows: 1

   * - level and mode
     - worst setup at SS
     - worst hold at FF
   * - ``eq_slice`` ``func``
     - +12.2 ps, ``tap_data[185]`` to ``tap_q[185]`` behind the 750 ps input
       delay, through an input buffer and one hold cell (50.4 ps)
     - +7.4 ps, ``gradient_data[28]`` into the scan input of
       ``u_fir.output_part[0].packed_two_q[7]``, one stage
   * - ``eq_slice`` ``shift``, ``capture``
     - +1,828.0 ps, ``gradient_data[50]`` to its output port behind the
       8 ns output delay
     - +7.4 ps, the same scan hop
   * - ``mindoro_eq`` ``func``
     - +28.4 ps, ``u_tap_update.pair_sum[1][36][1]`` to
       ``product[36][11]``, 24 stages, full adders most of them
     - +5.9 ps, ``u_window_builder.column_data[601]`` into the scan input of
       ``u_tap_update.tap_data_column[623]``, capture clock 55.3 ps after the
       launch, one HB2 cell of 26.9 ps
   * - ``mindoro_eq`` ``shift``, ``capture``
     - +4,976.7 ps, ``cfg_in_valid`` to ``u_config.request_toggle`` behind the
       4 ns input delay
     - +5.9 ps, the same scan hop

Rule deck
---------

Before the runs, the extra draws were fixed at four at each level, seeds 5,
11, 9 and 8 (the extra draws of release 1.1),
with about 12 minutes a draw for the slice and 40 for the top, all on the
release GDS of this build. The top's draws took 55 to 58 minutes each at three
threads beside the sign-off runs, and the slice's 11 to 12 minutes. Every draw
passed with no judged marker (the ``--release`` runs draw the default windows
again).

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - windows read
   * - ``eq_slice``
     - default and seeds 5, 11, 9, 8
     - 76 of 88
   * - ``mindoro_eq``
     - default and seeds 5, 11, 9, 8
     - 556 of 1,334

Released layouts rebuilt
------------------------

``make releases`` ran from this checkout into the same build folder: the
routed DEFs of the slice and of the release 1.0 and 1.1 tops came out with
the sha256 of runs/releases/files.sha256, and their GDS equal layer by layer
to the references (37, 50 and 50 layers, none differs). The rebuild runs no
bench and no sign-off, so the locked bench is not read; each release commit
builds with its own ``tb/``.

Pictures
--------

runs/mindoro_eq.png and runs/eq_slice.png are drawn from this build's GDS by
``make pictures``.

What is open
------------

- The top's own timing and flat timing disagree on chains of full adders (68
  ps on one path of a set-aside build); the cause is not traced, and flat
  ``func`` setup is +5.3 ps.
- The gaps between the flow's extraction and sign-off's on long wires are
  covered by padding margins measured on this build (runs/candidate_1_2.rst),
  not removed at their cause.
- Round 3 of the ECO's neighbour moves has not run (round 2 has, on a trial
  load).
- Flat hold on sign-off's extraction from ``cfg_rst_n`` (-0.8 ps on the
  release 1.1 netlists) is not traced on release 1.2.
- Unchanged: typical-only SRAM views, three surviving top mutants, top
  Liberty views without pin-ended exceptions, and the locked top cell limit
  (34,000) under the synthesized 35,779.
