# ------------------------------------------------------------------
# handoff.mk  Hand-off views of both levels and their read-back
# ------------------------------------------------------------------

HANDOFF_DIR := $(BUILD_DIR)/handoff
MODES       := func scan_shift mbist
SIGNOFF_SDC := /opt/signoff/sdc.tcl
STA         ?= sta

# The manifest names the runs that made the final databases. Give them
# on the command line, for example SLICE_RUN=slice_final_4.
SLICE_RUN ?= unnamed
TOP_RUN   ?= unnamed

# ------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------

# The final databases are read as they stand and are no prerequisites,
# so that a hand-off never reruns the flow behind them. Their hashes go
# into the stamps all the same, and a missing one stops the stage.
# $(1) stamp, $(2) final files, $(3) hand-off files, $(4) settings
define handoff_stamp
$(1): $(3) FORCE
	@mkdir -p $$(dir $$@)
	@for file in $(2); do [ -f $$$$file ] || { echo "missing $$$$file, run make signoff first"; exit 1; }; done
	@new=$$$$(mktemp $$@.XXXXXX) && { sha256sum $(2) $(3); echo '$(4)'; } > $$$$new && \
		if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# ------------------------------------------------------------------
# Copies of the final views
# ------------------------------------------------------------------

# The kit has one set of extraction rules (rcx_patterns.rules), so the
# three corners share one SPEF. A file is written for each corner name
# so that the corners stay apart should a second rule set come.
# $(1) level, $(2) build folder, $(3) views of a hardened block
define handoff_copies
$(eval $(call handoff_stamp,$(HANDOFF_DIR)/$(1)/copy.stamp,\
	$(2)/$(FINAL_$(1)).gds $(2)/$(FINAL_$(1)).v $(2)/$(FINAL_$(1)).spef $(3),,))

$(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).v \
		$(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) &: $(HANDOFF_DIR)/$(1)/copy.stamp
	cp $(2)/$(FINAL_$(1)).gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/$(FINAL_$(1)).v $(HANDOFF_DIR)/$(1)/$(1).v
	for corner in $(CORNERS); do cp $(2)/$(FINAL_$(1)).spef $(HANDOFF_DIR)/$(1)/$(1)_$$$$corner.spef || exit 1; done
endef

$(eval $(call handoff_copies,gre_slice,$(SLICE_DIR),$(SLICE_VIEWS)))
$(eval $(call handoff_copies,gre_top,$(TOP_DIR),))

# The slice's LEF and Liberty are the ones the top was built and signed
# off on, so they are copied and not written again.
SLICE_HANDOFF_VIEWS := $(HANDOFF_DIR)/gre_slice/gre_slice.lef \
	$(foreach corner,$(CORNERS),$(HANDOFF_DIR)/gre_slice/gre_slice_$(corner).lib)

$(SLICE_HANDOFF_VIEWS) &: $(HANDOFF_DIR)/gre_slice/copy.stamp
	cp $(SLICE_VIEWS) $(HANDOFF_DIR)/gre_slice/

# ------------------------------------------------------------------
# Top LEF and Liberty
# ------------------------------------------------------------------

TOP_HANDOFF_VIEWS := $(HANDOFF_DIR)/gre_top/gre_top.lef \
	$(foreach corner,$(CORNERS),$(HANDOFF_DIR)/gre_top/gre_top_$(corner).lib)

$(eval $(call handoff_stamp,$(HANDOFF_DIR)/gre_top/views.stamp,\
	$(TOP_DIR)/$(TOP_FINAL).odb $(TOP_DIR)/$(TOP_FINAL).spef $(SLICE_VIEWS) $(SIGNOFF_SDC),\
	$(TOP_SDC) $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/common.tcl,))

# One corner a session, as for the slice's views.
$(TOP_HANDOFF_VIEWS) &: $(HANDOFF_DIR)/gre_top/views.stamp
	@for corner in $(CORNERS); do \
		$(call run_logged,handoff/logs,gre_top_views_$$corner,env $(TOP_ENV) HANDOFF_STEP=views CORNER=$$corner FINAL_STAGE=$(FINAL_gre_top) \
			HANDOFF_DIR=$(HANDOFF_DIR)/gre_top SDC_FILE=constraints/gre_top_func.sdc \
			$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit $(FLOW_DIR)/handoff.tcl) || exit 1; \
	done

# ------------------------------------------------------------------
# Stand-alone SDC
# ------------------------------------------------------------------

# The written file must source nothing and name no path of the machine.
# $(1) level, $(2) build folder, $(3) environment, $(4) views of a
# hardened block, $(5) mode
define handoff_sdc
$(eval $(call handoff_stamp,$(HANDOFF_DIR)/$(1)/sdc_$(5).stamp,\
	$(2)/$(FINAL_$(1)).odb $(2)/$(FINAL_$(1)).spef $(4) $(SIGNOFF_SDC),\
	constraints/$(1)_$(5).sdc constraints/$(1)_common.sdc $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/common.tcl,))

$(HANDOFF_DIR)/$(1)/$(1)_$(5).sdc: $(HANDOFF_DIR)/$(1)/sdc_$(5).stamp
	@$$(call run_logged,handoff/logs,$(1)_sdc_$(5),env $(3) HANDOFF_STEP=sdc MODE=$(5) FINAL_STAGE=$(FINAL_$(1)) \
		HANDOFF_DIR=$(HANDOFF_DIR)/$(1) SDC_FILE=constraints/$(1)_$(5).sdc \
		$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit $(FLOW_DIR)/handoff.tcl)
	@if grep -nE '(^|[[:space:];[])source[[:space:]]|/opt/' $$@; then \
		echo "$$@ does not stand alone"; rm $$@; exit 1; fi
endef

