================================
Hailar-SCHED 1.0 release notes
================================

Hailar-SCHED is the microthread scheduler and shared instruction store of one
throughput lane array, built on ASAP7 for 850 MHz at the SS corner. It holds
128 RV32IM microthreads, picks one ready thread per lane in every cycle and
sends the decoded operation east to each of four lanes over a credit link. A
16 KB kernel store, rebuilt from two 256x64 macros per bank in place of the
withdrawn 256x128 shape, feeds the lanes through a 4x4 line crossbar. A
barrier unit and a register ring complete the block. It is delivered as the
hard block ``hailar_sched`` with four instances of the partition
``sched_lane``.

Release 1.0 is commit 442af72. It was built from a clean clone by
``make release``, which runs ``make signoff`` with the sign-off command's
release bars on both levels and then ``make handoff``. The summary of that
run is written to ``build/release/summary.txt``. The run took 2,724 s on
eight threads (2,688 s for ``make signoff``, 36 s for ``make handoff``), and
both levels' layouts were byte for byte those of the incremental build whose
sign-off runs were recorded in ``runs/signoff.csv``.

Verdicts
========

===================================  ========================================
Check                                Result
===================================  ========================================
sign-off of ``sched_lane``           SIGNOFF PASS, 30 checks, release bars
sign-off of ``hailar_sched``         SIGNOFF PASS, 31 checks, release bars
scan shift, partition and block      PASS, 4 and 21 chains
four-state reset simulation          PASS
flat timing of the block             PASS, hold +0.010 ns at FF
SLVT share, partition and block      PASS, 0.79% and 0%
floorplan and scan targets           PASS
clock insertion and skew             PASS
read-back of the hand-off views      PASS
===================================  ========================================

The targets and the measured figures of the release are in the README's
table, which is refreshed from the same run.

Hand-off views
==============

The views of both levels are GDS, LEF, Liberty at SS and FF, the final
netlist, SPEF at SS and FF and the integration constraints of ``func`` and
``shift``. ``build/handoff/MANIFEST`` lists each with its source and
checksum, and the integration notes, section Views, describe them. The
integration constraints give every port budget against the clock at the
block's pins, moved by the mean clock arrival that the hand-off build
measures on the routed databases.

Open and estimated items
========================

* The store and fetch-buffer macros have only typical abstract views and no
  layout. Their power (4 mW per store macro, 2.5 mW per fetch-buffer macro),
  the static drop that rests on it, and every path through a macro are
  estimates. The macros' cells are empty in the GDS.
* The static drop is 0.49% in the partition (share 1%) and 1.63% in the
  block (share 2%), both resting on the macros' power above.
* ``signoff/pending`` is empty at the release commit.
* Two mutants survive at each level, for the reasons given in
  ``tb/README.rst``, and a newly launched thread can wait for the fetch
  buffer's read port behind four read-aheads (listed there as a weakness).
* What sign-off does not cover on ASAP7 (no device extraction in LVS, DRC on
  a sample of windows, no metal fill) is listed in the integration notes,
  section What was not run or checked.
