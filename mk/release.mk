# Release of both levels

.PHONY: release release-summary

RELEASE_DIR := $(BUILD)/release
# the releases on offer; the withdrawn releases' hand-off targets stay
# outside this target
RELEASE_STEPS := signoff handoff-1.1.2 handoff-1.4.2 handoff-2.0.1 handoff-3.0.1
RELEASE_SIGNOFF = $(MAKE) --no-print-directory signoff SIGNOFF_RUN_FLAGS=--release
RELEASE_HANDOFF_1_1_2 = $(SIGNOFF_MAKE) handoff-1.1.2
RELEASE_HANDOFF_1_4_2 = $(SIGNOFF_MAKE) handoff-1.4.2
RELEASE_HANDOFF_2_0_1 = $(SIGNOFF_MAKE) handoff-2.0.1
RELEASE_HANDOFF_3_0_1 = $(SIGNOFF_MAKE) handoff-3.0.1

release release-summary: STEP_DIR = $(RELEASE_DIR)
release release-summary: STEP_TAG = release

# Write the summary from what the steps left. A missing verdict, result or
# view list is written as such, never left out.
define release_summary
	@{ echo "Hailar-SCHED release"; \
	  echo "commit    $$(git rev-parse HEAD)"; \
	  echo "started   $$(date -u -d @$$(cat $(STEP_DIR)/start) '+%Y-%m-%d %H:%M:%S UTC')"; \
	  echo "finished  $$(date -u '+%Y-%m-%d %H:%M:%S UTC')"; \
	  echo; \
	  echo "Sign-off with the release bars"; \
	  for level in $(SIGNOFF_LEVELS); do \
	    verdict=$$(tail -n 1 $(CHECKS_DIR)/signoff/$$level.verdict 2>/dev/null); \
	    printf '  %-30s %s\n' $$level "$${verdict:-no verdict}"; \
	  done; \
	  echo; \
	  echo "Steps of make signoff"; \
	  for step in $(SIGNOFF_BUILD_STEPS) $(SIGNOFF_RUN_STEPS) $(SIGNOFF_SCRIPT_STEPS); do \
	    result=$$(grep -x "$$step \(passed\|failed\)" $(CHECKS_DIR)/signoff/results 2>/dev/null | cut -d' ' -f2); \
	    printf '  %-30s %s\n' $$step "$${result:-not run}"; \
	  done; \
	  echo; \
	  for views in $(BUILD)/handoff_1_1_2 $(BUILD)/handoff_1_4_2 $(BUILD)/handoff_2_0_1 $(BUILD)/handoff_3_0_1; do \
	    echo "Hand-off views in $$views"; \
	    echo "  read-back: $$(tail -n 1 $$views/readback.rpt 2>/dev/null || echo 'no report')"; \
	    if [ -f $$views/MANIFEST ]; then grep -v '^#' $$views/MANIFEST | sed 's/^/  /'; else echo "  no MANIFEST"; fi; \
	    echo; \
	  done; \
	  for step in $(RELEASE_STEPS); do \
	    result=$$(grep -x "$$step \(passed\|failed\)" $(STEP_DIR)/results 2>/dev/null | cut -d' ' -f2); \
	    printf 'make %-25s %s\n' $$step "$${result:-not run}"; \
	  done; \
	} >$(STEP_DIR)/summary.txt
	@echo "release: summary in $(STEP_DIR)/summary.txt"
endef

# A release starts from a clean clone, so that every view is built from the
# committed sources and nothing is reused from an earlier build. The hand-off
# runs even when sign-off fails, because a release then goes on from the
# routed databases that there are.
release:
	@git diff --quiet HEAD && [ -z "$$(git status --porcelain)" ] || \
	  { echo "release: the work tree differs from commit $$(git rev-parse --short HEAD); release from a clean clone"; exit 1; }
	@[ -z "$$(ls -A $(BUILD)/ 2>/dev/null)" ] || { echo "release: $(BUILD)/ is not empty; release from a clean clone"; exit 1; }
	@mkdir -p $(STEP_DIR) && touch $(STEP_DIR)/results && date +%s > $(STEP_DIR)/start
	@echo "release: commit $$(git rev-parse --short HEAD), sign-off of releases 1.1.2, 1.4.2, 2.0.1 and 3.0.1 with the release bars, then the hand-off views of each, logs in $(STEP_DIR)"

	$(call run_step,signoff,$(RELEASE_SIGNOFF))
	$(call run_step,handoff-1.1.2,$(RELEASE_HANDOFF_1_1_2))
	$(call run_step,handoff-1.4.2,$(RELEASE_HANDOFF_1_4_2))
	$(call run_step,handoff-2.0.1,$(RELEASE_HANDOFF_2_0_1))
	$(call run_step,handoff-3.0.1,$(RELEASE_HANDOFF_3_0_1))

	$(release_summary)
	$(call summarize_steps,$(RELEASE_STEPS))

# the summary again, from the folders as they are
release-summary:
	@test -f $(STEP_DIR)/start || { echo "release: no release started in $(STEP_DIR)"; exit 1; }
	$(release_summary)
