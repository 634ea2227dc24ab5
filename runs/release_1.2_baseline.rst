Baseline of release 1.1.1 for release 1.2
==========================================

Release 1.2 re-implements the partition and the top for power and area.
This record measures the signed-off layouts of release 1.1.1 so that the
same scripts can be run on the layouts of 1.2 for a before-and-after table.
Every figure comes from the release run on commit cadbf6a: the partition's
routed database ``results/asap7/sched_lane/eco/6_final.odb`` and the top's
``results/asap7/hailar_sched/base/6_final.odb`` with their SPEF, and the
sign-off command's runs ``sched_lane_eco`` and ``hailar_sched_eco`` of the
same release run (``report.json``, ``power/instances.tsv`` and the
workload's ``activity/activity.tcl``). Timing uses the functional
constraints with the port budgets counted from the mean clock arrival.

Scripts
-------

The Tcl scripts run in the router as ``$(PNR_TCL_CMD) flow/common/NAME.tcl``
with their inputs in environment variables, and every one ran in under 5 s
on four threads. Each prints a ``FAIL`` line and exits non-zero on a
missing file, an unparsed line or an empty result.

==============================  ==============================================  ==================================
Script                          Writes                                          Inputs
==============================  ==============================================  ==================================
``cell_classes.tcl``            class, cell area and Vt of every instance,      ``CLASS_DB``, ``CLASS_OUT``,
                                and counts, area and Vt mix by class            ``CLASS_SUMMARY``,
                                                                                ``CLASS_PARTITIONS``
``power_groups.py``             sign-off power by group and kind (mW), checked  ``--power``, ``--classes``,
                                against the report's ``power_mw``               ``--fixed``, ``--partition``,
                                                                                ``--total``
``leakage.tcl``                 leakage per instance and by Vt at one corner,   ``LEAK_CORNER``, ``LEAK_LIBS``,
                                with the workload's activity                    ``LEAK_DB``, ``LEAK_SDC``,
                                                                                ``LEAK_SPEF``, ``LEAK_ACTIVITY``
``clock_skew.tcl``              arrival of each gate's sinks and of the free    ``SKEW_CORNER``, ``SKEW_LIBS``,
                                flops within 10 um of their centre, and of      ``SKEW_DB``, ``SKEW_SDC``,
                                block clock pins against the level's mean       ``SKEW_SPEF``, ``SKEW_RADIUS``
``hold_paths.tcl``              worst hold path through every hold buffer at    ``HOLD_PATHS_FAST_LIBS``,
                                FF, its slack at FF and SS, and a count by      ``HOLD_PATHS_SLOW_LIBS``,
                                class                                           ``HOLD_PATHS_DB`` and others
==============================  ==============================================  ==================================

Each was shown to fail once: ``cell_classes.tcl`` on a database that does
not exist, ``leakage.tcl`` on a copy of the activity file with one entry
cut to a single number (``unparsed line 51``), ``clock_skew.tcl`` on a
missing SPEF, ``hold_paths.tcl`` on a missing database, and
``power_groups.py`` on a class table without one clock gate, on a power
table with a three-column line, and on a missing power table.

Power
-----

``power_groups.py`` joins the sign-off power table (TT, the workload's
activity) with the class table. Clock buffers and clock gates form the
clock network. The fixed column is the power that the sign-off
configuration adds to each macro (2.5 mW a fetch-buffer macro, 4.0 mW a
store macro), and at the top the partitions carry the partition's own
sign-off figure. Both totals equal the reports' ``power_mw``, and the
clock network, registers and the three logic rows together equal the
reports' clock, sequential and combinational figures.

=================  ======  =========  =========  =======  ======  =======
Partition (mW)     Cells   Internal   Switching  Leakage  Fixed   Total
=================  ======  =========  =========  =======  ======  =======
clock network      624     0.556      0.953      0.000    0       1.510
registers          5,530   2.645      0.059      0.002    0       2.707
logic              13,210  0.151      0.247      0.007    0       0.405
hold buffers       909     0.038      0.013      0.000    0       0.051
repair buffers     2,242   0.054      0.223      0.003    0       0.279
macros             2       9.156      0.005      0.258    5.000   14.418
total                      12.602     1.499      0.270    5.000   19.371
=================  ======  =========  =========  =======  ======  =======

=================  ======  =========  =========  =======  ======  =======
Top (mW)           Cells   Internal   Switching  Leakage  Fixed   Total
=================  ======  =========  =========  =======  ======  =======
clock network      179     0.409      0.796      0.000    0       1.205
registers          3,303   2.120      0.034      0.001    0       2.155
logic              11,786  0.048      0.125      0.002    0       0.174
hold buffers       862     0.001      0.001      0.000    0       0.002
repair buffers     5,198   0.085      0.325      0.003    0       0.413
macros             8       18.315     0.002      1.031    32.000  51.348
partitions         4       50.406     5.997      1.079    20.000  77.483
total                      71.384     7.279      2.116    52.000  132.779
=================  ======  =========  =========  =======  ======  =======

Outside the macros, the partition's cells draw 4.95 mW, of which the
registers take 55% and the clock network 30%. Hold buffers draw 0.05 mW.
Switching power is mostly the clock network's (0.95 of 1.50 mW).

Leakage
-------

``leakage.tcl`` applies every density and duty of the workload's activity
file to its pin or port (98,350 entries in the partition, 85,608 at the
top, all matched), skips the file's own closing loop, and reads leakage
per instance. At TT its totals equal the sign-off figures (269.86 uW and
1,036.73 uW). The cell libraries' leakage is state dependent: of the
leakage groups in each ASAP7 library, from 67% (INVBUF, 148 of 222) to
99% (OA, 6,944 of 7,012) carry a ``when`` condition, and no cell has a
plain ``cell_leakage_power``. The duties of the activity file therefore
change the result. The macro views give one ``cell_leakage_power`` each
(128.9 uW), and their slow views are at 25 C and 0.7 V as well, so macro
leakage is the same at both corners. The partition's abstract views
carry no leakage, so the top's figures leave the partitions out.

====================  ============  ============  ============  ============
Leakage (uW)          Partition SS  Partition TT  Top SS        Top TT
====================  ============  ============  ============  ============
RVT cells             45.35         3.44          39.17         2.87
LVT cells             10.95         1.13          26.61         2.66
SLVT cells            45.01         7.49          0             0
all cells             101.31        12.06         65.78         5.53
macros                257.80        257.80        1,031.20      1,031.20
total                 359.11        269.86        1,096.98      1,036.73
====================  ============  ============  ============  ============

The array's leakage (top and four partitions) is 2,116 uW at TT and
2,533 uW at SS. Cell leakage grows 8.4 times from TT to SS in the
partition and 11.9 times at the top.

Cells and area
--------------

``cell_classes.tcl`` reproduces the sign-off placed cells and cell area of
both levels (22,515 and 3,727.97 um2, 21,328 and 2,909.86 um2). Clock
buffers are buffers and inverters that drive a clock net. Repair buffers
are the resizer's (``rebuffer``, ``max_length``, ``load_slew``) and the
port buffers (``input``, ``output``).

=================  ============  ============  ============  ============
Class              Partition     Partition     Top cells     Top area
                   cells         area (um2)                  (um2)
=================  ============  ============  ============  ============
clock buffers      493           71.57         169           40.08
clock gates        131           34.38         10            2.62
registers          5,530         2,016.43      3,303         1,204.06
hold buffers       909           79.87         862           64.59
repair buffers     2,242         182.22        5,198         455.20
logic              13,210        1,343.50      11,786        1,143.31
placed, total      22,515        3,727.97      21,328        2,909.86
taps               739           21.55         5,109         148.98
fill and decap     17,006        1,163.64      57,261        12,570.92
macros             2             468.16        8             5,617.92
partitions         0             0             4             27,410.40
=================  ============  ============  ============  ============

Registers take 54% of the partition's placed area, and repair buffers
16% of the top's.

Vt mix
------

=============  =================  ===================  =================  ===================
Vt             Partition cells    Partition leakage    Top cells          Top leakage
                                  TT (SS)                                 TT (SS)
=============  =================  ===================  =================  ===================
RVT            21,030 (93.4%)     28.5% (44.8%)        19,968 (93.6%)     51.9% (59.5%)
LVT            904 (4.0%)         9.4% (10.8%)         1,360 (6.4%)       48.1% (40.5%)
SLVT           581 (2.6%)         62.1% (44.4%)        0                  0
=============  =================  ===================  =================  ===================

The partition's 581 SLVT cells draw most of its cell leakage at TT.

Clock tree
----------

``clock_skew.tcl`` takes the late rising arrival at every register's clock
pin. A register is gated when a clock gate lies on its path from the clock
port, else free.

=====================================  ==============  ==============  ==============  ==============
Arrival (ps)                           Partition FF    Partition SS    Top FF          Top SS
=====================================  ==============  ==============  ==============  ==============
registers on ``clk``, mean             133.13          253.56          216.70          400.75
earliest to latest                     125.59-142.48   237.99-268.94   207.79-231.16   387.62-420.55
gated registers, mean                  133.28 (3,306)  256.20          219.43 (1,200)  406.67
free registers, mean                   132.91 (2,224)  249.62          215.05 (1,984)  397.18
gate branch less free flops near it,   +3.55           +10.96          +3.00           +3.08
mean of gates
the same, lowest to highest            -4.80 to        -3.93 to        +0.85 to        -0.17 to
                                       +11.92          +25.92          +6.27           +5.76
fetch-buffer macro clock pins          -1.93 to +1.52  -13.99 to       n/a             n/a
against the mean                                       -5.19
store macro clock pins against the     n/a             n/a             -4.09 to +7.35  -9.67 to +5.67
mean
partition clock pins                   n/a             n/a             90.35-105.19    162.37-176.74
=====================================  ==============  ==============  ==============  ==============

Of the partition's 131 gates, 121 have free flops within 10 um of their
sinks' centre. At SS the gated branch is more than 10 ps later than those
flops for 65 of them, against 6 at FF. The registers on ``ring_clk`` at the
top are all free and arrive at 54.00 ps (52.85 to 55.07) at FF and
100.87 ps at SS.

The tree builder built one subtree below each clock net: 132 root buffers in
the partition (``clkbuf_0_*``, one for the clock port and one below each of
the 131 gates), 346 leaf buffers and 15 others. Each gate drives 10 to 72
flops (12 in the median). In the path reported in full under Hold buffers,
the gated reference flop is reached through the clock root, one buffer of
the main tree, the gate and the gate's own root and leaf buffers, and the
free capture flop through five buffers of the main tree. The two kinds agree
within 4 ps at FF on average and drift apart by 11 ps at SS. The gate is the
stage that differs, so its delay seems to grow more with the corner than the
buffers' do, which was not timed stage by stage. The top's ten gates each
drive 31 to 145 flops and stay within 6.3 ps of their free neighbours.

The partitions' clock pins are reached 111 to 126 ps ahead of the top's
mean at FF. Adding the partition's own mean insertion (133.13 ps at FF,
253.56 ps at SS) puts the partitions' registers 6.8 to 21.6 ps after the
top's mean at FF and 15.2 to 29.6 ps after it at SS. That sum is this
record's, not a flat timing's.

