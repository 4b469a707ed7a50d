# ------------------------------------------------------------------
# records.mk  Timing summaries of signed-off runs
# ------------------------------------------------------------------

RUN_NAME_SLICE  ?=
RUN_NAME_TOP    ?=
RUN_NAME_FLAT   ?=
FLAT_TIMING_DIR ?= $(OWN_DIR)
RECORDS_DIR     ?= runs
TIMING_SUMMARY  := $(PYTHON) scripts/timing_summary.py

# Each summary is written even if another one fails; the target fails
# at the end if any did.
timing-summaries:
	@status=0; \
	$(TIMING_SUMMARY) --run $(BUILD_DIR)/signoff/gre_slice --level gre_slice --name "$(RUN_NAME_SLICE)" \
		--output $(RECORDS_DIR)/timing_gre_slice.rst || status=1; \
	$(TIMING_SUMMARY) --run $(BUILD_DIR)/signoff/gre_top --level gre_top --name "$(RUN_NAME_TOP)" \
		--output $(RECORDS_DIR)/timing_gre_top.rst || status=1; \
	$(TIMING_SUMMARY) --flat $(FLAT_TIMING_DIR) --name "$(RUN_NAME_FLAT)" \
		--output $(RECORDS_DIR)/timing_flat.rst || status=1; \
	exit $$status

timing-summaries-bad:
	bash tests/cases/timing_summary_bad.sh $(BUILD_DIR)/signoff/gre_slice $(FLAT_TIMING_DIR)

.PHONY: timing-summaries timing-summaries-bad
