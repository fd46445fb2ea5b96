Mindoro-EQ integration notes
============================

These notes are for the team that places Mindoro-EQ in the ONU. The block is
delivered as the top ``mindoro_eq``, which contains eight copies of the
hardened slice ``eq_slice``, six ``fakeregfile_64x64`` FIFO macros and four
``fakeram_256x128`` history macros. Ports and registers are in the
Mindoro-EQ interface description; the arithmetic, clocks and resets are in
the Mindoro-EQ specification.

Hand-off views
--------------

``make handoff-eq_slice`` and ``make handoff-mindoro_eq`` build the views
from a clean checkout. Nothing under ``build/`` is committed.

.. list-table::
   :header-rows: 1

   * - view
     - slice
     - top
   * - GDS
     - ``build/eq_slice/final.gds``
     - ``build/mindoro_eq/final.gds``, with the slice stream merged in
   * - LEF abstract
     - ``build/eq_slice/eq_slice.lef``
     -
   * - Liberty, one file a corner
     - ``build/eq_slice/eq_slice_{slow,fast,typical}.lib``
     -
   * - netlist
     - ``build/eq_slice/final.v``
     - ``build/mindoro_eq/final.v``
   * - parasitics
     - ``build/eq_slice/route.spef``
     - ``build/mindoro_eq/route.spef``
   * - constraints
     - ``constraints/eq_slice.sdc``
     - ``constraints/mindoro_eq.sdc``

Each Liberty view of the slice is written in a session with one corner
loaded and from the constraints without a driving cell on the clock port,
so its clock-to-output and hold arcs belong to that corner alone. The
SRAM views of the kit are typical only, so every figure that passes through
a macro is an estimate.

Constraints
-----------

Both constraint files take the mode from the environment variable
``SIGNOFF_MODE`` (``func`` or ``shift``). They are in ps and fF. Port delays
count from the mean clock arrival at the registers, through the sign-off
helper that the files source.

.. list-table:: Top-level port budgets
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``adc_data``, ``adc_valid``
     - ``adc_clk`` at the pin
     - 450 ps of input delay
   * - ``symbol_data``, ``symbol_valid``
     - ``dsp_clk``
     - 450 ps of output delay
   * - ``cfg_in_*``, ``cfg_out_*``
     - ``cfg_clk``
     - 1.6 ns in and out
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 40% of the period

The slice's data ports are registered inside the slice. Its budgets give the
top 75% of the cycle ahead of a slice input and 80% after a slice output.

Clocks and resets
-----------------

``dsp_clk`` must enter at the south pin just east of the PLL keep-out. The
top's trunk carries it to the clock-control cluster in the middle channel and
from there to every slice through equal branches. ``adc_clk`` must be
forwarded with the ADC bus on the west edge. All four clocks are asynchronous
to each other.

Every reset pin is asynchronous, active low, and synchronized inside. Hold
each low for at least its minimum length (Mindoro-EQ specification, Resets):
64 ``dsp_clk`` and 4 ``cfg_clk`` cycles for ``dsp_rst_n``, 16 ``adc_clk``
and 8 ``dsp_clk`` cycles for ``adc_rst_n``, and 8 ``cfg_clk`` cycles for
``cfg_rst_n``. ``cfg_in_ready`` stays low until the block has restored its
configuration after a reset, which takes about 750 ns.

Test
----

``scan_mode`` is static. Change it only with the clocks stopped, and after a
return to ``func`` apply all three resets at their minimum lengths, because
shift leaves every register at an arbitrary value. ``scan_en`` opens every
regional clock gate. The twelve chains are listed in the interface
description (Top ports). Chains invert at every scan flop, because the kit's
scan flops have only an inverted output.

Power
-----

The top's supply mesh is on M8 and M9. The bump positions that the drop
analysis assumes are written by ``make ir-mindoro_eq`` to
``build/mindoro_eq/reports/power_sources.toml``; the package must feed the
mesh at those points, or the drop must be analysed again. Of the 3% static
drop per rail, 2.0% is the top's and 1.0% the slice's.
