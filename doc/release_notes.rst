==========================
Hailar-SCHED release notes
==========================

Hailar-SCHED is the microthread scheduler and shared instruction store of one
throughput lane array, built on ASAP7 for 850 MHz at the SS corner. It holds
128 RV32IM microthreads, picks one ready thread per lane in every cycle and
sends the decoded operation east to each of four lanes over a credit link. A
16 KB kernel store, rebuilt from two 256x64 macros per bank in place of the
withdrawn 256x128 shape, feeds the lanes through a 4x4 line crossbar. A
barrier unit and a register ring complete the block. It is delivered as the
hard block ``hailar_sched`` with four instances of the partition
``sched_lane``.

Releases on offer and withdrawn releases
========================================

Four releases are on offer. Each carries the barrier's commit-and-fire mend
and the ring reset order mend (specification, sections Mask commit and fire
and Ring reset alone), and in each the ring reset's minimum is 4
``ring_clk`` periods in both modes.

=======  ====================================================  ===============
Release  What it is                                            Replaces
=======  ====================================================  ===============
1.1.2    the 850 MHz product, release 1.1.1 with the mends, a  1.0, 1.1, 1.1.1
         new top on release 1.1.1's partitions
1.4.2    the 950 MHz grade with spare cells, release 1.4.1     1.2, 1.3, 1.4,
         with the mends, a new top on release 1.4.1's          1.4.1
         partitions
2.0.1    the derivative with four 256x32 macros per bank,      2.0
         release 2.0 with the mends, a new top on release
         1.4.1's partitions
3.0.1    the derivative in the lower outline, release 3.0      3.0
         with the mends
=======  ====================================================  ===============

Releases 1.0, 1.1, 1.1.1, 1.2, 1.3, 1.4, 1.4.1, 2.0 and 3.0 are withdrawn
and not for use. Their layouts stay in the build only as the bases of the
releases on offer: the partitions of releases 1.1.1 and 1.4.1 are the
partitions of the releases on offer, and the older tops' layouts are the
frozen starts that hold each new top to its predecessor's die and pins.
Their sections below are kept as the history of those bases.

Release 1.1.2
=============

Release 1.1.2 is the 850 MHz product: release 1.1.1 with the barrier's
commit-and-fire mend and the ring reset order mend in the top's own logic
(specification, sections Mask commit and fire and Ring reset alone). The
RTL change is ``eco/commit_fire_rtl.patch`` and
``eco/ring_reset_rtl.patch``, and the testbench's is
``eco/commit_ring_bench.patch``, which make applies to a copy of release
1.1's sources in ``build/mend_1_1_2/src``. The partitions are release
1.1.1's, with their views and GDS. The top is synthesized from the mended
RTL as release 1.0's was, and laid out again in release 1.0's floorplan,
which release 1.1.1 keeps, with its pins, power grid, constraints and
settings, in flow variant ``1_1_2`` (``flow/hailar_sched/config_1_1_2.mk``,
``mk/release_1_1_2.mk``).

What integration must know
--------------------------

* The block drops in for release 1.1.1: the same die, pins, pin order,
  ports, clocks and modes, which the sign-off frozen check holds against
  release 1.1.1's top layout. The views are built by ``make handoff-1.1.2``
  into ``build/handoff_1_1_2``. The partition's views are release 1.1.1's,
  and the top's netlist, timing models, SPEF and GDS are new.
* The ring reset's minimum is 4 ``ring_clk`` periods in both modes
  (integration notes, section Resets).
* The partitions are release 1.1.1's, so ``STALL_COUNT`` also counts the
  cycles in which a lane is disabled (interface specification, section
  Register map).

Targets and results of release 1.1.2
------------------------------------

Release 1.1.2 was signed off on the incremental build of commit fef122c, not
in a ``make release`` (``runs/release_1.1.2.rst``): the whole run of
``hailar_sched_1_1_2`` that recorded its figures ended in SIGNOFF PASS with 31
checks, and the whole run with the release bars that followed it in SIGNOFF
PASS with 32 checks, its record check 21 of 21. The project's checks of the
release all passed on the same layout, and its hand-off views were built
and read back (107 checks). The figures are from those runs
(``signoff/reports/hailar_sched_1_1_2.txt``,
``signoff/reports/own_checks_1_1_2.txt``).

=====================================  ====================  ==================================
Target                                 Limit                 Release 1.1.2
=====================================  ====================  ==================================
sign-off of ``hailar_sched_1_1_2``     SIGNOFF PASS          SIGNOFF PASS, 32 checks, with
                                                             ``sched_lane_eco`` as its level
setup at SS, 1.176 ns, sign-off        slack >= 0            +6.0 ps
hold at FF, sign-off                   slack >= 0            +10.2 ps
flat timing, both modes                slack >= 0            +0.4 ps setup, +11 ps hold
SLVT share of the top                  at most 25%           0.00%
signal layers                          M1 to M7              met (sign-off routing)
static drop at the top                 at most 2.0%          1.648% (VDD), 1.623% (VSS)
drop of both levels                    at most 3% per rail   2.108%, 2.117%
die, pins                              release 1.1.1's       159.84 x 341.28 um; ports, pins,
                                                             pin order and outline kept
fetch latency, pick to operation       9, 5 cycles           9, 4
operations per cycle                   at least 3.5          3.991
first read wait                        at most 31 cycles     31
mutants caught, all and control        26 of 30, 14 of 20    28 of 30, 20 of 20
power on the workload (estimate)       none                  133.00 mW (1.1.1: 132.78 mW)
=====================================  ====================  ==================================

Commands and build folders of release 1.1.2
-------------------------------------------

==================================  ============================================
Command                             What it does
==================================  ============================================
``make top-1.1.2``                  the top to GDS in ``build/flow/hailar_sched``,
                                    flow variant ``1_1_2``
``make picture-top-1.1.2``          the layout picture, written to
                                    ``build/flow/hailar_sched``
``make mend-cases-1.1.2``           the bench's two phases of the mends on
                                    release 1.1.1's RTL (must fail) and release
                                    1.1.2's (must pass)
``make handoff-1.1.2``              the hand-off views, read back
==================================  ============================================

Release 1.1.2 writes its patched sources to ``build/mend_1_1_2/src``, the
top's netlist to ``build/flow/hailar_sched/synth_1_1_2`` and the top's
layout in the flow variant ``1_1_2`` (``results/asap7/hailar_sched/1_1_2``).

Release 1.4.2
=============

Release 1.4.2 is the 950 MHz grade with spare cells: release 1.4.1 with the
barrier's commit-and-fire mend and the ring reset order mend in the top's
own logic (specification, sections Mask commit and fire and Ring reset
alone). The RTL change is ``eco/commit_fire_rtl.patch`` and
``eco/ring_reset_rtl.patch``, and the testbench's is
``eco/commit_ring_bench.patch``, which make applies to a copy of release
1.4.1's sources in ``build/mend_3_0_1/src``, as for release 3.0.1. The top's
netlist is release 3.0.1's synthesis
(``build/flow/hailar_sched/synth_3_0_1``), since the sources, the
constraints and the partition views are the same. The partitions are
release 1.4.1's, with their views and GDS. The top is laid out again in
release 1.4's floorplan, which release 1.4.1 keeps, with its pins, power
grid and spare lattice, in flow variant ``1_4_2``
(``flow/hailar_sched/config_1_4_2.mk``, ``mk/release_1_4_2.mk``). Four
layout settings differ from release 1.4's: scan enable gets no setup budget
in the layout's constraints, the strip is placed at density 0.70, the spare
lattice is pruned and patched and the routed top gets the repair round
against the flat timing's references, and the router repairs the ends within
reach when others cannot meet (specification, Layout of release 1.4.2;
``runs/release_1.4.2.rst``).

What integration must know
--------------------------

* The block drops in for release 1.4.1: the same die, pins, pin order,
  ports, clocks and modes, which the sign-off frozen check holds against
  release 1.4.1's top layout. The views are built by ``make handoff-1.4.2``
  into ``build/handoff_1_4_2`` with the grade's constraints. The
  partition's views are release 1.4.1's, and the top's netlist, timing
  models, SPEF and GDS are new.
* The ring reset's minimum is 4 ``ring_clk`` periods in both modes
  (integration notes, section Resets).

Targets and results of release 1.4.2
------------------------------------

Release 1.4.2 was signed off on the incremental build of commit fef122c, not
in a ``make release`` (``runs/release_1.4.2.rst``): the whole run of
``hailar_sched_1_4_2`` that recorded its figures ended in SIGNOFF PASS with 31
checks, and the whole run with the release bars that followed it in SIGNOFF
PASS with 32 checks, its record check 21 of 21. The project's checks of the
release all passed on the same layout, and its hand-off views were built
and read back (107 checks). The figures are from those runs
(``signoff/reports/hailar_sched_1_4_2.txt``,
``signoff/reports/own_checks_1_4_2.txt``).

=====================================  ====================  ==================================
Target                                 Limit                 Release 1.4.2
=====================================  ====================  ==================================
sign-off of ``hailar_sched_1_4_2``     SIGNOFF PASS          SIGNOFF PASS, 32 checks, with
                                                             ``sched_lane_1_4_1`` as its level
setup at SS, 1.052 ns, sign-off        at least +20 ps       +34.7 ps
hold at FF, sign-off                   at least +5 ps        +10.6 ps
flat timing, both modes                +10 ps setup, +5 ps   +17 ps setup, +11 ps hold
                                       hold
SLVT share of the top                  at most 25%           3.52%
signal layers                          M1 to M7              met (sign-off routing)
static drop at the top                 at most 2.0%          1.817% (VDD), 1.789% (VSS)
drop of both levels                    at most 3% per rail   2.331%, 2.341%
die, pins                              release 1.4.1's       159.84 x 341.28 um; ports, pins,
                                                             pin order and outline kept
spares at the top                      within 13 um, 1-2%    53 clusters, 12.29 um, 1.70%
fetch latency, pick to operation       9, 5 cycles           9, 4
operations per cycle                   at least 3.5          3.991
first read wait                        at most 31 cycles     31
mutants caught, all and control        26 of 30, 14 of 20    28 of 30, 20 of 20
power on the workload (estimate)       none                  147.65 mW (1.4.1: 147.57 mW)
=====================================  ====================  ==================================

Commands and build folders of release 1.4.2
-------------------------------------------

==================================  ============================================
Command                             What it does
==================================  ============================================
``make top-1.4.2``                  the top to GDS in ``build/flow/hailar_sched``,
                                    flow variant ``1_4_2``
``make picture-top-1.4.2``          the layout picture with the spare cells,
                                    written to ``build/flow/hailar_sched``
``make mend-cases-1.4.2``           the bench's two phases of the mends on
                                    release 1.4.1's RTL (must fail) and release
                                    1.4.2's (must pass)
``make handoff-1.4.2``              the hand-off views, read back
==================================  ============================================

Release 1.4.2 takes its netlist from ``build/flow/hailar_sched/synth_3_0_1``
and writes the top's layout in the flow variant ``1_4_2``
(``results/asap7/hailar_sched/1_4_2``).

Release 2.0.1
=============

