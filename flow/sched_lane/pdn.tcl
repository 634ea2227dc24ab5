# Partition power grid

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid up to M6. The M6 straps are the supply pins, and the
# top joins them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Strap the fetch-buffer macros on M5 every 1.8 um, a third of the core
# pitch, so that each M4 supply bar meets five straps of its rail. The
# core's two strap pairs alone left 1.1% of static drop at the macros.
define_pdn_grid -name fetch_buffer -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid fetch_buffer -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_connect -grid fetch_buffer -layers {M4 M5}
add_pdn_connect -grid fetch_buffer -layers {M5 M6}
