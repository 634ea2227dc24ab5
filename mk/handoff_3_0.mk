# Hand-off views of release 3.0

.PHONY: handoff-3.0

# The derivative top in its lower outline on release 1.4.1's routed
# partition, with the grade's constraints at both levels. The top was routed
# with release 1.4.1's partition LEF.
HANDOFF_3_0_SETTINGS = HANDOFF_NAME=handoff_3_0 \
	HANDOFF_TITLE="Hailar-SCHED release 3.0 hand-off, a lower outline with the store in two columns" \
	HANDOFF_AFTER="eco-lane-1.4.1 final-top-3.0" HANDOFF_MAKEFILES="mk/handoff.mk mk/handoff_3_0.mk" \
	HANDOFF_LANE_RESULTS=$(LANE_1_4_1_RESULTS) HANDOFF_TOP_RESULTS=$(TOP_3_0_RESULTS) \
	HANDOFF_SDC_TAG=_950 HANDOFF_ROUTED_LANE_LEF=$(LANE_1_4_1_ABSTRACT)/sched_lane.lef

handoff-3.0:
	$(MAKE) --no-print-directory handoff $(HANDOFF_3_0_SETTINGS)
