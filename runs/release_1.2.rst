Release 1.2
===========

Release 1.2 lays out the partition and the top again from the release 1.1
RTL, inside the released outlines, macro places, pins and pin order, for
power, area and leakage (``runs/release_1.2_layout.rst``). Releases 1.0 and
1.1.1 are built as before.

Record runs
-----------

The two release 1.2 configurations were recorded with ``signoff run
--record`` on layouts built by the make targets that ``make signoff`` runs
(eight threads), at the settings of commit ccac8c2:
``sched_lane_1_2`` SIGNOFF PASS with 30 checks, then ``hailar_sched_1_2``
SIGNOFF PASS with 31 checks (the record check does not compare a recording
run, so the release runs count one check more). Commit ccac8c2 added their rows to
``runs/signoff.csv``. An earlier record of the top was dropped, because the
partition's GDS had been written again in the meantime (byte-equal netlist
and DEF), so the top's run found no partition run on that GDS and counted
no partition power.

Release run
-----------

``make release`` ran on a fresh clone of commit ccac8c2 with an empty
``build/`` (a link to an empty cache folder). It started at 00:19:08 UTC and
ended at 01:16:44 UTC, 3,456 s in all (3,345 s for ``make signoff``, 32 s
for ``make handoff``, 46 s for ``make handoff-eco`` and 33 s for ``make
handoff-1.2``), and ended with ``4 passed, 0 failed``. All 62 steps of
``make signoff`` passed. The sign-off runs of the three releases went side by
side on five CPUs each, each partition before its top.

From ``build/release/summary.txt``::

  sched_lane                     SIGNOFF PASS sched_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  hailar_sched                   SIGNOFF PASS hailar_sched: 31 passed; not applicable: frozen, antenna, rebuilt
  sched_lane_eco                 SIGNOFF PASS sched_lane_eco: 31 passed; not applicable: antenna, rebuilt, levels
  hailar_sched_eco               SIGNOFF PASS hailar_sched_eco: 32 passed; not applicable: antenna, rebuilt
  sched_lane_1_2                 SIGNOFF PASS sched_lane_1_2: 31 passed; not applicable: antenna, rebuilt, levels
  hailar_sched_1_2               SIGNOFF PASS hailar_sched_1_2: 32 passed; not applicable: antenna, rebuilt

The routed netlists and DEF files of releases 1.0 and 1.1.1 at both levels
had the same SHA-256 as those of the release 1.1.1 run on cadbf6a, and their
GDS files (both partitions, the released top and the top with the ECO
partition merged) were equal to that run's in a layout comparison
(``LayoutDiff`` of the layout viewer's Python module, which reported a
difference when given the ECO and the release 1.0 partition). The release
1.2 netlists and DEF files had the same SHA-256 as those of the recorded
build.

Frozen checks of release 1.2
----------------------------

========================  ====================================================
Configuration             Frozen check (sign-off)
========================  ====================================================
``sched_lane_1_2``        4 of 4 items: ports, pins, pin order and outline
                          unchanged against release 1.1.1's final DEF
``hailar_sched_1_2``      4 of 4 items: ports, pins, pin order and outline
                          unchanged against release 1.1.1's final DEF
========================  ====================================================

Project checks of release 1.2
-----------------------------

Every project check of release 1.2 passed (excerpts in
``signoff/reports/own_checks_1_2.txt``): the final scan chains and scan
shift of both levels, the flat timing of the top with the four 1.2
partitions (setup +0.016 ns at SS, hold +0.008 ns at FF, against +0.010 and
+0.005), the SLVT share (0.91% and 0%), the floorplan and scan targets, the
clock insertion and skew, the hold-buffer targets (0 and 0 buffers on
register paths, 349 and 302 in all against 909 and 862), and the power, area
and leakage targets, of which those listed in ``signoff/pending`` were
reported open:

==========================================  ==============  =================
Target                                      Partition       Top
==========================================  ==============  =================
power (1.1.1, limit)                        19.00 mW        131.27 mW
                                            (19.37, 18.40)  (132.78, 126.1),
                                            open            open
cell area (limit)                           3,564.47 um2    2,811.07 um2
                                            (3,653)         (2,852)
leakage at SS, whole level (limit)          323.59 uW       1,084.52 uW
                                            (251.38), open  (767.88), open
leakage at SS, standard cells (limit)       65.79 uW        53.32 uW (46.04),
                                            (70.92)         open
==========================================  ==============  =================

The sign-off faults of the 1.2 configurations (``hold_buffers_renamed``,
``flat_setup_uncertainty`` and ``slvt_leakage``) each made their check fail
in a copy of the project, inside the sign-off runs above.

Not run or unchecked
--------------------

- The release 1.2 targets that stay open are reported as open by the
  project's checks and listed in ``signoff/pending``: workload power at both
  levels, leakage at SS of both whole levels and of the top's standard
  cells.
- The partition's clock tree settings were judged on estimates after the
  tree, with a scratch script (not committed) that read the release 1.1.1
  workload's activity in the router; the chosen settings were then signed
  off.
