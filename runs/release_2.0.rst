Release 2.0
===========

Release 2.0 is the derivative whose store banks are each built from four
256x32 macros, as a drop-in for release 1.4, laid out in flow variant
``2_0`` of the top on release 1.4.1's routed partition
(``runs/release_2.0_layout.rst``). This file records its release run, in
which releases 1.0 to 1.4.1 were built and signed off again beside it.

Release run
-----------

``make release`` ran on a fresh clone of commit 06bca80 with an empty
``build/`` (a link to an empty cache folder) and an empty ``HOME``. It
started at 19:00:10 UTC and ended at 21:28:27 UTC on 2026-12-25, 8,897 s in
all (8,633 s for ``make signoff``), and ended with ``8 passed, 0 failed``.
All 139 steps of ``make signoff`` passed, and every one of the thirteen
configurations ended in SIGNOFF PASS with the release bars. Unlike release
1.4's run, the clone had the reference lock beside it, so the lock check ran
in every configuration and passed.

The partitions' sign-off runs took 882 to 1,174 s and the tops' 1,600 to
1,878 s (release 2.0's top 1,770 s), side by side on the CPU sets that
``signoff.mk`` gives each release (2.0 follows on release 1.0's set).
Memory in use, sampled every 20 s, peaked at 25 GB of 47.

From ``build/release/summary.txt``::

  sched_lane                     SIGNOFF PASS sched_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  hailar_sched                   SIGNOFF PASS hailar_sched: 31 passed; not applicable: frozen, antenna, rebuilt
  sched_lane_eco                 SIGNOFF PASS sched_lane_eco: 31 passed; not applicable: antenna, rebuilt, levels
  hailar_sched_eco               SIGNOFF PASS hailar_sched_eco: 32 passed; not applicable: antenna, rebuilt
  sched_lane_1_2                 SIGNOFF PASS sched_lane_1_2: 31 passed; not applicable: antenna, rebuilt, levels
  hailar_sched_1_2               SIGNOFF PASS hailar_sched_1_2: 32 passed; not applicable: antenna, rebuilt
  sched_lane_950                 SIGNOFF PASS sched_lane_950: 30 passed; not applicable: antenna, rebuilt, levels, faults
  hailar_sched_950               SIGNOFF PASS hailar_sched_950: 32 passed; not applicable: antenna, rebuilt
  sched_lane_1_4                 SIGNOFF PASS sched_lane_1_4: 31 passed; not applicable: antenna, rebuilt, levels
  hailar_sched_1_4               SIGNOFF PASS hailar_sched_1_4: 32 passed; not applicable: antenna, rebuilt
  sched_lane_1_4_1               SIGNOFF PASS sched_lane_1_4_1: 31 passed; not applicable: antenna, rebuilt, levels
  hailar_sched_1_4_1             SIGNOFF PASS hailar_sched_1_4_1: 32 passed; not applicable: antenna, rebuilt
  hailar_sched_2_0               SIGNOFF PASS hailar_sched_2_0: 32 passed; not applicable: antenna, rebuilt

  make signoff                   passed
  make handoff                   passed
  make handoff-eco               passed
  make handoff-1.2               passed
  make handoff-950               passed
  make handoff-1.4               passed
  make handoff-1.4.1             passed
  make handoff-2.0               passed
  release: 8897 s in all
  8 passed, 0 failed

The project's checks of release 2.0 in that run all passed: its scan chains
and shift simulation, the four-state reset run, the flat timing of the top
with the four routed partitions, the clock and SLVT checks, the floorplan
check and its fault, the platform check and its fault, the spare check, the
sum of both levels' drop and its fault, and the comparison with release 1.4.
The record check of ``hailar_sched_2_0`` passed with 21 of 21 items: the
run's figures equal those recorded in ``runs/signoff.csv`` (setup
+30.9 ps, hold +10.9 ps, 162.19 mW, 3.991 operations a cycle).

Hand-off views
--------------

Every release's hand-off views were built and read back in the same run,
each read-back ending in ``handoff: PASS``. Release 2.0's views
(``build/handoff_2_0``: GDS, LEF, Liberty at SS and FF, netlist, SPEF and the
SDC of each mode, for the top and for release 1.4.1's partition) passed all
107 checks of the read-back. The top's LEF has the same digest as release
1.4's top LEF, as a drop-in's outline and pins should.

Exact rebuild
-------------

The clone's routed netlists and DEF of releases 1.0 to 1.4.1, 21 files at
both levels, came out byte-equal to release 1.4's release run (commit
2735f1a), and their 12 GDS files, the merged tops among them, equal layer
by layer in the project's layer comparison with no layer allowed to differ.
Release 2.0's routed database, netlist and DEF came out byte-equal to those
of the incremental build that made the recorded sign-off run (the layout of
commit 539c708), and its GDS equal layer by layer.

Figures
-------

``make compare-2.0`` in the release run::

                           top 1.4     top 2.0
  cells (placed)             21056       27060
  cell area (um2)           2973.6      3454.5
  spare clusters                51          57
  spare cells                  510         570
  spare area (um2)            51.3        57.3
  power (mW)                147.57      162.19
  IR drop (%)                1.817       1.819
  IR drop (mV)               12.72       12.73
  setup SS (ps)              +22.0       +30.9
  hold FF (ps)                +9.8       +10.9
  return nets                 2684        3536
  return wire (um)        101334.3    112573.4
    longest net (um)         129.9       154.4

  flat timing (ps)     setup SS   hold FF  (worst of func and shift)
  1.4                      +21.0     +10.0
  2.0                      +21.0     +11.0

Power and drop are estimates, since each macro's power is a fixed figure.
The excerpt of release 2.0's sign-off report in this run is
``signoff/reports/hailar_sched_2_0.txt``.

Not run
-------

CI is not part of the release run. The landing of commit 06bca80 passed CI
in 900 s; no own ``.ci/run`` was made on it here. The drop-in claim was
checked by the frozen check against release 1.4's final top DEF (ports, pins
and pin order), the locked die goals and the equal LEF digest, not by a
chip-level integration.
