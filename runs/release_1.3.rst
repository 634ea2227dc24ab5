Release 1.3
===========

Release 1.3 is the 950 MHz grade of both levels: the release 1.1 RTL laid
out again in flow variant ``950`` inside release 1.2's outlines, macro
places, pins and pin order, timed at 1.052 ns at SS
(``runs/release_1.3_layout.rst``). Releases 1.0, 1.1.1 and 1.2 are built as
before.

Record runs
-----------

The two grade configurations were recorded with ``signoff run --record`` on
layouts built by the make targets that ``make signoff`` runs (eight
threads): ``sched_lane_950`` SIGNOFF PASS with 29 checks, then
``hailar_sched_950`` with 30 checks passed and its fault check failed. The
fault ``flat_setup_uncertainty`` raised the setup uncertainty by 10 ps, and
the grade's flat timing keeps 18 ps, so the planted copy still passed. The
fault now raises it by 40 ps, and a run of the faults check alone then
passed. A fault runs in a copy of the project and changes no figure of the
run, so the recorded figures stand. Commit f625766 added both rows to
``runs/signoff.csv``. An earlier pair of record runs was dropped, because
the partition's port budgets changed after it (run p8 of the layout
record), and a run of the top was dropped because it read the partition's
report while the partition's run was writing it.

Release run
-----------

``make release`` ran on a fresh clone of commit f625766 with an empty
``build/`` (a link to an empty cache folder). It started at 04:27:26 UTC and
ended at 06:26:53 UTC, 7,168 s in all (7,023 s for ``make signoff`` and 32
to 43 s for each of the four hand-offs), and ended with ``5 passed, 0
failed``. All 83 steps of ``make signoff`` passed. The sign-off runs of
releases 1.0, 1.1 and 1.2 went side by side on five CPUs each, each
partition before its top, and the grade's pair followed on the CPUs of
release 1.0 once its top had ended (partition 943 s, top 1,855 s for release
1.0). Memory in use, sampled every 20 s, peaked at 28 GB of 47.

From ``build/release/summary.txt``::

  sched_lane                     SIGNOFF PASS sched_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  hailar_sched                   SIGNOFF PASS hailar_sched: 30 passed; not applicable: lock, frozen, antenna, rebuilt
  sched_lane_eco                 SIGNOFF PASS sched_lane_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
  hailar_sched_eco               SIGNOFF PASS hailar_sched_eco: 31 passed; not applicable: lock, antenna, rebuilt
  sched_lane_1_2                 SIGNOFF PASS sched_lane_1_2: 30 passed; not applicable: lock, antenna, rebuilt, levels
  hailar_sched_1_2               SIGNOFF PASS hailar_sched_1_2: 31 passed; not applicable: lock, antenna, rebuilt
  sched_lane_950                 SIGNOFF PASS sched_lane_950: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  hailar_sched_950               SIGNOFF PASS hailar_sched_950: 31 passed; not applicable: lock, antenna, rebuilt

The clean clone had no reference lock beside it, so the lock check was not
applicable in every configuration, and each counts one check fewer than in
release 1.2's release run. The grade's figures in the release run equal
those of the record runs: the partition at +0.029 ns setup and +0.010 ns
hold, 21.27 mW, the top at +0.036 ns and +0.009 ns, 147.03 mW, the flat
timing at +0.018 ns and +0.010 ns, and the record check passed at both
levels. Excerpts of the grade's sign-off reports are in
``signoff/reports/sched_lane_950.txt`` and ``hailar_sched_950.txt``, and of
its project checks in ``signoff/reports/own_checks_950.txt``.

The hand-off views of the grade (``build/handoff_950``) were built and read
back: GDS, LEF, Liberty at SS and FF, netlist, SPEF and an SDC for each mode
of both levels, with ``clk`` at 1.052 ns in ``func``.

Earlier releases rebuilt
------------------------

The netlists and DEF of both levels of releases 1.0 and 1.2 and of the
release 1.1.1 partition, built by the release run, are byte-equal to those
of release 1.2's release run (commit ccac8c2), and their GDS, with the
release 1.1 top's merged GDS, are equal in KLayout's layout comparison
(``LayoutDiff``). The grade's netlists and DEF of the release run are
byte-equal to those of the layouts that recorded it.

Before and after
----------------

Release 1.3 runs both levels at 1.052 ns at SS (950 MHz), and release 1.2
runs them at 1.176 ns (850 MHz). Every release 1.2 figure below is at its
own clock, under its own constraints (``sched_lane_func.sdc``,
``hailar_sched_func.sdc`` and their shift modes), with the views of its
own partition. The run record of the baseline gives the release 1.2
databases under the grade's constraints instead.

Each figure names the run that made it. The short names are these:

==================  ============================================================
Run                 What it is
==================  ============================================================
sign-off 1.2        ``report.json`` of ``build/signoff/sched_lane_1_2`` and
                    ``build/signoff/hailar_sched_1_2``, from the incremental
                    ``make signoff`` on the release 1.2 databases, both
                    SIGNOFF PASS
sign-off 1.3        ``report.json`` of ``build/signoff/sched_lane_950`` (whole
                    run with ``--record``, SIGNOFF PASS, 29 checks) and of
                    ``build/signoff/hailar_sched_950`` (whole run with
                    ``--record``, 30 checks passed, faults failed)
