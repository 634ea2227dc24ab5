==========================
Hailar-SCHED design review
==========================

The plan was reviewed against the statement of work before design work began,
by reviewers who had no part in it, and reviewed again before the RTL. The
protocol models then checked the fetch protocol, the crossbar and the barrier.
Each finding below was shown with a failing case, and the plan was then
corrected. The column Covered by names the testbench run or other check that
covers it.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Four banks each pick ``u_lane0``'s pending request in the same cycle.
       The partition has one return port and one fetch-buffer write port, so
       lines are lost, or the last is written at edge 12 against the limit
       of 9.
     - serious
     - The banks are allocated together by a five-phase rotation (bank *b*
       serves requester (*t* + *b*) mod 5, the AXI port being requester 4).
       Worst case 5 + 4 = 9. A partition's return port is allocated once per
       cycle, as corrected under Finding of the protocol models.
     - crossbar pipeline model, and ``workload`` with all partitions on all
       banks and an assertion of one return per partition per cycle
   * - A lone ready thread is picked in two consecutive cycles, because its
       ready bit was registered before the grant, so one operation goes east
       twice.
     - serious
     - The grant clears the thread's present bit and masks the ready
       register's input in the same cycle.
     - ``single_thread``
   * - ``bar.arrive``, ``bar.wait`` and exit take a credit that the lane never
       returns. After eight of them the lane stops picking and its barrier
       groups hang.
     - serious
     - Operations handled in the partition take no credit and never reach the
       port.
     - ``barrier_loops``, which checks that 8 credits remain when the lanes
       are idle
   * - Groups {t, a} and {t, b} overlap, a and b have arrived, and t's one
       arrival fires both, so b leaves its barrier before t has left the
       first.
     - serious
     - Each arrival names its group, a group fires only on arrivals naming
       it, and only those are cleared. Non-member and duplicate arrivals are
       ignored and flagged.
     - ``barrier_overlap`` in both arrival orders, and the Murphi message model
       with two overlapping groups
   * - Per-thread registers behind clock gates never see the synchronous
       reset, so a thread keeps its power-up state and is picked without a
       launch.
     - serious
     - The clock-gate wrapper holds the gate open while its domain's reset is
       asserted.
     - four-state reset simulation, ``reset_both`` from a random point, and
       netlist runs from random starts
   * - A group mask rewritten word by word is live after the first word. It
       then holds only lane 0's arrived threads, fires and releases them
       early.
     - serious
     - The four words are staged and committed together in one ``clk`` cycle
       with the last word. Arrivals of removed members are cleared at the
       commit.
     - ``barrier_mask_rewrite``
   * - A core reset clears the ring's read-data register while the ring
       samples it, so the host gets mixed data or the access repeats.
     - serious
     - The ``clk`` side of the handshake is reset by the ring reset, an access
       to the core during its reset ends with an error, and the core reset
       lasts at least 3 ``ring_clk`` periods.
     - ``reset_core`` and ``reset_both`` in every cycle of a ring access, with
       an access in the first cycle after the reset
   * - A bank output register in the floorplan adds a cycle: 6 cycles
       uncontended and 10 in the worst case.
     - serious
     - No register between a macro and its return register. The path is
       budgeted at 707 ps of 1,176 ps (estimate).
     - placed timing of the top, macro to return register of ``u_lane3`` at SS
   * - A redirected thread waits inside its partition for a busy bank slot,
       and the testbench would print only the crossbar round trip.
     - minor
     - The limit applies to the crossbar round trip, from the launch at the
       partition's west port register to the fetch-buffer write. The wait is
       specified and printed as a second figure.
     - ``workload`` prints both figures
   * - With a registered credit counter the credit loop is 7 cycles plus the
       lane's turnaround, and a turnaround of 3 gives 3.2 operations per
       cycle.
     - minor
     - The registered credit input feeds the credit check (6 cycles plus the
       turnaround), and the lane's turnaround is limited to 2.
     - ``workload`` throughput figure, and ``credits_branches`` at a turnaround
       of 2
   * - A partition of 110 x 73 um is at 53.2%, not 52%. The west ports cannot
       use M2 or M4 over the macros, and M5 and M7 are vertical.
     - minor
     - 111 x 74 um as the first estimate, redone from the first synthesis.
       The top's west ports are on M6 over the macro column.
     - floorplan check in CI

