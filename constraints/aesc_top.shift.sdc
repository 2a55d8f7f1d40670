set clock_period 10000
set scan_enable 1
source constraints/aesc_top.sdc
