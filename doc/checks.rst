Mindoro-EQ target checks
========================

Mindoro-EQ is signed off when the sign-off command passes at both levels and
the scripts in ``scripts/`` pass as well. The scripts cover what the command
does not: they shift through the scan chains, run the reset from X in four
states, time the top and its slices flat, and measure the specification's
targets that the command leaves out. Each one reads its inputs from the build
folder, prints what it does as it runs, gives one ``PASS`` or ``FAIL`` line
for every item it judges, and ends with the line ``N passed, N failed``. It
exits non-zero when anything failed. A check that cannot run fails too: a
missing file, a line that cannot be read, a tool that stops with an error or a
time-out is never a pass.

Running the checks
------------------

The rules are in ``scripts/checks.mk``, which the Makefile includes. Each
target writes its log to ``build/checks/NAME.log`` and its work files to
``build/checks/NAME/``. The simulator and the place-and-route tool are taken
from the tools' make include (see ``tools/README.rst``).

.. list-table::
   :header-rows: 1

   * - target
     - script
     - reads
   * - ``check-slvt``
     - ``slvt_share.py``
     - both levels' netlists
   * - ``check-scan-eq_slice``
     - ``scan_shift.py``
     - the slice's ``place.v`` and ``final.v``
   * - ``check-scan-mindoro_eq``
     - ``scan_shift.py``
     - the top's netlist with the slice's, and the SRAM models
   * - ``check-xcheck``
     - ``xcheck.py``
     - the RTL, the specification and the workload case's ADC words
   * - ``check-idle-power``
     - ``idle_power.py``
     - both netlists, both levels' parasitics and the testbench
   * - ``check-clock-eq_slice``
     - ``clock_targets.py``
     - the slice's netlist and parasitics
   * - ``check-clock-targets``
     - ``clock_targets.py``
     - both netlists and both levels' parasitics
   * - ``check-flat-timing``
     - ``flat_timing.py``
     - both netlists and both levels' parasitics
   * - ``checks``
     - all of the above but ``check-clock-eq_slice``
     -
   * - ``checks-damaged``
     - each script on a damaged input
     - as above
   * - ``trunk-plan``
     - ``trunk_plan.py``, after ``check-clock-targets``
     - that check's arrivals; writes ``doc/trunk_plan.rst``
   * - ``readback-eq_slice``, ``readback-mindoro_eq``
     - ``readback.py``
     - a level's hand-off views, with the top's netlist as host
   * - ``readback-damaged``
     - ``readback.py`` on a slow Liberty view cut in half
     - as above
   * - ``readback-shift-mindoro_eq``, ``readback-shift-damaged``
     - ``readback.py --mode shift``, the second on the functional slow view
     - the top's shift views and capture constraints

The netlists are ``build/LEVEL/final.v`` and the parasitics
``build/LEVEL/route.spef``. Give ``CHECK_NETLIST=synth`` to read the
synthesized netlists instead, for example while the layout is not done; the
power check then leaves the wires out and says so. ``SLICE_SPEF`` and
``TOP_SPEF`` name other parasitics, such as those that the sign-off command
extracts. The slice's parasitics are read once for each of its eight copies,
under the copy's instance name. Where parasitics are read, every driver whose
net has loads must have them, or the check fails, since a SPEF file from
another run of the layout would otherwise pass unnoticed.

SLVT share
----------

``slvt_share.py`` counts the standard cells of each level by threshold
voltage, from the cell name's suffix, and adds eight slices to the top for
the whole block. Tap, filler and decap cells, the SRAMs and the slice
instances at the top are left out. A cell that is neither a kit cell nor a
known macro fails the count. The limit is SLVT at most 28% of the cells
(Mindoro-EQ specification, Power and drop), held for each level and for the
block.

Scan shift
----------

``scan_shift.py`` first traces every chain in the netlist, from
``scan_in[i]`` through buffers and inverters to each scan flop's ``SI`` and on
from its ``QN``, until it reaches ``scan_out[i]``. A chain that forks, stops,
loops or ends on another chain's output fails, and so does any flop that no
chain passes through. The trace gives each chain's length and the number of
inversions along it. ASAP7's scan flop has only ``QN``, so every flop inverts.

