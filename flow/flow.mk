# ------------------------------------------------------------------
# flow.mk  Synthesis, floorplan, grid and placement of both levels
# ------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# Placement and repair depend on the thread count, so it is fixed for
# every stage to keep runs repeatable.
override NUM_THREADS := 4
BUILD_DIR    ?= build
YOSYS        ?= yosys
OPENROAD     ?= openroad
FLOW_DIR     := flow

RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
# The slice's stamp holds only the files of its own hierarchy, so that a
# change at the top leaves the slice's database alone.
SLICE_RTL    ?= $(addprefix rtl/,$(addsuffix .sv,gre_slice gre_fold gre_transpose gre_unfold \
	gre_slice_mbist gre_bank_ram gre_clock_gate))
TOP_RTL      ?= $(RTL_FILES)

SLICE_DIR    := $(BUILD_DIR)/gre_slice
TOP_DIR      := $(BUILD_DIR)/gre_top

SLICE_MACROS := fakeregfile_128x64
TOP_MACROS   := fakeram7_256x256
CORNERS      := SS TT FF

export PLATFORM_DIR NUM_THREADS

# Yosys runs ABC in TMPDIR.
export TMPDIR = /tmp

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stage depends on a stamp that holds the hashes of its inputs and
# settings. The stamp is rewritten only when they change, so a fresh
# checkout against an old build folder rebuilds nothing, while an
# edited input rebuilds its stage and all after it.
# $(1) stamp, $(2) input files, $(3) settings
define stamp_rule
$(1): $(2) FORCE
	@mkdir -p $$(dir $$@)
	@new=$$$$(mktemp $$@.XXXXXX) && { sha256sum $(2); echo '$(3)'; } > $$$$new && \
		if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

FORCE:
.PHONY: FORCE

# $(1) level, $(2) log name, then the command
run_logged = mkdir -p $(BUILD_DIR)/$(1) && \
	{ /usr/bin/time -f 'elapsed %e s, peak %M kB' $(3) > $(BUILD_DIR)/$(1)/$(2).log 2>&1 || \
	  { tail -n 30 $(BUILD_DIR)/$(1)/$(2).log; exit 1; }; } && \
	tail -n 1 $(BUILD_DIR)/$(1)/$(2).log

# ------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------

SLICE_PLACE = PLACE_DENSITY_MARGIN=0.1 PLACE_ROUTABILITY=1
# The slice's detailed route stood between 160 and 220 violations from
# its 8th to its 23rd iteration, and later iterations took five minutes
# each. It stops at 12.
SLICE_ENV   = DESIGN=gre_slice OUT_DIR=$(SLICE_DIR) MACROS="$(SLICE_MACROS)" \
	BLOCKS="" BLOCK_DIR=$(BUILD_DIR) $(SLICE_PLACE) GRT_ITERATIONS=30 DROUTE_ITERATIONS=12 CTS_REPAIR_TNS=100

SLICE_SDC := constraints/gre_slice_flow.sdc constraints/gre_slice_common.sdc

$(eval $(call stamp_rule,$(SLICE_DIR)/synth.stamp,\
	$(SLICE_RTL) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/scan_flops.py $(FLOW_DIR)/abc.script,\
	$(SLICE_MACROS)))

$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/synth.stamp
	@$(call run_logged,gre_slice,1_synth,env $(SLICE_ENV) CLOCK_PERIOD_PS=909 \
		RTL_FILES="$(SLICE_RTL)" BLACKBOXES="$(SLICE_MACROS)" BLACKBOX_PARAMETERS= $(YOSYS) -c $(FLOW_DIR)/synth.tcl)

$(SLICE_DIR)/1_synth_cells.rpt: $(SLICE_DIR)/1_synth.v $(FLOW_DIR)/cell_report.tcl
	@$(call run_logged,gre_slice,1_synth_cells,env $(SLICE_ENV) \
		$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit $(FLOW_DIR)/cell_report.tcl)

