# kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_LEF = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
# the lane flow reads copies of the SRAMs' LEFs in which each input's gate area is net of the SRAM's own wire
# from the pin to its gate (flow/sram_lef_antenna.py), since check_antennas counts no partial metal area
SRAM_FLOW_LEF = $(foreach m,$(SRAMS),build/sram_lef/$(m).lef)
SRAM_LIB_slow = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SRAM_LIB_typ = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
SRAM_LIB_fast = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
RC_TCL = $(PLATFORM_DIR)/setRC.tcl
# the top's wire estimates, fitted to the extraction of its routed layout by `make top-rc-fit`
grd_top_RC_TCL = flow/rc_grd_top.tcl

# levels
grd_lane_SDC_func = constraints/grd_lane_func.sdc
grd_lane_SDC_scan_shift = constraints/grd_lane_scan_shift.sdc
grd_top_SDC_func = constraints/grd_top_func.sdc
grd_top_SDC_scan_shift = constraints/grd_top_scan_shift.sdc
grd_lane_SDC_FILES = $(grd_lane_SDC_func) $(grd_lane_SDC_scan_shift) constraints/grd_lane_common.sdc
grd_top_SDC_FILES = $(grd_top_SDC_func) $(grd_top_SDC_scan_shift) constraints/grd_top_common.sdc constraints/grd_top_budgets.sdc
LANE_VIEWS = build/grd_lane/views
grd_top_MACRO_LEF = $(LANE_VIEWS)/grd_lane.lef
grd_top_MACRO_LIB_slow = $(LANE_VIEWS)/grd_lane_slow.lib
grd_top_MACRO_LIB_typ = $(LANE_VIEWS)/grd_lane_typ.lib
grd_top_MACRO_LIB_fast = $(LANE_VIEWS)/grd_lane_fast.lib
# the lane's mean register clock arrival from its clock pin, written with its views, for the top's pin budgets
LANE_CLOCK_MEAN_slow = $(LANE_VIEWS)/grd_lane_slow.clock_mean
LANE_CLOCK_MEAN_fast = $(LANE_VIEWS)/grd_lane_fast.clock_mean
BUDGET_ENV_grd_top = LANE_CLOCK_MEAN_slow=$(LANE_CLOCK_MEAN_slow) LANE_CLOCK_MEAN_fast=$(LANE_CLOCK_MEAN_fast)

# synthesis
SYNTH_LIB = $(CELL_LIB_slow)
CLOCK_PERIOD_PS = 8700
# the flow's area script maps for delay, and gives faster logic on this kit than its speed script
ABC_SCRIPT = $(FLOW_HOME)/scripts/abc_area.script
ADDER_MAP = $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
LATCH_MAP = $(PLATFORM_DIR)/cells_latch.v
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*
grd_lane_BLACKBOXES =
grd_top_BLACKBOXES = grd_lane

# floorplan
SCAN_FLOPS = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
grd_lane_UTILIZATION = 0.52
grd_lane_SRAM_HALO = 40
grd_lane_SRAM_GAP = 40
grd_lane_PIN_LAYER = Metal3
grd_top_UTILIZATION = 0.56
grd_top_STRIP_HEIGHT = 100
grd_top_CHANNEL = 20
grd_top_LANE_HALO = 5
# signals at the spine's busiest cut. The structural cut is the sample broadcast, the drain chain, the
# configuration and control, about 325 signals; the rest are local nets of units whose cells sit on both
# sides, foremost the output buffer's read selects (212 of 423 at top-place-6). With the output buffer
# fenced in the strip, a spine for 325 signals (230.9 um) overflowed (top-outline-2), one for 360 (255.8 um)
# did not converge (top-outline-4), and one for 400 (284.2 um) routed without overflow (top-outline-3).
# The track use counts against every vertical track (Metal2, Metal4, TopMetal1: 4.60 a um). Global routing keeps
# 35% of Metal2 and 85% of Metal4 and TopMetal1 (the layer adjustments below: 2.87 a um), and the signals through
# the cut may take 60% of those, leaving the rest to the spine's own cells: 0.6 x 2.87 / 4.60 = 0.375 (with
# Metal4 since at 90%, the spine keeps that width and gains 0.1 tracks a um). At 0.70 of all tracks the cut
# needed every track that the router kept, and global routing did not end (top-grt-1).
grd_top_SPINE_SIGNALS = 400
grd_top_SPINE_TRACK_USE = 0.375
grd_top_NORTH_PIN_PITCH = 2.4
# registers held in the north strip: the output buffer and the grid output register
grd_top_STRIP_FENCE = ^(u_drain_arb[.]|grd_data|grd_tile|grd_valid)
grd_top_PIN_LAYER_NORTH = Metal2
grd_top_PIN_LAYER_WEST = Metal3

