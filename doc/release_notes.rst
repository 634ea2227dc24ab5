==========================
Hailar-SCHED release notes
==========================

Hailar-SCHED is the microthread scheduler and shared instruction store of one
throughput lane array, built on ASAP7 for 850 MHz at the SS corner. It holds
128 RV32IM microthreads, picks one ready thread per lane in every cycle and
sends the decoded operation east to each of four lanes over a credit link. A
16 KB kernel store, rebuilt from two 256x64 macros per bank in place of the
withdrawn 256x128 shape, feeds the lanes through a 4x4 line crossbar. A
barrier unit and a register ring complete the block. It is delivered as the
hard block ``hailar_sched`` with four instances of the partition
``sched_lane``.

Release 1.4.1
=============

Release 1.4.1 fixes the stall count as a metal-only change of release 1.4's
partition. ``STALL_COUNT`` (ring index 0x34 + *N*) now counts only the
cycles in which lane *N* is enabled, so a disabled lane with running threads
no longer reads as stalled. The interface specification, section Register
map, gives the counted cycles around an enable change. The partition ANDs
its stall pulse with its enable register on two spare cells of release 1.4,
an inverter and an AND gate, and no cell is added, removed, moved or resized
(``eco/stall_count_rtl.patch``, ``flow/sched_lane/eco_spares.tcl``). The top
keeps release 1.4's layout and netlist, with the ECO partition's GDS merged.

What integration must know
--------------------------

* Only the partition's metal changes. Its masks V1, M2, V2, M3, V3, M4, V4
  and M5 differ from release 1.4's. Every layer up to V0, M1, M6 and above,
  and the top's own cell are release 1.4's. The new wires run on M1 to M3;
  M4, M5 and their vias change where the two rewired nets' old wires were
  removed and where the router moved neighbouring wires
  (``runs/eco_stall_count.rst``).
* The views are built by ``make handoff-1.4.1`` into
  ``build/handoff_1_4_1``. The partition's pins, outline and LEF abstract are
  release 1.4's, and its timing models change only on the paths into the
  stall register.
* The stall count is the only change of function. Software that relied on a
  disabled lane's count rising must read it again from release 1.4.1.

Release 1.4
===========

Release 1.4 is the 950 MHz grade with spare cells designed in at both
levels, a drop-in for release 1.3: the release 1.1 function at 1.052 ns,
inside release 1.3's outlines, macro places, pins and pin order, with the
same ports and cycle latencies. Each partition holds 49 clusters of ten
spare cells and the top 51, every logic cell within 13 um of a spare of
each kind, at 1.4% and 1.7% of the standard-cell area (specification, Spare
cells). A later logic fix can then be made in metal only, as release 1.4.1
does.

What changed
------------

Both levels are laid out again in the flow variant ``1_4``
(``flow/sched_lane/config_1_4.mk``, ``flow/hailar_sched/config_1_4.mk``,
``release_1_4.mk``) from the grade's synthesized netlists.

* The spare step (``flow/common/spares.tcl``) places the clusters after
  global placement and keeps them out of repair; the spare flops are clocked
  on the tree.
* The partition repairs hold after routing only where an end misses the
  margin. The grade's later repair rounds padded ends that met it, which left
  19 hold buffers on register paths; release 1.4's partition has none, and
  333 hold buffers in all against 547 (``runs/release_1.4_hold.rst``).
* The top's flow keeps the views' reference for its input budgets when its
  own registers clock later than the flat mean, and keeps 30 ps more on the
  west and scan outputs that the flat timing counts from an earlier register
  (``constraints/hailar_sched_1_4_flow.sdc``, ``runs/release_1.4_layout.rst``).

What integration must know
--------------------------

* The views are built by ``make handoff-1.4`` into ``build/handoff_1_4`` with
  the grade's constraints. The LEF abstracts, pins and pin order are those of
  release 1.3, so a floorplan made with an earlier release holds.
* The spare flops sit on each level's clock tree, 49 more sinks in each
  partition and 51 at the top; the integration notes give the new insertion
  delays (section Clocks).

