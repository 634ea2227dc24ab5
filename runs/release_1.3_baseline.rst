Baseline of release 1.2 for the 950 MHz grade
==============================================

Release 1.3 is a 950 MHz grade of the block. The period at SS goes from
1.176 ns to 1.052 ns. The setup uncertainty (35 ps), the derates and the
port budgets stay as they are, and these are all given in picoseconds. The
grade's constraints change the clock period and the ``set_max_delay`` bounds
of one and two periods, and nothing else. The partition's shift constraints
are unchanged. This record times the routed databases of release 1.2 under
the grade's constraints without changing the layout. The results show what
the grade needs and where.

Runs
----

Every run is one session of ``$(PNR_TCL_CMD) flow/common/path_classes.tcl``
on four threads (CPUs 8 to 11). The script first sources the level's own
timing script, which reads that script's usual inputs. It then writes the
setup slack by path group and the worst path of each class. Each run took
2 to 5 s. The reports went to a scratch folder and are not kept in the
project.

=========  ==========================  ======================================  ===============================
Level      Timing script               Design and libraries                    Constraints (func, shift)
=========  ==========================  ======================================  ===============================
partition  ``report_timing.tcl``,      ``results/asap7/sched_lane/1_2/``       ``sched_lane_950_func.sdc``,
           extracted, propagated       ``6_final.odb``, ``LANE_SLOW_LIBS``     ``sched_lane_shift.sdc``
                                       or ``LANE_FAST_LIBS``
top        ``report_timing.tcl``,      ``results/asap7/hailar_sched/1_2/``     ``hailar_sched_950_func.sdc``,
           extracted, propagated       ``6_final.odb``, cells and store        ``hailar_sched_950_shift.sdc``
                                       macros at the corner, partition views
                                       ``abstract_1_2/sched_lane_slow.lib``
                                       or ``sched_lane_fast.lib``
flat       ``flat_timing.tcl``         both levels' ``6_final.v`` and          as the top
                                       ``6_final.spef``, the partition's
                                       under ``u_lane0`` to ``u_lane3``,
                                       ``FLAT_SLOW_LIBS`` or
                                       ``FLAT_FAST_LIBS``
=========  ==========================  ======================================  ===============================

The partition run at func SS, for example::

  REPORT_LIBS="$(LANE_SLOW_LIBS)" REPORT_DB=build/flow/sched_lane/results/asap7/sched_lane/1_2/6_final.odb \
    REPORT_SDC=constraints/sched_lane_950_func.sdc REPORT_OUT=$OUT REPORT_NAME=func_SS \
    REPORT_PROPAGATED=1 REPORT_EXTRACT=1 PLATFORM_DIR=build/platform/asap7 \
    CLASSES_TIMING=flow/common/report_timing.tcl CLASSES_LEVEL=partition \
    CLASSES_OUT=$OUT CLASSES_NAME=func_SS \
    taskset -c 8-11 $(PNR_TCL_CMD) flow/common/path_classes.tcl

The top runs use the same variables. The flat runs set the ``FLAT_*``
variables of ``flat_top`` (``signoff.mk``) to the release 1.2 netlists and
SPEF, with ``FLAT_SDC`` set to the grade's constraints, and set
``CLASSES_TIMING=flow/common/flat_timing.tcl``. Runs are named by level,
mode and corner below (for example *partition func SS*).

``path_classes.tcl`` takes the WNS of each path group from that group's
worst path. TNS and the failing count come from one path for each endpoint
with negative slack. The group figures must add up to the level's own WNS
(within 0.01 ps) and TNS (within 1 ps), and the script fails if they do not.
For the worst path of each class, the script reports the following:

- depth: the cells after the launching cell, with the buffers and
  inverters among them counted separately
- cell delay: the launching cell's clock-to-output delay plus every cell
  arc
- wire delay: every net arc
- fanout: the largest leaf fanout of any driver on the path
- Vt mix: the suffix of every cell that drives the path, the launching
  register included, where macros and partition views count as neither

The flat script ends in ``exit``. While that script runs, ``exit`` only
records its status, and the status is printed. The script was run on three
bad inputs, and it failed loudly with exit status 1 each time. A missing
timing script gave ``FAIL path_classes: missing flow/common/no_such.tcl``. A
missing database gave ``FAIL path_classes: flow/common/report_timing.tcl
stopped: ORD-0007``. The partition database timed as the top gave 17 lines
such as ``FAIL path_classes: store_setup: -to selects nothing``.

