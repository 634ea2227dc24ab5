=========================
Hailar-SCHED integration
=========================

Hailar-SCHED is delivered as one hard block, ``hailar_sched``, of 159.84 by
341.28 um. It contains four instances of the partition ``sched_lane`` (101.52
by 67.50 um), ``u_lane0`` at the north to ``u_lane3`` at the south, and eight
store macros in a column along its west edge. You place it once per lane
array, with its west edge toward the kernel load, launch and ring sources and
its east edge toward the array's four execution lanes. The partition's views
are delivered too, so that you can time the block flat or inspect a
partition.

Views
=====

``make handoff-eco`` writes the views of release 1.1 into
``build/handoff_eco/``, and ``make handoff`` those of release 1.0 into
``build/handoff/``. Each reads every view back. ``MANIFEST`` lists every file
with the database or constraint file that it comes from and the start of its
SHA-256 checksum. ``make release`` builds both sets from a clean clone after
the sign-off runs of both releases with the release bars, and writes a
summary to ``build/release/summary.txt``.

``make handoff-950`` writes the views of release 1.3, the 950 MHz grade,
into ``build/handoff_950`` with the same file names. Its SDC files run
``clk`` at 1.052 ns in ``func`` and keep every port budget of the block in
nanoseconds, as above. The grade lays out both levels again from the
release 1.1 RTL inside release 1.2's outlines, macro places, pins and pin
order, so its LEF abstracts, pins and pin order are those of the earlier
releases, while its netlists, timing models, SPEF and GDS are new. It draws
about 12% more power than release 1.2 (section Power).

``make handoff-1.4`` writes the views of release 1.4, the grade with spare
cells, into ``build/handoff_1_4``, and ``make handoff-1.4.1`` those of its
metal-only ECO into ``build/handoff_1_4_1``, with the same file names and
the grade's constraints. Release 1.4 lays both levels out again inside
release 1.3's outlines, macro places, pins and pin order, so its LEF
abstracts, pins and pin order are those of the earlier releases. Release
1.4.1 changes only the partition's metal: its base layers (every layer up to
V0, the cells' places and the fill) are release 1.4's, and its masks V1, M2,
V2, M3, V3, M4, V4 and M5 differ (specification, Metal-only ECO of release
1.4.1). M6 and above, and the top's own layout, are release 1.4's. A chip
that has taped out release 1.4 needs only those eight masks of the partition
for release 1.4.1.

``make handoff-1.2`` writes the views of release 1.2 into
``build/handoff_1_2`` with the same file names. Release 1.2 lays out both
levels again from the release 1.1 RTL inside the released outlines, macro
places, pins and pin order, so its LEF abstracts, pins and pin order are
those of releases 1.0 and 1.1, while its netlists, timing models, SPEF and
GDS are new. A floorplan made with an earlier release holds; the timing and
power figures below change.

Release 1.1 differs from 1.0 only inside the partition, by the read-port ECO
(specification, section Fetch-buffer read port). Its partition views come
from the ECO's routed database, and its block views from the released block
database with the ECO partition: the block's GDS holds the ECO partition's
cell, its netlist the ECO partition's module, and its timing model the ECO
partition's models. The partition's pins, outline and LEF are those of
release 1.0, so a floorplan made with 1.0 holds. The file names below are the
same in both folders.

=========================================  =========================================================
File                                       Contents
=========================================  =========================================================
``hailar_sched.gds``                       the routed block with the four partitions merged, filler
                                           and decap cells included
``sched_lane.gds``                         the routed partition
``hailar_sched.lef``                       abstract of the block: signal pins, obstructions on M1 to
                                           M7, supply pins on the M8 and M9 straps
``sched_lane.lef``                         abstract of the partition, the view that the block was
                                           placed and routed with: supply pins on the M6 straps,
                                           obstructions on M1 to M6
``hailar_sched_ss.lib``, ``_ff.lib``       timing model of the block at SS (0.63 V, 100 C) and FF,
                                           every port timed against ``clk`` or ``ring_clk``
``sched_lane_ss.lib``, ``_ff.lib``         timing model of the partition at SS and FF
``hailar_sched.v``                         final netlist of the block with the partition's module
``sched_lane.v``                           final netlist of the partition
``hailar_sched_ss.spef``, ``_ff.spef``     parasitics of the block's own nets, per corner
``sched_lane_ss.spef``, ``_ff.spef``       parasitics of the partition, per corner
``hailar_sched_func.sdc``, ``_shift.sdc``  integration constraints of the block, per mode
``sched_lane_func.sdc``, ``_shift.sdc``    integration constraints of the partition, per mode
``MANIFEST``                               every file above with its source and checksum
``readback.rpt``                           the result of the read-back
=========================================  =========================================================