class report        ``flow/common/path_classes.tcl`` on each release's routed
                    databases and constraints, 12 runs a release (class runs
                    of the grade)
make *target*       the project target of that name, run on this build
==================  ============================================================

The top's whole run ended in SIGNOFF FAIL on one item of its faults check.
The fault ``flat_setup_uncertainty`` left the flat timing passing (``the
command exited with 0 and did not print 'FAIL flat_bounds: func_SS'``),
because the grade's flat timing keeps +0.018 ns at SS. A fault runs in a
copy of the project and changes no figure of the run, so the top's figures
below are taken from that run. Commit f625766 has since made the fault
stronger, and its patch is the only input of the top's run that differs
from this build.

Partition
~~~~~~~~~

=====================================  ======================  ======================  ===========================
Figure                                 1.2 (1.176 ns)          1.3 (1.052 ns)          Run
=====================================  ======================  ======================  ===========================
sign-off verdict                       SIGNOFF PASS            SIGNOFF PASS            sign-off
setup WNS, func SS (ns)                +0.033                  +0.029                  sign-off
hold WNS, func FF (ns)                 +0.009                  +0.010                  sign-off
highest clock, period less WNS         1.143 ns (875 MHz)      1.023 ns (977 MHz)      ``make clock-limit-950``
placed cells, taps and fill aside      20,694                  21,702                  sign-off
synthesized cells                      18,031                  18,744                  sign-off
cell area (um2)                        3,564.47                3,627.82                sign-off
utilisation (%)                        62.4                    63.4                    sign-off
RVT / LVT / SLVT cells                 20,171 / 335 / 188      20,587 / 346 / 769      ``make slvt-final-lane-1.2``,
                                                                                       ``slvt-final-lane-950``
SLVT share (limit 25%)                 0.91%                   3.54%                   same
clock buffers (clock gates)            337 (131)               340 (131)               ``make power-groups-950``
workload power at TT (mW)              19.00                   21.27                   sign-off
workload energy (nJ)                   203.78 in 10,723 ns     207.62 in 9,763 ns      sign-off
leakage at SS, level (uW)              323.59                  379.61                  ``make leakage-950``
leakage at SS, standard cells (uW)     65.79                   121.81                  ``make leakage-950``
leakage at TT, level (uW)              264.58                  273.77                  ``make leakage-950``
leakage at TT, standard cells (uW)     6.78                    15.97                   ``make leakage-950``
IR drop, worst (limit 1%)              0.494% (3.46 mV, VSS)   0.552% (3.86 mV, VSS)   sign-off
wire length (um)                       148,841                 146,949                 sign-off
hold buffers                           349                     547                     ``make cell-counts``
=====================================  ======================  ======================  ===========================

The two macros leak 257.80 uW at every corner in both releases, so the
level's leakage changes only with the standard cells. Of the grade's
121.81 uW at SS, the 769 SLVT cells leak 74.39 uW.

Cells by kind, from the cell classes of ``make power-groups-950``
(``flow/common/cell_classes.tcl``), with the taps and fill of
``flow/common/cell_counts.tcl``:

=====================  ==============  ==============
Kind                   1.2             1.3
=====================  ==============  ==============
registers              5,530           5,530
logic                  12,436          13,203
repair buffers         1,911           1,951
hold buffers           349             547
clock buffers          337             340
clock gates            131             131
macros                 2               2
taps                   739             739
fill and decaps        18,134          17,718
=====================  ==============  ==============

Timing of the sign-off runs, in ns. No endpoint has negative slack in any
mode or corner of either release, so TNS is 0 throughout. The sign-off
report gives no TNS. The class report's timing gives 0.000 ns of setup and
hold TNS at SS and FF in both modes of both releases, and TT was not timed
by the project's scripts.

======  ======  ==========  ==========  ==========  ==========
Mode    Corner  Setup 1.2   Setup 1.3   Hold 1.2    Hold 1.3
======  ======  ==========  ==========  ==========  ==========
func    SS      +0.033      +0.029      +0.027      +0.026
func    TT      +0.314      +0.083      +0.019      +0.018
func    FF      +0.388      +0.113      +0.009      +0.010
shift   SS      +8.857      +8.977      +0.027      +0.026
shift   TT      +9.138      +9.178      +0.019      +0.018
shift   FF      +9.212      +9.220      +0.009      +0.010
======  ======  ==========  ==========  ==========  ==========

At TT and FF the grade's worst setup path is the scan input from
``scan_in[0]``, whose budget of 830 ps is the same at every corner.

Worst path of each class in the functional mode at SS, from the class
report (slack in ns, depth in cells after the launching register):

=========================================  ========  ========  =========  =========
Class                                      1.2       1.3       Depth 1.2  Depth 1.3
=========================================  ========  ========  =========  =========
pick loop: ready bits to scoreboard        +0.103    +0.026    19         16
pick loop: credit count to scoreboard      +0.025    +0.018    20         20
fetch response to any endpoint             +0.023    +0.019    31         25
fetch response to round-trip counter       +0.034    +0.023    32         24
fetch-buffer macro setup                   +0.026    +0.018    25         17
partition inputs                           +0.277    +0.125    2          3
partition outputs                          +0.219    +0.093    2          2
scan inputs                                +0.353    +0.031    2          3
scan outputs                               +0.223    +0.023    2          2
=========================================  ========  ========  =========  =========

