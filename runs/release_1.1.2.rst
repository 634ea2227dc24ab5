Release 1.1.2
=============

Release 1.1.2 is release 1.1.1 with the barrier's commit-and-fire mend and
the ring reset order mend (specification, sections Mask commit and fire and
Ring reset alone). Its top is synthesized from the mended sources
(``build/mend_1_1_2/src``) at 850 MHz as release 1.0's was, and laid out
again in flow variant ``1_1_2`` in release 1.0's floorplan, with release
1.0's settings, on release 1.1's ECO partition. This file records its layout
and sign-off.

Mend cases
----------

``make mend-cases-1.1.2`` runs the bench's two phases of the mends alone at
the product's clock, 1.176 ns. Both fail on release 1.1.1's RTL with their
own errors and pass on release 1.1.2's::

  ok   mend_cases: commit_fire fails on hailar_sched_eco: ERROR cycle 6873:
       commit_fire, member removed, arrival at commit edge +0: seen A still in
       bar.wait, B out at pick + 13, BAR_NONMEMBER 0, expected (arrival first)
       A out at pick + 14, B out at pick + 14, BAR_NONMEMBER 0
  ok   mend_cases: ring_reset_response fails on hailar_sched_eco: ERROR cycle
       3302: ring_reset_response, read of 0x015, pin falling 0.5 ns after edge
       r + 4: response word 1 is 00000000 (valid 1) at edge r + 6, ring edge 2
       after the fall, expected 00020008 at r + 6
  ok   mend_cases: commit_fire passes on hailar_sched_1_1_2
  ok   mend_cases: ring_reset_response passes on hailar_sched_1_1_2

With the designs swapped on the command line
(``MEND_CASES_1_1_2_FAULTY=hailar_sched_1_1_2
MEND_CASES_1_1_2_MENDED=hailar_sched_eco``) all four lines fail. The bench
patch was written against release 1.4.1's testbench and applies to release
1.1's with line offsets only.

Layout
------

The first layout, with release 1.0's settings unchanged, met every check:
sign-off setup at SS +6.0 ps and hold at FF +10.2 ps (release 1.1.1: +42
and +10 ps), flat timing +0.4 ps setup and +11 ps hold, no SLVT cells.
Global routing left 89 edges over capacity and none short of tracks; detailed
routing ended with no violation. The setup margin is 36 ps less than
release 1.1.1's: the worst ends at SS are the paths from the barrier's fire
registers into the error flags (+6.0 and +11.6 ps) and into the release
register (+13.4 ps), logic that the mend deepens, and release 1.0's settings
keep no margin beyond the limit.

Sign-off
--------

Both runs were on the incremental build of commit fef122c, with
``sched_lane_eco`` as the top's level. The whole run of ``hailar_sched_1_1_2`` that
recorded its figures in ``runs/signoff.csv`` (``signoff run --record``)
ended in SIGNOFF PASS with 31 checks, and the whole run with the release
bars that followed it (``signoff run --release``) in SIGNOFF PASS with 32
checks, its record check 21 of 21 (``signoff/reports/hailar_sched_1_1_2.txt``).
Figures of the recording run: setup at SS +6.0 ps, hold at FF +10.2 ps, power on
the workload 133.00 mW (an estimate), static drop at the top 1.648% and 1.623% (VDD and
VSS), with the partition's 2.108% and 2.117%; 28 of 30 mutants, 20 of 20 control mutants; frozen check 4 of 4 (ports, pins,
pin order and outline of the predecessor's top); spares none (no spare cells at this level). The partition's configuration, ``sched_lane_eco``, was signed off again beside it: the run that wrote its figures (unchanged in ``runs/signoff.csv``) ended in SIGNOFF PASS with 30 checks and the run with the release bars in SIGNOFF PASS with 31.

The project's checks of the release all passed on the same layout
(``signoff/reports/own_checks_1_1_2.txt``), and ``make handoff-1.1.2`` built its
hand-off views and read them back, 107 checks.
