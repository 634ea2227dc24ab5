# Scheduler lane partition, functional mode, 950 MHz grade
# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# core clock
create_clock -name clk -period 1052 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# hold scan off
# Scan enable is held low because this mode times normal operation only.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the fetch-buffer macros by 10% because their Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
# A hold check is an early check, so its derate grows it too.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]

# west edge: crossbar, barrier, launch, configuration and statistics
# The top's west capture registers need the outputs held 25 ps past this
# level's mean clock arrival.
set west_inputs [get_ports {fetch_rsp_* bar_release* launch_* cfg_enable stat_clear}]
set west_outputs [get_ports {fetch_req_* bar_arrive_* stat_issue stat_stall stat_fetch_* stat_error*}]
set_input_delay {*}$core_side -max 600 $west_inputs
set_input_delay {*}$core_side -min 0 $west_inputs
set_output_delay {*}$core_side -max 600 $west_outputs
set_output_delay {*}$core_side -min -30 $west_outputs

# west edge: synchronized reset
set_input_delay {*}$core_side -max 600 [get_ports rst_n]
set_input_delay {*}$core_side -min 0 [get_ports rst_n]

# east edge: lane link
# The top's port buffers and wires to the east edge, and its own budgets from
# a reference register 25 to 40 ps off this level's mean, take about 90 ps
# more than the top's east budgets (the specification's budget section).
set_output_delay {*}$core_side -max 570 [get_ports op_*]
set_output_delay {*}$core_side -min 0 [get_ports op_*]
set_input_delay {*}$core_side -max 630 [get_ports {credit wb_*}]
set_input_delay {*}$core_side -min -10 [get_ports {credit wb_*}]

# north edge: scan chains
# The chains keep the top's shift budget in this mode too, so that no port is
# left untimed. The top's wires between its north scan ports and the far
# partitions take another 230 to 250 ps of the cycle, which the partition's
# budgets leave them, and they bring each scan input 20 ps after the
# partition's mean clock arrival at the earliest.
set_input_delay {*}$core_side -max 830 [get_ports scan_in*]
set_input_delay {*}$core_side -min 20 [get_ports scan_in*]
set_output_delay {*}$core_side -max 830 [get_ports scan_out*]
set_output_delay {*}$core_side -min 0 [get_ports scan_out*]
