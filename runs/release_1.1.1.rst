Release 1.1.1
=============

Release 1.1.1 re-releases the layouts of release 1.1 with two corrections
and no change to RTL, netlist or layout:

* The top's frozen table (``signoff/hailar_sched_eco.toml``). At 37702de it
  named the released top DEF both as the top's layout and as its frozen
  start, a comparison of a layout with itself, which the sign-off command
  refuses by design. Its start is now the released top's routed netlist, and
  it keeps ports, netlist and clock tree. The top's DEF is the release's own
  file, so its placement, pins, pin order and outline are the release's by
  construction, and ``make compare-gds-top-eco`` (fault ``top_cell_moved``)
  holds the merged GDS's top cell to the release's. ``signoff/pending`` is
  empty.
* The first-read bound in the ECO's bench (``eco/read_port_bench.patch``,
  described in ``tb/README.rst``, section First instruction reads). On each
  lane all 32 threads are released from ``bar.wait`` in one cycle with empty
  instruction registers while the other lanes run, and every first read is
  checked to the cycle against the specification's rotation (waits 0 to
  31), with every next operation after a queued yield at 5 + 27 edges.

Record run
----------

Before the release, ``make signoff SIGNOFF_RECORD=1
SIGNOFF_RECORD_LEVELS="sched_lane_eco hailar_sched_eco"`` ran on a fresh
clone of commit f5ebe73 with an empty ``build/``. All 41 steps passed in
2,937 s, and all four configurations ended in SIGNOFF PASS. The recorded
figures of the two ECO configurations differed from ``runs/signoff.csv``
only in ``bench_first_read_wait_cycles``, 12 to 31, and commit cadbf6a
renewed those two rows.

Release run
-----------

``make release`` ran on a fresh clone of commit cadbf6a with an empty
``build/`` (a link to an empty cache folder). It started at 18:55:19 UTC and
ended at 19:43:33 UTC, 2,894 s in all (2,812 s for ``make signoff``, 31 s for
``make handoff`` and 51 s for ``make handoff-eco``), and ended with ``3
passed, 0 failed``. The sign-off runs of the two releases went side by side
on seven CPUs each, each partition before its top. CI (``.ci/run``, empty
``HOME``) ran after it on another fresh clone of the same commit and passed,
18 of 18 steps, in 753 s.

From ``build/release/summary.txt``::

  sched_lane        SIGNOFF PASS sched_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  hailar_sched      SIGNOFF PASS hailar_sched: 31 passed; not applicable: frozen, antenna, rebuilt
  sched_lane_eco    SIGNOFF PASS sched_lane_eco: 31 passed; not applicable: antenna, rebuilt, levels
  hailar_sched_eco  SIGNOFF PASS hailar_sched_eco: 32 passed; not applicable: antenna, rebuilt

All 41 steps of ``make signoff`` passed. The routed netlists and DEF files of
every level, release 1.0 and the ECO, had the same SHA-256 as those of the
record run and of the incremental build of release 1.1. The four GDS files
(both partitions, the released top and the top with the ECO partition
merged) differ from that build's in their bytes, and a layout comparison
(``LayoutDiff`` of the layout viewer's Python module, which reported a
difference between the ECO and the release 1.0 partition when tried on them)
found each equal to its counterpart.

Frozen checks
-------------

========================  ====================================================
Configuration             Frozen check (sign-off)
========================  ====================================================
``sched_lane_eco``        6 of 6 items: pins, pin order, outline, placement
                          and clock tree unchanged, no unused exception;
                          1,121 cells added, 74 removed, 0 resized, 0 moved,
                          2,840 nets rerouted
``hailar_sched_eco``      3 of 3 items: ports, netlist and clock tree
                          unchanged against the released top's routed
                          netlist; 0 cells added, removed or resized
========================  ====================================================

The project's comparison of the merged GDS with the released one passed (the
top cell's shapes and instances are the release's, no other cell changed
besides ``sched_lane``, the four partition placements as released, and the
merged partition equal to the ECO's own GDS), and the configuration's fault
``top_cell_moved`` was caught again in the sign-off faults check of the top
(3 of 3).

Project checks
--------------

==========================================  ==========================================
Project check                               Result
==========================================  ==========================================
scan shift, release 1.0 and ECO, 4 and 21   PASS, 64 bits through every chain
chains
final scan chains, both levels, both        PASS, at most 1,383 flops a chain
releases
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
first read wait        n/a           n/a           31 cycles       31 cycles
array throughput       3.987         3.987         3.991           3.991
coverage, lines and    100%, 98.9%   99.8%, 99.0%  100%, 99.4%     99.8%, 99.3%
branches
mutants, all, control  28/30, 20/20  28/30, 20/20  28/30, 20/20    28/30, 20/20
bench runs together    17.6 s        16.1 s        22.1 s          16.4 s
=====================  ============  ============  ==============  ================

The bench's first-read phase checked 252 first reads, worst wait 31, and
1,160 refills after a yielded read-ahead, worst wait 27, in the RTL run and
in each of the eight gate-level runs of ``single_thread`` (the synthesized
and the final netlist, three random starts and all ones) of both ECO
configurations (``build/signoff/*_eco/gatesim``). The times of the bench
runs are the sign-off command's, with the two releases' runs side by side,
and vary with the load: in a scratch run, ``single_thread`` of the ECO bench
took 2.48 s with the bound case, against 2.42 s without it in a sign-off
bench run.

Hand-off views
--------------

Both sets were built and read back (``handoff: PASS``). As in release 1.1,
``build/handoff_eco`` holds the partition's new GDS, Liberty, SPEF, netlist
and integration constraints with the LEF and pin table of release 1.0, and
the top's GDS with the ECO partition merged.

Not checked by this run: the macros' real layouts and timing (typical-only
views, empty GDS cells), metal fill, current density.
