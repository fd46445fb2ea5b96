Mindoro-EQ integration notes
============================

These notes are for the team that places Mindoro-EQ in the ONU. The block is
delivered as the top ``mindoro_eq``, a 452.736 x 282.960 um die in ASAP7 that
contains eight copies of the hardened slice ``eq_slice``, six
``fakeregfile_64x64`` FIFO macros and four ``fakeram_256x128`` history
macros. It runs at 1.0 GHz on ``dsp_clk``. Ports and registers are in the
Mindoro-EQ interface description, and the arithmetic, clocks and resets in the
Mindoro-EQ specification.

Release 1.4 is the current layout. It changes the routed top of release 1.3
in metal alone, so that the tap history counts every X first Y load as an
update (Mindoro-EQ specification, Tap update). ``ID[15:8]`` still reads
revision 2, so software cannot tell release 1.4 from release 1.3 by the
device. Every cell of the top stays where release 1.2 placed it, the change
is made from two spare cells, and only M1 to M5 and the vias V1 to V4 differ
from release 1.3 (see Release 1.4 masks). The slice is release 1.2's, its GDS
equal layer by layer. The outline, pins, pin order, pin layers, budgets,
clocks and supply feed of both levels are those of release 1.2, which kept
release 1.1's. Its layout code is commit 3e75577, and ``make signoff`` from a
clean clone into an empty build folder rebuilt the release 1.2 top and the
release 1.3 top byte for byte, built the release 1.4 ECO on them and gave
SIGNOFF PASS for the slice and the release 1.4 top, then ``--release`` at
both (runs/release_1_4.rst). Figures below are those of release 1.4 unless a
table says otherwise.

Release 1.3 changed the routed top of release 1.2 in metal alone:
``CONTROL`` gained bit 3, ``keep_snapshots``, and ``ID[15:8]`` reads
revision 2 (Mindoro-EQ specification, Registers), made from 19 spare cells.
Its layout code is commit 5e72b6e (runs/release_1_3.rst).

Release 1.2 rebuilt both levels from RTL with the release 1.1 function
(``ID`` revision 1), recovered hold buffers, area and power, and put in the
spare cells. Its layout code is commit 2c43826 (runs/release_1_2.rst).

Release 1.1 adds the ``LOCK_LOSSES`` register and the revision in ``ID`` to
the top by a functional ECO on the routed top of release 1.0; the slice is
unchanged. Its layout code is commit bb53888, and ``make signoff`` from a
clean clone into a build folder that started empty gave SIGNOFF PASS for the
slice, the top of release 1.0 and the top of release 1.1 (runs/release_1_1.rst).
Release 1.0 is commit dbedb75 (runs/release_1_0.rst); its routed top is the
same file as the layout of commit b10849f, and the release 1.1 build made it
again byte for byte. The ECO left the top's budgets, clocks and supply as
they were.
Each table names the run that made its figures. A figure marked *estimate*
passes through an SRAM view of the kit, which exists for the typical corner
only.

Hand-off views
--------------

``make handoff-eq_slice`` and ``make handoff-mindoro_eq_1_4`` build the views
of release 1.4 from a clean checkout into the build folder. Nothing under
``build/`` is committed. Build the slice first, because the top reads the
slice's abstract, timing views and stream, and its stages stop on a missing
input. ``make signoff`` builds them in that order. The release 1.4 top's views
have the names of the table below under ``build/mindoro_eq_1_4/``, with its
netlist in ``final.v``, and its shift views come from ``make
views-shift-mindoro_eq_1_4``. The names under ``build/mindoro_eq/`` are those
of the release 1.2 top, from which the ECOs start, and ``build/mindoro_eq_1_3/``
holds the release 1.3 top's routed DEF, netlist and GDS (its views come from
``make handoff-mindoro_eq_1_3``). The earlier released
layouts come from ``make releases``, which runs the commits of releases 1.0
and 1.1 into ``build/releases/build/`` (release 1.1's top under
``mindoro_eq_1_1/``, with its netlist in ``eco.v``) and the commit of release
1.2 into ``build/releases/build_1_2/``.

.. list-table::
   :header-rows: 1

   * - view
     - ``eq_slice``
     - ``mindoro_eq``
   * - layout (GDS)
     - ``build/eq_slice/final.gds``
     - ``build/mindoro_eq/final.gds``
   * - abstract (LEF)
     - ``build/eq_slice/eq_slice.lef``
     - ``build/mindoro_eq/mindoro_eq.lef``
   * - timing (Liberty), one file a corner
     - ``build/eq_slice/eq_slice_{slow,fast,typical}.lib``
     - ``build/mindoro_eq/mindoro_eq_{slow,fast,typical}.lib``
   * - timing of the test modes (Liberty), one file a corner
     - none needed (see Views of the test modes)
     - ``build/mindoro_eq/mindoro_eq_shift_{slow,fast,typical}.lib``
       (``make views-shift-mindoro_eq``)
   * - netlist
     - ``build/eq_slice/final.v``, also ``views/eq_slice.v``
     - ``build/mindoro_eq/final.v``, also ``views/mindoro_eq.v`` (after the
       power recovery; ``eco.v`` is the netlist before it and ``route.v`` the
       routed netlist before the ECO)
   * - parasitics (SPEF), one file a corner
     - ``build/eq_slice/views/eq_slice_{slow,fast,typical}.spef``
     - ``build/mindoro_eq/views/mindoro_eq_{slow,fast,typical}.spef``
   * - constraints, one file a mode
     - ``build/eq_slice/views/eq_slice_{func,shift}.sdc``
     - ``build/mindoro_eq/views/mindoro_eq_{func,shift}.sdc``, and
       ``mindoro_eq_capture.sdc`` from ``make views-shift-mindoro_eq``.
       Releases 1.3 and 1.4 have one file a mode and corner: these names for slow,
       and ``mindoro_eq_{func,shift,capture}_{fast,typical}.sdc`` (see
       Constraints of each corner)
   * - mean clock insertion at SS
     - ``build/eq_slice/eq_slice_insertion.txt``
     - ``build/mindoro_eq/mindoro_eq_insertion.txt``, a line a clock
   * - supply feed points
     -
     - ``build/mindoro_eq/reports/power_sources.toml``

