Release 1.4 layouts: runs that decided the grade with spare cells
================================================================

Release 1.4 lays out both levels of the 950 MHz grade again in flow variant
1_4, from the grade's synthesized netlists, with spare cells placed after
global placement (specification, Spare cells). The floorplans are release
1.3's: the partition's floorplan database came out byte-equal to variant
950's. Each layout run took four to twelve minutes for a level at eight
threads, so each idea was judged on a routed layout with the sign-off
command's timing (``signoff run --only timing`` with its own output folder)
and, at the top, the project's flat timing with four routed partitions.

Partition
---------

The first layout with spares met the targets at once: sign-off setup at SS
+23.7 ps and hold at FF +9.4 ps, against the release's +20 ps and +5 ps. The
49 clusters took 49.3 um\ :sup:`2` (1.37%), and every logic cell lies within
10.6 um of a spare of each kind.

The hold buffers were then fixed at their cause (run record Hold buffers of
release 1.4). The partition was routed again from its clock tree database
with the hold repair only on a miss, and the ECO of release 1.4.1 was laid on
that layout. Its sign-off figures are in the release's run record.

Top
---

The top took four layouts. Setup is the sign-off command's at SS with the
partition's views, flat is the project's flat timing (worst of both modes).

===============================================  ========  ========  ========  ========
Run                                              Setup SS  Hold FF   Flat      Flat
                                                 (ps)      (ps)      setup     hold
===============================================  ========  ========  ========  ========
t1: the grade's settings with spares             +17.5     +13.2     +14       +11
t2: repair and recovery margins 50 and 45 ps     +13.9     +11.2     not run   not run
t3: input budgets held to the views' reference   +24.4     +10.5     +7.7      +11
t4: t3 and 30 ps more on west and scan outputs   +22.0     +9.8      +21       +10
===============================================  ========  ========  ========  ========

In t1 the worst sign-off paths ran from the top's scan inputs into the
partitions (``scan_in[11]`` to ``u_lane2`` at +17.5 ps). The flow read them
above its 35 ps margin. The top's own registers now clock later than the
mean of all registers, partitions' included, so the flow's correction of the
input budgets, which counts from that flat mean, moved them 6.4 ps earlier
than the views' sign-off counts them::

  release 1.3  mean 368.9 ps over 25,320 registers, top 355.5 ps over 3,192; -max input delays move +17.5 ps
  release 1.4  mean 361.6 ps over 25,568 registers, top 367.8 ps over 3,244; -max input delays move -6.4 ps

t2 raised the margins of the repair rounds and the recovery instead. It
missed the cause, since the flow still read those paths above the margin,
and it ended 3.6 ps worse. t3 holds the correction at no less than 0
(``VIEW_SHIFT_FLOOR``), so that the flow keeps the stricter of the two
references. Sign-off then met the target, but the flat timing fell to
+7.7 ps on ``scan_out[18]`` from a barrier register. The flat timing counts
output budgets from a register that clocks 20 to 31 ps earlier than the
flow's reference: the flow read ``scan_out[18]`` at +38.4 ps and the flat
timing at +7.7 ps, ``axi_bid[2]`` at +33.2 and +12.5 ps. t4 gives the top's
west and scan outputs 30 ps more in a constraints file of the release's own
(``constraints/hailar_sched_1_4_flow.sdc``), and met both.

Checks changed
--------------

The project's flat timing failed its parasitic annotation check on t1 with
1,984 drivers without parasitics: the spares' open outputs, eight a cluster
over 247 clusters. The check and the hand-off read-back now leave out
outputs that drive no net and still fail on every driven net without
parasitics. Run on a copy of the partition's SPEF with 20 nets removed, the
flat timing failed in every mode and corner::

  FAIL parasitics             80 drivers without parasitics (1976 open outputs left out)

Not run
-------

The hold repair on a miss was not tried at the top, whose release 1.3
layout had no hold buffer on register paths. t2's flat timing was not run.