Sign-off power by group at TT (mW), from ``make power-groups-950``. The
macro group holds the fixed macro power of each release's limits (5.0 mW
and 5.6 mW).

=====================  ==========  ==========
Group                  1.2         1.3
=====================  ==========  ==========
clock network          1.280       1.448
registers              2.696       3.021
logic                  0.344       0.415
hold buffers           0.020       0.029
repair buffers         0.247       0.250
macros                 14.418      16.102
total                  19.004      21.266
=====================  ==========  ==========

Clock insertion delay of the partition's 5,532 register clock pins, from
``make clocks-lane-1.2`` and ``make clocks-lane-950`` (ps):

======  =========================  =========================  ========  ========
Corner  Insertion 1.2, mean        Insertion 1.3, mean        Skew 1.2  Skew 1.3
        (min to max)               (min to max)
======  =========================  =========================  ========  ========
SS      247.7 (227.8 to 264.3)     242.2 (219.0 to 256.5)     36.5      37.4
FF      130.5 (118.8 to 140.8)     127.0 (116.3 to 135.2)     22.0      19.0
======  =========================  =========================  ========  ========

Top
~~~

=====================================  ======================  ======================  ===========================
Figure                                 1.2 (1.176 ns)          1.3 (1.052 ns)          Run
=====================================  ======================  ======================  ===========================
sign-off verdict                       SIGNOFF PASS            30 passed, faults       sign-off
                                                               failed
setup WNS, func SS (ns)                +0.033                  +0.036                  sign-off
hold WNS, func FF (ns)                 +0.006                  +0.009                  sign-off
flat setup WNS, func SS (ns)           +0.016                  +0.018                  ``make flat-timing-top-1.2``,
                                                                                       ``flat-timing-top-950``
flat hold WNS, func FF (ns)            +0.008                  +0.010                  same
highest clock, period less WNS         1.143 ns (875 MHz)      1.016 ns (985 MHz)      ``make clock-limit-950``
minimum period of the partition view   1.154 ns (867 MHz)      1.036 ns (966 MHz)      sign-off
placed cells, taps and fill aside      19,648                  20,613                  sign-off
synthesized cells                      13,951                  13,754                  sign-off
cells of all levels                    86,044                  88,699                  sign-off
cell area (um2)                        2,811.07                2,919.37                sign-off
utilisation (%)                        78.2                    78.4                    sign-off
RVT / LVT / SLVT cells                 18,993 / 655 / 0        19,811 / 237 / 565      ``make slvt-final-top-1.2``,
                                                                                       ``slvt-final-top-950``
SLVT share (limit 25%)                 0.00%                   2.74%                   same
clock buffers (clock gates)            159 (10)                161 (10)                ``make power-groups-950``
workload power at TT (mW)              131.27                  147.03                  sign-off
workload energy (nJ)                   1,407.62 in 10,723 ns   1,435.48 in 9,763 ns    sign-off
leakage at SS, level (uW)              1,084.52                1,178.06                ``make leakage-950``
leakage at SS, standard cells (uW)     53.32                   146.86                  ``make leakage-950``
leakage at TT, level (uW)              1,035.48                1,050.23                ``make leakage-950``
leakage at TT, standard cells (uW)     4.28                    19.03                   ``make leakage-950``
IR drop, worst (limit 2%)              1.617% (11.3 mV, VDD)   1.809% (12.7 mV, VDD)   sign-off
wire length (um)                       331,387                 322,195                 sign-off
hold buffers                           302                     431                     ``make cell-counts``
=====================================  ======================  ======================  ===========================

The top's leakage counts its own cells and the eight store macros (1,031.20
uW at every corner). The partition views carry no leakage, so the four
partitions are not in it. Of the grade's 146.86 uW of cells at SS, the 565
SLVT cells leak 100.63 uW. The workload power counts each partition with
the power of its own sign-off run, and both levels' power grows with the
clock (11.9% in the partition and 12.0% at the top, against 11.8% more
frequency), while the energy of the workload grows by 1.9% and 2.0%.

The highest clock of ``make clock-limit-950`` is the period less the
sign-off setup WNS at SS, and at the top it counts only the top's own
paths and the view's pin arcs. The paths inside the partitions are bounded
by the minimum period on the view's clock pin (``u_lane0/clk``, slack
+0.016 ns in the grade's top run and +0.022 ns in release 1.2's), and the
flat timing gives 1.034 ns (967 MHz) for the whole top. The partition's own
run gives +0.029 ns, and the class report's extraction of the same
database gives +0.017 ns (1.035 ns, 966 MHz).

Cells by kind, from the cell classes of ``make power-groups-950``, with the
taps and fill of ``flow/common/cell_counts.tcl``:

=====================  ==============  ==============
Kind                   1.2             1.3
=====================  ==============  ==============
registers              3,303           3,303
logic                  10,635          10,438
repair buffers         5,239           6,270
hold buffers           302             431
clock buffers          159             161
clock gates            10              10
store macros           8               8
partitions             4               4
taps                   5,109           5,109
fill and decaps        55,542          56,917
=====================  ==============  ==============

Timing of the sign-off runs with the partition views, and of the flat
timing of the top with its four partitions (``make flat-timing-top-1.2``
and ``make flat-timing-top-950``), in ns. No endpoint has negative slack,
so TNS is 0 throughout. The sign-off report gives no TNS. The class report
and the flat timing give 0.000 ns of setup and hold TNS at SS and FF in
both modes of both releases, and TT was not timed by the project's scripts.

