====================================
Hailar-SCHED interface specification
====================================

Hailar-SCHED takes kernels through an AXI4 write port and thread launches on
its west edge, sends decoded operations to four lanes on its east edge and
takes back their credits and writebacks, and gives a host its registers over a
ring. Its partition ``sched_lane`` has the same lane link on its east edge and
the crossbar, barrier and status ports on its west edge. Everything that a
testbench checks at these ports is specified here.

Every port except the ring and reset pins belongs to ``clk`` and is sampled
at its rising edge. In this document, a signal *sampled at edge e* is the
value that the block captures at rising edge *e*, and an output that *leaves
the port at edge e* changes just after edge *e* and is captured by the
receiver at edge *e* + 1. Ring ports belong to ``ring_clk`` in the same way.
PCs are byte addresses from 0 to 0x3FFF, and every PC port carries PC[13:2]
as a 12-bit word address.

Top ports
=========

Clocks, resets and scan
-----------------------

==============  ===  =====  ==========  ========================================
Port            Dir  Width  Clock       Meaning
==============  ===  =====  ==========  ========================================
``clk``         in   1                  core clock, 850 MHz (10 ns in shift)
``ring_clk``    in   1                  ring clock, 100 MHz, asynchronous
``rst_n``       in   1      async       core reset, active low
``ring_rst_n``  in   1      async       ring reset, active low
``scan_en``     in   1      both        scan shift enable, 0 in ``func``
``scan_in``     in   21     both        chain inputs, see below
``scan_out``    out  21     both        chain outputs, see below
==============  ===  =====  ==========  ========================================

Scan bits [15:0] are the partition chains, bit 4 *N* + *k* being chain *k* of
``u_laneN``. Bits [19:16] are the top's ``clk`` chains and bit [20] is its
``ring_clk`` chain. In the RTL the top's own ``scan_out`` bits are tied low
until the chains are inserted.

Kernel load (AXI4 write, west)
------------------------------

==================  ===  =====  =====  =========================================
Port                Dir  Width  Clock  Meaning
==================  ===  =====  =====  =========================================
``axi_awvalid``     in   1      clk    write address valid
``axi_awready``     out  1      clk    write address ready
``axi_awid``        in   4      clk    burst ID
``axi_awaddr``      in   14     clk    byte address of the first line, 16-byte
                                       aligned
``axi_awlen``       in   8      clk    beats less one
``axi_awsize``      in   3      clk    must be 3'd4 (16 bytes)
``axi_awburst``     in   2      clk    must be 2'b01 (INCR)
``axi_wvalid``      in   1      clk    write data valid
``axi_wready``      out  1      clk    write data ready
``axi_wdata``       in   128    clk    one line
``axi_wstrb``       in   16     clk    must be all ones
``axi_wlast``       in   1      clk    last beat
``axi_bvalid``      out  1      clk    write response valid
``axi_bready``      in   1      clk    write response ready
``axi_bid``         out  4      clk    ID of the burst answered
``axi_bresp``       out  2      clk    2'b00 OKAY or 2'b10 SLVERR
==================  ===  =====  =====  =========================================

There is no read channel.

Launch (west)
-------------

===================  ===  =====  =====  ========================================
Port                 Dir  Width  Clock  Meaning
===================  ===  =====  =====  ========================================
``launch_valid``     in   1      clk    launch request
``launch_ready``     out  1      clk    high whenever the core is out of reset
``launch_lane``      in   2      clk    lane (partition) of the slot
``launch_thread``    in   5      clk    thread slot in that lane
``launch_pc``        in   12     clk    start PC[13:2]
===================  ===  =====  =====  ========================================

Lane link (east, *N* = 0 to 3)
------------------------------

