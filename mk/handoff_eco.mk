# Hand-off views of release 1.1

.PHONY: handoff-eco

# The ECO partition in the released top, whose layout is unchanged but for
# the merged partition GDS. The ECO keeps the partition's pins and outline, so
# its LEF is still compared with the one that the top was placed and routed with.
HANDOFF_ECO_SETTINGS = HANDOFF_NAME=handoff_eco HANDOFF_TITLE="Hailar-SCHED release 1.1 hand-off" \
	HANDOFF_AFTER="eco-lane final-top-eco" HANDOFF_MAKEFILES="mk/handoff.mk mk/handoff_eco.mk" \
	HANDOFF_LANE_RESULTS=$(LANE_ECO_RESULTS) HANDOFF_TOP_GDS=$(TOP_ECO_GDS)

handoff-eco:
	$(MAKE) --no-print-directory handoff $(HANDOFF_ECO_SETTINGS)
