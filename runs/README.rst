Layout runs
===========

Each row is a run that decided something. Slack is the sign-off command's
figure where it ran (setup at SS, hold at FF, with extracted parasitics),
else the flow's own report. Overflow counts global-route edges short of real
tracks. Area is the die. The record of each run is in the file named in the
last column.

==========================  ==========  ========  ========  =========  ========  =====  ==========  ================================
Run                         Stage       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)  Record
==========================  ==========  ========  ========  =========  ========  =====  ==========  ================================
partition, first layout     GDS         +0.040    0         +0.012     0         0      6,853       ``sched_lane_first_layout.rst``
partition, grid and halo    GDS         +0.043    0         +0.016     0         0      6,853       ``sched_lane_grid.rst``
top, first placement        placement   +0.108    0         +0.026     n/a       n/a    54,550      ``hailar_sched_first_layout.rst``
top, first layout           GDS         +0.078    0         +0.008     0         0      54,550      ``hailar_sched_first_layout.rst``
top, on the present RTL     GDS         +0.043    0         +0.002     0         0      54,550      ``hailar_sched_first_layout.rst``
partition, hold by class    GDS         +0.057    0         +0.010     0         0      6,853       ``hold_by_class.rst``
top, hold and drop          GDS         +0.042    0         +0.010     0         0      54,550      ``hailar_sched_drop.rst``
release 1.0, both levels    GDS         +0.057    0         +0.010     0         0      6,853       ``release_1.0.rst``
                                        +0.042    0         +0.010     0         0      54,550
read-port ECO, partition    ECO route   -0.296    n/a       +0.011     0         0      6,853       ``eco_read_port.rst``
read-port ECO, repaired     GDS         +0.028    0         +0.010     0         0      6,853       ``eco_read_port.rst``
ECO at the top              GDS         +0.042    0         +0.010     0         0      54,550      ``eco_read_port.rst``
release 1.1, ECO levels     GDS         +0.028    0         +0.010     0         0      6,853       ``release_1.1.rst``
                                        +0.042    0         +0.010     0         0      54,550
release 1.1.1, ECO levels   GDS         +0.028    0         +0.010     0         0      6,853       ``release_1.1.1.rst``
                                        +0.042    0         +0.010     0         0      54,550
1.2 baseline of 1.1.1       GDS         +0.028    0         +0.010     0         0      6,853       ``release_1.2_baseline.rst``
                                        +0.042    0         +0.010     0         0      54,550
1.2 partition a1, hold      GDS         +0.060    0         +0.011     0         0      6,853       ``release_1.2_layout.rst``
once
1.2 partition a2, clusters  GDS         +0.033    0         +0.009     0         0      6,853       ``release_1.2_layout.rst``
and recovery
1.2 partition a3, power     GDS         +0.023    0         +0.011     0         0      6,853       ``release_1.2_layout.rst``
recovery after the tree
1.2 top t1, hold once and   GDS         +0.021    0         +0.007     0         0      54,550      ``release_1.2_layout.rst``
recovery
1.2 top t4, placement       GDS         +0.023    0         +0.011     0         0      54,550      ``release_1.2_layout.rst``
without timing
1.2 top t7, high effort     GDS         +0.033    0         +0.006     0         0      54,550      ``release_1.2_layout.rst``
and margins
release 1.2, both levels    GDS         +0.033    0         +0.009     0         0      6,853       ``release_1.2.rst``
                                        +0.033    0         +0.006     0         0      54,550