============  ======  ==========  ==========  ==========  ==========
Mode          Corner  Setup 1.2   Setup 1.3   Hold 1.2    Hold 1.3
============  ======  ==========  ==========  ==========  ==========
func          SS      +0.033      +0.036      +0.031      +0.027
func          TT      +0.186      +0.154      +0.014      +0.017
func          FF      +0.269      +0.197      +0.006      +0.009
shift         SS      +0.735      +0.775      +0.031      +0.027
shift         TT      +1.059      +0.923      +0.014      +0.017
shift         FF      +1.091      +0.957      +0.006      +0.009
func, flat    SS      +0.016      +0.018      +0.028      +0.026
func, flat    FF      +0.273      +0.199      +0.008      +0.010
shift, flat   SS      +0.692      +0.724      +0.028      +0.026
shift, flat   FF      +1.091      +0.957      +0.008      +0.010
============  ======  ==========  ==========  ==========  ==========

In the shift mode ``clk`` runs at 10 ns, so the setup WNS there is that of
the ``set_max_delay`` paths from the ring node into the ring port (for
example ``u_ring_node.request_index[4]`` to
``u_ring_port.response_data[18]``), which the class report times with the
same slack in both modes.

Worst path of each class in the functional mode at SS, from the class
report. The top's own classes come from the top with views. The partition
port classes are given with views and flat, since with views they end or
start at a view pin (slack in ns):

=========================================  =================  =================  =========  =========
Class                                      1.2                1.3                Depth 1.2  Depth 1.3
=========================================  =================  =================  =========  =========
barrier group registers to error flags     +0.227             +0.173             15         12
barrier group registers to fire flags      +0.260             +0.076             11         10
store macros through the bank mux          +0.301             +0.148             6          8
bank-mux select to the return registers    +0.038             +0.039             12         11
store macros to ``u_return3`` (far)        +0.301             +0.148             6          8
store macro setup                          +0.321             +0.171             10         9
``u_return3`` into ``u_lane3``,            +0.714 / +0.713    +0.589 / +0.591    3          4
views / flat
into the partitions, views / flat          +0.305 / +0.288    +0.061 / +0.061    3          12
out of the partitions, views / flat        +0.360 / +0.370    +0.214 / +0.232    3          3
scan into the partitions, views / flat     +0.033 / +0.016    +0.056 / +0.031    7          8
scan out of the partitions, views / flat   +0.034 / +0.044    +0.025 / +0.043    7          5
=========================================  =================  =================  =========  =========

The depths of the port classes are those of the flat path. The grade's
worst path into the partitions is the core reset from
``u_core_reset.hold[1]`` to ``u_lane0/reset_n``, where release 1.2's was a
write-back input into ``u_lane3``.

Sign-off power by group at TT (mW), from ``make power-groups-950``. The
macro group holds the fixed store macro power of each release's limits
(32.0 mW and 36.0 mW), and the partitions count with their own runs'
power:

=====================  ==========  ==========
Group                  1.2         1.3
=====================  ==========  ==========
clock network          1.161       1.367
registers              2.157       2.427
logic                  0.169       0.165
hold buffers           0.000       0.000
repair buffers         0.419       0.501
store macros           51.348      57.508
partitions             76.015      85.065
total                  131.270     147.032
=====================  ==========  ==========

Clock insertion delay of ``clk`` at the top, from ``make clocks-top-1.2``
and ``make clocks-top-950`` (ps). The top's own 3,192 register clock pins
are given apart from all 25,320 with the four partitions':

======  ==========================  =========================  =========================  ========  ========
Corner  Registers                   Insertion 1.2, mean        Insertion 1.3, mean        Skew 1.2  Skew 1.3
                                    (min to max)               (min to max)
======  ==========================  =========================  =========================  ========  ========
SS      top's own                   341.8 (324.6 to 364.6)     382.2 (371.1 to 410.3)     40.0      39.2
SS      with the partitions         324.6 to 383.5             370.4 to 417.4             58.9      47.0
FF      top's own                   206.1 (196.5 to 217.0)     206.1 (197.1 to 223.7)     20.5      26.6
FF      with the partitions         192.9 to 221.8             197.1 to 232.5             28.9      35.4
======  ==========================  =========================  =========================  ========  ========

The partitions' mean insertion lies 11 to 21 ps after the top's own at SS
in the grade and 19 to 25 ps in release 1.2, inside the 52.6 ps and 58.8 ps
of the clock level check. ``ring_clk`` has 119 registers with 2.5 ps of
skew at SS (mean 108.8 ps, against 85.0 ps and 2.7 ps in release 1.2).

Hold buffers by path
~~~~~~~~~~~~~~~~~~~~

Hold buffers of both levels by the class of the worst FF hold path through
each, from ``make cell-counts``:

=======================  ==========  ==========  ==========  ==========
Class                    Lane 1.2    Lane 1.3    Top 1.2     Top 1.3
=======================  ==========  ==========  ==========  ==========
input port               193         261         267         335
scan port                5           5           1           2
into a macro             130         191         33          83
from a macro             0           0           0           0
into a partition         0           0           0           2
from a partition         0           0           0           0
scan shift               20          69          1           9
register                 0           19          0           0
output port              0           1           0           0
no path                  1           1           0           0
total                    349         547         302         431
=======================  ==========  ==========  ==========  ==========

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The sign-off command was not run for this comparison. Its figures come
  from the four runs named above.