At the release's own period (1.176 ns, release constraints, func SS), the
same runs give +0.023 ns for the partition, +0.033 ns for the top and
+0.016 ns flat. The sign-off figures are +0.033 and +0.033, and
``flat-timing-top-1.2`` gives +0.016. Every grade figure at func SS is its
control less exactly 0.124 ns. For the partition, the project's timing
gives 10 ps less than sign-off. It is the timing in which the release 1.2
recovery stage keeps 20 ps. Reading the partition's SPEF in place of
extraction gives the same +0.023 ns. The cause of the gap to sign-off was
not traced.

Slack by path group
-------------------

The grade fails setup only in the functional mode at SS, where it fails at
every level and only in the ``clk`` group. No other group has a failing
endpoint in any run. The other groups exist at the top only, and their WNS
is the same with views and flat, within 5 ps. The path delay group holds the
reset and ring crossing bounds. Hold is shown from the same runs and does
not depend on the period.

=========  =====  ======  ===========  ===========  ========  ========  ========  ========  ===========
Level      Mode   Corner  clk WNS      clk TNS      clk       ring_clk  path      asynch-   Hold WNS
                          (ns)         (ns)         failing   WNS (ns)  delay     ronous    (ns)
                                                                        WNS (ns)  WNS (ns)
=========  =====  ======  ===========  ===========  ========  ========  ========  ========  ===========
partition  func   SS      -0.101       -194.435     2,892     n/a       n/a       n/a       +0.028
partition  func   FF      +0.245       0            0         n/a       n/a       n/a       +0.011
partition  shift  SS      +8.847       0            0         n/a       n/a       n/a       +0.028
partition  shift  FF      +9.193       0            0         n/a       n/a       n/a       +0.011
top        func   SS      -0.091       -7.894       168       +4.692    +0.444    +1.025    +0.036
top        func   FF      +0.151       0            0         +4.839    +0.967    +1.039    +0.007
top        shift  SS      +8.857       0            0         +4.692    +0.444    +1.025    +0.036
top        shift  FF      +9.099       0            0         +4.839    +0.967    +1.039    +0.007
flat       func   SS      -0.108       -762.038     11,500    +4.697    +0.444    +1.025    +0.028
flat       func   FF      +0.149       0            0         +4.838    +0.967    +1.039    +0.008
flat       shift  SS      +8.840       0            0         +4.697    +0.444    +1.025    +0.028
flat       shift  FF      +9.097       0            0         +4.838    +0.967    +1.039    +0.008
=========  =====  ======  ===========  ===========  ========  ========  ========  ========  ===========

The flat failure as the flat timing script reports it (*flat func SS*)::

  ok   parasitics             0 drivers without parasitics
  FAIL setup                  WNS -0.108 ns, TNS -762.038 ns
  ok   hold                   WNS 0.028 ns, TNS 0.000 ns

Of the flat run's 11,500 failing endpoints, 2,833 to 2,837 lie in each
partition and 159 at the top. The 25 failing scan-port paths set the flat
WNS. Without them, the worst flat path is -0.101 ns, the same as the
partition alone.

Highest clock of each level
---------------------------

The table gives the period less the setup WNS at SS in the functional mode.
The port budgets and bounds in these constraints are fixed in picoseconds
or follow the period, so every ``clk`` slack moves one for one with the
period. The grade asks for 1.052 ns (951 MHz).

=================================  ========  ==============  ===========  ==================
Level                              WNS (ns)  Period less     Clock (MHz)  Run
                                             WNS (ns)
=================================  ========  ==============  ===========  ==================
partition                          -0.101    1.153           867          partition func SS
top with partition views           -0.091    1.143           875          top func SS
top flat                           -0.108    1.160           862          flat func SS
top flat, no scan-port paths       -0.101    1.153           867          flat func SS
=================================  ========  ==============  ===========  ==================

Sign-off's partition figure (+0.033 ns at 1.176 ns) would give 1.143 ns
(875 MHz).

Where the endpoints fail
------------------------

Release 1.2's recovery stage swapped cells to RVT by slack and kept 20 ps,
so many paths of the partition sit close to its worst. Of the 2,892 failing
endpoints, 1,076 are within 20 ps of the WNS and 2,417 within 60 ps. At the
top, 31 of 168 are within 20 ps. The families below come from the failing
endpoints of *partition func SS* and *top func SS*, grouped by startpoint
and endpoint. The pick loop family runs from the credit count and the
local-operation flags into the scoreboard and the count itself. The fetch
request arbitration runs from the response register and the PCs into the
slot tags, the request line, the bank owners and the round-trip counter. At
the top, the barrier family runs from the fire flags into the error flags,
from the arrival registers into the group and arrived registers, from the
commit group into the release registers, and from the live flags into the
ring response. The counters are the issue and stall counters of ``u_regs``.