$(eval $(call stamp_rule,$(SLICE_DIR)/floorplan.stamp,\
	$(SLICE_DIR)/1_synth.v $(SLICE_SDC) $(FLOW_DIR)/floorplan_slice.tcl $(FLOW_DIR)/common.tcl,))

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/floorplan.stamp
	@$(call run_logged,gre_slice,2_floorplan,env $(SLICE_ENV) SDC_FILE=constraints/gre_slice_flow.sdc \
		$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit $(FLOW_DIR)/floorplan_slice.tcl)

$(eval $(call stamp_rule,$(SLICE_DIR)/pdn.stamp,\
	$(SLICE_DIR)/2_floorplan.odb $(FLOW_DIR)/pdn_slice.tcl $(FLOW_DIR)/common.tcl,))

$(SLICE_DIR)/2_pdn.odb: $(SLICE_DIR)/pdn.stamp
	@$(call run_logged,gre_slice,2_pdn,env $(SLICE_ENV) \
		$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit $(FLOW_DIR)/pdn_slice.tcl)

$(eval $(call stamp_rule,$(SLICE_DIR)/place.stamp,\
	$(SLICE_DIR)/2_pdn.odb $(SLICE_SDC) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/common.tcl,$(SLICE_PLACE)))

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/place.stamp
	@$(call run_logged,gre_slice,3_place,env $(SLICE_ENV) SDC_FILE=constraints/gre_slice_flow.sdc \
		$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit $(FLOW_DIR)/place.tcl)

$(eval $(call stamp_rule,$(SLICE_DIR)/global_route.stamp,\
	$(SLICE_DIR)/3_place.odb $(SLICE_SDC) $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/common.tcl,))

$(SLICE_DIR)/4_global_route.odb: $(SLICE_DIR)/global_route.stamp
	@$(call run_logged,gre_slice,4_global_route,env $(SLICE_ENV) SDC_FILE=constraints/gre_slice_flow.sdc \
		$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit $(FLOW_DIR)/global_route.tcl)

SLICE_VIEWS := $(SLICE_DIR)/gre_slice.lef $(foreach corner,$(CORNERS),$(SLICE_DIR)/gre_slice_$(corner).lib)

# Early views come from the clocked slice before routing. The top is
# floorplanned and placed on them while the slice is routed, and takes
# the routed views from its clock tree on. The LEF holds only pins,
# straps and metal obstructions, so both LEFs are the same.
SLICE_EARLY_DIR   := $(BUILD_DIR)/slice_early
SLICE_EARLY_VIEWS := $(SLICE_EARLY_DIR)/gre_slice/gre_slice.lef \
	$(foreach corner,$(CORNERS),$(SLICE_EARLY_DIR)/gre_slice/gre_slice_$(corner).lib)

# Each corner's view is written in a session of its own, because with
# several corners loaded every view gets the slow clock-to-output.
# $(1) stamp, $(2) views, $(3) stage, $(4) view folder
define abstract_rule
$(2) &: $(1)
	@for corner in $(CORNERS); do \
		$$(call run_logged,gre_slice,$(3)_abstract_$$$$corner,env $(SLICE_ENV) CORNER=$$$$corner \
			STAGE=$(3) VIEW_DIR=$(4) SDC_FILE=constraints/gre_slice_flow.sdc \
			$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit $(FLOW_DIR)/abstract.tcl) || exit 1; \
	done
endef

