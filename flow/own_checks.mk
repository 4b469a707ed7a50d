# ------------------------------------------------------------------
# own_checks.mk  The project's own checks of targets outside sign-off
# ------------------------------------------------------------------

OWN_DIR     ?= $(BUILD_DIR)/own
OWN_THREADS := 2
STA         ?= sta
PYTHON      ?= python3

# Each level's final database (the top's after its scripted ECO).
OWN_SLICE_DB := $(SLICE_DIR)/$(FINAL_gre_slice).odb
OWN_TOP_DB   := $(TOP_DIR)/$(FINAL_gre_top).odb
OWN_CORNERS  := SS FF

# Each level's final netlist and extraction. The kit has one set of
# extraction rules, so one file serves both corners.
OWN_TOP_SPEF   ?= $(TOP_DIR)/$(FINAL_gre_top).spef
OWN_SLICE_SPEF ?= $(SLICE_DIR)/$(FINAL_gre_slice).spef
OWN_SPEF        = TOP_SPEF=$(OWN_TOP_SPEF) SLICE_SPEF=$(OWN_SLICE_SPEF) \
	TOP_NETLIST=$(TOP_DIR)/$(FINAL_gre_top).v SLICE_NETLIST=$(SLICE_DIR)/$(FINAL_gre_slice).v

# Voltage files of the slice's ir check and of the top's run with split
# slice pins. The top's ir check hangs each slice's current on one node
# (a pending tool row), which puts 5.2 to 5.8% at the slices' terminals
# and spoils the flat sum, so the split run stands in for the top.
SLICE_IR  ?= $(BUILD_DIR)/signoff/gre_slice/ir
TOP_IR    ?= $(OWN_DIR)/ir_split
POWER_LIB ?= $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*))

# Power of each top instance and the slice's own power, from the full
# sign-off runs, for the top drop with split slice pins
TOP_POWER    ?= $(BUILD_DIR)/signoff/gre_top/power/instances.tsv
SLICE_REPORT ?= $(BUILD_DIR)/signoff/gre_slice/report.json
SPLIT_PIECES ?= 20

OWN_TARGETS := own-flat-timing own-skew own-utilization own-channels own-vt own-ir-split own-clock-drop

# The last line of each log is the verdict. A run that ends without a
# PASS or FAIL line, or whose exit status disagrees with it, fails.
# $(1) log name, $(2) command
own_run = mkdir -p $(OWN_DIR) && { $(2) > $(OWN_DIR)/$(1).log 2>&1; code=$$?; \
	last=$$(tail -n 1 $(OWN_DIR)/$(1).log); \
	case "$$code $$last" in \
		"0 PASS"*|"1 FAIL"*) echo "$$last"; test $$code -eq 0;; \
		*) echo "FAIL $(1): no verdict (exit $$code), see $(OWN_DIR)/$(1).log"; false;; \
	esac; }

# ------------------------------------------------------------------
# Flat timing and skew
# ------------------------------------------------------------------

own-flat-timing:
	@status=0; for corner in $(OWN_CORNERS); do \
		$(call own_run,flat_timing_$$corner,env CORNER=$$corner REPORT_DIR=$(OWN_DIR) $(OWN_SPEF) \
			$(STA) -no_splash -threads $(OWN_THREADS) -exit scripts/flat_timing.tcl) || status=1; \
	done; exit $$status

own-skew:
	@status=0; for corner in $(OWN_CORNERS); do \
		$(call own_run,clock_skew_$$corner,env CORNER=$$corner REPORT_DIR=$(OWN_DIR) $(OWN_SPEF) \
			$(STA) -no_splash -threads $(OWN_THREADS) -exit scripts/clock_skew.tcl) || status=1; \
	done; exit $$status

# ------------------------------------------------------------------
# Floorplan figures
# ------------------------------------------------------------------

own-utilization:
	@$(call own_run,utilization,env DATABASE=$(OWN_SLICE_DB) \
		$(OPENROAD) -no_init -threads $(OWN_THREADS) -exit scripts/utilization.tcl)

own-channels:
	@$(call own_run,channels,env DATABASE=$(OWN_TOP_DB) \
		$(OPENROAD) -no_init -threads $(OWN_THREADS) -exit scripts/channels.tcl)

own-vt:
	@$(call own_run,vt_mix,env TOP_DATABASE=$(OWN_TOP_DB) SLICE_DATABASE=$(OWN_SLICE_DB) \
		$(OPENROAD) -no_init -threads $(OWN_THREADS) -exit scripts/vt_mix.tcl)

# ------------------------------------------------------------------
# Clock-tree cell drop
# ------------------------------------------------------------------

own-clock-drop:
	@mkdir -p $(OWN_DIR)
	@for level in gre_slice gre_top; do \
		env DATABASE=$$(if [ $$level = gre_top ]; then echo $(OWN_TOP_DB); else echo $(OWN_SLICE_DB); fi) CLOCK_CELLS=$(OWN_DIR)/$$level.clock_cells \
			$(OPENROAD) -no_init -threads $(OWN_THREADS) -exit scripts/clock_cells.tcl \
			> $(OWN_DIR)/clock_cells_$$level.log 2>&1 || \
			{ tail -n 1 $(OWN_DIR)/clock_cells_$$level.log; \
			  echo "FAIL clock-tree cell drop: no clock-tree cell list of $$level"; exit 1; }; \
	done
	@$(call own_run,clock_cell_drop,$(PYTHON) scripts/clock_cell_drop.py \
		--slice-cells $(OWN_DIR)/gre_slice.clock_cells --top-cells $(OWN_DIR)/gre_top.clock_cells \
		--slice-ir $(SLICE_IR) --top-ir $(TOP_IR) --liberty "$(POWER_LIB)")

# ------------------------------------------------------------------
# Top drop with split slice pins
# ------------------------------------------------------------------

own-ir-split:
	@$(call own_run,ir_split,env DATABASE=$(OWN_TOP_DB) SLICE_DB=$(OWN_SLICE_DB) SLICE_LEF=$(SLICE_DIR)/gre_slice.lef \
		POWER=$(TOP_POWER) SLICE_REPORT=$(SLICE_REPORT) SOURCES=signoff/gre_top.sources.toml \
		LIMITS=signoff/gre_top.limits.toml PIECES=$(SPLIT_PIECES) WORK_DIR=$(OWN_DIR)/ir_split PYTHON=$(PYTHON) \
		$(OPENROAD) -no_init -threads $(OWN_THREADS) -exit scripts/ir_split.tcl)

# ------------------------------------------------------------------
# All, and the damaged inputs
# ------------------------------------------------------------------

own-checks:
	@status=0; for target in $(OWN_TARGETS); do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

own-checks-bad:
	OWN_DIR=$(OWN_DIR) bash tests/cases/own_checks_bad.sh $(SLICE_DIR)/3_place.odb $(TOP_DIR)/3_place.odb

.PHONY: $(OWN_TARGETS) own-checks own-checks-bad