Second review of the plan
=========================

All six cases held for the plan and were fixed in it before the RTL was
written. The RTL implements each fix.

.. list-table::
   :header-rows: 1
   :widths: 26 8 22 22 22

   * - Failing case
     - Severity
     - Fix
     - Resolution
     - Covered by
   * - Group 2 is {T5, T9}. T5 arrives and waits, and the mask is rewritten
       to {T9}. T5's arrival is cleared but no release comes, so T5 blocks
       until a core reset. A mask write just before T5's arrival hangs it
       the same way.
     - serious
     - A commit that clears a removed thread's arrival also releases it. A
       non-member arrival is answered with a release and still flagged.
     - Fixed. The barrier unit releases every thread whose arrival a commit
       clears and every non-member that arrives.
     - ``barrier_mask_rewrite`` (a waiting member removed, commits swept
       around an arrival), ``barrier_overlap`` (a non-member arrival), and
       the Murphi message model
   * - ``csrw`` of a register that holds the group number cannot work,
       because the partition has no register data. Decoding the rs1 field
       names group 5 for ``x5`` instead of the value 3.
     - serious
     - ``bar.arrive`` has eight CSR addresses (``0x800`` + *g*) and takes the
       group from the address.
     - Fixed. The partition takes the group from CSR address bits 2:0 for
       every CSR write form and ignores rs1 and the immediate.
     - ``barrier_loops`` with every CSR write form
   * - A slot relaunched after a kernel reload still holds valid lines of the
       old kernel and runs it. A thread that arrived and exited leaves a
       release flag that ends its successor's first wait early.
     - serious
     - Exit waits for outstanding fetches, the pending arrival's release and
       busy registers before the slot becomes idle, and launch clears the
       slot's line valid bits and release flag.
     - Fixed. The thread table holds an exiting thread until it has drained
       and clears the slot's lines and flag at the next launch.
     - ``relaunch`` (reload and relaunch, a release to an exited thread), and
       the Murphi message model
   * - The reset synchronizer's output falls asynchronously and reaches live
       ``clk`` logic, such as the ring handshake, in the middle of a cycle.
       An acknowledge can go out without its error bit, or a ring reset can
       cut a write strobe.
     - serious
     - Two more plain flops of the destination clock follow each reset
       synchronizer, so that assertion is synchronous too. The minimum reset
       lengths include them.
     - Fixed. Every ``reset_sync`` ends in two plain flops, and no logic
       uses the asynchronous stage.
     - ``reset_core``, ``reset_ring`` and ``reset_both`` in every cycle of a
       ring access, the four-state reset simulation, and the clock-domain
       crossing check
   * - With BREADY going straight to a register, BVALID falls one cycle late
       and the master takes two responses for one write, or a one-cycle BVALID
       pulse is lost while BREADY is low.
     - serious
     - ``axi_bready`` feeds the next state of the B channel registers
       directly, the only input that does not go straight to a register.
       541 ps remain after input delay and uncertainty.
     - Fixed. BVALID holds until an edge with BREADY high and falls right
       after it.
     - ``kernel_load`` with ``axi_bready`` held low, random and held high
   * - The ring has no flow control. A four-word mask write sent in eight
       consecutive cycles overruns the crossing, and the last word commits a
       stale staging word.
     - serious
     - The host keeps one access outstanding and sends the next request after
       the response, which every access gets, writes included.
     - Fixed. The ring node answers every access with two words and takes no
       request while one is open.
     - ``ring_access`` with accesses back to back at the fastest legal rate

Finding of the protocol models
==============================

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The plan took a partition's return port as free whenever its own phase
       did not serve it. In a phase-0 cycle bank 0 reads line 0 for
       ``u_lane0`` and bank 1 reads line 1 for ``u_lane1``, while ``u_lane3``,
       with nothing pending at its own bank 3, waits for both lines. Both
       reads are returned to ``u_lane3`` in that cycle, and one line is lost.
     - serious
     - Each partition's return port is allocated once per cycle: phase owners
       first, then coalesced returns in bank order from bank 0, each taking
       the port. The slot passed over is served later, within 9 cycles.
     - crossbar pipeline model, the crossbar's assertion of one return per
       partition per cycle in every testbench run, and the directed case in
       ``kernel_load``

