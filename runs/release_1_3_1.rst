Release 1.3.1 sign-off
======================

Release 1.3.1 has the function, outlines, pins and layout of release 1.3:
its GDS is release 1.3's. It folds the release 1.3 function into ``rtl/`` and
``tb/``, makes the benches hold at the 1.1 GHz grade's clocks (``dsp_clk`` and
``adc_clk`` at 0.909 ns, ``cfg_clk`` at 4 ns and ``scan_clk`` at 10 ns as
before), adds the tests that release 1.3 left open, and corrects two parts of
the top's hand-off views that leave the layout as it is. The release's code
is commit 0d0d6f3: commit 3d5da4e with the reset-from-X check reading the
specification's range of ``dsp_clk`` periods (see CI and the repeated run).
The record and documents after it change no input of the build or of the
sign-off.

The fold
--------

``rtl/`` and ``tb/`` took the release 1.3 patch as it was (commit e8d937d),
and ``make check-fold`` shows ``rtl/`` equal to release 1.2's RTL (commit
2c43826) with ``eco/release_1_3.patch`` applied; it failed, as it must, on a
copy with one changed line. The bench has changed since, as Mindoro-EQ
verification, Release 1.3.1 bench, lists.

The top's layout is still release 1.2's with the release 1.3 ECO. Its
synthesis now reads release 1.2's own RTL, unpacked from commit 2c43826 by
``make source-1_2``. Synthesis gave the same netlist from that folder as from
the checkout (``cmp`` of the two netlists), and in this checkout's build the
rebuilt top had release 1.2's routed DEF (c8cd69deddd9) and the ECO release
1.3's (b1b6529912d6), with the GDS equal to release 1.3's table on all 50
layers. The ECO's final netlist was proved equal to the folded RTL by the
sign-off command's ``equiv`` and ``rtl`` checks (6 of 6 items each, first in
an ``--only equiv,rtl`` run on that build, then in the release run below).

