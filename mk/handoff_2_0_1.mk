# Hand-off views of release 2.0.1

.PHONY: handoff-2.0.1

# release 2.0's hand-off with the mended top
HANDOFF_2_0_1_SETTINGS = HANDOFF_NAME=handoff_2_0_1 \
	HANDOFF_TITLE="Hailar-SCHED release 2.0.1 hand-off, release 2.0 with the barrier and ring reset mends" \
	HANDOFF_AFTER="eco-lane-1.4.1 final-top-2.0.1" HANDOFF_MAKEFILES="mk/handoff.mk mk/handoff_2_0_1.mk" \
	HANDOFF_LANE_RESULTS=$(LANE_1_4_1_RESULTS) HANDOFF_TOP_RESULTS=$(TOP_2_0_1_RESULTS) \
	HANDOFF_SDC_TAG=_2_0 HANDOFF_LANE_SDC_TAG=_950 HANDOFF_STORE_MACRO=$(TOP_2_0_MACRO) \
	HANDOFF_PLATFORM=$(PLATFORM_2_0) HANDOFF_ROUTED_LANE_LEF=$(LANE_1_4_1_ABSTRACT)/sched_lane.lef

handoff-2.0.1:
	$(MAKE) --no-print-directory handoff $(HANDOFF_2_0_1_SETTINGS)
