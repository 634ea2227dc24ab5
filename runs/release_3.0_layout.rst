Release 3.0 layouts: runs that decided the top in a lower outline
=================================================================

Release 3.0 lays out the top again in flow variant 3_0, from release 1.4.1's
RTL synthesized against release 1.4.1's partition views, in a die of at most
176 x 300 um with the store in two columns of four 256x64 macros
(specification, Release 3.0). The top reached GDS in about six minutes at
four or eight threads. The floorplan variants ran in scratch flow variants
of the same build folder with the settings given on make's command line, at
four threads; runs 1 and final are the committed flow at eight threads.
Each was judged first at global placement (spare clusters) and global route
(edges over capacity, timing on the routing estimate), and routed only once
both looked sound. Setup is sign-off's at SS (``signoff run --only timing``
in an output folder of its own), overflow the global route's edges over
capacity, spares the lattice's clusters plus the routed top's patch.

========================================================  ========  ===========  ==========  ============
Run                                                       Overflow  Spares       Setup (ps)  Hold (ps)
========================================================  ========  ===========  ==========  ============
r0: 6.75 um channel, store centred, density 0.56          not run   78 at GP     not run     not run
vA: 6.75 um channel, store at 77.04 um, density 0.56      5,943     60 at GP     not run     not run
vB: vA at density 0.70                                    5,198     52 at GP     not run     not run
vC: 2.19 um channel (the halos), density 0.56             244       50 at GP     +52 (GR)    not run
run 1: vC in the committed flow                           244       50 + 11      +37.5       +10.6
vD: run 1, east-strip blockages removed, density 0.65     204       53 + 8       +38.1       +11.5
vE: vD at density 0.75                                    331       46 + 7       +33.3       +12.1
final: vE in the committed flow                           331       46 + 7       see below   see below
========================================================  ========  ===========  ==========  ============

The GR figure of vC is the project's own estimate from the global routes
under the functional constraints, not sign-off's.

Channel between the store columns
---------------------------------

The specification first gave the west column's 139 pins an M5 track each in
the channel (6.75 um), which left the crossbar strip 16.83 um. The first
placement (r0) spread the top's logic over the rows north and south of the
store and needed 78 spare clusters at global placement. Moving the store to
77.04 um, where the two longest returns are equal (vA), took that to 60.
Global routing of vA left 5,943 edges over capacity, most of them vertical
tracks in the strip (M3 2,482, M6 1,358, M7 1,097), with the tightest area
at the mouth of the channel between ``u_lane1`` and ``u_lane2``. Denser
placement (vB) changed little. The design review showed that each pin rises
to M6 beside its own y and needs no M5 track of its own. With the channel at
the two columns' row halos (vC, 2.19 um, 45 tracks) the strip keeps 21.39
um, and global routing left 244 edges over capacity (M6 192, M3 20, M5 14,
M7 18), with the tightest area at 110%. Detailed routing of run 1 ended with
no violation, and nothing was congested in the channel.

Spares and the east strip
-------------------------

Run 1 met sign-off's timing, and its whole sign-off run passed every check
of the layout (31 checks; ``record`` failed only because
``runs/signoff.csv`` had no row yet). Two project checks failed:

* the spare check: 50 lattice clusters and 11 from the patch, 61.4 um2 or
  2.16% of the other cells' 2,838 um2, against the rule's 1% to 2%;
* the floorplan check: two placement blockages beyond a halo, in the east
  strip beside ``u_lane0`` and ``u_lane3``. Those partitions stand against
  the core's north and south edges, and the macro step filled the dead ends
  between their halos and the core's corners. The lanes' port buffers
  (164 cells) stood there all the same, because the blockages are soft.

The floorplan now removes those two blockages after the grid, since that
strip holds the port buffers. The picture of run 1 showed the logic in a
thin layer over the rows north and south of the store, where each lattice
point held a few cells. Density 0.65 (vD) gave 61 clusters again, and 0.75
(vE) 53, 1.88%, with setup +33.3 ps, hold +12.1 ps and the flat timing +21
ps setup and +11 ps hold. The committed flow takes vE's settings.

Drop map and store grid
-----------------------

Sign-off's drop analysis of run 1, with release 1.4's store grid, read as
below (the worst nodes from its voltage files, ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``)::

  ir_drop_pct 1.107 (VDD 1.089%, VSS 1.107%)
  VDD  worst node 7.56 mV below the supply, over u_store.u_bank1.u_ram_hi; partitions 5.99 mV
  VSS  worst node 7.70 mV above ground, over u_lane0; store 7.38 mV

The store's worst node is 0.9 points under the top's 2% share, so the store
keeps release 1.4's grid (specification, Power grid of release 3.0).

Final layout
------------

The committed flow at eight threads (final) gave vE's layout byte for byte:
a rebuild in a scratch variant of the same build folder, after a change of
comments in the grid script, wrote the same routed database, DEF and
netlist. Its whole sign-off run (``signoff run --record``, in
``signoff/reports/hailar_sched_3_0.txt``) ended::

  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed
  PASS  faults       2 of 2 items passed
  SIGNOFF PASS hailar_sched_3_0: 31 passed; not applicable: antenna, rebuilt, record

The release run on commit fb285ec rebuilt this layout byte for byte and
signed it off with the release bars, 32 checks with the record check
(``runs/release_3.0.rst``).

==================================  ===========  ===========
Figure                              run 1        final
==================================  ===========  ===========
sign-off setup at SS                +37.5 ps     +33.3 ps
sign-off hold at FF                 +10.6 ps     +12.1 ps
flat setup, hold (both modes)       not run      +21, +11 ps
spare clusters, share               61, 2.16%    53, 1.88%
largest distance to a spare         12.39 um     12.45 um
static drop at the top, VDD, VSS    1.089%,      1.094%,
                                    1.107%       1.107%
power on the workload (estimate)    147.42 mW    147.44 mW
global route edges over capacity    244          331
router violations                   0            0
==================================  ===========  ===========

The fetch returns' worst ends, timed at SS under the functional
constraints with the flow's parasitics of the final layout (a scratch
script in laypnr, ``find_timing_paths`` through each west-column macro's
``rd_out`` to each partition's return registers)::

  return: bank 0 lo to u_return0, slack 446.8 ps
  return: bank 3 lo to u_return0, slack 340.5 ps
  return: bank 0 lo to u_return3, slack 375.9 ps
  return: bank 3 lo to u_return3, slack 275.1 ps, arrival 701.4 ps

The worst is not the longest straight route of the budget: the bank select
stands beside bank 1, so bank 3's data runs north to it and back south to
``u_lane3``. It keeps 275 ps, against the budget's 396 ps of margin.

The project's checks of the final layout all passed
(``signoff/reports/own_checks_3_0.txt``). The drop check's fault first
raised the partition's drop by release 2.0's one point and did not fail,
because the top's drop is 0.7 points lower than release 2.0's; it now
raises it by two points and fails on both rails.

What was not run
----------------

* vA, vB and vC were not routed, and r0 was stopped after the clock tree.
* vD and vE ran at four threads; the committed flow at eight threads gave
  the same global route as vE (331 edges) and the same spare counts.
* The first layout's whole sign-off run (run 1) was not repeated on vD or vE;
  those got sign-off's timing groups only.
