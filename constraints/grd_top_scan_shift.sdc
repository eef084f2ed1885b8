set clk_period 40.0
set pclk_period 40.0
set scan_enable 1
source [file join [file dirname [info script]] grd_top_common.sdc]
