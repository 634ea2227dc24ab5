Release 1.3: the top's input budgets behind partition views
===========================================================

The top's flow times the four partitions through their timing views, while
the project's flat timing reads both netlists and both SPEFs. In release
1.2 the two disagreed on the paths from the top's scan inputs into the
partitions' first scan flops: run t6 of the release 1.2 layouts read +23 ps
in the flow and +4 ps flat (setup at SS, functional constraints). Run t6 was
replaced by t7, so the paths were read again on the released t7 databases,
where the gap is the same size (flat +16.0 ps, views +35.9 ps).

Every session below ran in the router's timing on CPUs 12 and 13 with two
threads, from scratch scripts outside the project. The flat session reads
exactly what ``make flat-timing-top-1.2`` reads and gave its func_SS figure
again (+15.960 ps, same endpoint). The view sessions read the routed top of
release 1.2 (``6_final.odb`` and ``6_final.spef``) with the views in
``abstract_1_2``. One reads the sign-off functional constraints at SS only,
and the other reads the flow constraints (``scan_en`` free) at the slow and
fast corners with the SPEF under both, as the flow's own timing does.

Cause
-----

The input and output budgets count from the register nearest the mean clock
arrival (``at_mean_arrival`` of the sign-off command's constraint helper),
and an input path is launched at that register's late clock arrival. The
flat timing counts every register into the mean, 3,192 of the top and 5,532
in each partition. Behind views the partitions' registers are not
registers, so the flow's mean is that of the top's own. At SS the
partitions' registers arrive later (their means are 332.4 to 338.0 ps
against 318.0 ps for the top), so the flat mean is 333.4 ps.

The flat reference is a partition flop (``u_lane2/u_scoreboard.busy_q[882]``,
305.4 ps early and 361.5 ps late), and the flow's is a top flop
(``u_barrier.g_mask[2].row[74]``, 293.7 ps and 342.4 ps). The flow therefore
launches every input path 19.1 ps early. Of this, 15.4 ps is the mean, and
3.7 ps is the wider early-to-late spread of the partitions' registers, whose
half spread averages 28.5 ps against 23.8 ps for the top's registers.

The launch of ``scan_in[14]`` flat and with views (sign-off constraints,
SS)::

   flat   361.531  361.531   clock network delay (propagated)
          600.000  961.531 ^ input external delay
           15.960   slack (MET)
   views  342.407  342.407   clock network delay (propagated)
          600.000  942.407 ^ input external delay
           51.876    4.688 1259.622 ^ u_lane3/scan_in[2] (sched_lane)
          114.859 1290.859   clock network delay (propagated)
           39.546 1295.405   library setup time
           35.782   slack (MET)

The rest of the path agrees. Measured from the reference, the last top
buffer (``load_slew2876/Y``) switches at 912.514 ps flat and 912.527 ps with
views. The view's setup check on the ``scan_in`` pin, which holds the
partition's port buffer, hold buffer, wires, flop setup and clock latency
with their derates, is 0.6 to 0.7 ps more optimistic than the flat path
inside the partition. The other suspects were ruled out as follows.

==========================================  ===============================================
Suspect                                     Finding
==========================================  ===============================================
driving cell counted into the view's arcs   the view constraints have no set_driving_cell
flow constraints against sign-off ones      +35.875 ps against +35.782 ps on ``scan_in[14]``
input slew and the partition's input net    same arrival at the last top buffer (0.013 ps)
the view's check, derates, clock latency    0.6 to 0.7 ps on the four paths
clock reconvergence pessimism               0 on these paths in both sessions
==========================================  ===============================================

Fix
---

The partition's views now come with a table of its registers' clock
latency, and the top's flow constraints move their ``-max`` input delays on
``clk`` by the later launch that the partitions' registers bring.

With ``ABSTRACT_SINKS=1``, ``flow/common/abstract.tcl`` writes
``sched_lane_CORNER.sinks`` beside the view after the model and LEF. For
each clock it records the register count, the mean latency from the clock
port and the mean half spread of early and late latency, at port slews of 0
to 120 ps, because the top's tree sets that slew (the mean moves by about a
third of a picosecond per picosecond of slew). Without the variable the script writes what it wrote
before. Its views of release 1.2 (slow, fast and typical Liberty and the
LEF) and of the ECO (slow Liberty and LEF) came out byte-equal with the
released ones.

``flow/common/view_arrival.tcl`` defines ``view_input_shift SIDE SCENE``.
From the words of ``at_mean_arrival`` and the files in ``VIEW_SINKS`` it
takes the top's registers (their mean is checked against
``mean_clock_arrival`` to 0.01 ps), adds each view instance's registers at
the arrival and slew of its clock pin, and expects the flat reference to sit
at the mean of all registers plus their mean half spread. It returns the
difference from the late arrival of the reference that ``at_mean_arrival``
chose. At SS on the t7 top it found a mean of 334.5 ps and a half spread of
27.8 ps (flat 333.4 ps and 28.1 ps) and moved the budgets by +20.0 ps.

