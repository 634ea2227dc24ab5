# Hand-off views of release 2.0

.PHONY: handoff-2.0

# The derivative top on release 1.4.1's routed partition, with the top's own
# constraints and the grade's partition constraints. The top was routed with
# release 1.4.1's partition LEF and the platform copy that holds the 256x32.
HANDOFF_2_0_SETTINGS = HANDOFF_NAME=handoff_2_0 \
	HANDOFF_TITLE="Hailar-SCHED release 2.0 hand-off, store banks of four 256x32 macros" \
	HANDOFF_AFTER="eco-lane-1.4.1 final-top-2.0" HANDOFF_MAKEFILES="mk/handoff.mk mk/handoff_2_0.mk" \
	HANDOFF_LANE_RESULTS=$(LANE_1_4_1_RESULTS) HANDOFF_TOP_RESULTS=$(TOP_2_0_RESULTS) \
	HANDOFF_SDC_TAG=_2_0 HANDOFF_LANE_SDC_TAG=_950 HANDOFF_STORE_MACRO=$(TOP_2_0_MACRO) \
	HANDOFF_PLATFORM=$(PLATFORM_2_0) HANDOFF_ROUTED_LANE_LEF=$(LANE_1_4_1_ABSTRACT)/sched_lane.lef

handoff-2.0:
	$(MAKE) --no-print-directory handoff $(HANDOFF_2_0_SETTINGS)
