Views
=====

``make handoff`` writes the views of the block and of its partition into
``build/handoff/``, from the routed databases of both levels, and reads each
of them back. ``MANIFEST`` lists every file with its source and checksum, and
``readback.rpt`` holds the result of the read-back.

=====================================  ==================================================
File                                   Contents
=====================================  ==================================================
``hailar_sched.gds``                   the routed block with the four partitions merged,
                                       filler and decap cells included
``sched_lane.gds``                     the routed partition
``hailar_sched.lef``                   abstract of the block: signal pins, obstructions
                                       on M1 to M7, supply pins on the M8 and M9 straps
``sched_lane.lef``                     abstract of the partition, the view that the top
                                       was placed and routed with: supply pins on the
                                       M6 straps, obstructions on M1 to M6
``hailar_sched_ss.lib``,               timing model of the block at SS (0.63 V, 100 C)
``hailar_sched_ff.lib``                and FF, every port timed against ``clk`` or
                                       ``ring_clk``
``sched_lane_ss.lib``,                 timing model of the partition at SS and FF
``sched_lane_ff.lib``
``hailar_sched.v``                     final netlist of the block with the partition's
                                       module
``sched_lane.v``                       final netlist of the partition
``hailar_sched_ss.spef`` and ``_ff``   parasitics of the top's own nets, per corner
``sched_lane_ss.spef`` and ``_ff``     parasitics of the partition, per corner
``hailar_sched_func.sdc``,             constraints of each mode for integration, for the
``hailar_sched_shift.sdc``             block and for the partition
``sched_lane_func.sdc``,
``sched_lane_shift.sdc``
=====================================  ==================================================

Each timing model is written from the routed database with extracted
parasitics, in a session that loads only its own corner. The block's model
holds the partitions by their own models of the same corner. ASAP7 has one set
of extraction rules, so the SS and FF parasitics are the same extraction.

The netlists leave out the physical cells (taps, fillers and decaps), which
only the GDS holds. The platform has no metal fill rules, so the GDS has no
metal fill.

Constraints
-----------

The integration constraints keep the clocks, the uncertainties, the case
analysis of each mode, the derates, the port drivers and loads, the port
budgets and every exception with its reason. They drop the sign-off helper that
the flow uses to place the budgets, so each budget is given against its clock at
the block's pins.

The block was closed with the budgets counted from the mean clock arrival at its
registers, not from the pins. Your clock tree must therefore bring ``clk`` and
``ring_clk`` to the block's pins ahead of the registers that face its ports by
that arrival, as it does when it balances the block by the clock tree delays of
its timing model. Timed against the integration constraints with propagated
clocks, the inputs gain the arrival in setup and lose it in hold, and the
outputs the reverse. The read-back of the current layouts measured these mean
arrivals after the pins:

================  ============  =========  ========  ========
Level             Clock         Registers  SS        FF
================  ============  =========  ========  ========
``hailar_sched``  ``clk``       25,320     362.8 ps  192.4 ps
``hailar_sched``  ``ring_clk``  119        94.5 ps   50.7 ps
``sched_lane``    ``clk``       5,532      208.8 ps  110.6 ps
================  ============  =========  ========  ========

The resets ``rst_n`` and ``ring_rst_n`` are bounded by a max delay that ignores
clock latency. The timing model carries the block's clock tree in its arcs and
reads them looser, so you must time the resets on the netlist with the
constraints.

Read-back
---------

Every view is read back by the tools that use it:

* KLayout reads both GDS files. It checks the top cells and their outlines
  against the LEF sizes, the four placements of the partition in the block,
  that the merged partition holds the same cells as its own GDS, the filler and
  decap cells, and that only the macros have no layout.
* The router reads each LEF and timing model with a wrapper that holds the level
  as one instance under its own port names. Every port must be a LEF pin and a
  Liberty pin, the supply pins and the blocked layers must be as listed above,
  and every port but the clocks must have an arc to a clock.
* The router reads each final netlist with its SPEF (the partition's under each
  of ``u_lane0`` to ``u_lane3``), checks that every driver is annotated, and
  reads both modes' integration constraints without a warning.

The port slacks of each timing model, timed against the functional
constraints, must lie within 10 ps of the flat netlist's, timed against the same
constraints with its SPEF. The views of the current layouts agree to within
4.1 ps at both corners, on 660 checks at the partition and 1,418 at the block.
The report also gives the flat port slacks against the levels' own
constraints, as sign-off counts them. The block's worst is then a hold slack of
-0.4 ps at ``axi_wdata[101]`` at FF, the flat-timing miss that is still open.

Estimates
---------

The store and fetch-buffer macros have only typical views, which the build
copies to each corner, and no layout. Every port of both levels is registered,
so no arc of the timing models passes through a macro. These figures rest on
the macros' typical views and are estimates:

* the timing of every path into, through or out of a macro inside the block, on
  which the block's own slack rests (the constraints derate these macros by
  10%);
* the macro power, 4 mW per store macro and 2.5 mW per fetch-buffer macro;
* the static drop, which uses that power.

The macros' cells in the GDS are empty. Replace them with the memories' own layouts
before you run DRC and LVS on the chip.