=======================  ===  =====  =====  ===================================
Port                     Dir  Width  Clock  Meaning
=======================  ===  =====  =====  ===================================
``laneN_op_valid``       out  1      clk    a decoded operation this cycle
``laneN_op_thread``      out  5      clk    its thread
``laneN_op_pc``          out  12     clk    its PC[13:2]
``laneN_op_class``       out  4      clk    operation class, see below
``laneN_op_funct3``      out  3      clk    instruction bits 14:12
``laneN_op_alt``         out  1      clk    instruction bit 30
``laneN_op_rd``          out  5      clk    destination, 0 when none
``laneN_op_rs1``         out  5      clk    instruction bits 19:15, 0 when
                                            unused
``laneN_op_rs2``         out  5      clk    instruction bits 24:20, 0 when
                                            unused
``laneN_op_imm``         out  32     clk    immediate, by class as
                                            given below
``laneN_credit``         in   1      clk    one credit returned when high
``laneN_wb_valid``       in   1      clk    writeback valid
``laneN_wb_thread``      in   5      clk    thread of the writeback
``laneN_wb_rd``          in   5      clk    register written, 0 when none
``laneN_wb_pc_valid``    in   1      clk    the writeback carries a next PC
``laneN_wb_pc``          in   12     clk    next PC[13:2]
=======================  ===  =====  =====  ===================================

Register ring (west)
--------------------

===================  ===  =====  ============  =================================
Port                 Dir  Width  Clock         Meaning
===================  ===  =====  ============  =================================
``ring_in_valid``    in   1      ring_clk      a request word this cycle
``ring_in_data``     in   32     ring_clk      request word
``ring_out_valid``   out  1      ring_clk      a response word this cycle
``ring_out_data``    out  32     ring_clk      response word
===================  ===  =====  ============  =================================

Every top output comes from a register. Every top input goes straight to a
register, except ``axi_bready``, which feeds the next state of the B channel
registers.

Partition ports
===============

The partition ``sched_lane`` has the lane link on its east edge under the
top's names without the lane number (``op_valid``, ``credit``, ``wb_rd`` and
so on). The top wires them straight to ``laneN_*`` through one port buffer.
Every west port is registered inside the partition, and the top registers it
again at the strip.

=========================  ===  =========  =====  ==============================
Port                       Dir  Width      Clock  Meaning
=========================  ===  =========  =====  ==============================
``clk``                    in   1                 core clock
``rst_n``                  in   1          clk    the top's synchronized core
                                                  reset, synchronous
``scan_en``                in   1          clk    scan shift enable
``scan_in``                in   4          clk    chain inputs
``scan_out``               out  4          clk    chain outputs, tied low in
                                                  the RTL
``cfg_enable``             in   1          clk    lane enable
``launch_valid``           in   1          clk    launch pulse, always accepted
``launch_thread``          in   5          clk    thread slot
``launch_pc``              in   12         clk    start PC[13:2]
``fetch_req_valid``        out  1          clk    fetch request, at most one per
                                                  cycle
``fetch_req_line``         out  10         clk    line address, bank = bits 1:0
``fetch_rsp_valid``        in   1          clk    a line for the partition
``fetch_rsp_bank``         in   2          clk    bank whose outstanding request
                                                  it answers
``fetch_rsp_data``         in   128        clk    the line
``bar_arrive_valid``       out  1          clk    arrival
``bar_arrive_thread``      out  5          clk    arriving thread
``bar_arrive_group``       out  3          clk    group that it names
``bar_release``            in   THREADS    clk    one-cycle release pulse per
                                                  thread
``stat_issue``             out  1          clk    pulse: an operation left the
                                                  east port
``stat_stall``             out  1          clk    pulse: a thread was running
                                                  but none was picked
``stat_fetch_rtt_max``     out  8          clk    worst round trip since reset
                                                  or clear
``stat_fetch_wait_max``    out  8          clk    worst in-partition wait since
                                                  reset or clear
``stat_error``             out  2          clk    pulses: [0] LAUNCH_BUSY,
                                                  [1] WB_NOT_BUSY
``stat_clear``             in   1          clk    clears the two maxima
east ports                                 clk    ``op_*``, ``credit`` and
                                                  ``wb_*``, as ``laneN_*`` of
                                                  the top
