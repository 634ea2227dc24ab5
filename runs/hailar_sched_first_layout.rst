Top first layout
================

This run took the top (``hailar_sched``) from its placed database through
clock tree, routing, fill and GDS, on partition views made from the routed
``sched_lane``, and then through sign-off. It settled the partition views,
the layout constraints, the store column spacing, the repair on global routes
and the M8 and M9 mesh.

Setup
-----

The partition views (LEF and the slow, fast and typical Liberty) were written
from the routed partition with extracted parasitics, each corner in a session
of its own, from the partition constraints without driving cells. The top was
synthesized again on them and laid out with the slow and fast corners loaded,
both views of every macro, a hold margin of 20 ps and the constraints read
again once the clock tree was built. The clock pins of the store macros and
the partitions are sinks of the register tree, and the tree meets the
partitions' clock pins about 200 ps early to allow for their own trees.

======================================  =============================================
Figure                                  Value
======================================  =============================================
Synthesized cells                       15,131 (3,303 registers, 10 clock gates)
Die                                     159.84 um x 341.28 um (54,550 um2)
Standard-cell area                      2,984 um2, beside 33,030 um2 of macros
Scan chains                             4 clk chains of 795 flops, 1 ring_clk chain of 117
Clock tree, clk                         3,196 sinks, latency 174 to 401 ps
Hold buffers after the clock tree       1,752
Placement density setting               0.55
======================================  =============================================

Results
-------

======================  ========  ========  =========  =============  =====  ==========
Stage                   WNS (ns)  TNS (ns)  Hold (ns)  Overflow       DRC    Area (um2)
======================  ========  ========  =========  =============  =====  ==========
Placed, SS              +0.108    0.000     +0.026     n/a            n/a    36,013
Clock tree, SS          +0.059    0.000     +0.046     n/a            n/a    n/a
Clock tree, FF          +0.353    0.000     +0.020     n/a            n/a    n/a
Routed, SS, extracted   +0.066    0.000     +0.034     37 (0 short)   0      36,161
Routed, FF, extracted   +0.346    0.000     +0.009     37 (0 short)   0      36,161
======================  ========  ========  =========  =============  =====  ==========

Area counts the store macros and the partitions. Placed hold is shown before
hold repair. The overflow counts gcell edges over the capacity that the
global router keeps in reserve, and none of them is short of real tracks.
The detailed router closed with no marker.

The worst setup paths run from the barrier's group registers to the error
flags (+66 ps). The fetch return from bank 0's upper macro to ``u_return3``
has +467 ps, and the worst path out of any store macro +207 ps, so the
budget of the fetch round trip holds with room.

Layout constraints
------------------

The functional constraints hold scan enable at 0, so the flow would never
repair hold on the shift paths. The layout now reads its own constraints
(``hailar_sched_flow.sdc``), in which scan enable is a plain input with the
shift budget, as in the partition. The first clock tree then left 119
endpoints failing by up to 244 ps::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_ring_node.in_data_q[0]$_DFF_P_
    ...
    -243.8   slack (VIOLATED)

These are the ring node's flops, reached from scan enable only as a crossing
from clk, which the clk to ring_clk bound of one period then timed. Scan
enable is steady while either clock shifts, so the layout constraints cut
that crossing with a false path. After repair the clock tree met setup with
27 ps to spare. Sign-off reads only the functional and shift constraints.

Store column
------------

The eight store macros were stacked with no gap, and detailed routing ended
with one M4 spacing marker at each of the seven joints. The wire into
``rd_out[0]``, the lowest pin of each macro, came too close to the
obstruction of the macro below. The macros now stand 0.096 um (two M4
tracks) apart, which the column's spare height covers, and routing closes
with no marker.

Repair on global routes
-----------------------

The repair that the flow runs on global routes buffered 7,008 nets that run
into or over the partitions, for sharper edges that no limit asks for. It
took the overflow from 10 to 137 gcell edges and cost about 540 um2 of
cells. It
is now skipped. Timing after routing met at both corners without it, and
sign-off found no slew or capacitance fault.

Power grid
----------

