Top clocking for release 1.2, first attempt
===========================================

This record covers the first layout attempt of the top's new ``adc_clk``
capture tree and of the ``scan_clk`` crossing balance. The layout was built
from the layout code of commit e5a4952 with the top's clock scripts of this
change (place, clock tree, trunk and ECO stages), with the slice of that
commit, and checked by ``signoff run --only timing,clocks,constrained,crossings``
(28 minutes). It does not pass: the top is not closed at this commit.

The change
----------

The release 1.1 top padded each ADC input with about 14 hold buffers on its
worst hold path, because the inputs may change at the pin's edge while the
``adc_clk`` capture tree arrived 221.0 ps (SS) and 125.3 ps (FF) after the
pin. The root mux of ``adc_clk`` stood about 62 um east of its pin. It is now
fixed beside the pin before global placement, and the capture registers,
which already sit in the strip west of the FIFO macros, hang on a built
tree: one BUFx16f root beside the mux and eleven BUFx12f leaves, one for each
run of 40 registers along the strip. The tree's cells are kept from repair.

Under ``scan_clk`` the clock-tree stage delayed the scan branches into the
``adc_clk`` and ``cfg_clk`` muxes to the mean ``dsp_clk`` arrival at one
corner. The branches are now balanced on the skew of the crossings
themselves (capture clock minus launch clock minus the reconvergence
credit, on the worst hold path into each crossing end), in both directions
and at SS and FF together, first on the placement estimate and again on the
extracted wires in the ECO stage. The ECO stage stops when a crossing's skew
exceeds 40 ps either way at either corner.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - this attempt
   * - ``adc_clk`` mean arrival, SS / FF (sign-off)
     - 221.0 / 125.3 ps
     - 115.3 / 72.6 ps
   * - ``adc_clk`` port-register skew (limit 50 ps)
     - 2.5 ps
     - 10.3 ps
   * - hold buffers on each ADC input's worst hold path
     - 13.9
     - 8.9
   * - hold buffers before the capture flops
     - 6,146
     - 4,268
   * - worst ``adc_clk`` crossing skew under ``scan_clk``, SS / FF
     - +134.6 / +101.1 ps
     - +16.0 / +32.2 ps
   * - worst ``cfg_clk`` crossing skew under ``scan_clk``, SS / FF
     - +61.5 / +40.0 ps
     - +6.1 / +9.8 ps
   * - hold buffers of the top
     - 16,688 (without the ECO's 23)
     - 16,305

The release figures of the last two crossing rows were timed on release
1.1's sign-off extraction, the attempt's on the flow's own extraction.

What failed
-----------

Sign-off's slack check fails at SS on two items; clocks, constrained,
crossings, sdc, exceptions, electrical, corners and parasitics pass:

- ``func`` setup -17.4 ps, from the read data of FIFO bank 3 to
  ``u_window_builder.word_head[246]``, one endpoint;
- output setup -44.4 ps on 8 ports, from ``u_slice_7/scan_out[6]`` to
  ``scan_out[6]``.

The routing stage added 1,435 more hold buffers than in release 1.1 on
``dsp_clk`` paths that the change does not touch (carrier phase, window
builder, symbol and scan outputs), which took the setup slack of those
paths. Part of the output padding comes from the flow's reference for the
mean ``dsp_clk`` arrival, which landed on a FIFO SRAM's clock pin: the
macro test of the constraints reads 0 for the SRAM in the place-and-route
tool. Sign-off's own session takes flops and shows at least +93.6 ps of
output hold at FF on those ports, so they are padded more than they need.
The ADC inputs keep +34.7 ps of hold at FF, so about three buffers an input
are still over-padding, and their setup at SS fell to +3.8 ps on the flow's
extraction.

Not done
--------

The 40 ps bound of the ECO stage has not been seen to fail on a bad input.
The attempt ran without the calibrated estimates, the hold repair with
delay cells and the spare cells that the slice took at commits 23a4820 and
da7a5ae, and with the hold margins of release 1.1. The next attempt takes
those, the repair of the output reference, and hold repair at the routing
stage on the calibrated estimate with 6 ps.
