# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps. The lane's supply pins are the M6 straps, where the top's
# via stacks from M8 land.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
# The regular strap west of the channel memory falls in the halo of the third bank macro, which left the rails
# between them fed from the east only, 4.3 um long: that pocket read 0.58% of drop (0.5% allowed). One more
# pair stands in the gap.
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 99.42 -number_of_straps 1
# The rows in the 4 um gaps between the bank macros (x = 75.5 to 79.4 um and 87.5 to 91.5 um, above and below
# the core) had one strap pair at their west end only. A leaf clock buffer at the east end of the first gap,
# fed over 1.6 um of rail, set the lane's drop at 0.498% (run lanebr-2), 1.0 mV above the rest of the lane.
# One more pair stands at the east end of each gap.
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 77.82 -number_of_straps 1
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 89.92 -number_of_straps 1
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# MACRO GRID
# The register files have horizontal M4 supply pins: M5 straps cross them about every micron.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 0.96 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