The first whole sign-off run, with the supply bumps of the floorplan as
sources, failed the drop limit of 2% per rail::

    fail drop/VDD: 4.4636 % (at most 2), 31.2 mV at u_lane2 (98.28, 131.037)
    fail drop/VSS: 4.2344 % (at most 2), 29.6 mV at u_store.u_bank3.u_ram_lo (10.52, 23.232)

The kit gives M8 and M9 the sheet resistance of M7, and the largest currents
ran along the M9 straps next to the bumps. The M8 and M9 straps were 1.6 um
wide every 25 um, and are now 2.0 um (the widest allowed) every 8 um, which
gives each rail about four times the conductance.

====================================  ============  ============  ============  ============
Figure                                Abutted       Gap, repair   No repair     Routed views,
                                      macros        on routes     on routes     new mesh
====================================  ============  ============  ============  ============
Detailed routing markers              7             0             0             0
Overflow (edges, 0 short)             n/a           137           10            37
Setup, SS (ns)                        n/a           +0.043        +0.039        +0.066
Hold, SS (ns)                         n/a           +0.038        +0.024        +0.034
Hold, FF (ns)                         n/a           +0.013        +0.008        +0.009
Area (um2)                            n/a           36,790        36,246        36,161
Static drop, VDD and VSS              n/a           n/a           4.46%, 4.23%  see below
====================================  ============  ============  ============  ============

The last column also takes the partition views of the partition's later
layout, whose north scan pins moved.

Sign-off
--------

The timing group was run first on the layout before the mesh change. Its
only failure was the port table: the scan ports in the functional mode, and
every port in the shift mode, had no budget in the configuration. The
configuration now gives them one. The functional constraints also gave the
scan ports a budget of 0 ns, which sign-off refuses::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 18 more: [0, 0] ns against the mean clock arrival at SS (max above 0)

They now keep the shift budget of 600 ps in that mode too, as the layout
constraints already did, so the layout needs no change for it.

The crossing check failed on the register ring, whose request fields were
listed as synchronizer inputs although they feed decode logic in clk::

    fail synchroniser/u_ring_node.*: logic ahead of u_barrier.commit joins u_ring_node.request_index[0], ...

The request and acknowledge toggles are now the synchronizer inputs, and the
held request and response fields are listed as qualified by them. The check
passes.

The whole run on the final layout ended in SIGNOFF FAIL, with 25 checks
passed. It passed placement, grid, routing, DRC, LVS,
equivalence with synthesis and with the RTL, clocks, slack, electrical,
crossings, power and IR drop. With the scan budget in the functional
constraints, slack was again checked on its own::

    figures: period_ns=1.176 setup_slack_ns=0.077834 hold_slack_ns=0.007861

The drop was 1.57% on VDD and 1.83% on VSS, worst at the store
macros, against 4.2% there before. Note that this run took the partitions at
the power of their Liberty views, which is none, because their own run was
older than the RTL. The first run counted 19.1 mW for each of them, so the
drop near the partitions must be measured again once their run is current.

=====================  ==================================================================
Check                  Result on the final layout
=====================  ==================================================================
sdc                    scan ports in func at [0, 0] ns, passed on its own since the fix
gatesim                13 of 24 runs fail: every test of the synthesized netlist from seed 2,
                       and reset_both of the final netlist, where lane 0's assertion that
                       a fetch response meets a busy bank fires in the first cycles
mutants                the testbench fails test barrier_overlap on the RTL as the
                       mutation tool reads it (lane 1 thread 4 leaves group 1 early)
levels                 no run of the partition has judged its present GDS
record                 runs/signoff.csv has no row for the top
=====================  ==================================================================

Not checked
-----------

The static drop with the partitions' own power on the new mesh was not
measured. The RTL of the barrier changed after this layout, so the top must
be synthesized and laid out again before its next sign-off run. The
overflow of 10 to 37 edges over the reserved capacity moved from run to run
with the same settings, and changes of placement density (0.50, 0.62)
or of the strip width (26.16 um) did not remove it. The partitions are
timed by their Liberty views only, not flat with the top. Paths through the
store macros rest on their typical-only views, and the drop and power of the
macros on the figures of the specification, so both are estimates.