=========================  ===  =========  =====  ==============================

The partition keeps at most one fetch request outstanding per bank, and the
top keeps one pending slot per partition and bank, so a request is never
refused.

Kernel load
===========

The AXI port writes whole lines into the kernel store. It accepts INCR bursts
of 16-byte beats. Beat *k* of a burst writes line ``awaddr[13:4]`` + *k*, and
the burst has ``axi_awlen`` + 1 beats whatever ``axi_wlast`` says. The master
must not cross a 4 KB boundary, as AXI requires, so a burst never runs past
the end of the store. The port handles one burst at a time. A new address can
transfer at the earliest at the edge after the previous response transfers,
and a burst's first beat at the earliest at the edge after its address.
``axi_awready`` and ``axi_wready`` can be low in any cycle, are never high in
two consecutive cycles, and are low throughout a core reset.

A burst is answered with SLVERR in these cases, and every SLVERR sets the
error flag AXI_SLVERR at the edge at which ``axi_bvalid`` of that response
rises.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - ``axi_awaddr[3:0]`` not 0, ``axi_awsize`` not 3'd4, or ``axi_awburst``
       not INCR
     - the burst writes nothing, all its beats are accepted, SLVERR
   * - a beat whose ``axi_wstrb`` is not all ones
     - that beat writes nothing, the others are written, SLVERR
   * - a beat whose ``axi_wlast`` does not match its place in the burst
     - that beat writes nothing, the others are written, SLVERR

Partial strobes are not merged, because the store has no read-modify-write
path.

The response comes after the last beat has been written into its bank, with
``axi_bid`` equal to the burst's ``axi_awid``. ``axi_bvalid`` rises at most 7
cycles after the burst's last beat transfers. ``axi_bvalid`` stays high until
an edge at which ``axi_bready`` is also high, the response transfers at that
edge, and ``axi_bvalid`` falls after it. Every burst gets exactly one
response. A fetch whose bank read comes after the write returns the new line,
so a thread launched after the response runs the new kernel. Lines already in
a running thread's fetch buffer are not updated.

The port is requester 4 of the bank rotation, so a beat is written in the next
cycle in which its bank serves the AXI port, at most five cycles after it is
ready.

Launch
======

A launch transfers at an edge at which ``launch_valid`` and ``launch_ready``
are both high. ``launch_ready`` is high whenever the core is out of reset, so
you can launch one thread per cycle. A launch of an idle slot sets the slot's
PC, clears its line valid bits, release flag and busy bits, and starts it. A
launch of a slot that is not idle (running, waiting or exiting) is ignored and
sets the error flag LAUNCH_BUSY. A launch into a disabled lane is accepted.
Its thread fetches but is not picked until the lane is enabled.

Lane link
=========

Operations
----------

The partition sends at most one decoded operation per cycle to its lane. The
fields are valid while ``op_valid`` is high and carry no meaning otherwise.
``op_funct3`` and ``op_alt`` always carry instruction bits 14:12 and 30.
Instructions are decoded as the RISC-V unprivileged ISA encodes RV32I, M and
the CSR instructions.

=====  ===========  ==========================================================
Code   Class        Instructions
=====  ===========  ==========================================================
0      OP           register-register ALU of RV32I
1      OP_IMM       register-immediate ALU
2      LUI          LUI
3      AUIPC        AUIPC
4      JAL          JAL
5      JALR         JALR
6      BRANCH       conditional branches
7      LOAD         loads
8      STORE        stores
9      MULDIV       opcode OP with funct7 0000001
10     FENCE        FENCE and FENCE.I (opcode MISC-MEM, funct3 0 or 1)
11     SYSTEM       ECALL, EBREAK, and CSR accesses other than the custom CSRs
12     ILLEGAL      anything else
=====  ===========  ==========================================================

