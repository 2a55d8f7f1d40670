source constraints/aesc_top.sdc

# SCAN ENABLE
# scan_en changes only with the 10 ns shift clock, and shift-mode sign-off times it there. The flow leaves
# it free so that shift paths are timed and repaired, and gives it the shift period, since at 1 ns it
# cannot climb the spine to the far lanes in time.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
