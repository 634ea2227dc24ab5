==========================
Hailar-SCHED specification
==========================

Hailar-SCHED is the front end of one throughput lane array. It holds 128
RV32IM microthreads, 32 for each of the four execution lanes that sit east of
it, picks one ready thread per lane in every cycle, decodes its instruction and
sends the decoded operation to the lane over a credit link. A 16 KB kernel
instruction store on the west side feeds the four lanes through a 4x4 line
crossbar. A barrier unit synchronizes groups of threads, and a register ring
gives a host access to configuration and status.

The block is built on ASAP7 with the 7.5-track R, L and SL libraries and closes
at 850 MHz at the SS corner (0.63 V, 100 C), with hold also checked at FF. The
targets are those of the statement of work, section Targets. The ports,
registers and protocols are specified in the Hailar-SCHED interface
specification, and chip integration is described in the integration notes.

Structure
=========

The design has two hardened levels.

=============  ================  =============================  ====================
Level          Module            Instances                      Size
=============  ================  =============================  ====================
partition      ``sched_lane``    ``u_lane0`` (north) to         about 18,000 cells,
                                 ``u_lane3`` (south)            2 macros each
top            ``hailar_sched``  one                            about 15,000 cells
                                                                of its own, 8 macros
=============  ================  =============================  ====================

The sizes are those of the synthesized netlists at ``THREADS = 32``: 18,017
cells in the partition and 15,103 in the top's own logic. The plan gave
27,000 and 16,000 cells as estimates. At ``THREADS = 32``, the largest value
that the parameter accepts, the partition synthesizes to two thirds of its
estimate. It is neither padded nor cut in function to meet the estimate. The
four partitions and the top give about 87,000 synthesized cells and 16
macros. The placed count, with taps, fill and buffers, is given in the
README with the run that measured it. The partition is
hardened once and placed four times. Its parameter ``THREADS`` (microthreads
per lane) accepts 24 to 32 and is set once, to 32, in the package
``hailar_pkg``. No instance overrides it.

Partition
---------

A partition is the front end of one lane.

==============  ==============================================================
Unit            Contents
==============  ==============================================================
thread table    PC and state of each of the 32 threads, launch and exit
fetch buffer    two 128-bit lines per thread in two ``fakeregfile_64x64``
                macros (bits 63:0 and 127:64) at address {thread, line slot},
                with line tags and valid bits in flops
fetch control   next-line prefetch, refetch after a redirect, at most one
                outstanding request per bank
scoreboard      one busy bit per thread and register, set at pick for the
                destination and cleared by the writeback
ready picker    rotating-priority select among the registered ready bits
decoder         RV32IM decode, barrier CSR writes and thread exit
lane link       credit counter and the east port registers
==============  ==============================================================

Each thread keeps its next instruction word, read ahead from the fetch buffer,
in a register with a present bit. A thread is ready when it is running, its
next instruction is present, no register that the instruction reads or writes
is busy, the lane is enabled, and either a credit is free or the instruction is
handled in the partition. The grant clears the present bit, and the ready
register's input is masked by the grant in the same cycle, so a thread is
never picked again before its following instruction has been read.

The operations ``bar.arrive``, ``bar.wait`` and thread exit are custom CSR
writes. They are handled in the partition, take no credit and never reach the
east port. Branches, JAL and JALR are resolved by the lane. The thread waits in
redirect wait until the lane's writeback returns its next PC.

Top
---

===============  =============================================================
Unit             Contents
===============  =============================================================
kernel store     1,024 lines of 128 bits (16 KB) in four banks interleaved on
                 line address bits 1:0, each bank two ``fakeram_256x64`` on
                 one address
crossbar         one pending slot per partition and bank, a five-phase bank
                 rotation, coalescing of reads of one line, a return register
                 per partition
AXI write port   kernel load, whole 128-bit lines
barrier unit     eight 128-bit group masks, arrivals and releases
register ring    ring node on ``ring_clk`` and its handshake into ``clk``
===============  =============================================================

Operation
=========

Issue pipeline
--------------

Every operation passes four stages from pick to the east port.

=====  ======================================================================
Stage  Work
=====  ======================================================================
P      ready bits registered, rotating-priority select, grant and
       scoreboard update registered at the end of the cycle
I      instruction word of the granted thread selected, fetch-buffer read of
       its following instruction issued
D      RV32IM decode
O      decoded operation registered at the east port
=====  ======================================================================

The time from pick to the operation at the east port is therefore exactly four
cycles, against the specification's limit of five. The credit input is
registered at the port and feeds the credit check directly: a credit sampled
at edge *e* allows a pick in the cycle that starts at *e*, and the operation
leaves the port at edge *e* + 4.

The pick loop (select among 32 registered ready bits, then the scoreboard
update for the chosen destination) closes in one cycle. It is the partition's
critical path and the main user of SL cells.

One thread is picked at most once every four cycles. Its following
instruction is read from the fetch buffer in its I cycle, written into its
instruction register at the end of the D cycle and registered as ready at the
end of the O cycle, so a lane needs four ready threads to pick in every cycle.
A thread that runs alone on its lane is picked exactly every four cycles
while its instructions follow in program order, use no busy register and find
a credit free. This holds across a line boundary too, because the next line
is prefetched when the thread enters a line and is in the buffer in time if
the thread entered at the line's first word. When other threads of the lane
are ready as well, a thread can be picked later than four cycles after its
previous pick while the lane picks another thread in every cycle in between.
It can also be picked 5 + *w* cycles after its previous pick, with idle
cycles in between, when its read-ahead yields to another thread's refill
(next section).

Fetch-buffer read port
----------------------

The fetch buffer has one read port, and two kinds of read share it. A
*read-ahead* is issued in a thread's I cycle for its following instruction,
when that instruction's line is in the buffer. A *refill* loads the
instruction register of a running thread whose register is empty. Threads
need a refill after a launch, after redirect wait, and after a read-ahead that
missed its line or yielded, which for ``bar.wait`` means after the release. A
thread
is a refill candidate in every cycle in which it is in RUN, its instruction
register is empty, it is not in I and its register is not being loaded. A
candidate stays one until it is served, because nothing else takes a thread
out of RUN.

The port serves a refill in every cycle that has a candidate, and the picked
thread's read-ahead only in a cycle without one. The read-ahead that yields is
not retried. Its thread has already advanced its PC in I, so it becomes a
refill candidate in the next cycle and waits in turn. A thread in ``bar.wait``
becomes one only when its release has taken it back to RUN. Candidates are served
one per cycle in rotating order, starting after the thread served last, so a
candidate has at most ``THREADS`` - 1 = 31 services ahead of it.

The wait *w* of a thread is counted from the first cycle in which it is a
refill candidate to the cycle in which its read is issued. Whatever the other
threads of the lane do, *w* is at most 31, and it is 0 when the thread is the
only candidate. A thread enters RUN one edge after its line is written into
the fetch buffer, or one edge after it enters FETCH_WAIT when its line is
there already. If its instruction register is empty, it is a candidate from
the cycle that starts at that edge.

====================  ========================================================
Edge                  Event
====================  ========================================================
*r*                   the thread enters RUN with its register empty
*r* + *w*             its refill read is issued (*w* at most 31)
*r* + *w* + 2         its instruction register is written
*r* + *w* + 3         its ready bit is registered, earliest pick
*r* + *w* + 7         earliest operation at the east port
====================  ========================================================

With eight ready threads a lane still picks in every cycle that has a credit.
A thread whose read-ahead yielded is ready again 5 + *w* cycles after its
pick. While the lane picks in every cycle, each cycle serves one waiting
thread and makes at most one read-ahead yield, so the number of waiting
threads does not grow, and each cycle without a pick takes one away. With *N*
threads in straight code, at most *N* - 4 therefore wait at once, so *w* is
at most *N* - 5, and each thread is ready again within *N* cycles of its pick.
Eight threads thus keep the lane picking in every cycle, with *w* at most 3.
The sign-off bench run of the ECO's partition configuration gave 3.991
operations per cycle over the four lanes with this port (against at least
3.5), and the release 1.0 run 3.987.

Release 1.0 served the read-ahead first and a refill only in a cycle without
one. Four threads that run straight code ask for a read-ahead in every cycle,
so a fifth thread of their lane could wait for its first read without bound.
Release 1.1 changes the port's priority as an ECO, and nothing else.

Credits and throughput
----------------------

The lane starts with 8 credits. A credit spent in a pick returns after the
credit loop: four cycles to the port, one edge at which the lane captures the
operation, the lane's turnaround, and one edge at which the partition samples
the returned credit. That is 6 cycles plus the turnaround, so 8 credits
sustain one operation per cycle for a turnaround of up to 2 cycles. The
testbench's lane model uses a turnaround of 1. With eight ready threads on
every lane the array must sustain at least 3.5 operations per cycle.

Fetch round trip
----------------

A thread's lines come from the kernel store through the crossbar. The fetch
latency that the specification limits is the crossbar round trip, counted from
the edge that loads the request into the partition's west port register to the
edge that writes the line into the fetch buffer.

====  ========================================================================
Edge  Event
====  ========================================================================
0     the request is loaded into the partition's west port register
1     the top captures it in the partition's pending slot for that bank
2     the bank is allocated and the macros capture the address (earliest)
3     the line is selected for the partition and registered in its return
      register at the strip
4     the partition captures the line at its west port
5     the line is written into the fetch buffer
====  ========================================================================

The four banks are allocated together by a five-phase rotation. In cycle *t*
bank *b* serves requester (*t* + *b*) mod 5, where requesters 0 to 3 are the
partitions and requester 4 is the AXI write port. The four banks therefore
serve four different requesters in every cycle, and a pending slot waits at
most four cycles for its phase. The round trip is 5 cycles when the slot's
phase comes at once and 9 in the worst case, which equals the limit. A phase
whose owner has nothing pending is left idle. It is never given to another
requester, because the nine-cycle bound has been shown only for the fixed
rotation.