Review of the read-port change
==============================

Release 1.1 changes the fetch buffer's read port so that a refill goes before
the picked thread's read-ahead (specification, section Fetch-buffer read
port). The change was reviewed by a reviewer who had no part in it and got
the statement of work, the specification, the interface and the change (the
RTL patch and the logic that the layout ECO adds). Concrete cases were worked
through it cycle by cycle: four and eight threads in straight code, a launch and a redirect in
the cycle of a read-ahead, several threads waiting at once, a refill of the
thread that is picked, yields at a line crossing, ``bar.wait``, exits and
jumps in I, the first cycle after reset and a reset during a yield. The RTL
change and the ECO's added logic held in every case. The faults were in the
documents, which were corrected.

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A thread picks ``bar.wait`` and its read-ahead yields to another
       thread's refill in its I cycle. It enters BAR_WAIT with an empty
       instruction register and is refilled only after its release, so its
       first pick after the release register comes at 5 + *w* cycles, not 3,
       and the last member's ``bar.arrive`` to its next operation takes
       16 + *w*, not 14. The specification said that a yielded thread is a
       candidate in the next cycle.
     - medium
     - The specification and the interface state the case and both
       latencies.
     - case ``bar.wait`` behind a refill in the first-read phase of
       ``single_thread``, on every lane, with *w* = 0; the 5 + *w* of a
       released thread with an empty register, for *w* from 0 to 31, by
       the bound case of that phase, whose threads' read-aheads missed
   * - A thread runs alone, picked every 4 cycles, while another thread of
       its lane waits for a refill but is not ready (its source register
       busy). The waiting thread's refill makes the running thread's
       read-ahead yield, and its next operation leaves 5 cycles after the
       previous one, with none in between. The latency table assumed only
       that no other thread is ready.
     - medium
     - The interface conditions its latencies on no other thread being ready
       or waiting for a refill, states the 5 + *w* interval, and adds *w* to
       every latency that ends with a refill.
     - case read-ahead behind a thread that is not ready in the first-read
       phase of ``single_thread``, on every lane, with *w* = 0
   * - The specification's throughput argument covered only a yield served
       at once (*w* = 0). With eight threads released together with empty
       registers, four wait at a time, *w* = 3, and each thread is picked
       exactly every 8 cycles, which is full rate with no margin.
     - low
     - The argument bounds the waiting threads by *N* - 4 while the lane
       picks in every cycle, so *w* is at most 3 with eight threads.
     - ``workload``, 3.991 operations per cycle against 3.5
   * - The specification said that every pick is followed by exactly one read
       for its thread, which is false for jumps and exits, and for
       ``bar.wait``, whose read can come after the release. Its edge table
       did not say that a thread entering RUN with its register loaded is no
       candidate.
     - low
     - The argument no longer needs the claim, and the table's first row
       says that the thread enters RUN with its register empty.
     - the first-read phase of ``single_thread``

The cases without a fault, and what covers them in the project:

* A fifth thread launched among four in straight code is read in the cycle in
  which it enters RUN, and each yield hands the port to the next thread in
  turn, so the lane keeps picking. The first-read phase of ``single_thread``
  checks the launched thread's first operation to the edge.
* The bound of 31 cycles holds because each cycle with a waiting thread
  serves one, a waiting thread stays one until served, and the rotation
  serves at most 31 others first. The project's bench holds every cycle of
  the first-read phase's other cases to the bound, with a worst wait of 12.
  Its bound case releases all 32 threads of a lane from ``bar.wait`` with
  empty instruction registers in one cycle and checks every first read to
  the cycle against the rotation: the last thread is read 31 cycles after
  the release takes it to RUN, and each thread's next read, after its
  read-ahead yielded with the others queued, waits 27 cycles. No wait above
  31 was seen, on the release 1.1 RTL or on the netlists of either ECO
  configuration.
* A thread in P always holds its instruction and the thread in I is masked,
  so neither is ever refilled. After a yield at a line crossing the PC, the
  current slot and the next-line flag have already moved, so the refill reads
  the new line, and a prefetch writes only the other slot. Jumps and exits
  issue no read-ahead. The twelve runs of the bench on the release 1.1 RTL
  and netlists cover these, without a check of their own.