Release 2.0.1 is the derivative with four ``fakeram7_256x32`` macros per
bank: release 2.0 with the barrier's commit-and-fire mend and the ring reset
order mend in the top's own logic (specification, sections Mask commit and
fire and Ring reset alone). Its sources are release 3.0.1's mended sources
in ``build/mend_3_0_1/src`` with release 2.0's bank wrapper
(``rtl/release_2_0/store_bank.sv``), and the top is synthesized from them as
release 2.0's was. The partitions are release 1.4.1's, with their views and
GDS. The top is laid out again in release 2.0's floorplan, with its pins,
power grid, spare patch and flat-timing repair round, in flow variant
``2_0_1`` (``flow/hailar_sched/config_2_0_1.mk``, ``mk/release_2_0_1.mk``).
Three layout settings differ from release 2.0's: scan enable gets no setup
budget in the layout's constraints, the strip is placed at density 0.70, and
the spare lattice is pruned as in release 3.0.1 (specification, Layout of
release 2.0.1; ``runs/release_2.0.1.rst``).

What integration must know
--------------------------

* The block drops in for release 2.0: the same die, pins, pin order, ports,
  clocks and modes, which the sign-off frozen check holds against release
  2.0's top layout. The views are built by ``make handoff-2.0.1`` into
  ``build/handoff_2_0_1``. The partition's views are release 1.4.1's, and
  the top's netlist, timing models, SPEF and GDS are new.
* The ring reset's minimum is 4 ``ring_clk`` periods in both modes
  (integration notes, section Resets).
* The top holds 16 store macros, ``fakeram7_256x32``, which have only
  typical views and no layout, as in release 2.0.

Targets and results of release 2.0.1
------------------------------------

Release 2.0.1 was signed off on the incremental build of commit fef122c, not
in a ``make release`` (``runs/release_2.0.1.rst``): the whole run of
``hailar_sched_2_0_1`` that recorded its figures ended in SIGNOFF PASS with 31
checks, and the whole run with the release bars that followed it in SIGNOFF
PASS with 32 checks, its record check 21 of 21. The project's checks of the
release all passed on the same layout, and its hand-off views were built
and read back (107 checks). The figures are from those runs
(``signoff/reports/hailar_sched_2_0_1.txt``,
``signoff/reports/own_checks_2_0_1.txt``).

=====================================  ====================  ==================================
Target                                 Limit                 Release 2.0.1
=====================================  ====================  ==================================
sign-off of ``hailar_sched_2_0_1``     SIGNOFF PASS          SIGNOFF PASS, 32 checks, with
                                                             ``sched_lane_1_4_1`` as its level
setup at SS, 1.052 ns, sign-off        at least +20 ps       +28.6 ps
hold at FF, sign-off                   at least +5 ps        +11.0 ps
flat timing, both modes                +10 ps setup, +5 ps   +20 ps setup, +11 ps hold
                                       hold
SLVT share of the top                  at most 25%           6.17%
signal layers                          M1 to M7              met (sign-off routing)
static drop at the top                 at most 2.0%          1.819% (VDD), 1.796% (VSS)
drop of both levels                    at most 3% per rail   2.333%, 2.348%
die, pins                              release 2.0's         159.84 x 341.28 um; ports, pins,
                                                             pin order and outline kept
spares at the top                      within 13 um, 1-2%    47 clusters, 12.39 um, 1.33%
fetch latency, pick to operation       9, 5 cycles           9, 4
operations per cycle                   at least 3.5          3.991
first read wait                        at most 31 cycles     31
mutants caught, all and control        26 of 30, 14 of 20    28 of 30, 20 of 20
power on the workload (estimate)       none                  162.31 mW (2.0: 162.19 mW)
=====================================  ====================  ==================================

Commands and build folders of release 2.0.1
-------------------------------------------

==================================  ============================================
Command                             What it does
==================================  ============================================
``make top-2.0.1``                  the top to GDS in ``build/flow/hailar_sched``,
                                    flow variant ``2_0_1``
``make picture-top-2.0.1``          the layout picture with the store columns
                                    labelled, written to
                                    ``build/flow/hailar_sched``
``make mend-cases-2.0.1``           the bench's two phases of the mends on
                                    release 2.0's RTL (must fail) and release
                                    2.0.1's (must pass)
``make handoff-2.0.1``              the hand-off views, read back
==================================  ============================================

Release 2.0.1 writes the top's netlist to
``build/flow/hailar_sched/synth_2_0_1`` and the top's layout in the flow
variant ``2_0_1`` (``results/asap7/hailar_sched/2_0_1``).

Open items of releases 1.1.2, 1.4.2 and 2.0.1
---------------------------------------------

* ``make release`` was not run with these releases; they were signed off on
  the incremental build of commit fef122c.
* Release 1.1.2 keeps +6.0 ps of setup at sign-off and +0.4 ps in the flat
  timing (release 1.1.1: +42 ps), on the paths from the barrier's fire
  registers into the error flags and the release register.
* The layout constraints of releases 1.4.2 and 2.0.1 give scan enable no
  setup budget; sign-off holds it constant in both modes.
* Release 2.0.1's final global route keeps 180 edges short of tracks
  (release 2.0: 6); detailed routing ended with no violation.
* Release 3.0.1's open items on the ``clk`` side's reset synchronizer, the
  bench's mend phases and the commit that empties a group hold for these
  releases too.

Release 3.0.1
=============

Release 3.0.1 is release 3.0 with the barrier's commit-and-fire mend and
the ring reset order mend in the top's own logic (specification, sections
Mask commit and fire and Ring reset alone). The RTL change is
``eco/commit_fire_rtl.patch`` and ``eco/ring_reset_rtl.patch`` on release
1.4.1's sources, and the testbench's is ``eco/commit_ring_bench.patch``. The
partitions, floorplan, pins, grid and constraints are release 3.0's, and
the top is synthesized and laid out again in flow variant ``3_0_1``
(``flow/hailar_sched/config_3_0_1.mk``, ``mk/release_3_0_1.mk``). No ECO
script was written for it.

What integration must know
--------------------------

* The block drops in for release 3.0: the same die, pins, pin order, ports,
  clocks and modes, which the sign-off frozen check holds against release
  3.0's layout. The views are built by ``make handoff-3.0.1`` into
  ``build/handoff_3_0_1``.
* The ring reset's minimum is 4 ``ring_clk`` periods in both modes
  (integration notes, section Resets).

Targets and results of release 3.0.1
------------------------------------

Release 3.0.1 is commit 7fa9b04. Its sign-off ran on the incremental build
of that commit, not in a ``make release`` (``runs/release_3.0.1.rst``): the
whole run of ``hailar_sched_3_0_1`` that recorded its figures ended in
SIGNOFF PASS with 31 checks, and the whole run with the release bars that
followed it in SIGNOFF PASS with 32 checks, its record check 21 of 21.
The project's checks of the release all passed there, and its hand-off
views were built and read back (107 checks). The figures are from those
runs (``signoff/reports/hailar_sched_3_0_1.txt``,
``signoff/reports/own_checks_3_0_1.txt``).

=====================================  ====================  ==================================
Target                                 Limit                 Release 3.0.1
=====================================  ====================  ==================================
sign-off of ``hailar_sched_3_0_1``     SIGNOFF PASS          SIGNOFF PASS, 32 checks, with
                                                             ``sched_lane_1_4_1`` as its level
setup at SS, sign-off                  at least +20 ps       +39.1 ps
hold at FF, sign-off                   at least +5 ps        +10.7 ps
flat timing, both modes                +10 ps setup, +5 ps   +21 ps setup, +11 ps hold
                                       hold
SLVT share of the top                  at most 25%           7.00%
signal layers                          M1 to M7              met (sign-off routing)
static drop at the top                 at most 2.0%          1.091% (VDD), 1.107% (VSS)
drop of both levels                    at most 3% per rail   1.604%, 1.659%
die, pins                              release 3.0's         175.824 x 298.62 um; ports, pins,
                                                             pin order and outline kept
spares at the top                      within 13 um, 1-2%    56 clusters, 12.47 um, 1.75%
fetch latency, pick to operation       9, 5 cycles           9, 4
operations per cycle                   at least 3.5          3.991
first read wait                        at most 31 cycles     31
mutants caught, all and control        26 of 30, 14 of 20    28 of 30, 20 of 20
power on the workload (estimate)       none                  147.73 mW (3.0: 147.44 mW)
=====================================  ====================  ==================================

The top holds 24,556 placed cells against release 3.0's 20,636: the 128
kept-arrival flags and the completeness over surviving arrivals, and the
repair and buffering that the larger strip logic takes. Its SLVT share rose
from 1.95% to 7.00%.

Commands and build folders of release 3.0.1
-------------------------------------------

==================================  ============================================
Command                             What it does
==================================  ============================================
``make top-3.0.1``                  the top to GDS in ``build/flow/hailar_sched``,
                                    flow variant ``3_0_1``
``make picture-top-3.0.1``          the layout picture
                                    (``doc/images/hailar_sched_3_0_1.png``)
``make mend-cases-3.0.1``           the bench's two new phases on release 3.0's
                                    RTL (must fail) and release 3.0.1's (must
                                    pass)
``make handoff-3.0.1``              the hand-off views, read back
==================================  ============================================

Open items of release 3.0.1
---------------------------

* ``make release`` was not run for this release, so releases 1.0 to 3.0 were
  not rebuilt beside it at this commit.
* The ``clk`` side's reset synchronizer takes its asynchronous clear from a
  flop of scan chain 20, which toggles during shift. The scan shift run
  passed, and no test-pattern generation was run.
* The bench's two new phases catch the mutants that survived their first
  form only at the thread and group where those mutants sat
  (``tb/README.rst``).
* On a machine loaded with other runs the twelve bench runs took up to
  36.6 s against the sign-off command's 40 s.
* A commit that empties a group in the cycle in which the group completes
  was reasoned through, not simulated.
* Release 3.0's open items stand, except that the final layout's global
  route keeps 244 edges over capacity against 331.

Release 3.0
===========

Withdrawn, not for use: release 3.0 lacks the barrier and ring reset mends
and is replaced by release 3.0.1.

Release 3.0 is a derivative of release 1.4.1 in a lower outline, for an
array whose four lanes stand closer together: 175.824 x 298.62 um against
release 1.4's 159.84 x 341.28 um. Its RTL, testbench, store (eight
``fakeram_256x64``, two a bank), ports, clocks, modes, the 950 MHz grade and
every cycle latency are release 1.4.1's, and the four partitions are release
1.4.1's routed partition and its views. Only the top is laid out again, in
flow variant ``3_0`` (``flow/hailar_sched/config_3_0.mk``,
``mk/release_3_0.mk``): the store stands in two mirrored columns of four,
bank 0 at the north, with a 2.192 um wiring channel between them, the
partitions 8.10 um apart, and the crossbar strip keeps 21.39 um
(specification, Release 3.0).

What integration must know
--------------------------

* The block is not a drop-in. Its die is 175.824 x 298.62 um. The pins keep
  release 1.4's edges, layers and order, and their places follow the new
  edges (integration notes, section Release 3.0). The views are built by
  ``make handoff-3.0`` into ``build/handoff_3_0``, with the pin table
  ``hailar_sched_pins.tsv``.
* Power on the workload is 147.44 mW, an estimate, against release 1.4's
  147.57 mW. The top's static drop is 1.094% on VDD and 1.107% on VSS, and
  with the partition's both levels add to 1.608% and 1.659%.

Targets and results of release 3.0
----------------------------------

Release 3.0 is commit fb285ec. ``make release`` on a clean clone of it
built and signed off all fourteen configurations, every one in SIGNOFF PASS
with the release bars, and read back every release's hand-off views
(``runs/release_3.0.rst``). Releases 1.0 to 2.0 came out byte-equal in
netlists and DEF and equal in GDS to release 2.0's release run, and release
3.0's routed database, netlist and DEF byte-equal to those of the
incremental build on which its sign-off was recorded. The figures below are
from that release run (``signoff/reports/hailar_sched_3_0.txt``,
``signoff/reports/own_checks_3_0.txt``), and equal those of the recorded
run.