Hold buffers
------------

``hold_paths.tcl`` times both corners in one run and, for every hold
buffer (``hold<N>``), takes the worst hold path through its output at FF.
The class follows that path's startpoint and endpoint. The launch arrival
is the startpoint clock pin's early arrival, or the port's arrival for an
input, and the capture arrival is the endpoint's late arrival.

=================================  =========  ============  =========  ============  ============
Class                              Partition  FF slack      Top        FF slack      SS slack,
                                              (ps)                     (ps)          worst (ps)
=================================  =========  ============  =========  ============  ============
from an input port                 540        22.4 to 54.8  635        10.3 to 40.1  67.2, 36.8
into a macro pin                   283        21.2 to 62.4  188        26.9 to 48.1  114.2, 128.6
shift path (into a scan input)     73         21.7 to 52.1  6          23.5 to 33.6  52.1, 69.6
from a scan input port             10         26.4 to 34.4  3          28.5          69.0, 85.8
into a partition pin               n/a                      23         26.4 to 41.8  104.5
from a partition pin               n/a                      6          53.5 to 59.2  118.5
register to register, functional   1          30.7          1          23.8          66.6, 61.2
on ``scan_en`` only                2          n/a           0                        n/a
total                              909                      862
=================================  =========  ============  =========  ============  ============

