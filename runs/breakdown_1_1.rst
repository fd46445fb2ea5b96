Power, area and hold buffers of release 1.1
===========================================

This record splits the signed-off layouts of release 1.1 by cell class and
counts their hold buffers by endpoint chain, before any change to the flow.
It sets the aims of the next layout release. Both scripts read the sign-off
runs of the release 1.1 record (``make signoff`` of commit bb53888 in the
clean release build): ``signoff/eq_slice`` and ``signoff/mindoro_eq-1_1``.
``make breakdown`` runs them on a build's own sign-off folders; this record
came from::

   make breakdown BREAKDOWN_SIGNOFF=RELEASE_BUILD/signoff BREAKDOWN_BUILD=RELEASE_BUILD \
       BREAKDOWN_TOP=mindoro_eq-1_1

How the split was made
----------------------

``scripts/cell_classes.py`` lists every placed instance of the level's
sign-off DEF with its cell and size, and takes each instance's internal,
switching and leakage power from sign-off's own per-instance table of the
power check (SS, the workload's activity). The clock tree is found by
tracing the nets from every clock port of the sign-off SDCs through buffers,
inverters, the clock muxes and the gates, up to the flops and macros. The
other classes go by the names that the layout stages give (``hold*`` and
``eco_hold*`` for hold repair, ``input*`` and ``output*`` for the port
buffers, ``rebuffer*``, ``split*``, ``load_slew*`` and the like for the other
repairs) and by the Liberty function. Each instance falls in the first class
of the tables that takes it.

The script fails unless the counts add up to sign-off's ``placed_cells``,
the areas to ``cell_area_um2`` (every standard cell with the tie cells; no
filler, tap or macro) and each power part to sign-off's figure, within 1e-6
mW. At the top, the power of the slices (eight times 17.987 mW) and the
specification's fixed SRAM power (42 mW) are added to the macros, as
sign-off adds them. Both levels closed: 32,553 cells, 4,594.712 um\ :sup:`2`
and 17.987 mW for the slice, 65,252 cells, 8,483.242 um\ :sup:`2` and
248.141 mW for the top. On a power table cut short it stops with ``FAIL
power table read: ...instances.tsv:5000: 5 fields, 6 expected``, and with one
instance's power doubled with ``FAIL switching power against
switching_power_mw: 8.087354 mW against 8.069919 mW``.

.. list-table:: Slice, release 1.1 (power in mW)
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - leakage
     - internal
     - switching
     - total
   * - clock tree
     - 151
     - 22.7
     - 0.003
     - 0.399
     - 0.769
     - 1.171
   * - flops
     - 2,795
     - 1,027.9
     - 0.110
     - 4.030
     - 0.543
     - 4.684
   * - hold buffers
     - 1,402
     - 124.9
     - 0.003
     - 0.101
     - 0.028
     - 0.132
   * - port buffers
     - 677
     - 60.9
     - 0.019
     - 0.090
     - 0.169
     - 0.278
   * - other repair buffers
     - 1,644
     - 121.1
     - 0.074
     - 0.367
     - 1.937
     - 2.378
   * - tie cells
     - 4
     - 0.2
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - other logic
     - 25,880
     - 3,237.1
     - 0.150
     - 4.570
     - 4.624
     - 9.344
   * - total
     - 32,553
     - 4,594.7
     - 0.360
     - 9.557
     - 8.070
     - 17.987

The slice has no clock gates and no macros. Its 1,097 well taps (32.0
um\ :sup:`2`) and 89,005 fillers lie outside the cell area and draw nothing.

.. list-table:: Top, release 1.1 (power in mW)
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - leakage
     - internal
     - switching
     - total
   * - macros: 8 slices, 10 SRAMs
     - 18
     - 66,800.6
     - 1.289
     - 32.471
     - 0.708
     - 220.362 (185.894 of it added: slices and fixed SRAM power)
   * - clock tree
     - 380
     - 86.3
     - 0.013
     - 1.591
     - 2.534
     - 4.138
   * - clock gates
     - 10
     - 3.1
     - 0.000
     - 0.013
     - 0.050
     - 0.064
   * - flops
     - 7,852
     - 2,950.8
     - 0.118
     - 9.065
     - 1.065
     - 10.249
   * - hold buffers
     - 16,711
     - 1,449.2
     - 0.031
     - 2.422
     - 0.620
     - 3.073
   * - port buffers
     - 661
     - 49.2
     - 0.002
     - 0.091
     - 0.196
     - 0.288
   * - other repair buffers
     - 12,216
     - 1,084.5
     - 0.117
     - 0.962
     - 4.005
     - 5.083
   * - tie cells
     - 634
     - 27.7
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - other logic
     - 26,788
     - 2,832.4
     - 0.371
     - 2.012
     - 2.501
     - 4.884
   * - total standard cells
     - 65,234
     - 8,483.2
     - 0.651
     - 16.157
     - 10.971
     - 27.779
   * - total with macros
     - 65,252
     - 75,283.9
     - 1.940
     - 48.628
     - 11.679
     - 248.141

The clock tree above has 14 cells more than sign-off's clock group (4.202
against 4.196 mW with the gates): the scan feed, the two scan branch buffers
and the nine delay buffers of the ``scan_clk`` tree, which sign-off counts
with the logic because ``scan_clk`` is no clock in ``func``. SLVT cells are
10.9% of the cells at both levels and give 69% of the slice's leakage and 73%
of the top's standard-cell leakage. A cell's switching power is that of the
net it drives, so a removed buffer does not take all of its share with it.

