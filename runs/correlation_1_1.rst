Parasitic estimates against extraction, release 1.1
===================================================

The layout stages repair timing on estimated wires: ``estimate_parasitics
-placement`` up to the clock tree, and ``-global_routing`` in the routing
stage, which pads hold. Before this record both read the platform's
per-layer values. This record compares those estimates with sign-off's
extraction of the same routed wires and sets the calibrated values of
``flow/common/parasitics.tcl``, which every stage now reads.

What was compared
-----------------

``scripts/rc_correlation.py`` runs one timing session a level, corner, mode
and estimate (``scripts/rc_correlation.tcl``). Each session loads the routed
database as sign-off's timing session loads it, and times it once on
sign-off's extracted SPEF and once on an estimate made on the same
database, so that placement and wires are equal and only the parasitics
differ. The slice is its release 1.1 routed database against the slice's
sign-off SPEF. The top is the release 1.0 ECO database against sign-off's
extraction of that layout, because the release 1.1 database holds no
global-route guides. Its extracted clock arrivals match release 1.1 within
4.3 ps at FF and 5.9 ps at SS on all 7,862 common clock pins. The extracted
sessions give sign-off's worst hold in all twelve level, mode and corner
runs, and the 300 worst hold ends agree within 0.05 ps at FF.

Errors below are estimate minus extraction. The leaf error is the mean
clock arrival at each leaf net's sinks, over all leaves. The hold error is
taken over the 300 worst hold ends in ``func`` and over the 300 worst
crossings under ``scan_clk`` in ``shift``; a positive figure means that the
estimate reads more slack than the wires have.

Per-layer values
----------------

``scripts/rc_correlation.py fit`` divides each signal net's extracted
resistance and capacitance by its routed length on each layer, after taking
out the vias at sign-off's cut resistances. Resistance per micron agrees
between the levels within 3%: 31, 32, 18, 19, 12 and 12.5 ohm/um on M2 to M7,
against the platform's 46 and 36 ohm/um on M2 and M3. Capacitance per layer
differs between the levels, but each class's total does not: signal wires
extract at 0.172 to 0.180 fF/um and clock wires, under their double-spacing
rule, at 0.144 fF/um. Global routes of the same nets are 9.5% longer than the
detailed routes, so the layer values of ``flow/common/parasitics.tcl`` are the
pooled fit times 0.913. The placement estimate of signal wires takes 0.0208
kohm/um and 0.1866 fF/um.

The place-and-route tool prices clock nets by the layer values of their
routing layers, at placement too, and ignores ``set_wire_rc -clock``: three
clock resistances and ``-layer M2`` against ``-layer M5`` gave the same
arrivals. The ``set_wire_rc -clock -layer M5`` lines of the clock-tree stages
therefore did nothing, and were removed.

Before and after
----------------

.. list-table:: Estimate minus extraction, ps (mean / standard deviation / largest)
   :header-rows: 1

   * - level, corner, mode
     - estimate
     - leaf arrival, before
     - leaf arrival, after
     - hold, before
     - hold, after
   * - slice, FF, ``func``
     - placement
     - +4.0 / 1.9 / +8.3
     - +0.9 / 1.3 / +4.4
     - +0.4 / 1.0 / +7.1
     - +0.7 / 0.9 / +7.0
   * - slice, FF, ``func``
     - global route
     - +5.9 / 2.0 / +10.2
     - +2.9 / 1.5 / +6.9
     - +0.5 / 1.4 / +12.3
     - +0.3 / 1.0 / +6.3
   * - slice, SS, ``func``
     - global route
     - +9.8 / 1.9 / +13.8
     - +5.7 / 1.6 / +9.3
     - +0.9 / 1.4 / +6.1
     - +0.0 / 1.6 / +4.6
   * - top, FF, ``func``
     - placement
     - +3.4 / 5.6 / +38.5
     - +1.8 / 4.7 / +18.9
     - +0.2 / 0.6 / +3.4
     - +0.4 / 0.6 / +3.2
   * - top, FF, ``func``
     - global route
     - +34.2 / 17.6 / +71.8
     - +22.0 / 14.5 / +47.6
     - +0.1 / 0.9 / +4.7
     - +0.1 / 0.7 / +3.3
   * - top, SS, ``func``
     - global route
     - +54.1 / 24.7 / +101.8
     - +40.4 / 20.7 / +73.6
     - +0.5 / 1.2 / +6.1
     - +0.2 / 1.0 / +7.2
   * - top, FF, ``shift``
     - global route
     - +39.9 / 19.7 / +79.1
     - +25.9 / 16.4 / +53.1
     - +1.6 / 2.6 / +33.7
     - +1.5 / 2.6 / +33.1
   * - top, SS, ``shift``
     - global route
     - +58.7 / 26.9 / +108.0
     - +42.4 / 23.1 / +77.6
     - +9.1 / 12.1 / +57.8
     - +8.2 / 11.5 / +50.2

In the slice the calibration takes out most of the bias. At the top it
leaves +22 ps at FF on the global-route estimate, because of one tree: the
global router puts the upper nets of the ungated ``dsp_clk`` root tree
(``trunk_top_out``) on M4, and the detailed router puts them on M6. The gated
trees of the tap update and the history are estimated well. Layer values
that took the top's mean leaf error to zero (0.80 of the fit) would make the
signal wires 11 to 14% light and the placement clocks 15 ps early, so they
were not taken. The ends launched on the root tree and captured on a gated
tree, about 110 at FF, stay 15 to 41 ps optimistic on the estimate. The
ends captured on the root tree read pessimistic, which is what pads hold on
paths that the wires do not need.

Hold margins
------------

Over the near-critical ends (extracted hold under 30 ps, 3,682 in the slice
and 5,260 at the top at FF) the calibrated global-route estimate reads hold
within +2.9 ps of extraction for 99% of the slice's ends and +4.9 ps for
97.5% of the top's. The routing stage therefore repairs hold to 3 ps in the
slice and 6 ps at the top on the estimate, and the ECO stage, on the
extracted wires, repairs the rest to the flow's 5 ps. The root-tree
crossings at the top are left to that stage.

Failure checks
--------------

The script stops with exit 1 on a missing SPEF (``rc_correlation: missing
input .../XX.spef``), a truncated SPEF (``rc_correlation: failed:
STA-1670``), a SPEF of another netlist (``... leaves 3609 drivers bare and
34140 partly bare (limit 189)``) and a comparison that lacks one of its
configurations (``missing input .../groute_after.clock.tsv``).

Not done
--------

The figures come from re-estimating the finished release databases, not from
a layout built with the calibrated values. Away from the worst paths, 570 of
the slice's ends and 2,224 of the top's differ from sign-off's own report by
more than 1 ps in these sessions (up to 91 ps); that was not traced. The
placement estimate at the top at SS grew slightly worse (+10.2 to +11.8 ps
mean).