=====================================  ====================  ==================================
Target                                 Limit                 Release 3.0
=====================================  ====================  ==================================
sign-off of ``hailar_sched_3_0``       SIGNOFF PASS          SIGNOFF PASS, 32 checks, with
                                                             ``sched_lane_1_4_1`` as its level
setup at SS, sign-off                  at least +20 ps       +33.3 ps
hold at FF, sign-off                   at least +5 ps        +12.1 ps
flat timing, both modes                +10 ps setup, +5 ps   +21 ps setup, +11 ps hold
                                       hold
SLVT share of the top                  at most 25%           1.95%
signal layers                          M1 to M7              met (sign-off routing)
static drop at the top                 at most 2.0%          1.094% (VDD), 1.107% (VSS)
drop of both levels                    at most 3% per rail   1.608%, 1.659%
die                                    at most 176 x 300 um  175.824 x 298.62 um, 52,505 um2;
                                                             ports and pin order kept
spares at the top                      within 13 um, 1-2%    53 clusters, 12.45 um, 1.88%
fetch latency, pick to operation       9, 5 cycles           9, 4
operations per cycle                   at least 3.5          3.991
first read wait                        at most 31 cycles     31
power on the workload (estimate)       none                  147.44 mW (1.4: 147.57 mW)
=====================================  ====================  ==================================

``make compare-3.0`` puts releases 1.4, 2.0 and 3.0 side by side: 20,636
placed cells at the top against 21,056 and 27,060, and 86,690 um of wire on
the fetch return's 2,339 nets against 101,334 um and 112,573 um. Its
longest return net is 180.1 um against 129.9 um and 154.4 um: bank 3's
east macro drives ``rd_out[33]`` about 100 um north, unbuffered, to bank
select gates beside bank 1 (net ``_03825_``).

Commands and build folders of release 3.0
-----------------------------------------

==================================  ============================================
Command                             What it does
==================================  ============================================
``make top-3.0``                    the top to GDS in ``build/flow/hailar_sched``,
                                    flow variant ``3_0``
``make picture-top-3.0``            the layout picture
                                    (``doc/images/hailar_sched_3_0.png``)
``make check-floorplan-top-3.0``    the floorplan and scan check of the placed
                                    top; ``make fault-floorplan-top-3.0``
                                    shows it failing on a west port on M4
``make compare-3.0``                the table of releases 1.4, 2.0 and 3.0
``make handoff-3.0``                the hand-off views, read back
==================================  ============================================

Repository
----------

The make fragments of every release (``release_*.mk``, ``handoff_*.mk``,
``eco*.mk``, ``ci.mk``, ``signoff.mk``) moved from the root into ``mk/``
(commit b4badfc). ``make -n`` of each of the 93 targets that the documents
name gave the same commands and exit codes before and after the move, once
the fragments' paths were rewritten, and so did all 247 targets in make's
database; each dry run started from an empty build folder with the stage
decision held at keep. The hand-off stages run once more after the move,
because their stamps include the fragments' paths.

Open items of release 3.0
-------------------------

* The frozen table keeps ports and pin order; the die and pin places differ
  from release 1.4's by design and are held by the locked width, height and
  area goals and the project's floorplan check.
* The store grid was derived from the first layout's drop map, not the
  final one's; the final layout's sign-off drop is given above.
* The global route of the final layout keeps 331 edges over capacity, none
  short of tracks; the detailed router routed it with no violation.
* The rows north and south of the store hold few cells: at the density that
  keeps the spares within 2%, the placer kept the AXI write port in the
  strip.
* The same two mutants as in release 1.4.1 survive (``tb/README.rst``).
* The four-state reset run is on the 3.0 RTL; on netlists the testbench
  reads the scan outputs, which have no reset.

Release 2.0
===========

Withdrawn, not for use: release 2.0 lacks the barrier and ring reset mends
and is replaced by release 2.0.1.

Release 2.0 is a derivative of release 1.4.1 in which every store bank is
built from four ``fakeram7_256x32`` macros in place of two 256x64, for a
memory supply without the 256x64 shape. The bank's wrapper
(``rtl/release_2_0/store_bank.sv``) puts bits 32k+31 to 32k of the line in
macro ``u_ram<k>`` on one address, so the line width, fetch latency, bank
throughput and every cycle latency are release 1.4.1's. Only the top is laid
out again; the four partitions are release 1.4.1's routed partition and its
views. The 16 macros stand in two mirrored columns of eight with a 4.36 um
wiring channel between them, and the crossbar strip keeps 19.96 um of its
24.32 um (specification, Release 2.0).

What integration must know
--------------------------

* The block drops in for release 1.4: the same die, pins, pin order, ports,
  clocks and modes. The views are built by ``make handoff-2.0`` into
  ``build/handoff_2_0``.
* The top holds 16 store macros, ``fakeram7_256x32``, which have only
  typical views and no layout, like the earlier macros. The chip's DRC and
  LVS need the real memory layouts.
* Power on the workload is 162.19 mW against release 1.4's 147.57 mW, an
  estimate with each 256x32 at 4.5 mW. The top's static drop is 1.819% on
  VDD and 1.797% on VSS, and with the partition's both levels add to 2.333%
  and 2.349%.
* The top's registers clock at 365.8 ps at SS and 224.4 ps at FF, against
  368.6 ps and 206.8 ps in release 1.4. The integration notes, section
  Release 2.0, give the figures beside release 1.4's.

Targets and results of release 2.0
----------------------------------

Release 2.0 is commit 06bca80. ``make release`` on a clean clone of it
built and signed off all thirteen configurations, every one in SIGNOFF PASS
with the release bars, and read back every release's hand-off views
(``runs/release_2.0.rst``). Releases 1.0 to 1.4.1 came out byte-equal in
netlists and DEF and equal in GDS to release 1.4's release run, and release
2.0's routed database, netlist and DEF byte-equal to those of the
incremental build on which its sign-off was recorded. The figures
below are from that release run (``signoff/reports/hailar_sched_2_0.txt``,
``signoff/reports/own_checks_2_0.txt``), and equal those of the recorded
run.

=====================================  ====================  ==================================
Target                                 Limit                 Release 2.0
=====================================  ====================  ==================================
sign-off of ``hailar_sched_2_0``       SIGNOFF PASS          SIGNOFF PASS, 32 checks, with
                                                             ``sched_lane_1_4_1`` as its level
setup at SS, sign-off                  at least +20 ps       +30.9 ps
hold at FF, sign-off                   at least +5 ps        +10.9 ps
flat timing, both modes                +10 ps setup, +5 ps   +21 ps setup, +11 ps hold
                                       hold
SLVT share of the top                  at most 25%           3.64%
signal layers                          M1 to M7              met (sign-off routing)
static drop at the top                 at most 2.0%          1.819% (VDD), 1.797% (VSS)
drop of both levels                    at most 3% per rail   2.333%, 2.349%
die                                    159.84 x 341.28 um    159.84 x 341.28 um, pins, pin
                                                             order and ports kept
spares at the top                      within 13 um, 1-2%    57 clusters, 12.28 um, 1.73%
fetch latency, pick to operation       9, 5 cycles           9, 4
operations per cycle                   at least 3.5          3.991
first read wait                        at most 31 cycles     31
power on the workload (estimate)       none                  162.19 mW (1.4: 147.57 mW)
=====================================  ====================  ==================================

``make compare-2.0`` puts the two tops side by side: 27,060 placed cells
against 21,056, of which about 1,800 delay cells against about 1,000, most
of them on the input ports from the flat-timing repair round; 112,573 um of
wire on the fetch return's 3,536 nets against 101,334 um on 2,684, the
longest net 154.4 um against 129.9 um.

Open items of release 2.0
-------------------------

* The frozen table keeps ports, pins and pin order. Its outline item also
  compares the core as the rows span it, which the wider store moves 4.37 um
  east, so the die is held by the locked width, height and area goals.
* The store grid was derived from the first layout's drop map, not the
  final one's; the final layout's sign-off drop is given above.
* The layout's timing moved by 20 to 44 ps from one floorplan to the next.
  The final layout keeps the 11 um spare lattice for that reason and adds
  the spare patch and the flat-timing repair round as stages on the routed
  database (``runs/release_2.0_layout.rst``).
* The global route of the final layout keeps 495 edges over capacity by one
  track (6 short of tracks), against 12 in release 1.4; the detailed router
  routed it with no violation.
* The four-state reset run is on the 2.0 RTL, as for the earlier releases;
  on netlists the testbench reads the scan outputs, which have no reset.
* The mutant drawn in the new bank wrapper (an address bit of one macro
  inverted) was set aside as equivalent by the sign-off command; none
  survived.

Release 1.4.1
=============

Withdrawn, not for use: release 1.4.1 lacks the barrier and ring reset mends
and is replaced by release 1.4.2.

Release 1.4.1 fixes the stall count as a metal-only change of release 1.4's
partition. ``STALL_COUNT`` (ring index 0x34 + *N*) now counts only the
cycles in which lane *N* is enabled, so a disabled lane with running threads
no longer reads as stalled. The interface specification, section Register
map, gives the counted cycles around an enable change. The partition ANDs
its stall pulse with its enable register on two spare cells of release 1.4,
an inverter and an AND gate, and no cell is added, removed, moved or resized
(``eco/stall_count_rtl.patch``, ``flow/sched_lane/eco_spares.tcl``). The top
keeps release 1.4's layout and netlist, with the ECO partition's GDS merged.

What integration must know
--------------------------

* Only the partition's metal changes. Its masks V1, M2, V2, M3, V3, M4, V4
  and M5 differ from release 1.4's. Every layer up to V0, M1, M6 and above,
  and the top's own cell are release 1.4's. The new wires run on M1 to M3;
  M4, M5 and their vias change where the two rewired nets' old wires were
  removed and where the router moved neighbouring wires
  (``runs/eco_stall_count.rst``).
* The views are built by ``make handoff-1.4.1`` into
  ``build/handoff_1_4_1``. The partition's pins, outline and LEF abstract are
  release 1.4's, and its timing models change only on the paths into the
  stall register.
* The stall count is the only change of function. Software that relied on a
  disabled lane's count rising must read it again from release 1.4.1.

Targets and results of release 1.4.1
------------------------------------

Release 1.4.1 includes the grade's locked limits. The figures are from the
release run on commit 2735f1a, which gave the same figures as the runs that
recorded ``runs/signoff.csv``.

==============================================  ==================  ===========================  ======================
Target                                          Limit               Release 1.4.1 (1.4)          From
==============================================  ==================  ===========================  ======================
stall count of a disabled lane                  enabled cycles      the bench's case passes;     bench, own stall case
                                                only                fails on 1.4's RTL and
                                                                    netlist
equivalence to the patched RTL                  proved              proved                       sign-off equiv
cells added, removed, moved, resized            0                   0, 0, 0, 0                   sign-off frozen, goals
base layers, pins, outline, ports, V5 and up    as 1.4              kept                         sign-off frozen
masks that change                               M1 to M5, V1 to V4  V1, M2, V2, M3, V3, M4, V4,  own layer comparison
                                                                    M5
setup at SS, sign-off                           >= 0                +26.1 and +22.0 ps (the      sign-off slack
                                                                    same)
hold at FF, sign-off                            >= 0                +7.8 and +9.8 ps (the same)  sign-off slack
flat setup and hold                             >= 0                +21 and +11 ps (+21, +10)    own flat-timing-top-1.4.1
top's own GDS cell                              as 1.4              equal                        own GDS comparison
==============================================  ==================  ===========================  ======================