The script then writes a small testbench that holds the shift mode
(``scan_en`` high, and at the top ``scan_mode`` high and every reset pin
released), clocks the shift clock at 100 MHz and drives a random pattern into
every ``scan_in`` for the length of the longest chain plus 64 cycles. The
netlist runs from X with the kit's cell models and their timing left out. Each
``scan_out`` must then give its input pattern back, delayed by exactly the
chain's length and inverted where the chain's inversions are odd. The LVT and
SLVT cells run on the kit's RVT models through thin wrappers that the script
writes into its work folder.

At the top the trace runs through the slices, so chains 0 to 7 come out eight
slice chains long.

Reset from X
------------

``xcheck.py`` runs the RTL of the top in four states with no initial values.
It reads the minimum reset lengths and the clock periods from the Mindoro-EQ
specification (Clocks and Resets) and turns each into nanoseconds. Where the
specification gives a range of ``dsp_clk`` periods (0.909 to 1.0 ns, with
``adc_clk`` at that of ``dsp_clk``), the whole check runs once at each end of
the range: 58.176 ns for ``dsp_rst_n``, 14.544 ns for ``adc_rst_n`` and 32 ns
for ``cfg_rst_n`` at 0.909 ns, and 64, 16 and 32 ns at 1.0 ns. A period cell
that it cannot read stops the check. The bench ``scripts/xcheck_bench.sv``
asserts all three resets together for exactly those lengths, then sends 400 ADC words of the workload case and reads
the ``ID`` register. From the release of each domain's reset on, it samples on
every falling clock edge:

* ``cfg_in_ready``, ``cfg_out_valid`` and ``cfg_out_last`` on ``cfg_clk``,
* ``symbol_valid``, and each slice's ``gradient_valid``, ``fourth_valid`` and
  ``symbol_valid`` at the slice ports, on ``dsp_clk``,
* ``symbol_data`` in every cycle where ``symbol_valid`` is 1.

None may be X or Z. The run is then repeated after 64 cycles of shift mode in
which every data input is X, as a scan test leaves the registers. Each run
must also have put out at least one symbol block and answered the read, or the
data check would have judged nothing.

Gated-idle power
----------------

``idle_power.py`` measures the standard-cell power of the gated idle state
against full load. The limit is 18% (Mindoro-EQ specification, Power and
drop), at SS, 0.63 V and 100 C.

For each of the testbench's ``workload`` and ``idle`` runs, the script runs
the bench whole on the netlists and reads the window that the bench reports
(``load_start_ns`` to ``load_end_ns``, ``idle_start_ns`` to ``idle_end_ns``).
It runs the bench again, recording the activity of every net in that window
only. The simulator records the nets of each module but not the pins of the
kit's cells, so the script writes each cell pin with the activity of its net
before the timer reads the file. The timer then reads the SS libraries, both
netlists linked flat, the constraints of the functional mode, the parasitics
of the top and of each slice copy, and the activity, and reports the power.
Standard-cell power is the total less the macros (the ten SRAMs) and the pads.
At least 95% of the pins must carry recorded activity.

The scan flops of the final netlists have no reset, so the bench would stop
on an unknown ``scan_out``. Every register of the kit's cells therefore
starts at a random 0 or 1 from a fixed seed, while the bench, the nets and the
SRAM models stay four-state. The simulator's option for this stands in
``tools/tools.mk`` (``SIM_RANDOM_START``).

The bench's own verdict on the netlist is reported as an item of its own, so
that a power figure from a failing run can be seen for what it is.

Clock targets
-------------

``clock_targets.py`` times ``dsp_clk`` in the functional mode, in one timer
session for each corner, and reads the late arrival (with the 5% late derate)
at every register clock pin and every SRAM clock pin. Skew is the spread of
those late arrivals over the registers in question.

.. list-table::
   :header-rows: 1

   * - item
     - corner
     - limit
   * - insertion, ``dsp_clk`` pin to every sink
     - SS
     - 600 ps
   * - skew within each slice
     - SS
     - 80 ps
   * - skew across the block
     - SS
     - 100 ps
   * - spread of the trunk arrivals at the eight slice ``clk`` pins
     - SS and FF
     - 20 ps