A bank read is also returned to other partitions whose slot at that bank
holds the same line, so one read can serve several partitions. Each partition
has one return port and one fetch-buffer write port, so its port is allocated
once per cycle. A phase owner with a pending slot at its bank takes its own
port first. Coalesced returns are then granted in bank order from bank 0, each
only if the partition's port is still free, and each grant takes the port. A
partition that waits for lines being read at two banks in one cycle therefore
receives the line of the lower-numbered bank, and no partition ever receives
two lines in one cycle. A slot that is filled at the edge at which its bank
reads the same line for another partition is not coalesced with that read,
because the read was chosen from the slots of the cycle before. A slot that is
passed over in any of these cases is served by a later read of its line or in
its own phase, still within 9 cycles.

A partition keeps at most one request outstanding per bank, and may send the
next request to a bank at the edge at which it writes that bank's previous
line into the fetch buffer. A thread's demand can therefore wait inside its
partition before edge 0. This wait is a separate figure, counted from the edge
at which the thread's state shows the missing line to edge 0. It is at least 2
cycles, because fetch control arbitrates among registered demands. It has no
limit of its own, and the testbench reports it beside the round trip.

An AXI write and a fetch never use a bank in the same cycle. A fetched line is
the store's value at the bank read, so a fetch of a line that is being
rewritten returns the old or the new line, whole, whichever the rotation
orders first.

There is no register between a macro's output and the return register. The
path from bank 0's upper macro to the return register of ``u_lane3`` (about
320 um) is the longest route of the top, and is budgeted under Timing budgets.

Barrier
-------

The barrier unit follows the dynamic barrier of the MDBM/FMM paper, section
3.2, with arrive and wait as separate operations. It keeps eight group masks
over all 128 threads, written over the register ring, and for every thread an
arrival bit with the 3-bit group number that the arrival named. The group
comes from the CSR address (``0x800`` + *g*), so every CSR write form works
without register data.

A group with a non-empty mask fires when every member has an arrival naming
it. Only those arrivals are then cleared, and a release goes to every member.
Because an arrival names one group, one arrival never completes two
overlapping groups, which is where this unit departs from the single request
register of the paper. A thread that executes ``bar.wait`` blocks until its
release. A release that reaches the thread before its wait is kept in a
per-thread flag, so the wait then completes at once.

An arrival from a thread that is not a member of the named group is ignored,
flagged and answered with a release to that thread, so the thread is never left
waiting. An arrival from a thread that already has one pending is a duplicate.
It is ignored and flagged, and the first arrival's release still comes. An
arrival that is both a duplicate and from a non-member counts as a duplicate,
so it gets no release. A mask is written as four ring words into one staging
register, which the eight groups share, and takes effect as a whole, in one
``clk`` cycle, with the last word. A thread that the new mask removes from the
group, and whose arrival named the group, has its arrival cleared and receives
a release. A group that is complete in the cycle in which its new mask is
committed fires with the old mask (section Mask commit and fire). The exact
rules and the cycle timing are in the interface specification, sections
Barrier and Fixed latencies.

Mask commit and fire
--------------------

A group is found complete one cycle before it fires. When that is the cycle
in which a commit of its mask is registered, the group fires with the old
mask. The commit then clears none of the group's arrivals, and the fire
clears them all in the next cycle, so every thread with an arrival naming
the group, a member that the commit removes included, gets one release at a
fire's latency. An arrival accepted in the commit's cycle is judged against
the new mask and counts for the next round. A kept-arrival flag per thread
(128 flops) marks such an arrival for one cycle, so that the fire leaves it
in place. Completeness counts only the arrivals that survive the cycle's
clear, so a new mask whose every member arrived in the commit's cycle fires
at the normal latency as well. This logic is ``eco/commit_fire_rtl.patch``,
which make applies to a copy of each release's sources, and the testbench's
phase for it is in ``eco/commit_ring_bench.patch``.

Thread life
-----------

A launch of an idle slot sets its PC, clears its line valid bits, its release
flag and its busy bits, and starts it. An exit waits until the thread has no
busy register, no outstanding fetch and no pending arrival, and then makes the
slot idle. No fetch or release can reach the slot after that, and the next
launch starts from cleared state, so a relaunched slot never runs an old
kernel's lines or inherits an old release.

Register ring
-------------

The ring node runs on ``ring_clk``, which is asynchronous to ``clk``. Each
access crosses to ``clk`` with a request and acknowledge handshake through
two-flop synchronizers, and the crossing data is held stable while the request
is pending. The host has one access outstanding and sends the next request
only after the response, which every access gets, writes included.

Stall count
-----------

Each partition sends the top one stall pulse (``stat_stall``) for every cycle
in which at least one of its threads is in RUN and its picker grants none. A
local operation is a grant. The top registers the pulse at the strip and adds
it to ``STALL_COUNT``. From release 1.4.1 the pulse is also gated with the
partition's enable register (``enable_q``, the register of ``cfg_enable``), so
a disabled lane counts no stalls. The same register masks the picker's ready
bits, which are registered, so a cycle's pick follows the enable of the cycle
before while its count follows the enable of the cycle itself. The cycles
around an enable change follow from that and are given in the interface
specification, section Register map. The gate is one AND gate ahead of the
``stat_stall`` register, and no register is added. Release 1.1.2, whose
partitions are release 1.1.1's, counts the cycles in which the lane is
disabled as well.

Clocks and modes
================

============  ============  ===================  ==============================
Clock         Port          Period               Domain
============  ============  ===================  ==============================
``clk``       ``clk``       1.176 ns (func),     all logic except the ring node
                            1.052 ns (func,
                            950 MHz grade),
                            10 ns (shift)
``ring_clk``  ``ring_clk``  10 ns in both modes  ring node, asynchronous to
                                                 ``clk``
============  ============  ===================  ==============================

=========  ==================================================================
Mode       Timing
=========  ==================================================================
``func``   normal operation, ``scan_en`` held at 0 by case analysis
``shift``  scan shift at 100 MHz on both clocks, ``scan_en`` held at 1
=========  ==================================================================

The 950 MHz grade (release 1.3) runs ``clk`` at 1.052 ns in ``func`` and
keeps everything else of this section. The bounds of one and two ``clk``
periods on the crossings and resets become 1,052 ps and 2,104 ps, and every
port budget of the statement of work stays in nanoseconds, since the lanes'
own timing does not change with the grade.

The constraints declare no clock groups. Every crossing between ``clk`` and
``ring_clk`` is a two-flop synchronizer behind the ``sync_2ff`` wrapper, a
reset, or a data bus that the handshake holds stable, and each has a maximum
delay with no hold check. The synchronizer inputs and the resets are bounded
to one ``clk`` period. The ring request's fields (write flag, index and data)
and the response (error and data) are bounded to two ``clk`` periods, because
the handshake holds them for longer than that, so they settle before the
synchronized request or acknowledge is seen.

Each level has one clock tree per clock, built after the scan flops are
placed. Registers on port paths are placed near the mean clock arrival.
Per-thread register groups are clocked through the ``clock_gate`` wrapper. Its
test enable is tied to ``scan_en``, and it holds the gate open while its
domain's reset is asserted, because the registers behind it reset
synchronously.

Resets
======

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and asserted
asynchronously at the pins. Each passes through a ``reset_sync`` of its own
domain: two flops with asynchronous reset, then two plain flops, so that both
assertion and release reach the logic synchronously. The ring reset has a
second ``reset_sync`` in ``clk`` for the ``clk`` side of the ring handshake,
which takes the ring node's synchronized reset (section Ring reset alone).
Every other register uses the synchronized reset synchronously, because the
ASAP7 scan flops have no asynchronous reset. The top passes the synchronized
core reset to the partitions, which register it once more.

Core reset alone
----------------

``rst_n`` resets all ``clk`` logic except the ``clk`` side of the ring
handshake. Every thread becomes idle, the scoreboard, fetch state, crossbar
slots, AXI port, barrier arrivals, release flags, group masks, mask staging
words (cleared to 0), lane enables, error flags, counters and fetch figures
take their reset values, and every lane's credit count returns to 8. The
kernel store and fetch-buffer contents are kept, but every line valid bit is
cleared, so no old line is used. An AXI burst in progress is dropped without a
response. While the core is in reset, ``axi_awready``, ``axi_wready`` and
``launch_ready`` are low, no operation leaves the east port, and credits and
writebacks are ignored. The ring keeps working, and an access that reaches a
core register during the reset completes with an error response and changes
nothing.

Ring reset alone
----------------

``ring_rst_n`` resets the ring node and the ``clk`` side of its handshake. The
node enters reset at the third ``ring_clk`` edge after the pin falls, so
words of a response in flight can still leave at the first two, and the rest
of the response is dropped. The ``clk`` side's synchronizer takes the node's
synchronized reset (``ring_rst_n_ring``), not the pin. The node samples the
response for the last time at the second ``ring_clk`` edge after the pin
falls, and the ``clk`` side clears it no sooner than two ``clk`` periods
after that edge, so every word that leaves is correct. The crossing of that
reset into ``clk`` is bounded by the constraints' one-period maximum delay
from ``ring_clk`` to ``clk``. This order is ``eco/ring_reset_rtl.patch``,
which make applies with the barrier's patch. A write in flight is either
applied whole or not at all, and you must read the register back to learn
which. The core keeps running, and its registers (masks, enables,
counters) keep their values. While the node is in reset, words on
``ring_in`` are ignored and ``ring_out_valid`` is low.

Minimum lengths
---------------

=================  ============================================================
Reset              Minimum time low at the pin
=================  ============================================================
``rst_n``          the longer of 8 ``clk`` cycles and 3 ``ring_clk`` periods
``ring_rst_n``     4 ``ring_clk`` periods
=================  ============================================================