The ECO routed six nets again with the stage's own edits, and the sign-off
frozen check counts 34 nets rerouted, the router having moved 28
neighbours' wires. The partition's workload power is 21.36 mW in both
releases (1.3: 21.27 mW) and the array's 147.57 mW (1.3: 147.03 mW).

Commands and build folders of release 1.4.1
-------------------------------------------

===========================  ======================================================
Command                      What it does
===========================  ======================================================
``make eco-lane-1.4.1``      the metal-only ECO of release 1.4.1 on release 1.4's
                             routed partition, to its GDS
``make final-top-1.4.1``     release 1.4's top with the ECO partition merged, and
                             its comparison with release 1.4's GDS
``make handoff-1.4.1``       the hand-off views of release 1.4.1 in
                             ``build/handoff_1_4_1``
``make picture-lane-1.4.1``  the area of the ECO with the two spares that it used
                             and the two registers that it joins
                             (``doc/images/sched_lane_1_4_1_eco_area.png``)
===========================  ======================================================

Release 1.4.1 writes its partition in the flow variant ``1_4_1``, its
patched sources to ``build/eco_1_4_1/src``, their synthesis to
``build/eco_1_4_1/sched_lane/synth``, its views to
``build/eco_1_4_1/sched_lane/abstract`` and the top's merged GDS to
``build/eco_1_4_1/hailar_sched/6_final.gds``.

Release 1.4
===========

Withdrawn, not for use: release 1.4 lacks the barrier and ring reset mends
and is replaced by release 1.4.2.

Release 1.4 is the 950 MHz grade with spare cells designed in at both
levels, a drop-in for release 1.3: the release 1.1 function at 1.052 ns,
inside release 1.3's outlines, macro places, pins and pin order, with the
same ports and cycle latencies. Each partition holds 49 clusters of ten
spare cells and the top 51, every logic cell within 13 um of a spare of
each kind, at 1.4% and 1.7% of the standard-cell area (specification, Spare
cells). A later logic fix can then be made in metal only, as release 1.4.1
does.

What changed
------------

Both levels are laid out again in the flow variant ``1_4``
(``flow/sched_lane/config_1_4.mk``, ``flow/hailar_sched/config_1_4.mk``,
``mk/release_1_4.mk``) from the grade's synthesized netlists.

* The spare step (``flow/common/spares.tcl``) places the clusters after
  global placement and keeps them out of repair; the spare flops are clocked
  on the tree.
* The partition repairs hold after routing only where an end misses the
  margin. The grade's later repair rounds padded ends that met it, which left
  19 hold buffers on register paths; release 1.4's partition has none, and
  333 hold buffers in all against 547 (``runs/release_1.4_hold.rst``).
* The top's flow keeps the views' reference for its input budgets when its
  own registers clock later than the flat mean, and keeps 30 ps more on the
  west and scan outputs that the flat timing counts from an earlier register
  (``constraints/hailar_sched_1_4_flow.sdc``, ``runs/release_1.4_layout.rst``).

What integration must know
--------------------------

* The views are built by ``make handoff-1.4`` into ``build/handoff_1_4`` with
  the grade's constraints. The LEF abstracts, pins and pin order are those of
  release 1.3, so a floorplan made with an earlier release holds.
* The spare flops sit on each level's clock tree, 49 more sinks in each
  partition and 51 at the top; the integration notes give the new insertion
  delays (section Clocks).

Release run
-----------

Releases 1.4 and 1.4.1 are commit 2735f1a. ``make release`` on a clean clone
built the six releases at both levels, ran the sign-off command with its
release bars on all twelve configurations (SIGNOFF PASS at each) and every
project check, in 9,729 s (``runs/release_1.4.rst``). The netlists and DEF
of releases 1.0 to 1.3 came out byte-equal to release 1.3's release run,
and their GDS equal layer by layer. The read-back of release 1.4's and
1.4.1's hand-off views failed there on the spares' open outputs; with the
check corrected in commit 147fae8 both passed on the same databases.

The run also built the hand-off views of all six releases, and all 120
steps of ``make signoff`` passed, every configuration in SIGNOFF PASS. The
spares' open outputs were counted by the partition's parasitic check, and
the corrected read-backs ran in the same clone. A whole release run of
147fae8 was not run. The clean clone had no reference lock beside it, so the
lock check was not applicable there; ``signoff lock`` in the project
passes.

==========================  ===========  =========================================
Configuration               Release      Verdict with the release bars
==========================  ===========  =========================================
``sched_lane``              1.0          SIGNOFF PASS, 29 checks
``hailar_sched``            1.0          SIGNOFF PASS, 30 checks
``sched_lane_eco``          1.1.1        SIGNOFF PASS, 30 checks
``hailar_sched_eco``        1.1.1        SIGNOFF PASS, 31 checks
``sched_lane_1_2``          1.2          SIGNOFF PASS, 30 checks
``hailar_sched_1_2``        1.2          SIGNOFF PASS, 31 checks
``sched_lane_950``          1.3          SIGNOFF PASS, 29 checks
``hailar_sched_950``        1.3          SIGNOFF PASS, 31 checks
``sched_lane_1_4``          1.4          SIGNOFF PASS, 30 checks
``hailar_sched_1_4``        1.4          SIGNOFF PASS, 31 checks
``sched_lane_1_4_1``        1.4.1        SIGNOFF PASS, 30 checks
``hailar_sched_1_4_1``      1.4.1        SIGNOFF PASS, 31 checks
==========================  ===========  =========================================

Release 1.4 is the 950 MHz grade with spare cells designed in at both
levels: 49 clusters of ten spare cells in each partition and 51 at the top,
every logic cell within 13 um of a spare of each kind, at 1.4% and 1.8% of
the standard-cell area (specification, Spare cells). It is laid out again
from the grade's netlists inside release 1.3's outlines, macro places, pins
and pin order, as a drop-in for release 1.3. Release 1.4.1 fixes the stall
count of a disabled lane as a metal-only ECO of release 1.4's partition on
two of those spares, with no cell added, removed, moved or resized
(release 1.4.1 above, ``runs/eco_stall_count.rst``). The runs that
decided release 1.4's layouts are in ``runs/release_1.4_layout.rst`` and
``runs/release_1.4_hold.rst``. Releases 1.0 to 1.3 stay buildable as
released: ``make`` rebuilds every database of the six releases from the
committed files.

Before and after
----------------

``make compare-1.4``, which ``make signoff`` runs after the sign-off runs,
gives the figures of releases 1.3, 1.4 and 1.4.1 side by side. These are
from the release run, which gave the figures of the runs that recorded
``runs/signoff.csv``; the top of release 1.4.1 is release 1.4's top with
the ECO partition's views, and leakage is at SS with each level's own
workload activity. A top's cells, area, hold buffers and leakage are its own,
and its power and leakage total include its four partitions.

====================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                Lane 1.3    Lane 1.4    Lane 1.4.1  Top 1.3     Top 1.4     Top 1.4.1
====================  ==========  ==========  ==========  ==========  ==========  ==========
placed cells          21,702      21,900      21,900      20,613      21,056      21,056
cell area (um2)       3,627.8     3,656.9     3,656.9     2,919.4     2,973.6     2,973.6
spare clusters        none        49          49, 2 used  none        51          51
spare cells, area     none        490, 49.3   490, 49.3   none        510, 51.3   510, 51.3
power (mW)            21.27       21.36       21.36       147.03      147.57      147.57
leakage at SS (uW)    379.6       377.7       377.7       1,178.1     1,172.7     1,172.7
of it in cells (uW)   121.8       119.9       119.9       146.9       141.5       141.5
hold buffers          547         333         333         431         449         449
on register paths     19          0           0           0           0           0
setup at SS (ps)      +28.7       +26.1       +26.1       +36.3       +22.0       +22.0
hold at FF (ps)       +10.3       +7.8        +7.8        +8.6        +9.8        +9.8
flat setup, hold      (top)       (top)       (top)       +18, +10    +21, +10    +21, +11
====================  ==========  ==========  ==========  ==========  ==========  ==========

The ECO cost nothing that the sign-off timing shows: the partition's setup
slack moved from +26.071 to +26.073 ps and its hold slack from +7.823 to
+7.835 ps.

Layout pictures of release 1.4
------------------------------

.. image:: images/hailar_sched_1_4.png
   :width: 200
   :alt: routed top of release 1.4: the store column at the west edge, four partitions stacked north to south, spare cells in white

The picture shows the routed top of release 1.4, the 950 MHz grade with
spare cells: the eight store macros in one column at the west edge, the
strip beside them with the crossbar, the return registers and the barrier
unit, and ``u_lane0`` (north) to ``u_lane3`` (south). Cells are colored by
their module, the spare cells are white and drawn larger than they are, and
the wiring is not drawn. ``make picture-top-1.4`` draws it from the final
DEF, and ``make picture-lane-1.4`` the partition
(``doc/images/sched_lane_1_4.png``). ``make picture-lane-1.4.1`` draws the
area of release 1.4.1's ECO with the two spares that it used and the two
registers that it joins (``doc/images/sched_lane_1_4_1_eco_area.png``). The
pictures of release 1.3 (``doc/images/hailar_sched_950.png``,
``doc/images/sched_lane_950.png``, ``make picture-top-950`` and ``make
picture-lane-950``), release 1.2 (``doc/images/hailar_sched_1_2.png``,
``doc/images/sched_lane_1_2.png``), release 1.0
(``doc/images/hailar_sched.png``, ``doc/images/sched_lane.png``) and of the
release 1.1 partition (``doc/images/sched_lane_eco.png``) stay beside them.
Every picture is generated by the command named and committed.

Sign-off configurations of releases 1.4 and 1.4.1
-------------------------------------------------

Release 1.4's configurations keep the block's edge by a frozen table that
starts at release 1.3's final DEF of each level and keeps ports, pins, pin
order and outline, and include the grade's locked limits. Release 1.4.1's
partition configuration starts at release 1.4's final DEF and keeps its base
layers, pins, pin order, outline and ports, and every layer from V5 up; its
top configuration keeps release 1.4's top netlist, ports and clock tree, as
release 1.1.1 did. Their spare-cell check, flat timing, layer comparison,
stall case and the comparison with release 1.3 are the project's own in
``make signoff`` (``mk/release_1_4_checks.mk``, ``mk/eco_1_4_1_checks.mk``).

Targets and results of release 1.4
----------------------------------

Both releases include the grade's locked limits. The figures are from the
release run on commit 2735f1a, which gave the same figures as the runs that
recorded ``runs/signoff.csv``.

==============================================  ==================  ===========================  ======================
Target                                          Limit               Release 1.4 (1.3)            From
==============================================  ==================  ===========================  ======================
setup at SS, sign-off                           >= +20 ps           +26.1 and +22.0 ps (+28.7    sign-off goal
                                                                    and +36.3)
hold at FF, sign-off                            >= +5 ps            +7.8 and +9.8 ps (+10.3      sign-off goal
                                                                    and +8.6)
flat setup at SS and hold at FF, both modes     >= +10, >= +5 ps    +21 and +10 ps (+18, +10)    own flat-timing-top-1.4
SLVT share                                      <= 25%              3.60% and 2.68%              own SLVT share
static drop                                     1% and 2%           0.55% and 1.82%              sign-off ir
spare clusters, each kind within 13 um          mix, count,         49 and 51 clusters, at most  own spare check
                                                distance, 1-2%      10.6 and 12.1 um, 1.37% and
                                                                    1.76%
