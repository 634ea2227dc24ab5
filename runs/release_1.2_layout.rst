Release 1.2 layouts: runs that decided the settings
====================================================

Release 1.2 lays out both levels again from the release 1.1 RTL, inside the
released outlines, macro places and pins, to recover the power, area and
leakage that release 1.1.1 carries without function. The baseline record
(Baseline of release 1.1.1 for release 1.2) found the cause of the hold
buffers, and the settings below follow from it. Each layout run here took
one to three minutes a level at eight threads, so every idea was judged on
a routed layout, and the sign-off figures come from the sign-off command's
runs of the same databases.

Hold repaired once, on the routed layout
----------------------------------------

The logs of release 1.0's partition show where its 879 hold buffers came
from: the repair after the clock tree added 595 on placement estimates, the
repair at global route added 266 on global-route estimates, and the repair
on the extracted routes added 18. On the routed layout those buffers left
the input-port and macro-pin paths 20 to 50 ps above the 8 ps margin at FF
and 60 to 140 ps at SS. For example ``fetch_rsp_data[5]`` had 16 ps of
slack after the tree with two buffers, got two more at global route, and
ended with 43.6 ps at FF. A clock wire model was tried first and changed
nothing: the router prices clock trunks by their layers and ignores
``set_wire_rc -clock`` (EST-0326), and its estimate after the tree was
within 5 ps of the extracted mean insertion at FF.

Release 1.2 therefore sets ``HOLD_SLACK_MARGIN`` to -1000 ps, so that the
repairs after the tree and at global route fix setup only, and repairs hold
once on the extracted routes to ``ROUTE_HOLD_MARGIN`` (8 ps), with the
delay cells ``HB1xp67`` to ``HB4xp67`` allowed for that repair alone
(``flow/common/route_recover.tcl``). A recovery stage then removes each
hold buffer whose removal keeps both corners' hold above the margin and
swaps LVT and SLVT cells to RVT by setup slack, keeping 20 ps in the
flow's timing (``flow/common/recover.tcl``).

Partition runs
--------------

The attempts at the partition's power and leakage targets, in order. Power
is the sign-off command's workload power where a run was signed off, and
otherwise an estimate from a scratch script that read the routed database
and SPEF in the router with the TT libraries and the release 1.1.1
workload's activity (it gave 19.43 mW for release 1.1.1 against the
sign-off figure of 19.37 mW). Leakage is at SS with each run's activity.

=================================  ===========  ===========  ===========  ===========  ===========
Run                                Hold         Cell area    Power (mW)   Cell         Setup /
                                   buffers      (um2)                     leakage SS   hold (ps)
                                                                          (uW)
=================================  ===========  ===========  ===========  ===========  ===========
release 1.1.1                      909          3,727.97     19.37        101.31       +28 / +10
a1: hold once, delay cells,        476          3,576.4      19.17        not read     +60 / +11
stock tree, no recovery
a2: a1 with clusters of 64         349          3,564.5      19.00        65.79        +33 / +9
sinks and the recovery stage
a3: a2 with power recovery         352          not signed   19.00        about 2      not signed
after the tree                                  off          (estimate)   lower        off
=================================  ===========  ===========  ===========  ===========  ===========