In ``func`` the core reset's minimum is 30 ns and the ring reset's 40 ns, and
the testbench holds either reset for 40 ns. In ``shift`` the ring reset's is
40 ns as well. The minima are derived as follows.

The core reset reaches every register within four ``clk`` edges of the pin
falling: two edges through the retiming flops, one through the partition's
reset register, and the edge at which the registers take their reset values
(the clock gates open in the same cycle). Release takes the same path, so the
internal reset lasts at least as long as the pin is low. The longest loop that
the core reset must empty is the 8-cycle credit loop with a 2-cycle lane
turnaround. With the pin low for 8 cycles, every credit and writeback that the
lane returns for an operation sent before the reset arrives while the
partition is still in reset and is discarded. The 3 ``ring_clk`` periods let
a ring access that is in flight when the reset starts finish its crossing
during the reset, so that it ends with an error response rather than in the
cycles in which the core leaves reset.

The ring node enters reset at most three ``ring_clk`` edges after the pin
falls (two retiming flops and the edge that applies it), and a pin falling
just after an edge costs a fourth period. Both sides of the handshake are
then in reset together. The ``clk`` side needs six edges: two retiming flops,
the applying edge, the two-flop request synchronizer and the acknowledge
register. Its synchronizer takes the node's synchronized reset, which falls
at the second ``ring_clk`` edge after the pin and rises four or five edges
after the pin, so it is low for at least the pin's time and one ``ring_clk``
period. The ``clk`` side's reset then lasts at least that long and two
``clk`` periods more, 70 ns in ``shift`` for a 40 ns pin, and the 4
``ring_clk`` periods suffice in both modes.

After release, the synchronizer adds four or five edges of its domain,
depending on where the pin rises. The partitions leave reset one ``clk`` edge
after the top. The exact edges at which the ports start to accept transfers
are given in the interface specification, section Reset at the ports.

Scan
====

Scan flops replace every flop. Chains are stitched by location, each clock
domain on chains of its own, and no chain ends on a synchronizer's first
stage. No chain is longer than 2,000 flops. ``scan_en`` selects shift.

In the 950 MHz grade each partition chain starts with the clock leaf of the
flop nearest its ``scan_in`` pin and ends with the leaf of the flop nearest
its ``scan_out`` pin, that flop first and last, because the top's wires to
its north scan ports leave the partition a short part of those paths
(section Port budgets of the 950 MHz grade).

=========  ================  ======================  ========================
Level      Domain            Chains                  Flops per chain
                                                     (estimate)
=========  ================  ======================  ========================
partition  ``clk``           4                       about 1,000
top        ``clk``           4                       about 1,000
top        ``ring_clk``      1                       about 100
=========  ================  ======================  ========================

The partition's estimate counts the instruction registers (32 x 32 bits),
the scoreboard (32 x 31), the line tags and valid bits (32 x 22), the PCs and
states (32 x 15) and the pipeline and port registers, about 3,900 flops. The
top's counts the group masks and their staging words, the arrivals, the
return and slot registers, the counters and the AXI port, about 4,000. Both
estimates are redone from the first synthesis. All 21 chains come out at the
top's north edge.

Floorplan
=========

Data enters on the west edge and leaves on the east. The store and crossbar
form a west strip, and the four partitions stack north (``u_lane0``) to south
(``u_lane3``) beside it.

Partition
---------

A partition is a 1.5:1 rectangle, wider than tall, at 52% starting
utilization (cells and macros of the synthesized netlist over the core area).
The first estimate uses about 3,800 um\ :sup:`2` of cells (27,000 cells) and
the two 8.36 x 28 um fetch-buffer macros (468 um\ :sup:`2`).

.. math::

   A = \frac{3800 + 468}{0.52} = 8208\ \mu m^2, \qquad
   h = \sqrt{A / 1.5} = 74\ \mu m, \qquad w = 1.5\,h = 111\ \mu m

The first estimate is therefore 111 x 74 um (51.96%). The first synthesis
gave 18,017 cells in 2,909 um\ :sup:`2` beside the 468 um\ :sup:`2` of macros,
so the outline was redone from it and fixed at RTL freeze:

.. math::

   A = \frac{2909 + 468}{0.52} = 6494\ \mu m^2, \qquad
   \text{core } 99.36 \times 65.34\ \mu m, \qquad
   \text{die } 101.52 \times 67.50\ \mu m \ (1.504:1)

The core is snapped to whole rows and sites, which gives 52.0%. Release 1.2
keeps this outline and the released pin places (``flow/sched_lane/pins_released.tsv``)
for the release 1.1 netlist, whose 16 more cells give 52.0% as well. The two
fetch-buffer macros stand one above the other 16.2 um inside the west edge of
the core, with equal channels of 3.1 um above, between and below them and a
1.08 um halo. They are mirrored so that their pins (all on one edge, on M4)
face east toward the core. The rows of the west strip are removed, so the
strip is a wiring channel through which the west pins reach the logic. The
thread table, picker and scoreboard sit in the middle, and the decoder and
lane link at the east edge.

Top
---

The eight store macros (16.72 x 42 um) stand in one column at the west edge,
bank 0 at the north and each bank's two macros one above the other. They are
mirrored so that their pins face east toward the crossbar. The column sets the
die height:

.. math::

   H = 8 \times 42 + 7 \times 2 + 2 \times 2 = 354\ \mu m

with 2 um between neighbouring macros and a 2 um halo at each end. The
partition stack is 4 x 74 + 3 x 12 = 332 um with 12 um channels (the limit),
so it fits beside the column with 11 um to spare at each end.

The crossbar, the return registers, the barrier unit and the ring node sit in
a strip between the macro column and the partitions. The strip's width is set
by the vertical buses (four 128-bit bank outputs and the 128-bit write data,
about 640 wires) on M5 and M7, with half their tracks usable: 640 / 18.2
tracks per um gives 36 um. The die width is then 2 + 16.72 + 2 + 36 + 111 + 2,
about 170 um, for a first estimate of 170 x 354 um. The width is redone from
the first synthesis and the first global route.

Each partition's west pins face the strip, and its east pins are at the die's
east edge beside its lane's ports.

================  ==========  ==================================================
Pins              Edge        Layer
================  ==========  ==================================================
top west          west        M6, over the macro column (279 pins)
top east          east        M4, each lane's 98 pins beside its partition
top scan          north       M5 (43 pins)
partition west    west        M4 (225 pins, with ``clk`` and ``rst_n``)
partition east    east        M4 (98 pins)
partition scan    north       M5 (9 pins)
================  ==========  ==================================================

The top's west ports use M6 because M2 and M4 are blocked over the macros and
M5 and M7 are vertical.

Routing and cells
-----------------

Signals use M1 to M5 in the partitions and M1 to M7 at the top. M6 in the
partitions carries supply straps only, and M8 and M9 carry the top's power
mesh. At most 25% of the cells of each level are SL (SLVT) cells. L cells are
unrestricted.

Memory substitution
-------------------

The memory release withdraws the 256x128 SRAM. Each bank is rebuilt from two
``fakeram_256x64`` side by side on the same address, the upper macro holding
bits 127:64 and the lower bits 63:0, behind the ``store_bank`` wrapper. Line
width, fetch latency and bank throughput are unchanged. The build makes a
run-time copy of the platform's views without ``fakeram_256x128``, so nothing
can instantiate the withdrawn shape.

Timing budgets
==============

Macro to return register
------------------------

The path from bank 0's upper macro to the return register of ``u_lane3`` has
no register in between.

=========================================  ========
Item                                       ps
=========================================  ========
macro clock to output, with derates        252
wire, about 320 um, buffered               270
4:1 bank select                            75
return register setup                      60
setup uncertainty                          35
clock OCV                                  15
total                                      707
period                                     1,176
margin                                     469
=========================================  ========

The macro figures are estimates, because the macros have only typical-corner
abstract views.

Port budgets
------------

The top's ports have the budgets of the statement of work, relative to
``clk`` in ``func``: west inputs and outputs 600 ps, east outputs 470 ps, east
inputs (credit and writeback) 530 ps, and ring ports 5 ns relative to
``ring_clk``. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with
10 fF. Every top output comes from a register and every top input goes straight
to a register behind one port buffer, except ``axi_bready``, which feeds the
next state of the B channel registers (541 ps remain after the input delay and
uncertainty).

The partition's budgets follow from the top. Every west port is registered
inside the partition and again at the top's strip, so the path between the two
registers is split about in half: 600 ps of the 1,176 ps period for the top's
side (its register, its wire and buffer, and the clock skew between the two
trees) and the rest for the partition's. The east ports pass through the top
behind one port buffer, so the partition takes the top's own east budgets.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Partition ports
     - Mode
     - Input delay
     - Output delay
   * - west inputs (``fetch_rsp_*``, ``bar_release``, ``launch_*``, ``cfg_*``,
       ``stat_clear``)
     - ``func``
     - 600 ps
     -
   * - west outputs (``fetch_req_*``, ``bar_arrive_*``, ``stat_*``)
     - ``func``
     -
     - 600 ps
   * - ``rst_n``
     - ``func``
     - 600 ps
     -
   * - east outputs ``op_*``
     - ``func``
     -
     - 470 ps
   * - east inputs ``credit``, ``wb_*``
     - ``func``
     - 530 ps
     -
   * - ``scan_in``, ``scan_en``
     - ``shift``
     - 600 ps
     -

The minimum delays are 0, and the budgets count from the mean clock arrival
at the level's registers, not from the clock pin, so the insertion delay is
not charged to a port path. After 35 ps of uncertainty the partition keeps
541 ps for its own part of a west path, 671 ps for an east output and 611 ps
for an east input. The integration notes give each budget against the clock
at the pins. The top's port buffer and the few micrometres of
wire between a partition's east pins and the die edge (about 30 ps) are not in
the partition's budget, so the partition must close its east ports with at
least that much slack, and the top's flat timing checks the whole path.
``scan_en`` is held constant in ``func`` by case analysis.

