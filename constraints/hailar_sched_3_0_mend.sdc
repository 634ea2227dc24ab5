# Hailar-SCHED top, constraints for the flat-timing mend of release 3.0
# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# core clock
create_clock -name clk -period 1052 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# leave scan free
# Layout times scan enable as a plain input at the functional clock, so that
# one database closes both modes and shift paths get hold repair.

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the store macros by 10% because their Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
# A hold check is an early check, so its derate grows it too.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
source $::env(VIEW_ARRIVAL_TCL)
set core_side [at_mean_arrival clk]
set ring_side [at_mean_arrival ring_clk]

# The top's own registers clocked later than the flat mean in release 2.0's
# layout (361.9 ps against 337.2 ps at SS), so the flat timing counts every budget
# from an earlier register than this constraint does. The -max input delays
# keep VIEW_SHIFT_FLOOR, the views' reference. The -min input delays take the
# earlier reference of the fast corner, since its flat timing read input
# hold at -14 ps where the layout had repaired it to +8 ps. The outputs keep
# 30 ps more, as in release 1.4, and the slow corner's shift besides, since
# the flat timing read scan_out[19] at +5 ps with 30 ps alone.
set floor [expr {[info exists ::env(VIEW_SHIFT_FLOOR)] ? $::env(VIEW_SHIFT_FLOOR) : ""}]
unset -nocomplain ::env(VIEW_SHIFT_FLOOR)
set slow_shift [view_input_shift $core_side slow]
set fast_shift [view_input_shift $core_side fast]
if {$floor ne ""} {
  set ::env(VIEW_SHIFT_FLOOR) $floor
  set core_input [expr {max(double($floor), $slow_shift)}]
} else {
  set core_input $slow_shift
}
set core_hold_input [expr {min(0.0, $fast_shift)}]
set flat_output_margin [expr {30 + max(0.0, -$slow_shift)}]

# west edge: kernel load and thread launch
set west_inputs [get_ports {axi_awvalid axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst
  axi_wvalid axi_wdata axi_wstrb axi_wlast axi_bready
  launch_valid launch_lane launch_thread launch_pc}]
set west_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid axi_bresp launch_ready}]
set_input_delay {*}$core_side -max [expr {600 + $core_input}] $west_inputs
set_input_delay {*}$core_side -min $core_hold_input $west_inputs
set_output_delay {*}$core_side -max [expr {600 + $flat_output_margin}] $west_outputs
set_output_delay {*}$core_side -min 0 $west_outputs

# east edge: lane links
set_output_delay {*}$core_side -max 470 [get_ports lane*_op_*]
set_output_delay {*}$core_side -min 0 [get_ports lane*_op_*]
set_input_delay {*}$core_side -max [expr {530 + $core_input}] [get_ports {lane*_credit lane*_wb_*}]
set_input_delay {*}$core_side -min $core_hold_input [get_ports {lane*_credit lane*_wb_*}]

# west edge: register ring
set_input_delay {*}$ring_side -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring_side -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_side -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_side -min 0 [get_ports ring_out_*]

# north edge: scan enable and chains
# Chains 0 to 19 shift on clk and chain 20 on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_side -max [expr {600 + $core_input}] [get_ports scan_en]
set_input_delay {*}$core_side -min $core_hold_input [get_ports scan_en]
set_input_delay {*}$core_side -max [expr {600 + $core_input}] [get_ports $core_scan_in]
set_input_delay {*}$core_side -min $core_hold_input [get_ports $core_scan_in]
set_output_delay {*}$core_side -max [expr {600 + $flat_output_margin}] [get_ports $core_scan_out]
set_output_delay {*}$core_side -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_side -max 600 [get_ports {scan_in[20]}]
set_input_delay {*}$ring_side -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$ring_side -max 600 [get_ports {scan_out[20]}]
set_output_delay {*}$ring_side -min 0 [get_ports {scan_out[20]}]

# Scan enable is steady while either clock shifts, and it reaches the ring
# node's flops only as a crossing from clk. Remove that crossing so that
# repair spends nothing on a path that never switches with ring_clk running.
set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]

# asynchronous resets
# Both resets are asserted asynchronously and released through their
# synchronizers, so each gets a bound of one clk period and no hold check.
set_max_delay 1052 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring to core crossing
# The request passes a two-flop synchronizer, bounded to one clk period.
set_max_delay 1052 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The request's write flag, index and data are held from a ring_clk period
# before the request rises until the acknowledge returns, so they have at
# least the synchronizer's two clk periods to settle through the register
# decode. Their bound is those two periods.
set ring_request_fields [get_cells {u_ring_node.request_write* u_ring_node.request_index* u_ring_node.request_data*}]
set_max_delay 2104 -ignore_clock_latency -from $ring_request_fields -to [get_clocks clk]

# core to ring crossing
# The acknowledge passes a two-flop synchronizer on ring_clk, bounded to one
# clk period.
set_max_delay 1052 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The response is held from the acknowledge until the request drops, two
# ring_clk periods at least, so it takes the same two-period bound.
set ring_response [get_cells {u_ring_port.response_error* u_ring_port.response_data*}]
set_max_delay 2104 -ignore_clock_latency -from $ring_response -to [get_clocks ring_clk]