=========  ===========  ============  ============  ==============================
Class      ``op_rd``    ``op_rs1``    ``op_rs2``    ``op_imm``
=========  ===========  ============  ============  ==============================
OP         rd           rs1           rs2           0
OP_IMM     rd           rs1           0             I-immediate
LUI        rd           0             0             U-immediate (bits 31:12)
AUIPC      rd           0             0             U-immediate
JAL        rd           0             0             J-immediate
JALR       rd           rs1           0             I-immediate
BRANCH     0            rs1           rs2           B-immediate
LOAD       rd           rs1           0             I-immediate
STORE      0            rs1           rs2           S-immediate
MULDIV     rd           rs1           rs2           0
FENCE      0            0             0             I-immediate
SYSTEM     rd for a     bits 19:15    0             bits 31:20 zero-extended,
           CSR, else 0                              the CSR address or funct12
ILLEGAL    0            0             0             0
=========  ===========  ============  ============  ==============================

The I, S, B, U and J immediates are those of the RISC-V formats, sign-extended
to 32 bits. The SYSTEM field is not sign-extended, because a CSR address is
unsigned. For the CSR immediate forms ``op_rs1`` carries the 5-bit immediate,
and ``op_funct3[2]`` tells you which it is.

An operation is picked only when no register that it reads or writes is busy.
The busy bit of ``op_rd`` (when not 0) is set at pick. The registers read are
rs1 for OP, OP_IMM, JALR, BRANCH, LOAD, STORE, MULDIV and the CSR register
forms, and rs2 for OP, BRANCH, STORE and MULDIV. x0 is never busy.

Credits
-------

Each partition starts with 8 credits after reset. Every operation sent east
takes one, and a credit sampled high on ``credit`` at an edge returns one. A
credit sampled at edge *e* allows a pick in the cycle that starts at *e*, and
the operation then leaves the port at edge *e* + 4. Operations handled in the
partition take no credit.

The lane must return exactly one credit for every operation, and never more
credits than it has received operations. Its turnaround must be at most 2
cycles: the credit for an operation that leaves the port at edge *o* must be
sampled no later than edge *o* + 4. At that turnaround the 8 credits sustain
one operation per cycle.

Writebacks
----------

The lane returns exactly one writeback for every operation with ``op_rd``
not 0, with that thread and register. A writeback sampled with ``wb_valid``
high clears the busy bit of ``wb_rd`` for ``wb_thread``. Writebacks can come
in any order, at most one per cycle and lane, and are independent of credits.

JAL, JALR and BRANCH put the thread into redirect wait, and it is not picked
again until the lane returns its next PC. For each of them the lane returns
exactly one writeback with ``wb_pc_valid`` high and ``wb_pc`` the next PC,
taken or not. For JAL and JALR that same writeback carries ``wb_rd`` = rd and
clears its busy bit. For BRANCH, and for JAL or JALR with rd = x0,
``wb_rd`` is 0.

A writeback whose ``wb_rd`` is not 0 and not busy clears nothing and sets the
error flag WB_NOT_BUSY. The lane must not send a writeback with ``wb_rd`` = 0 and
``wb_pc_valid`` low, nor a next PC for a thread that is not in redirect wait.

Custom CSRs
===========

These CSR writes are handled in the partition. They are never sent east, take
no credit, read no register and are not counted as issued.

=========  ===============  ==================================================
Address    Name             Operation
=========  ===============  ==================================================
0x800+g    ``bar.arrive``   arrival at barrier group *g* (0 to 7), and the thread
                            continues
0x808      ``bar.wait``     wait for the release of the thread's arrival
0x809      exit             end the thread
=========  ===============  ==================================================

Any CSR instruction (CSRRW, CSRRS, CSRRC, CSRRWI, CSRRSI, CSRRCI) with one of
these addresses is the operation, whatever its rs1 or immediate, because the
group comes from the address and not from register data. rd must be x0. With
another rd the operation is still performed and rd is neither written nor
marked busy.

Threads
=======