OUTLINE_ARGS_grd_lane = --utilization $(grd_lane_UTILIZATION) --sram-halo $(grd_lane_SRAM_HALO) \
	--sram-gap $(grd_lane_SRAM_GAP) --margin-x 4.8 --margin-y 3.78 --tie-fanout $(grd_lane_TIE_FANOUT)
# Floorplans of the top (doc/plan.rst, Towards the die area goal), chosen with grd_top_FLOORPLAN. spine is the
# release's: no north strip, the spine runs the die's height and holds every top cell, a plain band over the
# north lanes carries the west pins' wires, and the channel and the south margin are one row each. Its spine of
# 270.72 um is the narrowest that routed without overflow with the rings round the lanes closed (257.28 and
# 264.0 um overflowed, top-outline-13 and -16), and the die is then 9.27 mm2 (top-outline-17). strip is
# release 3.1's: a north strip of 102.06 um holds the output buffer and the north end's units, and the spine
# is sized for its cut. grd_top_SPINE_WIDTH sets the spine's width in place of its cut, and
# grd_top_STATION_FENCE=1 keeps each pair station and its FIFOs beside their lanes' pins.
grd_top_FLOORPLAN ?= spine
grd_top_MARGIN_SOUTH = 11.34
grd_top_BAND_HEIGHT = 0
grd_top_SPINE_WIDTH = 0
grd_top_STATION_FENCE = 0
# fenced cells form a group of the fence's region, which placement holds them to; left empty, they only join
# the region, which global placement does not read (release-2 kept 970 of 2,952 strip cells in the strip)
grd_top_FENCE_TYPE =
ifeq ($(grd_top_FLOORPLAN),spine)
grd_top_STRIP_HEIGHT = 0
# the band and the core margin above it hold the 98 west pins, one 0.42 um track each on two layers in turn
grd_top_BAND_HEIGHT = 30.24
grd_top_CHANNEL = 3.78
grd_top_MARGIN_SOUTH = 3.78
grd_top_SPINE_WIDTH = 270.72
grd_top_NORTH_PIN_PITCH = 0.96
grd_top_PIN_LAYER_WEST = Metal3 Metal5
grd_top_STRIP_FENCE =
grd_top_STATION_FENCE = 1
endif

OUTLINE_ARGS_grd_top = --utilization $(grd_top_UTILIZATION) --strip-height $(grd_top_STRIP_HEIGHT) \
	--channel $(grd_top_CHANNEL) --spine-signals $(grd_top_SPINE_SIGNALS) \
	--track-use $(grd_top_SPINE_TRACK_USE) --strap-pitch $(grd_top_STRAP_PITCH) --margin-x 10.08 --margin-y 11.34 --margin-south $(grd_top_MARGIN_SOUTH) \
	--tie-fanout $(grd_top_TIE_FANOUT) \
	$(if $(filter-out 0,$(grd_top_BAND_HEIGHT)),--band-height $(grd_top_BAND_HEIGHT)) \
	$(if $(filter-out 0,$(grd_top_SPINE_WIDTH)),--spine-width $(grd_top_SPINE_WIDTH))
FLOORPLAN_ENV_grd_lane = SRAM_HALO=$(grd_lane_SRAM_HALO) PIN_LAYER=$(grd_lane_PIN_LAYER) \
	UTILIZATION=$(grd_lane_UTILIZATION)
FLOORPLAN_ENV_grd_top = LANE_HALO=$(grd_top_LANE_HALO) NORTH_PIN_PITCH=$(grd_top_NORTH_PIN_PITCH) STRIP_FENCE='$(grd_top_STRIP_FENCE)' \
	PIN_LAYER_NORTH=$(grd_top_PIN_LAYER_NORTH) PIN_LAYER_WEST="$(grd_top_PIN_LAYER_WEST)" \
	UTILIZATION=$(grd_top_UTILIZATION) $(if $(filter 1,$(grd_top_STATION_FENCE)),STATION_FENCE=1) \
	$(if $(grd_top_FENCE_TYPE),FENCE_TYPE=$(grd_top_FENCE_TYPE))

# power grid
grd_lane_STRAP_PITCH = 75.6
grd_top_STRAP_PITCH = 75.6