Port budgets of the 950 MHz grade
---------------------------------

At 1,052 ps the top's ports keep the budgets above, and the partition's
budgets are derived from the top's flat timing of the routed grade, in which
both levels are timed together with their parasitics (``make
pin-budgets-950``). For each partition pin that timing gives the top's share
of the cycle, counted from the mean clock arrival at the partition's own
registers: the latest arrival at SS and the earliest at FF for an input, and
for an output the output delay that asks the same required time at the pin
as the top's paths do. Each share below is the worst of the four partitions,
on the final layouts of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Partition ports
     - Top's share at SS
     - ``-max``
     - Margin
     - Top's share at FF
     - ``-min``
     - Margin
   * - west inputs (``fetch_rsp_*``, ``bar_release``, ``launch_*``,
       ``cfg_enable``, ``stat_clear``)
     - 472 ps
     - 600 ps
     - 128 ps
     - 22 ps
     - 0
     - 22 ps
   * - west outputs (``fetch_req_*``, ``bar_arrive_*``, ``stat_*``)
     - 525 ps
     - 600 ps
     - 75 ps
     - -1 ps
     - -30 ps
     - 29 ps
   * - east inputs ``credit``, ``wb_*``
     - 618 ps
     - 630 ps
     - 13 ps
     - -6 ps
     - -10 ps
     - 4 ps
   * - east outputs ``op_*``
     - 557 ps
     - 570 ps
     - 13 ps
     - 15 ps
     - 0
     - 15 ps
   * - ``rst_n``
     - 733 ps
     - 600 ps
     - -133 ps
     - 174 ps
     - 0
     - 174 ps
   * - ``scan_in``
     - 854 ps
     - 830 ps
     - -24 ps
     - 26 ps
     - 20 ps
     - 6 ps
   * - ``scan_out``
     - 846 ps
     - 830 ps
     - -16 ps
     - 39 ps
     - 0
     - 39 ps

The west budgets of the 850 MHz releases cover the top's share. The east
ports take about 90 ps more than the top's own east budgets, because the top
adds its port buffer and wire, and counts its budgets from its own reference
register, 25 to 40 ps off the partition's mean. Their budgets are therefore
630 ps in and 570 ps out. A first derivation also found that the east inputs
can arrive 10 ps before the partition's mean at FF and that the top's west
capture registers need the outputs held 25 ps past it, so those minimum
delays are -10 ps and -30 ps.

The scan ports get their budgets from the top's wires between its north
scan ports and the far partitions, which take 230 to 250 ps of the cycle at
SS and bring each scan input at least 20 ps after the partition's mean at
FF. The partition's chains start and end beside their scan ports, so that
its own part of those paths stays short.

Three groups miss their budgets in this separate count by 16 to 133 ps:
``rst_n``, which reaches the partitions through the core reset's buffer tree,
and the scan ports. Each level's own timing counts an input budget from its
reference register's late clock arrival and an output budget from its early
one, about 21 ps from the mean at SS, and the top's share of an input gets no
credit for the common clock path, which gives back about 13 ps. The flat
timing, which times the whole path once, passes all three by 18 ps or more, so
for these groups you should take the flat timing as the check and the
budgets as the split. Tightening them to the shares would leave the
partition no room at all on these paths in its own timing.

Hold margin
-----------

The layout repairs hold to 8 ps above the 8 ps hold uncertainty, after the
clock tree and again on the routed database with extracted parasitics. The
margin covers the largest difference measured between the layout's own
timing and the sign-off and flat timing of the same layouts, 7.2 ps on the
partition's register paths. Boundary paths differed by less (5.5 ps at most),
so they get the same margin and no more. The figures are in the run record
on hold by path class.

Release 1.2 repairs hold once, on the routed database with extracted
parasitics, to the same 8 ps, and leaves the repairs after the clock tree and
at global route to setup. Those earlier repairs worked on estimates that
asked 20 to 40 ps more than the extracted timing on input-port and macro-pin
paths, where most hold buffers sit. The delay cells ``HB1xp67`` to
``HB4xp67`` may serve that repair alone. A recovery stage after it removes
every hold buffer whose removal keeps 8 ps (3 ps more on the old wires) at
both corners, and swaps LVT and SLVT cells to RVT by setup slack, keeping
20 ps of setup in the partition's layout timing and 30 ps in the top's. The
run records of the release 1.2 baseline and layouts give the figures.

The 950 MHz grade keeps release 1.2's hold repair and recovery. Its repair on
the routed database runs in up to three rounds, each followed by routing the
touched nets, and a last step puts one ``HB1xp67`` ahead of any hold end that
the rounds leave where setup has 30 ps to spare beyond the routing margin.

Power grid
==========

The partition's grid has M1 and M2 rails and straps up to M6. The M6 straps
are its supply pins. The top's mesh is on M8 and M9 and connects down to the
partitions' M6 pins and to the macros. The top is fed from supply bumps on a
50 um pitch for each rail, given to the analysis as source points on the M9
straps.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add: 1% (6.3 mV at 0.63 V) in the partition and 2% (12.6 mV) at
the top. The macros are taken as 4 mW per ``fakeram_256x64`` (32 mW at the
top) and 2.5 mW per ``fakeregfile_64x64`` (5 mW per partition). These are
estimates from the typical-corner views. The logic's power comes from the
activity of the testbench's workload run.

Spare cells
===========

Release 1.4 places clusters of spare cells in both levels, so that a logic
fix after tape-out can be made in the metal layers alone. The spares are
placed after global placement (in the partition, after the scan stitch) and
before detailed placement, on the logic that the placement has spread out:
the partition's units, and at the top the west strip between the store
column and the partitions and the channels between the partitions. Every
spare is an RVT cell whose name begins with ``spare_`` and the cluster's
number (``spare_017_nand2x1``).

Cluster
-------

Every cluster holds the ten cells below, 1.006 um\ :sup:`2` in all, on two
neighbouring rows of about 1.9 um each. The two-input gates have their inputs
tied to the value that lets the other input through, so a fix that moves one
input to its own signal gets an inverter or a buffer without touching the
other. ASAP7 has no 2:1 mux, and ``AOI22x1`` with ``INVx2`` forms one.

==================  ==============  ==========================  ===============
Cell                Kind            Inputs in the base layout   Area (um2)
==================  ==============  ==========================  ===============
``NAND2x1``         NAND2           high                        0.087
``NOR2x1``          NOR2            low                         0.087
``INVx2``           inverter        low                         0.058
``AND2x2``          AND2            high                        0.087
``OR2x2``           OR2             low                         0.087
``AOI22x1``         AOI or OAI      low                         0.146
``BUFx2``           buffer          low                         0.073
``DFFHQNx1``        flop            D low, CLK on ``clk``       0.292
``TIEHIx1``         tie high        none                        0.044
``TIELOx1``         tie low         none                        0.044
==================  ==============  ==========================  ===============

Each cluster has its own tie cells, and its tie nets reach no cell outside
it. Outputs are left open. The gates, ties and tie nets are kept out of
repair and resizing with ``set_dont_touch``. Before you rewire a spare in a
fix, clear that attribute (``unset_dont_touch``) on the spare and on its tie
nets, because the database refuses to disconnect a pin of a dont_touch cell
or net.

Spare flop
----------

The spare flop is the non-scan ``DFFHQNx1``. A scan flop would have to be
stitched into a chain, since the final chain check and the floorplan check
fail every ``SDFH`` cell that is on no chain. Its D pin is tied low and its
clock pin is connected to the level's ``clk`` net in the base layout, so that
the clock tree builder takes it as a sink (49 more sinks in the partition
than in release 1.3, 51 more at the top). The flop is
not dont_touch, because the tree builder cannot connect a dont_touch sink.
It has no timing path, since its D pin is constant and its QN pin open, so
no repair changes it. A fix that uses it connects D to the fix's logic in
place of the tie and QN to the loads, all in metal, with the clock already
balanced on its leaf. Its output is inverted, like every flop of the block.
Left open, the clock pin would fail the placed database's timing setup check
(unclocked register pins). The 49 connected spare flops of a partition draw
about 55 uW at TT, about a quarter of a percent of the partition's workload
power, beside the clock tree's wire to them.

Placement
---------

Clusters stand on a staggered lattice whose rows are one pitch *p* apart,
with points 2 *p* apart along a row and every other row offset by *p*. Every
place is then within *p* of a lattice point by Manhattan distance, with one
point per 2 *p*\ :sup:`2` of area, half as many as a square grid of the same
reach needs. The step tries sixteen origins of the lattice and keeps the one
that leaves the fewest points with logic, because the top's 24 um strip fits
some origins far better than others. Each lattice point with logic gets a
cluster, and a point that falls on a macro, a partition or a strip without
rows is moved to the nearest row place. Detailed placement then legalizes
the clusters with the rest of the cells.

The pitch is set by the share of area at each level. In the partition the
logic fills the core east of the fetch-buffer macros at about 60%. At the top
the logic is thinner and spread along the 340 um of the store column, so the
same pitch costs more area: 9 um there gives 63 clusters, 2.1% of the top's
cells.

=========  =====  ========  =====================  ================  ==============
Level      *p*    Clusters  Spare area             Largest distance  Median distance
=========  =====  ========  =====================  ================  ==============
partition  9 um   49        49.3 um2, 1.37%        10.6 um           5.8 um
top        11 um  51        51.3 um2, 1.76%        12.1 um           6.7 um
=========  =====  ========  =====================  ================  ==============