The two buffers on ``scan_en`` have no hold path in the
functional mode, because scan enable is held low there; under the layout
constraints both protect paths from ``scan_en``. The only functional
register paths are ``u_picker.pick_onehot_q[22]`` to
``u_thread_table.g_thread[22].pc_q[5]`` in the partition (the capture
clock 29.9 ps later than the launch) and the ring reset synchronizer's
``meta[0]`` to ``meta[1]`` at the top.

The port paths come from a few buses. In the partition 355 of the 540
buffers sit on ``fetch_rsp_data``, 64 on ``bar_release`` and 38 on
``launch_pc``. At the top 391 of 635 sit on ``axi_wdata``, 54 on
``axi_wstrb`` and 36 on ``axi_awaddr``.

What makes them
~~~~~~~~~~~~~~~

A port's minimum input delay is 0 ps from a reference register at the
mean clock arrival. The hold check takes that register's early arrival
(0.95 derate) against the capturing flop's late arrival (1.05 derate), with
no pessimism removed between them. In the partition at FF the ports launch
at 113.8 ps and the flops capture at 134.9 ps (medians), so a port path of
one input buffer must cover about 21 ps of clock difference, the 8 ps
uncertainty and the flop's hold time. For example ``fetch_rsp_data[127]``
launches at 116.04 ps, passes ``input129`` and four hold buffers (56 ps)
and meets ``rsp_data_q[127]`` captured at 137.00 ps with 34.18 ps of slack.
Without their buffers the port paths would hold -15.5 ps in the median
(-38.3 ps at worst), estimated as the slack less the buffers' delay.

