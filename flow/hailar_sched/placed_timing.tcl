# Placed timing at the slow corner

# read the slow views
set platform $::env(PLATFORM_DIR)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT}_SS_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64_slow.lib
read_liberty $::env(LANE_ABSTRACT)/sched_lane_slow.lib
read_db $::env(TOP_DB)
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# summary
puts "placed_timing: [llength [get_cells *]] instances"
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose
report_wns
report_tns
report_worst_slack -min

# worst paths
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# store to the far partition's return register
report_checks -path_delay max -through [get_pins {u_store.u_bank0.u_ram_hi/rd_out*}] \
  -to [get_cells {u_return3.fetch_rsp_data*}] -fields {slew cap fanout} -digits 1