Each timing model is written from the routed database with extracted
parasitics, in a session that loads only its own corner. The block's model
holds the partitions by their own models of the same corner. ASAP7 has one set
of extraction rules, so the SS and FF parasitics are the same extraction. The
netlists leave out the physical cells (taps, fillers and decaps), which only
the GDS holds.

Every port of both levels is registered, so no arc of a timing model passes
through a macro. The reset ports are bounded by a maximum delay that ignores
clock latency, which the models' arcs include, so time ``rst_n`` and
``ring_rst_n`` on the netlist with its SPEF.

Read-back
---------

Every view is read back by the tool that uses it:

* KLayout reads both GDS files. It checks the top cells and their outlines
  against the LEF sizes, the four placements of the partition in the block,
  that the merged partition holds the same cells as its own GDS, the filler and
  decap cells, and that only the macros have no layout.
* The router reads each LEF and timing model with a wrapper that holds the
  level as one instance under its own port names. Every port must be a LEF pin
  and a Liberty pin, the supply pins and blocked layers must be as listed
  above, and every port except the clocks must have an arc to a clock.
* The router reads each final netlist with its SPEF (the partition's under
  each of ``u_lane0`` to ``u_lane3``), checks that every driver is annotated,
  and reads both modes' integration constraints without a warning.

The timing models' port slacks, against the functional integration
constraints, must lie within 10 ps of the flat netlist's against the same
constraints. They must also agree with the slacks that sign-off computes, as
described under Port budgets. In the release run on commit 442af72, the
models agreed with the flat netlist to within 3.0 ps at the partition (660
checks per corner) and 3.7 ps at the block (1,418 checks per corner).

Placement and pins
==================

The store column sets the block's height, and the partitions stack along its
east edge with channels of 10.26 um. Place lane *N* east of ``u_laneN``, so
that its link stays short. The block uses M1 to M7 for signals and M8 and M9
for its power mesh, so you can route over it only above M9.

=====  =====  =============================================================
Edge   Layer  Groups, north to south or west to east
=====  =====  =============================================================
west   M6     launch, AXI AW, AXI W, ``clk``, ``rst_n``, ``ring_clk``,
              ``ring_rst_n``, AXI B, ring in, ring out
east   M4     lane 0 to lane 3, each beside its partition, operation fields
              first, then credit and writeback
north  M5     ``scan_en``, then ``scan_in`` and ``scan_out`` by chain
=====  =====  =============================================================

The partition has its crossbar, barrier, launch, status, ``clk`` and
``rst_n`` pins on its west edge on M4, its lane link on its east edge on M4
and its scan pins on its north edge on M5. ``clk`` and ``rst_n`` stand at
mid-height of the west edge, facing the block's strip, from which its clock
tree and reset synchronizer reach all four partitions.

Pin order files
---------------