``make releases`` rebuilt releases 1.0, 1.1 and 1.2 from their commits and
release 1.3 in its own build folder, which started empty, at commit 54a5418
(whose layout inputs are those of the release commit; the later commits
change only the top's timing views, the bench and documents). From 04:26 to
05:02 UTC every routed DEF had its released sha256 and every GDS equalled its
table layer by layer, 0 layers differing. The same target from the clone of
3d5da4e, in the same folder, found every stage up to date by content and
passed the same comparisons (06:15 to 06:18 UTC).

CI and the repeated run
-----------------------

The specification's clock table, brought to 1.3.1 in commit ee9171c, gives
``dsp_clk`` as 0.909 to 1.0 ns and ``adc_clk`` as that of ``dsp_clk``. The
reset-from-X check (``check-xcheck``) reads that table to turn the minimum
reset lengths into nanoseconds; it could not read the range, stopped, and
failed CI on ee9171c after 576 s. The same check runs inside ``make
signoff`` (``make checks-1_3``), so ee9171c as committed did not pass its own
sign-off target either; the run below at 3d5da4e came before the
specification changed. Commit 0d0d6f3 reads a period as one figure, a range
(one grade at each end) or a reference to another clock, stops on any other
text, and runs the whole check at both grades (``dsp_rst_n`` low for
58.176 ns, ``adc_rst_n`` 14.544 ns and ``cfg_rst_n`` 32 ns at 0.909 ns; 64,
16 and 32 ns at 1.0 ns): 128 of 128 items, and the damaged copy still fails
on ``cfg_out_valid``.

From fresh clones of 0d0d6f3:

- CI (``.ci/run`` with an empty home, at low priority): passed, 07:29 to
  07:41 UTC (681 s, 11.4 minutes).
- ``make signoff SIGNOFF_OPTIONS="--record -j 8"`` into a build folder that
  started empty, 07:19 to 08:29 UTC (70 minutes): release 1.2's top rebuilt
  with its routed DEF (c8cd69deddd9), the ECO with release 1.3's
  (b1b6529912d6), the top's GDS equal to release 1.3's table on all 50
  layers and the slice's to release 1.2's on all 37; both levels SIGNOFF
  PASS and every target check and read-back passing. That clone lay where the
  sign-off command finds no locked limits, so its ``lock`` check was not
  applicable (26 and 29 checks passed).
- The same target from a clone of 0d0d6f3 beside the locked limits, in the
  same build folder: every stage up to date by content, 08:30 to 09:24 UTC
  (54 minutes). ``eq_slice`` SIGNOFF PASS (27 checks) and ``mindoro_eq-1_3``
  SIGNOFF PASS (30 checks), ``lock`` passing at both; target checks
  (reset-from-X 128 of 128), drop-in check, spare inventory and read-back (11
  of 11, 11 of 11, 4 of 4) passing; ``runs/signoff.csv`` unchanged. Then
  ``signoff run --release -j 8`` on each level: ``eq_slice`` SIGNOFF PASS
  (28 checks, record 16 of 16), 09:24 to 09:32; ``mindoro_eq-1_3`` SIGNOFF
  PASS (31 checks, record 21 of 21), 09:32 to 10:15.

Every figure of these runs equals the run at 3d5da4e below.

The run at 3d5da4e
------------------

A fresh clone of 3d5da4e (``/work/release131``) ran ``make signoff
SIGNOFF_OPTIONS="--record -j 8"`` into a build folder that started empty,
from 04:53 to 06:12 UTC (79 minutes). It unpacked release 1.2's RTL, built
the slice and the release 1.2 top (routed DEF c8cd69deddd9, release 1.2's),
the ECO (routed DEF b1b6529912d6, release 1.3's, and a GDS equal to release
1.3's table on all 50 layers) and the synthesis of the folded RTL, compared
the masks (9 of 50 layers differ from release 1.2, none outside M1 to M5 and
V1 to V4; the slice's GDS equal to release 1.2's), signed off both levels,
and ran the target checks, the drop-in check, the spare inventory and the
read-back. The record's figures came out equal to release 1.3's, so
``runs/signoff.csv`` did not change. ``signoff run --release -j 8`` followed
on each level in the same build folder, from 06:14 to 06:59 UTC.

.. list-table::
   :header-rows: 1

   * - run
     - ``eq_slice``
     - ``mindoro_eq`` release 1.3
   * - sign-off command, with ``--record``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 30 checks
   * - target checks (``make checks-1_3``)
     - pass
     - pass
   * - drop-in check of the abstracts (``make check-pins-1_3``)
     - equal to release 1.2
     - equal to release 1.2
   * - read-back (functional views, shift views)
     - 11 of 11
     - 11 of 11, 4 of 4
   * - ``--release``
     - SIGNOFF PASS, 28 checks, record compared (16 of 16)
     - SIGNOFF PASS, 31 checks, record compared (21 of 21)

::

   SIGNOFF PASS eq_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mindoro_eq-1_3: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mindoro_eq-1_3: 31 passed; not applicable: antenna, rebuilt, faults
   figures: ... cell_area_um2=7003.5 wire_length_um=1.0726e+06 power_mw=237.64 period_ns=1
            setup_slack_ns=0.028358 hold_slack_ns=0.005865 timed_endpoints=62210
   PASS func SS setup: WNS 12.0 ps, TNS 0.0 ps          (flat timing)
   PASS func SS hold: WNS 17.0 ps, TNS 0.0 ps
   PASS mindoro_eq sdc_func: clocks dsp_clk, adc_clk, cfg_clk; worst setup 5.3 ps, hold 17.0 ps at slow
   PASS mindoro_eq sdc_capture: clocks scan_clk; worst setup 4953.9 ps, hold 17.0 ps at slow

Every layout figure equals release 1.3's: setup +28.4 ps and hold +5.9 ps at
the top, power 237.64 mW, insertion 533.0 ps, skew 11.9 ps in a slice and
92.4 ps across the block, gated idle 6.5%. CI (``.ci/run`` with an empty home,
from a fresh clone of 3d5da4e, at low priority beside this run) passed in
13.2 minutes (793 s).

The benches at both grades
--------------------------

The sign-off command's ``--only design,bench``, with the design descriptions
of each grade (``signoff/eq_slice.toml``, ``signoff/eq_slice_1g1.toml``,
``signoff/mindoro_eq.toml``, ``signoff/mindoro_eq_1g1.toml``):

.. list-table::
   :header-rows: 1

   * - level
     - ``dsp_clk`` 1.0 ns
     - ``dsp_clk`` 0.909 ns
   * - top
     - 14 of 14 and 18 of 18 items; 8.000 GBd; tap loop 12 cycles; 14.0 s
       of simulation for the twelve runs
     - 14 of 14 and 18 of 18 items; 8.801 GBd; tap loop 12 cycles; 14.8 s
   * - slice
     - 14 of 14 and 8 of 8 items
     - 14 of 14 and 8 of 8 items

The top's figures are the ``--only design,bench`` runs on the merged bench
before the release commit (the same bench files); the sign-off run gave 18 of
18 at 1.0 ns, and CI gave 18 of 18 and 8 of 8 at 0.909 ns with the release
bench (19.7 s of simulation at low priority).

At 0.909 ns the release 1.3 bench had failed four of 18 items: the periods of
``cfg_clk`` (3.636 ns) and ``scan_clk`` (9.09 ns), ``history`` and
``fifo_resets``. Both runs failed on faults of the bench, not of the design.
``dsp_clk`` was built from halves of ``period / 2``, which the simulator's 1 ps
precision rounds to 0.455 ns, so it ran at 0.910 ns against an ``adc_clk`` of
0.909 ns, and the FIFO level crept by a word every 900 cycles; that moved the
latency after the restart in ``fifo_resets`` by one cycle. In ``history`` the
trials placed their bursts from a ``cfg_clk`` edge and assumed the same
``cfg_clk`` to ``dsp_clk`` phase in every trial, which holds only at a period
ratio of four; the ``CONTROL`` write then landed a cycle early against the
loss. The bench's changes, check by check, and the new checks are in
Mindoro-EQ verification, Release 1.3.1 bench. No check was removed or
widened.

Mutant draws
------------

The default draw is the sign-off run's; seeds 2 and 3 are ``--only mutants``
runs on the release bench (``-j 4``). Release 1.3 is the bench as released.

.. list-table::
   :header-rows: 1

   * - level and draw
     - release 1.3 bench, all and control
     - release 1.3.1 bench, all and control
   * - top, default
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - top, seed 2
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - top, seed 3
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - slice, default, seed 2 and seed 3
     - 30 of 30, 6 of 6 each
     - 30 of 30, 6 of 6 each

Two survivors of the release 1.3 draws are caught by new checks: the
``adc_clk`` root mux's test clock (seed 2, ``xstart``) and bit 8 of
``LOCK_THRESHOLD`` in the X compare (seed 3, ``freeze``). The others have no
test at the ports, for the reasons in Mindoro-EQ verification, Mutants and
coverage. Coverage is 99.6% of lines (849 of 852) and 99.7% of branches (335
of 336) at the top, as in release 1.3, and 100% of both at the slice.

Hand-off views
--------------

The top's constraint files of each mode now exist for each corner, and every
port budget's ``-reference_pin`` is the register that the sign-off timer
picks: a sign-off timing run read the same register in every port delay of
each mode and corner. Before, one file a mode took ``dsp_clk`` and
``scan_clk`` from an SRAM clock pin, which gave the ``scan_clk`` inputs
5.3 ps more hold at FF than sign-off gives. The reset pins' setup tables in
the functional Liberty views now hold the block's part of the 1,000 ps bound
(for ``dsp_rst_n`` at slow, 224.8 ps where the model writer had given
-184.1 ps). Mindoro-EQ integration notes, Constraints of each corner and
Constraints at the block's pins, give the tables and what Liberty cannot
carry. Neither change touches a routed DEF, a GDS or the slice's views.

What is still open
------------------

- The survivors without a port test: the three of the default draw
  (releases 1.0 to 1.3), the ``eq_sample_fifo`` read enable (seed 2), and
  the ``eq_window_builder`` column bit, ``eq_config`` request data under
  ``cfg_rst`` and ``eq_tap_update`` ``sum_valid`` reset (seed 3), with the
  reasons in Mindoro-EQ verification.
- The landing cycle of a ``CONTROL`` write is still pinned only against the
  cycle in which a ``COMMAND`` bit acts, and the ``cfg_clk`` copy of
  ``CONTROL`` is read only through a replay, because no read returns it.
- ``scan_out`` is tied low in the RTL, so the scan phase of ``xstart``,
  which now runs in scan mode, checks no chain.
- The per-corner constraint files other than slow were loaded once in the
  timer, not by the read-back script. The shift reference register is picked
  with ``scan_en`` free, which gives the register that sign-off names at
  every corner, but why the timer drops the tap-update registers with
  ``scan_en`` held was not traced. The views' parasitics have no via
  resistance, so their clock arrivals are 1.5 to 25 ps earlier than
  sign-off's.
- The reset bound's ``-ignore_clock_latency`` and the hold exception as such
  cannot be carried in Liberty; the chip's constraints still add both.
- The flow fix that waits for a rebuild of the layout, the timer's
  joint-input setting in the layout stages, and everything that release 1.3
  lists as unchanged: typical-only SRAM views, the locked
  top cell limit of 34,000 below the synthesized count, the ECO's
  legalization round 3 never run, and the extraction gaps covered by
  margins.