The corners slow, fast and typical are the kit's SS, FF and TT. Each Liberty
view is written in a session with one corner loaded and without the port
drivers of the constraints, because a driver on a clock port would count into
every arc of the view. The views keep the scan arcs beside the functional ones,
because ``scan_en`` is left free while they are written.

Every view of the release builds was read back once by ``make
readback-eq_slice readback-mindoro_eq`` and, for release 1.1, ``make
readback-mindoro_eq_1_1`` (11 of 11 views at each level): the
LEF and each corner's Liberty view in the timer with a host netlist (the top's
netlist for the slice, a wrapper of one instance for the top), each corner's
SPEF with the level's netlist, the SDC of each mode, and the GDS in the layout
viewer. The three SPEF files of a level come from the kit's single set of RC
rules and differ only in rounding. The release 1.4 top passed ``make
readback-mindoro_eq_1_4`` (11 of 11 views, the GDS among them) and ``make
readback-shift-mindoro_eq_1_4`` (4 of 4), as the release 1.3 top had.

The timing-model writer leaves out every exception given with ``-to`` or
``-through``, and the functional views of the top carry no arc on
``scan_clk``. Constraints at the block's pins, below, gives what your
constraints must add for the first. The views of the test modes mend the
second.

Views of the test modes
~~~~~~~~~~~~~~~~~~~~~~~

The functional views time the top against ``dsp_clk``, ``adc_clk`` and
``cfg_clk`` with ``scan_mode`` held low, so ``scan_clk`` reaches no register
in them. ``make views-shift-mindoro_eq`` writes a second set from the same
database, one corner a session and without the port drivers, with
``scan_mode`` held high and ``scan_en`` left free. Every root then passes
``scan_clk``, and each view carries the shift arcs through the scan inputs
beside the capture arcs through the functional inputs, all on ``scan_clk``.
The same target writes the capture constraints,
``build/mindoro_eq/views/mindoro_eq_capture.sdc``. It reads the parasitics
that the views stage wrote, so it runs after ``make handoff-mindoro_eq``.
Another layout of the top takes its results folder and last stage from
``SHIFT_VIEWS_FOLDER`` and ``SHIFT_VIEWS_STAGE`` (``eco`` by default), for
example ``make views-shift-mindoro_eq SHIFT_VIEWS_FOLDER=mindoro_eq_1_1``
once that layout's hand-off is built.

Time the block in each mode with the views and pin values below, and load
the view of the session's corner.

.. list-table::
   :header-rows: 1

   * - mode
     - timing view
     - clock at the block
     - held at the block's pins
   * - ``func``
     - ``mindoro_eq_{slow,fast,typical}.lib``
     - ``dsp_clk``, ``adc_clk`` and ``cfg_clk`` on their own pins
     - ``scan_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - ``mindoro_eq_shift_{slow,fast,typical}.lib``
     - ``scan_clk``
     - ``scan_mode`` 1, ``scan_en`` 1
   * - ``capture``
     - ``mindoro_eq_shift_{slow,fast,typical}.lib``
     - ``scan_clk``
     - ``scan_mode`` 1, ``scan_en`` 0

The arcs of a view do not depend on ``scan_en``, so a shift view gives the
same arcs in shift and in capture, and the chip checks both kinds in either
mode. The functional clock pins have no arc in the shift views. The slice
needs no views of its own for the test modes: its only clock pin is ``clk``,
and its views, written with ``scan_en`` free, time that pin whichever clock
drives it.

``make readback-shift-mindoro_eq`` reads each corner's shift view into a
wrapper of one instance and times it with ``scan_clk`` in shift and in
capture, where each mode must find a path into the view and one out of it.
It also reads the capture constraints with the top's netlist and parasitics.
``make readback-shift-damaged`` puts the functional slow view, under the shift
view's library name, in place of the slow shift view, and must fail on it.
Both were run on shift views written from the database and parasitics of the
release 1.0 build:

.. list-table::
   :header-rows: 1

   * - view
     - read-back
   * - ``mindoro_eq_shift_slow.lib``
     - pass: 681 pins, 1,356 arc sets, setup +9,141.8 ps and hold +165.8 ps
       into the view, setup +9,545.8 ps out of it
   * - ``mindoro_eq_shift_fast.lib``
     - pass: hold +93.5 ps into the view
   * - ``mindoro_eq_shift_typical.lib``
     - pass: hold +122.1 ps into the view
   * - ``mindoro_eq_capture.sdc``
     - pass: clock ``scan_clk``, setup +4,915.3 ps and hold +17.5 ps at slow
   * - functional slow view in place of the shift view
     - fail, as it should: no path into or out of the view in either mode

The slacks are against the wrapper's zero port delays and say only that the
arcs are there.