The exact order is kept in two pin order files, which the layout's pin
scripts read: ``flow/hailar_sched/pin_order.tsv`` for the block and
``flow/sched_lane/pin_order.tsv`` for the partition inside it. You can
change an order there without reading the scripts, and the next layout
build places the pins by it. Each file is tab-separated, with the header
``edge layer place ports`` and one row for each group of ports. The rows of an
edge run north to south on the west and east edges and west to east on the
north edge. In the ports column ``*`` stands for any characters, and every
other character is literal (``scan_*[3]`` is chain 3's input and output). A
row's ports follow in dictionary order, so bus bits go by index. The layout
build stops when a port matches no row or more than one, and when a row
matches no port.

===========  ===============================================================
Place        Pins of the row
===========  ===============================================================
``spread``   next along the edge, evenly spaced (over the free tracks beside
             the store column on the block's west edge and over the strip on
             its north edge, over the core's height in the partition)
``beside``   each at the height of the partition pin that it connects to
``middle``   in the gap between spread pins nearest the middle of the edge,
             at least two tracks from their neighbours
``section``  in an equal share of the edge of their own, in row order, where
             the pin placer keeps the row's order
``free``     anywhere on their edge, where the pin placer puts them
===========  ===============================================================

The partition's ``clk`` and ``rst_n`` are ``middle`` pins of its west edge, so
that they face the block's strip, from which its clock tree and reset
synchronizer reach all four partitions.

``make pin-table-top`` and ``make pin-table-lane`` write the placed pins of
each level, with name, edge, layer and centre in um, from the final database
to ``pins.tsv`` in the level's build folder, and ``make handoff`` puts both
tables among the views.

Every input has one port buffer behind it and goes straight to a register,
except ``axi_bready``. Every output comes from a register.

Clocks
======

``clk`` runs at 850 MHz (1.176 ns) in ``func``, and ``ring_clk`` at 100 MHz,
asynchronous to it. Both run at 100 MHz during scan shift. Both clocks must
run whenever either reset is asserted, because the reset synchronizers retime
assertion as well as release, and every other register resets synchronously.

The block's sign-off times the crossings between ``clk`` and ``ring_clk`` with
maximum delays and no hold check: one ``clk`` period into each synchronizer
and on the resets, and two for the ring request's fields and the response.
Your chip-level constraints must keep these maximum delays and must not
declare ``clk`` and ``ring_clk`` as asynchronous clock groups, because that
removes the bounds that the block's sign-off relied on.

Each level has one clock tree per clock, and the block's tree drives the
partitions' ``clk`` pins early enough that their registers meet the block's
own. The project's clock-tree check (``make clocks-lane clocks-top``, tables
in ``build/checks/clocks_lane`` and ``build/checks/clocks_top``) gives the late
clock arrival after the pin at every register, with the 5% on-chip variation
derate of the constraints. It requires each partition's mean to lie within 5%
of the period (58.8 ps) of the block's own. In the release run on commit
442af72 it gave:

===============================  ============  =========  =====================  =======  =====================  =======
Registers                        Clock         Registers  Insertion at SS (ps),  Skew at  Insertion at FF (ps),  Skew at
                                                          min to max, mean       SS (ps)  min to max, mean       FF (ps)
===============================  ============  =========  =====================  =======  =====================  =======
``sched_lane`` alone             ``clk``       5,532      236.9 to 267.2, 252.3  30.4     125.3 to 141.8, 132.5  16.5
``hailar_sched``, own registers  ``clk``       3,192      387.6 to 420.5, 400.7  32.9     207.8 to 231.2, 216.7  23.4
each partition in the block      ``clk``       5,532      378.4 to 424.2,        30.4     207.6 to 239.5,        16.5
                                                          393.9 to 409.3                  214.9 to 230.3
``hailar_sched``, all registers  ``clk``       25,320     378.4 to 424.2         45.8     207.6 to 239.5         31.9
``hailar_sched``                 ``ring_clk``  119        99.4 to 102.1, 100.9   2.7      52.8 to 55.1, 54.0     2.2
===============================  ============  =========  =====================  =======  =====================  =======

The same check on the layouts of release 1.2 (``make clocks-lane-1.2
clocks-top-1.2``, release run on commit ccac8c2) gave a shorter tree at the
block:

===============================  ============  =========  =====================  =======  =====================  =======
Registers, release 1.2           Clock         Registers  Insertion at SS (ps),  Skew at  Insertion at FF (ps),  Skew at
                                                          min to max, mean       SS (ps)  min to max, mean       FF (ps)
===============================  ============  =========  =====================  =======  =====================  =======
``sched_lane`` alone             ``clk``       5,532      227.8 to 264.3, 247.7  36.5     118.8 to 140.8, 130.5  22.0
``hailar_sched``, own registers  ``clk``       3,192      324.6 to 364.6, 341.8  40.0     196.5 to 217.0, 206.1  20.5
each partition in the block      ``clk``       5,532      340.7 to 383.5,        36.5     192.9 to 221.8,        22.0
                                                          360.5 to 366.9                  204.6 to 211.4
``hailar_sched``                 ``ring_clk``  119        83.3 to 86.0, 85.0     2.7      45.3 to 48.0, 47.0     2.7
===============================  ============  =========  =====================  =======  =====================  =======

The layouts of the 950 MHz grade (``make clocks-lane-950 clocks-top-950``,
on the layouts whose sign-off runs recorded release 1.3, commit f625766)
clock the block's registers about 40 ps later at SS than release 1.2's:

===============================  ============  =========  =====================  =======  =====================  =======
Registers, release 1.3           Clock         Registers  Insertion at SS (ps),  Skew at  Insertion at FF (ps),  Skew at
                                                          min to max, mean       SS (ps)  min to max, mean       FF (ps)
===============================  ============  =========  =====================  =======  =====================  =======
``sched_lane`` alone             ``clk``       5,532      219.0 to 256.5, 242.2  37.4     116.3 to 135.2, 127.0  19.0
``hailar_sched``, own registers  ``clk``       3,192      371.1 to 410.3, 382.2  39.2     197.1 to 223.7, 206.1  26.6
each partition in the block      ``clk``       5,532      370.4 to 417.4,        37.4     210.3 to 232.5,        19.0
                                                          393.5 to 403.1                  221.1 to 224.3
``hailar_sched``                 ``ring_clk``  119        107.6 to 110.0, 108.8  2.5      57.7 to 60.6, 59.0     2.8
===============================  ============  =========  =====================  =======  =====================  =======

Release 1.4 clocks the spare flops on the tree, 49 in each partition and
51 at the top (``make clocks-lane-1.4 clocks-top-1.4``, on the layouts whose
sign-off runs recorded release 1.4):

===============================  ============  =========  =====================  =======  =====================  =======
Registers, release 1.4           Clock         Registers  Insertion at SS (ps),  Skew at  Insertion at FF (ps),  Skew at
                                                          min to max, mean       SS (ps)  min to max, mean       FF (ps)
===============================  ============  =========  =====================  =======  =====================  =======
``sched_lane`` alone             ``clk``       5,581      227.3 to 265.7, 251.0  38.4     119.6 to 139.8, 131.9  20.2
``hailar_sched``, own registers  ``clk``       3,243      382.1 to 412.3, 395.1  30.2     210.4 to 232.6, 219.9  22.1
each partition in the block      ``clk``       5,581      362.6 to 417.2,        38.5     200.8 to 234.5,        20.2
                                                          386.4 to 402.5                  213.1 to 226.7
``hailar_sched``                 ``ring_clk``  119        107.8 to 111.5, 109.6  3.7      57.0 to 61.4, 59.2     4.3
===============================  ============  =========  =====================  =======  =====================  =======

Release 1.4.1 leaves the clock trees of both levels as release 1.4 built
them.

The timing models carry this insertion delay in their arcs, so you balance
the block against the rest of the chip as you would any macro with internal
clock trees.

Port budgets
============

The port budgets come from the statement of work and the constraints of each
level. The block was closed with every budget counted from the mean clock
arrival at its registers (midway between early and late arrival, averaged
over the level's registers without the macros and partitions), not from the
clock pin. The integration constraints give the same budgets against the
clock at the pins. An input delay there is the budget plus the mean arrival,
and an output delay is the budget less it. The ``-max`` values take the
arrival at SS and the ``-min`` values the arrival at FF, so time setup at SS
and hold at FF with them. Hold at SS reads low by the difference of the two
arrivals (109 ps in the partition, 171 ps in the block) and is not a check.

==============================  =========================  ============  ============  =============
Interface (block)               Ports                      Clock         Input delay,  Output delay,
                                                                         max and min   max and min
==============================  =========================  ============  ============  =============
west, kernel load (AXI4 write)  ``axi_*``                  ``clk``       600, 0 ps     600, 0 ps
west, thread launch             ``launch_*``               ``clk``       600, 0 ps     600, 0 ps
east, operations                ``laneN_op_*``             ``clk``                     470, 0 ps
east, credits and writebacks    ``laneN_credit``,          ``clk``       530, 0 ps
                                ``laneN_wb_*``
west, register ring             ``ring_in_*``,             ``ring_clk``  5,000, 0 ps   5,000, 0 ps
                                ``ring_out_*``
north, scan chains 0 to 19      ``scan_in``, ``scan_out``  ``clk``       600, 0 ps     600, 0 ps
north, scan chain 20            ``scan_in[20]``,           ``ring_clk``  600, 0 ps     600, 0 ps
                                ``scan_out[20]``
==============================  =========================  ============  ============  =============

============================  ==================================  =======  ============  =============
Interface (partition)         Ports                               Clock    Input delay,  Output delay,
                                                                           max and min   max and min
============================  ==================================  =======  ============  =============
west, inputs                  ``fetch_rsp_*``, ``bar_release*``,  ``clk``  600, 0 ps
                              ``launch_*``, ``cfg_enable``,
                              ``stat_clear``, ``rst_n``
west, outputs                 ``fetch_req_*``, ``bar_arrive_*``,  ``clk``                600, 0 ps
                              ``stat_*``
east, operations              ``op_*``                            ``clk``                470, 0 ps
east, credits and writebacks  ``credit``, ``wb_*``                ``clk``  530, 0 ps
north, scan chains            ``scan_in``, ``scan_out``           ``clk``  600, 0 ps     600, 0 ps
============================  ==================================  =======  ============  =============

In the 950 MHz grade the block's budgets are the same, and the partition's
follow from the block's flat timing at 1.052 ns (specification, Port budgets
of the 950 MHz grade): 630 ps and -10 ps for its east inputs, 570 ps for its
east outputs, a minimum of -30 ps for its west outputs, and 830 ps for its
scan ports in ``func``, whose inputs arrive 20 ps after its mean clock
arrival at the earliest. The resets' maximum delay is 1,052 ps there.

The budgets hold in both modes. ``scan_en`` is set by case analysis (0 in
``func``, 1 in ``shift``) and is not timed. The block's resets have a maximum
delay of one ``clk`` period (1,176 ps), without clock latency or a hold check.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
10 fF. The arrivals below were measured in the release run on commit 442af72, and
each integration constraint file states its own in a comment.

================  ============  ==============  ==============
Level             Clock         Mean at SS      Mean at FF
================  ============  ==============  ==============
``hailar_sched``  ``clk``       372.7 ps        202.1 ps
``hailar_sched``  ``ring_clk``  92.9 ps         49.9 ps
``sched_lane``    ``clk``       231.4 ps        122.3 ps
================  ============  ==============  ==============

With these, the block's west inputs have an input delay of 972.7 ps at most
and 202.1 ps at least against ``clk`` at its pin, and its east outputs an
output delay of 97.3 ps at most and -202.1 ps at least.

Sign-off counts each budget from the clock pin of the register nearest the
mean and derates that register's clock path like any other, late where the
budget launches and early where it captures. Your slacks against the
integration constraints are therefore higher than sign-off's by that derate.
An input's differs by exactly the reference register's late arrival over the
mean in setup (21.8 ps in the partition and 28.8 ps in the block for
``clk``), or the mean over its early arrival in hold (10.2 ps and 15.4 ps). An
output's differs by at most the same amounts, less the pessimism that
sign-off removes on the clock path that it shares with the reference
register. The read-back checks both within 10 ps.

Resets
======

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low, asserted
asynchronously at the pins and released through a synchronizer in each
domain. The two resets are independent, and either can be asserted alone at
any time. At power-up assert both, with both clocks running, for at least
the longer minimum, and release them in either order.

==============  =========================================  ===========  ===========
Reset           Minimum time low at the pin                ``func``     ``shift``
==============  =========================================  ===========  ===========
``rst_n``       the longer of 8 ``clk`` cycles and 3       30 ns        80 ns
                ``ring_clk`` periods
``ring_rst_n``  4 ``ring_clk`` periods                     40 ns        40 ns
==============  =========================================  ===========  ===========

The core reset must empty the credit loop, so that no credit or writeback for
an operation sent before it arrives after it, and must let a ring access that
is crossing into ``clk`` finish with an error response. The ring reset must
reach both sides of the ring handshake. The derivation is in the
specification, section Resets. The testbench holds each reset for 40 ns, the
longer minimum in ``func``, alone, together, in mid-traffic and in every
cycle of a ring transfer.

During a core reset the core stops, every thread becomes idle, every lane's
credits return to 8, ``axi_awready``, ``axi_wready`` and ``launch_ready`` are
low and no operation leaves the east port. The ring keeps working and answers
accesses to core registers with an error. During a ring reset an access in
flight is lost, except for response words that leave at the first two
``ring_clk`` edges after the pin falls, which are correct, and the core keeps
running with its register values.

=================================  ==========================================================
Port                               Accepts again, edges of its clock after the pin rises
=================================  ==========================================================
``axi_awready``, ``launch_ready``  rise at ``clk`` edge 5 or 6
``axi_wready``                     low until a burst's address has transferred
lane link (``credit``, ``wb_*``)   sampled from ``clk`` edge 6 or 7, before any operation
                                   can leave the port
ring (``ring_in_*``)               words from ``ring_clk`` edge 6 are taken, words before
                                   edge 5 are ignored, and a word at edge 5 may go either way
=================================  ==========================================================

Obligations of the lane
=======================

* The lane returns exactly one credit for every operation that it receives,
  and never more credits than operations.
* It returns each credit within a turnaround of 2 cycles, so that the credit
  for an operation that leaves the port at edge *o* is sampled by edge
  *o* + 4.
* It returns exactly one writeback for every operation with ``op_rd`` not 0,
  carrying that thread and register.
* It returns exactly one next PC (``wb_pc_valid``) for every JAL, JALR and
  BRANCH, in the same writeback as the destination register of JAL and JALR.
* It sends no writeback with neither a register nor a next PC, and no next PC
  for a thread that is not waiting for one.
* It can bypass a written register to a dependent operation that leaves the
  block's port 6 cycles after the block samples the writeback, the earliest
  that such an operation can come.
* It is reset with the core, or returns nothing after a core reset for
  operations sent before it.

Obligations of the ring host
============================

The ring host must keep one access outstanding and send the next request only
after the second word of the previous response. A write's data word may follow
its address word in any later cycle. To change a group mask, write all four
words of the group with word 3 last, because the staging words are shared by
the groups and word 3 commits them. In ``func``, response word 0 of every
access leaves the block 5 ``ring_clk`` cycles after the block samples the
request's last word. After a ring reset, send no word before the sixth
``ring_clk`` edge after ``ring_rst_n`` rises. An access answered with the error
bit while the core is in reset has changed nothing and can be repeated.

Obligations of the kernel loader and launcher
=============================================

The AXI master must use INCR bursts of aligned 16-byte beats with full strobes,
cross no 4 KB boundary, and mark the last beat with ``axi_wlast``. A kernel
must be loaded, with its write response received, before the threads that run
it are launched. Loading lines that running threads execute is allowed, but
those threads may run old or new lines. Launch only idle slots. A launch of a
busy slot is dropped and sets the error flag LAUNCH_BUSY.

Scan
====

The block has 21 scan chains, all at the north edge: 16 from the partitions
(``scan_in[4N+k]`` and ``scan_out[4N+k]`` for chain *k* of ``u_laneN``, 1,382
or 1,383 flops each), 4 for the block's own ``clk`` logic (bits 16 to 19, 795
flops each) and 1 for its ``ring_clk`` logic (bit 20, 117 flops). Tie
``scan_en`` low in functional operation. For shift, hold ``scan_en`` high and
run both clocks at 100 MHz. Chain 20 shifts on ``ring_clk`` and all others on
``clk``, so the tester must clock both. Capture is not timed by the delivered
constraints.

