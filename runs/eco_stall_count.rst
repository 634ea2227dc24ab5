Release 1.4.1: the stall-count ECO on release 1.4's spares
==========================================================

The ECO stage (``flow/sched_lane/eco_spares.tcl``, ``make eco-lane-1.4.1``)
reads release 1.4's routed partition and gates the stall register's next
state with the lane's enable on two spare cells. Its report
``6_0_eco.summary`` in the flow's reports of variant 1_4_1::

  eco: release 1.4, slow setup 0.0206 hold 0.0241, fast setup 0.1035 hold 0.0098
  eco: stall gate routed, slow setup 0.0206 hold 0.0241, fast setup 0.1035 hold 0.0098
  eco: spares used spare_017_invx2 (INVx2_ASAP7_75t_R) and spare_022_and2x2 (AND2x2_ASAP7_75t_R)
  eco: 0 cells added, 0 removed, 0 resized, 0 moved
  eco: 6 nets routed again: spare_017_low, spare_022_high, _18754_, _05152_, eco_stall_enable, eco_stall_next
  eco: layers of the rerouted nets: M1, M2, M3

The stall register (``u_stats.stat_stall``) and the enable register
(``enable_q``) are scan flops with only QN, so the enable is taken from
``enable_q``'s QN net (``_05152_``) through the spare inverter of cluster 17,
beside the enable register, and the spare AND gate of cluster 22 takes the
old next state (``_18754_``) and the enable and drives the stall register's
D pin. The pair was chosen by query over the 49 free inverters and AND gates
for the shortest sum of distances, 49.2 um. The paths through the gate keep
153 ps of setup at SS and 41 ps of hold at FF in the stage's own timing, and
the worst slacks of the partition did not move.

Cells, nets and layers
----------------------

============================  ==============================================
Changed                       What
============================  ==============================================
cells                         none added, removed, moved or resized; two
                              spares rewired
nets routed again             the two spares' tie nets, the old next state,
                              the enable's QN net, and the two new nets
                              ``eco_stall_enable`` and ``eco_stall_next``
new wires                     M1 to M3 only (the router's layer range for
                              the rerouted nets)
masks changed (GDS)           V1, M2, V2, M3, V3, M4, V4, M5
masks kept                    every layer up to V0 and M1, M6 and above,
                              and the cells' own layers
============================  ==============================================

The project's layer comparison (``make compare-gds-lane-1.4.1``) read these
areas of change against release 1.4's GDS::

  diff M2 20/0            1.2309 um2 of change, allowed
  diff V1 21/0            0.0110 um2 of change, allowed
  diff V2 25/0            0.0787 um2 of change, allowed
  diff M3 30/0            1.1585 um2 of change, allowed
  diff V3 35/0            0.0173 um2 of change, allowed
  diff M4 40/0            0.9838 um2 of change, allowed
  diff V4 45/0            0.0127 um2 of change, allowed
  diff M5 50/0            0.1783 um2 of change, allowed

Why M4 and M5 changed
---------------------

The first run allowed only M1 to M3 and their vias, and failed the
comparison on V3, M4, V4 and M5. The old next-state net runs 26 um from its
driver to the stall register on M4 and M5, and the enable's QN net uses them
too. A rewired net has its wires destroyed and routed again, so those
shapes go, and the detailed router moved a few neighbouring wires on M3 and
M4 while it repaired (26 shapes removed and 4 added on M4, 14 added on V3).
A second run kept the wires of the two nets that keep their driver, so that
only the new branches would be routed. M4 still changed (0.72 um\ :sup:`2`),
because the kept wire of the old next state still touched the stall
register's D pin, now on another net, and the router redrew it. That run
was not kept, since it leans on the router repairing a short. Holding every
other net's wires as special nets in a scratch session and splicing the new
routes into the DEF would keep M4 and M5, and was not tried. The
specification therefore names M1 to M5 and V1 to V4 as the layers that
release 1.4.1 may change, and the frozen check and the layer comparison hold
it to them.

Checks
------

The sign-off frozen check counts 34 nets rerouted: the stage's six and 28
neighbours whose wires the detailed router moved, all on M1 to M5. Its first
recording run failed that check, because the configuration listed M1 to M5
under ``layers``, which names the layers that must keep the start's wires;
listing V5 to M9 there, the supply straps on M6 among them, it passed. The
configurations' sign-off runs and the project checks of release 1.4.1 are
in the release's run record. The stall case (``make stall-case-1.4``)
fails on release 1.4's RTL and routed netlist at the first read with lane 0
disabled, and passes on release 1.4.1's RTL. The flat timing of release
1.4's top with four ECO partitions read +21 ps of setup at SS and +11 ps of
hold at FF, against +21 ps and +10 ps with release 1.4's partitions.
