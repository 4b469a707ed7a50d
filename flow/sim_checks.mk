# ------------------------------------------------------------------
# sim_checks.mk  Scan, memory BIST and reset simulation of the netlists
# ------------------------------------------------------------------

BUILD_DIR         ?= build
SIM_SLICE_NETLIST ?= $(BUILD_DIR)/gre_slice/$(FINAL_gre_slice).v
SIM_TOP_NETLIST   ?= $(BUILD_DIR)/gre_top/$(FINAL_gre_top).v
SIM_DIR           ?= $(BUILD_DIR)/sim
SIM_THREADS       ?= 2
RESET_SIM_FLAGS   ?= --unknown-data

SIM_NETLISTS = --slice $(SIM_SLICE_NETLIST) --top $(SIM_TOP_NETLIST) --threads $(SIM_THREADS)
SIM_TARGETS := scan-sim mbist-sim reset-sim

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Each check prints its tables and ends on one PASS or FAIL line, with
# exit status 0 or 1
scan-sim:
	@python3 scripts/scan_shift_sim.py $(SIM_NETLISTS) --out $(SIM_DIR)/scan

mbist-sim:
	@python3 scripts/mbist_sim.py $(SIM_NETLISTS) --out $(SIM_DIR)/mbist

reset-sim:
	@python3 scripts/reset_sim.py $(SIM_NETLISTS) --out $(SIM_DIR)/reset $(RESET_SIM_FLAGS)

sim-checks:
	@failed=""; for target in $(SIM_TARGETS); do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL sim-checks:$$failed"; exit 1; fi; \
	echo "PASS sim-checks: $(SIM_TARGETS)"

# ------------------------------------------------------------------
# Damaged netlists
# ------------------------------------------------------------------

# Each check must fail on a damaged copy of a netlist
sim-checks-bad:
	@SIM_THREADS=$(SIM_THREADS) bash tests/cases/sim_checks_bad.sh $(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST) \
		$(SIM_DIR)/bad

.PHONY: $(SIM_TARGETS) sim-checks sim-checks-bad
