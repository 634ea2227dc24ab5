# Hand-off views of release 1.1.2

.PHONY: handoff-1.1.2

# the mended top on release 1.1's routed partition, with the product's
# constraints at both levels; the top was routed with that partition's LEF
HANDOFF_1_1_2_SETTINGS = HANDOFF_NAME=handoff_1_1_2 \
	HANDOFF_TITLE="Hailar-SCHED release 1.1.2 hand-off, release 1.1.1 with the barrier and ring reset mends" \
	HANDOFF_AFTER="eco-lane final-top-1.1.2" HANDOFF_MAKEFILES="mk/handoff.mk mk/handoff_1_1_2.mk" \
	HANDOFF_LANE_RESULTS=$(LANE_ECO_RESULTS) HANDOFF_TOP_RESULTS=$(TOP_1_1_2_RESULTS) \
	HANDOFF_ROUTED_LANE_LEF=$(LANE_ECO_ABSTRACT)/sched_lane.lef

handoff-1.1.2:
	$(MAKE) --no-print-directory handoff $(HANDOFF_1_1_2_SETTINGS)
