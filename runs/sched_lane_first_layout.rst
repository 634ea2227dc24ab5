Partition first layout
======================

This run took the scheduler lane partition (``sched_lane``) from its first
complete RTL to a routed database with the project's own floorplan, scan and
power grid scripts. It settled the outline, the macro column, the pin plan
and the hold margin, and it found two faults that sign-off would have failed.

Setup
-----

The netlist was synthesized at the slow corner (SS, 0.63 V, 100 C) from the
R, L and SL libraries, with every register kept. The outline script sized
the core from the netlist, so that cells and macros fill 52% of it, in a die
of 1.5 to 1. The two fetch-buffer macros stand in one column in the west
third, mirrored so that their pins face the core. The scan flops were swapped
in after the floorplan and stitched into four chains after global
placement. The layout was timed with the flow's constraints, in which scan
enable is a free input, and reported in the functional mode.

====================================  ==================================================
Figure                                Value
====================================  ==================================================
Synthesized cells                     18,017 (5,530 registers, 131 clock gates, 2 macros)
Cell and macro area                   2,909 um2 and 468 um2
Die                                   101.52 um x 67.50 um (core 99.36 um x 65.34 um)
Starting utilization                  0.520
Scan chains                           4 chains of 1,382 or 1,383 flops
Placed cells (taps aside)             19,759, of which 6.9% SLVT
Routed cells (taps and fill aside)    24,252, of which 5.0% SLVT
====================================  ==================================================

Results
-------

======================  ==========  ==========  ===========  ========  =====  ==========
Stage                   WNS (ns)    TNS (ns)    Hold (ns)    Overflow  DRC    Area (um2)
======================  ==========  ==========  ===========  ========  =====  ==========
Placed, SS              +0.084      0.000       +0.021       n/a       n/a    3,953
Clock tree, SS          +0.093      0.000       +0.037       n/a       n/a    n/a
Routed, SS, extracted   +0.025      0.000       +0.040       0         0      4,347
Routed, FF, extracted   +0.381      0.000       +0.010       0         0      4,347
======================  ==========  ==========  ===========  ========  =====  ==========

Placed hold is shown before hold repair, which follows the clock tree. The
global router left no edge short of tracks. The placed and the routed
netlists were proved equal to the RTL, with scan enable held at 0 and the
scan outputs left out.

The worst setup path after routing runs from the registered fetch response
through about 40 levels of logic to the round-trip counter
``u_fetch_control.rtt_q``. It meets the clock, but it is the path to watch
when the RTL changes.

Hold repair after the clock tree added about 4,000 buffers, most of them on
the scan inputs, where each flop is driven straight from its neighbour's
output. They are the step from 61% to 67% utilization.

Constraints fault
-----------------

The first early sign-off run of the placed DEF failed the derate rule in
both modes::

    fail derate/func: fakeregfile_64x64 -early -cell_check: the derate helps, by 10%
    fail derate/shift: fakeregfile_64x64 -early -cell_check: the derate helps, by 10%

The constraints derated the macros' checks early by 0.90, which shrinks
their hold checks. The early check derate is now 1.10, as the late one is,
so that both checks grow. The run also failed every port for want of
``[[timing.port]]`` entries, which belong in the sign-off configuration. With
the derate fixed and trial port entries, the early run passed (lock,
placement, exceptions, constrained and sdc).

Scan port buffers
-----------------

A timing sign-off run on the routed partition, with trial port entries,
failed one electrical item::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[3]

The flow buffers the ports before global placement, but the chains are
stitched after it, so the scan ports joined the flops directly. The stitch
now puts a buffer, kept through the repairs, between each scan port and its
chain. The timing group of sign-off then passed on the final layout
(parasitics, electrical, slack, corners, exceptions, constrained, clocks and
sdc)::

    figures: period_ns=1.176 setup_slack_ns=0.039881 hold_slack_ns=0.012241 timed_endpoints=22928

Pin plan and hold margin
------------------------

The first runs placed each side's pins as one tight group, the west pins in
the northern third of the edge. The pins are now spread evenly over the
whole edge in the same order, which the top's strip prefers and which cost
nothing here. The hold margin of the flow was raised from 10 ps to 20 ps,
because hold inside a partition reads some ps worse in flat timing with the
top.

==========================  =================  =================  =================
Routed figure               Grouped pins,      Grouped pins,      Spread pins,
                            10 ps margin       20 ps margin       20 ps margin
==========================  =================  =================  =================
Setup, SS (ns)              +0.034             +0.036             +0.025
Hold, SS (ns)               +0.020             +0.039             +0.040
Hold, FF (ns)               +0.004             +0.011             +0.010
DRC                         0                  0                  0
==========================  =================  =================  =================

Not checked
-----------

The synthesized cell count is a third below the planned 27,000 at the
largest allowed ``THREADS`` (32). The IR drop, the clock skew at the port
registers against the top's tree and the flat timing with the top were not
measured. Paths through the fetch-buffer macros rest on their typical-only
views and are estimates. The abstract for the top comes from the placed
database, so its clock-to-output times leave out the clock tree and are
estimates too.
