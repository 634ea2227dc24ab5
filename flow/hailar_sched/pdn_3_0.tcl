# Top power grid of release 3.0

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and the mesh up to M9
# M8 and M9 carry the mesh that the bumps feed. M7 crosses the partitions'
# M6 strap pins, and M5 crosses the store macros' M4 pins. M8 and M9 have
# the sheet resistance of M7 in the kit and a 2 um width limit, so their
# straps are dense: at 2 um every 8 um the partitions, midway between two
# bump columns, saw 1.96% of static drop, and every 6 um 1.63%.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0

# vias between the layers
# V6 and V8 arrays get explicit cut pitches: pdngen's default places V6 cuts
# closer than the 45 nm that the deck asks, and V8 cuts that fail the GDS wires.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# store macros
define_pdn_grid -macro -cells fakeram_256x64 -name store -voltage_domains CORE \
  -halo {2.16 2.16 2.16 2.16}
# The store macros draw their current from M4 rails and get their own M5
# and M6 straps, at release 1.4's pitches. The first layout of release 3.0
# read its worst VDD drop over the store at 1.08% and its worst VSS drop over
# u_lane0 at 1.10%, against the top's 2%, so the M5 and M6 tracks over the
# store stay free for the west column's pins.
add_pdn_stripe -grid store -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid store -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid store -layers {M4 M5}
add_pdn_connect -grid store -layers {M5 M6}
add_pdn_connect -grid store -layers {M6 M7} -cut_pitch {0.078 0.078}

# partitions, joined at their M6 strap pins
define_pdn_grid -macro -cells sched_lane -name lanes -voltage_domains CORE \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}
