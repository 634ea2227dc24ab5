# Placed pin tables

.PHONY: pin-table-lane pin-table-top

# Each level's table goes to the hand-off folder when there is one, else to
# the level's build folder. PIN_TABLE_SOURCE names the stage that is read,
# 6_final or 3_place.
PIN_TABLE_DIR ?= $(wildcard $(BUILD)/handoff)
PIN_TABLE_SOURCE ?= 6_final
pin_table_file = $(if $(PIN_TABLE_DIR),$(PIN_TABLE_DIR)/$(1)_pins.tsv,$(BUILD)/flow/$(1)/pins.tsv)
LANE_PIN_TABLE ?= $(call pin_table_file,sched_lane)
TOP_PIN_TABLE ?= $(call pin_table_file,hailar_sched)
PIN_TABLE_AFTER := $(if $(filter 3_place,$(PIN_TABLE_SOURCE)),place,final)

pin-table-lane: $(PIN_TABLE_AFTER)-lane
	PIN_DB=$(LANE_RESULTS)/$(PIN_TABLE_SOURCE).odb PIN_TABLE=$(LANE_PIN_TABLE) \
	  taskset -c $(LANE_CPUS) $(PNR_TCL_CMD) flow/common/pin_table.tcl

pin-table-top: $(PIN_TABLE_AFTER)-top
	PIN_DB=$(TOP_RESULTS)/$(PIN_TABLE_SOURCE).odb PIN_TABLE=$(TOP_PIN_TABLE) \
	  taskset -c $(TOP_CPUS) $(PNR_TCL_CMD) flow/common/pin_table.tcl