Power
=====

The block's supply pins are the straps of its mesh on M8 and M9 (``VDD`` and
``VSS``), and the partition's are its M6 straps, which the block's M7 straps
cross. The drop analysis takes bumps on a 50 um pitch for each rail as ideal
sources on the M9 straps. M9 carries a strap of each rail every 6 um, so a
bump row along x takes the first strap at least 49 um from the last one, and
the bumps land 54 um apart in x and 50 um apart in y:

=======  ===================  ===================  =====
Rail     x (um)               y (um)               Bumps
=======  ===================  ===================  =====
``VDD``  8.16, 62.16, 116.16  25 to 325, every 50  21
``VSS``  5.16, 59.16, 113.16  50 to 300, every 50  18
=======  ===================  ===================  =====

Each bump feeds its strap through a 16 um pad, so the analysis takes it as
five points 4 um apart along the strap. Your bumps must be at least as dense
and as close to these places, and any drop above them is the chip's. The
partition's own analysis feeds it at its M6 supply pins. Both are static, at
the typical corner. The limit of 3% per rail is shared out as 1% in the
partition and 2% in the block, because the drops of the two levels add.

================  =====  ================  ============
Level             Limit  Drop, worst rail  Sign-off run
================  =====  ================  ============
``sched_lane``    1%     0.49%             442af72
``hailar_sched``  2%     1.63%             442af72
``sched_lane``    1%     0.49%             ccac8c2 (1.2)
``hailar_sched``  2%     1.62%             ccac8c2 (1.2)
``sched_lane``    1%     0.55%             f625766 (1.3)
``hailar_sched``  2%     1.81%             f625766 (1.3)
================  =====  ================  ============