# placement
PLACE_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbp_1 sg13g2_dfrbpq_1 \
	sg13g2_dfrbpq_2 sg13g2_sdfbbp_1
grd_lane_ROUTING_LAYERS = Metal2 Metal5
grd_top_ROUTING_LAYERS = Metal2 TopMetal1
grd_lane_PLACE_DENSITY = 0.60
# the strip-less spine holds every top cell. At 0.80 its north end overflowed under the north pins
# (top-outline-10); at 0.65 the placer spreads the north half further south.
grd_top_PLACE_DENSITY = $(if $(filter spine,$(grd_top_FLOORPLAN)),0.65,0.62)
# tie cells shared by nearby pins, up to the kit's fanout limit, at both levels: one a pin took 3,513 cells
# (25,496 um2) in the lane (release-3.1)
grd_lane_TIE_FANOUT = 8
grd_lane_TIE_DISTANCE = 30
grd_top_TIE_FANOUT = 8
grd_top_TIE_DISTANCE = 30

# scan chains: nearest neighbour, a step into another clock gate's branch counted that much longer (um)
grd_lane_SCAN_BRANCH_STEP = 200
grd_top_SCAN_BRANCH_STEP = 50
grd_lane_ASYNC_PORTS =
grd_top_ASYNC_PORTS = rst_n presetn
SCAN_INPUTS_grd_top = build/grd_lane/scan_chains.json

# clock tree and repair after it
CTS_ROOT_BUFFER = sg13g2_buf_16
CTS_CLUSTER_SIZE = 8
# slew at a register's clock pin, slow corner, above which the pin gets a buffer of its own; sign-off allows
# 0.150 ns at the typical corner, which the slow corner reads about 1.5 times higher
grd_lane_CLOCK_SINK_SLEW = 0.200
# the top's sinks lie further from their buffers: one read 0.220 ns at slow after routing (top-final-2)
grd_top_CLOCK_SINK_SLEW = 0.150
# clock arrival of a port's registers from the mean at slow (midway between early and late, as sign-off
# measures it against 0.5 ns), beyond which one takes another clock net of its clock gate within
# PORT_LEAF_DISTANCE um, at the tree stage and again in the ECO (flow/port_skew.tcl)
grd_lane_PORT_SKEW_LIMIT = none
grd_top_PORT_SKEW_LIMIT = 0.40
PORT_LEAF_DISTANCE = 150
# longest clock wire after the tree is legalized (um); the lane's tree stays within its own floorplan
grd_lane_CLOCK_WIRE_LENGTH = none
grd_top_CLOCK_WIRE_LENGTH = 300
grd_lane_CTS_CLUSTER_DIAMETER = 60
grd_lane_CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8
grd_lane_CTS_BUFFER_DISTANCE = 100
# the top's gated branches spread over the strip and the spine, so its tree takes wider clusters and
# buffers further apart (top-cts-1)
grd_top_CTS_CLUSTER_DIAMETER = 150
grd_top_CTS_BUFFERS = sg13g2_buf_8
grd_top_CTS_BUFFER_DISTANCE = 400
SETUP_MARGIN = 0.05
# the lane's hold margin covers the 0.11 ns by which extraction moved its gated branches against the
# ungated tree (lane-final-2)
grd_lane_HOLD_MARGIN = 0.15
# the top's hold margin: at 0.1 ns, top-final-2 missed hold by 0.035 ns at fast after extraction, between
# the north station's merge branch and a drain buffer entry's gated branch; 0.2 ns took 3,838 hold cells at
# the tree, against 942 at 0.1 ns
grd_top_HOLD_MARGIN = 0.15
SRAM_HOLD_MARGIN = 0.25
SRAM_HOLD_CELL = sg13g2_dlygate4sd3_1