The trunk arrival of a slice is taken at the first cell behind its ``clk``
pin, so it includes the slice's own short wire from the pin, which is the same
in every copy. The script also writes the trunk plan: each slice's trunk
arrival at both corners, and for each regional gate its region, the setup
slack of its clock-gating check at SS, the hold slack at FF and the arrivals
of its clock and enable. The gating slacks are reported, not judged, since
the sign-off command judges them.

With the slice's netlist and parasitics alone (``check-clock-eq_slice``),
the script judges the skew within the slice and prints the insertion from the
slice's ``clk`` pin.

Flat timing
-----------

``flat_timing.py`` times the top with its eight slices flat, as the sign-off
command does not. For each mode (``func``, ``shift`` and ``capture``) and
corner (SS and FF) it links both netlists, reads the top's parasitics and the
slice's once for each copy under that copy's instance name, reads the top's
constraints of that mode with the clocks propagated, and reports setup and
hold WNS and TNS and the worst paths. Setup and hold slack must not be
negative anywhere. ``--mode`` times one mode alone.

Capture reads ``constraints/mindoro_eq_capture.sdc``, the other modes
``constraints/mindoro_eq.sdc``. The kit's scan flop checks its ``SI`` pin in
every mode, so the worst hold path of a mode may be a chain link. The script
therefore also prints the worst hold path into a functional data pin
(``PATH data``), which is the one that capture depends on.

Scan capture
~~~~~~~~~~~~

The sign-off configuration of each level has a ``capture`` mode
(``scan_mode`` 1 and ``scan_en`` 0 at the top, ``scan_en`` 0 at the slice).
The specification's limits give ``scan_clk`` its period and uncertainty for
``shift`` only, so each configuration gives the same 10 ns and 10 ps and
30 ps to ``scan_clk`` in ``capture``, and the sign-off command judges the
capture constraints and slack like those of any other mode. The flat timing
check times capture too, at SS and FF. On the release 1.0 layouts (``make check-flat-timing``) it gave:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - hold WNS
     - worst hold path
     - worst hold path into a functional data pin
   * - SS
     - +4,929.6 ps
     - +14.9 ps
     - ``u_slice_0/u_cma.digits_3[123]`` to ``u_slice_0/u_cma.digits_3[121]/SI``
     - +32.0 ps, ``u_slice_0/window_q[82]`` to
       ``u_slice_0/u_cma.window_1[82]/D``
   * - FF
     - +5,449.6 ps
     - +5.0 ps
     - ``u_slice_2/u_cma.digits_3[123]`` to ``u_slice_2/u_cma.digits_3[121]/SI``
     - +12.7 ps, ``cfg_rst_n`` to ``u_cfg_reset_sync.u_sync.stage[0]/D``

Each figure equals the shift mode's of the same run. In the same invocation
``func`` gave setup +5.7 ps at SS and hold +5.0 ps at FF, and ``shift`` hold
+14.9 ps at SS and +5.0 ps at FF, as in the release record.

Seen to fail
------------

``make checks-damaged`` runs each script on a damaged input and passes only
when every run fails on the item that the damage aims at.

.. list-table::
   :header-rows: 1

   * - script
     - damage
     - failing item
   * - ``slvt_share.py``
     - ``tests/cases/checks/slvt_over_limit.v``, a netlist with 30% SLVT
     - ``eq_slice SLVT share``
   * - ``scan_shift.py --damage cut``
     - the ``SI`` pin of the middle flop of chain 0 tied low, in a copy
     - ``chain 0 traced``
   * - ``scan_shift.py --damage enable``
     - the ``SE`` pin of that flop tied low, so the trace holds but the shift
       does not
     - ``chain 0 shifts``
   * - ``xcheck.py --damage``
     - a copy of the RTL in which the response counter of the configuration
       port has no reset
     - ``cfg_out_valid known``
   * - ``idle_power.py --damage``
     - the enables of the eight slice gates tied high, in a copy of the top
       netlist (25.9% on the final netlists)
     - ``gated idle against full load``
   * - ``clock_targets.py --damage leaf``
     - three hold buffers put ahead of one leaf net's clock pins (skew
       478 ps on the routed slice)
     - ``SS skew in eq_slice``
   * - ``clock_targets.py --damage trunk``
     - three hold buffers put ahead of the clock root of one slice
     - ``SS trunk arrivals``
   * - ``flat_timing.py --damage``
     - three hold buffers put ahead of the worst setup endpoint
     - ``func SS setup``

