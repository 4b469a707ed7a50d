# ------------------------------------------------------------------
# Makefile  Build, check and sign-off entry points
# ------------------------------------------------------------------

include flow/flow.mk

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
# Continuous integration
# ------------------------------------------------------------------

# The three groups share no build files and run side by side.
ci-functional: bench
	$(MAKE) mutants

ci-slice: slice-place
	$(MAKE) check slice-early

ci-top: top-synth
	$(MAKE) top-early

ci:
	$(MAKE) -j 3 ci-functional ci-slice ci-top

clean:
	rm -rf $(BUILD_DIR)/gre_slice $(BUILD_DIR)/gre_top $(BUILD_DIR)/signoff* $(BUILD_DIR)/tb

.PHONY: bench mutants halo-depth early check ci ci-functional ci-slice ci-top clean