The top's stream takes the slice's stream as the drawing of its eight copies.
The kit's SRAMs have no drawing, so the ten macro cells in
``build/mindoro_eq/final.gds`` are empty. You must merge the SRAM layouts from
their own source before the chip's DRC and LVS.

The constraints of each mode are written from the level's source file
(``constraints/eq_slice.sdc`` or ``constraints/mindoro_eq.sdc``), which holds
both modes and takes the mode from the environment variable ``SIGNOFF_MODE``.
Scan capture has a file of its own at each level
(``constraints/eq_slice_capture.sdc`` and
``constraints/mindoro_eq_capture.sdc``), so that the layout's inputs stay as
they were.
The source file places each port delay at the mean clock arrival of the
registers through a procedure that the sign-off command provides. The written files hold the
resulting delays as numbers and need no such procedure, but they belong to the layout
they were written from. They are in ps and fF.

Constraints of each corner
~~~~~~~~~~~~~~~~~~~~~~~~~~

A port budget counts from the mean clock arrival at the registers of its clock,
and the written constraints name one register whose arrival stands for that
mean (``-reference_pin``). The register nearest the mean is another one at
each corner, so release 1.4 writes the constraints of each mode for each
corner. The slow corner's file keeps the mode's name
(``mindoro_eq_func.sdc``), and the fast and typical files add the corner
(``mindoro_eq_func_fast.sdc``, ``mindoro_eq_func_typical.sdc``). Load the file
of the corner that your session times. ``make views-mindoro_eq_1_4`` writes
the functional and shift files, and ``make views-shift-mindoro_eq_1_4`` the
capture files.

The reference register is chosen as the sign-off timer chooses it. For each
mode and corner an openroad session reads the routed top, the parasitics
extracted with the cut resistances of sign-off's extraction
(``build/mindoro_eq_1_4/reference.spef``) and the mode's source constraints,
whose procedure picks the register. The SRAMs and the slices take no part,
because their masters are blocks. The place-and-route tool then writes the
constraints with that register in every ``-reference_pin``. Its own pick is
not used, because it counts the SRAMs' clock pins as registers and its
arrivals differ from openroad's by a few tenths of a picosecond, which is
enough to move the register nearest the mean. In shift the register is
picked with ``scan_en`` free, because with ``scan_en`` held high that session
leaves the 2,885 registers behind the tap-update clock gate out of the mean,
although ``scan_en`` opens that gate. Each choice is kept in
``reports/reference_pins_MODE_CORNER.txt``. The constraints of release 1.2
have one file a mode, with the register that the place-and-route tool picked
at the slow corner.

.. list-table:: Reference registers of release 1.4 (views and shift views of release 1.4)
   :header-rows: 1

   * - mode and clock
     - slow
     - fast
     - typical
   * - ``func``, ``dsp_clk``
     - ``u_carrier_phase.rotate[1][1][27]``
     - ``u_carrier_phase.vector[2][0][26]``
     - ``u_carrier_phase.rotate[1][0][14]``
   * - ``func``, ``adc_clk``
     - ``u_adc_capture.capture_data[291]``
     - ``u_adc_capture.capture_data[62]``
     - ``u_adc_capture.capture_data[62]``
   * - ``func``, ``cfg_clk``
     - ``u_config.config_init_taps[182]``
     - ``u_config.config_init_taps[50]``
     - ``u_config.config_init_taps[134]``
   * - ``shift`` and ``capture``, ``scan_clk``
     - ``u_config.config_init_taps[115]``
     - ``u_tap_history.ram_write_data[254]``
     - ``u_symbol_output.symbol_data[82]``

The table gives the register instances, and the reference is the clock pin
``CLK`` of each. The sign-off run of release 1.4 read the same register in
every port delay of each mode and corner. Release 1.3 had the same registers
but at typical, where ``u_symbol_output.symbol_data[61]`` (``func``) and
``u_carrier_phase.rotate[3][0][37]`` (test modes) lay nearest a mean that
has since moved by a fraction of a picosecond. Each of the nine release 1.3
files was read once in the timer with the top's netlist and the parasitics
of its corner. Every file loaded without a warning, and each of its
``-reference_pin`` entries (574 in ``func``, 1,354 in each test mode) named a
pin of the netlist:

.. list-table:: Worst slack of the per-corner constraint files, setup and hold (ps)
   :header-rows: 1

   * - mode
     - slow
     - fast
     - typical
   * - ``func``
     - +5.3, +17.0
     - +277.0, +9.6
     - +245.4, +13.7
   * - ``shift``
     - +4,953.9, +17.0
     - +5,468.1, +9.6
     - +5,278.8, +13.7
   * - ``capture``
     - +4,953.9, +17.0
     - +5,468.1, +9.6
     - +5,278.8, +13.7

These slacks use the views' parasitics (see Open items), not sign-off's. The
read-back of release 1.4 gave +5.3 and +17.0 ps for the slow ``func`` file
and +4,953.9 and +17.0 ps for the slow ``capture`` file, as above.

Port budgets
------------

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives
10 fF. The uncertainty is 30 ps for setup and 10 ps for hold on every clock,
and every cell and wire takes a 5% derate each way. The SRAM cells take 10%
each way, because their views are typical only. A budget counted from the mean
arrival is measured from the mean clock arrival at the registers of that
clock, not from the clock pin.

