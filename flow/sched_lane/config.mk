# Scheduler lane partition: layout settings

LANE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LANE_FLOW_DIR)/../..)
COMMON_FLOW_DIR := $(PROJECT_ROOT)/flow/common

# design and platform copy
export DESIGN_NAME = sched_lane
export DESIGN_NICKNAME = sched_lane
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7
export ASAP7_USE_VT = RVT LVT SLVT

# synthesis: the project's netlist
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow/sched_lane/synth/sched_lane.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/sched_lane_flow.sdc
export BLOCK_SDC = $(SDC_FILE)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64_fast.lib
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64_slow.lib
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export GDS_ALLOW_EMPTY = fake.*

# floorplan: outline from the netlist, macros, rows and pins
export LANE_UTILIZATION = 0.52
export LANE_ASPECT = 1.5
export LANE_CORE_MARGIN = 1.08
export LANE_WEST_STRIP = 16.2
export PRE_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# The macro step draws soft blockages of this halo around the placed macros
# too. The platform's 10 um would keep cells off a wide band east of the
# column, so it is held to the row halo.
export MACRO_PLACE_HALO = 1.08 1.08

export PRE_IO_PLACEMENT_TCL = $(LANE_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# scan: swap after the floorplan, stitch after global placement
export SCAN_ENABLE_PORT = scan_en
export SCAN_GROUPS = clk:0,1,2,3
export SCAN_MAX_LENGTH = 2000
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl

# power grid
export PDN_TCL = $(LANE_FLOW_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100

# clock tree: reread the constraints once the tree is built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW_DIR)/post_cts.tcl

# Chains are stitched again along the tree's leaves before timing repair.
export SCAN_RESTITCH = 1

# Hold margin in ps, after the tree and after routing. The flow's extracted
# hold slack lay up to 7.2 ps above the sign-off and flat timing's on every
# path class, boundary paths included (run record hold_by_class).
export HOLD_SLACK_MARGIN = 8
export ROUTE_HOLD_MARGIN = 8

# repair with extracted parasitics once routed, then route the touched nets
export POST_DETAIL_ROUTE_TCL = $(COMMON_FLOW_DIR)/route_repair.tcl
