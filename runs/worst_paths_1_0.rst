Worst paths and hold buffers of release 1.0
===========================================

The run records of release 1.0 give each level's verdict and worst slack, but
not the paths behind them. This record reads them from the release 1.0
sign-off of commit dbedb75, in the release build folder: the ``--release``
runs in ``build/so/eq_slice_release`` and ``build/so/mindoro_eq_release``.
The ``make signoff`` runs of the same build (``build/signoff/eq_slice`` and
``build/signoff/mindoro_eq``) hold byte-identical timing reports and give the
same excerpts. Neither level has a capture mode in sign-off, so each shows
``func`` and ``shift``.

Worst paths
-----------

``scripts/worst_paths.py`` reads a level's sign-off folder and prints, for
each mode, the worst path of ``timing/MODE/SS/setup.rpt`` and of
``timing/MODE/FF/hold.rpt``, with its five largest stages and a line on what
limits it. It re-times nothing. The reports list output pins only, so each
cell's figure includes the wire into it, and the last line of a path is the
wire into the endpoint. A missing report or mode, a line that it cannot read,
or a slack that does not follow from the arrival and required times ends it
with exit 1. You run it as::

   scripts/worst_paths.py build/so/eq_slice_release --level eq_slice
   scripts/worst_paths.py build/so/mindoro_eq_release --level mindoro_eq

Its excerpt of the top's worst setup path::

   mindoro_eq func setup SS: slack +20.1 ps, group dsp_clk
     start  u_slice_2 (rising edge-triggered flip-flop clocked by dsp_clk)
     end    u_carrier_phase.pair_sum[1][0][1][11]$_DFF_P_/D
     stage   285.5 ps  u_slice_2/fourth_valid (eq_slice)
     stage    61.9 ps  _65922_ (AND2x2_ASAP7_75t_L)
     stage    39.6 ps  hold34240 (BUFx4_ASAP7_75t_R)
     stage    38.8 ps  hold34235 (BUFx2_ASAP7_75t_R)
     stage    33.0 ps  _65923_ (AND2x2_ASAP7_75t_R)
     limit  the clock-to-output of u_slice_2 (eq_slice), 285.5 ps, in 34 stages
            of 1093.2 ps, 8 hold buffers taking 250.5 ps, a long wire from
            u_slice_2/fourth_valid (24.1 fF at fanout 1)