.. list-table:: Functional mode (``func``)
   :header-rows: 1

   * - ports
     - clock and reference
     - input delay, max and min (ps)
     - output delay, max and min (ps)
   * - ``adc_data``, ``adc_valid``
     - ``adc_clk`` at its pin
     - 450, 0
     -
   * - ``symbol_data``, ``symbol_valid``
     - ``dsp_clk``, mean arrival
     -
     - 450, 0
   * - ``cfg_in_valid``, ``cfg_in_data``, ``cfg_in_last``, ``cfg_out_ready``
     - ``cfg_clk``, mean arrival
     - 1,600, 0
     -
   * - ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``, ``cfg_out_last``
     - ``cfg_clk``, mean arrival
     -
     - 1,600, 0
   * - ``scan_in[0..9]``, ``scan_out[0..9]``
     - ``dsp_clk``, mean arrival
     - 400, 0
     - 400, 0
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``adc_clk``, mean arrival
     - 400, 0
     - 400, 0
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``cfg_clk``, mean arrival
     - 1,600, 0
     - 1,600, 0
   * - ``dsp_rst_n``, ``adc_rst_n``, ``cfg_rst_n``
     - own domain's clock
     - 0, and at most 1,000 from the pin to the synchronizer
     -
   * - ``scan_mode``, ``scan_en``
     - held at 0
     -
     -

The ADC bus is timed against ``adc_clk`` at its pin because the deserializer
forwards the clock with the data. The reset pins have no hold check, since the
first stage of each reset synchronizer may go metastable.

.. list-table:: Scan shift mode (``shift``)
   :header-rows: 1

   * - ports
     - clock and reference
     - input delay, max and min (ps)
     - output delay, max and min (ps)
   * - every input but ``dsp_clk``, ``adc_clk``, ``cfg_clk`` and ``scan_clk``
     - ``scan_clk``, mean arrival
     - 4,000, 0
     -
   * - every output
     - ``scan_clk``, mean arrival
     -
     - 4,000, 0
   * - ``scan_mode``, ``scan_en``
     - held at 1
     -
     -

.. list-table:: Scan capture mode (``capture``)
   :header-rows: 1

   * - ports
     - clock and reference
     - input delay, max and min (ps)
     - output delay, max and min (ps)
   * - every input but ``dsp_clk``, ``adc_clk``, ``cfg_clk`` and ``scan_clk``
     - ``scan_clk``, mean arrival
     - 4,000, 0
     -
   * - every output
     - ``scan_clk``, mean arrival
     -
     - 4,000, 0
   * - ``scan_mode``
     - held at 1
     -
     -
   * - ``scan_en``
     - held at 0
     -
     -

In capture every root passes ``scan_clk`` and every reset stays released, as in
shift, while each flop takes its functional input and each regional gate
follows its enable. The crossings between the three domains are then paths of
one clock, and they keep their setup and hold checks. Capture has no exception.

The scan ports take 40% of the period of their chain's clock in ``func`` and
40% of ``scan_clk``'s in the test modes.
The slice's own ports are registered inside the slice. Its constraints give
the top 75% of the cycle ahead of a slice input and 80% after a slice output.

The top's sign-off runs of releases 1.0, 1.1 and 1.2 met these budgets:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup, ``func``
     - +28.4 ps at SS (release 1.1: +23.7 ps, 1.0: +20.1 ps)
   * - hold, ``func``
     - +5.9 ps at FF (release 1.1: +6.9 ps)
   * - hold, ``shift``
     - +18.9 ps at SS, +5.9 ps at FF (release 1.1: +17.2 ps, +6.9 ps)
   * - port skew
     - 3 ps to 23 ps in ``func`` (limit 50 ps, 200 ps for ``cfg_clk``), 39 ps
       in ``shift`` (limit 500 ps); release 1.1: 6 to 13 ps and 148 ps
   * - slew, capacitance and fanout
     - no pin over its limit in either mode at any corner

Slack on a path through an SRAM is an estimate.

Capture was added to the sign-off configuration of both levels after release
1.0 and timed on the release 1.0 layouts, by the timing checks of the sign-off
command alone (``signoff run CONFIG --only timing``) and by the project's flat
timing check (``make check-flat-timing``):

.. list-table::
   :header-rows: 1

   * - level
     - setup, SS and FF
     - hold, SS and FF
     - run
   * - ``eq_slice``
     - +1,840.8 ps, +1,894.7 ps
     - +14.7 ps, +5.0 ps
     - slice timing run with capture
   * - ``mindoro_eq``, slices by their views
     - +4,943.9 ps, +5,452.8 ps
     - +17.2 ps, +6.9 ps
     - top timing run with capture
   * - ``mindoro_eq`` with its slices flat
     - +4,929.6 ps, +5,449.6 ps
     - +14.9 ps, +5.0 ps
     - ``make check-flat-timing``

Every figure equals shift's in the same run, because the kit's scan flop
checks both its data and its scan input against the clock whatever
``scan_en`` holds. The worst hold path of capture is therefore a chain link,
which carries no data in capture. In the flat run at FF it runs from
``u_slice_2/u_cma.digits_3[123]`` to the ``SI`` pin of
``u_slice_2/u_cma.digits_3[121]`` (+5.0 ps), and in the top's run from
``u_tap_update.pair_sum[0][19][0]`` to the ``SI`` pin of
``u_tap_update.acc[25][13]`` (+6.9 ps). In the flat run the worst hold path
into a functional data pin runs from the ``cfg_rst_n`` pin to the first stage
of its reset synchronizer, ``u_cfg_reset_sync.u_sync.stage[0]`` (+12.7 ps at
FF). The sign-off command's constraint check fails in capture on the
uncertainty of ``scan_clk`` at both levels, and at the slice on its period
too, because the specification's limits give ``scan_clk`` for shift only (see
Open items).

