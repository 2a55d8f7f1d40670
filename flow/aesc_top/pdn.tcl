# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5, M6 straps for the top's own cells in the south strip, the spine and the row channels.
# M7 straps every 10.8 um, so that the spine holds one, lift them and the lanes' M6 pins to the M8 and
# M9 mesh. They take about 5% of the M7 tracks that the long bundles use over the lanes.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# pdngen's default via arrays above M6 break the deck's cut spacing (V6 and V8): both get a pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# LANE GRID
# Each lane's M6 supply pins meet the M7 straps that cross it.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells aesc_lane -orient {R0 MY} -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}