.. list-table:: ``mindoro_eq``
   :header-rows: 1

   * - mode, check
     - slack
     - start, end
     - largest stages (ps)
     - limited by
   * - ``func`` setup, SS
     - +20.1 ps
     - ``u_slice_2`` to ``u_carrier_phase.pair_sum[1][0][1][11]``
     - 285.5 ``u_slice_2/fourth_valid``, 61.9 ``_65922_``, 39.6
       ``hold34240``, 38.8 ``hold34235``, 33.0 ``_65923_``
     - the slice's clock-to-output, a carry chain of eleven full adders and
       8 hold buffers (250.5 ps)
   * - ``func`` hold, FF
     - +6.9 ps
     - ``u_tap_update.pair_sum[0][19][0]`` to ``u_tap_update.acc[25][13]/SI``
     - 23.1 (the flop's own clock-to-output), 0.1 wire
     - a scan hop between neighbours on one leaf, 23.3 ps against 15.8 ps of
       hold time and uncertainty, with 0.6 ps of skew
   * - ``shift`` setup, SS
     - +4943.9 ps
     - ``cfg_in_last`` to ``u_config.request_data[8]/D``
     - 90.6 ``_54940_``, 86.8 ``_48891_``, 78.6 ``rebuffer39``, 78.4
       ``_48890_``, 74.3 ``_48894_``
     - the 4000 ps input delay of the port, then 15 stages of 880.3 ps
   * - ``shift`` hold, FF
     - +6.9 ps
     - the same scan hop as in ``func``
     - 23.1, 0.1 wire
     - as in ``func``

.. list-table:: ``eq_slice``
   :header-rows: 1

   * - mode, check
     - slack
     - start, end
     - largest stages (ps)
     - limited by
   * - ``func`` setup, SS
     - +11.4 ps
     - ``carrier_data[1]`` to ``carrier_q[1]/D``
     - 71.6 ``input2841``, 25.4 ``hold6474``, 19.4 wire into the flop, 3.4
       the port
     - the 750 ps input delay, then a long wire from ``input2841`` (16.7 fF
       at fanout 1) and one hold buffer
   * - ``func`` hold, FF
     - +5.0 ps
     - ``u_cma.digits_3[123]`` to ``u_cma.digits_3[121]/SI``
     - 25.6, 0.1 wire
     - a scan hop, 25.6 ps against 17.4 ps of hold time and uncertainty, with
       3.3 ps of skew
   * - ``shift`` setup, SS
     - +1840.8 ps
     - ``gradient_data[60]`` to its port
     - 64.7 the flop, 47.3 ``output3449``, 20.0 ``_33490_``, 1.2 wire
     - the 8000 ps output delay of the port
   * - ``shift`` hold, FF
     - +5.0 ps
     - the same scan hop as in ``func``
     - 25.6, 0.1 wire
     - as in ``func``

The worst setup of the top is not the configuration crossing
(``u_config.request_address[1]`` to ``u_config.radius[18]``, +52.1 ps of its
1 ns max-delay bound), which is the worst only of its own path group. Its 12
hold buffers take 429.4 ps of its 929.5 ps at SS. Both levels' worst hold paths
are scan hops from ``QN`` to ``SI`` with no cell between.

The script was seen to fail on a damaged copy of the top's timing folder under
``/var/cache/mindoro-eq/h3/damaged``. With ``library setup time`` renamed in one
line, and then with ``shift/FF/hold.rpt`` removed, it stopped with exit 1::

   worst_paths: .../timing/func/SS/setup.rpt:37: unknown line 'library set-up time'
   worst_paths: .../timing/shift/FF/hold.rpt: missing

A slack changed by 10 ps in the same report also stopped it (``slack 0.0621
does not follow from arrival 0.9295 and required 0.9816``).

Hold buffers on two paths
-------------------------

The flow repairs hold with ``scan_en`` free, in the functional mode and in a
shift mode whose three domains share ``scan_clk``. The top's routed database
holds 16,677 hold buffers among its 65,145 placed cells: 243 from placement,
7,889 from the clock-tree stage, 7,362 from the routing stage and 1,183 from
the ECO (counted by name in ``place.def``, ``cts.odb``, ``final.def`` and
``eco.def``). Of the buffers on the two paths, ``hold26309`` to
``hold26311`` come from the clock-tree stage and the other 17 from the hold
repair of the routing stage (``repair_timing`` in
``flow/mindoro_eq/route.tcl``). None comes from the ECO, and its trade of
hold buffers for LVT ones moved none, since no setup path was under its 5 ps
margin.

Each buffer was timed in the timing tool on the routed database
(``build/mindoro_eq/eco.odb``) with sign-off's parasitics of the ``--release``
run, in three modes and at FF and SS. Capture is the shift mode's clocks with
``scan_mode`` at 1 and ``scan_en`` at 0. For each buffer the script took the
worst hold path through its output, then set its own cell delay to zero,
timed the paths through it again, and took the annotation off. A chain of
buffers was taken out the same way, all at once. The wires of a zeroed buffer
stay, so a figure without a buffer is that of the same wires with one cell
less. The script was kept outside the project and ran with the command that
``PNR_CHECK`` names, with four threads, once for each stage, mode and corner.
Its commands are:

::

   read_liberty ...      ;# the kit's views of one corner (sign-off's copies of the
                         ;# sequential ones), both SRAM views, the slice's fast or slow view
   read_db build/mindoro_eq/eco.odb
   read_spef build/so/mindoro_eq_release/parasitics/FF.spef      ;# or SS.spef
   set ::clock_tree_built 1
   set ::SIGNOFF_MODE func                                       ;# or shift
   set ::scan_enable_free 1                                      ;# capture only
   read_sdc constraints/mindoro_eq.sdc
   set_case_analysis 1 [get_ports scan_mode]                     ;# capture only
   set_case_analysis 0 [get_ports scan_en]                       ;# capture only
   set_propagated_clock [all_clocks]
   find_timing_paths -path_delay min -through [get_pins hold26309/Y] \
       -group_path_count 1 -endpoint_path_count 1
   set_assigned_delay -cell -min -from [get_pins hold26309/A] -to [get_pins hold26309/Y] 0
   find_timing_paths -path_delay min -through [get_pins hold26309/Y] \
       -group_path_count 1 -endpoint_path_count 1
   sta::remove_delay_slew_annotations

For the stages' own view, ``groute.odb`` and ``cts.odb`` took the place of
``eco.odb``, with ``source $PLATFORM_DIR/setRC.tcl`` and
``estimate_parasitics -global_routing`` or ``-placement`` in place of the
SPEF. On the release layout the sessions came within 0.03 ps of sign-off's
worst hold at FF (+6.88 ps) and SS (+17.25 ps), and within 0.1 ps of its
``func`` setup at SS (+20.13 ps).

Every buffer's worst hold check is at FF. Shift and capture give the same
figures, because the flop's hold check at ``D`` does not depend on ``SE`` in
the kit's views, so the shift mode times the capture check as well.

.. list-table:: Worst hold check through each buffer, release layout, FF
   :header-rows: 1

   * - buffer
     - cell
     - stage
     - mode
     - path
     - slack with
     - slack without it
   * - ``hold35586``
     - BUFx4
     - routing
     - capture (shift alike), none in ``func``
     - ``u_config.request_address[1]`` to ``u_config.hist_read_entry[1]/D``
     - +101.4 ps
     - +83.0 ps
   * - ``hold37074``
     - BUFx2
     - routing
     - as above
     - as above
     - +101.4 ps
     - +90.3 ps
   * - ``hold37075``
     - BUFx2
     - routing
     - as above
     - as above
     - +101.4 ps
     - +90.6 ps
   * - ``hold35587``
     - BUFx4
     - routing
     - as above
     - as above
     - +101.4 ps
     - +85.4 ps
   * - ``hold26309``
     - BUFx4
     - clock tree
     - capture (shift alike)
     - ``u_config.request_data[18]`` to ``u_config.radius[18]/D``
     - +118.0 ps
     - +101.2 ps
   * - ``hold26310``
     - BUFx4
     - clock tree
     - as above
     - as above
     - +118.0 ps
     - +101.4 ps
   * - ``hold26311``
     - BUFx4
     - clock tree
     - as above
     - as above
     - +118.0 ps
     - +101.5 ps
   * - ``hold33939``
     - BUFx2
     - routing
     - as above
     - as above
     - +118.0 ps
     - +106.1 ps
   * - ``hold33940``
     - BUFx2
     - routing
     - as above
     - as above
     - +118.0 ps
     - +106.7 ps
   * - ``hold33941``
     - BUFx4
     - routing
     - as above
     - as above
     - +118.0 ps
     - +102.0 ps
   * - ``hold37285``
     - BUFx2
     - routing
     - as above
     - as above
     - +118.0 ps
     - +105.9 ps
   * - ``hold37286``
     - BUFx2
     - routing
     - as above
     - as above
     - +118.0 ps
     - +106.4 ps
   * - ``hold34235``
     - BUFx2
     - routing
     - ``func``, shift and capture alike
     - ``u_slice_2/fourth_data[23]`` to
       ``u_carrier_phase.pair_sum[1][0][1][11]/D``
     - +127.3 ps
     - +114.3 ps
   * - ``hold34236``
     - BUFx2
     - routing
     - as above
     - as above
     - +127.3 ps
     - +115.9 ps
   * - ``hold34237``
     - BUFx2
     - routing
     - as above
     - as above
     - +127.3 ps
     - +115.9 ps
   * - ``hold34238``
     - BUFx2
     - routing
     - as above
     - as above
     - +127.3 ps
     - +116.0 ps
   * - ``hold34239``
     - BUFx2
     - routing
     - as above
     - as above
     - +127.3 ps
     - +115.8 ps
   * - ``hold34240``
     - BUFx4
     - routing
     - as above
     - as above
     - +127.3 ps
     - +111.2 ps
   * - ``hold37497``
     - BUFx2
     - routing
     - as above
     - as above
     - +127.3 ps
     - +115.5 ps
   * - ``hold36043``
     - BUFx2
     - routing
     - as above
     - as above
     - +127.3 ps
     - +115.9 ps

All cells are RVT. In ``func`` the crossing's buffers serve no check that
binds. A hold path from ``cfg_clk`` to ``dsp_clk`` is false there, so the
first four carry no timed hold path at all, and the eight near ``radius[18]``
see only the register's own enable loop (+213.6 ps). At SS every slack above
is larger by 138 to 175 ps.

.. list-table:: Each chain taken out at once, FF
   :header-rows: 1

   * - chain
     - worst check without it
     - release layout, with
     - release layout, without
     - estimate of the stage, with
     - estimate of the stage, without
   * - the four next to ``request_address[1]``
     - capture, to ``hist_read_entry[1]``
     - +101.4 ps
     - +45.0 ps
     - +56.4 ps (routing stage)
     - -0.1 ps (routing stage)
   * - the eight next to ``radius[18]``, and all 12
     - capture, ``request_data[18]`` to ``radius[18]``
     - +118.0 ps
     - +5.1 ps
     - +76.5 ps (routing stage)
     - -36.8 ps (routing stage)
   * - ``hold26309`` to ``hold26311`` alone
     - capture, ``request_data[18]`` to ``radius[18]``
     - +118.0 ps
     - +68.1 ps
     - +22.4 ps (clock-tree stage)
     - -27.5 ps (clock-tree stage)
   * - the eight on the setup path
     - ``func``, shift and capture, from ``u_slice_2`` (``u_slice_3`` in the
       estimate)
     - +127.3 ps
     - +29.4 ps
     - +69.0 ps (routing stage)
     - -29.6 ps (routing stage)

Each chain was needed on the estimate of the stage that put it in. On the
extracted wires of the release layout none of the 20 buffers is needed alone.
Without the whole chain before ``radius[18]`` its check would keep +5.1 ps,
just above the flow's 5 ps margin, and the other two chains could go with
+45.0 and +29.4 ps left. In capture at FF the launch clock of
``request_data[18]`` (the ``cfg_clk`` tree under ``scan_clk``) arrives at
273.8 ps and the capture clock of ``radius[18]`` (the ungated ``dsp_clk``
tree) at 342.8 ps, 68.9 ps later. On the routing stage's estimate the two read
281.7 and 393.3 ps, 111.7 ps apart, since the global routes' estimate reads
the leaf trees late (the run record "Top routed to GDS", Clock trees). The
other chains follow the same pattern, with the capture leaf of
``pair_sum[1][0][1][11]`` at 345.9 ps extracted and 404.7 ps estimated.

Not checked
-----------

* The figures without a buffer keep its wires and its input load. Removing
  the buffers, rerouting and extracting again was not done.
* The excerpts cover only the paths in sign-off's reports, the five worst of
  each path group. Modes other than ``func`` and ``shift``, and the TT corner,
  were not read.
* The re-timing used the flow's timing tool, not sign-off's own. Its
  ``func`` setup at FF came out 4.4 ps under sign-off's +281.3 ps, and its
  ``shift`` setup at SS 11.9 ps under sign-off's +4943.9 ps.