1.3 baseline, 1.2 at 950    GDS         -0.101    -194.4    +0.011     0         0      6,853       ``release_1.3_baseline.rst``
MHz                                     -0.091    -7.9      +0.007     0         0      54,550
1.3 partition p1, mapped    GDS         +0.033    0         +0.008     0         0      6,853       ``release_1.3_layout.rst``
at the grade's clock
1.3 top t1, 1.2 settings    GDS         -0.068    -2.708    +0.011     0         0      54,550      ``release_1.3_layout.rst``
1.3 top t3, SLVT in         GDS         -0.014    -0.360    +0.012     0         0      54,550      ``release_1.3_layout.rst``
synthesis
1.3 partition p6, chains    GDS         +0.020    0         -0.002     0         0      6,853       ``release_1.3_layout.rst``
at the scan ports
1.3 top t6, repair rounds   GDS         +0.024    0         +0.010     0         0      54,550      ``release_1.3_layout.rst``
1.3 layouts p8 and t8,      GDS         +0.029    0         +0.010     0         0      6,853       ``release_1.3_layout.rst``
derived budgets                         +0.036    0         +0.009     0         0      54,550
1.4 partition, spares       GDS         +0.024    0         +0.009     0         0      6,853       ``release_1.4_layout.rst``
1.4 partition, hold repair  GDS         +0.026    0         +0.008     0         0      6,853       ``release_1.4_hold.rst``
only on a miss
1.4 top t1, spares          GDS         +0.018    0         +0.013     0         0      54,550      ``release_1.4_layout.rst``
1.4 top t2, margins         GDS         +0.014    0         +0.011     0         0      54,550      ``release_1.4_layout.rst``
1.4 top t3, budget floor    GDS         +0.024    0         +0.010     0         0      54,550      ``release_1.4_layout.rst``
1.4 top t4, output margin   GDS         +0.022    0         +0.010     0         0      54,550      ``release_1.4_layout.rst``
1.4.1 ECO on two spares     GDS         +0.021    0         +0.010     0         0      6,853       ``eco_stall_count.rst``
2.0 top r1, wide channel    global rt   n/a       n/a       n/a        2,285     n/a    54,550      ``release_2.0_layout.rst``
2.0 top r2, narrow channel  GDS         -0.008    -0.035    +0.012     248       0      54,550      ``release_2.0_layout.rst``
2.0 top ve, channel logic   GDS         +0.031    0         +0.009     6         0      54,550      ``release_2.0_layout.rst``
2.0 top vi, 10 um spares    GDS         -0.013    -0.029    +0.012     151       0      54,550      ``release_2.0_layout.rst``
2.0 top, patch and round    GDS         +0.031    0         +0.011     6         0      54,550      ``release_2.0_layout.rst``
release 2.0, release run    GDS         +0.031    0         +0.011     6         0      54,550      ``release_2.0.rst``
3.0 top vA, 6.75 um         global rt   n/a       n/a       n/a        259       n/a    52,505      ``release_3.0_layout.rst``
channel
3.0 top run 1, 2.19 um      GDS         +0.037    0         +0.011     0         0      52,505      ``release_3.0_layout.rst``
channel
3.0 top vE, density 0.75    GDS         +0.033    0         +0.012     0         0      52,505      ``release_3.0_layout.rst``
3.0 top, final              GDS         +0.033    0         +0.012     0         0      52,505      ``release_3.0_layout.rst``
release 3.0, release run    GDS         +0.033    0         +0.012     0         0      52,505      ``release_3.0.rst``
3.0.1 top, first settings   GDS         +0.034    0         +0.010     0         0      52,505      ``release_3.0.1.rst``
3.0.1 top, final            GDS         +0.039    0         +0.011     0         0      52,505      ``release_3.0.1.rst``
1.1.2 top                   GDS         +0.006    0         +0.010     0         0      54,550      ``release_1.1.2.rst``
1.4.2 top, 1.4's settings   GDS         -0.037    -0.620    n/a        n/a       n/a    54,550      ``release_1.4.2.rst``
1.4.2 top, scan_en free     GDS         -0.055    -1.660    +0.007     n/a       n/a    54,550      ``release_1.4.2.rst``
1.4.2 top, density 0.70     GDS         -0.050    -0.724    n/a        0         n/a    54,550      ``release_1.4.2.rst``
1.4.2 top, final            GDS         +0.035    0         +0.011     0         0      54,550      ``release_1.4.2.rst``
2.0.1 top, 2.0's settings   GDS         n/a       0         n/a        n/a       n/a    54,550      ``release_2.0.1.rst``
2.0.1 top, final            GDS         +0.029    0         +0.011     180       0      54,550      ``release_2.0.1.rst``
==========================  ==========  ========  ========  =========  ========  =====  ==========  ================================

