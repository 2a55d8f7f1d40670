set clock_period 1000
set scan_enable 0
source constraints/aesc_top.sdc
