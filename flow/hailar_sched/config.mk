# Hailar-SCHED top: layout settings

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
COMMON_FLOW_DIR := $(PROJECT_ROOT)/flow/common
LANE_ABSTRACT ?= $(PROJECT_ROOT)/build/flow/sched_lane/abstract

# design and platform copy
export DESIGN_NAME = hailar_sched
export DESIGN_NICKNAME = hailar_sched
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7
export ASAP7_USE_VT = RVT LVT

# synthesis: the project's netlist
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow/hailar_sched/synth/hailar_sched.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/hailar_sched_flow.sdc
export BLOCK_SDC = $(SDC_FILE)

# corners, with the store macros and the partitions
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64_slow.lib \
  $(LANE_ABSTRACT)/sched_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64_fast.lib \
  $(LANE_ABSTRACT)/sched_lane_fast.lib
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64_slow.lib $(LANE_ABSTRACT)/sched_lane_slow.lib
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(LANE_ABSTRACT)/sched_lane.lef
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/flow/sched_lane/results/asap7/sched_lane/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# floorplan: outline from the macro sizes, the store column, the partition
# stack and the pins by data flow
export TOP_STRIP_WIDTH = 24.0
export TOP_EAST_WIDTH = 6.48
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

# The macro step draws soft blockages of this halo around every macro even
# when all are placed. The platform's 10 um would close the channels and the
# east strip, so it is held to the row halo.
export MACRO_PLACE_HALO = 2.16 2.16

# pins between the straps, bump points and return registers after the grid
export POST_PDN_TCL = $(TOP_FLOW_DIR)/post_pdn.tcl

# scan: swap after the floorplan, stitch after a first placement
export SCAN_ENABLE_PORT = scan_en
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl

# power grid up to M9
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.55
export TNS_END_PERCENT = 100

# clock tree: reread the constraints once the tree is built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW_DIR)/post_cts.tcl

# Chains are stitched again along the tree's leaves before timing repair.
export SCAN_RESTITCH = 1

# Hold margin in ps, after the tree and after routing, as in the partition
export HOLD_SLACK_MARGIN = 8
export ROUTE_HOLD_MARGIN = 8

# repair with extracted parasitics once routed, then route the touched nets
export POST_DETAIL_ROUTE_TCL = $(COMMON_FLOW_DIR)/route_repair.tcl

# global route
# Skip the repair on global routes. It buffers about 7,000 nets that run into
# or over the partitions, for sharper edges that no limit asks for, and took
# the routing overflow from 10 to 137 gcell edges. Timing is met without it.
export SKIP_INCREMENTAL_REPAIR = 1