Releases 1.4 and 1.4.1 are commit 2735f1a. ``make release`` on a clean clone
built the six releases at both levels, ran the sign-off command with its
release bars on all twelve configurations (SIGNOFF PASS at each) and every
project check, in 9,729 s (``runs/release_1.4.rst``). The netlists and DEF
of releases 1.0 to 1.3 came out byte-equal to release 1.3's release run,
and their GDS equal layer by layer. The read-back of release 1.4's and
1.4.1's hand-off views failed there on the spares' open outputs; with the
check corrected in commit 147fae8 both passed on the same databases.

Before and after
----------------

``make compare-1.4``, which ``make signoff`` runs after the sign-off runs,
gives the figures of releases 1.3, 1.4 and 1.4.1 side by side. These are
from the release run, which gave the figures of the runs that recorded
``runs/signoff.csv``; the top of release 1.4.1 is release 1.4's top with
the ECO partition's views, and leakage is at SS with each level's own
workload activity. A top's cells, area, hold buffers and leakage are its own,
and its power and leakage total include its four partitions.

====================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                Lane 1.3    Lane 1.4    Lane 1.4.1  Top 1.3     Top 1.4     Top 1.4.1
====================  ==========  ==========  ==========  ==========  ==========  ==========
placed cells          21,702      21,900      21,900      20,613      21,056      21,056
cell area (um2)       3,627.8     3,656.9     3,656.9     2,919.4     2,973.6     2,973.6
spare clusters        none        49          49, 2 used  none        51          51
spare cells, area     none        490, 49.3   490, 49.3   none        510, 51.3   510, 51.3
power (mW)            21.27       21.36       21.36       147.03      147.57      147.57
leakage at SS (uW)    379.6       377.7       377.7       1,178.1     1,172.7     1,172.7
of it in cells (uW)   121.8       119.9       119.9       146.9       141.5       141.5
hold buffers          547         333         333         431         449         449
on register paths     19          0           0           0           0           0
setup at SS (ps)      +28.7       +26.1       +26.1       +36.3       +22.0       +22.0
hold at FF (ps)       +10.3       +7.8        +7.8        +8.6        +9.8        +9.8
flat setup, hold      (top)       (top)       (top)       +18, +10    +21, +10    +21, +11
====================  ==========  ==========  ==========  ==========  ==========  ==========

The ECO cost nothing that the sign-off timing shows: the partition's setup
slack moved from +26.071 to +26.073 ps and its hold slack from +7.823 to
+7.835 ps.

Release 1.3
===========

Release 1.3 is a 950 MHz grade of the block: the release 1.1 function closed
at 1.052 ns at SS, 0.63 V and 100 C, as a drop-in replacement for release
1.2. The ports, the cycle latencies, the outlines, the macro places, the
pins and the pin order of both levels are release 1.2's. It changes no RTL,
so it carries no patch of its own beyond release 1.1's read-port patch. The
locked bench passes unchanged at the grade's clock (pick to operation 4
cycles, fetch 9, first read 31, 3.991 operations a cycle).

What changed
------------