=================================================  =========  ========  =========
Family (partition)                                 Endpoints  Worst     TNS (ns)
                                                              (ns)
=================================================  =========  ========  =========
pick loop: credit count and local flags            995        -0.101    -73.597
fetch request arbitration                          743        -0.101    -59.833
fetch-buffer macro read data into the registers    698        -0.101    -32.477
pick into the thread state and PCs                 277        -0.101    -15.763
writeback into the thread state                    127        -0.100    -9.215
read port into the fetch-buffer macro              47         -0.098    -3.234
PCs into the statistics                            5          -0.085    -0.315
=================================================  =========  ========  =========

=================================================  =========  ========  =========
Family (top, with views)                           Endpoints  Worst     TNS (ns)
                                                              (ns)
=================================================  =========  ========  =========
barrier flags, arrivals and commit                 58         -0.091    -2.553
statistics counters                                36         -0.090    -1.734
scan ports, functional mode                        25         -0.091    -1.644
core reset into the barrier's staging words        27         -0.052    -0.924
bank-mux select into ``u_return3``                 17         -0.086    -0.778
AXI write port                                     5          -0.088    -0.262
=================================================  =========  ========  =========

Path classes at SS, functional mode
-----------------------------------

Cell delay includes the launching register's clock-to-output delay. The rest
of the arrival is the clock's insertion delay, 238 to 245 ps in the
partition alone and 335 to 343 ps at the top. Flat slack comes from *flat
func SS*. Partition classes in the flat run take the worst of the four
partitions.

Details from *partition func SS*:

=========================================  ==========  ========  ===========  ===============  ======  ============
Class                                      Slack (ns)  Flat      Depth        Cell / wire      Max     RVT / LVT /
                                                       (ns)      (buffers)    (ps)             fanout  SLVT
=========================================  ==========  ========  ===========  ===============  ======  ============
pick loop: ready bits to scoreboard        -0.021      -0.021    19 (6)       941 / 34         36      16 / 3 / 1
pick loop: credit count to scoreboard      -0.099      -0.099    20 (4)       1,019 / 34       36      15 / 4 / 2
fetch response to round-trip counter       -0.090      -0.090    32 (8)       1,056 / 14       18      8 / 11 / 14
fetch response to any endpoint             -0.101      -0.101    31 (11)      1,039 / 30       35      9 / 6 / 17
fetch-buffer macro setup                   -0.098      -0.093    25 (7)       1,011 / 26       6       22 / 4 / 0
partition inputs                           +0.153      n/a       2 (2)        178 / 9          1       2 / 0 / 0
partition outputs                          +0.095      n/a       2 (2)        271 / 3          4       3 / 0 / 0
scan inputs                                +0.229      n/a       2 (2)        121 / 11         1       2 / 0 / 0
scan outputs                               +0.099      n/a       2 (2)        265 / 11         3       3 / 0 / 0
=========================================  ==========  ========  ===========  ===============  ======  ============

Details from *top func SS*. The macro paths also drive through one macro:

=========================================  ==========  ========  ===========  ===============  ======  ============
Class                                      Slack (ns)  Flat      Depth        Cell / wire      Max     RVT / LVT /
                                                       (ns)      (buffers)    (ps)             fanout  SLVT
=========================================  ==========  ========  ===========  ===============  ======  ============
barrier group registers to error flags     +0.103      +0.103    15 (3)       855 / 15         6       9 / 7 / 0
barrier group registers to fire flags      +0.136      +0.136    11 (5)       797 / 30         6       12 / 0 / 0
store macros through the bank mux          +0.177      +0.177    6 (4)        693 / 81         4       6 / 0 / 0
bank-mux select to the return registers    -0.086      -0.086    12 (10)      976 / 81         38      13 / 0 / 0
store macros to ``u_return3`` (far)        +0.177      +0.177    6 (4)        693 / 81         4       6 / 0 / 0
store macro setup                          +0.197      +0.197    10 (7)       699 / 42         6       11 / 0 / 0
=========================================  ==========  ========  ===========  ===============  ======  ============

The worst path out of any store macro ends at ``u_return3``, so the far
partition's return and the worst store path are the same path. At the top,
the partition port paths end or start at a view pin, so their details come
from *flat func SS*, where the path runs on to the register inside the
partition. The slack with views comes from *top func SS*:

=========================================  ==========  ========  ===========  ===============  ======  ============
Class                                      Views       Flat      Depth        Cell / wire      Max     RVT / LVT /
                                           (ns)        (ns)      (buffers)    (ps)             fanout  SLVT
=========================================  ==========  ========  ===========  ===============  ======  ============
``u_return3`` into ``u_lane3``             +0.590      +0.589    3 (3)        374 / 6          2       4 / 0 / 0
into the partitions, scan pins left out    +0.181      +0.164    3 (3)        227 / 4          1       3 / 0 / 0
out of the partitions, scan pins left out  +0.236      +0.246    3 (3)        257 / 3          2       4 / 0 / 0
scan into the partitions                   -0.091      -0.108    7 (7)        396 / 38         1       5 / 2 / 0
scan out of the partitions                 -0.090      -0.080    7 (7)        409 / 46         3       7 / 1 / 0
=========================================  ==========  ========  ===========  ===============  ======  ============

Start and end points. Flat names have the partition instance in front, as
in ``u_lane0/``:

=========================================  ==============================================  ==================================================
Class                                      Startpoint                                      Endpoint
=========================================  ==============================================  ==================================================
pick loop: ready bits                      ``u_picker.ready_q[19]`` (flat ``u_lane0``)     ``u_scoreboard.busy_q[502]``
pick loop: credit count                    ``u_link.count_q[3]``                           ``u_scoreboard.busy_q[405]``
fetch response to round-trip counter       ``rsp_valid_q`` (flat ``u_lane3``)              ``u_fetch_control.rtt_q[6]``
fetch response to any endpoint             ``rsp_valid_q``                                 ``u_thread_table.g_thread[5].g_slot[1].tag_q[3]``
fetch-buffer macro setup                   ``u_instruction_buffer.read_thread_q[1]``       ``u_fetch_buffer.u_rf_hi/raddr_in[0]``
partition inputs                           ``fetch_rsp_data[77]``                          ``rsp_data_q[77]``
partition outputs                          ``u_stats.stat_fetch_rtt_max[4]``               ``stat_fetch_rtt_max[4]``
scan inputs                                ``scan_in[0]``                                  ``u_instruction_buffer.g_thread[28].instr_q[20]``
scan outputs                               ``u_decoder.i_instr_q[18]``                     ``scan_out[0]``
barrier group registers to error flags     ``u_barrier.group[366]``                        ``u_regs.error_flags[1]``
barrier group registers to fire flags      ``u_barrier.group[380]``                        ``u_barrier.fire[4]``
store macros, far return                   ``u_store.u_bank3.u_ram_hi/rd_out[1]``          ``u_return3.fetch_rsp_data[65]``
bank-mux select                            ``u_return3.select[2]``                         ``u_return3.fetch_rsp_data[93]``
store macro setup                          ``u_axi_write.written``                         ``u_store.u_bank3.u_ram_lo/addr_in[0]``
``u_return3`` into ``u_lane3``             ``u_return3.fetch_rsp_data[85]``                ``u_lane3/rsp_data_q[85]``
into the partitions                        ``lane3_wb_thread[4]``                          ``u_lane3/wb_thread_q[4]``
out of the partitions                      ``u_lane1/u_decoder.op_valid``                  ``lane1_op_valid``
scan into the partitions                   ``scan_in[14]`` (views ``scan_in[15]``)         ``u_lane3/u_instruction_buffer.g_thread[31].``
                                                                                           ``need_q[8]`` (SI)
scan out of the partitions                 ``u_lane3/u_decoder.i_instr_q[18]``             ``scan_out[12]``
=========================================  ==============================================  ==================================================

The bank-mux select path has a slack of -0.086 ns. From one select
register it climbs an inverter and seven buffers, with fanouts of up to 38,
to two levels of AND-OR gates, then reaches the fixed return register
through two more slew buffers. Nine of its 12 cells drive more than
12 fF.

The barrier's worst path does not start at the group registers. It runs
from ``u_barrier.fire[7]`` through five slew buffers and the clear logic of
all 128 threads to ``u_regs.error_flags[0]`` (-0.091 ns, 18 cells after the
launch, 13 of them LVT already). Its capture clock arrives 50 ps earlier
than its launch clock, and clock reconvergence pessimism removal gives back
22 ps of that.

Threshold voltage as a bound
----------------------------