* Reset clears every state that the port reads, and the unreset
  ``read_thread_q`` is masked by ``read_valid_q``. The ``reset_core`` run
  covers it.
* The logic that the layout ECO adds makes the released netlist equal to the
  patched RTL. A proof outside the project showed it for the released
  instruction buffer, and the sign-off equivalence check proves the ECO's
  routed netlist equal to the patched RTL's synthesis.

Stall count of a disabled lane
==============================

Release 1.4.1 counts a stall only in a cycle in which the lane is enabled
(interface specification, section Register map).

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The host disables a lane with ``LANE_ENABLE`` while its threads are
       in RUN. The lane picks nothing, but its ``STALL_COUNT`` still rises
       by one in every cycle, so the disabled lane reads as a stalled one.
     - medium
     - The partition ANDs its stall pulse with its own enable register
       ahead of the ``stat_stall`` register, one gate and no new register.
       Counting stops with the cycle after the edge that applies a disable,
       and starts again with the cycle after the edge that applies the
       enable, in which the lane cannot yet pick.
     - ``stall_disabled``, which disables each lane in turn in traffic and
       checks every lane's count to the cycle. On the release 1.1 RTL it
       fails at the first read with the lane disabled.

Spare cells
===========

Release 1.4 lays both levels out with spare cells (specification, section
Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A logic fix after tape-out, such as the stall count of a disabled
       lane, finds no spare gate within reach of the cells that it changes,
       so it needs new base layers. A fix whose spare lies 13 um away on a
       path with 30 ps of slack misses timing with a NAND2 (41 ps added).
     - medium
     - Clusters of ten RVT spares on a lattice 9 um (partition) and 11 um
       (top) apart, every logic cell within 13 um of each kind, 1.4% and
       1.7% of the standard-cell area. The specification gives the delay
       that each kind adds against its distance, and the inverting kinds
       fit near-critical paths within 6 um, the median distance.
     - The spare check of ``make signoff`` on both final DEFs (mix, count,
       distance, ties, area), with a fault that removes one cluster; the
       ECO of release 1.4.1, which used two of the spares in metal only.

Release 2.0
===========

Release 2.0 builds every store bank from four 256x32 macros as a drop-in for
release 1.4 (specification, section Release 2.0). Its section of the
specification was reviewed against the statement of work by a reviewer who
had no part in it and got only those two documents and the kit's views of
the macro, and the plan's own findings are listed with the review's.

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Sign-off adds ``macro_mw`` to the power that the views give on the
       workload, about 2.7 mW an instance for either shape. With 2.8 mW for
       a 256x32 the store is analysed at 88 mW against 57.6 mW in the
       grade, so its drop would rise by half, not a quarter.
     - serious
     - A 256x32 is analysed at 5/8 of a 256x64's 7.2 mW, 4.5 mW, so
       ``macro_mw`` is 1.8 and the store 72 mW. The limits' comment says
       that the figure is an adder.
     - sign-off ``power`` and ``ir`` of ``hailar_sched_2_0``, and the
       specification's drop derivation against them
   * - A 170 x 320 um die passes the area goal of 54,551 um\ :sup:`2` and
       does not drop in where release 1.4 stood.
     - minor
     - The limits hold the die's width at 159.84 um and its height at
       341.28 um, and the frozen table keeps release 1.4's pins, pin order
       and outline.
     - sign-off ``goals`` and ``frozen`` of ``hailar_sched_2_0``, and the
       outline script, which stops on another height
   * - The derivative inherits the read-port and stall-count fixes, and the
       bare locked testbench leaves out the first-read cases and the
       stall-count phase.
     - minor
     - The derivative's testbench is release 1.4.1's, the locked testbench
       with both bench patches applied to a copy.
     - sign-off ``bench`` of ``hailar_sched_2_0``, with the first-read goal
       of release 1.1
   * - The kit's 256x32 model starts at X and ORs each write into the word,
       so a loaded nop (0x00000013) reads back with 27 unknown bits.
     - minor
     - The project's own model of the 256x32, named under the
       configuration's macro entry.
     - sign-off ``bench`` and ``gatesim`` of ``hailar_sched_2_0``
   * - The strip's vertical tracks are not budgeted. By the specification's
       own rule the 640 bus wires need 35 um of strip, and the 19.96 um
       strip leaves about 277 of them to the store columns and the
       channel, where the first plan's quarter denser M5 straps take 22 to
       43 more tracks. The only routed evidence was the 8.68 um channel's
       layout, with 6,700 congested edges in the strip.
     - serious
     - The channel is the two columns' halos (4.36 um). The store grid
       keeps release 1.4's pitches once the first layout's drop map showed
       that the store does not set the drop. The strip's logic may use the
       first 16 um of each partition channel. The final layout's global
       route keeps 495 edges over by one track, against 1,749 with 10 um
       and 19,327 with the 8.68 um channel.
     - the global route of each layout in the run record of release 2.0's
       layouts, the router's detailed route with no violation, and sign-off
       ``routing``
   * - The drop argument scales only M5 and M6. All of the store's current
       rises by a quarter, so if half of release 1.4's 1.82% lay above M6
       at the store the top would read 2.05%.
     - serious
     - The first layout's drop map placed the worst nodes over the
       partitions' supply pins (1.82%, as in release 1.4) and read at most
       0.79% over the store, so the store grid keeps release 1.4's pitches.
     - sign-off ``ir`` of ``hailar_sched_2_0`` and ``make drop-sum-2.0``,
       which holds the top to 2% and both levels to 3% per rail and fails
       on a partition report raised by one point
   * - The spare check asks at least 51 clusters at the top, the count of
       release 1.4's layout, and the derivative's lattice gives fewer.
     - minor
     - Release 2.0's settings give its own count, 49 from its lattice, with
       the reason.
     - ``make spares-top-2.0`` on the final DEF, and sign-off's fault that
       removes a cluster
   * - The routed layout leaves logic cells up to 17.1 um from a spare
       flop, against the rule's 13 um, because cells and clusters move
       after the lattice is placed.
     - minor
     - A spare patch on the routed database puts a cluster beside every
       logic cell further than 12.5 um from a spare of some kind (8
       clusters, 12.28 um at most).
     - ``make spares-top-2.0`` on the final DEF
   * - The top's own registers clock about 24 ps later than the mean of
       all registers, so the flat timing reads the west inputs' hold at
       -14.3 ps and an output's setup at +5.4 ps where the layout met its
       own margins.
     - serious
     - A repair round on the routed database under constraints that count
       the budgets from the flat timing's references.
     - ``make flat-timing-top-2.0`` (+21 ps setup, +11 ps hold), and
       sign-off's fault ``flat_setup_uncertainty``
   * - Straps every 4.32 um on M6 stand on tracks that release 1.4's frozen
       west ports used, about 48 of the 279.
     - minor
     - The store grid keeps release 1.4's pitch and positions.
     - sign-off ``frozen`` (pins and pin order) and ``routing`` of
       ``hailar_sched_2_0``
   * - The drop-in claim leaves out the block's power: the store rises from
       57.6 to 72 mW at 1,052 ps.
     - minor
     - The integration notes give the derivative's power as an estimate
       beside release 1.4's.
     - the integration notes, section Release 2.0
   * - The section cites a figures section that does not exist, and calls
       the mesh M7 to M9 where the power grid section gives M8 and M9.
     - minor
     - The figures go to the run record and the README, and the section
       names release 1.4's store grid and mesh as the power grid section
       does.
     - this review
   * - The named longest return route is not the longest. The read data
       pins lie in each macro's lower 16.44 um, so bank 3's lower
       west-column macro to ``u_lane0`` is about 25 um longer than bank 0's
       to ``u_lane3``.
     - minor
     - The return path's budget names the longest route and keeps 330 um
       of wire, which covers its 322 um.
     - sign-off ``slack`` and the flat timing of ``hailar_sched_2_0``, and
       ``make compare-2.0``, which gives the return nets' wire

The review also found sound, with its own figures: the column height
(336.67 um in a core of 336.96 um), the channel (90 M5 tracks for 75 pins a
macro row), the M6 tracks over the east column (about 515 free for 110), the
strip's area (its logic fills 46%), the return path (715 ps of 1,052 ps,
with at least 312 ps of margin with an RVT bank select), the power
arithmetic (2.69 mW from the views, 4.5, 1.8 and 72 mW), the drop-in's
outline, pins, latencies and whole-line access, and scan, resets and
clocking, which the 16 macros do not change.