$(foreach mode,$(MODES),$(eval $(call handoff_sdc,gre_slice,$(SLICE_DIR),$(SLICE_ENV),,$(mode))))
$(foreach mode,$(MODES),$(eval $(call handoff_sdc,gre_top,$(TOP_DIR),$(TOP_ENV),$(SLICE_VIEWS),$(mode))))

# ------------------------------------------------------------------
# Read-back in OpenSTA
# ------------------------------------------------------------------

# Every mode is read at every corner, one session at a time. All nine
# sessions run, and the target fails at the end if any of them failed.
# A failed read-back drops its stamp, so that the next make runs it
# again instead of taking the failed report as done.
# $(1) level, $(2) kit macros, $(3) hardened blocks, $(4) their views
define handoff_readback
$(eval $(call handoff_stamp,$(HANDOFF_DIR)/$(1)/readback.stamp,,\
	$(HANDOFF_DIR)/$(1)/$(1).v \
	$(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
	$(foreach mode,$(MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc) \
	$(4) $(FLOW_DIR)/handoff_check.tcl,))

$(HANDOFF_DIR)/$(1)/readback.txt: $(HANDOFF_DIR)/$(1)/readback.stamp
	@status=0; rm -f $$@.new; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
		log=$(HANDOFF_DIR)/logs/$(1)_readback_$$$${mode}_$$$$corner.log; \
		env DESIGN=$(1) MODE=$$$$mode CORNER=$$$$corner MACROS="$(2)" BLOCKS="$(3)" \
			HANDOFF_DIR=$(HANDOFF_DIR) WORK_DIR=$(HANDOFF_DIR)/logs PLATFORM_DIR=$(PLATFORM_DIR) \
			$(STA) -no_splash -threads $(NUM_THREADS) -exit $(FLOW_DIR)/handoff_check.tcl > $$$$log 2>&1; \
		result=$$$$?; last=$$$$(tail -n 1 $$$$log); \
		case "$$$$last" in PASS*) [ $$$$result -eq 0 ] || last="FAIL $(1) $$$$mode $$$$corner: exit $$$$result";; \
			FAIL*) ;; *) last="FAIL $(1) $$$$mode $$$$corner: exit $$$$result, no verdict, see $$$$log";; esac; \
		echo "$$$$last" | tee -a $$@.new; \
		case "$$$$last" in PASS*) ;; *) status=1;; esac; \
	done; done; \
	mv $$@.new $$@; \
	if [ $$$$status -ne 0 ]; then rm -f $$<; exit 1; fi
endef

$(eval $(call handoff_readback,gre_slice,$(SLICE_MACROS),,$(SLICE_HANDOFF_VIEWS)))
$(eval $(call handoff_readback,gre_top,$(TOP_MACROS),gre_slice,$(SLICE_HANDOFF_VIEWS)))

# ------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------

SLICE_HANDOFF := $(SLICE_HANDOFF_VIEWS) $(HANDOFF_DIR)/gre_slice/gre_slice.gds $(HANDOFF_DIR)/gre_slice/gre_slice.v \
	$(foreach corner,$(CORNERS),$(HANDOFF_DIR)/gre_slice/gre_slice_$(corner).spef) \
	$(foreach mode,$(MODES),$(HANDOFF_DIR)/gre_slice/gre_slice_$(mode).sdc)
TOP_HANDOFF := $(TOP_HANDOFF_VIEWS) $(HANDOFF_DIR)/gre_top/gre_top.gds $(HANDOFF_DIR)/gre_top/gre_top.v \
	$(foreach corner,$(CORNERS),$(HANDOFF_DIR)/gre_top/gre_top_$(corner).spef) \
	$(foreach mode,$(MODES),$(HANDOFF_DIR)/gre_top/gre_top_$(mode).sdc)

$(eval $(call handoff_stamp,$(HANDOFF_DIR)/manifest.stamp,,$(SLICE_HANDOFF) $(TOP_HANDOFF),$(SLICE_RUN) $(TOP_RUN)))

# Each file's source, from its name: $(1) file, $(2) level, $(3) build folder
handoff_source = $(strip \
	$(if $(filter %.gds,$(1)),$(3)/$(FINAL_$(2)).gds,\
	$(if $(filter %.v,$(1)),$(3)/$(FINAL_$(2)).v,\
	$(if $(filter %.spef,$(1)),$(3)/$(FINAL_$(2)).spef,\
	$(if $(filter %.sdc,$(1)),$(3)/$(FINAL_$(2)).odb and constraints/$(notdir $(1)),\
	$(if $(filter gre_slice,$(2)),$(3)/$(notdir $(1)),$(3)/$(FINAL_$(2)).odb by $(FLOW_DIR)/handoff.tcl))))))

# $(1) level, $(2) build folder, $(3) run, $(4) files
manifest_lines = $(foreach file,$(4),\
	echo "$(patsubst $(HANDOFF_DIR)/%,%,$(file))  $$(stat -c %s $(file))  $$(sha256sum $(file) | cut -d ' ' -f 1)  $(3) $(call handoff_source,$(file),$(1),$(2))" >> $@.new;)

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_DIR)/manifest.stamp
	@set -e; \
	{ echo "# Hand-off of gre_slice and gre_top, written by flow/handoff.mk"; \
	  echo "# The corners' SPEF files are one extraction each, since the kit has one set of extraction rules."; \
	  echo "# file  bytes  sha256  run  source"; } > $@.new; \
	$(call manifest_lines,gre_slice,$(SLICE_DIR),$(SLICE_RUN),$(SLICE_HANDOFF)) \
	$(call manifest_lines,gre_top,$(TOP_DIR),$(TOP_RUN),$(TOP_HANDOFF)) \
	mv $@.new $@
	@cat $@
