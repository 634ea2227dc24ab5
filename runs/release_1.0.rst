Release 1.0
===========

``make release`` ran on a fresh clone of commit 442af72 with an empty
``build/`` (a link to an empty cache folder), on eight threads pinned to
eight CPUs. It rebuilt both levels from synthesis to GDS, ran the sign-off
command with ``--release`` on each, ran every project check and built and
read back the hand-off views. It started at 05:14:19 UTC and ended at
05:59:43 UTC, 2,724 s in all (2,688 s for ``make signoff``, 36 s for
``make handoff``). CI (``.ci/run``, empty ``HOME``) ran beside it on another
fresh clone of the same commit and passed, 15 of 15 steps, in 1,103 s.

The routed netlists and DEF files of both levels had the same SHA-256 as
those of the incremental build on the same sources, whose sign-off runs
were recorded in ``runs/signoff.csv`` (``hold_by_class.rst``).

Verdicts
--------

From ``build/release/summary.txt``::

  sched_lane      SIGNOFF PASS sched_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  hailar_sched    SIGNOFF PASS hailar_sched: 31 passed; not applicable: frozen, antenna, rebuilt

=========================================  ======================================
Project check                              Result
=========================================  ======================================
scan shift, 4 and 21 chains                PASS, 64 bits through every chain
four-state reset                           PASS, every control output known for
                                           400 cycles
flat timing of the top, func and shift,    PASS, setup +0.034 ns at SS, hold
SS and FF                                  +0.010 ns at FF and +0.028 ns at SS
SLVT share                                 PASS, 0.79% and 0%
floorplan and scan targets                 PASS at both levels
clock insertion and skew                   PASS, partitions' means within 8.6 ps
                                           (SS) and 13.6 ps (FF) of the top's,
                                           against 58.8 ps
cell counts                                written
hand-off read-back                         PASS
=========================================  ======================================

Main figures of the sign-off runs, each within 2% of the record:

=====================  ==============  ==============
Figure                 sched_lane      hailar_sched
=====================  ==============  ==============
setup slack at SS      +0.057 ns       +0.042 ns
hold slack at FF       +0.010 ns       +0.010 ns
static drop            0.49%           1.63%
workload power         19.2 mW         132.1 mW
placed cells           21,468          21,328
mutants, all, control  28/30, 20/20    28/30, 20/20
=====================  ==============  ==============

Hand-off views
--------------

``build/handoff`` holds, for each level, the GDS (the top's with the four
partitions merged), the LEF, Liberty at SS and FF, SPEF at SS and FF, the
final netlist, the integration constraints of ``func`` and ``shift`` and
the placed pin table, with ``MANIFEST`` and ``readback.rpt``. The views'
port slacks agreed with the flat netlist's within 3.0 ps in the partition
and 3.7 ps in the block, against a tolerance of 10 ps.

Nothing failed in this run. Not checked by it: the macros' real layouts and
timing (typical-only views, empty GDS cells), metal fill, current density.
