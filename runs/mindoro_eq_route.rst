Top routed to GDS
=================

The top was taken from placement through the clock trees, global and detailed
routing, the ECO round and the stream (``make gds-mindoro_eq``), on the floorplan
of the two earlier records. The stages were rerun three times with the same
inputs up to the ECO, and gave the same figures each time.

Clock trees
-----------

The trunk went in as planned and the leaf trees were built below it. The tree
builder made the ungated tree about 70 ps later than it needed to, to spare hold
buffers on the paths into the slices (``CTS-0957``), which put the top's
registers between 511 and 587 ps on the placement estimate. The tap-update tree
then needed no delay, and the history macros two buffers. The global routes'
estimate read the leaf trees about 80 ps later than the extraction after detailed
routing, and the trunk faster, because its wide wires on M6 and M7 are priced only
once they are routed.

The first routed run failed the block skew by 1.9 ps: its extremes were the
history macros at 434 ps, clocked straight from their gate, and the FIFO read
clocks at 536 ps, on copies of their leaf buffers placed beside the macros, whose
inputs then hung a long wire on the leaf's parent. The history tree is now delayed
to the ungated mean like the tap-update tree, and each copy stands beside the leaf
buffer that it copies. The adc_clk root mux also moved to LVT, as the dsp_clk one
is, which shortened the capture tree by 23 ps at SS.

Setup on the ADC inputs
-----------------------

After detailed routing every setup miss was on ``adc_valid`` into the ADC capture
registers (41 endpoints, -18.3 ps at worst on the flow's extraction, -12.1 ps at
sign-off). ``adc_valid`` enables all 384 capture registers straight from its pin,
and the pin is timed against the adc_clk pin with 0 to 450 ps outside. The hold
padding that the fast corner needs, about the capture tree's latency, sits partly
in the shared fanout tree, so it counts again in every setup path:

::

   450.00  450.00 v input external delay
    28.30  480.40 v hold30002/Y (BUFx2_ASAP7_75t_R)     three of these at the pin
    20.93  570.02 v input18884/Y (BUFx6f_ASAP7_75t_SL)
    54.21  675.31 v hold31171/Y (BUFx4_ASAP7_75t_R)     six more in the shared tree
    44.60 1011.56 ^ rebuffer7360/Y (BUFx5_ASAP7_75t_SL) fanout 48
    57.93 1069.49 ^ _59931_/Y (AO32x1_ASAP7_75t_R)
          1160.06   data arrival time, required 1141.75, slack -18.31

The ECO's repair judged the remaining miss not worth its price. The ECO script now
moves each hold buffer that drives one failing path alone to its LVT version, as
long as the endpoint keeps 5 ps of hold at every corner. It moved 49 and left one
endpoint at -0.3 ps on the flow's extraction; sign-off then read +2.1 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - router violations
   * - placement
     - +57.7
     - 0
     - (not repaired)
     -
   * - clock trees
     - +21.0
     - 0
     - +6.7
     -
   * - global route, before repair
     - -207.6
     - -2,631
     - -30.6
     - overflow 0
   * - global route, after repair
     - -59.9
     - -91.8
     - +8.6
     - overflow 0
   * - detailed route
     - -18.3
     - -219.8
     - +8.6
     - 0
   * - ECO
     - -0.3
     - -0.3
     - +8.6
     - 0

Sign-off (``--only slack,electrical,clocks`` on the ECO's DEF) read func setup
+2.1 / +119 / +163 ps and hold +19.4 / +8.5 / +4.2 ps at SS / TT / FF. The
project's clock script on the routed wires gave:

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - result
   * - insertion, dsp_clk pin to any sink, SS
     - 600 ps
     - 529.5 ps (a FIFO read clock)
   * - skew in each slice, SS
     - 80 ps
     - 15.5 ps
   * - skew across the block, SS
     - 100 ps
     - 76.1 ps (453.4 to 529.5 ps)
   * - trunk arrivals at the eight slice clk pins
     - 20 ps
     - SS 289.3 to 295.4 ps (6.1), FF 177.7 to 182.1 ps (4.5)
   * - gate enable slack, setup SS / hold FF
     - positive
     - 436 to 490 ps / 218 to 235 ps

Open after this run
-------------------

Sign-off still failed on shift mode and on slew. In shift mode scan_clk reached
the three domains' roots through the repair's chain of small buffers, 554 ps
after the pin at the dsp_clk mux and 152 ps at the adc_clk one, so the adc_clk
registers were clocked about 500 ps before the dsp_clk ones: hold failed on the
crossings' data paths (-510 ps at SS, 39 endpoints), on ``scan_out[10]``
(-217 ps) and on the port skew (512 ps against 500). Eighteen pins broke the
320 ps slew limit at SS (``u_slice_3/window_data[95]`` at 661 ps), which the
flow's own extraction did not show (it found one). Not run here: the function,
layout, power and deck checks of sign-off.