On the sign-off workload at TT, release 1.2 draws 19.00 mW per partition and
131.27 mW for the block with its partitions, against 19.37 and 132.78 mW in
release 1.1.1; the macros' fixed estimates below are included. The 950 MHz
grade draws 21.27 mW per partition and 147.03 mW for the block, 12% more than
release 1.2, with the macros' estimates scaled by 950/850 (2.8 mW for each
fetch-buffer macro and 4.5 mW for each store macro). These figures are from
the sign-off runs that recorded release 1.3 (commit f625766).

Release 2.0
===========

Release 2.0 builds every store bank from four ``fakeram7_256x32`` macros,
16 at the top, for a memory supply without the 256x64 shape. It drops in
where release 1.4 stood: the die (159.84 by 341.28 um), pins, pin order,
ports, clocks, modes and cycle latencies are release 1.4's, and the
partitions are release 1.4.1's routed partition with its views. ``make
handoff-2.0`` writes its views into ``build/handoff_2_0`` with the file names
above, from the grade's constraints of the partition and release 2.0's of
the top, and reads them back.

==============================  ====================  ====================
Figure                          Release 1.4           Release 2.0
==============================  ====================  ====================
store macros                    8 ``fakeram_256x64``  16 ``fakeram7_256x32``
power on the workload, TT       147.57 mW             162.19 mW
static drop at the top          1.817%                1.819% (VDD),
                                                      1.797% (VSS)
