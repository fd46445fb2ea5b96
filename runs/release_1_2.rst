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

Review findings on the release 1.2 build
----------------------------------------

These four findings were read on the release 1.2 build as it stands: the
routed netlists, the flow's parasitics (``eco.spef``), the sign-off runs of
both levels with their own extraction, and the top's GDS. No layout was
changed. Every flat figure below comes from ``scripts/flat_timing.py`` or from
a timing session written for the comparison, run on that build, and each
figure names its run from this table.

.. list-table:: Runs
   :header-rows: 1
   :widths: 14 86

   * - run
     - what was run
   * - check
     - ``make checks`` of the release build (``flat_timing.log`` of that build)
   * - F0
     - ``flat_timing.py`` as released, on the flow's parasitics of both
       levels; it gave the figures of run check again to 0.1 ps
   * - F0s
     - the same on sign-off's extraction of both levels (``parasitics/SS.spef``
       and ``FF.spef`` of the two sign-off runs)
   * - F1, F1s
     - as F0 and F0s, with the timer's joint-input setting off (first fix
       alone)
   * - F2, F2s
     - as F1 and F1s, with the port budgets counted from the top's own
       registers as well (both fixes, the scripts as changed)
   * - T
     - the top's sign-off run (``signoff/mindoro_eq``, ``setup.rpt``,
       ``hold.rpt``, ``sta.tsv``)
   * - Tr
     - the top loaded from sign-off's inputs as its ``func`` SS session loads
       them, in sign-off's own timer; it gave T's worst setup (+28.358 ps) and
       T's slack of the endpoint below (+78.491 ps) exactly
   * - Tp, Tp0
     - the same inputs in the place-and-route tool's timer, with its
       joint-input setting at its default and off
   * - P
     - a flat session that reads the ``shift`` constraints and reports the
       reference pins of the port delays and their arrivals

Top against flat timing
~~~~~~~~~~~~~~~~~~~~~~~

The worst flat ``func`` setup path at SS (run F0, +5.3 ps) lies wholly in the
top: ``u_carrier_phase.vector[0][1][13]`` to ``u_carrier_phase.vector[1][1][11]/D``,
17 gates after the launch register and then a ripple of nine full adders, with
four inverters between them and an XOR after them. Every adder also takes one
shared operand bit (``net8275`` or ``net8276``, from ``rebuffer8275``) on its
``CI`` or ``A`` input. No slice pin is on it, so the top's run sees all of
it, and the slices' Liberty views do not enter. Run T reads this endpoint at +78.5 ps. Both runs use the same
library cells at SS on every stage, the same 1.05 late and 0.95 early derates
on cells and wires, and 30 ps of uncertainty.

.. list-table:: The path stage by stage, SS (ps)
   :header-rows: 1

   * - part
     - flat, F0
     - top, Tr (= T)
     - difference
   * - launch clock arrival at ``vector[0][1][13]/CLK``
     - 482.2
     - 484.5
     - -2.3
   * - the launch register, the 17 gates, the four inverters and the XOR
     - 546.9
     - 542.3
     - +4.6
   * - nine full-adder arcs to ``CON``
     - 370.5
     - 301.1
     - +69.4
   * - wires of the data path
     - 6.7
     - 6.8
     - -0.1
   * - data arrival
     - 1406.3
     - 1334.8
     - +71.6
   * - capture clock arrival at ``vector[1][1][11]/CLK``
     - 1414.3
     - 1415.2
     - -1.0
   * - clock reconvergence pessimism
     - 60.5
     - 61.7
     - -1.2
   * - library setup time
     - 33.2
     - 33.7
     - -0.5
   * - slack
     - +5.3
     - +78.5
     - -73.2

The full adders are where the two differ. At seven of the nine adders the
flat reading is 7.4 to 11.2 ps higher (37.3 against 27.6 ps at ``_66416_``,
43.2 against 32.4 ps at ``_66418_``), with the same input pin, input slew
within 4.4 ps, the same load and the same derate. The first adder, whose
other inputs do not carry the shared bit, and ``_66429_`` agree within 0.7 ps;
why ``_66429_`` takes no addition was not found. The delay calculation of
the place-and-route tool names the cause for ``_66418_`` (run Tp, A falling to
CON rising, before the 1.05 derate)::

   Table value = 31.215
   Inputs that switch together: delay 9.579, slew 10.528

Its timer by default takes two inputs of a gate that carry one signal as
switching together, and adds that much delay and slew (and takes early delays
down: 1.89 against 27.17 ps on the same arc). Sign-off's timer times each arc
as its table gives it (30.828 ps). With the setting off, the same inputs read
the same in both timers:

.. list-table:: One path and the worst setup, SS (ps)
   :header-rows: 1

   * - run
     - parasitics
     - joint inputs
     - the path
     - worst ``func`` setup
   * - Tr (sign-off's timer)
     - sign-off's
     - not modelled
     - +78.491
     - +28.358
   * - Tp
     - sign-off's
     - default
     - +10.756
     - +10.756
   * - Tp0
     - sign-off's
     - off
     - +78.439
     - +28.361
   * - F0
     - the flow's
     - default
     - +5.288
     - +5.288
   * - F1
     - the flow's
     - off
     - +73.973
     - +12.006

The joint-input model gives 67.7 ps of the 73.2 ps (68.7 ps on the flow's
parasitics), which is the 68 ps that the set-aside build showed. The flow's
extraction gives the other 4.5 ps on this path. The adders' arrival windows
argue against the model on most of the chain. The shared bit arrives at the
adders at 929 to 954 ps at the latest, and the rippled input 26 to 28 ps
after it at the second adder but 123 to 327 ps after it from the fourth on
(run F1), so only at the first few adders can the two inputs switch together.
The model has no counterpart in sign-off, and no circuit simulation of the
adder was run to decide it. Run Tr gave sign-off's own figures, so there is no
evidence that sign-off reads this path wrongly, and no tool item follows.

The cause lies in the flat timing script, which used the timer's default.
``flat_timing.tcl`` now sources a file of the timer's own settings
(``--hooks``) once the design is linked, and that file, in ``tools/``, turns
the joint-input model off. With it, flat ``func`` setup at SS reads +12.0 ps
(run F2) instead of +5.3 ps (run F0). The worst flat path then lies inside
slice 5 (``window_q[28]`` to ``u_fir.output_part[2].packed_one_q[6]/D``),
which the top's run sees only as the slice's Liberty view. The slice's own run
reads that endpoint at +22.5 ps. On sign-off's extraction the flat worst is
+18.1 ps (run F2s), so the 10 ps between the flat run and the slice's run
there come from the flow's parasitics of the slice. That path was not traced
further.

The flow times in the same tool and keeps the same default, so its repairs saw
these adder chains about 10 ps slower per adder than sign-off does, and their
early delays far lower. That is written down for the next rebuild (the setting
in the layout hooks), not changed now. Its effect on the release's area and
hold buffers was not measured. ``flow/common/recover.tcl`` already holds gates
whose inputs carry one signal because of this model.

Flat hold from ``cfg_rst_n`` on sign-off's extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On release 1.2, flat ``shift`` and ``capture`` hold at FF on sign-off's
extraction read -11.1 ps (TNS -166.6 ps, run F0s): ``cfg_in_data[10]`` to
``u_config.write_address[10]/D`` at -11.1 ps, ``cfg_in_data[4]`` at -11.0 ps,
and ``cfg_rst_n`` to ``u_cfg_reset_sync.u_sync.stage[0]/D`` at -10.2 ps
(run P). The top's run reads +12.0 and +12.7 ps at those two endpoints
(run T, ``sta.tsv``).

Every port delay in these modes is counted from the register nearest the mean
arrival of ``scan_clk``, which the sign-off command's constraint procedure
picks while the constraints are read. In a flat session that mean takes in the
22,360 registers of the slices as well as the top's 7,852, and the pick lands
on ``u_adc_capture.capture_data[38]``, with an early arrival of 286.5 ps at FF.
The top's run sees the slices and the SRAMs as blocks and picks
``u_tap_history.ram_write_data[169]``, which arrives at 310.2 ps in the same
flat session. So the flat run launched every ``scan_clk`` input 23.7 ps
earlier than the top's own budget does, and the inputs into ``u_config``,
which sits behind the long ``scan_clk`` branch to the ``cfg_clk`` mux, missed
hold. With the top's reference in the same session, the two endpoints read
+12.9 and +13.5 ps (run P). On the flow's extraction the same flat pick still
passed (+5.4 ps, run F0), because that extraction reads the clock of
``u_config`` earlier against the reference. The failing flat reading is
therefore one of the budget's reference, not of the layout.

The fix is in ``flat_timing.tcl`` and changes no layout. After the
constraints are read, the script picks the register nearest the mean from the
top's own registers of each clock (those outside the slices, not SRAMs and
driving no clock), gives every delay that has a reference pin again with that
register, and stops if the written constraints then name any other. Each
session prints the pick as a ``REFERENCE`` line with both early arrivals. On
sign-off's extraction it picked the same registers as the top's run for
``dsp_clk`` and ``adc_clk`` at SS and for ``adc_clk`` at FF, and for
``scan_clk`` at FF a register whose early arrival is 0.06 ps from that of the
top run's. For ``dsp_clk`` at FF and ``scan_clk`` at SS it picked other
registers than the top's run, whose arrivals were not compared.

