Release 1.3 layouts: runs that decided the 950 MHz grade
========================================================

The grade lays out both levels again from the release 1.1 RTL in flow
variant 950, inside release 1.2's outlines, macro places and pins. The
starting point was the release 1.2 flow with the grade's constraints, and
the baseline of release 1.3 had shown what it misses (101 ps in the
partition, 91 ps at the top with views, 108 ps flat). Each layout run took
one and a half to five minutes for both levels at eight threads, so each
idea was judged on a routed layout.

Setup is from a scratch timing session that read each level's routed
database, its SPEF and the grade's functional constraints with the SS
libraries. Hold at FF is from the same session for the partition and for
t7, and from the routing stage's own report (two corners, flow
constraints) for the other top runs. The
sign-off figures of the final layouts are in the run record of release
1.3.

Partition
---------

The partition met the grade at its first layout. Synthesis at 1.052 ns
mapped 18,560 cells against 18,033 at 1.176 ns. The fetch response path
into the round-trip counter, which the baseline found 31 levels deep and
short by 90 ps even in SLVT, came out of the new mapping with slack. No
RTL change was needed.

The partition's scan ports then set the course of the later runs. The
top's wires from its north scan ports to the far partitions take 200 to
250 ps at SS, and the top's functional constraints keep the shift budget of
600 ps on those ports. With the partition's own scan budgets at 600 ps the
top missed by 27 ps on ``scan_in[15]`` and by 24 ps on ``scan_out[12]``,
because the partition used 450 ps from its clock pin to ``scan_out``. The
partition's scan budgets were therefore derived from the top's wires
(specification, Budgets). A tight scan budget moved the problem into the
partition, where the chains began and ended anywhere in the block.

=====================================  ==========  ==========  ===========================================
Run                                    Setup SS    Hold FF     What it decided
                                       (ps)        (ps)
=====================================  ==========  ==========  ===========================================
p1: 1.2 settings, synthesis at the     +33         +8          the grade's timing closes without RTL change
grade's clock                          (sign-off)  (sign-off)  (sign-off timing groups only)
p2: scan budgets 850 ps, 1 round       -0.4        -3.2        a tight scan input leaves hold no room
p3: scan in 830, out 850, 3 rounds     -16.2       not read    a chain's last flop lay 60 um from
                                                               ``scan_out``
p4: chains end beside ``scan_out``     -3.2        +0.9        the last flop's late leaf leaves 850 ps
                                                               3 ps short
p5: scan budgets 830 ps                +18.6       +1.5        the first flop's window between the
                                                               830 ps budget and hold is narrow
p6: chains also start beside           +19.8       -1.5        the repair cannot pad a scan input
``scan_in``                                                    without breaking its setup
p7: earliest scan input 20 ps,         +19.8       +10.8       the scan window closes
from the top's wires
p8: east and west-output budgets       +17.0       +10.5       settled
from the top's flat timing
=====================================  ==========  ==========  ===========================================

In p6 the flow's hold repair stopped at -4.1 ps on the four scan inputs
(RSZ-0064), with 29 to 42 ps of setup slack on them in the flow's timing.
A delay cell costs about 30 ps at SS for 12 ps at FF, so no repair fits
both. The window is narrow only at the partition level. At FF the top's
wires bring each scan input 45 to 108 ps after the top's mean clock
arrival, so the partition's earliest scan input was set to 20 ps, and the
flat timing of the top with its four partitions checks the real paths at
both corners.

The budget derivation on p7 (specification, Budgets) found the east
ports' budgets short of what the top's port buffers and wires take, by
about 90 ps, and the top's west capture registers asking 25 ps more hold
than a minimum delay of 0. p8 gives the partition those budgets (east
inputs 630 ps and -10 ps, east outputs 570 ps, west outputs -30 ps).

The stitch option ``SCAN_ENDS_AT_PORTS`` (``flow/common/scan_restitch.tcl``)
starts each chain with the clock leaf of the flop nearest its ``scan_in``
and ends it with the leaf of the flop nearest its ``scan_out``. The chains
of p7 start 2.3 to 5.3 um and end 1.6 to 3.6 um from their ports. The
option is off in the earlier releases, whose databases rebuilt byte-equal
with the changed script.

Top
---

=====================================  ==========  ==========  ===========================================
Run                                    Setup SS    Hold FF     What it decided
                                       (ps)        (ps)
=====================================  ==========  ==========  ===========================================
t1: 1.2 settings, grade constraints    -68.4       +11.4       151 failing ends: scan ports, return
                                       (flow                   registers of lanes 2 and 3, barrier,
                                       -64.7)                  statistics counters, reset fanout
t2: SLVT allowed in repair, placed     -37.6       +11.6       the top's RVT and LVT mapping limits it
by timing                              (flow)
t3: t2 with SLVT in synthesis          -14.3       +11.9       the placement estimate was 86 ps better
                                                               than the extracted routes
t4: t3 with a setup margin of 90 ps    -25.9       +10.6       the routes' hold buffers take setup
after the tree                                                 again, and one repair does not return it
t5: three repair rounds on the routes  -27.5       not read    the first round read its budgets before
                                                               extraction (+57 ps shift)
t6: extraction before the first        +24.4       +10.1       met; synthesis at 85 ps of setup
round, synthesis margin 50 ps                                  uncertainty took the counters' carry
                                                               chains off 20 levels of OR gates
t7: t6 on the p7 partition             +18.7       +11.5       flat timing +4.6 ps setup, +9 ps hold,
                                                               the worst on the top's own outputs
t8: t6 on the p8 partition             +24.7       +10.4       settled; flat timing +18 ps setup,
                                                               +10 ps hold
=====================================  ==========  ==========  ===========================================

In t1 every failing path launched about 400 ps into the clock tree and
was captured at about 345 ps, so 5% OCV on the top's insertion delay of
350 to 400 ps took 25 to 55 ps from each path that common path
pessimism did not give back. The insertion is set by the partitions'
clock latency, which the top's registers must match within 5% of the
period (the clock level check). The fix was therefore to take the logic
delay out, not the clock.

The repair on the routed database now runs in rounds
(``flow/common/route_rounds.tcl``, ``ROUTE_REPAIR_ROUNDS`` = 3). Each round
repairs setup, then hold, and routes the touched nets again. The second
round of t6 gained 2 ps and the third nothing, so three rounds bound the
stage. A mend step follows for hold ends that the rounds leave, with one
``HB1xp67`` delay cell ahead of each where setup has 30 ps beyond the
route margin; in the settled runs it found no such end at either level.

The top's flow constraints move the functional input budgets by the
difference between the flat mean clock arrival and the top's own (run
record of the views of release 1.3). In the settled top that shift was
+11.5 ps.

Not done
--------

- Useful skew was not tried: the failing classes were closed by mapping
  and repair before it was needed.
- No RTL change was made. Every grade path closed in layout.
- The pick loop and the other classes of the baseline were timed on the
  final databases only (run record of release 1.3), not on each run above.