The share is that of the level's other standard cells, taps and fill aside
(3,608 and 2,922 um\ :sup:`2` in the final layouts of release 1.4's build),
and the distances are those of the final layout to the nearest spare of the
kind that is furthest. The flow records each cluster's place and the logic
cells that it serves in its report ``spares.tsv``.

Distance and timing
-------------------

A one-gate fix puts a spare into a path: the net from the driver runs to the
spare's input, and the spare's output runs back to the load. With the spare
*d* um away that adds 2 *d* of wire, *d* on each side. The table gives the
delay that such a fix adds at SS with RVT cells, between the output of a
``BUFx2`` driver and the D pin of a flop, from the layout's timing of a test
placement with the platform's M3 resistance and capacitance (36 ohm and
0.15 fF per um) and, in parentheses, M2's (46 ohm and 0.18 fF per um).

============  ===========  ===========  ===============
Spare         *d* = 0      *d* = 6 um   *d* = 13 um
============  ===========  ===========  ===============
``NAND2x1``   18 ps        28 (30) ps   41 (46) ps
``NOR2x1``    17 ps        26 (28) ps   39 (44) ps
``INVx2``     11 ps        19 (20) ps   28 (32) ps
``AOI22x1``   15 ps        25 (26) ps   36 (40) ps
``AND2x2``    28 ps        36 (37) ps   46 (49) ps
``OR2x2``     34 ps        41 (42) ps   50 (54) ps
``BUFx2``     27 ps        34 (36) ps   44 (47) ps
============  ===========  ===========  ===============

Each micrometre of distance costs 1.3 to 1.8 ps on M3 (1.6 to 2.2 ps on
M2), mostly in the spare charging its output wire. The near-critical paths of
both levels keep about 30 ps at 1,052 ps (29 ps in the partition's sign-off
timing and 36 ps in the top's). On such a path an inverting spare (NAND2,
NOR2, AOI22, inverter) fits within 6 um, which is the median distance of the
logic cells, and the inverter fits anywhere within the limit. At the limit the
NAND2 adds 41 ps on M3, more than 327 of the partition's 11,347 endpoints and
4 of the top's 8,519 have in the sign-off timing of release 1.3. The AND2, OR2
and buffer spares take 27 to 34 ps before any wire, so they serve paths with
at least 50 ps. A limit of 7 um would take 142 clusters at the top, about 5%
of its cells.

The limit is therefore 13 um at both levels. It is the pitch plus what the
cluster's own width, the move to a row place and the legalization after the
clock tree and repair add, up to 2 um in the final layouts. The distance is
measured from the center of every logic cell to the center of the nearest
spare of each kind. Logic cells are the core cells of the netlist: taps,
fill, decaps and tie cells are not, and neither are the spares, the cells
that drive a clock net (tree buffers and clock gates) and the buffers that
the layout adds for ports, scan ports and repair (names beginning with
``input``, ``output``, ``rebuffer``, ``split``, ``wire``, ``max_cap``,
``max_length``, ``load_slew``, ``place``, ``hold``, ``clkbuf``, ``clkload``
and ``scan_port_buffer_``). Those buffers stand where the wires need them,
such as the top's east strip of port buffers, and a fix does not change them.

Check
-----

The spare check reads each level's final DEF with the cell and macro LEFs and
fails when one of its rules fails or when it cannot read or find an input.

==============  =============================================================
Rule            Passes when
==============  =============================================================
mix             every cluster holds each kind of the cluster table
count           at least 49 complete clusters in the partition, 51 at the top
rvt             every spare is an RVT cell
placed          every spare is placed
connections     every input is on its cluster's tie nets, the flop's clock
                pin on a clock net, gate outputs are open and the ties reach
                only their cluster
area            the spares are 1 to 2% of the level's other standard cells
distance        every logic cell is within the limit of a spare of each kind
==============  =============================================================

A copy of the final DEF with one cluster's cells and nets removed fails the
count and distance rules (17.9 um in the partition and 20.1 um at the top,
in the fault runs of release 1.4's record).

Effects on the other checks
---------------------------

The spares leave the scan chains as they are: the final chain check and the
floorplan check pass on both levels, with every scan flop on its chain. The
placed partition with its spares is equal to the RTL in the equivalence
check, since no spare output reaches a port or a register. The SLVT share
stays far below its limit (3.6% and 2.2% of the cells), and every spare is
RVT. The cell counts include the spares (490 cells in a partition, 510 at the
top) among the logic and the registers.

Metal-only ECO of release 1.4.1
===============================

Release 1.4.1 gates the stall pulse with the lane's enable (section Stall
count) on release 1.4's routed partition, in metal only. The RTL change is
``stat_stall <= stall & enable_q`` in ``lane_stats``. Both registers are scan
flops with only an inverted output, so the enable is available as
``enable_q``'s QN net, and the fix takes two spares: an inverter that turns
the QN net back into the enable, and an AND gate between the old next-state
net and the D pin of ``u_stats.stat_stall``. The ECO stage picks the free
inverter and AND gate whose wires to the enable register, the old next-state
driver and the stall register are shortest, by query of the spares' names
and tie connections. No cell is added, removed, moved or resized, fill and
taps included, and no repair runs.

The stage rewires the spares' inputs off their tie nets, destroys the wires of
the nets whose pins changed (the two spares' tie nets, the old next-state
net and the enable's QN net) and routes them again, with the new routes held
to M1 to M3 by the router's layer range. The base layers keep release 1.4's
shapes: every layer up to V0, the cell placement and the fill, and the pins,
outline and ports. The masks that may change are the signal routing layers
M1 to M5 and the vias V1 to V4. The old next-state net and the enable's QN
net ran on M4 and M5 in release 1.4, so their removal changes those masks,
and the detailed router moves a few neighbouring wires as it repairs. M6 and
above, where the partition's supply straps run, do not change. The project's
layer comparison of the two GDS files holds the change to these layers, and
the sign-off frozen check holds the base layers and every layer from V5 up.

A spare flop would be used the same way: its clock pin is already on the
clock tree, so a fix connects only its D pin and its QN pin, in metal.

Release 2.0: store banks of four 256x32 macros
==============================================

Release 2.0 is a derivative of release 1.4.1 for a memory supply without the
256x64 shape. Every store bank is built from four ``fakeram7_256x32`` macros
(256 words of 32 bits, single port, 8.36 x 42 um, every pin on the west edge
on M4, obstructions on M1 to M4). The chip sees a drop-in for release 1.4:
the outline (159.84 x 341.28 um), pins, pin order, ports, clock (the 950 MHz
grade, 1,052 ps at SS) and every cycle latency are release 1.4's. Only the
top changes. The four partitions are release 1.4.1's routed partition and its
views, unchanged.

Bank
----

The derivative's ``store_bank`` (``rtl/release_2_0/store_bank.sv``) holds four
macros on one address, with bits 32k+31 to 32k of the line in macro
``u_ram<k>``. The four share ``clk``, ``ce_in``, ``we_in`` and ``addr_in``, so a
whole line is still read or written in one access, and line width, fetch
latency and bank throughput are release 1.4.1's. The rest of the RTL is
release 1.4.1's, release 1.1's sources with the stall-count patch. The
derivative has its own file list, so the netlists and layouts of releases
1.0 to 1.4.1 stay as released.

The kit's behavioural model of the 256x32 starts at X and ORs every write into
the word, so the testbench uses the project's own model
(``sim/macros/fakeram7_256x32.sv``): a write stores the word, and a read puts
it on ``rd_out`` after the clock edge and holds it until the next read.

The build makes a run-time copy of the platform for release 2.0 without the
views of ``fakeram_256x64`` and ``fakeram_256x128``, so neither can be
instantiated in the derivative. ``make check-platform-2.0`` fails on a copy
that still holds either. The earlier releases keep their own copy.

Floorplan
---------

The 16 store macros form the west strip in two columns of eight, bank 0 at the
north and each bank a 2 x 2 block. The upper row of a bank holds the upper
half of the line (slices 3 and 2) and the lower row slices 1 and 0, as the
two halves stood in release 1.4. The odd slices stand in the east column,
next to the crossbar. The floorplan script finds the macros by their bank and
slice names (``u_store.u_bank<b>.u_ram<k>``) and stops unless it finds all
16. Both columns are mirrored (MY), so every macro's pins face east: the east
column's pins face the crossbar strip, and the west column's face a channel
between the columns. The rows of both columns and of the channel are removed,
so the channel is a wiring channel and holds no logic. The column height is
release 1.4's:

.. math::

   H = 8 \times 42 + 7 \times 0.096 = 336.7\ \mu m \quad \text{in a core of } 336.96\ \mu m

The channel carries each west-column macro's 75 signal pins (32 outputs, 32
data inputs, 8 address bits, ``we_in``, ``ce_in`` and ``clk``) from M4 up to
M6, on which they cross the east column above its M1 to M4 obstructions (M5
and M7 are vertical). Each wire needs one M5 track in the channel, and 75
tracks at the M5 pitch of 48 nm take 3.6 um. The channel is the two columns'
row halos of 2.16 um, 4.32 um, and 4.36 um once the east column's origin is
put on the 48 nm M4 and M5 grid: 90 M5 tracks, free of straps, because the
store grid covers only the macros. Every micrometre that the channel takes
is lost to the strip, whose vertical tracks carry the banks' and the
crossbar's 128-bit buses (section Return path). A first layout with an
8.68 um channel found no congested edge in the channel and 6,700 in the
strip.

Over the east column, each macro row of 42 um has 656 M6 tracks at the
64 nm pitch. The store grid's M6 pairs (two 0.288 um straps every 5.4 um,
section Power grid of release 2.0) take about 12 tracks in 84, 94 in a row,
and leave 562. A row needs 75 of them for the west column's pins and about
35 for the top's west ports, which cross both columns on M6 as in release
1.4: 110 tracks, a fifth of those left.

========================  ===========  ============  =================================
Part                      x (um)       Width (um)    Contents
========================  ===========  ============  =================================
west column               2.16         8.36          slices 0 and 2, pins east (MY)
channel                   10.52        4.36          west column's pins, no rows
east column               14.88        8.36          slices 1 and 3, pins east (MY)
halo                      23.24        2.16          no rows
strip                     25.40        19.96         crossbar, return registers,
                                                     barrier, write port, ring node
