# a lane SDC with a pattern that matches no port; the flow checks must stop on it.
source constraints/grd_lane_func.sdc
set_false_path -from [get_ports smp_vald]