drop of both levels, per rail   at most 2.37%         2.333% (VDD),
                                                      2.349% (VSS)
clock latency of the top's      368.6 ps at SS,       365.8 ps at SS,
registers                       206.8 ps at FF        224.4 ps at FF
==============================  ====================  ====================

The power and drop are estimates: each 256x32 is analysed at 4.5 mW, 5/8 of
a 256x64's 7.2 mW in the grade (specification, Power grid of release 2.0),
so the store draws about 72 mW against 57.6 mW. Your bumps feed the same
M8 and M9 straps as in release 1.4, at the places given under Power. The
release 2.0 figures are from its sign-off run on the layout of commit
3ee7d16, which the release run on commit 06bca80 rebuilt byte for byte with
the same figures, and release 1.4's from its release run.

The top's own registers clock 17.6 ps later at FF than in release 1.4, and
its internal layout (two store columns, a narrower crossbar strip, 57 spare
clusters) is new, so its timing models, netlist, SPEF and GDS are new. The
abstract's supply pins and obstructions keep release 1.4's layers.

Release 3.0
===========

Release 3.0 lays the top out again in a lower outline, 175.824 by 298.62 um,
for an array whose lanes stand closer together. It is not a drop-in for
release 1.4. The ports, port names, clocks, modes, cycle latencies and the
partitions (release 1.4.1's routed partition with its views) are release
1.4.1's. ``make handoff-3.0`` writes its views into ``build/handoff_3_0``
with the file names above, from the grade's constraints at both levels, and
reads them back. Its pin table ``hailar_sched_pins.tsv`` gives every pin's
layer and place.

The pins keep release 1.4's edges, layers and order along each edge, and
their places follow the new edges (specification, Pins of release 3.0):

=========  =====  =====  =======================================================
Pins       Edge   Layer  Place
=========  =====  =====  =======================================================
west, 279  west   M6     release 1.4's y times 298.62 / 341.28, on the nearest
                         M6 track
east, 392  east   M4     release 1.4's y moved with the partition beside them:
                         ``lane0_*`` -25.92 um, ``lane1_*`` -23.76 um,
                         ``lane2_*`` -21.60 um, ``lane3_*`` -19.44 um
scan, 43   north  M5     release 1.4's x mapped from 21.04 to 45.36 um onto
                         39.95 to 61.34 um, on the nearest M5 track
=========  =====  =====  =======================================================

The partitions stand at x 63.504 um and y 228.96, 153.36, 77.76 and 2.16 um
(``u_lane0`` to ``u_lane3``), 8.10 um apart. The supply bumps keep the
50 um pitch over the new die:

=======  ===========================  ===================  =====
Rail     x (um)                       y (um)               Bumps
=======  ===========================  ===================  =====
``VDD``  8.16, 62.16, 116.16, 170.16  25 to 275, every 50  24
``VSS``  5.16, 59.16, 113.16, 167.16  50 to 250, every 50  20
=======  ===========================  ===================  =====

==============================  ====================  ====================
Figure                          Release 1.4           Release 3.0
==============================  ====================  ====================
die                             159.84 x 341.28 um    175.824 x 298.62 um
power on the workload, TT       147.57 mW             147.44 mW
static drop at the top          1.817%                1.094% (VDD),
                                                      1.107% (VSS)
drop of both levels, per rail   at most 2.37%         1.608% (VDD),
                                                      1.659% (VSS)
clock latency of the top's      368.6 ps at SS        367.3 ps at SS
registers
==============================  ====================  ====================

Power and drop are estimates, as for the earlier releases. The release 3.0
figures are from its release run on commit fb285ec
(``runs/release_3.0.rst``), which rebuilt the recorded layout byte for byte
with the same figures.

Release 3.0.1
=============

Release 3.0.1 is a drop-in for release 3.0: the die, pins, pin order, ports,
clocks, modes and partitions are release 3.0's. It carries the barrier's
commit-and-fire mend and the ring reset order mend (specification, sections
Mask commit and fire and Ring reset alone), and its ring reset's minimum is 4
``ring_clk`` periods in both modes (section Resets). ``make handoff-3.0.1``
writes its views into ``build/handoff_3_0_1`` with the file names above and
reads them back.

==============================  ====================  ====================
Figure                          Release 3.0           Release 3.0.1
==============================  ====================  ====================
power on the workload, TT       147.44 mW             147.73 mW
static drop at the top          1.094% (VDD),         1.091% (VDD),
                                1.107% (VSS)          1.107% (VSS)
drop of both levels, per rail   1.608% (VDD),         1.604% (VDD),
                                1.659% (VSS)          1.659% (VSS)
clock latency of the top's      367.3 ps at SS        388.4 ps at SS
registers
==============================  ====================  ====================

The release 3.0.1 figures are from its sign-off run on the incremental build
of commit 7fa9b04 (``runs/release_3.0.1.rst``).

Release 1.1.2
=============

Release 1.1.2 is a drop-in for release 1.1.1: the die (159.84 by 341.28
um), pins, pin order, ports, clocks and modes are release 1.1.1's, and the
partitions are release 1.1.1's routed partition with its views. It carries
the barrier's commit-and-fire mend and the ring reset order mend
(specification, sections Mask commit and fire and Ring reset alone), and
its ring reset's minimum is 4 ``ring_clk`` periods in both modes (section
Resets). The top is laid out again, so its netlist, timing models, SPEF and
GDS are new. ``make handoff-1.1.2`` writes its views into
``build/handoff_1_1_2`` with the file names above and reads them back.