halo and partitions       45.36        2.16, 101.52  ``u_lane0`` to ``u_lane3``
east strip                149.04       6.48          lane port buffers
========================  ===========  ============  =================================

The store is 21.08 um wide against 16.72 um in release 1.4, so the strip
between the store and the partitions loses 4.36 um and keeps 19.96 um. Its
logic (about 3,130 um\ :sup:`2` after placement) is placed at a density of
0.56, and may use the first 16 um of each partition channel beside the
strip. A soft blockage keeps it out of the rest of the channels, where the
barrier unit otherwise spreads along their whole 100 um and needs a spare
cluster every 11 um. The crossbar, the return registers beside their
partitions and the barrier unit keep release 1.4's places in the strip. The
vertical buses between the banks and the crossbar also run on M5 and M7 over
the store columns. The run record of release 2.0's layouts gives the global
route of each floorplan that was tried.

Return path
-----------

The longest routes are the fetch returns from the west column's corner
macros to the return registers of the far partitions. They have no register
in between. Every macro's read data pins lie in its lower 16.44 um, so bank
3's lower west-column macro to ``u_lane0``'s register, about 322 um, is the
longest, about 25 um more than bank 0's to ``u_lane3``'s. From a west-column
pin the wire also crosses the channel and the east column before it turns
north or south, about 8 um more than from release 1.4's column. The budget
below keeps 330 um of wire.

=========================================  ========
Item                                       ps
=========================================  ========
macro clock to output, with derates        252
wire, about 330 um, buffered               278
4:1 bank select                            75
return register setup                      60
setup uncertainty                          35
clock OCV                                  15
total                                      715
period                                     1,052
margin                                     337
=========================================  ========

The macro figures are estimates, because the macro has only a typical-corner
view. Its clock-to-output (218 ps), setup and hold (50 ps) are the same as
the 256x64's.

Power grid of release 2.0
-------------------------

A 256x32 is estimated at 5/8 of a 256x64: of the 256x64's 4 mW at 850 MHz,
1 mW of decoder and control is kept and 3 mW of columns is halved. Sign-off
adds the locked ``macro_mw`` to the power that the views give on the
workload, about 2.7 mW an instance at 1,052 ps for either shape, so the
grade analyses a 256x64 at 2.7 + 4.5 = 7.2 mW and the derivative a 256x32 at
5/8 of that:

.. math::

   P_{256x32} = \tfrac{5}{8} \times 7.2 = 4.5\ mW = 2.7 + 1.8, \qquad
   P_{store} = 16 \times 4.5 = 72\ mW \ \text{against}\ 8 \times 7.2 = 57.6\ mW

The store draws a quarter more current over the same area. The top's share
of the static drop stays 2%, against 1.82% in release 1.4's sign-off. The store grid was derived from the first layout's drop map.
That layout gave the macros' own M5 and M6 straps pitches a quarter shorter
than release 1.4's (1.44 and 4.32 um), in case the worst drop lay over the
store. Sign-off's drop analysis of it read 1.82% on VDD and 1.80% on VSS,
with the worst nodes over the partitions' supply pins, as in release 1.4,
and at most 5.5 mV (0.79%) over the store. The store's extra current
therefore does not set the top's drop, and the macros keep release 1.4's
store grid (M5 every 1.8 um, M6 every 5.4 um), which leaves more M5 and M6
tracks over the columns to the west column's pins and the buses. The core's
straps on M5 to M7 and the M8 and M9 mesh are release 1.4's (section Power
grid). With the partition's 0.55% the levels add to at most about 2.4% per
rail, under the 3% of the statement of work.

Spares and scan
---------------

The top carries spare clusters by release 1.4's rule: every logic cell within
13 um of a spare of each kind, at 1% to 2% of the top's other cell area. The
lattice is 11 um, as in release 1.4, and gave 49 clusters. Legalization, the
tree and repair then moved cells and clusters, and left logic cells up to
17.1 um from a spare flop, in the write port's corner of the strip and at
the mouths of the partition channels. A 10 um lattice met the rule but moved
the layout's timing 44 ps, so the release keeps the 11 um lattice and adds a
spare patch on the routed database. For each logic cell further than
12.5 um from a spare of some kind, the patch puts a whole cluster of ten
beside it, each cell in the nearest span of fill, whose fill cells it takes
out. The spare flop joins the nearest leaf of the clock tree, whose wires are
routed again with the tie nets, and no cell of the routed layout moves. It
added 8 clusters: 57 in all (1.73%), and every logic cell within 12.28 um
of a spare of each kind.

The store macros hold no flops, so the scan chains, their ports and the
resets are release 1.4's. The macros' clock pins are clocked from the top's
tree as in release 1.4.

Flat timing
-----------

The layout's constraints count the port budgets from the top's own
registers, with release 1.4's floor on the views' reference (section Port
budgets of the 950 MHz grade). In release 2.0's layout those registers clock
24.8 ps later than the mean of all registers, the partitions' included, at
SS and 24 ps later at FF, so the flat timing, which counts from that mean,
gives every input that much less hold and every output that much less
setup. The first routed layout read +5.4 ps of flat setup (a statistics
register to ``scan_out[19]``) and -14.3 ps of flat hold (the west inputs).
After the spare patch a repair round runs on the routed database under
``constraints/hailar_sched_2_0_mend.sdc``, whose input budgets take the
earlier reference of the fast corner for hold and whose outputs keep the
slow corner's shift on top of release 1.4's 30 ps. It adds delay cells on
the inputs and routes the touched nets again. The flat timing then reads
+21 ps of setup and +11 ps of hold, and sign-off's +30.9 ps and +10.9 ps.
Reading the mend constraints before the routed parasitics gives a wrong
reference, because the constraints place the budgets by the clock
arrivals when they are read, so the round extracts first.

Release 3.0: a lower outline
============================

Release 3.0 is a derivative of release 1.4.1 for an array whose four lanes
stand closer together. The block is at most 300 um tall and 176 um wide,
against release 1.4's 159.84 x 341.28 um. Function, RTL, store (eight
``fakeram_256x64``, two a bank), ports, clocks, modes, the 950 MHz grade
(1,052 ps at SS), its budgets, every cycle latency and the spare-cell rule are
release 1.4.1's. Only the top changes. The four partitions are release
1.4.1's routed partition and its views, unchanged, at 52% and 1.5:1. The RTL
is release 1.4.1's (release 1.1's sources with the stall-count patch), and
the testbench is release 1.4.1's. The netlists and layouts of releases 1.0 to
2.0 stay as released.

The derivative is not a drop-in. The top's pins keep their edges, layers and
order, and their places follow the new edges (section Pins of release 3.0).

Outline
-------

The die's height is set by the partition stack. With four partitions of
67.50 um, channels of *c* and the 2.16 um die margin at each end:

.. math::

   4 \times 67.50 + 3c + 2 \times 2.16 \le 300 \quad\Rightarrow\quad c \le 8.56\ \mu m

The partitions stand on the 2.16 um row grid of the earlier releases, so
that their rows and tracks line up with the top's, and the largest pitch on
that grid is 75.60 um: channels of 8.10 um (30 rows), within the 12 um
limit, a core of 294.30 um and a die of 298.62 um. The stack fills the core,
``u_lane0`` against its north edge and ``u_lane3`` against its south edge.

One column of eight 256x64 macros (336.7 um) no longer fits, so the store is
two columns of four, bank 0 at the north and each bank a row of two macros.
The lower half of the line (``u_bank<b>.u_ram_lo``, bits 63:0) stands in the
west column and the upper half (``u_bank<b>.u_ram_hi``, bits 127:64) in the
east column, next to the crossbar. Both columns are mirrored (MY), so every
macro's pins, which all lie on one edge on M4, face east. The column is as
tall as four macros with release 1.4's 0.096 um gaps:

.. math::

   H_{store} = 4 \times 42 + 3 \times 0.096 = 168.29\ \mu m

