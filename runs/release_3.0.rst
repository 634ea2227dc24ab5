Release 3.0
===========

Release 3.0 is the derivative of release 1.4.1 in a lower outline,
175.824 x 298.62 um, with the store in two columns of four 256x64 macros,
laid out in flow variant ``3_0`` of the top on release 1.4.1's routed
partition (``runs/release_3.0_layout.rst``). This file records its release
run, in which releases 1.0 to 2.0 were built and signed off again beside it.

Release run
-----------

``make release`` ran on a fresh clone of commit fb285ec with an empty
``build/`` (a link to an empty cache folder) and an empty ``HOME``, beside
the reference lock. It started at 00:11:11 UTC and ended at 02:43:22 UTC on
2026-12-26, 9,132 s in all (8,849 s for ``make signoff``), and ended with
``9 passed, 0 failed``. All 154 steps of ``make signoff`` passed, and every
one of the fourteen configurations ended in SIGNOFF PASS with the release
bars.

The partitions' sign-off runs took 908 to 1,122 s and the tops' 1,664 to
1,819 s (release 3.0's top 1,717 s), side by side on the CPU sets that
``mk/signoff.mk`` gives each release; release 3.0's top followed release
1.4.1's on release 1.2's set. Memory in use, sampled every 20 s, peaked at
27.3 GB of 47.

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
  hailar_sched_3_0               SIGNOFF PASS hailar_sched_3_0: 32 passed; not applicable: antenna, rebuilt

  make signoff                   passed
  make handoff                   passed
  make handoff-eco               passed
  make handoff-1.2               passed
  make handoff-950               passed
  make handoff-1.4               passed
  make handoff-1.4.1             passed
  make handoff-2.0               passed
  make handoff-3.0               passed
  release: 9132 s in all
  9 passed, 0 failed

The project's checks of release 3.0 in that run all passed: its scan chains
and shift simulation, the four-state reset run, the flat timing of the top
with the four routed partitions, the clock and SLVT checks, the floorplan
check and its fault, the spare check, the sum of both levels' drop and its
fault, and the comparison of releases 1.4, 2.0 and 3.0
(``signoff/reports/own_checks_3_0.txt``). The record check of
``hailar_sched_3_0`` passed with 21 of 21 items: the run's figures equal
those recorded in ``runs/signoff.csv`` (setup +33.3 ps, hold +12.1 ps,
147.44 mW, 3.991 operations a cycle).

Hand-off views
--------------

Every release's hand-off views were built and read back in the same run,
each read-back ending in ``handoff: PASS``. Release 3.0's views
(``build/handoff_3_0``: GDS, LEF, Liberty at SS and FF, netlist, SPEF and the
SDC of each mode, for the top and for release 1.4.1's partition, and the pin
table) passed all 107 checks of the read-back.

Exact rebuild
-------------

The clone's routed netlists and DEF of releases 1.0 to 2.0, 23 files, came
out byte-equal to release 2.0's release run (commit 06bca80), and their 13
GDS files, the merged tops among them, equal layer by layer in the
project's layer comparison with no layer allowed to differ. Release 3.0's
routed database, netlist and DEF came out byte-equal to those of the
incremental build that made the recorded sign-off run, and its GDS equal
layer by layer.

Figures
-------

``make compare-3.0`` in the release run::

                           top 1.4     top 2.0     top 3.0
  die width (um)           159.840     159.840     175.824
  die height (um)          341.280     341.280     298.620
  die area (um2)             54550       54550       52505
  cells (placed)             21056       27060       20636
  cell area (um2)           2973.6      3454.5      2891.4
  spare clusters                51          57          53
  spare cells                  510         570         530
  spare area (um2)            51.3        57.3        53.3
  power (mW)                147.57      162.19      147.44
  IR drop (%)                1.817       1.819       1.107
  IR drop (mV)               12.72       12.73        7.75
  setup SS (ps)              +22.0       +30.9       +33.3
  hold FF (ps)                +9.8       +10.9       +12.1
  return nets                 2684        3536        2339
  return wire (um)        101334.3    112573.4     86689.8
    longest net (um)         129.9       154.4       180.1
  
  flat timing (ps)     setup SS   hold FF  (worst of func and shift)
  1.4                      +21.0     +10.0
  2.0                      +21.0     +11.0
  3.0                      +21.0     +11.0

Power and drop are estimates, since each macro's power is a fixed figure.
The excerpt of release 3.0's sign-off report in this run is
``signoff/reports/hailar_sched_3_0.txt``.

Not run
-------

CI is not part of the release run. ``.ci/run`` on a fresh clone of commit
60c91c2, whose build files and checks are those of fb285ec, passed 33 of 33
in 721 s. The outline and pins were checked by the locked die goals, the
frozen check of ports and pin order against release 1.4's final top DEF and
the project's floorplan check, not by a chip-level integration.
