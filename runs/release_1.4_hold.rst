Hold buffers of release 1.4
===========================

The grade's partition (flow variant 950) ends with 547 hold buffers, 19 of
them on register paths, against 349 and none in release 1.2's partition.
All 19 lie in the decoder, between its decode and port stages: 11 from
``u_decoder.d_pc_q[n]`` to ``u_decoder.op_pc[n]`` (n = 0, 1 and 3 to 11)
and 8 from ``u_decoder.d_instr_q`` to ``u_decoder.op_imm[n]`` (n = 2, 3
and 5 to 10). They are functional paths into D pins through one cell (an
inverter, NOR2 or OAI22), not shift paths, and they have 505 to 857 ps of
setup slack at SS.

The launch flops hang on ``u_decoder.u_decode_gate``, which drives one level
of leaf buffers. The capture flops hang on ``u_decoder.u_port_gate``, which
sits later on the same trunk buffer (``clkbuf_leaf_5_clk``) and drives two
levels. In the hold check at FF the launch clock arrives at 102.2 to
102.5 ps and the capture clock at 131.5 to 132.6 ps, and 9.7 ps of common
path is given back. Release 1.2 has the same branches: 105.1 ps and
132.8 ps for ``op_pc[9]``, with 8.5 ps given back. The grade's tree put a
BUFx8 at the leaf of ``d_pc_q[9]`` (``clkbuf_leaf_1__05660_``) where release
1.2 has a BUFx4, so its launch clock arrives 2.8 ps earlier.