Macro-pin paths run from registers into the fetch-buffer macros'
``wdata_in``, ``waddr_in`` and ``wen_in``. The macros' hold time is 55 ps,
the typical view's 50 ps with the 10% check derate, and the macro clock
arrives 15 ps after the launching register in the median. Shift paths
need one buffer each (73 buffers on 71 endpoints).

Every class now holds at least 21 ps at FF in the partition and 10 ps at
the top, against the 8 ps margin. The buffers of one endpoint often
overshoot the margin by more than one buffer's delay (15 to 20 ps at FF).
Of the partition's 209 port endpoints, 205 hold more than 23 ps, and 198
of the top's 232 do. The example above keeps 26 ps over the margin. Which repair pass (after
the tree or after routing) added each buffer was not traced.

hold_classes.tcl
~~~~~~~~~~~~~~~~

The release run's ``make cell-counts-eco`` puts 792 of the partition's 909
buffers under ``functional`` (shown as other register paths; the 767 of
the README is the partition of release 1.0), and 607 of the top's 862.
The script classifies a buffer by its next cell on each side, not by the
timing path: it follows only a chain of hold buffers, stops at the first
other cell, and calls everything that neither ends on a macro or scan
input nor starts at a port ``functional``. A port path reaches its hold
buffers through the port's ``input`` buffer, and a macro-pin path leaves
them through an inverter or buffer ahead of the pin, so both fall through.
The 792 are 447 port paths whose buffers sit behind another buffer (such
as the port's ``input`` buffer), 69 port paths behind
logic, 274 macro-pin paths with logic after the buffers, one register path
and one ``scan_en`` path. The top's 607 are 529 port paths, 77 macro-pin
paths and one register path. Its shift class (83) holds the 73 shift paths
and the 10 paths from scan input ports, since it tests the scan input pin
before the source. ``hold_paths.tcl`` columns ``before`` and ``after`` give
the same neighbours for each buffer.

Not done
--------

- Power is the sign-off command's own table at TT. It was not rerun, and
  the macros' power is their Liberty figure plus the configuration's
  fixed figure.
- The top's leakage leaves out the partitions, whose abstract views have
  no leakage. The array figures add the partition's own run four times.
- The partitions' arrival at the top is the top's own tree plus the
  partition's mean insertion, not a flat timing of the routed partitions.
- Clock arrivals are late rising arrivals at one corner; early arrivals
  were read only for the hold paths.