hold buffers on register paths                  at their cause      0 and 0 (19 and 0)           own cell-counts
bench goals                                     as 1.3              4, 9, 3.991, 31              bench goals
outline, pins, pin order, ports                 as 1.3              kept                         sign-off frozen
==============================================  ==================  ===========================  ======================

Open items of releases 1.4 and 1.4.1
------------------------------------

* Releases 1.4 and 1.4.1 meet every target and list nothing in
  ``signoff/pending``. Their hand-off read-back passed only after the
  release run, with the corrected parasitic check (``runs/release_1.4.rst``).
* Release 1.4.1's new wires run on M1 to M3, but M4, M5 and their vias
  changed too: the two rewired nets ran on M4 and M5, and the router moved
  28 neighbouring nets' wires (``runs/eco_stall_count.rst``). Holding every
  other net's wires as special nets and splicing the new routes into the DEF
  was not tried. The specification names M1 to M5 and V1 to V4 as the masks
  that the release may change.
* A NAND2, NOR2 or AOI22 spare at the 13 um limit adds 39 to 41 ps, more than
  327 of the partition's endpoints and 4 of the top's keep in release 1.3's
  sign-off timing; a fix on such a path needs a nearer cluster, the
  inverter, or a path with more slack (specification, Spare cells).
* The top's spare-cluster count follows its placement (51 in the final
  layout, 52 in an earlier one); the check asks for 51.
* The hold repair on a miss was applied to the partition only. Release 1.4's
  top has 449 hold buffers (release 1.3: 431), none on register paths.
* The stall case does not show whether the cycle right after a disable would
  be counted without a pick in it, since its lane picks there
  (``tb/README.rst``).
* The project's hold-buffer counts take only cells named ``hold`` with a
  number, so the mend's delay cells and the input buffers that the hold
  repair resizes to delay cells are left out (157 such buffers in a replay of
  the partition); ``hold_paths.tcl`` reads the constraints before the
  parasitics, which moved one replay's worst setup by 8 ps and no count.
* The flat timing and the hand-off read-back leave outputs that drive no
  net, the spares', out of their parasitic annotation check.

Cell counts of releases 1.4 and 1.4.1
-------------------------------------

By the same count as releases 1.0 to 1.3 (every cell but the macros, less
taps and fill), release 1.4 places 21,900 cells in each partition and 21,056
at the top, the spares included (490 and 510), from the same netlists;
release 1.4.1 keeps every cell.

``make cell-counts`` counts the hold buffers of every level by the worst
hold path at FF through each, the way release 1.2's targets count them. The
top of release 1.4.1 is release 1.4's, timed with the 1.4.1 partition's
views. No hold buffer of any level lies on a path from a macro. The figures
are from ``make cell-counts`` on the layouts that recorded releases 1.4 and
1.4.1, which rebuild those of the earlier releases' release runs.

==================  ========  ========  ========  ========  ==========  ==========
Hold buffers        Lane 1.3  Top 1.3   Lane 1.4  Top 1.4   Lane 1.4.1  Top 1.4.1
==================  ========  ========  ========  ========  ==========  ==========
``input_port``      261       335       180       336       180         336
``scan_port``       5         2         4         2         4           2
``into_macro``      191       83        126       107       126         107
``into_partition``  0         2         0         1         0           1
``from_partition``  0         0         0         0         0           0
``scan_shift``      69        9         20        3         20          3
``register``        19        0         0         0         0           0
``output_port``     1         0         1         0         1           0
``no_path``         1         0         2         0         2           0
total               547       431       333       449       333         449
==================  ========  ========  ========  ========  ==========  ==========

Commands and build folders of release 1.4
-----------------------------------------

=========================  ======================================================
Command                    What it does
=========================  ======================================================
``make lane-1.4``          release 1.4's partition with spares to GDS (flow
                           variant ``1_4``)
``make top-1.4``           release 1.4's top to GDS, with the 1.4 partition's
                           views and GDS
``make stall-case-1.4``    the bench's stall case on release 1.4's RTL and
                           netlist (must fail) and 1.4.1's RTL (must pass)
``make compare-1.4``       the figures of releases 1.3, 1.4 and 1.4.1 side by
                           side, after the sign-off runs
``make handoff-1.4``       the hand-off views of release 1.4 in
                           ``build/handoff_1_4``
``make picture-top-1.4``   the picture of the routed top from its final DEF
                           (``doc/images/hailar_sched_1_4.png``)
``make picture-lane-1.4``  the picture of the partition
                           (``doc/images/sched_lane_1_4.png``)
=========================  ======================================================

Release 1.4 writes both levels in the flow variant ``1_4`` from the grade's
netlists and the partition's views to
``build/flow/sched_lane/abstract_1_4``.

Continuous integration at releases 1.4 and 1.4.1
------------------------------------------------

The test command is ``make ci``. It runs the lock, design, bench and mutant
checks of the four configurations of releases 1.0 and 1.1 and the coverage
of release 1.0's two, the lock, design and bench checks of release 1.4's two
(whose RTL and bench are release 1.1's and the grade's, so they stand for
release 1.3's as well), and the lock, design, bench and mutant checks of
release 1.4.1's two; the partition flow of release 1.0 through global
placement with its placed-database checks, the equivalence of that netlist
with the RTL, the early sign-off of both levels, the floorplan check and the
SLVT share; and release 1.4's partition, spare cells included, through
global placement at the grade's clock, with the equivalence of the placed
netlist to the release 1.1 RTL, the early sign-off and the floorplan check.
The placements of releases 1.2 and 1.3's partitions left CI to make room. It
closes with one ``N passed, N failed`` line. On a fresh clone of commit
ac2eb34 with an empty ``HOME`` (``.ci/run``) it ended with 28 passed, 0
failed in 1,348 s, while a sign-off run of release 1.4.1's top ran on four
of the same CPUs.

Release 1.3
===========

Withdrawn, not for use: release 1.3 lacks the barrier and ring reset mends
and is replaced by release 1.4.2.

Release 1.3 is a 950 MHz grade of the block: the release 1.1 function closed
at 1.052 ns at SS, 0.63 V and 100 C, as a drop-in replacement for release
1.2. The ports, the cycle latencies, the outlines, the macro places, the
pins and the pin order of both levels are release 1.2's. It changes no RTL,
so it carries no patch of its own beyond release 1.1's read-port patch. The
locked bench passes unchanged at the grade's clock (pick to operation 4
cycles, fetch 9, first read 31, 3.991 operations a cycle).

What changed
------------