Hold buffers by chain
---------------------

``scripts/hold_chains.py`` runs one timing session for each mode (``func``,
``shift``, ``capture``) and corner (SS, TT, FF) of the level, each loaded as
sign-off's own timing session loads it: the same libraries, sign-off's
extracted SPEF of that corner, the SDC and case analysis, OCV and propagated
clocks. ``scripts/hold_chains.tcl`` is the session. It times the level
unchanged, then with the delay of every hold buffer set to zero, and records
each endpoint's slack and the buffers on its paths.

A chain is the set of hold buffers on the hold paths into one endpoint (its
worst path and up to eight more under 5 ps, in any mode and corner). A
buffer that serves several endpoints before a fork counts toward each of
their needs, but is counted once, in the chain with the worst bare slack.
Each bare path under the flow's 5 ps margin needs its shortfall back, and the
chain's largest buffers, by their own early delay in that session, are taken
until every mode and corner is covered. Those buffers are needed, and the
others are over-padding. A second batch then sets only the over-padding to
zero in all nine sessions and times every endpoint again; an endpoint under
5 ps would get its chain's buffers back. None had to.

The paths are typed by where they start and end, in this order: an ADC input
(a path from ``adc_data`` or ``adc_valid``), a scan hop (the endpoint is a
scan input), a crossing under ``scan_clk`` (``shift`` or ``capture``, with
launch and capture on different functional clock trees), and functional.

.. list-table:: Hold buffers of release 1.1 (area in um2)
   :header-rows: 1

   * - level, type
     - needed
     - over-padding
     - total
     - area needed, over-padding
   * - top, ADC input
     - 3,832
     - 2,314
     - 6,146
     - 384.0, 192.0
   * - top, scan hop
     - 1,282
     - 3,331
     - 4,613
     - 114.3, 268.6
   * - top, crossing under ``scan_clk``
     - 125
     - 750
     - 875
     - 11.0, 59.9
   * - top, functional
     - 483
     - 4,591
     - 5,074
     - 43.5, 375.8
   * - top, on no timed path
     - 0
     - 3
     - 3
     - 0, 0.2
   * - **top**
     - **5,722**
     - **10,989**
     - **16,711**
     - 552.8, 896.4
   * - slice, scan hop
     - 57
     - 106
     - 163
     - 4.7, 8.0
   * - slice, functional
     - 742
     - 492
     - 1,234
     - 72.3, 39.6
   * - slice, on no timed path
     - 0
     - 5
     - 5
     - 0, 0.4
   * - **slice**
     - **799**
     - **603**
     - **1,402**
     - 77.0, 48.0

The classes add up to the hold buffers of each level's DEF (16,688 ``hold``
and 23 ``eco_hold`` at the top), which the script checks. With the
over-padding at zero, hold reads +5.00, +10.09 and +17.01 ps at FF, TT and
SS at the top, and +5.01, +8.27 and +14.72 ps in the slice, in every mode,
and setup is nowhere worse. Bare, with every hold buffer at zero, the top's
worst hold is -213.8 ps in ``func`` at SS, on an ADC input, and -87.0 ps in
``shift`` at FF; the slice's is -27.6 ps. The over-padding draws 1.56 mW at
the top and 0.07 mW in the slice, from the power table above.

