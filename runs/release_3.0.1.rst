Release 3.0.1
=============

Release 3.0.1 is release 3.0 with the barrier's commit-and-fire mend and the
ring reset order mend (specification, sections Mask commit and fire and
Ring reset alone). The top is synthesized from the mended RTL and laid out again in flow variant ``3_0_1`` on release
1.4.1's partitions, in release 3.0's floorplan. This file records the
layouts that decided its settings and its sign-off.

Faults and mends
----------------

Both faults were seen in the bench phases that the mend adds, on release
3.0's RTL (``make mend-cases-3.0.1``)::

  ok   mend_cases: commit_fire fails on hailar_sched_3_0: ERROR cycle 7627:
       commit_fire, member removed, arrival at commit edge +0: seen A still in
       bar.wait, B out at pick + 13, BAR_NONMEMBER 0, expected (arrival first)
       A out at pick + 14, B out at pick + 14, BAR_NONMEMBER 0
  ok   mend_cases: ring_reset_response fails on hailar_sched_3_0: ERROR cycle
       3691: ring_reset_response, read of 0x015, pin falling 0.5 ns after edge
       r + 4: response word 1 is 00000000 (valid 1) at edge r + 6, ring edge 2
       after the fall, expected 00020008 at r + 6

The first form of the barrier mend kept the fire in the commit's cycle but
still blocked a fire in the cycle after a fire of the same group. A new mask
whose every member arrived in the commit's cycle then fired a cycle late
(release 3 cycles after the arrival against the interface's 2), which the
bench's fourth form (members replaced) shows::

  ERROR cycle 25326: commit_fire, members replaced, C and D 1 edge after B,
  arrival at commit edge +0: seen A out at pick + 14, B out at pick + 14, C
  out at pick + 16, D out at pick + 16, BAR_NONMEMBER 0, expected (B's
  arrival, the commit, C's and D's arrivals) A out at pick + 14, B out at
  pick + 14, C out at pick + 15, D out at pick + 15, BAR_NONMEMBER 0

The mend now counts only the arrivals that survive the cycle's clear. The
sign-off mutation check of the first bench left two mutants of the new
logic alive (the kept flag of lane 0 thread 0, and the commit clear of one
thread of group 0); the bench's present phases catch both
(``tb/README.rst``).

Each half of ``make mend-cases-3.0.1`` was seen to fail on a bad input, with
the two designs swapped on the command line
(``MEND_CASES_FAULTY=hailar_sched_3_0_1 MEND_CASES_MENDED=hailar_sched_3_0``)::

  FAIL mend_cases: commit_fire passed on hailar_sched_3_0_1, which has the fault
  FAIL mend_cases: ring_reset_response passed on hailar_sched_3_0_1, which has the fault
  FAIL mend_cases: commit_fire did not pass on hailar_sched_3_0
  FAIL mend_cases: ring_reset_response did not pass on hailar_sched_3_0

Layouts
-------

The first layout took release 3.0's settings unchanged and met sign-off's
timing, but failed the spare check. The mended netlist holds 5.7% more
standard-cell area, and the placer spread it over more lattice points: four
of them held only the issue counters of ``u_regs``, which stood 20 to 50 um
into the channel between ``u_lane1`` and ``u_lane2``. The channel's soft
blockages do not hold the placer, and hard ones stand over the channel's
tap cells, which the detailed placer then refuses (run h). The variants ran
in scratch flow variants of the same build folder at four threads, from the
first mend's netlist unless stated. Spares are the lattice's clusters at
global placement, less those dropped, plus the routed top's patch.

==================================================  ================  ===========  ================
Run                                                 Spares            Share        Setup, hold (ps)
==================================================  ================  ===========  ================
first: release 3.0's settings                       55 + 9 = 64       2.13%        +33.9, +10.3
d: density 0.79                                     51 + 12 = 63      not run      not run
h: the far channel blockages made hard              placement failed  n/a          n/a
p: clusters dropped within 11 um                    55 - 12 + 16      2.01%        +24.4 (flow)
q: clusters dropped within 10 um                    55 - 5 + 11       not run      not run
r: density 0.79, dropped within 11 um               51 - 11 + 16      1.91%        +22.8 (flow)
final: r's settings, the present mend               51 - 11 + 16      1.75%        +39.1, +10.7
==================================================  ================  ===========  ================

Setup and hold are sign-off's at SS and FF (``signoff run --only timing`` in
an output folder of its own), or the flow's final report where marked. The
density follows the area: 0.75 x 1.057 = 0.79 keeps the strip's spread of
release 3.0, and brought the lattice from 55 points to 51. A point's cluster
is dropped (``flow/common/spare_prune.tcl``) when every logic cell within 11
um of its centre, one lattice pitch, has another cluster that close. The
lattice itself keeps every cell within one pitch of its point, so the drop
keeps that bound; it left no cell beyond 11 um of a cluster at global
placement. The committed flow at eight threads reproduced run r's DEF and
netlist byte for byte. The final layout's global route has 244 edges over
capacity, none short of tracks, against 331 in release 3.0, and the detailed
router left no violation.