$(eval $(call stamp_rule,$(SLICE_DIR)/abstract.stamp,\
	$(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.spef $(SLICE_SDC) $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/common.tcl,))
$(eval $(call stamp_rule,$(SLICE_EARLY_DIR)/abstract.stamp,\
	$(SLICE_DIR)/4_cts.odb $(SLICE_SDC) $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/common.tcl,))

$(eval $(call abstract_rule,$(SLICE_DIR)/abstract.stamp,$(SLICE_VIEWS),6_final,$(SLICE_DIR)))
$(eval $(call abstract_rule,$(SLICE_EARLY_DIR)/abstract.stamp,$(SLICE_EARLY_VIEWS),4_cts,$(SLICE_EARLY_DIR)/gre_slice))

# ------------------------------------------------------------------
# Top
# ------------------------------------------------------------------

TOP_PLACE = PLACE_DENSITY_MARGIN=0.2 PLACE_ROUTABILITY=0
# With M7 closed over slice 1 the top's global route did not converge
# in 30 congestion iterations (top_final_2), and it was held to eight,
# with three detailed-route iterations. On the floorplan of top_place_6
# eight iterations left 923 overflows of one to four tracks around the
# inner corner, so both bounds are raised to the slice's. With the
# staging memories 15 um from the inner corner, four detailed-route
# iterations left 4 violations at the notch edge in 69 minutes
# (top_final_7), and a first iteration alone takes about half an hour.
TOP_DROUTE_ITERATIONS ?= 4
# The ECO at the top also reroutes the nets of cells within this margin
# of a new or moved cell in its row (flow/eco.tcl, row_neighbours).
TOP_ECO_NEIGHBOUR_UM ?= 0.5
# The nets of markers that the ECO's own route leaves are routed again
# from no wire, up to this many times (flow/eco.tcl). Each pass runs the
# router over the whole top again, 39 minutes for one net in
# top_final_17e, where a first pass left the M2 spacing of net28505
# against the notch's obstruction as it was; one pass is kept.
TOP_ECO_MARKER_PASSES ?= 1
# The top's ECO round repairs setup by sizing and Vt swaps only, and
# leaves design repair out: every net that it makes has no parasitics
# until the next extraction (flow/eco.tcl). On top_final_12's routed
# database that round took setup from -18.2 to -8.9 ps and hold from
# -7.2 to +8.3 ps on the new wires (runs/tenth_pass.rst section 2).
# Design repair by sizing alone makes no net: in top_final_17 the ECO
# left 18 pins over the slew limit at SS (370.3 ps at most against
# 320 ps). Four were behind hold cells (flow/eco.tcl), and the rest on
# long nets with weak drivers: BUFx3 repeaters over 160 um to slice
# pins, a BUFx5 over 144 um up the staging channel, a BUFx6f over
# 126 um and an AO21x1 over 74 um. Their drivers are now stepped up
# (ECO_DESIGN_REPAIR = size).
TOP_ECO_SETUP  ?= size
TOP_ECO_DESIGN ?= size
# The top repairs on global-route wires before detailed routing, where
# new nets get wires too (flow/grt_repair.tcl). On top_final_11 that
# estimate read setup 5.9 ps and hold 6.1 ps better than the extraction,
# and 123 slew pins over the limit where the extraction read 291, so the
# margins are wider than the ECO's. The scan outputs, constant under the
# flow's case analysis, get their output buffers there, and clock nets
# whose driver stands more than 60 um from its loads get a relay at the
# loads (flow/repair_cells.tcl).
TOP_GRT_REPAIR ?= 1
# top_final_12 read setup +7.6 ps and hold +8.5 ps on the repaired
# global-route wires, and -18.2 ps and -7.2 ps extracted: 25.8 and 15.7 ps
# apart, against 5.9 and 6.1 ps before repair on top_final_11. A hold
# margin of 25 ps (top_final_13) put 11,148 endpoints under it, and its
# hold repair was stopped after 90 minutes in its first pass; hold stays
# at 15 ps here, and the rest is left to the ECO on extracted wires.
# The core clock's branches are balanced again on global-route wires
# before the repair (flow/clock_balance.tcl).
TOP_GRT_CLOCK_BALANCE ?= 1
TOP_GRT_SETUP_MARGIN ?= 40
TOP_GRT_HOLD_MARGIN  ?= 15
TOP_GRT_REPAIR_ENV = GRT_REPAIR=$(TOP_GRT_REPAIR) GRT_REPAIR_SETUP_MARGIN=$(TOP_GRT_SETUP_MARGIN) GRT_REPAIR_HOLD_MARGIN=$(TOP_GRT_HOLD_MARGIN) \
	GRT_REPAIR_SLEW_MARGIN=30 REPAIR_OUTPUT_BUFFERS="test_scan_out*" \
	REPAIR_OUTPUT_BUFFER_CELL=BUFx4f_ASAP7_75t_R REPAIR_CLOCK_RELAY_UM=60 \
	REPAIR_TIE_FANOUT=1 REPAIR_FREE_PORTS="test_mode test_scan_en" GRT_CLOCK_BALANCE=$(TOP_GRT_CLOCK_BALANCE)
# With TOP_CTS_GATE_MOVE_UM set, clock gates further than that from the
# middle of their registers are moved there before the tree is built. At
# 40 um on top_place_13's placement it took hold at global route from
# -88.7 ps on 1,045 endpoints to -47.8 ps on 378, but the routed
# top_final_14 then failed port skew (64.4 ps at SS, 796 port registers
# over 45.5 ps) and flat skew (155.1 ps) behind the moved ingress gates,
# which top_final_12 had met and read 117.8 ps.
# Left in place, the gather's slot gates and the pot port's main gate
# were clocked 267 ps before the registers that launch their enables,
# and setup missed by 60.5 ps at global route (top_final_15), so those
# gates alone are moved (TOP_CTS_GATE_MOVE_NAMES, patterns on instance
# names without escapes).
TOP_CTS_GATE_MOVE_UM    ?= 40
TOP_CTS_GATE_MOVE_NAMES ?= u_gather/g_slot* u_ingress/u_pot_port/u_main_gate/*
# The tree stage's stamp holds the settings that change it.
CTS_SETTINGS_gre_top = CTS_GATE_MOVE_UM=$(TOP_CTS_GATE_MOVE_UM) CTS_GATE_MOVE_NAMES=$(TOP_CTS_GATE_MOVE_NAMES)
TOP_ENV   = DESIGN=gre_top OUT_DIR=$(TOP_DIR) MACROS="$(TOP_MACROS)" $(if $(TOP_CTS_GATE_MOVE_UM),CTS_GATE_MOVE_UM=$(TOP_CTS_GATE_MOVE_UM) CTS_GATE_MOVE_NAMES="$(TOP_CTS_GATE_MOVE_NAMES)") \
	BLOCKS="gre_slice" BLOCK_DIR=$(BUILD_DIR) $(TOP_PLACE) GRT_ITERATIONS=30 \
	DROUTE_ITERATIONS=$(TOP_DROUTE_ITERATIONS) CTS_REPAIR_TNS=10 ECO_NEIGHBOUR_UM=$(TOP_ECO_NEIGHBOUR_UM) \
	ECO_HOLD_CELLS_ONLY_FOR_HOLD=1 ECO_SETUP_REPAIR=$(TOP_ECO_SETUP) ECO_DESIGN_REPAIR=$(TOP_ECO_DESIGN) \
	ECO_REROUTE_MARKERS=all ECO_MARKER_PASSES=$(TOP_ECO_MARKER_PASSES) ECO_HOLD_CELLS_AT_LOADS=1 $(TOP_GRT_REPAIR_ENV)
TOP_EARLY_ENV = $(subst BLOCK_DIR=$(BUILD_DIR),BLOCK_DIR=$(SLICE_EARLY_DIR),$(TOP_ENV))

# The top's layout, from the floorplan on, is built on the routed
# slice's LEF and Liberty. The database keeps the LEF that the floorplan
# read (read_db replaces the one read before it), so a top floorplanned
# on the early LEF kept the clock-tree slice's obstructions to GDS in
# top_final_3, and the macros check failed. TOP_ON_ROUTED_SLICE = 0
# builds the whole layout on the early views instead, so that the top
# can be tried while the slice is routed; sign-off times the top on the
# routed views in either case.
TOP_ON_ROUTED_SLICE ?= 1
ifeq ($(TOP_ON_ROUTED_SLICE),1)
TOP_LAYOUT_ENV   = $(TOP_ENV)
TOP_LAYOUT_VIEWS = $(SLICE_VIEWS)
else
TOP_LAYOUT_ENV   = $(TOP_EARLY_ENV)
TOP_LAYOUT_VIEWS = $(SLICE_EARLY_VIEWS)
endif

TOP_SDC := constraints/gre_top_flow.sdc constraints/gre_top_common.sdc

$(eval $(call stamp_rule,$(TOP_DIR)/synth.stamp,\
	$(TOP_RTL) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/scan_flops.py $(FLOW_DIR)/abc.script,\
	$(TOP_MACROS)))

# The top sees gre_slice as a black box with the ports of its RTL, and
# the banks inside the slice's RTL as library cells.
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.stamp
	@$(call run_logged,gre_top,1_synth,env $(TOP_ENV) CLOCK_PERIOD_PS=909 \
		MACROS="$(TOP_MACROS) $(SLICE_MACROS)" RTL_FILES="$(TOP_RTL)" \
		BLACKBOXES="$(TOP_MACROS) $(SLICE_MACROS) gre_slice" BLACKBOX_PARAMETERS=HALO_QUEUE_DEPTH $(YOSYS) -c $(FLOW_DIR)/synth.tcl)

# The top's netlist links only with the slice's abstract.
$(TOP_DIR)/1_synth_cells.rpt: $(TOP_DIR)/1_synth.v $(SLICE_EARLY_VIEWS) $(FLOW_DIR)/cell_report.tcl
	@$(call run_logged,gre_top,1_synth_cells,env $(TOP_EARLY_ENV) \
		$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit $(FLOW_DIR)/cell_report.tcl)

$(eval $(call stamp_rule,$(TOP_DIR)/floorplan.stamp,\
	$(TOP_DIR)/1_synth.v $(TOP_LAYOUT_VIEWS) $(TOP_SDC) $(FLOW_DIR)/floorplan_top.tcl $(FLOW_DIR)/common.tcl,))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.stamp
	@$(call run_logged,gre_top,2_floorplan,env $(TOP_LAYOUT_ENV) SDC_FILE=constraints/gre_top_flow.sdc \
		$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit $(FLOW_DIR)/floorplan_top.tcl)

$(eval $(call stamp_rule,$(TOP_DIR)/pdn.stamp,\
	$(TOP_DIR)/2_floorplan.odb $(FLOW_DIR)/pdn_top.tcl $(FLOW_DIR)/common.tcl,))

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/pdn.stamp
	@$(call run_logged,gre_top,2_pdn,env $(TOP_LAYOUT_ENV) \
		$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit $(FLOW_DIR)/pdn_top.tcl)

$(eval $(call stamp_rule,$(TOP_DIR)/place.stamp,\
	$(TOP_DIR)/2_pdn.odb $(TOP_SDC) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/common.tcl,$(TOP_PLACE)))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/place.stamp
	@$(call run_logged,gre_top,3_place,env $(TOP_LAYOUT_ENV) SDC_FILE=constraints/gre_top_flow.sdc \
		$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit $(FLOW_DIR)/place.tcl)

$(eval $(call stamp_rule,$(TOP_DIR)/global_route.stamp,\
	$(TOP_DIR)/3_place.odb $(TOP_SDC) $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/common.tcl,))

$(TOP_DIR)/4_global_route.odb: $(TOP_DIR)/global_route.stamp
	@$(call run_logged,gre_top,4_global_route,env $(TOP_LAYOUT_ENV) SDC_FILE=constraints/gre_top_flow.sdc \
		$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit $(FLOW_DIR)/global_route.tcl)

# ------------------------------------------------------------------
# Clock tree, routing and final views of either level
# ------------------------------------------------------------------

# $(1) level, $(2) build folder, $(3) environment, $(4) SDC files,
# $(5) views of hardened blocks, $(6) rounds of the ECO
define backend_stages
$(eval $(call stamp_rule,$(2)/cts.stamp,\
	$(2)/3_place.odb $(4) $(5) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/clock_supply.tcl $(FLOW_DIR)/common.tcl,$(CTS_SETTINGS_$(1))))

$(2)/4_cts.odb: $(2)/cts.stamp
	@$$(call run_logged,$(1),4_cts,env $(3) SDC_FILE=$$(firstword $(4)) \
		$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit $(FLOW_DIR)/cts.tcl)

$(eval $(call stamp_rule,$(2)/grt.stamp,\
	$(2)/4_cts.odb $(4) $(FLOW_DIR)/grt.tcl $(FLOW_DIR)/grt_repair.tcl $(FLOW_DIR)/repair_cells.tcl \
	$(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/clock_supply.tcl $(FLOW_DIR)/common.tcl,$(3)))

$(2)/5_1_grt.odb: $(2)/grt.stamp
	@$$(call run_logged,$(1),5_1_grt,env $(3) SDC_FILE=$$(firstword $(4)) \
		$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit $(FLOW_DIR)/grt.tcl)

$(eval $(call stamp_rule,$(2)/route.stamp,\
	$(2)/5_1_grt.odb $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/common.tcl,))

$(2)/5_2_route.odb: $(2)/route.stamp
	@$$(call run_logged,$(1),5_2_route,env $(3) SDC_FILE=$$(firstword $(4)) \
		$(OPENROAD) -no_init -threads $(ROUTE_THREADS_$(1)) -exit $(FLOW_DIR)/detail_route.tcl)

$(eval $(call stamp_rule,$(2)/eco.stamp,\
	$(2)/5_2_route.odb $(4) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/repair_cells.tcl $(FLOW_DIR)/common.tcl,$(6) $(3) $(ECO_SETTINGS_$(1))))

$(2)/5_3_eco.odb: $(2)/eco.stamp
	@$$(call run_logged,$(1),5_3_eco,env $(3) ECO_ROUNDS=$(6) $(ECO_SETTINGS_$(1)) SDC_FILE=$$(firstword $(4)) \
		$(OPENROAD) -no_init -threads $(ROUTE_THREADS_$(1)) -exit $(FLOW_DIR)/eco.tcl)

$(eval $(call stamp_rule,$(2)/final.stamp,\
	$(2)/5_3_eco.odb $(4) $(FLOW_DIR)/final.tcl $(FLOW_DIR)/common.tcl,))

$(2)/6_final.odb $(2)/6_final.def $(2)/6_final.v $(2)/6_final.spef $(2)/6_final_swap_drc.rpt &: $(2)/final.stamp
	@$$(call run_logged,$(1),6_final,env $(3) SDC_FILE=$$(firstword $(4)) \
		$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit $(FLOW_DIR)/final.tcl)

# The layer map follows the LEFs that it lists and the GDS the merge
# script. On the date of flow.mk, a fresh checkout wrote both GDS files
# again, with new dates in their headers.
$(eval $(call stamp_rule,$(2)/gds.stamp,\
	$(PLATFORM_DIR)/KLayout/asap7.lyt $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(GDS_LEFS_$(1)) \
	$(FLOW_DIR)/gds_merge.py,))

$(2)/klayout.lyt: $(2)/gds.stamp
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $$@ \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$$(GDS_LEFS_$(1)) --reference-dir $(abspath $(2))

$(call gds_rule,$(1),$(2),6_final,6_gds)
endef

# GDS of a stage's DEF. $(1) level, $(2) build folder, $(3) stage, $(4) log
define gds_rule
$(2)/$(3).gds: $(2)/$(3).def $(2)/klayout.lyt $$(GDS_BLOCKS_$(1))
	@$$(call run_logged,$(1),$(4),env GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(1) \
		-rd in_def=$(abspath $(2))/$(3).def \
		-rd in_files="$(CELL_GDS)" -rd block_files="$$(GDS_BLOCKS_$(1))" -rd flow_home=$(FLOW_HOME) \
		-rd seal_file="" -rd out_file=$(abspath $(2))/$(3).gds \
		-rd tech_file=$(abspath $(2))/klayout.lyt -rd layer_map= \
		-r $(FLOW_DIR)/gds_merge.py)
endef

# The kit's fakeram and fakeregfile macros have no layout, so their
# cells stay empty in the GDS (GDS_ALLOW_EMPTY of the flow's merge).
KLAYOUT       ?= klayout
PYTHON_EXE    ?= python3
# Detailed routing and the ECO run on a fixed number of threads, like
# NUM_THREADS: eight in the slice and twelve at the top, which runs
# them alone on the machine (about 20 GB). Rounds of repair on extracted parasitics follow each
# level's detailed route. The top's round makes no new net but its hold
# cells (TOP_ECO_SETUP, TOP_ECO_DESIGN), since full rounds lost setup on
# the nets that they made (top_final_9, top_final_11's hold-only trial);
# its reroute takes about an hour. The slice takes a second round, since
# a first round's reroute can leave an input path slower than its
# estimate (-68.0 ps on write_index after an estimate of +10.5 ps).
override ROUTE_THREADS_gre_slice := 8
override ROUTE_THREADS_gre_top   := 12
SLICE_ECO_ROUNDS ?= 2

# The slice's ECO repairs setup to 20 ps, since the reroute and
# sign-off's extraction took 11 ps off the second round's estimate
# (slice_final_9: +10.0 ps repaired, -1.0 ps at sign-off on read_axis).
ECO_SETTINGS_gre_slice := ECO_SETUP_MARGIN=20
TOP_ECO_ROUNDS   ?= 1
CELL_GDS      := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS_gre_slice  := $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_BLOCKS_gre_top  := $(SLICE_DIR)/6_final.gds
GDS_LEFS_gre_top    := $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(SLICE_DIR)/gre_slice.lef

$(eval $(call backend_stages,gre_slice,$(SLICE_DIR),$(SLICE_ENV),$(SLICE_SDC),,$(SLICE_ECO_ROUNDS)))
$(eval $(call backend_stages,gre_top,$(TOP_DIR),$(TOP_LAYOUT_ENV),$(TOP_SDC),$(TOP_LAYOUT_VIEWS),$(TOP_ECO_ROUNDS)))

# The top's final database is mended by a scripted ECO (flow/final_eco.tcl),
# timed as sign-off times it: early port registers, long wires on setup
# paths, slew and router markers. Its views are the top's final views.
TOP_FINAL := 6_1_eco
FINAL_gre_slice := 6_final
FINAL_gre_top   := $(TOP_FINAL)
$(eval $(call stamp_rule,$(TOP_DIR)/final_eco.stamp,\
	$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(TOP_DIR)/6_final_swap_drc.rpt $(TOP_SDC) \
	$(FLOW_DIR)/final_eco.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/repair_cells.tcl $(FLOW_DIR)/common.tcl,$(TOP_LAYOUT_ENV)))

$(TOP_DIR)/6_1_eco.odb $(TOP_DIR)/6_1_eco.def $(TOP_DIR)/6_1_eco.v $(TOP_DIR)/6_1_eco.spef &: $(TOP_DIR)/final_eco.stamp
	@$(call run_logged,gre_top,6_1_eco,env $(TOP_LAYOUT_ENV) SDC_FILE=constraints/gre_top_flow.sdc \
		$(OPENROAD) -no_init -threads $(ROUTE_THREADS_gre_top) -exit $(FLOW_DIR)/final_eco.tcl)

$(eval $(call gds_rule,gre_top,$(TOP_DIR),6_1_eco,6_1_gds))

slice-cts:   $(SLICE_DIR)/4_cts.odb
slice-grt:   $(SLICE_DIR)/5_1_grt.odb
slice-route: $(SLICE_DIR)/5_2_route.odb
slice-eco:   $(SLICE_DIR)/5_3_eco.odb
slice-final: $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.gds
top-cts:     $(TOP_DIR)/4_cts.odb
top-grt:     $(TOP_DIR)/5_1_grt.odb
top-route:   $(TOP_DIR)/5_2_route.odb
top-eco:     $(TOP_DIR)/5_3_eco.odb
top-final:   $(TOP_DIR)/$(TOP_FINAL).odb $(TOP_DIR)/$(TOP_FINAL).gds

.PHONY: slice-cts slice-grt slice-route slice-eco slice-final top-cts top-grt top-route top-eco top-final

# ------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------

slice-check: $(SLICE_DIR)/3_place.odb
	$(OPENROAD) -no_init -db $< -exit scripts/check_floorplan.tcl

top-check: $(TOP_DIR)/3_place.odb
	$(OPENROAD) -no_init -db $< -exit scripts/check_floorplan.tcl
	bash tests/cases/check_floorplan_bad.sh $< tests/cases/floorplan_faults_top

# Early sign-off of the constraints: the slice on its placed database,
# the top on its netlist, since CI does not place the top.
slice-early: $(SLICE_DIR)/3_place.odb
	signoff run signoff/gre_slice.toml --early $< --out $(BUILD_DIR)/signoff_early_slice -j $(NUM_THREADS)

top-early: $(TOP_DIR)/1_synth.v
	signoff run signoff/gre_top.toml --early $< --out $(BUILD_DIR)/signoff_early_top -j $(NUM_THREADS)

top-early-placed: $(TOP_DIR)/3_place.odb
	signoff run signoff/gre_top.toml --early $< --out $(BUILD_DIR)/signoff_early_top_placed -j $(NUM_THREADS)

$(BUILD_DIR)/%/3_place.png: $(BUILD_DIR)/%/3_place.odb $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/picture.py
	SHAPES=$(BUILD_DIR)/$*/3_place.shapes $(OPENROAD) -no_init -db $< -exit $(FLOW_DIR)/picture.tcl \
		> $(BUILD_DIR)/$*/picture.log 2>&1
	klayout -zz -rd shapes=$(BUILD_DIR)/$*/3_place.shapes -rd image=$@ -r $(FLOW_DIR)/picture.py \
		>> $(BUILD_DIR)/$*/picture.log 2>&1

# The congestion picture adds the routing cells that overflow at global
# route to the placed layout.
$(BUILD_DIR)/%/4_global_route.png: $(BUILD_DIR)/%/4_global_route.odb $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/picture.py scripts/congestion_map.py
	SHAPES=$(BUILD_DIR)/$*/4_global_route.shapes $(OPENROAD) -no_init -db $< -exit $(FLOW_DIR)/picture.tcl \
		> $(BUILD_DIR)/$*/picture_global_route.log 2>&1
	python3 scripts/congestion_map.py $(BUILD_DIR)/$*/4_global_route_congestion.rpt \
		--shapes $(BUILD_DIR)/$*/4_global_route.shapes > $(BUILD_DIR)/$*/4_global_route_congestion.txt
	klayout -zz -rd shapes=$(BUILD_DIR)/$*/4_global_route.shapes -rd image=$@ -r $(FLOW_DIR)/picture.py \
		>> $(BUILD_DIR)/$*/picture_global_route.log 2>&1

# ------------------------------------------------------------------
# Stage targets
# ------------------------------------------------------------------

slice-synth:     $(SLICE_DIR)/1_synth.v $(SLICE_DIR)/1_synth_cells.rpt
slice-floorplan: $(SLICE_DIR)/2_floorplan.odb
slice-pdn:       $(SLICE_DIR)/2_pdn.odb
slice-place:     $(SLICE_DIR)/3_place.odb
slice-global-route: $(SLICE_DIR)/4_global_route.odb $(SLICE_DIR)/4_global_route.png
slice-abstract:  $(SLICE_VIEWS)
slice-picture:   $(SLICE_DIR)/3_place.png
top-synth:       $(TOP_DIR)/1_synth.v
top-cells:       $(TOP_DIR)/1_synth_cells.rpt
top-floorplan:   $(TOP_DIR)/2_floorplan.odb
top-pdn:         $(TOP_DIR)/2_pdn.odb
top-place:       $(TOP_DIR)/3_place.odb
top-picture:     $(TOP_DIR)/3_place.png
top-global-route: $(TOP_DIR)/4_global_route.odb $(TOP_DIR)/4_global_route.png

.PHONY: slice-global-route top-global-route slice-synth slice-floorplan slice-pdn slice-place slice-abstract slice-picture \
	slice-check slice-early top-early-placed top-synth top-cells top-floorplan top-pdn top-place top-picture top-check top-early