The ADC inputs carry 12 to 15 hold buffers each (321 of the 384 ``adc_data``
pins carry 14), and ``adc_valid`` reaches 1,567 through shared trunks. Their
capture clock arrives 131.6 to 136.1 ps after the ``adc_clk`` pin at FF and
234.1 to 239.2 ps at SS, against an input that may change at the pin's edge.
Under ``scan_clk`` the worst crossings, unchanged, are:

.. list-table:: Worst crossings under ``scan_clk`` in ``shift`` (ps)
   :header-rows: 1

   * - direction, corner
     - endpoint
     - hold slack
     - capture minus launch clock
   * - ``cfg_clk`` to ``dsp_clk``, FF
     - ``u_config.ack_data[8]``
     - +29.5
     - +69.5
   * - ``cfg_clk`` to ``dsp_clk``, SS
     - ``u_config.ack_data[8]``
     - +98.8
     - +115.2
   * - ``dsp_clk`` to ``cfg_clk``, FF
     - ``u_config.response_words[3][9]``
     - +21.5
     - +22.4
   * - ``adc_clk`` to ``dsp_clk``, FF
     - FIFO SRAM bank 5, ``wdata_in[63]``
     - +16.8
     - +35.4
   * - ``dsp_clk`` to ``adc_clk``, FF
     - pointer synchronizer, first stage
     - +139.6
     - -71.4

The longest chain is the 31 buffers before ``u_config.ack_data[8]`` (6
needed), then the ADC captures with 17 or 18 (10 or 11 needed). The chain of
12 before ``u_config.radius[18]`` leaves +4.998 ps at FF when all of its
buffers go, so part of it counts as needed.

The session also rebuilds the hold-buffer tables of the release 1.0
worst-path record (its section on hold buffers) from the release 1.0 sign-off
of commit dbedb75: every figure there came out within 0.1 ps. A missing SPEF
stops it with ``missing input: ...FF_missing.spef`` and ``FAIL survey
sessions: failed: func FF``, a damaged slack in a session's table with
``FAIL survey reports read``, and a missing corner with ``FAIL modes and
corners of sign-off: missing capture TT``.

What the count leaves open
--------------------------

- The sessions run the layout tool's timer on the DEF that sign-off's
  database was written from, since the tool cannot read sign-off's database.
  Endpoint sets are the same and the worst hold agrees within 0.04 ps in all
  18 sessions, but only 67% to 89% of the endpoints agree within 0.1 ps. By
  sign-off's own endpoint slacks, three SRAM inputs of the history macros
  (``wd_in[5]``, ``[36]`` and ``[68]`` of arm 3) could read 4.4 to 4.95 ps at
  FF without the over-padding.
- A buffer set to zero delay still loads its input net. On three chains,
  timed both ways on placement-estimated wires, real removal read 0.8 to 3.3
  ps more slack. That is no general bound.
- The choice of needed buffers is greedy, one valid set among several, and
  not proven minimal.
- No layout was built without the over-padding.

Aims of the next release
------------------------

These aims were recorded before the first rebuild. They are not bars of
sign-off. The power and area figures are goals of the sign-off
configurations, computed and recorded; the hold-buffer counts are project
figures from ``make breakdown``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - aim
     - basis
   * - top hold buffers
     - 16,711
     - at most 8,000
     - 5,722 are needed on the release 1.1 wires, under 8,000, so the aim
       stays
   * - top standard-cell area, with spares
     - 8,483.2 um2
     - at most 7,900 um2
     - the over-padding is 896.4 um2; the spares add 48.6 um2
   * - slice hold buffers
     - 1,402
     - at most 701
     - half of release 1.1. 799 are needed on the release 1.1 wires, so the
       aim needs a new layout that needs fewer
   * - slice cell area, with spares
     - 4,594.7 um2
     - at most 4,594.7 um2
     - the spares add 39.4 um2; the over-padding is 48.0 um2
   * - slice workload power
     - 17.99 mW
     - at most 17.6 mW
     - hold buffers draw 0.13 mW, so the rest must come from threshold
       voltage and drive
   * - block workload power
     - 248.1 mW
     - at most 243 mW
     - the over-padding (1.56 mW), part of the ADC inputs' needed buffers
       (1.26 mW in all) and eight slices at the slice's aim (3.1 mW) give
       about 5.3 mW, so the breakdown shows no more than the aim asks

Every target of the specification, SIGNOFF PASS at both levels, the flow's
setup margin, hold of at least 5 ps at FF, positive flat timing in every
mode, SLVT at most 28%, gated idle at most 18%, insertion, skew, trunk
arrivals and the slice outline are held as they are.