- The release 1.2 partition's GDS was written again after its sign-off run,
  and its SHA-256 differs from the one that run recorded. Every other input
  of both 1.2 runs, the partition's DEF among them, is unchanged.
- TNS was read from the project's timing scripts at SS and FF only.
- Hold is given by level and mode, not by class.

Class runs of the grade
-----------------------

The grade's final routed databases (flow variant 950) were timed with the
class report of the baseline, under the grade's constraints of each mode.
The routed databases of release 1.2 were timed the same way under their
own constraints and partition views, so that release's figures are at its
own period of 1.176 ns. Each release has 12 runs: three levels, two modes
and two corners. Each run is one session of ``$(PNR_TCL_CMD)
flow/common/path_classes.tcl`` on one thread (CPU 14) and took 4 to 11 s.
The reports went to a scratch folder and are not kept in the project.

=========  ==========================  ======================================  ===================================
Level      Timing script               Design and libraries                    Constraints (func, shift)
=========  ==========================  ======================================  ===================================
partition  ``report_timing.tcl``,      ``results/asap7/sched_lane/950/`` or    1.3: ``sched_lane_950_func.sdc``,
           extracted, propagated       ``1_2/``, ``6_final.odb``,              ``sched_lane_950_shift.sdc``
                                       ``LANE_SLOW_LIBS`` or                   1.2: ``sched_lane_func.sdc``,
                                       ``LANE_FAST_LIBS``                      ``sched_lane_shift.sdc``
top        ``report_timing.tcl``,      ``results/asap7/hailar_sched/950/``     1.3: ``hailar_sched_950_func.sdc``,
           extracted, propagated       or ``1_2/``, ``6_final.odb``, cells     ``hailar_sched_950_shift.sdc``
                                       and store macros at the corner,         1.2: ``hailar_sched_func.sdc``,
                                       partition views of ``abstract_950/``    ``hailar_sched_shift.sdc``
                                       or ``abstract_1_2/``
                                       (``sched_lane_slow.lib`` or
                                       ``sched_lane_fast.lib``)
flat       ``flat_timing.tcl``         both levels' ``6_final.v`` and          as the top
                                       ``6_final.spef``, the partition's
                                       under ``u_lane0`` to ``u_lane3``,
                                       ``FLAT_SLOW_LIBS`` or
                                       ``FLAT_FAST_LIBS``
=========  ==========================  ======================================  ===================================

The partition run of the grade at func SS, for example::

  REPORT_LIBS="$(LANE_SLOW_LIBS)" REPORT_DB=build/flow/sched_lane/results/asap7/sched_lane/950/6_final.odb \
    REPORT_SDC=constraints/sched_lane_950_func.sdc REPORT_OUT=$OUT REPORT_NAME=partition_func_SS \
    REPORT_PROPAGATED=1 REPORT_EXTRACT=1 PLATFORM_DIR=build/platform/asap7 \
    CLASSES_TIMING=flow/common/report_timing.tcl CLASSES_LEVEL=partition \
    CLASSES_OUT=$OUT CLASSES_NAME=partition_func_SS \
    taskset -c 14 $(PNR_TCL_CMD) flow/common/path_classes.tcl

with ``NUM_CORES=1``. The top runs use the same variables with the top's
database, constraints and libraries (``$(call libs_hailar_sched_950,SS)``,
or ``libs_hailar_sched_1_2``). The flat runs set the ``FLAT_*`` variables of
``flat_top_950`` (``release_950_checks.mk``), or of ``flat_top`` with the
release 1.2 netlists and SPEF, and ``CLASSES_TIMING=flow/common/flat_timing.tcl``.
All 24 runs ended with ``path_classes: ... done``, so the group figures
added up to each level's WNS and TNS. Runs are named by level, mode and
corner below (for example *partition func SS*).

``make flat-timing-top-950`` and ``make flat-timing-top-1.2`` (``SIGNOFF_CPUS=14
NUM_CORES=1``) give the same flat figures, with ``flat_bounds`` ok in all
eight runs::

  ok   flat_bounds: func_SS setup +0.018 ns (at least +0.000), hold +0.026 ns (at least +0.000)
  ok   flat_bounds: func_FF setup +0.199 ns (at least +0.000), hold +0.010 ns (at least +0.000)
  ok   flat_bounds: shift_SS setup +0.724 ns (at least +0.000), hold +0.026 ns (at least +0.000)
  ok   flat_bounds: shift_FF setup +0.957 ns (at least +0.000), hold +0.010 ns (at least +0.000)

  ok   flat_bounds: func_SS setup +0.016 ns (at least +0.010), hold +0.028 ns (at least +0.005)
  ok   flat_bounds: func_FF setup +0.273 ns (at least +0.010), hold +0.008 ns (at least +0.005)
  ok   flat_bounds: shift_SS setup +0.692 ns (at least +0.010), hold +0.028 ns (at least +0.005)
  ok   flat_bounds: shift_FF setup +1.091 ns (at least +0.010), hold +0.008 ns (at least +0.005)

Slack by path group
-------------------

No endpoint fails setup or hold in any run of either release. The
functional mode at SS is the closest case at every level, and ``clk`` is
the group that sets it. The other groups exist at the top only and have the
same WNS with views and flat. The last column gives release 1.2's ``clk``
WNS in the same run at its own period.