==============================  ====================  ====================
Figure                          Release 1.1.1         Release 1.1.2
==============================  ====================  ====================
power on the workload, TT       132.78 mW             133.00 mW
static drop at the top          1.65%                 1.65%
clock latency of the top's      372.7 ps at SS,       397.7 ps at SS,
registers                       202.1 ps at FF        216.8 ps at FF
==============================  ====================  ====================

Release 1.1.1's top is release 1.0's layout, so its clock latency is the
mean arrival given under Port budgets. Release 1.1.2's is the mean over the
top's own registers from ``make clocks-top-1.1.2``, a different measure, so
the two are not a like-for-like comparison.

Release 1.4.2
=============

Release 1.4.2 is a drop-in for release 1.4.1: the die (159.84 by 341.28
um), pins, pin order, ports, clocks and modes are release 1.4.1's, and the
partitions are release 1.4.1's routed partition with its views. It carries
the barrier's commit-and-fire mend and the ring reset order mend
(specification, sections Mask commit and fire and Ring reset alone), and
its ring reset's minimum is 4 ``ring_clk`` periods in both modes (section
Resets). The top is laid out again with spare cells, so its netlist, timing
models, SPEF and GDS are new. ``make handoff-1.4.2`` writes its views into
``build/handoff_1_4_2`` with the file names above, from the grade's
constraints at both levels, and reads them back.