===================  ==========================================================
State                Meaning
===================  ==========================================================
IDLE                 free slot, accepts a launch
RUN                  running, can be picked
FETCH_WAIT           waiting for the line of its next instruction
BAR_WAIT             blocked in ``bar.wait``
REDIRECT_WAIT        waiting for the next PC of a control transfer
EXITING              exit executed, waiting to become idle
===================  ==========================================================

A running thread is picked when its next instruction is present, the
registers that it uses are not busy, its lane is enabled, and a credit is free
or the operation is handled in the partition. The picker rotates its priority,
so a thread that stays ready is picked within 32 picks of its lane. Which ready
thread of a lane goes first is not part of the interface. The operations of one
thread leave the port in program order. A thread whose JAL, JALR, BRANCH, exit
or blocking ``bar.wait`` is picked in the cycle that starts at edge *e*, or
whose next line is missing at that pick, leaves RUN at edge *e* + 2.

A running thread whose instruction register is empty (after a launch or a
redirect, for example) gets its instruction read from the fetch buffer ahead
of any read-ahead of the picked thread, as
the specification, section Fetch-buffer read port, describes. The read is
issued at most 31 cycles after the cycle in which the thread enters RUN,
whatever the other threads of the lane do, and in that cycle itself when no
other thread of the lane waits for a refill. The thread's first operation can
then leave the port 7 edges after the read at the earliest. Which of several
waiting threads is served first is not part of the interface.

An exit is picked whatever the thread's busy registers, and the thread then
waits in EXITING until it has no busy register, no outstanding fetch and no
pending arrival, and becomes IDLE. Because a launch clears the slot's line
valid bits and release flag, a relaunched slot never runs the lines of an
earlier kernel or inherits an earlier release. A thread that exits with an
arrival pending in a group that never fires stays in EXITING until a mask
write removes it from the group or the core is reset.

Fetch
=====

A thread's lines come from the store over the crossbar, as the specification,
section Fetch round trip, describes. The round trip is counted from the edge
that loads the request into the partition's west port register (edge 0) to the
edge that writes the line into the fetch buffer, and is 5 to 9 cycles. The
bank rotation is at phase 0 in the first ``clk`` cycle after the core reset
ends at the top (the cycle that starts at edge 4 or 5 after ``rst_n`` rises)
and advances by one phase every cycle.

A demand fetch can also wait inside the partition before edge 0. The wait is
counted from the edge at which the thread's state first shows the missing line
to the edge that loads the request into the west port register. It is at
least 2, and exactly 2 when the bank has no request of the partition
outstanding and no other demand of the lane goes first. Prefetches are not
counted in the wait.

A partition may send a new request to a bank at the same edge at which it
writes that bank's previous line into the fetch buffer.

Fetch figures
-------------

Each partition keeps the worst round trip and the worst wait since reset or
the last clear in 8-bit registers that saturate at 255. You read them at ring
index 0x38 + *N*. You can cross-check them at the ports with a redirect. For a
redirect to a line that is not in the thread's buffer, with no other thread of
the lane ready, the time from the edge that samples the writeback with the
next PC to the edge at which the thread's next operation leaves the port is

   9 + wait + round trip

so at least 16. The testbench checks that every such time is at most 9 plus
the two maxima that it reads afterwards.

Barrier
=======

Masks
-----

Group *g* has a 128-bit mask. Its word *w* (ring index 4 *g* + *w*) holds the
threads of lane *w*, bit *i* for thread *i*. A write of word *w* goes to
staging word *w*, and the four staging words are shared by the eight groups.
A write of word 3 of group *g* then commits all four staging words to the
mask of *g* in one ``clk`` cycle.
Write all four words of a group, words 0 to 2 in any order and word 3 last,
because a staging word that you leave out holds whatever was last written to
it for any group. A core reset clears the staging words to 0. A read gives the
committed word. A group with an empty mask never fires.

