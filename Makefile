# ------------------------------------------------------------------
# Makefile  Build, check and sign-off entry points
# ------------------------------------------------------------------

include flow/flow.mk
include flow/sim_checks.mk
include flow/own_checks.mk
include flow/handoff.mk
include flow/records.mk

SIGNOFF    ?= signoff
SIGNOFF_J  ?= 4
LEVELS     := gre_slice gre_top

# ------------------------------------------------------------------
# Functional sign-off items
# ------------------------------------------------------------------

# Each run gets its own folder, because a run empties its folder.
bench:
	@for level in $(LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml --only lock,design,bench \
			--out $(BUILD_DIR)/signoff/bench_$$level -j $(SIGNOFF_J) || exit 1; \
	done

coverage-%:
	$(SIGNOFF) run signoff/$*.toml --only coverage --out $(BUILD_DIR)/signoff/coverage_$* -j $(SIGNOFF_J)

coverage: coverage-gre_slice coverage-gre_top

mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants --out $(BUILD_DIR)/signoff/mutants_$* -j $(SIGNOFF_J)

mutants: mutants-gre_slice mutants-gre_top

halo-depth:
	bash tests/run_halo_depth.sh

# ------------------------------------------------------------------
# Early sign-off and the floorplan check
# ------------------------------------------------------------------

early: slice-early top-early

check: slice-check
	bash tests/cases/check_floorplan_bad.sh $(SLICE_DIR)/3_place.odb

# ------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------

# Both levels to GDS, the sign-off command on each, then the project's
# own checks. A failing item does not stop the next one; the target
# fails at the end if any of them failed.
signoff-gre_slice: slice-final slice-abstract
	$(SIGNOFF) run signoff/gre_slice.toml --out $(BUILD_DIR)/signoff/gre_slice -j $(SIGNOFF_J)

signoff-gre_top: top-final
	$(SIGNOFF) run signoff/gre_top.toml --out $(BUILD_DIR)/signoff/gre_top -j $(SIGNOFF_J)

signoff:
	@status=0; \
	$(MAKE) signoff-gre_slice || status=1; \
	$(MAKE) signoff-gre_top || status=1; \
	$(MAKE) -k own-checks sim-checks || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------

# Views of both levels from the final databases and their manifest,
# then each SDC read back in OpenSTA. No stage of the flow is rerun.
# Both read-backs run, and the target fails if either failed.
handoff: $(HANDOFF_DIR)/MANIFEST.txt
	@status=0; \
	$(MAKE) $(HANDOFF_DIR)/gre_slice/readback.txt || status=1; \
	$(MAKE) $(HANDOFF_DIR)/gre_top/readback.txt || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# The three groups share no build files and run side by side.
ci-functional: bench
	$(MAKE) mutants coverage

ci-slice: slice-place
	$(MAKE) check slice-early

ci-top: top-synth
	$(MAKE) top-early

ci:
	$(MAKE) -j 3 ci-functional ci-slice ci-top

clean:
	rm -rf $(BUILD_DIR)/gre_slice $(BUILD_DIR)/gre_top $(BUILD_DIR)/signoff* $(BUILD_DIR)/tb

.PHONY: handoff signoff signoff-gre_slice signoff-gre_top bench coverage mutants halo-depth early check ci ci-functional ci-slice ci-top clean
