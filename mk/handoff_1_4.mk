# Hand-off views of releases 1.4 and 1.4.1

.PHONY: handoff-1.4 handoff-1.4.1

# both levels of release 1.4, with the grade's constraints
HANDOFF_1_4_SETTINGS = HANDOFF_NAME=handoff_1_4 HANDOFF_TITLE="Hailar-SCHED release 1.4 hand-off, 950 MHz grade with spare cells" \
	HANDOFF_AFTER="final-lane-1.4 final-top-1.4" HANDOFF_MAKEFILES="mk/handoff.mk mk/handoff_1_4.mk" \
	HANDOFF_LANE_RESULTS=$(LANE_1_4_RESULTS) HANDOFF_TOP_RESULTS=$(TOP_1_4_RESULTS) HANDOFF_SDC_TAG=_950

handoff-1.4:
	$(MAKE) --no-print-directory handoff $(HANDOFF_1_4_SETTINGS)

# The ECO partition in release 1.4's top, whose layout is unchanged but for
# the merged partition GDS
HANDOFF_1_4_1_SETTINGS = HANDOFF_NAME=handoff_1_4_1 HANDOFF_TITLE="Hailar-SCHED release 1.4.1 hand-off, metal-only ECO" \
	HANDOFF_AFTER="eco-lane-1.4.1 final-top-1.4.1" HANDOFF_MAKEFILES="mk/handoff.mk mk/handoff_1_4.mk" \
	HANDOFF_LANE_RESULTS=$(LANE_1_4_1_RESULTS) HANDOFF_TOP_RESULTS=$(TOP_1_4_RESULTS) HANDOFF_TOP_GDS=$(TOP_1_4_1_GDS) \
	HANDOFF_SDC_TAG=_950

handoff-1.4.1:
	$(MAKE) --no-print-directory handoff $(HANDOFF_1_4_1_SETTINGS)
