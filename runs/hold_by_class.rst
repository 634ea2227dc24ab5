Hold buffers by path class, and hold repair after routing
=========================================================

The layouts of commit feadbbf repaired hold once, after the clock tree, to
a margin of 20 ps on every path. That added 4,040 hold buffers to the
partition (a sixth of its placed cells) and 1,824 to the top, and the top
still ended at -0.4 ps in the project's flat timing at FF
(``u_axi_write.w_data[101]``, from ``axi_wdata[101]``).

Where the buffers went
----------------------

``flow/common/hold_classes.tcl`` follows each hold buffer to the pin that it
protects and sorts it by path class. For a shift path (a flop's output into
its neighbour's scan input), it also tells whether both flops hang on one
clock-tree leaf, on leaves under one clock gate, or under different gates.

===================================  ==============  ==============
Class, commit feadbbf                sched_lane      hailar_sched
===================================  ==============  ==============
shift path, different clock gates    2,897           819
shift path, same gate, other leaf    275             113
shift path, same leaf                4               0
other register paths                 801             525
from an input port                   36              217
into a macro pin                     10              121
into or out of a partition           n/a             9
scan ports                           3               0
total                                4,040           1,824
===================================  ==============  ==============

The chains were stitched by location after global placement, before the
clock tree existed. The tree then clusters the flops by clock gate, so
neighbours on a chain mostly sat under different gates. On such a path the
capture clock can arrive later than the launch clock by more than the
flop's clock-to-output at FF, and the 20 ps margin then asked a buffer of
nearly every shift path.

Margin by path class
--------------------

Each endpoint's hold slack at FF was compared between the flow's own
timing (routed database, extracted parasitics), the project's flat timing
of the top with the four routed partitions, and the sign-off command's
timing (its ``sta.tsv``), on the layouts of feadbbf. A negative difference
means the later timing sees less slack than the flow.

======================================  =========  ============  ==========
Flow's hold slack against               Endpoints  Mean (ps)     Worst (ps)
======================================  =========  ============  ==========
sign-off, partition, register paths     5,608      -0.1          -7.2
sign-off, partition, shift paths        5,526      -0.7          -6.4
sign-off, partition, from input ports   213        -2.6          -5.1
sign-off, top, register paths           3,557      -0.2          -6.7
sign-off, top, into partition pins      852        +0.2          -5.5
flat, partition inside the top, ports   852        +62.0         -4.6
flat, partition, register paths         22,432     +0.1          -0.1
flat, top, register paths               3,557      0.0           -1.0
======================================  =========  ============  ==========

No class, the partition's boundary included, lost more than 7.2 ps from
the flow's timing to the sign-off or flat timing. The margin is therefore
8 ps on every class (``HOLD_SLACK_MARGIN`` and ``ROUTE_HOLD_MARGIN``), and
boundary paths need no margin of their own. The top's output ports read
11.9 ps lower in flat timing, because the mean clock arrival that the port
budgets count from moves once the partitions' registers are counted too;
those ports have at least 86 ps of hold slack.

The fix
-------

- ``flow/common/scan_restitch.tcl`` (after the tree, ahead of timing
  repair) keeps each chain's flops and ports and reorders the chain by clock
  gate, then by leaf, then by the old order, so that neighbours share a leaf
  wherever they can. Chains stay within their clock domain and under 2,000
  flops, and none ends on a synchronizer's first stage. Buffers that drove
  only a scan input are removed. Leaf changes along the chains fell from
  4,514 to 567 in the partition and from 1,534 to 159 at the top.
- Hold is repaired after the tree to 8 ps, and again on the routed
  database by ``flow/common/route_repair.tcl`` (a hook after detailed
  routing): extraction, the SPEF read under each corner, setup and then
  hold repair to 8 ps, legalization of new and resized cells only, and
  incremental global and detailed routing of the touched nets. Fill, the
  final reports and the GDS follow as before.

A first restitch moved the buffer in front of a chain's old last flop to
the new last flop where that buffer also fed logic. The sign-off ir check's
workload run on the final netlist caught it (a wrong decoded ``rs1`` in lane
1). The script now moves only a buffer that drives the scan output alone,
and the sign-off equivalence check passed on the netlist that followed.

Before and after
----------------

Both columns are whole sign-off runs at a fixed eight threads. Placed
cells are the sign-off figure (taps and fill left out, hold buffers
counted); power is the workload's.

=======================================  ===============  ===============  ===============  ===============
Figure                                   sched_lane,      sched_lane,      hailar_sched,    hailar_sched,
                                         feadbbf          b022a52          feadbbf          b022a52
=======================================  ===============  ===============  ===============  ===============
hold buffers                             4,040            879              1,824            862
placed cells                             24,415           21,468           22,470           21,328
placed cells without taps, fill and      20,375           20,589           20,646           20,466
hold buffers
cell area (um2)                          3,878.3          3,642.5          3,005.3          2,909.9
workload power (mW)                      19.13            19.21            131.90           132.12
setup slack at SS (ns)                   +0.043           +0.057           +0.043           +0.042
hold slack at FF (ns)                    +0.016           +0.010           +0.002           +0.010
flat hold of the top at FF (ns)          n/a              n/a              -0.0004          +0.010
=======================================  ===============  ===============  ===============  ===============

Hold buffers by class after the change (``make cell-counts``):

===================================  ==============  ==============
Class, commit b022a52                sched_lane      hailar_sched
===================================  ==============  ==============
shift path                           78              9
other register paths                 767             607
from an input port                   24              124
into a macro pin                     9               111
into or out of a partition           n/a             11
scan ports                           1               0
total                                879             862
===================================  ==============  ==============

The whole sign-off runs on b022a52 (with ``--record``) passed at both
levels, and the flat timing of the top passed in ``func`` and ``shift`` at
SS and FF (hold +0.028 ns at SS, +0.010 ns at FF). The sign-off hold
slack at FF is +10 ps at both levels, against the 8 ps margin. Power rose by
0.4% in the partition although cells fell: a chain that follows the tree's
leaves runs longer wires from flop to flop, and a scan input's wire
switches with the flop's data in the functional mode too.

Not done: the other register paths keep 767 buffers in the partition.
Most lie between clock-gate branches, whose skew was not read further.