Constraints at the block's pins
-------------------------------

When the chip times the block by its timing views, its constraints must hold
the mode pins at the block and add the exceptions that the views cannot
carry. The crossings inside the block end on its own synchronizers, and every
arc of the functional views is on the clock of its own pin (read from the
release views), so the crossing exceptions need nothing at the pins. The test
modes have no exception. The reset pins are the only pins with exceptions of
their own. Each functional view gives them a setup arc against their domain's
clock and no hold arc, so the hold exception survives.

In releases 1.3 and 1.4 the setup tables of the three reset pins hold the block's part
of the bound, ``set_max_delay 1000 -ignore_clock_latency``: for each pair of
clock-pin and reset-pin slew, the delay from the pin to the first stage of its
synchronizer plus that stage's setup time, without the clock latency inside
the block. The model writer alone had credited that latency to the pin, which
gave a negative setup time.

.. list-table:: Reset setup at the smallest slews, rising and falling pin (ps, views stage of releases 1.3 and 1.4, equal to 0.01 ps)
   :header-rows: 1

   * - pin
     - slow
     - fast
     - typical
   * - ``dsp_rst_n``
     - 224.8, 226.6
     - 121.5, 119.9
     - 159.2, 158.8
   * - ``adc_rst_n``
     - 163.3, 180.7
     - 80.4, 81.6
     - 107.2, 113.3
   * - ``cfg_rst_n``
     - 177.9, 172.6
     - 91.4, 88.1
     - 122.6, 119.9

Before the rewrite, the slow view gave ``dsp_rst_n`` -184.1 ps at the
smallest slews. Liberty cannot express the bound itself. A setup arc is checked
against the edge at the block's clock pin, so it counts the chip's clock
latency to that pin and the clock's period, where the bound ignores latency
and holds 1,000 ps whatever the period. Your constraints must therefore still
add the bound and the hold exception below. The bound then takes the table's
value off the 1,000 ps, and the rest is left for the chip's wire to the pin.
``INST`` is the block's instance in the chip.

.. list-table::
   :header-rows: 1

   * - mode
     - constraint
     - reason
   * - ``func``
     - ``set_case_analysis 0`` on ``INST/scan_mode`` and ``INST/scan_en``
     - the root muxes pass the functional clocks and every flop takes its
       functional input
   * - ``shift``
     - ``set_case_analysis 1`` on ``INST/scan_mode`` and ``INST/scan_en``
     - every root passes ``scan_clk`` and every flop takes its scan input
   * - ``capture``
     - ``set_case_analysis 1`` on ``INST/scan_mode`` and ``set_case_analysis
       0`` on ``INST/scan_en``
     - every root passes ``scan_clk`` and every flop takes its functional
       input
   * - ``func``
     - ``set_max_delay 1000 -ignore_clock_latency -to`` the pins
       ``INST/dsp_rst_n``, ``INST/adc_rst_n`` and ``INST/cfg_rst_n``
     - each reset pin is asynchronous to every clock. With the release 1.3
       and 1.4 views the bound keeps the whole path from the chip's source to the
       synchronizer's first stage within one cycle, as the block's
       constraints keep its own part
   * - ``func``
     - ``set_false_path -hold -to`` the same three pins
     - the synchronizer's first stage may go metastable, so no hold check
       applies

In the test modes the reset pins are timed against ``scan_clk`` like any other
input, since ``scan_mode`` holds every reset released. The two reset
constraints were tried once in the timer on the release 1.0 functional slow
view in a wrapper of one instance: the bound replaced the setup check of
``dsp_rst_n``, and no hold check was left on it. On the release 1.3 slow view
(whose reset tables release 1.4 keeps), with a zero delay to each pin, the bound left 773.4 ps for ``dsp_rst_n``,
819.3 ps for ``adc_rst_n`` and 822.1 ps for ``cfg_rst_n``, each 1,000 ps less
the larger of its two table values, and no hold path.

If the chip times the block from its netlist instead, the block's written
constraints of each mode (``views/mindoro_eq_{func,shift,capture}.sdc``) hold
every exception that it needs, the crossings' among them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin
     - reaches
   * - ``dsp_clk``
     - 1.0 ns
     - south edge, just east of the PLL keep-out
     - the slices, the FIFO read side and every top register but those below
   * - ``adc_clk``
     - 1.0 ns
     - west edge, forwarded with the ADC bus
     - the capture registers and the FIFO write side
   * - ``cfg_clk``
     - 4.0 ns
     - north edge, with the configuration port
     - the configuration port and registers
   * - ``scan_clk``
     - 10 ns
     - south edge
     - every register in ``shift``

``dsp_clk`` and ``adc_clk`` must come from the same reference. Their phase is
free. All four clocks are otherwise asynchronous to each other, and every
crossing inside the block goes through the FIFO or a synchronizer.