A damage of the last two kinds means something only once the undamaged run
passes.

Runs so far
-----------

.. list-table::
   :header-rows: 1

   * - script
     - input
     - result
   * - ``slvt_share.py``
     - routed slice (``final.v``)
     - pass: 8.72% of 32,096 cells
   * - ``slvt_share.py``
     - synthesized slice and first synthesis of the top
     - pass: slice 5.97% of 28,918, top 7.87% of 35,725, block 6.23% of
       267,069
   * - ``scan_shift.py``
     - slice ``place.v`` and ``final.v``
     - pass: eight chains of 349 to 350 flops, 2,795 of 2,795 flops chained,
       every chain shifts
   * - ``xcheck.py``
     - RTL
     - pass: 64 items
   * - ``idle_power.py``
     - synthesized slice and first synthesis of the top, no parasitics
       (estimate)
     - pass: workload 123.75 mW, idle 6.25 mW, ratio 5.0%, every pin with
       activity; both bench runs pass on the netlists
   * - ``clock_targets.py``
     - routed slice with its parasitics
     - pass: insertion 177.5 ps from ``clk`` (with the port's driver), skew
       10.1 ps
   * - ``flat_timing.py``
     - first synthesis of the top with the routed slice and its parasitics
     - runs through all four sessions; the top has no layout yet, so its
       figures mean nothing and the parasitics item fails

On the routed levels (slice at commit db3ebf3, top after its ECO at commit
89b0664, ``make checks`` with their parasitics) every check passes:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``slvt_share.py``
     - slice 10.86% of 32,553 cells, top 9.76% of 61,245, block 10.65% of
       321,669
   * - ``scan_shift.py``
     - slice ``place.v`` and ``final.v``: eight chains each; top: twelve
       chains, 30,204 of 30,204 flops chained, every chain shifts
   * - ``xcheck.py``
     - every control output known after the resets and after a shift
   * - ``idle_power.py``
     - workload 178.39 mW, idle 12.90 mW, ratio 7.2%, every pin with
       activity, both bench runs pass on the netlists
   * - ``clock_targets.py``
     - insertion 529.9 ps, skew 15.5 ps in each slice and 75.6 ps across the
       block, trunk arrivals 9.5 ps apart at SS and 5.5 ps at FF, gate enable
       slack 452.7 ps and more
   * - ``flat_timing.py``
     - ``func`` setup +9.3 ps at SS, hold +3.4 ps at FF; ``shift`` hold
       +14.9 ps at SS, +3.4 ps at FF

Every damage of the table above was then seen to fail on its item
(``make checks-damaged`` on the same layouts): the trunk damage gave a spread
of 286.2 ps at the slice clk pins, and the flat timing damage func setup
-128.6 ps at SS.

Hand-off views
--------------

``readback.py`` reads every hand-off view of a level once: the LEF abstract
and each corner's Liberty view into the timer with a host netlist (the top's
netlist for the slice, a wrapper of one instance for the top), each corner's
SPEF with the level's own netlist, the SDC of each mode, and the GDS into the
layout viewer, where only the two SRAM cells may be empty. It prints one line
for each view and fails on a view that is missing, empty or cannot be read,
and on any warning of the timer other than the cells without Liberty (taps and
fill). ``make readback-damaged`` cuts the slow Liberty view of the slice in
half and must fail on it. ``make signoff`` ends with both read-backs.

With ``--mode shift`` the script reads the top's shift views instead
(``make readback-shift-mindoro_eq``): each corner's view in the wrapper, timed
with ``scan_clk`` alone in shift and in capture, and the capture constraints
with the top's netlist and slow parasitics. In each mode a view must give a
path into it and one out of it, which a view without ``scan_clk`` arcs does
not. ``make readback-shift-damaged`` reads the functional slow view under the
shift view's library name in place of the slow shift view and must fail on
``mindoro_eq liberty_shift_slow``. On shift views written from the release
1.0 database both behaved so: 4 of 4 items passed, and the damaged run failed
on that item alone.