=========  =====  ======  ========  ========  ========  ========  ========  ========  ========  ===========
Level      Mode   Corner  clk WNS   clk TNS   clk       ring_clk  path      asynch-   Hold WNS  clk WNS 1.2
                          (ns)      (ns)      failing   WNS (ns)  delay     ronous    (ns)      (ns)
                                                                  WNS (ns)  WNS (ns)
=========  =====  ======  ========  ========  ========  ========  ========  ========  ========  ===========
partition  func   SS      +0.017    0         0         n/a       n/a       n/a       +0.026    +0.023
partition  func   FF      +0.102    0         0         n/a       n/a       n/a       +0.010    +0.369
partition  shift  SS      +8.965    0         0         n/a       n/a       n/a       +0.026    +8.847
partition  shift  FF      +9.203    0         0         n/a       n/a       n/a       +0.010    +9.193
top        func   SS      +0.025    0         0         +4.682    +0.724    +0.979    +0.023    +0.033
top        func   FF      +0.178    0         0         +4.835    +0.957    +1.016    +0.010    +0.275
top        shift  SS      +8.973    0         0         +4.682    +0.724    +0.979    +0.023    +8.857
top        shift  FF      +9.126    0         0         +4.835    +0.957    +1.016    +0.010    +9.099
flat       func   SS      +0.018    0         0         +4.682    +0.724    +0.979    +0.026    +0.016
flat       func   FF      +0.199    0         0         +4.835    +0.957    +1.016    +0.010    +0.273
flat       shift  SS      +8.966    0         0         +4.682    +0.724    +0.979    +0.026    +8.840
flat       shift  FF      +9.147    0         0         +4.835    +0.957    +1.016    +0.010    +9.097
=========  =====  ======  ========  ========  ========  ========  ========  ========  ========  ===========

The partition's WNS at func SS is a path out of the fetch-buffer macro,
from ``u_fetch_buffer.u_rf_lo`` to ``u_instruction_buffer.g_thread[19].need_q[1]``
(+0.017 ns), which no class holds. With views, the top's WNS is the scan
path from the ``u_lane1`` view to ``scan_out[5]`` (+0.025 ns). The flat WNS
lies inside the partitions, from ``u_thread_table.g_thread[9].pc_q[2]`` to
``u_fetch_control.rtt_q[31]`` in ``u_lane1`` and ``u_lane2`` (+0.018 ns).
The sign-off runs time the same databases with their own extraction and
give +0.029 ns for the partition and +0.036 ns for the top.

The table gives the period less the setup WNS at SS in the functional
mode, for each release at its own period.

=================================  ========  ==============  ===========  ===========  ==============  ===========
Level                              WNS 1.3   Period less     Clock 1.3    WNS 1.2      Period less     Clock 1.2
                                   (ns)      WNS (ns)        (MHz)        (ns)         WNS (ns)        (MHz)
=================================  ========  ==============  ===========  ===========  ==============  ===========
partition                          +0.017    1.035           966          +0.023       1.153           867
top with partition views           +0.025    1.027           974          +0.033       1.143           875
top flat                           +0.018    1.034           967          +0.016       1.160           862
=================================  ========  ==============  ===========  ===========  ==============  ===========

Path classes at SS, functional mode
-----------------------------------

Cell delay includes the launching register's clock-to-output delay. The
rest of the arrival is the clock's insertion delay, 231 to 241 ps in the
partition alone and 378 to 404 ps in the top and flat runs. Flat slack comes from *flat
func SS*, and the partition classes in the flat run take the worst of the
four partitions. The 1.2 column gives the same class on release 1.2's
databases at 1.176 ns.

Details from *partition func SS*:

=========================================  ==========  ========  ========  ===========  ===============  ======  ============
Class                                      Slack (ns)  Flat      1.2       Depth        Cell / wire      Max     RVT / LVT /
                                                       (ns)      (ns)      (buffers)    (ps)             fanout  SLVT
=========================================  ==========  ========  ========  ===========  ===============  ======  ============
pick loop: ready bits to scoreboard        +0.026      +0.026    +0.103    16 (3)       906 / 14         24      13 / 0 / 4
pick loop: credit count to scoreboard      +0.018      +0.018    +0.025    20 (3)       912 / 18         38      9 / 1 / 11
fetch response to round-trip counter       +0.023      +0.023    +0.034    24 (6)       933 / 12         34      8 / 3 / 14
fetch response to any endpoint             +0.019      +0.019    +0.023    25 (7)       921 / 12         11      11 / 1 / 14
fetch-buffer macro setup                   +0.018      +0.023    +0.026    17 (4)       894 / 23         21      9 / 7 / 2
partition inputs                           +0.125      n/a       +0.277    3 (3)        182 / 2          1       3 / 0 / 0
partition outputs                          +0.093      n/a       +0.219    2 (2)        286 / 15         3       3 / 0 / 0
scan inputs                                +0.031      n/a       +0.353    3 (3)        83 / 0           1       3 / 0 / 0
scan outputs                               +0.023      n/a       +0.223    2 (2)        142 / 1          2       1 / 1 / 1
=========================================  ==========  ========  ========  ===========  ===============  ======  ============

The partition's port figures are lower than release 1.2's for two
reasons. The period is 124 ps shorter while the west budgets stay at
600 ps, and the grade's functional constraints give the scan ports 830 ps
(release 1.2: 600 ps) and the east inputs 630 ps (release 1.2: 530 ps).
The worst partition input is now ``wb_pc[7]`` on the east side.