The partition's first layout failed only the static drop (1.10% on VDD
against its 1% share) and the gate-level runs, whose RTL assertions judged
state before reset. The top's first whole run failed its drop (4.46% on VDD
against 2%) with 25 um straps on M8 and M9.

The project's own checks are shown to fail on bad inputs by the fault
entries of the sign-off configurations. The comparison of the merged GDS
of the top of release 1.1 with the released one has the fault
``top_cell_moved`` (``release_1.1.rst``). The flat timing of the top was
first shown so by a recorded run on tightened constraints
(``hailar_sched_flat_timing_fault.rst``), while it still failed on the good
layouts too. Once it passed, the same patch became the fault entry
``flat_hold_tightened``: on the layouts of 442af72 the clean copy passed in
both modes at both corners and the patched one failed ``func`` at SS and FF.

The release 1.2 runs a3 and t4 were judged on the flow's own extracted
timing (the flow's slack after recovery is shown), and a1 and t1 by partial
or whole sign-off runs; the runs t2, t3 and t5 are described in their
record only. The project's new checks of release 1.2 (hold
targets, leakage targets and the flat-timing bounds) are shown to fail by
the faults ``hold_buffers_renamed``, ``slvt_leakage`` and
``flat_setup_uncertainty`` of the 1.2 configurations.

The release 1.4 runs were judged by the sign-off command's timing with an
output folder of their own, and the top's also by the project's flat timing
(``release_1.4_layout.rst``). The ECO row gives the flow's timing before and
after the change, which did not move; its sign-off figures are in the
release's record. The new checks of release 1.4 are shown to fail by the
faults ``spare_cluster_removed`` (a DEF with one cluster removed) and
``gds_cell_moved`` (a partition GDS with a moved cell), and the stall case
by its failure on release 1.4's RTL and netlist.

The release 2.0 runs were judged by the sign-off command's timing with an
output folder of their own and by the project's flat timing and spare
check (``release_2.0_layout.rst``, whose own table counts every edge over
capacity, 495 in the final layout). The detailed router routed every
routed layout with no violation. The new checks of release 2.0 are shown to
fail by ``make fault-floorplan-top-2.0`` (a macro turned to R0),
``make fault-platform-2.0`` (a copy with the 256x64's LEF) and
``make fault-drop-sum-2.0`` (a partition report raised by one point), and by
the configuration's faults ``flat_setup_uncertainty`` and
``spare_cluster_removed``.

The release 3.0 runs were judged in the same way (``release_3.0_layout.rst``,
whose own table counts every edge over capacity: 5,943 with the first
channel, 331 in the final layout). Its new checks are shown to fail by
``make fault-floorplan-top-3.0`` (a west port moved to M4) and ``make
fault-drop-sum-3.0`` (a partition report raised by two points), and by the
configuration's faults ``flat_setup_uncertainty`` and
``spare_cluster_removed``.

The release 3.0.1 runs (``release_3.0.1.rst``) were judged by the spare
check at global placement and on the routed top, and by sign-off's timing.
Its new check, ``make mend-cases-3.0.1``, was shown to fail with the two
designs swapped on the command line, and the configuration keeps release
3.0's faults.

The runs of releases 1.1.2, 1.4.2 and 2.0.1 (``release_1.1.2.rst``,
``release_1.4.2.rst``, ``release_2.0.1.rst``) were judged by sign-off's
timing group and the project's flat timing and spare checks on each routed
top. Where a cell reads n/a, that run's figure was not kept: the first 2.0.1
layout met sign-off's slack check, whose figure was not read before the
layout was replaced, and failed the flat timing's bound at +2 ps. Their new
checks, ``make mend-cases-1.1.2``, ``-1.4.2`` and ``-2.0.1``, were shown to
fail with the designs swapped on the command line, and the spare check of
releases 1.4.2 and 2.0.1 with one cluster removed from the routed DEF.
