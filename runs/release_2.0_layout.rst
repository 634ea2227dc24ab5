Release 2.0 layouts: runs that decided the top with 16 store macros
===================================================================

Release 2.0 lays out the top again in flow variant 2_0, from the 2.0 RTL
synthesized against release 1.4.1's partition views, inside release 1.4's
outline and pins (specification, Release 2.0). The top reached GDS in three
to ten minutes at four or eight threads, so each idea was routed, and judged
by the global route's overflow, the layout's own timing and, from the
ninth run on, sign-off's timing in an output folder of its own (``signoff
run --only slack``). The floorplan variants ran in scratch flow variants of
the same build folder with the settings given on make's command line; the
final run is the committed flow. Setup is at SS in ps, overflow the global
route's edges over capacity.

=====================================================  ========  ==============  ==============
Run                                                    Overflow  Setup, layout   Setup, sign-off
=====================================================  ========  ==============  ==============
r1: 8.68 um channel, 15.64 um strip, density 0.62      19,327    not routed      not run
r2: 4.36 um channel, 19.96 um strip, density 0.56      1,749     -21.8           -8.4
v3: r2 at density 0.50, 20 um of channel logic         3,397     -49.1           not run
v6: r2 at density 0.60                                 5,193     -27.8           not run
v8: r2 with release 1.4's store grid                   1,552     -22.8           not run
va: v8, repair of the ends within reach                1,267     -16.1           not run
vb: va and high repair effort                          1,369     -12.2           not run
vd: vb on a netlist mapped with 120 ps of margin       7,438     not finished    not run
ve: vb with 16 um of logic in the partition channels   495       +30.3           +30.5
vi: ve with spares 10 um apart                         1,067     -19.7           -13.2
vj: ve with spares 9.5 um apart                        2,061     -31.9           not run
vp: vi without recovery                                1,108     n/a             +7.0
final: ve, spare patch, flat-timing repair round       495       +30.9 (flow)    +30.9
=====================================================  ========  ==============  ==============

Floorplan
---------

The first floorplan gave the channel between the columns 8.68 um, twice the
M5 tracks of the west column's pins. Global routing left 19,327 edges over
capacity, 6,700 of them on vertical tracks in the strip and 1,860 on M6
over the east column, and none in the channel. The crossbar's and the
banks' 128-bit buses run north and south in the strip, which had lost 8.7
um. r2 cut the channel to the two columns' halos (4.36 um), and the
overflow fell to 1,749 edges. r2's first drop analysis (sign-off ``ir``,
1.82% on VDD and 1.80% on VSS) put the worst nodes over the partitions'
supply pins and at most 5.5 mV over the store, so v8 gave the store release
1.4's grid back, which freed M5 and M6 tracks over the columns.

With the channel blockage at 10 um the barrier unit filled the strip's
middle. Lower density (v3) spread the logic and deepened the clock tree to
10 levels, higher density (v6) packed it and overflowed. ve let the strip's
logic take the first 16 um of each partition channel, and the overflow fell
to 495 edges. A further reach of 22 um (not in the table) overflowed 2,159
edges at -35.6 ps. Holding the register block in the strip's middle by a
region spread the rest of the logic so far that the spares needed 72 to 93
clusters, and the run was stopped.

Repair
------

In r2 the layout's repair after the tree stopped on the path from
``scan_en`` to a clock gate's test enable, which only the layout's
constraints time at the functional clock, and left the other ends where
they were. Repairing the ends within reach (va) and high effort (vb) took
the layout's own setup from -22.8 to -12.2 ps on the same floorplan (tools'
README, Router settings). The repair's crosstalk-aware aim at sign-off was
tried and dropped: the layout read -249 ps and swapped most cells to SLVT.

Spares and the flat timing
--------------------------

ve met sign-off's timing (+30.5 ps setup, +8.8 ps hold), and its whole
sign-off run passed every check of the layout, but two project checks
failed:

* the spare check: 49 clusters on the 11 um lattice, and logic cells up to
  17.14 um from a spare flop, since legalization, the tree and repair moved
  cells and clusters after the lattice was placed;
* the flat timing: setup +5.4 ps (``u_regs.stall_count[76]`` to
  ``scan_out[19]``) and hold -14.3 ps at FF on the west inputs
  (``axi_awlen[4]`` to ``u_axi_write.aw_len[4]``).

A 10 um lattice (vi) passed the spare rule at 12.29 um but gave a layout that
missed sign-off's setup by 13.2 ps, and without recovery (vp) by 13 ps less
than the target. A 9.5 um lattice missed by more. The timing of these
layouts moves by 20 ps or more from one floorplan to the next, so the
release keeps ve's layout and adds two stages on its routed database:

* a spare patch, which puts a cluster beside each logic cell further than
  12.5 um from a spare of some kind, on rows whose fill it takes out. It
  added 8 clusters; every logic cell is then within 12.28 um (57 clusters,
  1.73% of the other cells).
* a repair round under constraints that count the port budgets from the
  flat timing's reference (``constraints/hailar_sched_2_0_mend.sdc``). The
  top's own registers clock 24.8 ps later than the mean of all registers at
  SS and 24 ps at FF in this layout, so the flat timing gives the inputs
  that much less hold and the outputs that much less setup. The round
  added 1,398 cells (hold delay on the inputs) and routed 222 nets again.

A first try of that round read the constraints before the routed
parasitics, so its fast-corner reference came out +20.4 ps and the flat
hold only rose to -1.9 ps. Reading the parasitics first gave the
reference -23.6 ps, and the flat hold +11 ps. Giving the layout's own
constraints the same references from the floorplan on (not in the table)
routed another layout, with sign-off setup -16.8 ps.

==================================  ===========  ===========  ==========
Final layout                        ve, routed   after patch  after round
==================================  ===========  ===========  ==========
sign-off setup at SS                +30.5 ps     n/a          +30.9 ps
sign-off hold at FF                 +8.8 ps      n/a          +10.9 ps
flat setup, worst of both modes     +5.4 ps      n/a          +21 ps
flat hold, worst of both modes      -14.3 ps     n/a          +11 ps
largest distance to a spare         17.14 um     12.28 um     12.28 um
spare clusters                      49           57           57
==================================  ===========  ===========  ==========

A first run of the patch with a reach of 12 um had added 11 clusters. The whole sign-off run of the final
layout is in the release notes and ``signoff/reports/hailar_sched_2_0.txt``.

Earlier releases
----------------

Release 2.0 adds its own files and leaves the earlier releases' flow as it
was. ``make`` on commit 4a6aa4f in the incremental build rebuilt every stage
whose inputs had changed since its last run there (release 1.0's and 1.1's
tops, the 1.1 partition, the 950 MHz grade's top and release 1.2's levels,
all from the previous session's change of the routing repair), and the
release 2.0 top, whose settings file had changed in its comments only. The
results were then compared with release 1.4's release run, and release 2.0's
with its signed-off layout::

  byte-equal  flow/hailar_sched/results/asap7/hailar_sched/950/6_final.def
  byte-equal  flow/sched_lane/results/asap7/sched_lane/1_4_1/6_final.v
  compare_gds_layers: hailar_sched PASS  (eco_1_4_1/hailar_sched/6_final.gds)
  (all 21 netlists and DEF of releases 1.0 to 1.4.1 byte-equal, all 12 GDS equal layer by layer)
  release 2.0: 6_final.def and 6_final.v byte-equal, GDS equal layer by layer

This is no clean clone, so it does not stand for ``make release``. The
release run on a clean clone of commit 06bca80 is recorded in
``runs/release_2.0.rst``.
