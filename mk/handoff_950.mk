# Hand-off views of release 1.3, the 950 MHz grade

.PHONY: handoff-950

# Both levels of the grade, with its constraints, in folders and stamps of
# their own
HANDOFF_950_SETTINGS = HANDOFF_NAME=handoff_950 HANDOFF_TITLE="Hailar-SCHED release 1.3 hand-off, 950 MHz grade" \
	HANDOFF_AFTER="final-lane-950 final-top-950" HANDOFF_MAKEFILES="mk/handoff.mk mk/handoff_950.mk" \
	HANDOFF_LANE_RESULTS=$(LANE_950_RESULTS) HANDOFF_TOP_RESULTS=$(TOP_950_RESULTS) HANDOFF_SDC_TAG=_950

handoff-950:
	$(MAKE) --no-print-directory handoff $(HANDOFF_950_SETTINGS)