From the final database, functional constraints at FF::

  102.33 ^ u_decoder.d_pc_q[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  139.51 ^ u_decoder.d_pc_q[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  147.57 v _26236_/Y (INVxp33_ASAP7_75t_R)
  161.44 v hold4772/Y (HB1xp67_ASAP7_75t_R)
  132.20 ^ u_decoder.op_pc[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -9.70   clock reconvergence pessimism
  137.17   data required time
   24.30   slack (MET)

Where the buffers came from
---------------------------

The repairs after the tree and at global route leave hold alone
(``HOLD_SLACK_MARGIN`` of -1000 ps), and the mend step of the repair rounds
found no end, so every hold buffer comes from the routed stage
(``route_rounds.tcl`` and ``recover.tcl``). That stage was replayed from the
grade's global-route database on one thread, with hooks that record the hold
buffers after each step. The replay gave the same 547 buffers under the same
names.

None of the 19 paths missed the 8 ps margin at any time. Before the first
round they had 14.3 to 20.1 ps of hold slack at FF in the flow's timing.
The router's hold repair also pads ends that meet the margin narrowly
(RSZ-9495), and the grade runs that repair four times where release 1.2
runs it once:

=================================  ==========  ==========  ===========
Hold repair                        Ends under  Buffers     Buffers in
                                   8 ps        added       the end
=================================  ==========  ==========  ===========
round 1                            304         472         345
round 2                            0           82          21
round 3                            0           10          7
repair after the recovery          0           172         174
release 1.2, once                  284         526         349
=================================  ==========  ==========  ===========

The recovery stage removes a hold buffer where the worst path through it
keeps the margin and a guard of 3 ps, taking the slack less the buffer's
own delay as its estimate. It removed 189 buffers. The routes that it then
needed left slow setup at 18.3 ps against its floor of 18.4 ps, the slack it
started from, so the stage repaired once more. Setup gained nothing (RSZ-0062
on ``u_fetch_buffer.u_rf_hi/raddr_in[3]``), and the hold repair found no end
under the margin but padded 190 ends with 172 buffers. The delay cells are
barred again by then, so these are BUFx2 cells, and no step removes them.

Twelve of the 19 are from that last repair (``op_pc[0]``, ``[1]``, ``[3]``
and ``[4]``, and every ``op_imm``). Round 1 had padded 11 of them, the
recovery had taken those out and the last repair padded all 12. The other seven
(``op_pc[5]`` to ``[11]``) are padding of round 1 that the removal kept. Its
estimate read 9.3 to 10.6 ps against the 11 ps that it asks, while the real
slack without the buffer is 14.3 to 16.4 ps, because the buffer also takes
the wire off the D pin and the flop's hold time follows the sharper slew.
Release 1.2's single repair padded 39 decoder D pins as well, and its
recovery took every one of them out. Those paths began at 14.1 to 21.8 ps,
with the ``op_pc`` paths at 17.5 to 19.6 ps, where the grade's ``op_pc[5]``
to ``[11]`` began at 14.3 to 16.4 ps.

The other classes grew the same way. Of the final 547, round 1 left 345
(release 1.2 ends with 349), and the padding of the later repairs left the
other 202: 99 on input-port paths, 54 into macro pins, 35 on shift paths,
12 on register paths, one from a scan port and one to an output port.

Neither the clock tree nor the scan restitch, the margins or setup-critical
paths explain the 19. The decoder's branches are the same as in release
1.2, the chains end at ports only on shift paths, the margin is 8 ps in
both releases, and the paths have over 500 ps of setup slack.

The fix
-------

Flow variant 1_4 keeps the grade's settings and runs the hold repair only
where an end misses the margin. These variables are new, default to off and
change nothing in the earlier variants. The routed stage of variant 950 with
the changed scripts gave a DEF byte-equal to that of the unchanged scripts.

- ``flow/common/route_repair.tcl``, the hold repair (line 49): with
  ``ROUTE_HOLD_MISSED_ONLY``, ``repair_timing -hold`` runs only if
  ``worst_slack -min`` is under ``ROUTE_HOLD_MARGIN`` at some corner. Rounds
  2 and 3 then add nothing.
- ``flow/common/recover.tcl``, the repair after the recovery's routes
  (lines 319 to 326): with ``RECOVER_REPAIR_MISSED_ONLY``, the setup repair
  runs only if a setup floor is missed and the hold repair only if a hold
  floor is missed. With ``RECOVER_MEND_HOLD``, the ends under the hold margin
  get one delay cell each from the mend step of ``route_rounds.tcl``
  (``::route_mend_hold``) after the stage's routes, in place of the hold
  repair.
- ``flow/sched_lane/config_1_4.mk`` sets ``ROUTE_HOLD_MISSED_ONLY``,
  ``RECOVER_REPAIR_MISSED_ONLY`` and ``RECOVER_MEND_HOLD`` to 1, and
  ``RECOVER_ROUTE_GUARD`` to 1 ps, so that the removal tries the buffers
  whose estimate lies within 3 ps of the margin and the extracted timing
  decides.

The routed stage of each run below was replayed from the grade's
global-route database, without spares. Hold buffers are counted by ``hold_paths.tcl`` with the grade's
functional constraints. Setup at SS and hold at FF are those of a scratch
timing session that read the routed database, its extracted parasitics and
the functional constraints (in ps, shift mode no lower):

===========================================  =======  ==========  ========  ========  =========
Run                                          Hold     On          Setup     Hold      Leakage
                                             buffers  register    SS        FF        SS, flow
                                                      paths                           (uW)
===========================================  =======  ==========  ========  ========  =========
950 as released                              547      19          +17.8     +10.5     103.80
hold repair only on a miss                   362      7           +18.5     +10.2     103.47
guard of 1 ps alone                          344      0           +18.4     +8.5      103.66
miss only and guard of 1 ps                  567      19          +17.3     +10.7     103.60
1_4: miss only, guard 1 ps, mend             332      0           +18.5     +10.0     103.36
===========================================  =======  ==========  ========  ========  =========

With the guard alone the recovery's routes happened to meet every floor. With
the guard and the hold repair on a miss, those routes left
``u_fetch_buffer.u_rf_lo/wdata_in[22]`` at 7.3 ps, and the stage's hold
repair added 235 buffers for that one end. In run 1_4 the mend put one
delay cell ahead of that pin, which the 332 do not count. In the 1_4 run
the by-class counts are 165 on input-port paths, 4 from scan ports, 135
into macro pins, 27 on shift paths and one with no path.

The router also has an option of its own that keeps nothing in hand at ends
that meet the margin. With it on every hold repair the stage ended with
247 hold buffers, none on register paths, +23.1 ps of setup at SS and
+8.1 ps of hold at FF. Since it is not an OpenROAD option it would have to
be set in ``tools/``, and 1_4 does not use it.

Hold buffers by path class
--------------------------

From ``make cell-counts`` on the release 1.3 build:

=======================  ==========  ==========  ==========  ==========
Class                    Lane 1.2    Lane 1.3    Top 1.2     Top 1.3
=======================  ==========  ==========  ==========  ==========
input port               193         261         267         335
scan port                5           5           1           2
into a macro             130         191         33          83
from a macro             0           0           0           0
into a partition         0           0           0           2
from a partition         0           0           0           0
scan shift               20          69          1           9
register                 0           19          0           0
output port              0           1           0           0
no path                  1           1           0           0
total                    349         547         302         431
=======================  ==========  ==========  ==========  ==========

Release 1.4's partition, spares included, was laid out with these settings
and signed off in the release's run. Its hold buffers by class stand in the
table of ``make cell-counts`` in the release's run record.

Not checked
-----------

- No replay was signed off, and the fill and finish stages were not run.
  All the figures of the replays are from the flow's own timing.
- The grade's top (431 against 302) was not replayed. Its rounds 2 and 3
  padded 28 buffers, and its first round added 737 against 542 in release
  1.2. Its recovery needed no further repair.
- The project's counts take only cells named ``hold`` with a number, a
  weakness of the count. The mend's delay cells and the input buffers that the hold repair resizes to
  delay cells are left out (199 such input buffers in the grade's partition,
  157 in run 1_4).
- ``hold_paths.tcl`` reads the constraints before the parasitics, so the
  port budgets count from a reference register chosen on unrouted wires.
  On the database of the run with the router's own option, a session in
  that order read the worst setup 8 ps lower (``scan_out[0]``) and the worst
  hold 1 ps lower than one that reads the parasitics first. The release and
  1_4 databases read the same in both orders, and no count changed.