Details from *top func SS*. The macro paths also drive through one macro:

=========================================  ==========  ========  ========  ===========  ===============  ======  ============
Class                                      Slack (ns)  Flat      1.2       Depth        Cell / wire      Max     RVT / LVT /
                                                       (ns)      (ns)      (buffers)    (ps)             fanout  SLVT
=========================================  ==========  ========  ========  ===========  ===============  ======  ============
barrier group registers to error flags     +0.173      +0.173    +0.227    12 (2)       781 / 13         6       11 / 0 / 2
barrier group registers to fire flags      +0.076      +0.076    +0.260    10 (4)       824 / 50         5       8 / 1 / 2
store macros through the bank mux          +0.148      +0.148    +0.301    8 (6)        745 / 60         4       8 / 0 / 0
bank-mux select to the return registers    +0.039      +0.039    +0.038    11 (9)       875 / 46         28      12 / 0 / 0
store macros to ``u_return3`` (far)        +0.148      +0.148    +0.301    8 (6)        745 / 60         4       8 / 0 / 0
store macro setup                          +0.171      +0.171    +0.321    9 (6)        718 / 40         19      10 / 0 / 0
=========================================  ==========  ========  ========  ===========  ===============  ======  ============

The worst path out of any store macro again ends at ``u_return3``, so the
far partition's return and the worst store path are the same path. The
partition port paths at the top end or start at a view pin, so their details
come from *flat func SS*, where the path runs on to the register inside the
partition. The slack with views comes from *top func SS*:

=========================================  ==========  ========  =================  ===========  ===============  ======  ============
Class                                      Views       Flat      1.2                Depth        Cell / wire      Max     RVT / LVT /
                                           (ns)        (ns)      views / flat (ns)  (buffers)    (ps)             fanout  SLVT
=========================================  ==========  ========  =================  ===========  ===============  ======  ============
``u_return3`` into ``u_lane3``             +0.589      +0.591    +0.714 / +0.713    4 (4)        358 / 9          2       5 / 0 / 0
into the partitions, scan pins left out    +0.061      +0.061    +0.305 / +0.288    12 (12)      829 / 62         20      7 / 2 / 4
out of the partitions, scan pins left out  +0.214      +0.232    +0.360 / +0.370    3 (3)        266 / 4          2       4 / 0 / 0
scan into the partitions                   +0.056      +0.031    +0.033 / +0.016    8 (8)        276 / 40         1       3 / 0 / 5
scan out of the partitions                 +0.025      +0.043    +0.034 / +0.044    5 (5)        305 / 15         2       5 / 1 / 0
=========================================  ==========  ========  =================  ===========  ===============  ======  ============

The worst path into the partitions is the core reset. It runs from
``u_core_reset.hold[1]`` through twelve buffers and inverters, with fanouts
of up to 20, to the ``rst_n`` pin of ``u_lane0`` and on to its ``reset_n``
register. In release 1.2 the worst path into the partitions was a
write-back input, ``lane3_wb_thread[4]`` into ``u_lane3``.

Start and end points. Flat names have the partition instance in front, as
in ``u_lane2/``:

=========================================  ==================================================  ==================================================
Class                                      Startpoint                                          Endpoint
=========================================  ==================================================  ==================================================
pick loop: ready bits                      ``u_picker.ready_q[22]`` (flat ``u_lane2``)         ``u_scoreboard.busy_q[65]``
pick loop: credit count                    ``u_link.count_q[1]`` (flat ``u_lane2``)            ``u_scoreboard.busy_q[65]``
fetch response to round-trip counter       ``rsp_bank_q[1]`` (flat ``u_lane1``)                ``u_fetch_control.rtt_q[24]``
fetch response to any endpoint             ``rsp_valid_q`` (flat ``u_lane0``)                  ``u_fetch_control.fetch_req_line[7]``
fetch-buffer macro setup                   ``u_thread_table.g_thread[22].state_q[0]``          ``u_fetch_buffer.u_rf_hi/raddr_in[3]``
                                           (flat ``u_lane2``)
partition inputs                           ``wb_pc[7]``                                        ``wb_pc_q[7]``
partition outputs                          ``u_thread_table.bar_arrive_group[2]``              ``bar_arrive_group[2]``
scan inputs                                ``scan_in[0]``                                      ``u_fetch_control.wait_q[79]`` (SI)
scan outputs                               ``u_fetch_control.wait_q[52]``                      ``scan_out[0]``
barrier group registers to error flags     ``u_barrier.group[24]``                             ``u_regs.error_flags[1]``
barrier group registers to fire flags      ``u_barrier.group[360]``                            ``u_barrier.fire[2]``
store macros, far return                   ``u_store.u_bank3.u_ram_hi/rd_out[34]``             ``u_return3.fetch_rsp_data[98]``
bank-mux select                            ``u_return2.select[1]``                             ``u_return2.fetch_rsp_data[125]``
store macro setup                          ``u_xbar.phase[4]``                                 ``u_store.u_bank3.u_ram_lo/addr_in[1]``
``u_return3`` into ``u_lane3``             ``u_return3.fetch_rsp_data[11]``                    ``u_lane3/rsp_data_q[11]``
into the partitions                        ``u_core_reset.hold[1]``                            ``u_lane0/reset_n`` (views ``u_lane0/rst_n``)
out of the partitions                      ``u_lane1/u_decoder.op_valid``                      ``lane1_op_valid``
                                           (views ``u_lane1/op_valid``)