Run a1 also failed the frozen check on one pin: the pin placer put the free
pin ``scan_en`` 96 nm from its released place, because free pins follow the
placement. Release 1.2 places every partition pin from the released pin
table (``flow/sched_lane/pins_released.tsv``, written by
``flow/common/pin_table.tcl`` from release 1.1.1's routed partition), and
the layout of run a2 came out byte-equal with the table in place of the
released DEF.

Run a3 ran ``repair_timing -recover_power 100`` after the tree with 40 ps
of setup kept for the routes. It resized 3,238 cells and moved no power
figure, so it was dropped. Run a2 is the release.

The clock tree was judged after the tree was built, on run a1's placement,
with the same estimate. The clock network's power was 1.475 mW with the
stock settings.

===============================================  ===========  ============  ===========
Tree builder settings                            Clock        Mean          Clock
                                                 buffers      insertion     power (mW)
                                                              SS (ps)
===============================================  ===========  ============  ===========
stock                                            419          256.3         1.475
clusters of 30 sinks                             416          256.0         1.396
clusters of 50 sinks within 40 um                425          259.2         1.409
clusters of 64 sinks within 60 um                350          254.7         1.400
the same with BUFx4, BUFx8 and BUFx12f only      380          258.3         1.326
the same with BUFx4 and BUFx8 only               379          296.0         1.215
clusters of 40 within 40 um, three buffers       431          268.0         1.446
clusters of 64 within 100 um                     383          261.3         1.383
===============================================  ===========  ============  ===========

Clusters of 64 sinks within 60 um built of BUFx4, BUFx8 and BUFx12f cut the
estimate by 10% at the same insertion delay. Leaving out BUFx12f cut
another 8% but made the tree 38 ps later, which the top would have to match
with its own tree and which widens the derate difference that the input
ports' hold pays for, so it was not taken. The routed run a2 gave 1.31 mW
for the clock network (estimate) against 1.51 mW in release 1.1.1.

Top runs
--------

=================================  ===========  ===========  ==============================
Run                                Hold         Cell area    Result
                                   buffers      (um2)
=================================  ===========  ===========  ==============================
release 1.1.1                      862          2,909.86
t1: hold once, delay cells,        402          2,885.95     setup and hold met; area 34
recovery stage, stock tree                                   um2 over the target
t2: t1 with clusters of 64         468          not read     clock power 1.10 against 1.22
sinks, three buffers                                         mW (estimate after the tree),
                                                             but hold buffers over half
t3: t1 with power recovery         444          2,885.3      recovery resized nothing: the
after the tree                                               flow's worst setup path
                                                             (``scan_out[12]``) was under
                                                             the 40 ps kept
t4: t1 with global placement       331          2,864.0      taken: 22 um2 and 71 hold
without timing                                               buffers fewer, 0.09 mW less in
                                                             the top's own logic (estimate)
t5: t4 with power recovery on      331          2,864.0      recovery resized nothing on
the routes                                                   the extracted routes
t6: t4 synthesized at high          306          2,811.2      area met; setup repaired to 30
effort                                                       ps before routing and 25 ps on
                                                             the routes, since with no
                                                             margin the routing repair
                                                             ended at +1.5 ps
t7: t6 with 35 ps on the routes     302          2,811.1      taken: flat setup +16 ps, where
and 30 ps kept by the recovery                               t6 read +4 ps
repair buffers removed by slack    not kept     +84 um2      every trial ended 143 to 186
in the recovery stage                                        ps short of setup after
                                                             routing, and the put-back
                                                             buffers brought slew misses
=================================  ===========  ===========  ==============================

The top's 5,300 repair buffers take 460 um2. Timing-driven global
placement runs its own repair of slew, capacitance and wire length as it
goes, and in the top it left 4,257 buffers (``rebuffer``) on the long nets
between the store column and the partitions (+17% area in its first pass).
Without timing, the repair after placement found 558 slew, 149 capacitance
and 1,241 length violations and inserted 4,400 buffers in 1,260 nets, so
most of those buffers are needed by the floorplan's wire lengths. The
partition was tried the same way and drew 0.35 mW more in its logic, so it
keeps timing-driven placement.

A step that removed repair buffers by slack inside the recovery stage was
written and run on the top's routed database. It judged each removal on the
old wires and put refused buffers back with ``insert_buffer``. The routes
that followed missed setup by 143 to 186 ps, because the estimate on old
wires of merged long nets was far off, and the put-back buffers were timed
on estimated wires, so slew misses stayed behind. It was not kept.

The mapping was then tried at gatesyn's high effort (``SYNTH_EFFORT=high``,
see the tools README). It mapped the top to 13,963 cells against 15,130 at
the default effort and took 46 um2 out of the placed logic, but its
estimate met the clock with no slack to spare, and the routing repair with
no setup margin ended at +1.5 ps. With setup repaired to 30 ps before
routing and 25 ps on the routes (t6), the flow's setup came to +23 ps after
recovery, but the project's flat timing of the top with the four 1.2
partitions read +4 ps, against the +10 ps that release 1.2 asks, on paths
from the top's scan inputs into the partitions' first scan flops, which the
top's own flow times only up to the partition's view (how the view and the
flat timing differ on these paths was not read). Keeping 30 ps through the recovery and repairing to 35 ps on
the routes (t7) gave +16 ps flat at the same area. The partition was mapped
at high effort too: its workload power moved by 0.02 mW (estimate) and its
area by 10 um2, so it keeps the release 1.1 netlist.

