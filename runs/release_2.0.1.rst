Release 2.0.1
=============

Release 2.0.1 is release 2.0 with the barrier's commit-and-fire mend and the
ring reset order mend (specification, sections Mask commit and fire and Ring
reset alone). Its top is synthesized from the mended sources with release
2.0's bank of four 256x32 macros (``build/flow/hailar_sched/synth_2_0_1``)
and laid out again in flow variant ``2_0_1`` in release 2.0's floorplan on
release 1.4.1's partitions. This file records the two layouts that decided
its settings, and its sign-off.

Mend cases
----------

``make mend-cases-2.0.1`` runs the bench's two phases of the mends alone.
Both fail on release 2.0's RTL with their own errors and pass on release
2.0.1's::

  ok   mend_cases: commit_fire fails on hailar_sched_2_0: ERROR cycle 7627:
       commit_fire, member removed, arrival at commit edge +0: seen A still in
       bar.wait, B out at pick + 13, BAR_NONMEMBER 0, expected (arrival first)
       A out at pick + 14, B out at pick + 14, BAR_NONMEMBER 0
  ok   mend_cases: ring_reset_response fails on hailar_sched_2_0: ERROR cycle
       3691: ring_reset_response, read of 0x015, pin falling 0.5 ns after edge
       r + 4: response word 1 is 00000000 (valid 1) at edge r + 6, ring edge 2
       after the fall, expected 00020008 at r + 6
  ok   mend_cases: commit_fire passes on hailar_sched_2_0_1
  ok   mend_cases: ring_reset_response passes on hailar_sched_2_0_1

With the designs swapped on the command line
(``MEND_CASES_2_0_1_FAULTY=hailar_sched_2_0_1
MEND_CASES_2_0_1_MENDED=hailar_sched_2_0``) all four lines fail.

Layouts
-------

1. Release 2.0's settings. The repair after routing stopped on the enable
   checks of the barrier's mask clock gates from ``scan_en`` (-44.1 ps in
   the layout's constraints, 721 ends under the margin), paths that only the
   layout's constraints time, and the round against the flat references on
   them again (-47.8 ps). Sign-off's timing group passed, but the flat
   timing kept +2 ps at SS against its bound of +10 ps, on the error flags'
   cone from the barrier (``u_barrier.arrived[104]`` to
   ``u_regs.error_flags[0]``: 880 ps of logic, the capture clock 41 ps
   earlier than the launch). The spare lattice kept 66 clusters, and the
   configuration's fault ``spare_cluster_removed`` (cluster 33 of 66 taken
   out) left every cell within 12.45 um, so the spare check could not be
   seen to fail.
2. Scan enable's setup budget taken off in the layout's constraints and in
   those of the round against the flat references
   (``constraints/hailar_sched_2_0_1_flow.sdc``, ``_mend.sdc``), density
   0.70 in place of 0.56, and the spare lattice pruned as in release 3.0.1
   (41 of 46 clusters kept, 6 patched after routing). The layout's own setup
   at SS after routing +16.0 ps; flat timing +20 ps setup, +11 ps hold; 47
   spare clusters, 1.33% of the other cells' area, every logic cell within
   12.39 um, and with one cluster taken out the spare check fails at
   19.44 um. Rebuilt from the same inputs, the layout came out byte-equal in
   DEF and netlist. This is the release's layout.

Global routing of the final layout left 2,013 edges over capacity, 180 of
them short of tracks (release 2.0: 495 and 6); detailed routing ended with no
violation.

Sign-off
--------

Both runs were on the incremental build of commit fef122c, with
``sched_lane_1_4_1`` as the top's level. The whole run of ``hailar_sched_2_0_1`` that
recorded its figures in ``runs/signoff.csv`` (``signoff run --record``)
ended in SIGNOFF PASS with 31 checks, and the whole run with the release
bars that followed it (``signoff run --release``) in SIGNOFF PASS with 32
checks, its record check 21 of 21 (``signoff/reports/hailar_sched_2_0_1.txt``).
Figures of the recording run: setup at SS +28.6 ps, hold at FF +11.0 ps, power on
the workload 162.31 mW (an estimate), static drop at the top 1.819% and 1.796% (VDD and
VSS), with the partition's 2.333% and 2.348%; 28 of 30 mutants, 20 of 20 control mutants; frozen check 4 of 4 (ports, pins,
pin order and outline of the predecessor's top); spares 47 clusters, 1.33%, every logic cell within 12.39 um. The partition's configuration, ``sched_lane_1_4_1``, is release 1.4.1's, signed off on the incremental build of commit 7fa9b04 and unchanged since; its report is the level that the top's run reads.

The project's checks of the release all passed on the same layout
(``signoff/reports/own_checks_2_0_1.txt``), and ``make handoff-2.0.1`` built its
hand-off views and read them back, 107 checks.
