=========================
Hailar-SCHED integration
=========================

Hailar-SCHED is delivered as one hard block, ``hailar_sched``, which contains
the four partitions ``u_lane0`` to ``u_lane3``. You place it once per lane
array, with its west edge toward the kernel load, launch and ring sources and
its east edge abutting the array's four execution lanes.

Placement
=========

The block is a rectangle of about 170 x 354 um (first estimate, redone from
the first synthesis). Its store macros form a column along the west edge, and
the partitions stack north (``u_lane0``) to south (``u_lane3``) along the east
edge. Place lane *N* east of ``u_laneN`` so that its link stays short: the
east budgets leave the lane 470 ps after the clock for the operation and
require credit and writeback 530 ps after the clock, at the block's pins.

The block uses M1 to M7 for signals and M8 and M9 for its power mesh. You can
route over it on layers above M9 only.

Pins
====

=========  ===========================  =====================================
Edge       Layer                        Groups, north to south or west to east
=========  ===========================  =====================================
west       M6                           ring ports, ``ring_clk`` and
                                        ``ring_rst_n``, launch, AXI AW,
                                        ``clk`` and ``rst_n`` at mid-height,
                                        AXI W, AXI B
east       M4                           lane 0 to lane 3, each beside its
                                        partition, operation fields first,
                                        then credit and writeback
north      M5                           ``scan_en``, then ``scan_in`` and
                                        ``scan_out`` by chain
=========  ===========================  =====================================

The pin order files delivered with the block give the exact order. Every
input has one port buffer behind it and goes straight to a register, except
``axi_bready``. Every output comes from a register.

Views
=====

=====================  ======================================================
View                   Contents
=====================  ======================================================
GDS                    the routed block with both levels merged
LEF                    abstract with pins, obstructions on M1 to M7 and the
                       M8 and M9 supply pins
Liberty                one file per corner (SS 0.63 V 100 C, FF), timing of
                       the ports against ``clk`` and ``ring_clk``
netlist                the final Verilog netlist of the block with its
                       partitions
SPEF                   parasitics of the top and of the partition, per corner
SDC                    one file per mode (``func``, ``shift``)
=====================  ======================================================

Macro timing and power in these views are estimates, because the macros have
only typical-corner abstract views.

Clocks
======

``clk`` runs at 850 MHz in ``func``, and ``ring_clk`` at 100 MHz, asynchronous
to it. Both run at 100 MHz during scan shift. The port budgets are relative
to the clock at the block's pins, as listed in the statement of work, section
Targets: 600 ps for the west inputs and outputs, 470 ps for the east outputs,
530 ps for the credit and writeback inputs, and 5 ns for the ring ports
against ``ring_clk``. Both clocks must run whenever either reset is asserted,
because every register except the reset synchronizers resets synchronously.

Obligations of the lane
=======================

* The lane returns exactly one credit for every operation it receives, and
  never more credits than operations.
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
  such an operation can come.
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

Reset sequencing
================

The two resets are independent. At power-up assert both, with both clocks
running, for at least 40 ns, and release them in either order. Either reset
can also be asserted alone at any time:

* ``rst_n`` must stay low for the longer of 8 ``clk`` cycles and 3 ``ring_clk``
  periods. The core stops, every thread becomes idle and every lane's credits
  return to 8. The ring keeps working and answers accesses to the core with an
  error during the reset.
* ``ring_rst_n`` must stay low for the longer of 4 ``ring_clk`` periods and 6
  ``clk`` cycles. An access in flight is lost without a response. The core
  keeps running with its register values.

``axi_awready`` and ``launch_ready`` rise five or six ``clk`` edges after
``rst_n`` rises. Wait for them before the first transfer. ``axi_wready``
rises only after a burst's address has transferred.

Scan
====

The block has 21 scan chains, all at the north edge: 16 from the partitions
(``scan_in[4N+k]`` and ``scan_out[4N+k]`` for chain *k* of ``u_laneN``), 4 for
the top's ``clk`` logic (bits 19 to 16) and 1 for its ``ring_clk`` logic (bit
20). No chain is longer than 2,000 flops. Tie ``scan_en`` low in functional
operation. For shift, hold ``scan_en`` high and run both clocks at 100 MHz.
Chain 20 shifts on ``ring_clk`` and all others on ``clk``, so the tester must
clock both. Capture is not timed by the delivered SDC.

Power
=====

The supply pins are the M9 straps of the top's mesh. The analysis takes a
bump on a 50 um pitch for each rail as an ideal source and allows 3% static
drop inside the block, 2% at the top and 1% in the partitions. Any drop above
the bumps is the chip's. The macro power used is 4 mW per store macro (32 mW)
and 2.5 mW per fetch-buffer macro (20 mW for the four partitions), both
estimates.
