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

Second build: hold repair at its cause
-------------------------------------

The first build's 9,048 top hold buffers were traced to the stage that put
them in, by comparing the instance names of the clock-tree, global-route and
ECO databases with the classes of ``make breakdown``:

.. list-table:: Top hold buffers of the first build by stage
   :header-rows: 1

   * - stage and margin
     - buffers
     - needed
     - over-padding
   * - clock tree, 5 ps on the placement estimate
     - 3,061
     - 2,312
     - 749
   * - global route, 6 ps on the calibrated estimate
     - 5,221
     - 346
     - 4,875
   * - ECO, 5 ps on extracted wires
     - 766
     - 94
     - 672

So the over-padding came from the global-route stage, not from the clock-tree
stage as the first record guessed. Timing each endpoint's worst FF hold path
on the global routes of that build and on sign-off's extraction shows why: the
estimate puts the top's own clock leaves 18 to 22 ps late (median over the
endpoints outside any padded chain), while a launch from a slice pin, on the
trunk, comes out within 2 ps. On the chains that the stage padded, hold read
low by 8.0 ps at the median and 35.5 ps at the tenth percentile (functional)
and by 5.2 and 17.8 ps (scan hops). The repair at both stages also pads, by
default, endpoints that meet the margin narrowly (1,004 endpoints at the ECO).

The flow now repairs no hold margin at global route (the setup repair there
still mends hold that it breaks on the estimate), and the ECO repairs hold on
the extracted wires only at endpoints under its margin. Built from the same
placement and tree, this first gave 3,772 hold buffers, but the sign-off
run's slack check failed in ``shift`` and ``capture`` at FF (-6.0 ps on 68
crossings from ``dsp_clk`` into ``cfg_clk``) and in ``func`` at FF (-2.1 ps on
two SRAM write-data pins), and flat timing read -7.9 ps of hold from the input
``cfg_in_last`` in ``shift``. Each of these paths reads lower in sign-off's
extraction or in flat timing than in the flow:

- the ``scan_clk`` branch to the ``cfg_clk`` mux is an unbuffered 230 um wire:
  108.5 ps at FF in sign-off's extraction against 92.5 ps in the flow's, and
  the capture tree behind it 7 ps more, so ``u_config.ack_data[2]`` to
  ``response_words[1][2]`` read +12.5 ps in the flow and -5.1 ps in sign-off;
- a port budget counts from the mean clock arrival at the registers, which in
  flat timing takes in the slices' registers (6.3 ps at the top, -7.9 ps flat);
- write data into the ``u_tap_history`` SRAMs read 8 ps lower in sign-off.

A third try went at the first cause itself: two repeaters on each long scan
branch and the ``scan_clk`` feeder routed like the trunk, on M6 and M7 at
double width and spacing. The rebuilt tree moved the setup-critical paths, and
flat ``func`` setup read -11.8 ps at SS on a chain of full adders that flat
timing reads 68 ps slower than the top's own timing (56.5 ps there). That
build was set aside, and the discrepancy is listed below.

The build kept for release 1.2 has the first tree and routes, and closes the
three gaps where they are measured: the ECO pads each endpoint of those three
kinds of path to 5 ps plus its gap and 1 ps (20 ps on input ports under
``scan_clk``, 26 ps on crossings from ``dsp_clk`` into ``adc_clk`` and
``cfg_clk``, 14 ps on SRAM inputs). Over all endpoints under 30 ps at FF,
sign-off's extraction read hold within 0.5 ps of the flow's at the median and
within 4.8 ps for 95% of them, so the ECO's general hold margin is 10 ps,
again only at endpoints that miss it.

.. list-table:: Top, first build against the build kept for release (sign-off runs of timing, power and placement)
   :header-rows: 1

   * - figure
     - first build
     - kept build
   * - hold buffers (count of the routed DEF)
     - 9,048
     - 4,068
   * - standard-cell area, with spares
     - 7,303.4 um2
     - 7,003.5 um2
   * - the top's power alone (the run names no slice run)
     - 100.3 mW
     - 99.8 mW
   * - setup, worst of all modes and corners
     - +34.4 ps
     - +28.4 ps
   * - hold, FF: ``func``, ``shift`` and ``capture``
     - +7.0, +7.0, +7.0 ps
     - +10.0, +5.9, +5.9 ps
   * - flat timing (``make check-flat-timing``): ``func`` SS setup, FF hold
       in each mode
     - +3.2 ps; +0.9 ps at worst
     - +5.3 ps; +7.7, +5.4, +5.4 ps

The kept build also takes the top's power recovery into its hand-off: 4,447
cells moved to a higher threshold voltage after 44 moves were taken back, and
the top's leakage at SS fell from 0.472 to 0.374 mW in the stage's own
reading (SLVT 10.9% to 6.9% of the top's cells). The ECO of the kept build added 316 hold cells: 142 from the repair
to 10 ps, and 7, 165 and 2 delay cells on the input ports, the crossings into
``cfg_clk`` and the SRAM inputs. The release run of the same commit built the
same routed DEFs at both levels (sha256 equal to this build's).

What is still open
------------------

The release run of these layouts is recorded in ``runs/release_1_2.rst``.
Of the items that the first build left open, the top's power recovery is now
in its make rules, the 40 ps crossing bound has been seen to fail on a delayed
scan branch (``make checks-damaged``), and the top's hold buffers meet their
aim at the second of the three attempts. Still open from these builds:

- The top's own timing and flat timing disagree on chains of full adders: on
  the set-aside third build one such path read +56.5 ps at the top and
  -11.8 ps flat, with the same clock arrivals, and the timer's setting for
  gate inputs that carry one signal did not change the top's figure. The
  cause is not traced. The kept build reads +5.3 ps flat, so the flat margin
  on ``func`` setup stays thin.
- The gaps between the flow's extraction and sign-off's on long wires are
  covered by padding margins measured on this build, not removed at their
  cause; a new floorplan or tree can change them.
- The timing ECO's legalizer moves a cell past its displacement limit with a
  warning only. The stage now stops on a new cell moved beyond 20 um. Round 2
  of the neighbour moves has run on a trial load (``make eco-legalize-trial``);
  round 3 has not run, because a legalization that is sites short writes no
  list of unplaced cells and so ends the rounds.
- Flat timing on sign-off's extraction, rather than the flow's, read -0.8 ps
  of hold in ``shift`` and ``capture`` at FF from ``cfg_rst_n`` to the first
  stage of ``u_cfg_reset_sync`` on the release 1.1 netlists. Not traced on
  the release 1.2 netlists.