Sign-off
--------

The whole sign-off run of ``hailar_sched_3_0_1`` on the incremental build
of commit 7fa9b04, with ``--record``, ended in SIGNOFF PASS with 31 checks
(``record`` not applicable, since it wrote the figures)::

  PASS  crossings    7 of 7 items passed, 160 s
  PASS  bench        16 of 16 items passed, 641 s
  PASS  gatesim      24 of 24 items passed, 1141 s
  PASS  mutants      2 of 2 items passed, 1881 s
        note: survivor 0 (all): ... lane_thread_table.sv:119: u_lane0.u_thread_table.g_thread[6].cur_q inverted ...
        note: survivor 9 (all): ... ring_core_regs.sv:133: u_regs.issue_count[88] stuck at 0 ...
  PASS  faults       2 of 2 items passed, 70 s
  figures: ... synth_cells=15840 die_area_um2=52505 ... cell_area_um2=3279.6 wire_length_um=3.0947e+05
           power_mw=147.73 period_ns=1.052 setup_slack_ns=0.039087 hold_slack_ns=0.010695 ...
  SIGNOFF PASS hailar_sched_3_0_1: 31 passed; not applicable: antenna, rebuilt, record

The whole run with the release bars that followed, in an output folder of
its own (``signoff run --release``, on CPUs 10 to 14 beside the CI run),
ended in SIGNOFF PASS with 32 checks, its record check 21 of 21 against the
recorded figures. Its mutation check ended 3,502 s into the run::

  PASS  mutants      2 of 2 items passed, 3502 s
  PASS  faults       2 of 2 items passed, 72 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS hailar_sched_3_0_1: 32 passed; not applicable: antenna, rebuilt

The first whole run, before the configuration listed the new crossing,
failed only ``crossings`` (the clk side's reset synchronizer fed from
``u_ring_reset.hold[1]``, a crossing with no entry), ``record`` (no row yet)
and the spare fault (the spare check itself failed on that layout).

The project's checks of the final layout, run one by one on the same
build, all passed:

=============================  ===============================================
Check                          Result
=============================  ===============================================
``check-floorplan-top-3.0.1``  PASS, 3,425 flops on chains 0 to 20, 0 loose
``final-chains-top-3.0.1``     PASS, 3,425 of 3,425 scan flops on chains
``scan-top-3.0.1``             PASS, 64 bits through each of 21 chains
``reset-x-3.0.1``              PASS, every control output known for 400
                               cycles after reset
``flat-timing-top-3.0.1``      func SS +21 ps setup, func FF +11 ps hold
``clocks-top-3.0.1``           PASS at SS and FF, partition means within
                               52.6 ps of the top's
``slvt-final-top-3.0.1``       7.00% of 24,556 cells
``spares-top-3.0.1``           PASS, 56 clusters, 1.75%, 12.47 um
``drop-sum-3.0.1``             VDD 1.091% + 0.514% = 1.604%, VSS 1.107% +
                               0.552% = 1.659%
``mend-cases-3.0.1``           both phases fail on release 3.0's RTL and pass
                               on release 3.0.1's
``handoff-3.0.1``              PASS, 107 read-back checks
=============================  ===============================================

Not run
-------

* ``make release`` was not run for release 3.0.1. The sign-off runs above
  are on the incremental build, whose release 3.0 layout reproduced release
  3.0's recorded timing (+33.3 ps setup, +12.1 ps hold).
* The mended ring reset order was checked in simulation and by sign-off's
  crossing check; the clk side's reset synchronizer now has its asynchronous
  clear from a flop of scan chain 20, which toggles during shift. The scan
  shift run passed, and no test-pattern generation was run.
