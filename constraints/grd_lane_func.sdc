set period 8.70
set scan_enable 0
source [file join [file dirname [info script]] grd_lane_common.sdc]