Release 3.0
===========

Release 3.0 lays the top out again in an outline of at most 176 x 300 um,
with the store in two columns of four 256x64 macros (specification, section
Release 3.0). Its section of the specification was reviewed against the
statement of work by a reviewer who had no part in it and got only those two
documents and the kit's views of the macro. The rows of the architecture's
own review of the derivative come first.

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A plan that shrinks the partition to 96.4 x 64.3 um to reach 300 um
       moves its starting utilization to 57.7% against the required 52%.
     - serious
     - The partitions are release 1.4.1's, unchanged, with channels of
       8.10 um, since 4 x 67.50 + 3c + 4.32 <= 300 allows up to 8.56 um.
       The derivative has no partition level of its own.
     - the project's floorplan check (52%, 1.5:1, channels at most 12 um)
       and sign-off's goals of ``hailar_sched_3_0`` (width, height, area)
   * - West pins of a shrunk partition would pass its fetch-buffer macros on
       172 M4 tracks for 225 signals.
     - minor
     - None needed, because the partition is not changed.
     - release 1.4.1's partition, which is reused
   * - A plan that also puts west ports on M4 north and south of the store
       breaks release 1.4's pin layers, and the frozen pin order would not
       show it.
     - minor
     - Every west port stays on M6, spread over the whole west edge.
     - the project's floorplan check of pin sides and layers on the placed
       database, whose pins the later stages do not move, and its fault
       that moves a west port to M4
   * - The longest return route was put at 195 um. From bank 0's row to
       ``u_lane3`` it is about 200 um south and 45 um east.
     - minor
     - The specification budgets the longest return with its true length.
     - sign-off ``slack`` of ``hailar_sched_3_0`` and the comparison table's
       longest return net
   * - With the store centred, bank 3's return north to ``u_lane0`` is the
       longest, about 269 um, because the read data pins lie in each
       macro's lower 18.2 um. The budget covered bank 0's route south.
     - minor
     - The store's bottom edge is put where both returns run 219.4 um north
       or south (77.04 um), and the budget keeps about 260 um of wire.
     - sign-off ``slack`` of ``hailar_sched_3_0`` and the comparison table's
       longest return net
   * - The store's y was not stated on the M4 grid, so the macros' pins
       could fall off their tracks.
     - minor
     - The floorplan puts the store's y on the 48 nm grid and derives it in
       the script from the read pins' place.
     - sign-off ``routing`` of ``hailar_sched_3_0``
   * - The channel gives every west-column pin an M5 track of its own
       (6.75 um). A pin rises to M6 beside its own y, so the pins share the
       channel's tracks, and the strip loses 4.6 um that its buses need.
     - minor
     - The channel is the two columns' row halos, 2.192 um and 45 M5
       tracks, and the strip keeps 21.39 um. The first layout with 140
       tracks left 5,943 global-route edges over capacity, the halos 244.
     - the run record of release 3.0's layouts, and sign-off ``routing``
       of ``hailar_sched_3_0``
   * - The RTL freeze section fixes the top's die at 159.84 x 341.28 um, and
       the floorplan check holds the layout to it.
     - minor
     - The RTL freeze section names release 3.0's own outline, and the
       check of release 3.0 holds its own outline, columns, channel, pins
       and layers.
     - ``make check-floorplan-top-3.0``

The review also found sound, with its own figures: the stack (8.10 um
channels on the 2.16 um grid, a core of 294.30 um in 1,090 rows), the width
and area (175.824 um and 52,505 um\ :sup:`2`), the macro's 139 pins on M4 and
its M1 to M4 obstructions, about 383 free M6 tracks over an east-column bank
row, the west ports' spacing (at least 11 M6 pitches), the return budget's
wire rate, the store's power (57.6 mW), scan (43 ports over the strip, 126
M6 tracks in each partition channel and 33 over ``u_lane0`` for its 9 scan
wires), the logic's area (a density of about 0.33) and the spare lattice
(about 44 clusters in the strip and up to 29 north and south, under the 2%
share's 72). It noted that ``u_lane0``'s scan input wire, much shorter than
before, may use up its hold margin at the fast corner, which the flat
timing's repair round covers.