==============================  ====================  ====================
Figure                          Release 1.4.1         Release 1.4.2
==============================  ====================  ====================
power on the workload, TT       147.57 mW             147.65 mW
static drop at the top          1.817%                1.817%
drop of both levels, per rail   at most 2.37%         2.341%
clock latency of the top's      368.6 ps at SS,       402.1 ps at SS,
registers                       206.8 ps at FF        225.6 ps at FF
==============================  ====================  ====================

Release 2.0.1
=============

Release 2.0.1 is a drop-in for release 2.0: the die (159.84 by 341.28 um),
pins, pin order, ports, clocks and modes are release 2.0's, and the
partitions are release 1.4.1's routed partition with its views. The top
holds 16 ``fakeram7_256x32`` store macros, as in release 2.0. It carries the
barrier's commit-and-fire mend and the ring reset order mend
(specification, sections Mask commit and fire and Ring reset alone), and
its ring reset's minimum is 4 ``ring_clk`` periods in both modes (section
Resets). The top is laid out again, so its netlist, timing models, SPEF and
GDS are new. ``make handoff-2.0.1`` writes its views into
``build/handoff_2_0_1`` with the file names above and reads them back.

==============================  ====================  ====================
Figure                          Release 2.0           Release 2.0.1
==============================  ====================  ====================
power on the workload, TT       162.19 mW             162.31 mW
static drop at the top          1.819% (VDD),         1.819% (VDD),
                                1.797% (VSS)          1.796% (VSS)
drop of both levels, per rail   2.333% (VDD),         2.333% (VDD),
                                2.349% (VSS)          2.348% (VSS)
clock latency of the top's      365.8 ps at SS,       394.0 ps at SS,
registers                       224.4 ps at FF        218.1 ps at FF
==============================  ====================  ====================

Power and drop are estimates, as for the earlier releases.

Estimates
=========

The store and fetch-buffer macros (``fakeram_256x64`` and
``fakeregfile_64x64``) have only typical views, which the build copies to
each corner, and no layout. These figures rest on those views and are
estimates:

* the timing of every path into, through or out of a macro inside the block,
  on which the block's own slack rests (the constraints derate these macros
  by 10%);
* the macro power, 4 mW for each of the eight store macros (32 mW) and 2.5 mW
  for each of the eight fetch-buffer macros (20 mW), from the statement of
  work, section Targets;
* the static drop, which uses that power.

What was not run or checked
===========================

* The ASAP7 LVS of sign-off holds each cell's layout to its library's and
  traces the GDS's metal and vias to every pin, supplies included. It extracts
  no device, so the cells' transistors are not compared.
* The DRC of sign-off runs the flow's KLayout deck, which allows the markers
  that stock blocks have, and checks a large die on a sample of 10 um windows
  (36 of them or a fifth, whichever is more, as ``signoff help decks`` gives
  it). That is 36 of about 77 windows in the partition and 112 of about 560
  in the block.
* The macros are black boxes with empty cells in the GDS. Replace them with
  the memories' own layouts before you run DRC and LVS on the chip.
* The platform has no metal fill rules, so the GDS has no metal fill and no
  density was checked.
* Current density in the supply and signal wires was not checked.
* Scan capture is not timed, and the reset minima of ``shift`` were derived
  but not simulated.