Rules
-----

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Outcome
   * - arrival (thread, *g*), the thread is a member of *g* and has no arrival
       pending
     - arrival bit set, naming *g*
   * - every member of *g* has an arrival naming *g*
     - *g* fires: those arrivals clear and every member gets a release
   * - arrival from a thread that already has an arrival pending (whatever the
       group)
     - ignored, BAR_DUPLICATE, no release, and the first arrival's release
       still comes
   * - arrival from a thread that is not a member of *g* and has no arrival
       pending
     - ignored, BAR_NONMEMBER, and a release to that thread
   * - mask commit removes a thread whose arrival named *g*
     - arrival cleared, release to that thread
   * - mask commit leaves every remaining member arrived
     - *g* fires as if the last member had just arrived
   * - mask commit in the cycle in which *g* is found complete under the old
       mask
     - *g* fires with the old mask, and every thread with an arrival naming
       *g* gets one release, at a fire's latency, a removed member included

Several groups can fire in one cycle, because their arrivals are distinct. A
release reaches the thread's partition as a one-cycle pulse. If the thread is
in ``bar.wait`` it continues. Otherwise the release sets its release flag,
and its next ``bar.wait`` clears the flag and completes at once. A release
also ends the thread's pending arrival in the partition. Because the flag is
one bit, two releases before a wait count as one.

A program must execute ``bar.wait`` between two ``bar.arrive`` of one thread.
A second arrival before the release is a duplicate and is lost.

Register ring
=============

Protocol
--------

The host has one access outstanding. A request is one word for a read and two
for a write. The response is always two words, in consecutive ``ring_clk``
cycles, writes included. You can send the next request in the cycle after the
second response word.

==================  ============================================================
Word                Contents
==================  ============================================================
request word 0      [31] write, [30:10] 0, [9:0] register index
request word 1      write data, in any later cycle with ``ring_in_valid``
response word 0     [31] error, [30] write, [29:10] 0, [9:0] register index
response word 1     read data, 0 for a write or an error
==================  ============================================================

Each access crosses to ``clk``, where a read samples its register at one edge
and a write is applied at one edge. A write has taken effect, in the top and in
the partitions, by the time its first response word leaves the port. An access
to an index that is not in the map, or to any register while the core is in
reset, is answered with the error bit set and changes nothing.

Register map
------------

All registers are 32 bits. Unlisted bits read 0 and ignore writes.

================  ==================  ======  ===========  =======================
Index             Name                Access  Reset        Contents
================  ==================  ======  ===========  =======================
0x00 to 0x1F      ``GROUP_MASK``      RW      0            group *g* word *w* at
                                                           4 *g* + *w*. A write
                                                           stages, word 3 commits,
                                                           a read gives the mask
0x20              ``LANE_ENABLE``     RW      0x0000000F   [3:0] lane enables
0x21              ``ERROR``           W1C     0            [0] BAR_NONMEMBER,
                                                           [1] BAR_DUPLICATE,
                                                           [2] LAUNCH_BUSY,
                                                           [3] WB_NOT_BUSY,
                                                           [4] AXI_SLVERR
0x30 + *N*        ``ISSUE_COUNT``     RW      0            operations sent east by
                                                           lane *N*. A write
                                                           clears.
0x34 + *N*        ``STALL_COUNT``     RW      0            cycles in which lane *N*
                                                           was enabled, had a
                                                           thread in RUN and
                                                           picked none. A write
                                                           clears.
0x38 + *N*        ``FETCH_FIGURES``   RW      0            [7:0] worst round trip,
                                                           [15:8] worst wait of
                                                           lane *N*. A write
                                                           clears.
================  ==================  ======  ===========  =======================

Error flags are sticky and cleared by writing 1. A flag whose event comes in
the cycle of its clear stays set. The counters are 32 bits and wrap. An event
in the cycle in which its counter or figure is cleared may or may not be
counted.