A 256x64 has 139 signal pins (64 outputs, 64 data inputs, 8 address bits,
``we_in``, ``ce_in`` and ``clk``), at least 0.288 um apart on M4. The west
column's pins face a wiring channel between the columns, rise there from M4
to M6 and cross the east column on M6 above its M1 to M4 obstructions (M5
and M7 are vertical). A wire rises beside its own pin, within about 0.03 um
of its y, so the pins of one macro share the channel's M5 tracks, and a few
tracks serve the jogs around the store grid's M6 straps. The channel is
therefore the two columns' row halos, 4.32 um, and 2.192 um once the east
column's x is put on the 48 nm grid: 45 M5 tracks. A first layout with a
track for every pin (140 tracks, 6.75 um) left the strip 16.8 um, and global
routing found 5,943 edges over capacity there against 244 with the halos
(run record of release 3.0's layouts). The channel and the columns have no
rows, so no logic is placed there.

The width is set from west to east, with release 1.4's 2.16 um halos and
east strip and the core on the 0.432 um grid of eight sites:

========================  ===========  ============  =================================
Part                      x (um)       Width (um)    Contents
========================  ===========  ============  =================================
west column               2.160        16.720        ``u_ram_lo`` of each bank, pins east
channel                   18.880       2.192         west column's pins, no rows
east column               21.072       16.720        ``u_ram_hi`` of each bank, pins east
halo                      37.792       2.160         no rows beside the store
strip                     39.952       21.392        crossbar, return registers,
                                                     barrier unit
halo and partitions       61.344       2.16, 101.52  ``u_lane0`` to ``u_lane3``
halo and east strip       165.024      2.16, 6.48    lane port buffers
========================  ===========  ============  =================================

.. math::

   W_{core} = 397 \times 0.432 = 171.504\ \mu m, \qquad
   W_{die} = 175.824\ \mu m, \qquad A_{die} = 175.824 \times 298.62 = 52{,}505\ \mu m^2

The strip keeps 21.39 um, against 19.96 um in release 2.0 and 24.32 um in
release 1.4, and the partition channels are 2.16 um narrower than release
1.4's 10.26 um.

The fetch returns set the store's height in the core. Every macro's read
data pins lie in its lower 18.22 um, and mirroring about the y axis keeps
them there, so with the store centred bank 3's route north to ``u_lane0``
would be about 24 um longer than bank 0's south to ``u_lane3``. The store's
bottom edge is put where the two are equal, on the 48 nm M4 grid:

.. math::

   y_{0} = \frac{296.46 + 2.16 - 3 \times 42.096 - 18.22}{2} = 77.07
   \ \rightarrow\ 77.040\ \mu m, \qquad y_{top} = 245.328\ \mu m

Bank 3 then spans 77.04 to 119.04 um and bank 0 203.33 to 245.33 um. North
of the store, 48.97 um tall, and south of it, 72.72 um tall, the rows stay
over the store's 37.79 um of width. The west ports of the thread launch and
the AXI write address enter there in the north, and those of the write
response and the register ring in the south, so the launch port and the
ring node can stand beside them, and the AXI write port beside the east
column, whose data pins its 128-bit write data feeds. The crossbar, the
return registers beside their partitions and the barrier unit keep the
strip. As in release 2.0, the logic may use the first 16 um of each
partition channel beside the strip, and a soft blockage keeps it out of the
rest.

The top's logic, about 2,900 um\ :sup:`2` after routing, has the strip's
6,300 um\ :sup:`2` and the 4,600 um\ :sup:`2` north and south of the store.
It is placed at a density of 0.75. At release 2.0's 0.56 the placer spread
a thin layer of cells over the rows north and south of the store, each of
whose spare clusters then served a few cells, and the spares took 2.16% of
the other cells' area against the rule's 2%. At 0.75 the placer keeps the
crossbar, the barrier unit and the AXI write port in the strip beside banks
0 to 2, the launch port beside ``u_lane0`` north of the store and the ring
node at the store's south-east corner, and leaves most rows north and south
of the store free (run record of release 3.0's layouts).

Over a bank row of the east column, 42 um of M6 give 656 tracks at the 64 nm
pitch. The store grid's M6 pairs take about 94 of them (section Power grid of
release 3.0), the west column's pins 139, and the west ports that cross the
row about 40, since 279 ports spread over 298.6 um put 157 of them beside
the store's 168.3 um: 273 tracks of 656.

Pins of release 3.0
-------------------

The pins are written from release 1.4's routed top, in its order, onto the
new edges by ``flow/hailar_sched/pins_3_0.tcl``:

=========  =====  ======  ==========================================================
Pins       Edge   Layer   Place
=========  =====  ======  ==========================================================
west       west   M6      release 1.4's y scaled by 298.62 / 341.28, so that the
                          279 pins keep their order and spread over the whole
                          edge (0.70 um apart at the least)
east       east   M4      release 1.4's y moved with the pin's partition, so that
                          each lane's 98 pins stay beside its partition
scan       north  M5      release 1.4's x mapped from release 1.4's strip
                          (21.04 to 45.36 um) onto this strip, 0.38 um apart at
                          the least
=========  =====  ======  ==========================================================

Each place is put on the nearest track of its layer, and the script stops on
two pins on one track, on a port without a place and on a place without a
port. Every west port stays on M6, as in release 1.4: M2 and M4 are blocked
over the macros, so a west port on M4 north or south of the store would
follow a rule of its own, and the frozen check of the pin order would not see
it. The project's floorplan check holds every west port on M6.

The partitions' scan pins lie on their north edges on M5. Those of
``u_lane1`` to ``u_lane3`` are reached through the 8.10 um channels, and
those of ``u_lane0`` through the 2.16 um die margin above it, which carries
M5 and M6 wires but no rows.

Return path of release 3.0
--------------------------

The longest routes are the fetch returns from bank 3's west-column macro to
``u_lane0``'s return registers and from bank 0's to ``u_lane3``'s. From the
read data pins to the partition's far edge they run 219.4 um north or south,
and about 40 um east from the west column through the channel and over the
east column into the strip: about 260 um, against about 320 um in release
1.4. At the wire rate of release 1.4's budget (about 0.84 ps a micrometre,
buffered):

=========================================  ========
Item                                       ps
=========================================  ========
macro clock to output, with derates        252
wire, about 260 um, buffered               219
4:1 bank select                            75
return register setup                      60
setup uncertainty                          35
clock OCV                                  15
total                                      656
period                                     1,052
margin                                     396
=========================================  ========

The macro figures are estimates from the 256x64's typical-corner view. The
comparison table of releases 1.4, 2.0 and 3.0 gives the longest return net
and its wire from the routed layouts. In the routed layout the bank select
stands beside bank 1, so bank 3's returns run north to it and back south:
the worst return runs from bank 3's west macro to ``u_return3`` with 275 ps
of slack at SS, and bank 0's to ``u_return3`` keeps 376 ps (run record of
release 3.0's layouts).

Power grid of release 3.0
-------------------------

The eight macros keep the grade's power, about 7.2 mW each (2.7 mW from the
views on the workload and the locked 4.5 mW adder), 57.6 mW in all, in an
area of the same size as release 1.4's column, arranged as two columns of
four. The top's mesh (M5 to M7 straps, M8 and M9 at 6 um) and its bumps on a
50 um pitch are release 1.4's, over the new die. The shares stay 1% in the
partition and 2% at the top.

The store grid was derived from the first layout's drop map. That layout
took release 1.4's store grid (M5 every 1.8 um and M6 every 5.4 um over each
macro), and sign-off's drop analysis of it read 1.09% on VDD, worst over
bank 1's east macro (7.56 mV), and 1.11% on VSS, worst over ``u_lane0``
(7.70 mV, 7.38 mV over the store). The store's worst node is thus 0.9
points under the top's 2% share, and denser straps would take M5 and M6
tracks that the west column's pins use over the east column, so the store
keeps release 1.4's grid. Release 1.4's top read 1.82%; the reason for the
lower figure was not analysed.

Spares, scan and flat timing of release 3.0
-------------------------------------------

The top carries spare clusters by release 1.4's rule (section Spare cells)
on an 11 um lattice, and the routed top gets release 2.0's spare patch for
any logic cell further than 12.5 um from a spare of some kind. The 2% share
allows about 56 clusters of 1.0 um\ :sup:`2` for the top's 2,840
um\ :sup:`2` of other cells. The layout's lattice has 46 clusters and the
patch adds 7: 53 clusters, 1.88% of the other cells, with every logic cell
within 12.45 um of a spare of each kind. The store macros hold no flops, so the scan chains, their ports and
the resets are release 1.4's. The flat timing of the top with the four
routed partitions gets release 2.0's repair round on the routed database,
under ``constraints/hailar_sched_3_0_mend.sdc``, which differs from release
2.0's only in the store macro's derates.

Layout of release 3.0.1
-----------------------

Release 3.0.1's top is laid out again in release 3.0's floorplan, with its
partitions, pins, power grid, constraints and budgets. Its netlist holds
about 6% more standard-cell area than release 3.0's, all in the strip (the
kept-arrival flags of section Mask commit and fire and their logic). At
release 3.0's placement density the placer spread it over 55 points of the
spare lattice, and the spares took 2.13% of the other cells' area against
the rule's 2% (section Spare cells). Two settings change. The density rises
in proportion to the area, from 0.75 to 0.79, so that the strip's spread
stays release 3.0's. After the lattice's clusters are placed, the cluster of
a point is dropped when every logic cell within one lattice pitch (11 um) of
its centre has another cluster that close, fewest cells first. The lattice
keeps every cell within one pitch of its point, so the drop keeps that
bound. The layout's lattice has 51 points, the drop leaves 40, and the
routed top's patch adds 16: 56 clusters, 1.75% of the other cells, with
every logic cell within 12.47 um of a spare of each kind.

Layout of release 1.1.2
-----------------------

Release 1.1.2's top is synthesized from the mended sources at the product's
clock and laid out again in release 1.0's floorplan, which release 1.1.1
keeps, on release 1.1's partition, with release 1.0's pins, power grid,
constraints, budgets and settings unchanged. No setting changes.

Layout of release 1.4.2
-----------------------

Release 1.4.2's top takes release 3.0.1's netlist and is laid out again in
release 1.4's floorplan, which release 1.4.1 keeps, on release 1.4.1's
partition, with release 1.4's pins, power grid, sign-off constraints and
budgets. Four layout settings differ from release 1.4's, for the reasons in
its run record:

* Scan enable gets no setup budget in the layout's constraints
  (``constraints/hailar_sched_1_4_2_flow.sdc``). Sign-off holds it at 0 in
  ``func`` and at 1 in ``shift``, so no setup path starts at it in either
  mode, while its budget at the functional clock made the barrier's clock
  gate enables miss and stopped the repair. Its hold budget stays.
* The strip is placed at density 0.70 in place of 0.55, toward release
  3.0.1's 0.79, which shortens the top's own register paths.
* The spare lattice is pruned as in release 3.0.1 and patched on the routed
  top as in release 2.0, and the routed top gets release 3.0's repair round
  against the flat timing's references (``constraints/hailar_sched_1_4_2_mend.sdc``).
* The router's repair settings of releases 2.0 and 3.0 repair the ends
  within reach when others cannot meet (``flow/hailar_sched/post_pdn_1_4_2.tcl``).

Layout of release 2.0.1
-----------------------

Release 2.0.1's top is synthesized from the mended sources with release
2.0's bank and laid out again in release 2.0's floorplan on release 1.4.1's
partition, with release 2.0's pins, power grid, sign-off constraints and
budgets. Scan enable gets no setup budget in the layout's constraints and in
those of the repair round against the flat references, for the reason given
for release 1.4.2; the strip is placed at density 0.70 in place of 0.56; and
the spare lattice is pruned as in release 3.0.1 before release 2.0's patch.

