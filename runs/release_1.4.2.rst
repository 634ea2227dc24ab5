Release 1.4.2
=============

Release 1.4.2 is release 1.4.1 with the barrier's commit-and-fire mend and
the ring reset order mend (specification, sections Mask commit and fire and
Ring reset alone). Its top is release 3.0.1's synthesis of the mended
sources, laid out again in flow variant ``1_4_2`` in release 1.4's floorplan
on release 1.4.1's partitions. This file records the four layouts that
decided its settings, and its sign-off.

Mend cases
----------

``make mend-cases-1.4.2`` runs the bench's two phases of the mends alone.
Both fail on release 1.4.1's RTL with their own errors and pass on release
1.4.2's::

  ok   mend_cases: commit_fire fails on hailar_sched_1_4_1: ERROR cycle 7627:
       commit_fire, member removed, arrival at commit edge +0: seen A still in
       bar.wait, B out at pick + 13, BAR_NONMEMBER 0, expected (arrival first)
       A out at pick + 14, B out at pick + 14, BAR_NONMEMBER 0
  ok   mend_cases: ring_reset_response fails on hailar_sched_1_4_1: ERROR
       cycle 3691: ring_reset_response, read of 0x015, pin falling 0.5 ns
       after edge r + 4: response word 1 is 00000000 (valid 1) at edge r + 6,
       ring edge 2 after the fall, expected 00020008 at r + 6
  ok   mend_cases: commit_fire passes on hailar_sched_1_4_2
  ok   mend_cases: ring_reset_response passes on hailar_sched_1_4_2

With the designs swapped on the command line
(``MEND_CASES_1_4_2_FAULTY=hailar_sched_1_4_2
MEND_CASES_1_4_2_MENDED=hailar_sched_1_4_1``) all four lines fail.

Layouts
-------

Each layout was judged by the sign-off command's timing group
(``signoff run --only timing``) and the project's flat timing.

1. Release 1.4's settings. The repair after the clock tree stopped after 7
   resizes on the enable checks of the barrier's mask clock gates from
   ``scan_en`` (-35.8 ps in the layout's constraints). Those paths exist only
   in the layout's constraints, which time scan enable as a plain input at
   the functional clock; sign-off holds ``scan_en`` at 0 in func and at 1 in
   shift. The other ends were left unrepaired: sign-off setup at SS -36.7 ps,
   34 of 8,307 ends missing, on the return selects' fan-outs, the error
   flags' cone from the barrier, the stall and issue counters and the scan
   inputs into ``u_lane3``.
2. Scan enable's setup budget taken off in the layout's constraints
   (``constraints/hailar_sched_1_4_2_flow.sdc``). The repair after the tree
   then ran (8,641 resizes, 831 buffers), but the repair after routing
   stopped on ``scan_out[14]``, a partition's chain output that the layout's
   constraints time 30 ps harder than sign-off. The clock tree had one level
   more than release 1.4's (depth 3 to 9 against 3 to 8 for 3,384 sinks
   against 3,247), so the mean clock arrival that sign-off counts the port
   budgets from moved from about 368 to 398 ps, and the scan inputs' paths
   into ``u_lane2`` and ``u_lane3`` missed: sign-off setup -54.8 ps, 83 ends.
3. Density 0.70 in place of 0.55, the spare lattice pruned as in release
   3.0.1 (42 of 48 clusters kept) and patched after routing (11 clusters), and
   the repair round against the flat timing's references with release 3.0's
   constraints of that round. The top's own register paths met in the
   layout's constraints, but both repairs after routing stopped on
   ``scan_out[14]`` again (-42.1 ps, 5 ends) and the round against the flat
   references changed 2 cells: sign-off setup -49.9 ps, 39 ends, the scan
   inputs into ``u_lane2`` (-49.9 ps) and three register paths near -35 ps.
4. Release 2.0's router settings (``tools/router_settings_2_0.tcl``, read
   by ``flow/hailar_sched/post_pdn_1_4_2.tcl``), which repair the ends within
   reach when others cannot meet. The layout's own setup at SS after routing
   went from -42.1 to +35.4 ps, and after the round against the flat
   references +31.8 ps. Sign-off setup at SS +34.7 ps, hold at FF +10.6 ps;
   flat timing +17 ps setup, +11 ps hold; 53 spare clusters (42 of the
   lattice, 11 patched), 1.70% of the other cells' area, every logic cell
   within 12.29 um. This is the release's layout.

Global routing of the final layout left 33 edges over capacity and none short
of tracks; detailed routing ended with no violation.

Sign-off
--------

Both runs were on the incremental build of commit fef122c, with
``sched_lane_1_4_1`` as the top's level. The whole run of ``hailar_sched_1_4_2`` that
recorded its figures in ``runs/signoff.csv`` (``signoff run --record``)
ended in SIGNOFF PASS with 31 checks, and the whole run with the release
bars that followed it (``signoff run --release``) in SIGNOFF PASS with 32
checks, its record check 21 of 21 (``signoff/reports/hailar_sched_1_4_2.txt``).
Figures of the recording run: setup at SS +34.7 ps, hold at FF +10.6 ps, power on
the workload 147.65 mW (an estimate), static drop at the top 1.817% and 1.789% (VDD and
VSS), with the partition's 2.331% and 2.341%; 28 of 30 mutants, 20 of 20 control mutants; frozen check 4 of 4 (ports, pins,
pin order and outline of the predecessor's top); spares 53 clusters, 1.70%, every logic cell within 12.29 um. The partition's configuration, ``sched_lane_1_4_1``, is release 1.4.1's, signed off on the incremental build of commit 7fa9b04 and unchanged since; its report is the level that the top's run reads.

The project's checks of the release all passed on the same layout
(``signoff/reports/own_checks_1_4_2.txt``), and ``make handoff-1.4.2`` built its
hand-off views and read them back, 107 checks.