A local operation counts as a pick. A ``LANE_ENABLE`` write applied at edge
*e* decides whether the lane's stalls are counted from the cycle that starts
at *e* + 1, and whether it picks from the cycle that starts at *e* + 2. A lane
that is disabled can therefore still pick in the cycle at *e* + 1, which is not
counted either way, and picks nothing from *e* + 2 on. A lane that is enabled
again at edge *e* picks nothing in the cycle at *e* + 1, which is counted when
a thread is in RUN, and picks from *e* + 2 on. When a thread could be picked
in every cycle around the write, the lane's last operation before a disable
leaves the port at *e* + 5, and its first after an enable at *e* + 6. A
counted cycle that starts at edge *c* is in the count from edge *c* + 3, so a
read that samples the register at edge *s* holds the counted cycles up to
*s* - 4, and a clearing write applied at edge *e* keeps those from *e* - 3 on.
Release 1.1.2, whose partitions are release 1.1.1's, counts the cycles in
which the lane is disabled as well.

Fixed latencies
===============

These latencies are those of the RTL, in ``clk`` cycles unless stated. A pick
at edge *e* is the pick made in the cycle that starts at edge *e*, and its
operation leaves the port at edge *e* + 4. The wait and the round trip are
those of the section Fetch.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Interval
     - Cycles
   * - credit sampled to the operation at the port (credit-starved lane)
     - 4
   * - writeback sampled to the earliest dependent operation at the port
     - 6
   * - writeback with the next PC sampled to the thread's next operation at
       the port
     - 9 (line in the buffer), 9 + wait + round trip (line not in the buffer)
   * - launch sampled to the thread's request in the partition's west port
       register (line not in the buffer)
     - 3 + wait (5 when nothing competes)
   * - launch sampled to the thread's first operation at the port (line not in
       the buffer)
     - 11 + wait + round trip, at least 18
   * - fetch-buffer write of a demanded line to the thread's next operation at
       the port
     - 8
   * - a thread's operation at the port to its next operation at the port, for
       the next instruction in program order using no busy register (into the
       next line only if the thread entered its line at the first word)
     - 4
   * - pick of ``bar.arrive`` to the arrival in the partition's west port
       register
     - 2
   * - arrival in the partition's west port register to the arrival recorded
       in the barrier unit
     - 2
   * - arrival recorded to the release in the top's release register, when it
       completes the group
     - 2
   * - arrival in the partition's west port register to the release in the
       top's release register, for a non-member
     - 2
   * - ring write of mask word 3 applied to the new mask and the releases of
       removed members in the top's release register
     - 2
   * - top's release register to the partition's release register
     - 1
   * - partition's release register to the earliest pick of a released thread
       that is in ``bar.wait``
     - 3
   * - last member's ``bar.arrive`` picked to the first operation of a
       released thread at the port
     - 14
   * - edge that samples a ring request's last word to the edge at which
       response word 0 leaves the port
     - 5 ``ring_clk`` cycles (``func``)

The latencies ending at the port assume that the lane is enabled, a credit is
free and no other thread of the lane is ready or waits for a refill of its
instruction register. With other threads ready, a thread's next operation can
come more than 4 cycles after its previous one. The lane then sends an
operation of another thread at every edge in between, unless that thread's
pick is handled in the partition. A thread that waits for a refill, even one
that is not ready, can also make the read-ahead of a running thread yield.
That thread's next operation then comes 5 + *w* cycles after its previous one,
*w* being its wait for the read port (at most 31), with or without operations
of other threads in between. Where a latency above ends with a refill (a
launch, a redirect, a demanded line), add *w* to it. After a ``bar.wait``
whose read-ahead yielded, the released thread is refilled after its release,
so the release register to its earliest pick takes 5 + *w* cycles instead of
3, and the last member's ``bar.arrive`` to its first operation 16 + *w*
instead of 14. A commit that leaves every remaining member arrived releases
the group two cycles after the new mask takes effect, as an arrival would. A
group that fires with its old mask in the cycle of its commit releases every
member, a removed one included, with the fire: 2 cycles after the last
arrival is recorded and 3 after the write of word 3 is applied.

