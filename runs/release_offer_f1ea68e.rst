Release run of the releases on offer, commit f1ea68e (not finished)
===================================================================

``make release`` was started on a clean clone of commit f1ea68e, with an
empty build folder, on 2026-12-26, and was still running when
the work landed; this record gives what it had reached.

* Every build step of ``make signoff`` passed (40 of 40 at the time of
  landing), from release 1.0's partition to release 3.0.1's top.
* The routed tops of releases 1.1.2, 1.4.2, 2.0.1 and 3.0.1 came out
  byte-equal, in ``6_final.def`` and in ``6_final.v``, to those of the
  incremental build on which their sign-off was recorded (commit fef122c for
  the first three, 7fa9b04 for 3.0.1).
* Sign-off with the release bars: ``sched_lane_eco`` SIGNOFF PASS with 30
  checks, ``sched_lane_1_4_1`` SIGNOFF PASS with 30 checks and
  ``hailar_sched_1_1_2`` SIGNOFF PASS with 31 checks. In the clone's folder
  the lock check had no locked copy to compare with and was not applicable,
  which is why each count is one lower than in the runs of the working
  checkout.
* ``hailar_sched_1_4_2``, ``hailar_sched_2_0_1`` and ``hailar_sched_3_0_1``
  were still running, and the project's checks and the hand-offs had not
  started. No verdict of the release run is claimed for them; their
  sign-off stands on the runs of the incremental builds.