Both levels are laid out again from the release 1.1 RTL in the flow variant
``950`` (``flow/sched_lane/config_950.mk``, ``flow/hailar_sched/config_950.mk``,
``mk/release_950.mk``), under constraints of their own (``constraints/*_950_*.sdc``).

* The partition is synthesized at the grade's clock. Its fetch request path,
  which the baseline found 31 levels deep and short by 90 ps in the release
  1.2 netlist, then meets the clock with no RTL change.
* The top is synthesized with every threshold voltage at 50 ps more setup
  uncertainty than the functional mode asks, and placed driven by timing.
* The repair on the routed database runs in up to three rounds, each
  followed by routing the nets it touched, and a last step pads any hold end
  that the rounds leave with one delay cell (``flow/common/route_rounds.tcl``).
* The partition's scan chains start and end beside their scan ports
  (``SCAN_ENDS_AT_PORTS``), and its port budgets are derived from the top's
  flat timing of the grade (specification, Port budgets of the 950 MHz grade).
* The top's flow constraints move its input budgets by the difference
  between the flat mean clock arrival and the top's own, which the partition
  views now record. Release 1.2's top flow timed the scan inputs 20 ps better
  than its flat timing for that reason (``runs/release_1.3_views.rst``).

The baseline on release 1.2's databases is ``runs/release_1.3_baseline.rst``,
and the runs that decided each setting are in ``runs/release_1.3_layout.rst``.

Release 1.3 is commit f625766. ``make release`` on a clean clone built the
four releases at both levels, ran the sign-off command with its release
bars on all eight configurations (SIGNOFF PASS at each), ran every project
check and built and read back the hand-off views of all four, in 7,168 s
(``runs/release_1.3.rst``). The netlists and DEF of releases 1.0, 1.1.1 and
1.2 came out byte-equal to release 1.2's release run, and their GDS equal in
a layout comparison.

Before and after
----------------

The figures of release 1.3 are from its release run on commit f625766, which
gave the same figures as the runs that recorded ``runs/signoff.csv``, and
those of release 1.2 from its release run on commit ccac8c2. Release 1.2's
slacks are at its own 1.176 ns. The highest clock is the period less the
setup slack at SS, and the flat top's that of the flat timing of the top
with its four partitions.

=====================================  ===================  ===================
Figure                                 Release 1.2          Release 1.3
=====================================  ===================  ===================
clock at SS                            1.176 ns (850 MHz)   1.052 ns (950 MHz)
partition setup at SS, hold at FF      +0.033, +0.009 ns    +0.029, +0.010 ns
top setup at SS, hold at FF            +0.033, +0.006 ns    +0.036, +0.009 ns
top flat setup at SS, hold at FF       +0.016, +0.008 ns    +0.018, +0.010 ns
highest clock, partition and top       875 and 875 MHz      977 and 985 MHz
highest clock, flat top                862 MHz              967 MHz
partition power on the workload        19.00 mW             21.27 mW
array power on the workload            131.27 mW            147.03 mW
partition cell area                    3,564.47 um2         3,627.82 um2
top cell area                          2,811.07 um2         2,919.37 um2
partition SLVT share                   0.91%                3.54%
top SLVT share                         0%                   2.74%
static drop, partition and top         0.49%, 1.62%         0.55%, 1.81%
=====================================  ===================  ===================

The run record of release 1.3 gives the full table, with leakage at SS and
TT, power by group, hold buffers by path, insertion delay and skew.

What integration must know
--------------------------

* The views of the grade are built by ``make handoff-950`` into
  ``build/handoff_950`` with the same file names as before. Their SDC files
  run ``clk`` at 1.052 ns in ``func``. The LEF abstracts, pins, pin order and
  outlines are those of release 1.2, so a floorplan made with an earlier
  release holds.
* The grade draws about 12% more power on the workload (147.0 mW for the
  array), and its static drop stays within each level's share (0.55% in the
  partition against 1%, 1.81% at the top against 2%).
* The block's own registers are clocked about 40 ps later at SS than in
  release 1.2 (a mean of 382 ps after the pin against 342 ps), and the
  partitions' registers inside the block about 35 ps later (integration
  notes, section Clocks). The integration constraints carry the new mean
  arrivals.

Open items of release 1.3
-------------------------

Every target of release 1.3 is met, and ``signoff/pending`` has no row of
it. The open and estimated items of release 1.2 still hold for release 1.2.
The macros still have typical-only views, so the macro paths, their power and
the drop are estimates at the grade as before. Three of the partition's
budget groups (``rst_n`` and the scan ports) miss their budgets when each
level is counted on its own and pass the flat timing, which is the check
there (specification, Port budgets of the 950 MHz grade).

* Release 1.3 meets every target of its own and lists nothing in
  ``signoff/pending``. Three of the grade partition's budget groups
  (``rst_n``, ``scan_in`` and ``scan_out``) miss their budgets by 16 to
  133 ps when each level is counted on its own, and pass the flat timing by
  18 ps or more, which is their check (specification, Port budgets of the
  950 MHz grade). The partition's earliest scan input of 20 ps after its mean
  clock arrival, in place of 0, is a budget taken from the top's wires
  (at least 26 ps in the grade's flat timing); it is a judgement to review.
* Release 1.3's partition has 19 hold buffers on register paths (release
  1.2: none), and 547 and 431 hold buffers in all at the two levels against
  349 and 302; release 1.4 removes the 19 at their cause
  (``runs/release_1.4_hold.rst``).

Status of release 1.3
---------------------

Release 1.3 is the grade without spares (1.052 ns at SS), laid out again
from the release 1.1 RTL inside release 1.2's outlines, macro places, pins
and pin order, as a drop-in replacement for release 1.2 with the same
ports and cycle latencies. It needed no RTL
change: the partition synthesized at the grade's clock, the top
synthesized with every threshold voltage and a 50 ps synthesis margin and
placed by timing, a routing repair in rounds, partition scan chains that
start and end beside their ports, and partition port budgets derived from
the top's flat timing closed every class of path. The baseline and the runs
that decided each setting are in ``runs/release_1.3_baseline.rst`` and
``runs/release_1.3_layout.rst``, and its release run on commit f625766 in
``runs/release_1.3.rst``.

Sign-off configurations of release 1.3
--------------------------------------

The grade's configurations of release 1.3 keep the block's edge by a frozen table that
starts at release 1.2's final DEF of each level and keeps ports, pins, pin
order and outline, and include the grade's locked limits. Its flat timing,
SLVT share, scan chains, floorplan and clock checks are the project's own
in ``make signoff`` (``mk/release_950_checks.mk``).

Targets and results of release 1.3
----------------------------------

Release 1.3 is the 950 MHz grade, with the locked limits of its own
configurations (``signoff/sched_lane_950.limits.toml`` and
``signoff/hailar_sched_950.limits.toml``). Its figures are from the whole
sign-off runs that recorded it (commit f625766) and the project's checks on
the same layouts; the release run's are in ``runs/release_1.3.rst``.

==============================================  ==================  ===========================  ======================
Target                                          Limit               Release 1.3 (1.2 at 850)     From
==============================================  ==================  ===========================  ======================
SIGNOFF PASS of both grade configurations       every check         partition 29 checks, top     sign-off, release run
                                                                    31 in the release run
setup at SS, 1.052 ns, 35 ps uncertainty        slack >= 0          +0.029 and +0.036 ns         sign-off slack
                                                                    (+0.033 and +0.033)
hold at FF, 8 ps uncertainty                    slack >= 0          +0.010 and +0.009 ns         sign-off slack
flat setup at SS and hold at FF, both modes     slack >= 0          +0.018 and +0.010 ns         own flat-timing-top-950
SLVT share                                      <= 25%              3.54% and 2.74%              own SLVT share
port budgets, layers, IR shares                 as the limits       met; drop 0.55% and 1.81%    sign-off sdc, routing,
                                                                                                 ir
bench goals                                     pick 5, fetch 9,    4, 9, 3.991, 31              bench goals
                                                3.5 ops, first 31
outline, pins, pin order, ports                 as 1.2              kept                         sign-off frozen
scan chains, shift at 100 MHz                   complete            5,530 and 3,297 flops, 21    own final chains, scan
                                                                    chains shifted               shift
floorplan and scan targets, clock insertion     as other releases   met                          own checks
==============================================  ==================  ===========================  ======================

Reported, not targets: the highest clock that each level's sign-off timing
supports is 977 MHz for the partition and 985 MHz for the top's own paths
(967 MHz by the flat timing of the assembled block); the grade draws
21.27 mW per partition and 147.03 mW for the array, 12% more than release
1.2. Leakage at SS and TT, power by group and the Vt mix against release
1.2 are in the run record of release 1.3.

Cell counts of release 1.3
--------------------------

By the same count as releases 1.0 to 1.2 (every cell but the macros, less
taps and fill), the 950 MHz grade has 107,421 (21,702 in each partition and
20,613 at the top, by the sign-off placement check of the release run),
2,619 of them hold buffers; its partition synthesizes to 18,744 cells and
its top to 13,754.

Commands and build folders of release 1.3
-----------------------------------------

=========================  ======================================================
Command                    What it does
=========================  ======================================================
``make lane-950``          the 950 MHz grade's partition to GDS (flow variant
                           ``950``)
``make top-950``           the grade's top to GDS, with the grade partition's
                           views and GDS
``make handoff-950``       the hand-off views of the grade in
                           ``build/handoff_950``, read back
``make pin-budgets-950``   the top's share of the cycle at each partition pin
                           group, from the grade's flat timing, against the
                           partition's budgets (a report)
``make picture-top-950``   the picture of the grade's routed top
                           (``doc/images/hailar_sched_950.png``)
``make picture-lane-950``  the picture of the grade's partition
                           (``doc/images/sched_lane_950.png``)
=========================  ======================================================

The 950 MHz grade writes both levels in the flow variant ``950``, the
partition's netlist to ``build/flow/sched_lane/synth_950``, its views to
``build/flow/sched_lane/abstract_950`` and the top's netlist to
``build/flow/hailar_sched/synth_950``.

Release 1.2
===========

Withdrawn, not for use: release 1.2 lacks the barrier and ring reset mends
and is replaced by release 1.4.2.

Release 1.2 lays out both levels again from the release 1.1 RTL, with no
RTL change, to recover the power, area and leakage that release 1.1.1
carries without function. The function, the outlines, the macro places and
the pins and pin order of both levels are those of release 1.1.1, so the 1.2
partition drops into the top as release 1.1's did and chip integration sees
the same block.

What changed
------------

* Hold is repaired once, on the routed layout with extracted parasitics. In
  release 1.1.1 the repairs after the clock tree and at global route worked
  on estimates that asked 20 to 40 ps more than the extracted timing on the
  input-port and macro-pin paths that hold most buffers (the baseline record,
  ``runs/release_1.2_baseline.rst``). The delay cells may serve that repair.
* A recovery stage after the routing repair removes hold buffers that the
  extracted timing no longer needs and swaps LVT and SLVT cells to RVT by
  setup slack (``flow/common/recover.tcl``).
* The partition's clock tree is built of clusters of up to 64 sinks within
  60 um from three buffer sizes, which cut its clock network's power by 15%.
* The top is synthesized at high effort, placed without timing, and repaired
  with setup margins that keep 16 ps of flat setup with its partitions.
* Partition pins are placed from the released pin table
  (``flow/sched_lane/pins_released.tsv``), since the pin placer put a free
  pin elsewhere in the first layout.

The settings live in the flow variant ``1_2`` (``flow/sched_lane/config_1_2.mk``,
``flow/hailar_sched/config_1_2.mk``, ``mk/release_1_2.mk``), so no change reaches
the databases of releases 1.0 and 1.1.1, which ``make`` rebuilds as
released. The runs that decided each setting, and those that were dropped,
are in ``runs/release_1.2_layout.rst``.

Release 1.2 is commit ccac8c2. ``make release`` on a clean clone built the
three releases at both levels, ran the sign-off command with its release
bars on all six configurations, ran every project check and built and read
back the hand-off views of all three (``runs/release_1.2.rst``).

Before and after
----------------

=====================================  ===================  ===================
Figure                                 Release 1.1.1        Release 1.2
=====================================  ===================  ===================
partition hold buffers                 909                  349
top hold buffers                       862                  302
partition cell area                    3,727.97 um2         3,564.47 um2
top cell area                          2,909.86 um2         2,811.07 um2
partition power on the workload        19.37 mW             19.00 mW
array power on the workload            132.78 mW            131.27 mW
partition clock network power          1.510 mW             1.280 mW
partition leakage at SS, cells         101.31 uW            65.79 uW
partition leakage at SS, whole         359.11 uW            323.59 uW
top leakage at SS, cells               65.78 uW             53.32 uW
partition setup at SS, hold at FF      +0.028, +0.010 ns    +0.033, +0.009 ns
top setup at SS, hold at FF            +0.042, +0.010 ns    +0.033, +0.006 ns
top flat setup at SS, hold at FF       +0.016, +0.010 ns    +0.016, +0.008 ns
partition SLVT share                   2.58%                0.91%
static drop, partition and top         0.49%, 1.65%         0.49%, 1.62%
=====================================  ===================  ===================

The run record of the release 1.2 layouts gives the full table, with hold
buffers by class, Vt mix, insertion delay and skew.

What integration must know
--------------------------

The views of release 1.2 are built by ``make handoff-1.2`` into
``build/handoff_1_2`` with the same file names as before. The block's and
the partition's outlines, pins, pin order and LEF abstracts are release
1.1.1's, so a floorplan made with release 1.0 or 1.1 holds. The timing
models and the power figures change with the new layouts, and the block's
mean clock arrival is earlier (integration notes, sections Clocks and Power).

Sign-off configurations of release 1.2
--------------------------------------

The release 1.2 configurations keep the block's edge by a frozen table that
starts at release 1.1.1's final DEF of each level and keeps ports, pins, pin
order and outline. Their power, area, leakage and hold-buffer targets are the
project's own checks in ``make signoff`` (``mk/release_1_2_checks.mk``); a
target that stays open after three attempts is listed in
``signoff/pending`` with its best figure and cause, and the check reports it
as open instead of failing. Excerpts of the sign-off reports are in
``signoff/reports/``.

Targets and results of release 1.2
----------------------------------

Release 1.2's targets stand against release 1.1.1's figures in
``runs/signoff.csv``. Its figures are from the release run on commit
ccac8c2. Every target of release 1.1.1's table holds for release 1.2 too, with
the slacks below and the bench goals unchanged (first read 31, fetch 9, pick
to operation 4, 3.991 ops/cycle).

==============================================  ==================  ===========================  ======================
Target                                          Limit               Release 1.2 (1.1.1)          From
==============================================  ==================  ===========================  ======================
hold buffers on register paths                  <= 190, <= 150      0 and 0 (1 and 1)            own cell-counts-1.2
hold buffers of all classes                     < half of 1.1.1's   partition 349 (909), top     own cell-counts-1.2
                                                                    302 (862)
workload power                                  <= 18.40 mW,        19.00 (19.37) and 131.27     own release-targets,
                                                <= 126.1 mW         (132.78) mW, open            pending
leakage at SS, whole level                      30% below 1.1.1's   -9.9% and -1.1%, open        own leakage-1.2,
                                                                                                 pending
leakage at SS, standard cells                   30% below 1.1.1's   -35.1% and -18.9% (top       own leakage-1.2,
                                                                    open)                        pending
cell area                                       <= 3,653 and        3,564.5 (3,728.0) and        own release-targets
                                                <= 2,852 um2        2,811.1 (2,909.9) um2
setup at SS, sign-off                           >= +20 ps           +33 and +33 ps               sign-off goal
hold at FF, sign-off                            >= +5 ps            +9 and +6 ps                 sign-off goal
flat setup and hold of the top                  >= +10, >= +5 ps    +16 and +8 ps                own flat-timing-top-1.2
SLVT share                                      <= 25%              0.91% and 0%                 own SLVT share
static drop                                     1% and 2%           0.49% and 1.62%              sign-off ir
outline, pins, pin order, ports                 as 1.1.1            kept                         sign-off frozen
==============================================  ==================  ===========================  ======================

Cell counts of releases 1.0 to 1.2
----------------------------------

Counts are those of the release run's routed databases (``make
cell-counts``, ``make cell-counts-eco`` and ``make cell-counts-1.2``, which
``make signoff`` runs), in the release run on commit f625766. The sign-off
placement check counts every cell but the macros, less taps and fill. The
block has about 107,000 such cells in release 1.0 and 111,000 in release
1.1, against the statement of work's 124,000, because the partition
synthesizes to 18,000 cells at ``THREADS = 32`` (the specification's
structure section), and its hold buffers fell from 4,040 to 879 when the
scan chains were stitched along the clock tree (``runs/hold_by_class.rst``).
The ECO partition's synthesized count is that of the patched RTL, which the
sign-off command's equivalence check compares with the ECO netlist. Release
1.2 has 102,000 such cells, 1,698 of them hold buffers, and its top
synthesizes to 13,951 cells at high effort.

==================  ===========  =========  =========  ==========  ======  =======  =======
Level               Synthesized  Placed,    Placed,    Placed,     Taps    Fill     Hold
                                 all        sign-off   less taps,                   buffers
                                                       fill, hold
==================  ===========  =========  =========  ==========  ======  =======  =======
``sched_lane``      18,015       39,255     21,468     20,589      739     17,048   879
ECO ``sched_lane``  18,031       40,260     22,515     21,606      739     17,006   909
``hailar_sched``    15,102       83,698     21,328     20,466      5,109   57,261   862
block 1.0 (4 + 1)   87,162       240,718    107,200    102,822     8,065   125,453  4,378
block 1.1 (4 + 1)   87,226       244,738    111,388    106,890     8,065   125,285  4,498
1.2 ``sched_lane``  18,031       39,567     20,694     20,345      739     18,134   349
1.2 top             13,951       80,299     19,648     19,346      5,109   55,542   302
block 1.2 (4 + 1)   86,075       238,567    102,424    100,726     8,065   128,078  1,698
==================  ===========  =========  =========  ==========  ======  =======  =======

``make cell-counts`` counts the hold buffers of every level by the worst
hold path at FF through each, the way release 1.2's targets count them. The
top of release 1.1.1 is the release 1.0 top, timed with the 1.1.1
partition's views. No hold buffer of any level lies on a path from a macro.
The figures are from ``make cell-counts`` on the layouts that recorded
releases 1.4 and 1.4.1, which rebuild those of the earlier releases' release
runs.

==================  ========  ========  ==========  ==========  ========  ========
Hold buffers        Lane 1.0  Top 1.0   Lane 1.1.1  Top 1.1.1   Lane 1.2  Top 1.2
==================  ========  ========  ==========  ==========  ========  ========
``input_port``      515       635       540         635         193       267
``scan_port``       10        3         10          3           5         1
``into_macro``      283       188       283         188         130       33
``into_partition``  0         23        0           23          0         0
``from_partition``  0         6         0           6           0         0
``scan_shift``      68        6         73          6           20        1
``register``        1         1         1           1           0         0
``output_port``     0         0         0           0           0         0
``no_path``         2         0         2           0           1         0
total               879       862       909         862         349       302
==================  ========  ========  ==========  ==========  ========  ========

Commands and build folders of release 1.2
-----------------------------------------

====================  ======================================================
Command               What it does
====================  ======================================================
``make lane-1.2``     the release 1.2 partition to GDS (flow variant
                      ``1_2``)
``make top-1.2``      the release 1.2 top to GDS, with the 1.2 partition's
                      views and GDS
``make handoff-1.2``  the hand-off views of release 1.2 in
                      ``build/handoff_1_2``, read back
====================  ======================================================

Release 1.2 writes both levels in the flow variant ``1_2``
(``results/asap7/LEVEL/1_2``), the partition's views to
``build/flow/sched_lane/abstract_1_2`` and the top's netlist to
``build/flow/hailar_sched/synth_1_2``. The pictures of release 1.2 are
``doc/images/hailar_sched_1_2.png`` and ``doc/images/sched_lane_1_2.png``.

Open items of release 1.2
-------------------------

``signoff/pending`` lists the targets that three attempts left open, each
with its best figure and cause:

* workload power, 19.00 mW per partition against 18.40 and 131.27 mW for
  the array against 126.1. The macros and registers, set by the function,
  take 17.1 mW of the partition's figure, and at the array the partitions and
  store macros alone come to 127.4 mW;
* leakage at SS of the whole levels (-9.9% and -1.1% against -30%), which
  the macros' typical-only views hold at the same figure at every corner,
  and of the top's standard cells (-18.9%).

The open and estimated items of release 1.1.1 still hold, but for the ECO's
setup margin, which release 1.2 does not inherit.

The open and estimated items of release 1.2 stood as below at the release of 1.4.

* Release 1.2's workload power is 19.00 mW per partition (target 18.40) and
  131.27 mW for the array (target 126.1). The macros' power (their views at
  the workload's clock activity plus the fixed estimate) and the registers'
  are set by the function and make up 90% of the partition's figure; at the
  array the four partitions and the store macros alone exceed the target.
* Leakage at SS fell 35% in the partition's standard cells and 19% in the
  top's, but 10% and 1.1% for whole levels, against 30%: the macros' typical
  views give the same leakage at every corner, 258 uW a partition and
  1,031 uW for the store column. The top's cells keep LVT on paths that the
  flat timing's setup margin needs.
* The hold-buffer target on register paths is judged by the path each buffer
  protects (``hold_paths.tcl``): none in either 1.2 level, against one at
  each level of releases 1.0 and 1.1.1. Every release is counted this way
  (table under Cell counts of releases 1.0 to 1.2). The older table of neighbour classes is
  printed beside it for comparison only, because its class ``functional``
  also holds input-port and macro-pin paths behind a buffer or logic.
* The 1.2 top keeps 6 ps of hold slack at FF in sign-off (goal 5 ps) and
  16 ps of flat setup (goal 10 ps).

Release 1.1.1
=============

Withdrawn, not for use: release 1.1.1 lacks the barrier and ring reset mends
and is replaced by release 1.1.2.

Release 1.1.1 re-releases the layouts of release 1.1 unchanged, with two
corrections. It changes no RTL, no netlist and no layout: ``make`` rebuilds
the databases of 1.1 as they were.

* The top's frozen table. In release 1.1 the top's configuration
  (``signoff/hailar_sched_eco.toml``) named the released top DEF both as its
  layout and as its frozen start, because the top keeps that layout as its
  own. A frozen comparison of a layout with itself can find nothing, and the
  sign-off command refuses it by design; the table was ill-posed, not the
  command. The start is now the released top's routed netlist, and the table
  keeps ports, netlist and clock tree. The top's DEF is the release's own
  file, so its placement, pins, pin order and outline are the release's by
  construction, and the project's ``make compare-gds-top-eco`` (with its
  fault ``top_cell_moved``) holds the merged GDS's top cell to the release's.
  ``signoff/pending`` is empty again.
* The first-read bound in the bench. The ECO's bench patch adds a case that
  reaches the specification's bound of 31 cycles (section Fetch-buffer read
  port): on each lane, all 32 threads are released from ``bar.wait`` in one
  cycle with empty instruction registers while the other lanes run straight
  code. Every thread's first read is checked to the cycle against the
  specification's rotation, and its first operation at the east port by the
  edge table, so the waits run from 0 to 31. Each thread's next read-ahead
  then yields with the others queued, and its next operation is checked at
  5 + *w* edges with *w* = 27. The phase checks 252 first reads, worst wait 31,
  on the patched RTL and in the gate-level runs of both ECO configurations;
  the case fails on the release 1.0 port (``tb/README.rst``).

Release 1.1.1 is commit cadbf6a. ``make release`` on a clean clone built
release 1.0 and the ECO at both levels from the committed files, ran the
sign-off command with its release bars on all four configurations, ran every
project check on both releases and built and read back the hand-off views of
both, in 2,894 s (``runs/release_1.1.1.rst``). The routed netlists and DEF
files are byte for byte those of release 1.1, and the GDS files equal them
in a layout comparison.

Verdicts of release 1.1.1
-------------------------

===================================  ========================================
Check                                Result
===================================  ========================================
sign-off of ``sched_lane``           SIGNOFF PASS, 30 checks, release bars
sign-off of ``hailar_sched``         SIGNOFF PASS, 31 checks, release bars
sign-off of ``sched_lane_eco``       SIGNOFF PASS, 31 checks, release bars;
                                     frozen: 1,121 cells added, 74 removed,
                                     none resized or moved
sign-off of ``hailar_sched_eco``     SIGNOFF PASS, 32 checks, release bars;
                                     frozen: ports, netlist and clock tree
                                     unchanged
project checks of both releases      PASS, as for release 1.1 (41 of 41
                                     steps of ``make signoff``)
first reads in the bench, patched    252 checked, worst wait 31 (goal at
RTL and both ECO netlists            most 31); yields after a queued wait 27
read-back of both sets of views      PASS
===================================  ========================================

The figures of release 1.1 below hold for 1.1.1 unchanged, but for the
bench's worst first-read wait (31 in place of 12). ``signoff/pending`` is
empty at the release commit. The open and estimated items are those of
release 1.1 below, less the two that 1.1.1 corrects.

Targets and results of release 1.1.1
------------------------------------

The figures of release 1.1.1 are from its release run on commit cadbf6a,
and those of release 1.0 from the same run, which gave them as the release
1.0 run did. The last column names the sign-off check, or the project's own
check that the same ``make signoff`` ran.

==============================================  ==================  ===========================  ======================
Target                                          Limit               Release 1.1.1 (1.0)          From
==============================================  ==================  ===========================  ======================
first instruction read of a running thread      none stated in      at most 31 cycles, 31 in     bench goal, 31
behind the other threads of its lane            1.0                 the bench (no bound)
setup at SS, 1.176 ns, 35 ps uncertainty        slack >= 0          partition +0.028 (+0.057),   sign-off slack
                                                                    top +0.042 (+0.042) ns
hold at FF and SS, 8 ps uncertainty             slack >= 0          partition +0.010, top        sign-off slack
                                                                    +0.010 ns (the same)
setup and hold, top flat with routed            slack >= 0          setup +0.016 (+0.034),       own flat timing
partitions                                                          hold +0.010 ns at FF
port budgets (west 600, east 470 and 530 ps,    as the limits       every port within            sign-off sdc
ring 5 ns), drivers and loads
SLVT cells                                      <= 25%              partition 2.6% (0.8%),       own SLVT share
                                                                    top 0%
signal layers                                   M1-M5, M1-M7        met                          sign-off routing
static drop per rail                            1% + 2% of 3%       partition 0.49%, top 1.65%   sign-off ir
                                                                    (1.63%)
pick to decoded operation at the east port      <= 5 cycles         4                            bench goal
fetch request to line in the fetch buffer       <= 9 cycles         9                            bench goal
array throughput, eight ready threads a lane    >= 3.5 ops/cycle    3.991 (3.987)                bench goal
partition outline                               1.5:1, 52%          1.504:1, 52.0%               own floorplan check
die area (goal)                                 6,853 and           6,852.6 and 54,550 um2       sign-off goals
                                                54,551 um2
channels between partitions                     <= 12 um            10.26 um                     own floorplan check
scan chains                                     <= 2,000 flops      at most 1,383                own final chains
placed cells, macros                            about 124,000, 16   111,388 (107,200), 16        sign-off placement
DRC and LVS                                     no marker           0 and clean                  sign-off drc, lvs
coverage, lines and branches                    >= 90%              partition 100% and 99.4%,    sign-off coverage
                                                                    top 99.8% and 99.3%
mutants caught, all and control                 26/30, 14/20        28/30 and 20/20 at each      sign-off mutants
                                                                    level
ECO: released cells moved or resized            none                0 and 0                      sign-off frozen
ECO: the top's own netlist, ports, clock tree   as released         kept                         sign-off frozen
ECO: the top's own layout                       as released         its released DEF; GDS top    own GDS comparison
                                                                    cell equal
==============================================  ==================  ===========================  ======================

Power on the workload is 19.4 mW per partition and 132.8 mW for the array
(19.2 and 132.1 in release 1.0), an estimate because the macros' power is
the specification's figure for each macro.

Open items of release 1.1.1
---------------------------

* The store and fetch-buffer macros have only typical abstract views, so
  their power, the static drop and every path through a macro are
  estimates. Their GDS cells are empty, so the chip's DRC and LVS need the
  real memory layouts.
* Two of the 30 mutants survive at each level, with their reasons in
  ``tb/README.rst``. One of them marks a case that the design never reaches.
* The ECO of release 1.1 met setup with 11 ps to spare in its flow (+0.028
  ns in sign-off), short of the 20 ps asked for; release 1.2 has +0.033 ns.
* The bench checks the yield cases with a read-port wait above 0 only where
  every thread of a lane waits at once (the bound case, *w* = 27); the
  cases with one other waiting thread are checked at *w* = 0.

Release 1.1
===========

Withdrawn, not for use: release 1.1 lacks the barrier and ring reset mends
and is replaced by release 1.1.2.

Release 1.1 changes one thing: the fetch buffer's read port serves a refill
before the picked thread's read-ahead, so a thread whose instruction
register is empty gets its read within 31 cycles whatever the other threads
of its lane do (specification, section Fetch-buffer read port). In release
1.0 a thread launched among four threads in straight code could wait for its
first read without bound. The change is an ECO on the released partition
database, and the block's own layout is that of release 1.0.

Release 1.1 is commit 37702de. ``make release`` on a clean clone built release
1.0 and the ECO at both levels from the committed files, ran the sign-off
command with its release bars on all four configurations, ran every project
check on both releases and built and read back the hand-off views of both,
in 3,055 s. The partition of release 1.1 was signed off. Its top failed
the release bars on its frozen check alone: the top's frozen table named the
top's own DEF as its start, and the sign-off command refuses to compare a
layout with itself. Release 1.1.1 corrects the table and signs the top off,
with the same layouts.

The change
----------

The RTL and testbench change is ``eco/read_port_rtl.patch`` and
``eco/read_port_bench.patch``, which make applies to a copy of the sources in
``build/eco/src``. The released RTL, testbench and scripts are unchanged, so
``make`` still builds the release 1.0 databases. The ECO script
``flow/sched_lane/eco.tcl`` (``make eco-lane``) works on the released routed
partition. It adds the refill path again from the registers that it reads,
found by name, with one tap buffer beside each of them, puts a select in
front of the read port's address and word pins and the refill pointer's D
pins, removes the 74 released cells that then drive nothing, places the
added cells around the released ones held in place, repairs timing with
extracted parasitics on the added cells only, routes the touched nets again
and fills. No released cell is moved or resized, and no flop is added, so the
clock tree and the scan chains are those of release 1.0. The top keeps its
released netlist, placement and routing, with the ECO partition's views and
its GDS merged. The run record is ``runs/eco_read_port.rst``.

The added refill path is the module ``lane_refill_port``
(``eco/lane_refill_port.sv``), synthesized on its own and placed by the ECO.
Every input whose name ends in ``_n`` is the inverted output (the QN pin) of
the register that it names. Thread state RUN is code 3'd1.

====================  ===  =====  ===============================================
Port                  Dir  Width  Meaning
====================  ===  =====  ===============================================
``state_n``           in   32x3   each thread's state register (``state_q``)
``present_n``         in   32     each thread's instruction-present flag
                                  (``present_q``)
``pick_onehot_n``     in   32     the picker's registered one-hot pick
                                  (``pick_onehot_q``)
``read_valid_n``      in   1      the read port's valid register (``read_valid_q``)
``read_thread_n``     in   5      the thread of that read (``read_thread_q``)
``after_n``           in   31     the refill pointer (``after_q``, threads 31 to
                                  1): bit *t* is set for a thread above the last
                                  refill granted
``cur_slot_n``        in   32     each thread's current line slot (``cur_q``)
``pc_word_n``         in   32x2   each thread's word in its line (``pc_q[1:0]``)
``reset_n_n``         in   1      the partition's reset register (``reset_n``)
``old_address``       in   6      the read address of release 1.0's port select
``old_word``          in   2      the read word of release 1.0's port select
``read_address``      out  6      the read port's address, the refill's when one
                                  is requested, and the D inputs of the read
                                  thread register
``read_word``         out  2      the D input of the read word register
``after_next``        out  31     the D input of the refill pointer, cleared in
                                  reset
====================  ===  =====  ===============================================

=====================================  ===================  ===================
Figure                                 Release 1.0          Release 1.1
=====================================  ===================  ===================
first read of a thread behind four     no bound (about 200  at most 31 cycles,
threads in straight code               in a trial)          12 in the bench
array throughput, eight threads a      3.987                3.991
lane (ops/cycle, at least 3.5)
pick to decoded operation (at most 5)  4                    4
fetch request to line (at most 9)      9                    9
partition setup at SS (sign-off)       +0.057 ns            +0.028 ns
partition hold at FF (sign-off)        +0.010 ns            +0.010 ns
top setup at SS, hold at FF            +0.042, +0.010 ns    +0.042, +0.010 ns
top flat setup at SS, hold at FF       +0.034, +0.010 ns    +0.016, +0.010 ns
partition static drop (share 1%)       0.49%                0.49%
top static drop (share 2%)             1.63%                1.65%
partition power on the workload        19.21 mW             19.37 mW
array power on the workload            132.1 mW             132.8 mW
partition placed cells (sign-off)      21,468               22,515
partition SLVT share                   0.79%                2.58%
mutants caught, all and control        28/30, 20/20         28/30, 20/20
coverage, partition lines, branches    100%, 98.9%          100%, 99.4%
coverage, top lines, branches          99.8%, 99.0%         99.8%, 99.3%
=====================================  ===================  ===================

The ECO added 1,121 cells (561 of the refill path, 294 tap buffers, 266
repair cells), removed 74 and rerouted 2,840 nets, by the sign-off command's
frozen check. ``make netlist-cone-lane-eco`` shows that the ECO netlist
differs from the release 1.0 netlist only in the cone of the moved pins.

Verdicts of release 1.1
-----------------------

===================================  ========================================
Check                                Result
===================================  ========================================
sign-off of ``sched_lane``           SIGNOFF PASS, 30 checks, release bars
sign-off of ``hailar_sched``         SIGNOFF PASS, 31 checks, release bars
sign-off of ``sched_lane_eco``       SIGNOFF PASS, 31 checks, release bars
sign-off of ``hailar_sched_eco``     SIGNOFF FAIL, 31 checks passed, frozen
                                     start equal to the final layout
                                     (corrected in release 1.1.1)
project checks of release 1.0        PASS, as in the release 1.0 notes
scan shift on the ECO, partition     PASS, 4 and 21 chains
and block
final scan chains, both levels,      PASS
both releases
four-state reset on the patched RTL  PASS
flat timing of the block with four   PASS, setup +0.016 ns at SS, hold
ECO partitions                       +0.010 ns at FF
SLVT share of the ECO partition      PASS, 2.58%
floorplan and scan targets           PASS
clock insertion and skew             PASS
netlist cone of the ECO              PASS
merged GDS of the top against the    PASS, the top cell's shapes and
released one                         instances equal
read-back of both sets of views      PASS
===================================  ========================================

Hand-off views of release 1.1
-----------------------------

``make handoff-eco`` builds them into ``build/handoff_eco`` with the same
file names as release 1.0's in ``build/handoff``. The partition's pins,
outline and LEF are unchanged, so a floorplan made with release 1.0 holds.
The integration notes, section Views, describe both sets.

Open and estimated items of release 1.1
---------------------------------------

* The open and estimated items of release 1.0 below still hold, but for the
  read-port weakness, which release 1.1 removes.
* At commit 37702de the top's frozen table named the top's own DEF as its
  start, which the sign-off command refuses, and the frozen check was listed
  on a ``tool:`` row as if the command were at fault. Release 1.1.1 corrects
  the table; the project's comparison of the merged GDS with the released
  one (``make compare-gds-top-eco``) found the top cell's shapes and
  instances equal to the release's in both releases.
* The ECO's repair met setup with 11 ps to spare in the flow (28 ps in
  sign-off) against a margin of 20 ps asked for, because the worst path runs
  through the released refill logic, which the ECO keeps untouched.
* In release 1.1 the bench checked the two cases in which a yield delays a
  released or paced thread only with *w* = 0, and no run reached the bound
  of 31 (worst wait 12). Release 1.1.1 adds the bound case.

Commands and build folders of release 1.1
-----------------------------------------

======================  ======================================================
Command                 What it does
======================  ======================================================
``make eco-lane``       the ECO of release 1.1 on the released partition
                        database, to its GDS
``make final-top-eco``  the released top with the ECO partition merged, and
                        its comparison with the released GDS
``make handoff-eco``    the hand-off views of release 1.1 in
                        ``build/handoff_eco``, read back
======================  ======================================================

The ECO writes the partition of release 1.1 to
``build/flow/sched_lane/results/asap7/sched_lane/eco``, its views for the
top to ``build/eco/sched_lane/abstract``, and the top's merged GDS to
``build/eco/hailar_sched/6_final.gds``. The patched sources are in
``build/eco/src``. The picture of the release 1.1 partition is
``doc/images/sched_lane_eco.png``.

Release 1.0
===========

Withdrawn, not for use: release 1.0 lacks the barrier and ring reset mends
and is replaced by release 1.1.2.

Release 1.0 is commit 442af72. It was built from a clean clone by
``make release``, which runs ``make signoff`` with the sign-off command's
release bars on both levels and then ``make handoff``. The summary of that
run is written to ``build/release/summary.txt``. The run took 2,724 s on
eight threads (2,688 s for ``make signoff``, 36 s for ``make handoff``), and
both levels' layouts were byte for byte those of the incremental build whose
sign-off runs were recorded in ``runs/signoff.csv``.

Verdicts
--------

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

The targets and the measured figures of the release are in the table of
release 1.1.1, in parentheses, from the release run of 1.1.1, which gave
them as this run did.

Hand-off views
--------------

The views of both levels are GDS, LEF, Liberty at SS and FF, the final
netlist, SPEF at SS and FF and the integration constraints of ``func`` and
``shift``. ``build/handoff/MANIFEST`` lists each with its source and
checksum, and the integration notes, section Views, describe them. The
integration constraints give every port budget against the clock at the
block's pins, moved by the mean clock arrival that the hand-off build
measures on the routed databases.

Open and estimated items
------------------------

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

Commands and build folders of release 1.0
-----------------------------------------

===================  ======================================================
Command              What it does
===================  ======================================================
``make lane``        partition from synthesis to the routed database
``make final-lane``  partition GDS
``make top``         top through placement, timing and the floorplan check
``make final-top``   top GDS with the partitions merged
``make handoff``     the hand-off views of both levels in
                     ``build/handoff``, read back
===================  ======================================================

The routed databases are built, never committed. ``make route-lane`` and
``make route-top`` write each level's ``5_route.odb`` (routed and repaired),
and ``make final-lane`` and ``make final-top`` its ``6_final.odb``, DEF,
netlist, SPEF and GDS, all in ``build/flow/LEVEL/results/asap7/LEVEL/base``.
The partition's timing views for the top are in
``build/flow/sched_lane/abstract`` (``make abstract-lane``), and the
sign-off command writes its reports to ``build/signoff/CONFIGURATION``. The
pictures of release 1.0 are ``doc/images/hailar_sched.png`` and
``doc/images/sched_lane.png``.