A scratch script that is not part of the project repeated *partition func
SS* and *top func SS* with every data cell moved in memory to LVT, or to
SLVT, at the same drive. The script kept the clock tree, the clock gates and
the parasitics. The router refused the eight ``dont_touch`` scan-port
buffers. The top database holds no SLVT masters, so the top has no SLVT
case. The partition views were not changed. The result is an upper bound on
what Vt alone can do. Hold was not checked.

=========================================  ==========  ==========  ==========
Class or level                             As routed   All LVT     All SLVT
                                           (ns)        (ns)        (ns)
=========================================  ==========  ==========  ==========
partition WNS (failing endpoints)          -0.101      -0.067      -0.004
                                           (2,892)     (593)       (2)
pick loop: ready bits                      -0.021      +0.147      +0.292
pick loop: credit count                    -0.099      +0.061      +0.209
fetch response to round-trip counter       -0.090      -0.065      +0.035
fetch response to any endpoint             -0.101      -0.065      -0.004
fetch-buffer macro setup                   -0.098      +0.042      +0.187
top WNS (failing endpoints)                -0.091      -0.084      n/a
                                           (168)       (25)
bank-mux select                            -0.086      +0.202      n/a
barrier group registers to error flags     +0.103      +0.230      n/a
barrier fire flags to error flags          -0.091      -0.059      n/a
scan into the partitions                   -0.091      -0.084      n/a
=========================================  ==========  ==========  ==========

With all cells at LVT, all 593 failing partition endpoints are in the fetch
request arbitration. The top keeps 25 failing endpoints: the scan ports, the
barrier's fire and arrival registers into the error flags and release (down
to -0.059 ns), and the statistics counters (down to -0.034 ns).

What the grade needs
--------------------

The functional mode at SS is the only case to close. FF keeps at least
0.149 ns, and the shift mode keeps 8.8 ns on ``clk`` and 0.444 ns on its
bounds. The partition needs about 101 ps and the top about 91 ps, or
108 ps flat with the scan ports. The block supports 862 to 875 MHz as it
stands.

In the partition, Vt and sizing alone are likely to be enough for the pick
loop (-21 ps from the ready bits, -99 ps from the credit count), the
fetch-buffer macro's setup (-98 ps) and read data (-101 ps), and the pick,
writeback and read-port families. The all-LVT bound leaves +42 to +147 ps on
these classes, and the cells of these paths are mostly RVT. Registering the
credit check (``credit_ok``) would also take the credit count's compare and
its fanout of 32 out of the pick loop. Vt is not enough for the fetch
response into the round-trip counter and the rest of the request
arbitration (-90 to -101 ps, 31 to 33 levels, with 25 of 33 cells already
LVT or SLVT). Even all SLVT misses there by 4 ps. This needs an RTL change
with fewer levels between the registered response and PCs and the request
select. A cycle added to the request would count against the fetch goal of
at most 9 cycles, which release 1.2 meets with none to spare.

At the top, the listed classes pass except the bank-mux select (-86 ps). Of
that path's 12 cells, 10 are RVT buffers and inverters that carry the select
across the strip. LVT would close it in the bound. Placing the select
registers and the AND-OR gates beside the fixed return registers would
remove the buffer tree, as would one select register for each slice in the
RTL. The store macros' outputs and the far return keep 177 ps, and the
partition pins at the top keep 164 ps or more. The barrier's fire and
arrival registers, the statistics counters and the reset of the staging
words fail by up to 91 ps. All LVT clears the reset paths and leaves the
barrier at -59 to -34 ps and the counters at -34 to -6 ps. Release 1.2
placed the top without timing, so these paths need a timing-driven placement
of the top as well as LVT. The barrier's fire flags into the error flags may
also need an RTL change, such as registering the error flags a cycle later.

The scan-port paths between the top's ports and the partitions fail by 80 to
108 ps in the functional mode, with views and flat. The partition's own scan
ports pass (+99 ps). At the top, LVT leaves them at -84 ps. In this mode,
the constraints keep the 600 ps shift budget on the scan ports, and these
ports carry no data there. This is a decision for the grade's constraints
rather than for the layout.

Not done
--------

- The sign-off command was not run on the grade. Every figure comes from
  the project's timing scripts, which for the partition are 10 ps behind
  sign-off at 1.176 ns.
- The Vt bound is an in-memory estimate on the routed parasitics. It was
  not legalized and has no hold, leakage or SLVT-share figure. The SLVT
  share is limited to 25%, and the all-SLVT case ignores that limit.
- The TT corner was not timed.
- A class is the worst path between the start and end sets named above.
  Other definitions of the same class could pick other paths.
