set clk_period 8.70
set pclk_period 20.0
set scan_enable 0
source [file join [file dirname [info script]] grd_top_common.sdc]
