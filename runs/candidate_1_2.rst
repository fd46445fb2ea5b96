Release 1.2 candidate, first build of both levels
=================================================

Release 1.2 rebuilds both levels from RTL with the release 1.1 function, to
recover the hold buffers, area and power that the breakdown of release 1.1
found (``runs/breakdown_1_1.rst``), and puts in the spare cells. This record
gives the first build of both levels with all the flow changes, and what it
still lacks. It is not a release: release 1.1 (commit bb53888) stays the
released layout.

How it was built
----------------

Both levels were built with ``make handoff-eq_slice handoff-mindoro_eq`` in a
build folder of their own, from the layout code of commit b2cdbee, and the
top again with the slew repair of the commit of this record. The slice had a
whole sign-off run, the top sign-off runs of its timing, power, placement and
crossing checks, and both ``make checks``. The build folder was not empty and
the checkout was a working copy, so this is no release run.

The flow changes, each at its cause:

- calibrated parasitic estimates (``runs/correlation_1_1.rst``), with hold
  repaired to 3 ps (slice) and 6 ps (top) at global route and finished on the
  extracted wires in each level's ECO stage;
- hold repair with the HB delay cells and BUFx2 only, keeping setup slack;
- a power-recovery stage after the slice's ECO, which moves cells to a higher
  threshold voltage without touching wires, holding the cells on paths
  through the slice ports;
- the ``adc_clk`` mux at its pin with a built capture tree, and the
  ``scan_clk`` crossings balanced on their own skew at SS and FF, checked
  against a 40 ps bound on the extracted wires (``runs/top_clocking_1_2.rst``);
- the spare-cell groups of both floorplan documents, 30 in the slice and 37
  at the top.

The slice
---------

The whole sign-off run passes every check but ``record``, which compares
with the release 1.1 figures of ``runs/signoff.csv`` and fails, as it must
before a ``--record`` run, on power (17.231 against 17.987 mW), wire length
and the two new aim figures. The lock check reads N/A in that build's
checkout, which has no lock beside it.

.. list-table:: Slice, release 1.1 against the candidate (sign-off figures)
   :header-rows: 1

   * - figure
     - release 1.1
     - candidate
     - aim
   * - workload power
     - 17.99 mW
     - 17.23 mW
     - at most 17.6 mW, met
   * - cell area, with spares
     - 4,594.7 um2 (no spares)
     - 4,546.9 um2
     - at most 4,594.7 um2, met
   * - hold buffers (``make breakdown``)
     - 1,402 (799 needed)
     - 643 (93 needed)
     - at most 701, met
   * - setup, SS
     - +11.4 ps
     - +12.2 ps
     - held
   * - hold, FF (every mode)
     - +5.0 ps
     - +7.4 ps
     - at least 5 ps, held
   * - clock insertion, skew
     - 160.9 ps, 14.3 ps
     - 154.6 ps, 11.0 ps
     -
   * - SLVT share of cells
     - 10.9%
     - 7.6%
     - at most 28%
   * - leakage
     - 0.360 mW
     - 0.264 mW
     -

The recovery stage moved 4,708 cells to a higher threshold voltage and took
102 moves back. Of the 643 hold buffers, most of them HB delay cells, 93 are
needed on the extracted wires and 550 are still over-padding, so the margins
of the routing and ECO stages have room to come down in a later attempt.

The top
-------

The first top build failed one item of sign-off's electrical check: the
slew at one slice input pin, ``u_slice_3/window_data[114]``, read 326.7 ps
at SS against its 319.9 ps limit. The flow's own extraction read 278 ps
there, under the 10% margin of its design repair. The ECO stage now repairs
slew once more after the hold repair, with a 20% margin; that inserted 28
buffers on 24 nets and left every timing figure of the flow within 0.1 ps.
The figures below are those of the first build's sign-off run (timing,
power, placement and crossings, 26 minutes); the rebuilt layout's electrical
and slack checks are given after them.

