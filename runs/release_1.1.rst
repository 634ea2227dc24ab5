Release 1.1
===========

Release 1.1.1 (``release_1.1.1.rst``) re-released the same layouts with two
corrections: the top's frozen table, which at 37702de named the top's own DEF
as its start (a comparison of a layout with itself, which the sign-off
command refuses by design, so the ``tool:`` row below was not true), now
starts from the released top's routed netlist; and the ECO's bench reaches
the first-read bound of 31. The record below is kept as it was.

``make release`` ran on a fresh clone of commit 37702de with an empty
``build/`` (a link to an empty cache folder). It rebuilt release 1.0 at both
levels from synthesis to GDS, applied the patches of release 1.1 to a copy
of the sources, ran the ECO on the released partition database, merged the
ECO partition into the released top, ran the sign-off command with
``--release`` on all four configurations, ran every project check on both
releases and built and read back the hand-off views of both. It started at
15:00:05 UTC and ended at 15:51:00 UTC, 3,055 s in all (2,965 s for ``make
signoff``, 39 s for ``make handoff`` and 51 s for ``make handoff-eco``). The
sign-off runs of the two releases went side by side on seven CPUs each,
each partition before its top. CI (``.ci/run``, empty ``HOME``) ran after
it on another fresh clone of the same commit and passed, 18 of 18 steps, in
753 s.

The routed netlists and DEF files of every level, release 1.0 and the ECO,
had the same SHA-256 as those of the incremental build whose sign-off runs
were recorded in ``runs/signoff.csv`` at commit ff0f0c9. The two GDS files
of release 1.1 differ from that build's only in their time stamps. A layout
comparison found the same cells with the same shapes in both.

Two release runs
----------------

A first ``make release``, on commit ff0f0c9, passed every step in 3,008 s,
with SIGNOFF PASS on all four configurations. The top's ECO configuration
then froze only the top's ports, netlist and clock tree, against the
released netlist, because the sign-off command refuses a start DEF that
equals the final layout. The ECO asks the top to keep its placement too, so
commit 37702de gives the top's frozen table placement, pins, pin order and
outline as well, against the released DEF. The command refuses that start::

  OPEN  frozen       0 of 1 items passed, 4 s
          error run: frozen.start is the final layout itself [open: tool: ...]

The row ``hailar_sched_eco:frozen:run`` in ``signoff/pending`` keeps it
open, with a reason that starts with ``tool:``. The project's comparison of
the merged GDS with the released one (``make compare-gds-top-eco``) stands
in. It checks that the top cell's own shapes and instances, the four
partition placements and every cell but the partition's are the release's,
and that the merged partition equals the ECO's own GDS. The new fault
``top_cell_moved`` moves one cell of the top by one site (54 nm) in a copy,
and the comparison then fails with ``FAIL top contents``. The same
comparison failed by hand on copies with a via of the top's grid and with
one partition instance moved by a site. The second release run, described
here, is the record of release 1.1.

Verdicts
--------

From ``build/release/summary.txt``::

  sched_lane        SIGNOFF PASS sched_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  hailar_sched      SIGNOFF PASS hailar_sched: 31 passed; not applicable: frozen, antenna, rebuilt
  sched_lane_eco    SIGNOFF PASS sched_lane_eco: 31 passed; not applicable: antenna, rebuilt, levels
  hailar_sched_eco  SIGNOFF FAIL hailar_sched_eco (not signed off): 31 passed; failed: frozen; not applicable: antenna, rebuilt

With the release bars an open item fails, so the top's ECO configuration
ended in SIGNOFF FAIL on its frozen check alone::

  ERROR frozen       0 of 1 items passed, 5 s
          error run: frozen.start is the final layout itself [open: tool: ...]

Of the 41 steps of ``make signoff``, 40 passed and
``signoff-hailar_sched_eco`` failed, so ``make release`` ended with
``2 passed, 1 failed`` and a non-zero exit after building both sets of
hand-off views.