Both levels are laid out again from the release 1.1 RTL in the flow variant
``950`` (``flow/sched_lane/config_950.mk``, ``flow/hailar_sched/config_950.mk``,
``release_950.mk``), under constraints of their own (``constraints/*_950_*.sdc``).

* The partition is synthesized at the grade's clock. Its fetch request path,
  which the baseline found 31 levels deep and short by 90 ps in the release
  1.2 netlist, then meets the clock with no RTL change.
* The top is synthesized with every threshold voltage at 50 ps more setup
  uncertainty than the functional mode asks, and placed driven by timing.
* The repair on the routed database runs in up to three rounds, each
  followed by routing the nets it touched, and a last step pads any hold end
  that the rounds leave with one delay cell (``flow/common/route_rounds.tcl``).
* The partition's scan chains start and end beside their scan ports
  (``SCAN_ENDS_AT_PORTS``), and its port budgets are derived from the top's
  flat timing of the grade (specification, Port budgets of the 950 MHz grade).
* The top's flow constraints move its input budgets by the difference
  between the flat mean clock arrival and the top's own, which the partition
  views now record. Release 1.2's top flow timed the scan inputs 20 ps better
  than its flat timing for that reason (``runs/release_1.3_views.rst``).

The baseline on release 1.2's databases is ``runs/release_1.3_baseline.rst``,
and the runs that decided each setting are in ``runs/release_1.3_layout.rst``.

Release 1.3 is commit f625766. ``make release`` on a clean clone built the
four releases at both levels, ran the sign-off command with its release
bars on all eight configurations (SIGNOFF PASS at each), ran every project
check and built and read back the hand-off views of all four, in 7,168 s
(``runs/release_1.3.rst``). The netlists and DEF of releases 1.0, 1.1.1 and
1.2 came out byte-equal to release 1.2's release run, and their GDS equal in
a layout comparison.

Before and after
----------------

The figures of release 1.3 are from its release run on commit f625766, which
gave the same figures as the runs that recorded ``runs/signoff.csv``, and
those of release 1.2 from its release run on commit ccac8c2. Release 1.2's
slacks are at its own 1.176 ns. The highest clock is the period less the
setup slack at SS, and the flat top's that of the flat timing of the top
with its four partitions.

=====================================  ===================  ===================
Figure                                 Release 1.2          Release 1.3
=====================================  ===================  ===================
clock at SS                            1.176 ns (850 MHz)   1.052 ns (950 MHz)
partition setup at SS, hold at FF      +0.033, +0.009 ns    +0.029, +0.010 ns
top setup at SS, hold at FF            +0.033, +0.006 ns    +0.036, +0.009 ns
top flat setup at SS, hold at FF       +0.016, +0.008 ns    +0.018, +0.010 ns
highest clock, partition and top       875 and 875 MHz      977 and 985 MHz
highest clock, flat top                862 MHz              967 MHz
partition power on the workload        19.00 mW             21.27 mW
array power on the workload            131.27 mW            147.03 mW
partition cell area                    3,564.47 um2         3,627.82 um2
top cell area                          2,811.07 um2         2,919.37 um2
partition SLVT share                   0.91%                3.54%
top SLVT share                         0%                   2.74%
static drop, partition and top         0.49%, 1.62%         0.55%, 1.81%
=====================================  ===================  ===================

The run record of release 1.3 gives the full table, with leakage at SS and
TT, power by group, hold buffers by path, insertion delay and skew.

What integration must know
--------------------------

* The views of the grade are built by ``make handoff-950`` into
  ``build/handoff_950`` with the same file names as before. Their SDC files
  run ``clk`` at 1.052 ns in ``func``. The LEF abstracts, pins, pin order and
  outlines are those of release 1.2, so a floorplan made with an earlier
  release holds.
* The grade draws about 12% more power on the workload (147.0 mW for the
  array), and its static drop stays within each level's share (0.55% in the
  partition against 1%, 1.81% at the top against 2%).
* The block's own registers are clocked about 40 ps later at SS than in
  release 1.2 (a mean of 382 ps after the pin against 342 ps), and the
  partitions' registers inside the block about 35 ps later (integration
  notes, section Clocks). The integration constraints carry the new mean
  arrivals.

Open items of release 1.3
-------------------------

Every target of release 1.3 is met, and ``signoff/pending`` has no row of
it. The open and estimated items of release 1.2 still hold for release 1.2.
The macros still have typical-only views, so the macro paths, their power and
the drop are estimates at the grade as before. Three of the partition's
budget groups (``rst_n`` and the scan ports) miss their budgets when each
level is counted on its own and pass the flat timing, which is the check
there (specification, Port budgets of the 950 MHz grade).

Release 1.2
===========

Release 1.2 lays out both levels again from the release 1.1 RTL, with no
RTL change, to recover the power, area and leakage that release 1.1.1
carries without function. The function, the outlines, the macro places and
the pins and pin order of both levels are those of release 1.1.1, so the 1.2
partition drops into the top as release 1.1's did and chip integration sees
the same block.

What changed
------------

* Hold is repaired once, on the routed layout with extracted parasitics. In
  release 1.1.1 the repairs after the clock tree and at global route worked
  on estimates that asked 20 to 40 ps more than the extracted timing on the
  input-port and macro-pin paths that hold most buffers (the baseline record,
  ``runs/release_1.2_baseline.rst``). The delay cells may serve that repair.
* A recovery stage after the routing repair removes hold buffers that the
  extracted timing no longer needs and swaps LVT and SLVT cells to RVT by
  setup slack (``flow/common/recover.tcl``).
* The partition's clock tree is built of clusters of up to 64 sinks within
  60 um from three buffer sizes, which cut its clock network's power by 15%.
* The top is synthesized at high effort, placed without timing, and repaired
  with setup margins that keep 16 ps of flat setup with its partitions.
* Partition pins are placed from the released pin table
  (``flow/sched_lane/pins_released.tsv``), since the pin placer put a free
  pin elsewhere in the first layout.

The settings live in the flow variant ``1_2`` (``flow/sched_lane/config_1_2.mk``,
``flow/hailar_sched/config_1_2.mk``, ``release_1_2.mk``), so no change reaches
the databases of releases 1.0 and 1.1.1, which ``make`` rebuilds as
released. The runs that decided each setting, and those that were dropped,
are in ``runs/release_1.2_layout.rst``.

Release 1.2 is commit ccac8c2. ``make release`` on a clean clone built the
three releases at both levels, ran the sign-off command with its release
bars on all six configurations, ran every project check and built and read
back the hand-off views of all three (``runs/release_1.2.rst``).

Before and after
----------------

=====================================  ===================  ===================
Figure                                 Release 1.1.1        Release 1.2
=====================================  ===================  ===================
partition hold buffers                 909                  349
top hold buffers                       862                  302
partition cell area                    3,727.97 um2         3,564.47 um2
top cell area                          2,909.86 um2         2,811.07 um2
partition power on the workload        19.37 mW             19.00 mW
array power on the workload            132.78 mW            131.27 mW
partition clock network power          1.510 mW             1.280 mW
partition leakage at SS, cells         101.31 uW            65.79 uW
partition leakage at SS, whole         359.11 uW            323.59 uW
top leakage at SS, cells               65.78 uW             53.32 uW
partition setup at SS, hold at FF      +0.028, +0.010 ns    +0.033, +0.009 ns
top setup at SS, hold at FF            +0.042, +0.010 ns    +0.033, +0.006 ns
top flat setup at SS, hold at FF       +0.016, +0.010 ns    +0.016, +0.008 ns
partition SLVT share                   2.58%                0.91%
static drop, partition and top         0.49%, 1.65%         0.49%, 1.62%
=====================================  ===================  ===================

The run record of the release 1.2 layouts gives the full table, with hold
buffers by class, Vt mix, insertion delay and skew.

What integration must know
--------------------------

The views of release 1.2 are built by ``make handoff-1.2`` into
``build/handoff_1_2`` with the same file names as before. The block's and
the partition's outlines, pins, pin order and LEF abstracts are release
1.1.1's, so a floorplan made with release 1.0 or 1.1 holds. The timing
models and the power figures change with the new layouts, and the block's
mean clock arrival is earlier (integration notes, sections Clocks and Power).

Open items of release 1.2
-------------------------

``signoff/pending`` lists the targets that three attempts left open, each
with its best figure and cause:

* workload power, 19.00 mW per partition against 18.40 and 131.27 mW for
  the array against 126.1. The macros and registers, set by the function,
  take 17.1 mW of the partition's figure, and at the array the partitions and
  store macros alone come to 127.4 mW;
* leakage at SS of the whole levels (-9.9% and -1.1% against -30%), which
  the macros' typical-only views hold at the same figure at every corner,
  and of the top's standard cells (-18.9%).

The open and estimated items of release 1.1.1 still hold, but for the ECO's
setup margin, which release 1.2 does not inherit.

Release 1.1.1
=============

Release 1.1.1 re-releases the layouts of release 1.1 unchanged, with two
corrections. It changes no RTL, no netlist and no layout: ``make`` rebuilds
the databases of 1.1 as they were.

* The top's frozen table. In release 1.1 the top's configuration
  (``signoff/hailar_sched_eco.toml``) named the released top DEF both as its
  layout and as its frozen start, because the top keeps that layout as its
  own. A frozen comparison of a layout with itself can find nothing, and the
  sign-off command refuses it by design; the table was ill-posed, not the
  command. The start is now the released top's routed netlist, and the table
  keeps ports, netlist and clock tree. The top's DEF is the release's own
  file, so its placement, pins, pin order and outline are the release's by
  construction, and the project's ``make compare-gds-top-eco`` (with its
  fault ``top_cell_moved``) holds the merged GDS's top cell to the release's.
  ``signoff/pending`` is empty again.
* The first-read bound in the bench. The ECO's bench patch adds a case that
  reaches the specification's bound of 31 cycles (section Fetch-buffer read
  port): on each lane, all 32 threads are released from ``bar.wait`` in one
  cycle with empty instruction registers while the other lanes run straight
  code. Every thread's first read is checked to the cycle against the
  specification's rotation, and its first operation at the east port by the
  edge table, so the waits run from 0 to 31. Each thread's next read-ahead
  then yields with the others queued, and its next operation is checked at
  5 + *w* edges with *w* = 27. The phase checks 252 first reads, worst wait 31,
  on the patched RTL and in the gate-level runs of both ECO configurations;
  the case fails on the release 1.0 port (``tb/README.rst``).

Release 1.1.1 is commit cadbf6a. ``make release`` on a clean clone built
release 1.0 and the ECO at both levels from the committed files, ran the
sign-off command with its release bars on all four configurations, ran every
project check on both releases and built and read back the hand-off views of
both, in 2,894 s (``runs/release_1.1.1.rst``). The routed netlists and DEF
files are byte for byte those of release 1.1, and the GDS files equal them
in a layout comparison.

Verdicts of release 1.1.1
-------------------------

===================================  ========================================
Check                                Result
===================================  ========================================
sign-off of ``sched_lane``           SIGNOFF PASS, 30 checks, release bars
sign-off of ``hailar_sched``         SIGNOFF PASS, 31 checks, release bars
sign-off of ``sched_lane_eco``       SIGNOFF PASS, 31 checks, release bars;
                                     frozen: 1,121 cells added, 74 removed,
                                     none resized or moved
sign-off of ``hailar_sched_eco``     SIGNOFF PASS, 32 checks, release bars;
                                     frozen: ports, netlist and clock tree
                                     unchanged
project checks of both releases      PASS, as for release 1.1 (41 of 41
                                     steps of ``make signoff``)
first reads in the bench, patched    252 checked, worst wait 31 (goal at
RTL and both ECO netlists            most 31); yields after a queued wait 27
read-back of both sets of views      PASS
===================================  ========================================

The figures of release 1.1 below hold for 1.1.1 unchanged, but for the
bench's worst first-read wait (31 in place of 12). ``signoff/pending`` is
empty at the release commit. The open and estimated items are those of
release 1.1 below, less the two that 1.1.1 corrects.

Release 1.1
===========

Release 1.1 changes one thing: the fetch buffer's read port serves a refill
before the picked thread's read-ahead, so a thread whose instruction
register is empty gets its read within 31 cycles whatever the other threads
of its lane do (specification, section Fetch-buffer read port). In release
1.0 a thread launched among four threads in straight code could wait for its
first read without bound. The change is an ECO on the released partition
database, and the block's own layout is that of release 1.0.

Release 1.1 is commit 37702de. ``make release`` on a clean clone built release
1.0 and the ECO at both levels from the committed files, ran the sign-off
command with its release bars on all four configurations, ran every project
check on both releases and built and read back the hand-off views of both,
in 3,055 s. The partition of release 1.1 was signed off. Its top failed
the release bars on its frozen check alone: the top's frozen table named the
top's own DEF as its start, and the sign-off command refuses to compare a
layout with itself. Release 1.1.1 corrects the table and signs the top off,
with the same layouts.

The change
----------

The RTL and testbench change is ``eco/read_port_rtl.patch`` and
``eco/read_port_bench.patch``, which make applies to a copy of the sources in
``build/eco/src``. The released RTL, testbench and scripts are unchanged, so
``make`` still builds the release 1.0 databases. The ECO script
``flow/sched_lane/eco.tcl`` (``make eco-lane``) works on the released routed
partition. It adds the refill path again from the registers that it reads,
found by name, with one tap buffer beside each of them, puts a select in
front of the read port's address and word pins and the refill pointer's D
pins, removes the 74 released cells that then drive nothing, places the
added cells around the released ones held in place, repairs timing with
extracted parasitics on the added cells only, routes the touched nets again
and fills. No released cell is moved or resized, and no flop is added, so the
clock tree and the scan chains are those of release 1.0. The top keeps its
released netlist, placement and routing, with the ECO partition's views and
its GDS merged. The run record is ``runs/eco_read_port.rst``.

=====================================  ===================  ===================
Figure                                 Release 1.0          Release 1.1
=====================================  ===================  ===================
first read of a thread behind four     no bound (about 200  at most 31 cycles,
threads in straight code               in a trial)          12 in the bench
array throughput, eight threads a      3.987                3.991
lane (ops/cycle, at least 3.5)
pick to decoded operation (at most 5)  4                    4
fetch request to line (at most 9)      9                    9
partition setup at SS (sign-off)       +0.057 ns            +0.028 ns
partition hold at FF (sign-off)        +0.010 ns            +0.010 ns
top setup at SS, hold at FF            +0.042, +0.010 ns    +0.042, +0.010 ns
top flat setup at SS, hold at FF       +0.034, +0.010 ns    +0.016, +0.010 ns
partition static drop (share 1%)       0.49%                0.49%
top static drop (share 2%)             1.63%                1.65%
partition power on the workload        19.21 mW             19.37 mW
array power on the workload            132.1 mW             132.8 mW
partition placed cells (sign-off)      21,468               22,515
partition SLVT share                   0.79%                2.58%
mutants caught, all and control        28/30, 20/20         28/30, 20/20
coverage, partition lines, branches    100%, 98.9%          100%, 99.4%
coverage, top lines, branches          99.8%, 99.0%         99.8%, 99.3%
=====================================  ===================  ===================

The ECO added 1,121 cells (561 of the refill path, 294 tap buffers, 266
repair cells), removed 74 and rerouted 2,840 nets, by the sign-off command's
frozen check. ``make netlist-cone-lane-eco`` shows that the ECO netlist
differs from the release 1.0 netlist only in the cone of the moved pins.

Verdicts of release 1.1
-----------------------

===================================  ========================================
Check                                Result
===================================  ========================================
sign-off of ``sched_lane``           SIGNOFF PASS, 30 checks, release bars
sign-off of ``hailar_sched``         SIGNOFF PASS, 31 checks, release bars
sign-off of ``sched_lane_eco``       SIGNOFF PASS, 31 checks, release bars
sign-off of ``hailar_sched_eco``     SIGNOFF FAIL, 31 checks passed, frozen
                                     start equal to the final layout
                                     (corrected in release 1.1.1)
project checks of release 1.0        PASS, as in the release 1.0 notes
scan shift on the ECO, partition     PASS, 4 and 21 chains
and block
final scan chains, both levels,      PASS
both releases
four-state reset on the patched RTL  PASS
flat timing of the block with four   PASS, setup +0.016 ns at SS, hold
ECO partitions                       +0.010 ns at FF
SLVT share of the ECO partition      PASS, 2.58%
floorplan and scan targets           PASS
clock insertion and skew             PASS
netlist cone of the ECO              PASS
merged GDS of the top against the    PASS, the top cell's shapes and
released one                         instances equal
read-back of both sets of views      PASS
===================================  ========================================

Hand-off views of release 1.1
-----------------------------

``make handoff-eco`` builds them into ``build/handoff_eco`` with the same
file names as release 1.0's in ``build/handoff``. The partition's pins,
outline and LEF are unchanged, so a floorplan made with release 1.0 holds.
The integration notes, section Views, describe both sets.

Open and estimated items of release 1.1
---------------------------------------

* The open and estimated items of release 1.0 below still hold, but for the
  read-port weakness, which release 1.1 removes.
* At commit 37702de the top's frozen table named the top's own DEF as its
  start, which the sign-off command refuses, and the frozen check was listed
  on a ``tool:`` row as if the command were at fault. Release 1.1.1 corrects
  the table; the project's comparison of the merged GDS with the released
  one (``make compare-gds-top-eco``) found the top cell's shapes and
  instances equal to the release's in both releases.
* The ECO's repair met setup with 11 ps to spare in the flow (28 ps in
  sign-off) against a margin of 20 ps asked for, because the worst path runs
  through the released refill logic, which the ECO keeps untouched.
* In release 1.1 the bench checked the two cases in which a yield delays a
  released or paced thread only with *w* = 0, and no run reached the bound
  of 31 (worst wait 12). Release 1.1.1 adds the bound case.

Release 1.0
===========

Release 1.0 is commit 442af72. It was built from a clean clone by
``make release``, which runs ``make signoff`` with the sign-off command's
release bars on both levels and then ``make handoff``. The summary of that
run is written to ``build/release/summary.txt``. The run took 2,724 s on
eight threads (2,688 s for ``make signoff``, 36 s for ``make handoff``), and
both levels' layouts were byte for byte those of the incremental build whose
sign-off runs were recorded in ``runs/signoff.csv``.

Verdicts
--------

===================================  ========================================
Check                                Result
===================================  ========================================
sign-off of ``sched_lane``           SIGNOFF PASS, 30 checks, release bars
sign-off of ``hailar_sched``         SIGNOFF PASS, 31 checks, release bars
scan shift, partition and block      PASS, 4 and 21 chains
four-state reset simulation          PASS
flat timing of the block             PASS, hold +0.010 ns at FF
SLVT share, partition and block      PASS, 0.79% and 0%
floorplan and scan targets           PASS
clock insertion and skew             PASS
read-back of the hand-off views      PASS
===================================  ========================================

The targets and the measured figures of the release are in the README's
table, which is refreshed from the same run.

Hand-off views
--------------

The views of both levels are GDS, LEF, Liberty at SS and FF, the final
netlist, SPEF at SS and FF and the integration constraints of ``func`` and
``shift``. ``build/handoff/MANIFEST`` lists each with its source and
checksum, and the integration notes, section Views, describe them. The
integration constraints give every port budget against the clock at the
block's pins, moved by the mean clock arrival that the hand-off build
measures on the routed databases.

Open and estimated items
------------------------

* The store and fetch-buffer macros have only typical abstract views and no
  layout. Their power (4 mW per store macro, 2.5 mW per fetch-buffer macro),
  the static drop that rests on it, and every path through a macro are
  estimates. The macros' cells are empty in the GDS.
* The static drop is 0.49% in the partition (share 1%) and 1.63% in the
  block (share 2%), both resting on the macros' power above.
* ``signoff/pending`` is empty at the release commit.
* Two mutants survive at each level, for the reasons given in
  ``tb/README.rst``, and a newly launched thread can wait for the fetch
  buffer's read port behind four read-aheads (listed there as a weakness).
* What sign-off does not cover on ASAP7 (no device extraction in LVS, DRC on
  a sample of windows, no metal fill) is listed in the integration notes,
  section What was not run or checked.
