# Hand-off views of release 1.2

.PHONY: handoff-1.2

# Both levels of release 1.2, in folders and stamps of their own
HANDOFF_1_2_SETTINGS = HANDOFF_NAME=handoff_1_2 HANDOFF_TITLE="Hailar-SCHED release 1.2 hand-off" \
	HANDOFF_AFTER="final-lane-1.2 final-top-1.2" HANDOFF_MAKEFILES="mk/handoff.mk mk/handoff_1_2.mk" \
	HANDOFF_LANE_RESULTS=$(LANE_1_2_RESULTS) HANDOFF_TOP_RESULTS=$(TOP_1_2_RESULTS)

handoff-1.2:
	$(MAKE) --no-print-directory handoff $(HANDOFF_1_2_SETTINGS)