.. list-table:: Flat timing of release 1.2 before and after (ps; setup at SS, hold WNS)
   :header-rows: 1

   * - figure
     - F0
     - F1
     - F2
     - F0s
     - F1s
     - F2s
     - T
   * - ``func`` setup, SS
     - +5.3
     - +12.0
     - +12.0
     - +10.8
     - +18.1
     - +18.1
     - +28.4
   * - ``func`` hold, FF
     - +7.7
     - +7.7
     - +7.7
     - +5.9
     - +5.9
     - +5.9
     - +5.9
   * - ``shift`` and ``capture`` hold, SS
     - +18.0
     - +18.0
     - +18.0
     - +11.6
     - +12.4
     - +18.9
     - +18.9
   * - ``shift`` and ``capture`` hold, FF
     - +5.4
     - +5.6
     - +7.7
     - -11.1
     - -10.8
     - +5.9
     - +5.9

Run T's setup figure is the top's alone; the flat figures after the fix are
set by paths inside the slices. The damaged run (``--damage``, both fixes, the
flow's parasitics) still failed on ``func SS setup`` (-299.7 ps), and a copy
of the constraints that gives one port a second reference pin stopped the
session with ``scan_clk has two reference pins``.

Two related facts are written down, not changed. The top's hand-off
constraints (``views/mindoro_eq_shift.sdc`` and ``_capture.sdc``, and
``dsp_clk`` in ``_func.sdc``) count their budgets from
``u_sample_fifo.g_bank[1].u_sram.u_macro/rclk``, because the place-and-route
tool's timer does not take the SRAMs for macros (``is_macro`` 0). That pin
arrives 5.3 ps after sign-off's reference at FF (run P), so the hand-off's
``scan_clk`` inputs have 5.3 ps more hold than sign-off gives them. For
``cfg_clk`` the flat pick and the top run's differ by name in every run.

The top picture
~~~~~~~~~~~~~~~

``make pictures`` draws M4, M6, M7 and M9 (datatype 0, the drawing purpose)
with solid fills in the viewer's transparent mode, which darkens where colours
overlap (red over blue turns dark brown). The eight slices are references to
one cell, ``eq_slice``, all in R0 without mirroring, and that cell holds M1
to M6 with its pin shapes on datatype 251 and labels on datatype 2, and no
M7. The rows differ only in the top's own shapes over them: 2,232 vertical M7
wires, 32 nm wide and about 105 um long, cross the upper row, against 67 M7
shapes over the lower. At 0.47 um a pixel they fill every column there, and
green mixed with the slices' red and blue gives near black, so the upper
slices' own wiring was hidden. ``scripts/picture.py`` now finds
the drawn layers that placed blocks (cells with cells of their own) carry, and
where there are any it moves the top cell's own wires to another datatype in
memory and draws them in a paler tint of the same colours. The upper slices
then show their wiring under a green cast, and the M7 over them stays
visible. The slice's picture is unchanged, pixel for pixel. The README's caption says that the top's own wires are drawn paler, and
``runs/mindoro_eq.png`` is now drawn from the release 1.3 top.
The SRAM name labels that the picture shows are unrelated to this change and
remain.

The sign-off folder that the hold chains read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hold_chains.tcl`` evaluated the settings of sign-off's session script
(``timing/MODE/CORNER/sta.tcl``) and of ``layout/export.tcl`` and repeated the
session's loading steps. A new sign-off version could change those steps
unseen, and a lost setting gave a bare Tcl error. ``hold_chains.py`` now
compares the sha256 of each such script, with the values of its
``set ::so::NAME`` lines left out, against digests recorded from sign-off 1.6d
(all 45 session scripts and 5 export scripts of releases 1.1 and 1.2 give
them), and the Tcl session requires each setting once and not empty. On a
copy of the slice run with one line added to the ``func`` SS session, the
script failed before any session on ``sign-off scripts as recorded``. On the
unchanged slice run (``--mode func``) all 19 items passed. Mindoro-EQ target
checks, Hold buffer chains, lists what the script reads.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The figures above come from the script runs named, not from ``make
  check-flat-timing`` on the release 1.2 build. The make rule now passes the
  timer settings (``--hooks``, from the tools' make include), and runs on the
  release 1.3 top in its own release.
- No circuit simulation of the full adder with two inputs switching; whether
  the joint-input model or sign-off's tables are right for the second adder,
  whose inputs arrive 26 to 28 ps apart, is open.
- The 10 ps between flat timing and the slice's run on
  ``u_fir.output_part[2].packed_one_q[6]`` was put down to the flow's
  extraction by one comparison, not traced.
- The rule by which the sign-off command picks a reference among registers of
  equal arrival was not reproduced; the flat pick for ``cfg_clk`` names a
  different register than the top's run.
- The flow's hand-off constraints and the flow's own joint-input reading are
  recorded, not changed.