Inside the block ``dsp_clk`` runs on a planned trunk. A feeder carries it from
the pin along the south band to the clock-control cluster in the middle
channel, and eight branches of equal length, layers and buffers take it from
the regional gates to the slices' ``clk`` pins. The trunk's route, cells and
derivation are given in the Trunk plan. The project's clock check
(``make check-clock-targets``) measured it on the release layout:

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - result
   * - insertion, ``dsp_clk`` pin to any sink, SS
     - 600 ps
     - 533.0 ps (release 1.1: 540.1 ps)
   * - skew within each slice, SS
     - 80 ps
     - 11.9 ps (release 1.1: 15.5 ps)
   * - skew across the block, SS
     - 100 ps
     - 92.3 ps over 29,162 registers (release 1.1: 85.0 ps)
   * - trunk arrivals at the eight slice ``clk`` pins, SS
     - within 20 ps
     - 292.9 to 298.7 ps (5.8 ps apart; release 1.1: 7.5 ps)
   * - trunk arrivals at the eight slice ``clk`` pins, FF
     - within 20 ps
     - 180.4 to 183.4 ps (3.0 ps apart; release 1.1: 4.8 ps)
   * - regional gate enables, setup slack at SS
     - positive
     - 457.0 to 503.4 ps (release 1.1: 385.6 to 477.1 ps)
   * - regional gate enables, hold slack at FF
     - positive
     - 210.3 to 225.6 ps (release 1.1: 220.8 to 249.7 ps)

The symbol outputs are timed from the mean arrival of ``dsp_clk`` at the
registers, so the clock that the FEC receives must be balanced against this
insertion, not against the ``dsp_clk`` pin.

In ``shift`` every domain's root mux passes ``scan_clk``. The scan clock tree
delays the ``adc_clk`` and ``cfg_clk`` branches until their registers arrive
with the ungated ``dsp_clk`` registers: 333.8 ps and 328.2 ps against 332.0 ps
(mindoro_eq sign-off 2, Shift-mode hold).

Release 1.2 balances the ``scan_clk`` branches on the crossings' own skew at
SS and FF instead, trims them again on the routed wires, and stops the flow if
a crossing is skewed by more than 40 ps either way. On the release layout the
worst crossing skew is 16.1 ps into ``adc_clk`` and 16.6 ps into ``cfg_clk``
(runs/top_clocking_1_2.rst).

Resets
------

Each domain has its own active-low reset pin, which may be asserted and
released at any time. It enters through a two-flop synchronizer of its own
domain, so every register inside can be a scan cell. The resets act
synchronously, so the clocks must run while a pin is low. Hold each pin low
for at least the length below (Mindoro-EQ specification, Resets).

.. list-table::
   :header-rows: 1

   * - pin
     - minimum low time
   * - ``dsp_rst_n``
     - 64 ``dsp_clk`` cycles and 4 ``cfg_clk`` cycles
   * - ``adc_rst_n``
     - 16 ``adc_clk`` cycles and 8 ``dsp_clk`` cycles
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles

At power-up, assert all three together. After a ``dsp_rst_n`` the
configuration side replays every register to the ``dsp_clk`` side and loads
the initial taps, which takes about 750 ns at ``TAPS = 5``. After a
``cfg_rst_n`` it reads the values in use back, in about 725 ns.
``cfg_in_ready`` stays low until either is done (Mindoro-EQ interface,
Configuration packets).

Scan test
---------

Both levels are full scan. ``scan_mode`` selects ``scan_clk`` at the root of
every domain and holds every reset released. It is static: change it only
with the clocks stopped, and after a return to ``func`` apply all three
resets at their minimum lengths, because shift leaves every register at an
arbitrary value. ``scan_en`` opens every regional clock gate. Shift at up to
100 MHz on ``scan_clk``.

The twelve chains each stay inside one clock domain. The kit's scan flop has
only an inverted output, so a chain's polarity is the parity of its
inversions, which the layout can change. The lengths and polarities below were
traced and shifted by the project's scan check (``make checks``, scan shift)
on the release netlists.
Take them again from any later netlist before you generate patterns.

.. list-table::
   :header-rows: 1

   * - chain
     - clock in ``func``
     - contents
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 3, 4, 6
     - ``dsp_clk``
     - the chain of that number in each slice, slices 0 to 7
     - 2,792
     - same
   * - 2, 5, 7
     - ``dsp_clk``
     - the chain of that number in each slice, slices 0 to 7
     - 2,800
     - same
   * - 8, 9
     - ``dsp_clk``
     - the top's ``dsp_clk`` registers
     - 3,396 and 3,397
     - same
   * - 10
     - ``adc_clk``
     - the top's ``adc_clk`` registers
     - 429
     - inverted
   * - 11
     - ``cfg_clk``
     - the top's ``cfg_clk`` registers
     - 632
     - inverted

Every functional flop is on a chain, 30,214 in all; the other 275 are tied
spare flops. The longest chain takes 3,397 shift cycles, 34.0 us at 100 MHz.
Release 1.3 put its two new registers, spare flops, on chains 9 and 11, each
behind a spare inverter that keeps the chain's polarity. Release 1.4 adds no
flop; the lengths and polarities above are those that the scan check traced
on the release 1.4 netlist.

Spare cells
~~~~~~~~~~~

From release 1.2 each level carries groups of spare cells for a later fix in
metal and vias alone: 37 groups at the top and 30 in each slice, 13 cells a
group (two NAND2, two NOR2, two inverters, two BUFx2, an AO22, an OA22, a scan
flop and a tie-low and a tie-high cell). Every input of a group, the flop's
clock included, is on the group's tie-low net ``spare_REGION_N_low``, the
outputs are open, and the cells are kept from repair. The spare flops are
on no chain (Mindoro-EQ specification, Modes). ``make spare-inventory``
writes the list that such a fix starts from: instance, cell, region, group,
location and orientation of every spare cell, as ``spares.tsv`` beside each
level's last DEF. A fix in a slice changes all eight copies alike.

Release 1.3 took 19 cells of four top groups, and two of its spare flops are
now on chains 9 and 11. Release 1.4 took two more, an inverter of group
``update_10`` and the AO22 of group ``update_5``. ``make
spare-inventory-1_4`` lists every spare cell of the release 1.4 top as used
or free. What is left for the next fix:

.. list-table:: Spare cells of the release 1.4 top
   :header-rows: 1

   * - region
     - groups
     - used
     - free
   * - ``update``
     - 14
     - 16 (groups 5, 10, 11 and 12)
     - 12 flops, 12 AO22, 12 OA22, 26 NAND2, 25 NOR2, 23 INV, 28 BUFx2
   * - ``config``
     - 5
     - 5 (group 2)
     - 5 flops, 4 AO22, 4 OA22, 8 NAND2, 9 NOR2, 10 INV, 10 BUFx2
   * - ``carrier``
     - 10
     - none
     - 10 flops, 10 AO22, 10 OA22, 20 NAND2, 20 NOR2, 20 INV, 20 BUFx2
   * - ``ingress``
     - 5
     - none
     - 5 flops, 5 AO22, 5 OA22, 10 NAND2, 10 NOR2, 10 INV, 10 BUFx2
   * - ``history``
     - 3
     - none
     - 3 flops, 3 AO22, 3 OA22, 6 NAND2, 6 NOR2, 6 INV, 6 BUFx2

Every group also keeps its tie-low and tie-high cell; the tie-low cells of the
five groups still tie their unused cells. The slice's 30 groups are all free.

Release 1.4 masks
-----------------

Release 1.4 needs new masks for M1 to M5 and the vias V1 to V4 against
release 1.3, and no others. ``make masks-mindoro_eq_1_4`` compares the GDS
of the release 1.4 top with that of the rebuilt release 1.3 top in the same
way as below, and fails on any other layer or on a moved cell. The change
rerouted seven nets with every other wire held.

.. list-table:: Layers that differ from release 1.3 (``make masks-mindoro_eq_1_4``)
   :header-rows: 1

   * - layer
     - GDS
     - shapes, 1.3 and 1.4
   * - M1
     - 19/0
     - 257,119 and 257,121
   * - V1
     - 21/0
     - 289,977 and 289,979
   * - M2
     - 20/0
     - 963,893 and 963,906
   * - V2
     - 25/0
     - 389,802 and 389,810
   * - M3
     - 30/0
     - 886,628 and 886,685
   * - V3
     - 35/0
     - 175,071 and 175,103
   * - M4
     - 40/0
     - 436,855 and 437,036
   * - V4
     - 45/0
     - 143,451 and 143,534
   * - M5
     - 50/0
     - 283,919 and 284,046

A chip that already carries release 1.3 needs these nine masks. One that
carries release 1.2 needs the same nine layers of release 1.4, since release
1.3 changed the same layers and no other.

Release 1.3 masks
-----------------

Release 1.3 needs new masks for M1 to M5 and the vias V1 to V4, and no
others. ``make masks-mindoro_eq_1_3`` compares the GDS of the release 1.3 top
with that of the rebuilt release 1.2 top layer by layer, each via placement
counted on the layers that the via draws, and fails on any other layer or on a
moved cell. M1 changes only where the vias of the rerouted nets land on the
cells' pins. The front-end layers, M6 to M9 and V5 to V8 are release 1.2's,
and the slice's GDS is release 1.2's on every layer. The change rerouted 52
nets with every other wire held.

.. list-table:: Layers that differ from release 1.2 (``make masks-mindoro_eq_1_3``)
   :header-rows: 1

   * - layer
     - GDS
     - shapes, 1.2 and 1.3
   * - M1
     - 19/0
     - 257,105 and 257,119
   * - V1
     - 21/0
     - 289,963 and 289,977
   * - M2
     - 20/0
     - 963,864 and 963,893
   * - V2
     - 25/0
     - 389,771 and 389,802
   * - M3
     - 30/0
     - 886,275 and 886,628
   * - V3
     - 35/0
     - 174,879 and 175,071
   * - M4
     - 40/0
     - 435,770 and 436,855
   * - V4
     - 45/0
     - 142,969 and 143,451
   * - M5
     - 50/0
     - 283,163 and 283,919

The software-visible change of release 1.3 is ``CONTROL`` bit 3 and
revision 2 in ``ID``, and that of release 1.4 the count of the tap history
at an X first Y load; every other register, port and pin is as in release
1.2.

Supply
------

The block's supply mesh is on M8 and M9. The drop analysis fed that mesh
from a bump array, which the chip's grid must provide:

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - array
     - 13 columns by 8 rows at a 35 um pitch, centred on the die
   * - first bump
     - VDD, centred at (16.368, 18.980) um from the die's lower left corner
   * - rails
     - checkerboard, VDD where row plus column is even (both counted from 0 at
       the lower left), 52 bumps a rail
   * - pad
     - 16 um on M9
   * - connection to the mesh
     - a via array over the pad's whole height on every M9 strap of the pad's
       rail that the pad covers by 0.5 um or more (five feed points 3.5 um
       apart in the middle of the covered part, in the analysis); 680 feed
       points on VDD and 700 on VSS

``flow/mindoro_eq/bumps.tcl`` places the array from the die size, and
``make ir-mindoro_eq`` writes each feed point to
``build/mindoro_eq/reports/power_sources.toml``. If the chip feeds the mesh
at other points, or through fewer of them, the drop must be analysed again.
The drop figures count from the feed points, so the drop in the bumps and the
package lies outside them. Of the 3% static drop per rail, 2.0% is the top's
and 1.0% the slice's.

Power
-----

