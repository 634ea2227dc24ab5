# Hand-off views of release 1.4.2

.PHONY: handoff-1.4.2

# the mended top on release 1.4.1's routed partition, with the grade's
# constraints at both levels; the top was routed with that partition's LEF
HANDOFF_1_4_2_SETTINGS = HANDOFF_NAME=handoff_1_4_2 \
	HANDOFF_TITLE="Hailar-SCHED release 1.4.2 hand-off, release 1.4.1 with the barrier and ring reset mends" \
	HANDOFF_AFTER="eco-lane-1.4.1 final-top-1.4.2" HANDOFF_MAKEFILES="mk/handoff.mk mk/handoff_1_4_2.mk" \
	HANDOFF_LANE_RESULTS=$(LANE_1_4_1_RESULTS) HANDOFF_TOP_RESULTS=$(TOP_1_4_2_RESULTS) \
	HANDOFF_SDC_TAG=_950 HANDOFF_ROUTED_LANE_LEF=$(LANE_1_4_1_ABSTRACT)/sched_lane.lef

handoff-1.4.2:
	$(MAKE) --no-print-directory handoff $(HANDOFF_1_4_2_SETTINGS)