scan into the partitions                   ``scan_in[15]``                                     ``u_lane3/u_thread_table.g_thread[25].g_slot[0].tag_q[3]``
                                                                                               (SI, views ``u_lane3/scan_in[3]``)
scan out of the partitions                 ``u_lane1/u_thread_table.g_thread[5].pc_q[5]``      ``scan_out[5]``
                                           (views ``u_lane1/scan_out[1]``)
=========================================  ==================================================  ==================================================

Class slack in every mode and corner
------------------------------------

Each class is shown from the run of its own level, and the port classes of
the top from the flat runs. The shift mode runs at 10 ns, so its figures
show only that every class also meets the shift constraints.

=========================================  ========  ========  ========  ========
Class                                      func SS   func FF   shift SS  shift FF
                                           (ns)      (ns)      (ns)      (ns)
=========================================  ========  ========  ========  ========
pick loop: ready bits to scoreboard        +0.026    +0.518    +8.974    +9.466
pick loop: credit count to scoreboard      +0.018    +0.485    +8.966    +9.433
fetch response to round-trip counter       +0.023    +0.471    +8.971    +9.419
fetch response to any endpoint             +0.019    +0.455    +8.967    +9.403
fetch-buffer macro setup                   +0.018    +0.470    +8.966    +9.418
partition inputs                           +0.125    +0.267    +9.095    +9.243
partition outputs                          +0.093    +0.255    +9.041    +9.203
scan inputs                                +0.031    +0.112    +9.209    +9.290
scan outputs                               +0.023    +0.102    +9.201    +9.280
barrier group registers to error flags     +0.173    +0.589    +9.121    +9.537
barrier group registers to fire flags      +0.076    +0.552    +9.024    +9.500
store macros through the bank mux          +0.148    +0.463    +9.096    +9.411
bank-mux select to the return registers    +0.039    +0.533    +8.987    +9.481
store macro setup                          +0.171    +0.590    +9.119    +9.538
``u_return3`` into ``u_lane3`` (flat)      +0.591    +0.828    +9.539    +9.776
into the partitions (flat)                 +0.061    +0.337    +9.009    +9.285
out of the partitions (flat)               +0.232    +0.400    +9.180    +9.348
scan into the partitions (flat)            +0.031    +0.199    +8.979    +9.147
scan out of the partitions (flat)          +0.043    +0.199    +8.991    +9.147
=========================================  ========  ========  ========  ========

Pick loop
---------

The pick loop closes in one cycle at SS. Its worst path, from the ready bit
``u_picker.ready_q[22]`` to ``u_scoreboard.busy_q[65]``, keeps +0.026 ns in
the partition alone and in the flat run (``u_lane2``), against +0.103 ns in
release 1.2 at 1.176 ns. It has 16 cells after the launching register,
three of them inverters, with 906 ps of cell delay and 14 ps of wire. Its
capture clock arrives 50 ps before its launch clock, and clock
reconvergence pessimism removal gives back 10 ps of that. The credit
count's path into the same scoreboard register keeps +0.018 ns.

===============================  ====  ====  =====  ==========
Path                             RVT   LVT   SLVT   Cells
===============================  ====  ====  =====  ==========
ready bits to scoreboard         13    0     4      17
credit count to scoreboard       9     1     11     21
===============================  ====  ====  =====  ==========

The cells are counted with the launching register, which is RVT on the
ready-bit path and SLVT on the credit path. On the ready-bit path, the SLVT
cells are the four AND gates (``AND4``, ``AND2x4``, ``AND5`` and ``AND4x2``),
and the ``AND2x4`` drives 24 loads. The credit path starts with an SLVT
``AND5`` and the ``BUFx6f`` that drives 38 loads. Both paths end in the same
five RVT cells before ``busy_q[65]`` (``AND2x2``, ``AND3x1`` with a fanout
of 7, ``INVx1``, ``OA332x1`` and ``NOR2xp67``), which take 284 ps on the
ready-bit path.

The SLVT cap holds on both levels with room to spare. From
``make slvt-final-lane-950 slvt-final-top-950``::

  vt_share: 21702 cells, RVT 20587, LVT 346, SLVT 769 (3.54%), limit 25%
  vt_share: 20613 cells, RVT 19811, LVT 237, SLVT 565 (2.74%), limit 25%

Release 1.2 had 188 SLVT cells in the partition (0.91%) and none at the
top (``make slvt-final-lane-1.2 slvt-final-top-1.2``).

What the class runs left out
----------------------------

- The class report does not run the sign-off command. Its figures come
  from the project's timing scripts, whose extraction gives a few ps less
  slack than the sign-off runs.
- The class tables give setup only. Hold is given by level, not by class.
- The TT corner was not timed.
- A class is the worst path between the start and end sets named above.
  Other definitions of the same class could pick other paths.

Not run
-------

- The lock check was not applicable in the release run, whose clean clone
  had no reference lock beside it. ``signoff lock`` in the project passes
  (9 locked files, none changed).
- ``make pin-budgets-950`` is a report outside ``make signoff``. It fails
  on ``rst_n`` and the scan ports by design of the separate count
  (specification, Port budgets of the 950 MHz grade).