.. list-table:: Top, release 1.1 against the candidate (sign-off figures)
   :header-rows: 1

   * - figure
     - release 1.1
     - candidate
     - aim
   * - hold buffers (``make breakdown``)
     - 16,711 (5,722 needed)
     - 9,048 (2,752 needed)
     - at most 8,000, missed by 1,048
   * - standard-cell area, with spares
     - 8,483.2 um2
     - 7,303.4 um2
     - at most 7,900 um2, met
   * - block workload power
     - 248.1 mW
     - 238.2 mW (estimate)
     - at most 243 mW, met on the estimate
   * - the top's standard cells
     - 27.8 mW
     - 23.9 mW
     -
   * - setup, SS, ``func``
     - +23.7 ps
     - +34.4 ps
     - held
   * - hold, FF, every mode
     - +6.9 ps
     - +7.0 ps
     - at least 5 ps, held
   * - ``adc_clk`` mean arrival, SS / FF
     - 221.0 / 125.3 ps
     - 115.1 / 72.4 ps
     -
   * - hold buffers on ADC input paths
     - 6,146
     - 1,489 (median 4 an input)
     -
   * - SLVT share of cells (``make checks``)
     - 10.9%
     - 9.7%
     - at most 28%

The run of timing, power, placement and crossings names no slice run, so its
power figure (100.3 mW) leaves out the slices. With the eight slices at the
candidate slice's 17.231 mW, as sign-off adds them in a whole run, the block
reads 238.2 mW; ``scripts/cell_classes.py`` adds them that way and therefore
fails its sum check against that partial run, as it must. The hold buffers
split into 878 needed and 611 over-padding on the ADC inputs, 808 and 2,107
on scan hops, 573 and 285 on crossings under ``scan_clk``, and 493 and 3,287
on functional paths. The functional and scan-hop over-padding is what the
next attempt should take: it comes from the hold repair at the clock-tree
stage on the placement estimate, before the tree's wires exist.

``make checks`` passed on the candidate (all 13 scripts): flat timing is
positive in every mode, but thinner than in release 1.1, with ``func`` setup
+3.2 ps at SS (release 1.1: +5.7 ps) and ``shift`` and ``capture`` hold +0.9 ps
at FF on the input ``cfg_in_last``; insertion 529.5 ps; skew 11.9 ps in each
slice and 88.0 ps across the block; trunk arrivals 6.4 ps apart at SS and 3.2
ps at FF; gated idle 6.6%; all twelve chains shift (30,212 flops) with 277
spare flops tied off the chains.

On the rebuilt top, ``signoff run --only electrical,slack`` passes both
checks (19 and 54 items): no slew, capacitance or fanout over its limit, and
no negative slack in any mode at any corner; setup +34.5 ps at SS and hold
+7.0 ps at FF in every mode. Its other checks were not run again.

What is still open
------------------

- Release 1.2 is not built from a clean checkout into an empty build folder,
  and neither ``make signoff`` nor ``--record`` nor ``--release`` has run on
  it. ``runs/signoff.csv`` still holds release 1.1.
- The rule deck has not been run on a release 1.2 GDS beyond the slice's
  default draw (36 of 88 windows, no judged marker); the extra seeds are not
  yet fixed.
- The top's power-recovery stage is written (``flow/mindoro_eq/recover.tcl``)
  but not in its make rules; flat timing after a recovery at both levels was
  run only on release 1.1 databases.
- The 40 ps crossing bound has not been seen to fail on a bad input.
- The release rebuild (``make releases``) ran once, from the working tree of
  commit e5a4952 into an empty folder: the routed DEFs of the slice, the top
  of release 1.0 and the top of release 1.1 came out with the recorded sha256,
  and the GDS of each was equal layer by layer (37, 50 and 50 layers, 0
  differ). It has not run from a release 1.2 checkout. The layer comparison
  (``scripts/gds_layers.py``) fails on a copy of the slice GDS with one M1
  shape moved by 10 nm (``differs 30/0``, exit 1), and the pin comparison of
  the abstracts (``make check-pins``) on a moved ``scan_out[3]``. On the
  candidate's abstracts ``make check-pins`` passes at both levels: 681 pins
  and 752 shapes of the slice and 683 pins and 1,131 shapes of the top equal
  release 1.1's, supply pins and edge order included.
- The top's hold buffers (9,048) miss their aim of 8,000. This is the first
  of the three attempts that the aims allow before a miss is final.
- Flat timing on sign-off's extraction, rather than the flow's, read -0.8 ps
  of hold in ``shift`` and ``capture`` at FF from ``cfg_rst_n`` to the first
  stage of ``u_cfg_reset_sync`` on the release 1.1 netlists; the project's
  flat timing check uses the flow's extraction and does not see it. Not yet
  traced on the candidate.