``trunk_plan.py`` writes the trunk plan, a document of the hand-off, from the
arrivals that ``check-clock-targets`` timed. It names the layout by
``LAYOUT_ID`` (``git describe`` by default) and the checksum of the top's DEF,
and writes nothing if an arrival file is missing or cannot be read.

Hold buffer chains
------------------

``hold_chains.py`` splits the hold buffers of a signed-off level into those
that hold needs and padding, for ``make breakdown`` (the method is in Power,
area and hold buffers of release 1.1, Hold buffers by chain). It runs
``hold_chains.tcl`` once for each mode and corner, and each run loads the level
as the sign-off command's own timing session of that mode and corner loads it.
It therefore reads these files of the sign-off run folder that you give with
``--signoff``:

.. list-table::
   :header-rows: 1

   * - file
     - what is read
     - read by
   * - ``report.json``
     - the level's name, and the setup and hold slack of each mode and corner
     - ``hold_chains.py``
   * - ``timing/MODE/CORNER/sta.tcl``
     - the settings ``odb``, ``libs``, ``spef``, ``sdc``, ``vars``, ``root``
       and ``helper`` of its header, evaluated in a safe interpreter; no other
       line of the script runs
     - ``hold_chains.tcl``
   * - ``layout/export.tcl``
     - the setting ``lefs`` of its header, read the same way
     - ``hold_chains.tcl``
   * - ``layout/final.def``
     - the layout that the session reads (the name of ``odb`` with ``.def``),
       and the hold buffers in its ``COMPONENTS`` section
     - both
   * - ``parasitics/CORNER.spef``
     - the wires, as ``spef`` names them
     - ``hold_chains.tcl``
   * - ``timing/MODE/CORNER/sta.tsv``
     - each endpoint's hold slack (the ``slack min`` records)
     - ``hold_chains.py``

The session then sources the file that ``helper`` names (the constraint
procedures of the sign-off command, ``/opt/signoff/sdc.tcl``) and the
constraints. Paths under the checkout that the run recorded are taken from
``--build`` and from this checkout when the recorded ones are gone.

The session repeats the loading steps of ``sta.tcl`` instead of running it, so
a new version of the sign-off command could change those steps unseen. Two
guards stop the script then, and neither lets a setting be read as empty:

* Before any session, ``hold_chains.py`` takes the sha256 of every
  ``sta.tcl`` that it will use and of ``export.tcl``, with the value of each
  line that begins with ``set ::so::NAME`` left out, since those values name
  the run's own files. Each digest must equal the one recorded in the script
  (``SIGNOFF_SCRIPTS``). The 45 session scripts and 5 export scripts of the
  sign-off runs of releases 1.1 and 1.2 (sign-off 1.6d) all give the recorded
  digests. A changed or missing script fails the item ``sign-off scripts as
  recorded``, which names the first such file. You must then compare the
  steps of ``hold_chains.tcl`` with the new script and change them where they
  differ before you record the new digest.
* In each session, ``hold_chains.tcl`` requires every setting that it takes
  to stand in the header exactly once and to hold a value (pairs of names and
  values for ``vars``). Otherwise it stops with an error that names the
  script and the setting.

Further on, the script compares each session's unmodified timing with
sign-off's own figures (the same endpoints, and the worst hold within 0.1 ps),
so a load that differs from sign-off's in a way that the guards do not see
fails there.

Both guards were seen to fail on a changed copy of the release 1.2 slice run.
With one line added to the ``func`` SS session script (a late cell derate of
1.10 after the constraints), the script stopped before any session::

   FAIL sign-off scripts as recorded: 1 of 4 changed, first the timing session
   .../timing/func/SS/sta.tcl (sha256 68fc902baef36913, recorded b3848f55c4a6f3f2); ...
   0 passed, 1 failed

With the ``set ::so::spef`` line taken out of the ``func`` TT session script,
``hold_chains.tcl`` alone stopped with ``sign-off's script
.../timing/func/TT/sta.tcl sets ::so::spef nowhere: the script has changed``.
On the unchanged slice run of release 1.2 (``--mode func``), 19 items passed:
all four scripts matched, the three sessions found the 643 hold buffers of the
DEF, and each corner's worst hold came within 0.02 ps of sign-off's.