All figures are at SS, 0.63 V and 100 C with the workload or idle activity of
the testbench.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - block at full load (workload)
     - 237.6 mW, *estimate*
     - top sign-off run of release 1.4 (237.64 mW, as release 1.3; release
       1.2 237.63 mW, release 1.1 248.14 mW), with each slice at its own
       run's 17.23 mW
   * - one slice at full load
     - 17.23 mW
     - slice sign-off run of release 1.4, the release 1.2 slice (release
       1.1: 17.99 mW), on the slice bench's workload
   * - standard cells at full load
     - 168.420 mW, *estimate*
     - ``make checks-1_4``, gated idle, on the release 1.4 layout (release
       1.3 the same; release 1.2: 168.420 mW and 10.985 mW; release 1.1:
       179.867 mW and 13.203 mW)
   * - standard cells at gated idle
     - 10.989 mW, *estimate*
     - as above
   * - gated idle against full load
     - 6.5% (limit 18%; release 1.1: 7.3%), *estimate*
     - as above

The gated idle state has no valid samples, every slice gate closed and
adaptation frozen. The two standard-cell figures leave out the ten macros, but
they are estimates too, because the cells next to the macros are timed with
the macros' typical-only views.

.. list-table:: Static drop
   :header-rows: 1

   * - level
     - limit
     - worst drop
     - run
   * - ``eq_slice``
     - 1.0%
     - 0.065% (0.41 mV) on VDD and 0.063% (0.40 mV) on VSS (release 1.0 and
       1.1: 0.083% and 0.076%)
     - slice sign-off run of release 1.4 (the release 1.2 slice)
   * - ``mindoro_eq``
     - 2.0%
     - 1.64% (10.4 mV) on VDD and 1.62% (10.2 mV) on VSS, at FIFO macros 1
       and 5, *estimate*, as in releases 1.2 and 1.3 (releases 1.0 and 1.1:
       1.68% and 1.66%)
     - top sign-off run of release 1.4

The top's drop analysis takes each SRAM at its Liberty power at the workload
plus the specification's assumed figure, 3 mW for a ``fakeregfile_64x64`` and
6 mW for a ``fakeram_256x128`` (Mindoro-EQ specification, Power and drop),
which comes to about 8.6 mW for each FIFO macro.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - status
     - run
   * - DRC of the top
     - the rule deck reads a sample of the die's windows in each run. On
       release 1.0 it read 770 of the 1,334 windows over eleven draws, on
       release 1.1 539 over five, and on release 1.2, a new layout, 556 over
       five. On release 1.3 the default draw and two seeds fixed in advance
       read 447, among them 35 of the 40 windows that hold its ECO's cells
       and wires; the five unread ones hold only rerouted wiring. On release
       1.4 the same seeds read 447 again, among them all 29 windows that hold
       its ECO's cells and wires. No draw found a marker that stock blocks do
       not also show. A marker outside the windows read would not have been
       seen.
     - top sign-off runs and ``--seed`` runs, runs/release_1_0.rst to
       runs/release_1_4.rst
   * - DRC of the slice
     - on release 1.0 the rule deck read all 88 windows of the die over nine
       draws, and on release 1.2 76 of them over five draws; neither found a
       marker that stock blocks do not also show.
     - slice sign-off runs and ``--seed`` runs, runs/release_1_0.rst and
       runs/release_1_2.rst
   * - mutants of the top
     - three survivors, which Mindoro-EQ verification, Mutants and coverage,
       explains as unobservable at the ports
     - top sign-off run of release 1.0
   * - release 1.4 on the device
     - ``ID`` reads revision 2 in releases 1.3 and 1.4, so software cannot
       tell them apart. Only a Y load without a window update of its own
       shows the difference, in ``HISTORY_POINTER`` and the entries.
     - Mindoro-EQ specification, revision table
   * - slew of the release 1.4 ECO net
     - ``eco_y_load``, an INVx1 driving 82 um to the AO22 of the update mark,
       has the top's worst slew at SS, 287.9 ps of the 320 ps limit, with
       +448.8 ps of setup at its endpoint
     - top sign-off run of release 1.4
   * - timing views of the top
     - no exceptions that end on a pin, which your constraints add (see
       Constraints at the block's pins). The reset pins' setup tables hold
       the block's part of their bound but not the bound. The functional
       views have no ``scan_clk`` arcs; use the shift views for the test
       modes.
     - read-back of release 1.0; read-back of the shift views
   * - parasitics of the top's views
     - the views' SPEF files come from the place-and-route tool's extraction, which leaves
       every via cut without resistance because the kit's technology LEF gives
       none. Sign-off's extraction gives each cut its resistance. With the
       views' SPEF the ``scan_clk`` arrivals at the top's 7,854 registers
       outside the macros come 1.5 to 25.0 ps early at slow (6.4 ps on
       average), 3.1 to 22.7 ps at fast and 2.6 to 23.7 ps at typical. The
       reference registers of the constraints are chosen on sign-off's
       parasitics, but the SPEF views, and the Liberty views timed on them,
       leave the cuts out. Time with your own extraction where a few
       picoseconds on a clock matter.
     - both SPEF files of release 1.3 read in turn with the capture
       constraints, at each corner
   * - ECO legalization
     - the timing ECO's bounded moves of neighbouring cells have not been
       needed on any layout so far, so that path of its script has not run.
       The release 1.1 ECO moves no base cell at all.
     - every ECO run
   * - SRAM views
     - typical only, so power, drop and the slack of paths through a macro
       are estimates. The macros are timed with a 10% derate each way
       instead of 5%.
     - every run