RTL freeze
==========

RTL freeze is declared with the commit that adds this paragraph, after the
first layout of both levels reached GDS and a whole sign-off run. The outlines
are fixed from here on: the partition's die is 101.52 x 67.50 um (1.504:1, 52%
starting utilization), and the top's die is 159.84 x 341.28 um. Release 3.0
is the one derivative with an outline of its own (section Release 3.0).
Coverage now runs in CI with the other function checks. A later RTL change
needs a reason from a report, a review or a failing test, and a change asked
for as an ECO leaves the frozen RTL and scripts as they are.

Verification
============

A reference model in SystemVerilog, the testbench's scoreboard, gives the
expected operations, fetch timing and barrier behaviour. The self-checking
top-level testbench is written from the interface specification. It drives
kernel load, launch, lane credits and writebacks and the register ring, and
models the lanes with a turnaround of 1. The partitions are tested where they
stand, in the top's testbench, and the testbench reads nothing inside the
design. The RTL's own assertions (for example one return per partition per
cycle in the crossbar) fail any run in which they fire. Each unit arms them at
the first reset that it sees, so that a run may start from a random state.

Protocol checks
---------------

The fetch protocol, the crossbar and the barrier were model-checked in Murphi
before their RTL was written. ``make model`` generates each verifier with
Rumur, compiles it with ``-O2 -mcx16`` and runs it, outside CI. Idle fields
are left undefined so that they do not multiply the states, and each model is
cut down until it runs in less than five minutes.

.. list-table::
   :header-rows: 1
   :widths: 14 24 26 24 12

   * - Model
     - Size
     - Checks
     - Leaves out
     - Result
   * - ``fetch_barrier``, the messages, where a message that its receiver
       does not expect is an error
     - two partitions, two banks, three lines (0 and 2 in bank 0, 1 in
       bank 1), three threads (two in partition 0), groups {0, 1} and
       {1, 2} overlapping in thread 1
     - a return matches an outstanding request of the same line, a fetched
       line is one that the store held while the request was pending and is
       never older than one the thread had, a group fires only on arrivals
       naming it, one release per arrival, every thread can return to idle
     - fetch and barrier traffic explored side by side rather than combined,
       one AXI write (line 0), the staged mask words (a commit is one step),
       duplicate arrivals, line replacement, the ring, lane enables and
       picking
     - 2,522,471 states, 113 s, no error
   * - ``crossbar_pipeline``, one rule per clock edge
     - four partitions with one slot per bank, the AXI port as requester 4,
       every register of the round trip
     - round trip from 5 to 9 cycles (both reached), a line written only for
       an outstanding request of that line, never two lines to one partition
       in one cycle
     - requests to banks 2 and 3, more than four requests per run (each run
       starts at phase 0), data values, the wait inside the partition
     - 3,981,272 states, 98 s, no error

The results are those of one run of each verifier on four threads. Both
models were seen to fail on seeded faults (coalescing by bank instead of line,
a fire that ignores the arrival's group, an exit that does not wait, a bank
output register, a limit of 8 cycles), which are not kept.

The crossbar model found that the plan's coalescing rule was wrong. The plan
took a partition's return port as free whenever its own phase did not serve
it, so two banks could both return a line to it in one cycle (case coalesce
into one port, under Cases from the protocol models). The return port is now allocated once per cycle, phase
owners first and then coalesced returns from bank 0, as the section Fetch
round trip describes. Writing the models also settled the rules that a slot
filled at the edge of a read of its line is not coalesced with that read, that
a bank can be used again at the edge that writes its previous line, how the
round trip is counted (edges 0 to 9), and that a fetched line is the store's
value at the bank read. The message model confirmed that an exit must wait for
the thread's own pending arrival, which the partition sets when it sends the
arrival and clears only with the release, because an arrival can still be on
its way to the barrier unit when the exit is decided.

Testbench runs
--------------

==========================  ==================================================
Run                         Covers
==========================  ==================================================
``workload``                eight ready threads on every lane, sustained
                            throughput, all partitions hitting all banks, the
                            figures below, activity for power
``single_thread``           one running thread on a lane, checked operation
                            by operation, no second pick before the following
                            instruction, redirect-to-operation times, the
                            issue rate of every slot alone and of one thread
                            among five
``barrier_overlap``         overlapping groups in both arrival orders,
                            non-member and duplicate arrivals, release before
                            wait
``barrier_mask_rewrite``    mask rewrites while members have arrived or are
                            waiting, commit in the cycle of an arrival
``barrier_loops``           long barrier loops on every lane, credits back to
                            8 when the lanes are idle
``kernel_load``             AXI bursts, SLVERR cases, B channel with
                            ``axi_bready`` low and high, a write to a line
                            being fetched, coalesced reads, the crossbar
                            cases of the protocol models
``ring_access``             every register, error responses, back-to-back
                            accesses, a four-word mask write
``credits_branches``        credit-starved lanes (pick to operation), lane
                            turnaround of 2, branches, JAL and JALR,
                            writebacks for registers that are not busy
``relaunch``                exit and relaunch of slots after a kernel reload
                            and after a release to an exited thread, launches
                            to running slots
``reset_core``              core reset alone at minimum length in mid-traffic
                            and in every cycle of a ring access, an access in
                            the first cycle after it
``reset_ring``              ring reset alone at minimum length in mid-traffic
                            and in every cycle of a ring access, an access in
                            the first cycle after it
``reset_both``              both resets together and overlapping, from a random
                            point in random traffic
==========================  ==================================================

The twelve runs together take less than 40 seconds.

Cases from the protocol models
------------------------------

Each trace that the models produced is a directed case of the run named. A
request is counted at the edge that loads it into the partition's west port
register, and its slot fills one edge later.

.. list-table::
   :header-rows: 1
   :widths: 16 40 30 14

   * - Case
     - Stimulus
     - Expected
     - Run
   * - coalesce into one port
     - Partitions 0 and 1 request lines 0 and 1, with their slots filled three
       cycles before a phase-0 cycle. Partition 3 requests line 1 two edges
       later and line 0 one edge after that.
     - The phase-0 reads return line 0 to partition 3 but not line 1, which
       follows in a later cycle. Both round trips are at most 9.
     - ``kernel_load``
   * - worst-case round trip
     - Partition 0's slot for bank 0 fills at the start of a phase-1 cycle.
     - The line is written 9 edges after edge 0, and
       ``fetch_latency_cycles`` reaches 9.
     - ``kernel_load``
   * - same bank, different line
     - Partition 0 requests line 2 and partition 1 line 0 (both bank 0), and
       both are pending together.
     - Each receives its own line.
     - ``kernel_load``
   * - AXI write during a fetch
     - A line is rewritten while two partitions have it pending, with and
       without coalescing.
     - Each receives the old or the new line, and no thread receives the old
       line after the new one.
     - ``kernel_load``
   * - overlapping groups and a commit
     - Group 0 is {thread 0} and group 1 is {threads 0, 1, 2}. Thread 0
       arrives naming group 1, with the commit of group 1 swept around the
       arrival.
     - Group 0 never fires on that arrival.
     - ``barrier_mask_rewrite``
   * - removed member
     - A thread's arrival at group 0 is recorded, and a commit removes the
       thread from group 0.
     - The thread is released and its arrival cleared.
     - ``barrier_mask_rewrite``
   * - non-member arrival
     - A thread arrives naming a group that does not hold it.
     - The thread is released at once and BAR_NONMEMBER is set.
     - ``barrier_overlap``
   * - exit with an arrival in flight
     - A thread arrives and exits in the next cycles, and is then relaunched
       and arrives and waits again.
     - The thread stays in EXITING until its release, and after the relaunch
       no wait passes early.
     - ``relaunch``
   * - exit with a prefetch in flight
     - A thread prefetches a line and exits at once, and is then relaunched.
     - The thread stays in EXITING until the line is written, and the
       relaunched thread never runs that line.
     - ``relaunch``

Figures
-------

The ``workload`` run prints these figures.

==========================  ============  ==================================
Figure                      Limit         Observed from
==========================  ============  ==================================
``array_ops_per_cycle``     at least 3.5  operations at the four east ports
                                          over the throughput window
``fetch_latency_cycles``    at most 9     worst round trip, from the fetch
                                          figure registers
``fetch_wait_cycles``       none          worst in-partition wait, from the
                                          fetch figure registers
``pick_to_op_cycles``       at most 5     credit-starved lane
``ring_response_cycles``    none          worst ``ring_clk`` cycles from a
                                          request's last word to response
                                          word 0
==========================  ============  ==================================

Each is printed as a line such as ``FIGURE pick_to_op_cycles 4``. The
throughput window starts once every lane has eight threads running and ends
before the first of them exits. ``pick_to_op_cycles`` is the worst over its
samples, taken in a short credit-starved phase at the end of the run and again
in ``credits_branches``. The testbench withholds a lane's credits until none
is left and a thread is ready, returns one credit sampled at edge *e*, and
takes the edge at which the operation leaves the port less *e*, which must be
4.

The fetch figures are read at the end of the run from the lane fetch figure
registers over the ring (the worst of the four lanes). The testbench
cross-checks them against the times from a redirect's writeback to the
thread's next operation at the east port, as the interface specification,
section Fetch figures, describes.

Other checks
------------

==============================================  ================================
Check                                           Covers
==============================================  ================================
placed timing of the top                        macro to return register of
                                                ``u_lane3`` at SS
floorplan check in CI                           utilization, keep-outs, pin
                                                sides, macro orientation,
                                                chains, routing layers
four-state reset simulation                     no control output unknown
                                                after reset
scan shift simulation                           every chain
==============================================  ================================