Only the ``-max`` input delays move. The output budgets stay, because an
output path gets reconvergence credit between its launch register and the
reference. A top reference shares more of the tree with top registers than
the flat reference does (22.2 ps against 10.4 ps on ``axi_bid[2]``), which
offsets its earlier arrival. Moving the output budgets made the west
outputs 13 ps optimistic (+75.7 ps against +62.5 ps flat). Left as they
are, outputs launched in a partition stay 13 ps pessimistic in the flow
(``scan_out[12]`` +31.3 ps against +44.2 ps). The ``-min`` delays stay as
well, because at FF the partitions move the mean by 0.5 ps and the flow's
hold already matches the flat timing. One reference pin cannot follow both
corners, and moving it to the mean of all registers at both took the hold
at FF to +11.7 ps, 3.4 ps above the flat figure. The shift found at SS is
added at FF as well, where the inputs' setup then reads 20 ps less than
flat, with more than 250 ps of slack.

To use it in a variant:

#. Write the partition's views with ``ABSTRACT_SINKS=1`` in the abstract
   command, and list ``sched_lane_slow.sinks``, ``sched_lane_fast.sinks``
   and ``sched_lane_typical.sinks`` among the stage's outputs.
#. Export ``VIEW_ARRIVAL_TCL = $(COMMON_FLOW_DIR)/view_arrival.tcl`` and
   ``VIEW_SINKS = $(LANE_ABSTRACT)/sched_lane_slow.sinks
   $(LANE_ABSTRACT)/sched_lane_fast.sinks`` in the top's layout settings,
   and add the two sinks files and the script to the floorplan stage's
   inputs.
#. In the top's flow constraints, source ``$::env(VIEW_ARRIVAL_TCL)`` after
   the sign-off helper, set ``core_input`` to ``[view_input_shift
   $core_side slow]`` and add it to the four ``-max`` input delays on
   ``clk`` (west inputs, lane credits and write-backs, ``scan_en`` and the
   scan inputs).

Before the clock tree the shift is 0, but the sinks files are read at every
reading of the constraints, so a missing or malformed file stops the flow
at the floorplan. A port slew outside the written range, a scene with no
sinks file, a view cell with no instance and a top mean that differs from
the sign-off helper's stop it too. Each of the file errors was seen once on
a bad input (no ``VIEW_SINKS``, a line without the half spread, an unknown
word, a missing file, a slew of 150 ps).

Results
-------

Setup slack at SS in ps, from the flat session and from the two-corner
session with the flow constraints, before and after the fix, on the
released t7 databases of release 1.2. Hold is at FF.

=============================================  ==========  ============  ============
Path or port group                             Flat        Views before  Views after
=============================================  ==========  ============  ============
``scan_in[14]`` to ``u_lane3`` need_q[8]       +15.96      +35.88        +15.90
``scan_in[15]`` to ``u_lane3`` tag_q[0]        +16.02      +35.87        +15.90
``scan_in[13]`` to ``u_lane3`` local_q         +17.73      +37.63        +17.66
``scan_in[12]`` to ``u_lane3`` instr_q[20]     +22.67      +42.51        +22.53
west inputs, worst                             +211.97     +231.18       +211.21
lane credit and write-back inputs, worst       +287.87     +307.78       +287.81
scan outputs, worst                            +31.78      +31.21        +31.21
west outputs, worst                            +62.49      +62.57        +62.57
lane operation outputs, worst                  +370.24     +356.74       +356.74
hold at FF, worst (``axi_awburst[1]``)         +8.36       +8.35         +8.35
=============================================  ==========  ============  ============

With the 950 MHz constraints (1,052 ps, the variant's flow constraints with
the change above) on the same databases, the worst scan input read
-108.04 ps flat, -88.13 ps with views before and -108.11 ps after. The
35 ps of setup that release 1.2 keeps on the routes was partly covering
this gap, and the 950 variant can set its margins without it.

Not checked
-----------

The change was not run through a layout. Its test reads the routed top of
release 1.2 in sessions that time it as the flow does, but the flow's stages
after the tree read the constraints on estimated parasitics, where the
shift was not measured. The shift mode was not compared (flat +692 ps at
SS), nor was the sign-off command's own timing of the top, which reads the
functional constraints and may share the flow's view of the mean. Hold at SS
stays 12 ps pessimistic on the inputs in the flow, and hold at FF 4 ps
optimistic on the west outputs (+52.6 ps against +48.5 ps), far from the
worst hold. The estimate of the flat mean is 1.1 ps high (334.5 ps against
333.4 ps), and where the difference arises was not traced. The typical
sinks file is written but not read.