Before and after
----------------

Release 1.1.1's figures come from its release run on commit cadbf6a (the
baseline record), and release 1.2's from the whole sign-off runs recorded at
commit ccac8c2 and the project's checks of ``make signoff`` on the same
layouts (``release_1_2_checks.mk``). Power is the sign-off workload power at
TT, leakage the project's leakage check with each run's own workload
activity, and hold buffers are counted by the worst FF path through each.

==========================================  ============  ============  ============  ============
Figure                                      Partition     Partition     Top 1.1.1     Top 1.2
                                            1.1.1         1.2
==========================================  ============  ============  ============  ============
hold buffers, all                           909           349           862           302
hold buffers from input ports               540           193           635           267
hold buffers into macro pins                283           130           188           33
hold buffers on shift paths                 73            20            6             1
hold buffers, register to register          1             0             1             0
hold buffers, class functional of the       792           200           607           265
release 1.0 table (make cell-counts)
clock buffers                               493           337           169           159
placed cells (sign-off)                     22,515        20,694        21,328        19,648
cell area (um2)                             3,727.97      3,564.47      2,909.86      2,811.07
power on the workload (mW)                  19.37         19.00         132.78        131.27
clock network (mW)                          1.510         1.280         1.205         1.161
registers (mW)                              2.707         2.696         2.155         2.157
logic, hold and repair buffers (mW)         0.735         0.610         0.589         0.588
macros, fixed part included (mW)            14.418        14.418        51.348        51.348
partitions (mW)                             n/a           n/a           77.483        76.015
leakage at SS, whole level (uW)             359.11        323.59        1,096.98      1,084.52
leakage at SS, standard cells (uW)          101.31        65.79         65.78         53.32
leakage at TT, whole level (uW)             269.86        264.58        1,036.73      1,035.48
RVT, LVT, SLVT cells                        21,030, 904,  20,171, 335,  19,968,       18,993, 655,
                                            581           188           1,360, 0      0
setup slack at SS, sign-off (ns)            +0.028        +0.033        +0.042        +0.033
hold slack at FF, sign-off (ns)             +0.010        +0.009        +0.010        +0.006
flat setup at SS, hold at FF (ns)           n/a           n/a           +0.016,       +0.016,
                                                                        +0.010        +0.008
mean insertion and skew at SS (ps)          253.6, 30.9   247.7, 36.5   400.7, 32.9   341.8, 40.0
mean insertion and skew at FF (ps)          133.1, 16.9   130.5, 22.0   216.7, 23.4   206.1, 20.5
static drop (share 1% and 2%)               0.49%         0.49%         1.65%         1.62%
wire length (um)                            159,078       148,841       331,825       331,387
==========================================  ============  ============  ============  ============

The top's insertion and skew are those of its own registers. Its
partitions' registers arrive 25.1 ps after the top's mean at SS at most (5%
of the period is 58.8 ps), against 9.8 ps in release 1.1.1.