At the ports the testbench checks the barrier by order. No member's operation
after its ``bar.wait`` may leave the port before every member's operation
before its ``bar.arrive`` has left it, and a released thread's next operation
must follow within the latencies above once credits are free.

Reset at the ports
==================

No port accepts a transfer while the logic behind it is in reset. After the
pin rises, each synchronizer takes four or five edges of its domain to
release, depending on where the pin rises.

===================================  ===========================================
Port                                 Accepts again (edges after the pin rises)
===================================  ===========================================
``axi_awready``, ``launch_ready``    rise at ``clk`` edge 5 or 6
``axi_wready``                       low until a burst's address has
                                     transferred
lane link (``credit``, ``wb_*``)     sampled from ``clk`` edge 6 or 7, before
                                     any operation can leave the port
ring (``ring_in_*``)                 words sampled from ``ring_clk`` edge 6 are
                                     taken, words before edge 5 are ignored,
                                     and a word at edge 5 may go either way
===================================  ===========================================

During a core reset ``op_valid`` and ``axi_bvalid`` are low. After
``ring_rst_n`` falls, words of a response in flight can leave at the first two
``ring_clk`` edges, and every word that leaves is the response's own, error
bit and read data included. ``ring_out_valid`` is low from the third edge
until the ring leaves reset. The lane has no operation outstanding after a
core reset and must not return credits or writebacks for operations sent
before it.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - two partitions fetch the same line
     - one bank read, returned to both in the same cycle when the second
       partition's return port is free, otherwise later (see below)
   * - a partition's own phase and a read of a line that it waits for at
       another bank, in one cycle
     - the own phase takes the return port, and the other slot waits
   * - reads of two lines that one partition waits for, at two banks in one
       cycle
     - the partition takes the line of the lower-numbered bank, and the other
       slot waits
   * - slot filled at the edge at which its bank reads the same line for
       another partition
     - not returned with that read
   * - a slot that waits for any of these reasons
     - served by a later read of its line or in its own phase, within the
       9-cycle round trip
   * - new request to a bank at the edge that writes the bank's previous line
       into the fetch buffer
     - accepted
   * - AXI write to a line that is being fetched
     - the fetch returns the store's line at the bank read, old or new and
       whole, whichever the rotation orders first, and a thread never receives
       the old line after the new one
   * - AXI write to a line in a running thread's fetch buffer
     - the buffer keeps the old line until the thread refetches it
   * - arrival in the cycle in which its group fires
     - the arrival is counted after the fire, for the next round
   * - release and ``bar.wait`` of that thread in one cycle
     - the wait completes and the release is never lost
   * - mask commit and arrival in one cycle
     - the arrival is judged against the new mask
   * - mask commit and a fire of that group in one cycle
     - the fire uses the old mask, and every thread with an arrival naming the
       group gets exactly one release
   * - launch of a slot that is not idle
     - ignored, LAUNCH_BUSY
   * - launch in the cycle in which the slot's exit completes
     - the launch is taken or flagged LAUNCH_BUSY, in free order
   * - writeback for a register that is not busy
     - ignored, WB_NOT_BUSY
   * - duplicate arrival, also when it names a group that does not hold the
       thread
     - ignored, BAR_DUPLICATE, no release
   * - arrival by a non-member
     - ignored, BAR_NONMEMBER, release to the thread
   * - ring access while the core is in reset
     - error response, no effect
   * - ring access in flight when the core reset starts or ends
     - a normal response if the core handled it out of reset, else an error
       response
   * - ring access in flight when the ring reset starts
     - only the response words that leave at the first two ``ring_clk`` edges
       after the pin falls, none or some, and a write is applied whole or not
       at all
   * - clear of a counter, figure or error flag in the cycle of its event
     - counters and figures may or may not count it, but a flag stays set
   * - credit and pick in one cycle
     - the credit can be spent in that pick
