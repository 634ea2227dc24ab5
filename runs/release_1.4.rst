Releases 1.4 and 1.4.1
======================

Release 1.4 is the 950 MHz grade with spare cells at both levels, laid out
in flow variant ``1_4`` inside release 1.3's outlines, macro places, pins and
pin order (``runs/release_1.4_layout.rst``, ``runs/release_1.4_hold.rst``).
Release 1.4.1 is the stall-count fix as a metal-only ECO of release 1.4's
partition on two spares (``runs/eco_stall_count.rst``). Releases 1.0 to 1.3
are built as before.

Record runs
-----------

The four new configurations were recorded with ``signoff run --record`` on
layouts built by the make targets that ``make signoff`` runs, at eight
threads. ``sched_lane_1_4`` ended in SIGNOFF PASS with 30 checks. Three runs
each failed one check that was then corrected without changing a layout or
a figure: ``sched_lane_1_4_1`` its frozen check, whose ``layers`` list named
the layers that may change where it names those that must not;
``hailar_sched_1_4`` its spare fault, whose clean copy had 51 clusters
against a minimum of 52 written from an earlier layout; and
``hailar_sched_1_4_1`` its levels check, which read that partition's failed
report. The frozen check alone and the faults check alone then passed on
the same layouts. Commits ac2eb34 and 2735f1a added the rows to
``runs/signoff.csv``.

Release run
-----------

``make release`` ran on a fresh clone of commit 2735f1a with an empty
``build/`` (a link to an empty cache folder). It started at 10:19:51 UTC and
ended at 13:02:00 UTC, 9,729 s in all (9,477 s for ``make signoff``), and
ended with ``5 passed, 2 failed``. All 120 steps of ``make signoff`` passed,
every configuration in SIGNOFF PASS with the release bars. The sign-off runs
of releases 1.0, 1.1 and 1.2 went side by side on five CPUs each, and the
pairs of releases 1.3, 1.4 and 1.4.1 followed on the CPUs of releases 1.0,
1.1 and 1.2 as each of those tops ended (partitions 1,299 to 1,597 s, tops
2,200 to 2,330 s). Memory in use, sampled every 20 s, peaked at 27 GB of 47.

From ``build/release/summary.txt``::

  sched_lane                     SIGNOFF PASS sched_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  hailar_sched                   SIGNOFF PASS hailar_sched: 30 passed; not applicable: lock, frozen, antenna, rebuilt
  sched_lane_eco                 SIGNOFF PASS sched_lane_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
  hailar_sched_eco               SIGNOFF PASS hailar_sched_eco: 31 passed; not applicable: lock, antenna, rebuilt
  sched_lane_1_2                 SIGNOFF PASS sched_lane_1_2: 30 passed; not applicable: lock, antenna, rebuilt, levels
  hailar_sched_1_2               SIGNOFF PASS hailar_sched_1_2: 31 passed; not applicable: lock, antenna, rebuilt
  sched_lane_950                 SIGNOFF PASS sched_lane_950: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  hailar_sched_950               SIGNOFF PASS hailar_sched_950: 31 passed; not applicable: lock, antenna, rebuilt
  sched_lane_1_4                 SIGNOFF PASS sched_lane_1_4: 30 passed; not applicable: lock, antenna, rebuilt, levels
  hailar_sched_1_4               SIGNOFF PASS hailar_sched_1_4: 31 passed; not applicable: lock, antenna, rebuilt
  sched_lane_1_4_1               SIGNOFF PASS sched_lane_1_4_1: 30 passed; not applicable: lock, antenna, rebuilt, levels
  hailar_sched_1_4_1             SIGNOFF PASS hailar_sched_1_4_1: 31 passed; not applicable: lock, antenna, rebuilt

The clean clone had no reference lock beside it, so the lock check was not
applicable in every configuration; ``signoff lock`` in the project passes.
The record check passed in all four new configurations, and the figures of
the release run equal those of the record runs.

The hand-off views of releases 1.0 to 1.3 were built and read back. Those
of releases 1.4 and 1.4.1 were built, and their read-back failed one check
in each partition view::

  FAIL sched_lane_ss_func parasitics: 392 drivers without parasitics (0 open outputs left out)

The 392 drivers are the spares' open outputs (eight in each of 49
clusters; 390 in release 1.4.1, which uses two of them). The read-back reads
the partition alone from its Verilog netlist, which gives an unconnected
pin the net ``NULL``, and the check took only a pin without a net as open.
Commit 147fae8 takes ``NULL`` as open too. The clone was then moved to that
commit, which changes nothing but ``flow/handoff/flat_slacks.tcl``, and
``make handoff-1.4`` and ``make handoff-1.4.1`` ran again in it on the same
databases: both read-backs passed. The release of 1.4 and 1.4.1 thus passed
every sign-off configuration and project check at commit 2735f1a, and its
hand-off read-back at commit 147fae8. A whole release run on a clean clone
of 147fae8 was not run.

Exact rebuild
-------------

The clone's routed netlists and DEF of releases 1.0, 1.1.1, 1.2 and 1.3, at
both levels, came out byte-equal to release 1.3's release run (commit
f625766), and their GDS files, the merged top of release 1.1.1 among them,
equal layer by layer in the project's layer comparison with no layer
allowed to differ. Release 1.4's and 1.4.1's netlists and DEF were
byte-equal to those of the recording build.

Figures
-------

``make compare-1.4`` in the release run::

                          lane 1.3    lane 1.4  lane 1.4.1     top 1.3     top 1.4   top 1.4.1
  cells (placed)             21702       21900       21900       20613       21056       21056
  cell area (um2)           3627.8      3656.9      3656.9      2919.4      2973.6      2973.6
  spare clusters                 -          49           -           -          51           -
  spare cells                    -         490           -           -         510           -
  spare area (um2)               -        49.3           -           -        51.3           -
  power (mW)                 21.27       21.36       21.36      147.03      147.57      147.57
  leakage SS (uW)            379.6       377.7       377.7      1178.1      1172.7      1172.7
    cells (uW)               121.8       119.9       119.9       146.9       141.5       141.5
  hold buffers                 547         333         333         431         449         449
    register paths              19           0           0           0           0           0
  setup SS (ps)              +28.7       +26.1       +26.1       +36.3       +22.0       +22.0
  hold FF (ps)               +10.3        +7.8        +7.8        +8.6        +9.8        +9.8

  flat timing (ps)     setup SS   hold FF  (worst of func and shift)
  1.3                      +18.0     +10.0
  1.4                      +21.0     +10.0
  1.4.1                    +21.0     +11.0

The spare counts of release 1.4.1 are left blank because its spare check is
not run there: two of its spares are in use. Excerpts of the new
configurations' sign-off reports are in ``signoff/reports/`` (``*_1_4.txt``
and ``*_1_4_1.txt``), and of their project checks in
``signoff/reports/own_checks_1_4.txt`` and ``own_checks_1_4_1.txt``.

CI
--

``.ci/run`` on a fresh clone of commit ac2eb34 with an empty ``HOME``
passed 28 of 28 steps in 1,348 s, while a sign-off run of release 1.4.1's
top shared four of its CPUs. Later commits change records, documents, the
layout pictures and their script, and the hand-off read-back.