# routing
grd_lane_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
# Metal4 keeps 90% of its tracks at the top: at 85% one gcell of the spine, beside the north station, stayed
# one track over through 50 rounds of overflow removal (top-grt-2)
# the clock tree's non-default rules: kept in the lane, taken off before global routing at the top
grd_lane_CLOCK_NDR = keep
grd_top_CLOCK_NDR = none
# Metal3 keeps 60% of its tracks at the top: at 50% the north strip above u_lane0's corner at the spine was one
# horizontal track short (capacity 21, demand 22), and a gated clock branch of the drain arbiter detoured into
# the lane's blocked gcells, 4 overflow after 50 rounds (release-2)
grd_top_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.4 Metal4 0.10 Metal5 0.15 TopMetal1 0.15
# margin of the antenna repair at global route, in percent of the ratio. At 30% the top's detailed routes
# left 69 nets over the ratio for the route stage's own rounds, and 3 after the third (grd_top-signoff-3).
grd_lane_ANTENNA_MARGIN = 30
# blocks whose pins get an antenna diode before global routing (flow/global_route.tcl): a diode beside each input
# and beside each gate that an output drives. The metal inside a block is not in the level's database, so
# check_antennas does not count it (an SRAM's own wire takes up to 41% of the ratio); `make check-antenna-gds`
# measures the merged GDS.
grd_lane_PIN_DIODE_MASTERS = $(SRAMS)
grd_top_PIN_DIODE_MASTERS = grd_lane
grd_top_ANTENNA_MARGIN = 60
ROUTE_END_ITERATION = 64
# margin of the antenna repair after detailed routing, in percent of the ratio (flow/common.tcl,
# repair_antennas_to_margin): the merged GDS reads a net's ratio a little above the database's
ROUTE_ANTENNA_MARGIN = 10
# margin of the slew and capacitance repair at global route, in percent of Liberty's limits. At 20% the
# routed top still had 3 pins over their slew limit behind an antenna diode and 7 drivers over 300 fF on
# extracted parasitics (grd_top-signoff-1); the lane met every limit at 20%.
grd_lane_REPAIR_MARGIN = 20
grd_top_REPAIR_MARGIN = 40
# fanout limit set for that repair: the top only, the lane meets the kit's 8 without it
grd_lane_REPAIR_FANOUT = none
grd_top_REPAIR_FANOUT = 8
# whether repair on global-route parasitics may buffer clock nets: the top's are held (top-outline-8)
grd_lane_REPAIR_CLOCK_NETS = 1
grd_top_REPAIR_CLOCK_NETS = 0
ROUTE_THREADS = 8
# thread counts of each level's stages: the databases in runs/ were made at these counts
grd_lane_THREADS = 6
grd_lane_ROUTE_THREADS = 6
grd_top_THREADS = 8
grd_top_ROUTE_THREADS = 8

# ECO on the routed database (flow/eco.tcl)
# slew and capacitance margin on extracted parasitics, in percent of Liberty's limits: sign-off's extraction
# read request_strb[0]_reg/Q at 373.7 fF where the flow's read 330 fF, 13% less (grd_top-signoff-3)
ECO_REPAIR_MARGIN = 20
# hold margin: flat timing read the top's worst hold path 0.027 ns below the flow's own view (flat-2)
ECO_HOLD_MARGIN = 0.05
ECO_THREADS = 4
# buffers that bring an early clock net to a late port register in the top's ECO (flow/port_chain.tcl), and
# the delay counted for each at slow (ns)
PORT_CHAIN_BUFFER = sg13g2_buf_8
PORT_CHAIN_STAGE = 0.12
ECO_FILES_grd_top = flow/port_chain.tcl
# antennas of the rerouted nets repaired on their global routes too, and a buffer that splits a net whose
# antenna the diodes do not mend; the lane's ECO keeps to the diode rounds
grd_lane_ECO_ANTENNA_BUFFER = none
grd_top_ECO_ANTENNA_BUFFER = sg13g2_buf_2
# the inputs' hold in the top's ECO counts from a mean clock arrival this much earlier (ns), as flat timing
# reads it with the lanes' registers
grd_lane_PORT_HOLD_OFFSET = none
grd_top_PORT_HOLD_OFFSET = 0.15
# port registers further than this from the mean clock arrival at slow (ns, midway between early and late, as
# sign-off measures it against its 0.5 ns) take their clock from a clock net nearer the mean in the ECO
grd_lane_ECO_PORT_SKEW_LIMIT = none
grd_top_ECO_PORT_SKEW_LIMIT = 0.40

# final layout and hand-off
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
POWER_ACTIVITY = 0.1
FINAL_INPUTS_grd_top = build/grd_lane/reports/6_final_power_summary.txt
KLAYOUT_TECH = $(PLATFORM_DIR)/sg13g2.lyt
KLAYOUT_PROPERTIES = $(PLATFORM_DIR)/sg13g2.lyp
CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
GDS_grd_lane = $(CELL_GDS) $(SRAM_GDS)
GDS_grd_top = $(CELL_GDS)
BLOCK_GDS_grd_lane =
BLOCK_GDS_grd_top = build/grd_lane/6_final.gds
# the SRAMs' layouts hold empty placeholder cells
EMPTY_CELLS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
PICTURE_PIXELS = 800