==========================================  ==========================================
Project check                               Result
==========================================  ==========================================
scan shift, release 1.0 and ECO, 4 and 21   PASS, 64 bits through every chain
chains
final scan chains, both levels, both        PASS, at most 1,383 flops a chain, none
releases                                    ending on a synchronizer's first stage
four-state reset, release 1.0 and patched   PASS, every control output known for
RTL                                         400 cycles
flat timing of the top, func and shift,     release 1.0: setup +0.034 ns at SS, hold
SS and FF                                   +0.010 ns at FF; ECO: setup +0.016 ns,
                                            hold +0.010 ns
SLVT share                                  PASS, 0.79% and 0% (release 1.0), 2.58%
                                            (ECO partition)
floorplan and scan targets                  PASS at both levels and on the ECO
                                            partition
clock insertion and skew                    PASS on both releases
netlist cone of the ECO                     PASS
merged GDS against the released top         PASS
cell counts                                 written for both releases
hand-off read-back, both sets               PASS
==========================================  ==========================================

Main figures of the sign-off runs, each within 2% of the record:

=====================  ============  ============  ==============  ================
Figure                 sched_lane    hailar_sched  sched_lane_eco  hailar_sched_eco
=====================  ============  ============  ==============  ================
setup slack at SS      +0.057 ns     +0.042 ns     +0.028 ns       +0.042 ns
hold slack at FF       +0.010 ns     +0.010 ns     +0.010 ns       +0.010 ns
static drop            0.49%         1.63%         0.49%           1.65%
workload power         19.21 mW      132.1 mW      19.37 mW        132.8 mW
placed cells           21,468        21,328        22,515          21,328
first read wait        n/a           n/a           12 cycles       12 cycles
array throughput       3.987         3.987         3.991           3.991
mutants, all, control  28/30, 20/20  28/30, 20/20  28/30, 20/20    28/30, 20/20
=====================  ============  ============  ==============  ================

The ECO
-------

The rule of release 1.1 is that a refill of the fetch buffer's read port
goes before the picked thread's read-ahead, so the read-ahead takes the port
only in a cycle without a refill, and the refill pointer moves on every
refill. A thread whose instruction register is empty is then read within 31
cycles (specification, section Fetch-buffer read port).
``runs/eco_read_port.rst`` records how the ECO was made.

==============================  =======================  =======================
Figure                          Release 1.0              Release 1.1 (ECO)
==============================  =======================  =======================
first read of a thread behind   no bound; the bench's    at most 31 cycles; 12
four threads in straight code   first-read phase fails   at worst over 124 first
                                in its first case        reads in the bench
cells added, removed            n/a                      1,121 and 74
released cells resized, moved   n/a                      0 and 0
nets rerouted                   n/a                      2,840
partition setup at SS           +0.057 ns                +0.028 ns
partition hold at FF            +0.010 ns                +0.010 ns
flat top setup at SS            +0.034 ns                +0.016 ns
partition static drop           0.49%                    0.49%
top static drop                 1.63%                    1.65%
partition power, workload       19.21 mW                 19.37 mW
array power, workload           132.1 mW                 132.8 mW
==============================  =======================  =======================

The first-read figures are the bench's on the patched RTL. The sign-off
command's gate-level runs of ``single_thread`` on the routed netlists of both
ECO configurations, each with three seeds and with all ones, checked
the same 124 first reads to the cycle and printed the same worst wait of 12
cycles (``build/signoff/sched_lane_eco/gatesim/final``).

The cell and net figures are those of the sign-off command's frozen check
of ``sched_lane_eco``. ``make netlist-cone-lane-eco`` found that the ECO
netlist differs from the release's only in the fan-in cone of the 50 moved
pins (1,015 cells, 74 of them removed), besides the 1,121 added cells.

Hand-off views
--------------

``build/handoff`` holds the views of release 1.0 and ``build/handoff_eco``
those of release 1.1, with the same file names. In release 1.1 the
partition's GDS, Liberty, SPEF, netlist and integration constraints are new,
and its LEF and pin table are those of release 1.0. The top's GDS has the
ECO partition merged and its Liberty and netlist follow the ECO partition,
while its LEF, SPEF, constraints and pin table are those of release 1.0.
Both read-backs passed. The views' port slacks of release 1.1
agreed with the flat netlist's within 3.0 ps in the partition and 3.7 ps in
the block, against a tolerance of 10 ps.

Not checked by this run: the macros' real layouts and timing (typical-only
views, empty GDS cells), metal fill, current density.
