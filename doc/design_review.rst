==========================
Hailar-SCHED design review
==========================

The plan was reviewed against the statement of work before design work began,
by reviewers who had no part in it, and reviewed again before the RTL. Each
finding below was shown with a failing case, and the plan was then corrected.
The last column names the testbench run or other check that covers it.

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
       A coalesced read goes only to partitions that no other bank serves in
       that cycle. Worst case 5 + 4 = 9.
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
     - ``barrier_overlap`` in both arrival orders, and the Murphi message model with
       two overlapping groups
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

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Group 2 is {T5, T9}. T5 arrives and waits, and the mask is rewritten
       to {T9}. T5's arrival is cleared but no release comes, so T5 blocks
       until a core reset. A mask write just before T5's arrival hangs it
       the same way.
     - serious
     - A mask commit that clears a removed thread's arrival also releases
       it, and a non-member arrival is answered with a release and still
       flagged.
     - ``barrier_mask_rewrite`` with a member waiting and with the commit
       just before an arrival, and ``barrier_overlap`` with a non-member arrival
       and wait
   * - ``csrw`` of a register that holds the group number cannot work,
       because the partition has no register data. Decoding the rs1 field
       names group 5 for ``x5`` instead of the value 3.
     - serious
     - ``bar.arrive`` has eight CSR addresses (``0x800`` + *g*) and takes the
       group from the address, so every CSR write form works.
     - ``barrier_loops`` with register and immediate forms and unrelated
       rs1 values
   * - A slot relaunched after a kernel reload still holds valid lines of the
       old kernel and runs it. A thread that arrived and exited leaves a
       release flag that ends its successor's first wait early.
     - serious
     - Exit waits for outstanding fetches, the pending arrival's release and
       busy registers before the slot becomes idle, and launch clears the
       slot's release flag and line valid bits.
     - ``relaunch``
   * - The reset synchronizer's output falls asynchronously and reaches live
       ``clk`` logic, such as the ring handshake, in the middle of a cycle.
       An acknowledge can go out without its error bit, or a ring reset can
       cut a write strobe.
     - serious
     - Two more plain flops of the destination clock follow each reset
       synchronizer, so assertion is synchronous too. The minimum reset
       lengths include them.
     - ``reset_core``, ``reset_ring`` and ``reset_both`` in every cycle of a
       ring access, four-state reset simulation, and the clock-domain crossing
       check
   * - With BREADY going straight to a register, BVALID falls one cycle late
       and the master takes two responses for one write, or a one-cycle BVALID
       pulse is lost while BREADY is low.
     - serious
     - ``axi_bready`` feeds the next state of the B channel registers
       directly, the only input that does not go straight to a register.
       541 ps remain after input delay and uncertainty.
     - ``kernel_load`` with ``axi_bready`` held low, toggled and held high
   * - The ring has no flow control. A four-word mask write sent in eight
       consecutive cycles overruns the crossing, and the last word commits a
       stale staging word.
     - serious
     - The host keeps one access outstanding and sends the next request after
       the response, which every access gets, writes included.
     - ``ring_access`` with accesses back to back at the fastest legal rate
