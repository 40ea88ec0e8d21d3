# Bandsaw-DTE implementation flow

include tools/flow.mk

SHELL = /bin/bash
.DELETE_ON_ERROR:
.SECONDEXPANSION:

.PHONY: signoff signoff-function signoff-early signoff-scripts tools-check model-test cases reset-check lane-scan-check \
  lane-scan-check-routed top-scan-check lane-scan-check-timed top-scan-check-timed flat-timing flat-faults
.PHONY: correlation correlation-faults rules-faults timing-model-check timing-model-faults
.PHONY: all FORCE views handoff drc-extra spare-trial lane-synth lane-floorplan lane-place lane-cts lane-route lane-gds lane-abstract lane-proof \
  top-synth top-floorplan top-place top-cts top-route top-gds images check-floorplan check-floorplan-routed check-floorplan-faults check-floorplan-top-faults \
  check-flow-faults \
  ci clean

all: lane-gds lane-abstract top-gds images views

# Kit
# Sign-off reads the LEF and Liberty files of the flow platform, and a macro's files from the
# platform where it has them, else from the kit, so the flow takes the same.
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

CORNERS = slow fast typ
CELL_LIB_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_LIB_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_CORNER_slow = slow_1p08V_125C
MACRO_CORNER_fast = fast_1p32V_m55C
MACRO_CORNER_typ = typ_1p20V_25C
macro_file = $(or $(firstword $(wildcard $(PLATFORM_DIR)/$(1) $(KIT)/sg13g2_sram/$(1))),$(error $(1) is in no kit folder))
macro_libs = $(foreach macro,$(2),$(call macro_file,lib/$(macro)_$(MACRO_CORNER_$(1)).lib))
macro_lefs = $(foreach macro,$(1),$(call macro_file,lef/$(macro).lef))
macro_gds = $(foreach macro,$(1),$(call macro_file,gds/$(macro).gds))

# Corners of the stages from the clock tree on, which repair setup and hold at both ends in one
# session. $(1) macros, $(2) further views with CORNER in their names
REPAIR_CORNERS = slow fast
corner_libs = TIMING_CORNERS="$(REPAIR_CORNERS)" $(foreach corner,$(REPAIR_CORNERS),LIB_FILES_$(corner)="$(CELL_LIB_$(corner)) \
  $(call macro_libs,$(corner),$(1)) $(subst CORNER,$(corner),$(2))")
corner_lib_files = $(foreach corner,$(REPAIR_CORNERS),$(CELL_LIB_$(corner)) $(call macro_libs,$(corner),$(1)) \
  $(subst CORNER,$(corner),$(2)))

# Layout streaming: the platform's technology and layer map, and the cells' own GDS
LAYOUT_TECH = $(PLATFORM_DIR)/sg13g2.lyt
LAYOUT_MAP = $(PLATFORM_DIR)/sg13g2.map
CELL_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
KLAYOUT ?= klayout
# The SRAMs' GDS hold empty cells of their bit kit.
EMPTY_CELLS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Stream a level's final DEF: $(1) results folder, $(2) top cell, $(3) macro LEFs, $(4) macro GDS
stream = $(KLAYOUT) -zz -rd def_file=$(1)/6_final.def -rd gds_file=$(1)/6_final.gds -rd top_cell=$(2) \
  -rd tech_file=$(LAYOUT_TECH) -rd map_file=$(LAYOUT_MAP) -rd lef_files="$(abspath $(TECH_LEF) $(SC_LEF) $(3))" \
  -rd cell_gds="$(abspath $(CELL_GDS) $(4))" -rd allow_empty='$(EMPTY_CELLS)' -r flow/gds.py \
  > $(1)/logs/6_gds.log 2>&1 || { tail -20 $(1)/logs/6_gds.log; exit 1; }

# Cells that no step may use: clock gates and scan flops come from the RTL and the scan swap,
# and the others are latches, three-state drivers, spares and physical cells.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 \
  sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_dlh* \
  sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*

# One run at 8 threads, or two at 4 each
export NUM_CORES ?= 8

OPENROAD ?= openroad
RTL = $(sort $(wildcard rtl/*.sv))

# The build folder is a link to a cache, which a new machine may not have yet.
$(shell mkdir -p "$$(readlink -f build)")
BUILD = build

# Design variant: the base, or with VARIANT=_4k the 4,096-sample derivative, whose levels and results
# carry the suffix. Both variants share the constraints and the common flow scripts.
VARIANT ?=
ifneq ($(filter-out _4k,$(VARIANT)),)
$(error VARIANT is empty for the base or _4k for the derivative, not $(VARIANT))
endif
LANE_NAME = dte_lane$(VARIANT)
TOP_NAME = dte_top$(VARIANT)
# The define under which the own benches build on the derivative's levels
VARIANT_DEFINE = $(if $(VARIANT),DTE_HISTORY_4K)
DESIGN_FILE = $(if $(VARIANT),designs/$(TOP_NAME).json,design.json)
LANE = $(BUILD)/$(LANE_NAME)
TOP = $(BUILD)/$(TOP_NAME)
VIEWS = $(BUILD)/views
MODES = func shift

# Content stamps
# Each stage keeps its results under build/<block>/ and depends on a hash file, which is written
# anew only when the hash of its input files and settings changes. A stage thus runs again when
# the content of its inputs changes, whatever their dates. $(1) hash file, $(2) input files,
# $(3) settings
define hash_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed inputs: $$@"; fi
endef

FORCE:

# Extraction rules of each corner
# Sign-off extracts each level once with the kit's rules, whose content the platform's
# rcx_patterns.rules shares, and scales every capacitance by 1.12 at the slow corner and by 0.88 at
# the fast one (the C_UNIT of its SPEF files). Each corner's copy of the rules carries that factor,
# so that the flow times a corner on the wires that sign-off sees. The SPEF files, the partition's
# timing views and the correlation also take sign-off's via resistance, from scripts/cut_resistance.tcl.
RULES = $(BUILD)/rules
KIT_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CUT_RESISTANCE = scripts/cut_resistance.tcl
CAPACITANCE_SCALE_slow = 1.12
CAPACITANCE_SCALE_fast = 0.88
CAPACITANCE_SCALE_typ = 1
CORNER_RULES = $(foreach corner,$(CORNERS),$(RULES)/$(corner).rules)
corner_rules = $(foreach corner,$(CORNERS),EXTRACTION_RULES_$(corner)=$(RULES)/$(corner).rules)

$(RULES)/%.rules: $(KIT_RULES) scripts/corner_rules.py
	@mkdir -p $(@D)
	python3 scripts/corner_rules.py $< $(CAPACITANCE_SCALE_$*) $@

# Lane partition
LANE_SDC = constraints/dte_lane_flow.sdc
LANE_VIEW_SDC = constraints/dte_lane_func.sdc
LANE_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist
LANE_LEFS = $(call macro_lefs,$(LANE_MACROS))
LANE_SYNTH_LIBS = $(CELL_LIB_slow) $(call macro_libs,slow,$(LANE_MACROS))
LANE_FLOW = flow/common.tcl $(CUT_RESISTANCE) $(LAYOUT_COMMANDS) flow/$(LANE_NAME)/setup.tcl flow/$(LANE_NAME)/scan.tcl
lane_env = export DESIGN_NAME=$(LANE_NAME) RESULTS_DIR=$(LANE) REPORTS_DIR=$(LANE)/reports SDC_FILE=$(LANE_SDC) \
  ADDITIONAL_LEFS="$(LANE_LEFS)"

lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-place: $(LANE)/3_place.odb
lane-cts: $(LANE)/4_cts.odb
lane-route: $(LANE)/6_final.odb
lane-gds: $(LANE)/6_final.gds
lane-abstract: $(LANE)/$(LANE_NAME).lef $(foreach corner,$(CORNERS),$(LANE)/$(LANE_NAME)_$(corner).lib)

$(eval $(call hash_rule,$(LANE)/1_synth.hash,$(RTL) $(LANE_SDC) tools/synth.tcl tools/flow.mk $(LANE_SYNTH_LIBS),$(SYNTHESIS_VERSION) $(DONT_USE_CELLS)))
$(LANE)/1_synth.v: $(LANE)/1_synth.hash
	@mkdir -p $(LANE)/logs $(LANE)/reports
	$(lane_env) LIB_FILES="$(LANE_SYNTH_LIBS)" RTL_FILES="$(RTL)" BLACKBOXES=""; \
	  $(call run_synthesis,$(LANE),$(LANE)/logs/1_synth.log)

$(eval $(call hash_rule,$(LANE)/2_floorplan.hash,$(LANE)/1_synth.v $(LANE_SDC) $(LANE_FLOW) flow/scan_swap.tcl \
  flow/$(LANE_NAME)/floorplan.tcl flow/$(LANE_NAME)/pdn.tcl flow/spares.tcl flow/$(LANE_NAME)/spare_plan.tcl $(LANE_LEFS) $(LANE_SYNTH_LIBS),$(LAYOUT_VERSION) $(DONT_USE_CELLS)))
$(LANE)/2_floorplan.odb: $(LANE)/2_floorplan.hash
	$(lane_env) LIB_FILES="$(LANE_SYNTH_LIBS)" SYNTH_NETLIST=$(LANE)/1_synth.v; \
	  $(call run_layout,flow/$(LANE_NAME)/floorplan.tcl,$(LANE)/logs/2_floorplan.log)

$(eval $(call hash_rule,$(LANE)/3_place.hash,$(LANE)/2_floorplan.odb $(LANE_SDC) $(LANE_FLOW) flow/scan_stitch.tcl \
  flow/place.tcl $(LANE_LEFS) $(LANE_SYNTH_LIBS),$(LAYOUT_VERSION) $(DONT_USE_CELLS)))
$(LANE)/3_place.odb: $(LANE)/3_place.hash
	$(lane_env) LIB_FILES="$(LANE_SYNTH_LIBS)"; \
	  $(call run_layout,flow/place.tcl,$(LANE)/logs/3_place.log)

# Clock tree, routing and the final database
LANE_CORNER_LIBS = $(call corner_lib_files,$(LANE_MACROS))
lane_corners = $(call corner_libs,$(LANE_MACROS))

# The derivative's partition builds its reset trees after the clock tree.
LANE_CTS_HOOKS = $(wildcard flow/$(LANE_NAME)/reset_tree.tcl)
$(eval $(call hash_rule,$(LANE)/4_cts.hash,$(LANE)/3_place.odb $(LANE_SDC) $(LANE_FLOW) flow/cts.tcl $(LANE_CTS_HOOKS) \
  $(LANE_LEFS) $(LANE_CORNER_LIBS),$(LAYOUT_VERSION) $(DONT_USE_CELLS)))
$(LANE)/4_cts.odb: $(LANE)/4_cts.hash
	$(lane_env) $(lane_corners); $(call run_layout,flow/cts.tcl,$(LANE)/logs/4_cts.log)

$(eval $(call hash_rule,$(LANE)/5_1_grt.hash,$(LANE)/4_cts.odb $(LANE_SDC) $(LANE_FLOW) flow/global_route.tcl flow/$(LANE_NAME)/antennas.tcl \
  $(LANE_LEFS) $(LANE_CORNER_LIBS),$(LAYOUT_VERSION) $(DONT_USE_CELLS)))
$(LANE)/5_1_grt.odb: $(LANE)/5_1_grt.hash
	$(lane_env) $(lane_corners); $(call run_layout,flow/global_route.tcl,$(LANE)/logs/5_1_grt.log)

$(eval $(call hash_rule,$(LANE)/5_2_route.hash,$(LANE)/5_1_grt.odb $(LANE_SDC) $(LANE_FLOW) flow/detail_route.tcl \
  $(LANE_LEFS) $(LANE_CORNER_LIBS) $(CORNER_RULES),$(LAYOUT_VERSION) $(DONT_USE_CELLS)))
$(LANE)/5_2_route.odb: $(LANE)/5_2_route.hash
	$(lane_env) $(lane_corners) $(corner_rules); $(call run_layout,flow/detail_route.tcl,$(LANE)/logs/5_2_route.log)

$(eval $(call hash_rule,$(LANE)/6_final.hash,$(LANE)/5_2_route.odb $(LANE_SDC) $(LANE_FLOW) flow/final.tcl \
  $(LANE_LEFS) $(LANE_CORNER_LIBS) $(CORNER_RULES),$(LAYOUT_VERSION) $(DONT_USE_CELLS)))
$(LANE)/6_final.odb: $(LANE)/6_final.hash
	$(lane_env) $(lane_corners) $(corner_rules); $(call run_layout,flow/final.tcl,$(LANE)/logs/6_final.log)

# GDS of the partition
$(eval $(call hash_rule,$(LANE)/6_final_gds.hash,$(LANE)/6_final.odb flow/gds.py $(LAYOUT_TECH) $(LAYOUT_MAP) \
  $(CELL_GDS) $(call macro_gds,$(LANE_MACROS)),$(shell $(KLAYOUT) -v 2>&1)))
$(LANE)/6_final.gds: $(LANE)/6_final_gds.hash
	$(call stream,$(LANE),$(LANE_NAME),$(LANE_LEFS),$(call macro_gds,$(LANE_MACROS)))

# Abstract of the routed partition, one session for each corner
# The views are timed from a copy of the functional constraints without set_driving_cell, which
# would otherwise count the slow library's driver into every arc of every corner.
$(LANE)/abstract.sdc: $(LANE_VIEW_SDC)
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell/d' $< > $@

$(eval $(call hash_rule,$(LANE)/abstract.hash,$(LANE)/6_final.odb $(LANE)/abstract.sdc flow/common.tcl $(CUT_RESISTANCE) \
  flow/abstract.tcl $(LANE_LEFS) $(foreach corner,$(CORNERS),$(CELL_LIB_$(corner)) $(call macro_libs,$(corner),$(LANE_MACROS))) \
  $(CORNER_RULES),$(LAYOUT_VERSION)))
$(LANE)/$(LANE_NAME).lef: $(LANE)/abstract.hash
	$(lane_env) LIB_FILES="$(LANE_SYNTH_LIBS)" CORNER=lef SDC_FILE=$(LANE)/abstract.sdc; \
	  $(call run_layout,flow/abstract.tcl,$(LANE)/logs/4_abstract_lef.log)
$(LANE)/$(LANE_NAME)_%.lib: $(LANE)/abstract.hash
	$(lane_env) LIB_FILES="$(CELL_LIB_$*) $(call macro_libs,$*,$(LANE_MACROS))" CORNER=$* \
	  EXTRACTION_RULES=$(RULES)/$*.rules SDC_FILE=$(LANE)/abstract.sdc; \
	  $(call run_layout,flow/abstract.tcl,$(LANE)/logs/4_abstract_$*.log)

# Trial of the spare cells' form: one group in the partition through floorplan, stitching and placement,
# then sign-off's early checks on the placed layout and its logic checks on the placed netlist. The
# trial's configuration is the partition's own with the placed DEF as its layout.
TRIAL = $(BUILD)/trial/$(LANE_NAME)
spare-trial: $(LANE)/1_synth.v $(LANE_FLOW) flow/scan_swap.tcl flow/scan_stitch.tcl flow/place.tcl flow/spares.tcl \
  flow/$(LANE_NAME)/floorplan.tcl flow/$(LANE_NAME)/spare_plan.tcl flow/$(LANE_NAME)/pdn.tcl signoff/$(LANE_NAME).toml
	rm -rf $(TRIAL) && mkdir -p $(TRIAL)/logs $(TRIAL)/reports
	export DESIGN_NAME=$(LANE_NAME) RESULTS_DIR=$(TRIAL) REPORTS_DIR=$(TRIAL)/reports SDC_FILE=$(LANE_SDC) \
	  ADDITIONAL_LEFS="$(LANE_LEFS)" LIB_FILES="$(LANE_SYNTH_LIBS)" SYNTH_NETLIST=$(LANE)/1_synth.v SPARE_GROUPS=1; \
	  $(call run_layout,flow/$(LANE_NAME)/floorplan.tcl,$(TRIAL)/logs/2_floorplan.log); \
	  $(call run_layout,flow/place.tcl,$(TRIAL)/logs/3_place.log)
	sed -e 's#^def = .*#def = "$(TRIAL)/3_place.def"#' signoff/$(LANE_NAME).toml > $(TRIAL)/$(LANE_NAME)_trial.toml
	grep -q '^def = "$(TRIAL)/3_place.def"$$' $(TRIAL)/$(LANE_NAME)_trial.toml || { echo "spare trial: no def line"; exit 1; }
	signoff run $(TRIAL)/$(LANE_NAME)_trial.toml --early $(TRIAL)/3_place.def --out $(BUILD)/signoff/trial.early
	signoff run $(TRIAL)/$(LANE_NAME)_trial.toml --only structure,equiv,rtl,crossings,gatesim --out $(BUILD)/signoff/trial.logic

# Placed netlist against the RTL
lane-proof: $(LANE)/proof.log
$(eval $(call hash_rule,$(LANE)/proof.hash,$(LANE)/3_place.odb $(RTL) tools/flow.mk $(LANE_SYNTH_LIBS),$(PROOF_VERSION)))
$(LANE)/proof.log: $(LANE)/proof.hash
	$(call run_proof,$(realpath $(BUILD))/$(LANE_NAME)/proof,$(LANE)/3_place_proof.v,$(LANE)/stages,\
	  $(LANE_SYNTH_LIBS),$(RTL),$(LANE_NAME),core_clk lane_clk)
	cp $(LANE)/proof/proof.log $@

# Top
TOP_SDC = constraints/dte_top_flow.sdc
TOP_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_LEFS = $(call macro_lefs,$(TOP_MACROS)) $(LANE)/$(LANE_NAME).lef
TOP_SYNTH_LIBS = $(CELL_LIB_slow) $(call macro_libs,slow,$(TOP_MACROS)) $(LANE)/$(LANE_NAME)_slow.lib
TOP_FLOW = flow/common.tcl $(CUT_RESISTANCE) $(LAYOUT_COMMANDS) flow/$(TOP_NAME)/setup.tcl flow/$(TOP_NAME)/scan.tcl
top_env = export DESIGN_NAME=$(TOP_NAME) RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports SDC_FILE=$(TOP_SDC) \
  ADDITIONAL_LEFS="$(TOP_LEFS)"

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds

$(eval $(call hash_rule,$(TOP)/1_synth.hash,$(RTL) $(TOP_SDC) tools/synth.tcl tools/flow.mk $(TOP_SYNTH_LIBS),$(SYNTHESIS_VERSION) $(DONT_USE_CELLS)))
$(TOP)/1_synth.v: $(TOP)/1_synth.hash
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(top_env) LIB_FILES="$(TOP_SYNTH_LIBS)" RTL_FILES="$(RTL)" BLACKBOXES="$(LANE_NAME)"; \
	  $(call run_synthesis,$(TOP),$(TOP)/logs/1_synth.log)

$(eval $(call hash_rule,$(TOP)/2_floorplan.hash,$(TOP)/1_synth.v $(TOP_SDC) $(TOP_FLOW) flow/scan_swap.tcl \
  flow/$(TOP_NAME)/floorplan.tcl flow/dte_top/pins.tsv flow/$(TOP_NAME)/pdn.tcl flow/spares.tcl flow/$(TOP_NAME)/spare_plan.tcl $(TOP_LEFS) \
  $(TOP_SYNTH_LIBS),$(LAYOUT_VERSION) $(DONT_USE_CELLS)))
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.hash
	$(top_env) LIB_FILES="$(TOP_SYNTH_LIBS)" SYNTH_NETLIST=$(TOP)/1_synth.v; \
	  $(call run_layout,flow/$(TOP_NAME)/floorplan.tcl,$(TOP)/logs/2_floorplan.log)

$(eval $(call hash_rule,$(TOP)/3_place.hash,$(TOP)/2_floorplan.odb $(TOP_SDC) $(TOP_FLOW) flow/scan_stitch.tcl \
  flow/place.tcl $(TOP_LEFS) $(TOP_SYNTH_LIBS),$(LAYOUT_VERSION) $(DONT_USE_CELLS)))
$(TOP)/3_place.odb: $(TOP)/3_place.hash
	$(top_env) LIB_FILES="$(TOP_SYNTH_LIBS)"; \
	  $(call run_layout,flow/place.tcl,$(TOP)/logs/3_place.log)

# Clock tree, routing and the final database, on the routed partition's abstract
TOP_CORNER_LIBS = $(call corner_lib_files,$(TOP_MACROS),$(LANE)/$(LANE_NAME)_CORNER.lib)
top_corners = $(call corner_libs,$(TOP_MACROS),$(LANE)/$(LANE_NAME)_CORNER.lib)

TOP_CTS_HOOKS = $(wildcard flow/$(TOP_NAME)/partition_clock_taps.tcl)
$(eval $(call hash_rule,$(TOP)/4_cts.hash,$(TOP)/3_place.odb $(TOP_SDC) $(TOP_FLOW) flow/cts.tcl \
  flow/$(TOP_NAME)/lane_clock_delay.tcl $(TOP_CTS_HOOKS) $(TOP_LEFS) $(TOP_CORNER_LIBS),$(LAYOUT_VERSION) $(DONT_USE_CELLS)))
$(TOP)/4_cts.odb: $(TOP)/4_cts.hash
	$(top_env) $(top_corners); $(call run_layout,flow/cts.tcl,$(TOP)/logs/4_cts.log)

$(eval $(call hash_rule,$(TOP)/5_1_grt.hash,$(TOP)/4_cts.odb $(TOP_SDC) $(TOP_FLOW) flow/global_route.tcl \
  flow/$(TOP_NAME)/antennas.tcl flow/$(TOP_NAME)/lane_clock_delay.tcl $(TOP_LEFS) $(TOP_CORNER_LIBS),$(LAYOUT_VERSION) $(DONT_USE_CELLS)))
$(TOP)/5_1_grt.odb: $(TOP)/5_1_grt.hash
	$(top_env) $(top_corners); $(call run_layout,flow/global_route.tcl,$(TOP)/logs/5_1_grt.log)

$(eval $(call hash_rule,$(TOP)/5_2_route.hash,$(TOP)/5_1_grt.odb $(TOP_SDC) $(TOP_FLOW) flow/detail_route.tcl \
  $(TOP_LEFS) $(TOP_CORNER_LIBS) $(CORNER_RULES),$(LAYOUT_VERSION) $(DONT_USE_CELLS)))
$(TOP)/5_2_route.odb: $(TOP)/5_2_route.hash
	$(top_env) $(top_corners) $(corner_rules); $(call run_layout,flow/detail_route.tcl,$(TOP)/logs/5_2_route.log)

$(eval $(call hash_rule,$(TOP)/6_final.hash,$(TOP)/5_2_route.odb $(TOP_SDC) $(TOP_FLOW) flow/final.tcl \
  $(TOP_LEFS) $(TOP_CORNER_LIBS) $(CORNER_RULES),$(LAYOUT_VERSION) $(DONT_USE_CELLS)))
$(TOP)/6_final.odb: $(TOP)/6_final.hash
	$(top_env) $(top_corners) $(corner_rules); $(call run_layout,flow/final.tcl,$(TOP)/logs/6_final.log)

# GDS of the top, with the partition's GDS merged in
$(eval $(call hash_rule,$(TOP)/6_final_gds.hash,$(TOP)/6_final.odb $(LANE)/6_final.gds flow/gds.py $(LAYOUT_TECH) \
  $(LAYOUT_MAP) $(CELL_GDS) $(call macro_gds,$(TOP_MACROS)),$(shell $(KLAYOUT) -v 2>&1)))
$(TOP)/6_final.gds: $(TOP)/6_final_gds.hash
	$(call stream,$(TOP),$(TOP_NAME),$(TOP_LEFS),$(call macro_gds,$(TOP_MACROS)) $(LANE)/6_final.gds)

# Abstract of the routed top, one session for each corner, as for the partition
$(TOP)/abstract.sdc: constraints/dte_top_func.sdc
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell/d' $< > $@

$(eval $(call hash_rule,$(TOP)/abstract.hash,$(TOP)/6_final.odb $(TOP)/abstract.sdc flow/common.tcl $(CUT_RESISTANCE) \
  flow/abstract.tcl $(TOP_LEFS) $(foreach corner,$(CORNERS),$(CELL_LIB_$(corner)) \
  $(call macro_libs,$(corner),$(TOP_MACROS)) $(LANE)/$(LANE_NAME)_$(corner).lib) $(CORNER_RULES),$(LAYOUT_VERSION)))
$(TOP)/$(TOP_NAME).lef: $(TOP)/abstract.hash
	$(top_env) LIB_FILES="$(TOP_SYNTH_LIBS)" CORNER=lef SDC_FILE=$(TOP)/abstract.sdc; \
	  $(call run_layout,flow/abstract.tcl,$(TOP)/logs/7_abstract_lef.log)
$(TOP)/$(TOP_NAME)_%.lib: $(TOP)/abstract.hash
	$(top_env) LIB_FILES="$(CELL_LIB_$*) $(call macro_libs,$*,$(TOP_MACROS)) $(LANE)/$(LANE_NAME)_$*.lib" CORNER=$* \
	  EXTRACTION_RULES=$(RULES)/$*.rules SDC_FILE=$(TOP)/abstract.sdc; \
	  $(call run_layout,flow/abstract.tcl,$(TOP)/logs/7_abstract_$*.log)

# The final stage writes the netlist and the DEF with its database
$(LANE)/6_final.v $(LANE)/6_final.def: $(LANE)/6_final.odb ;
$(TOP)/6_final.v $(TOP)/6_final.def: $(TOP)/6_final.odb ;

# Extracted parasitics of each routed level, one file for each corner on that corner's rules
$(LANE)/6_final_%.spef: $(LANE)/6_final.odb $(RULES)/%.rules flow/spef.tcl $(CUT_RESISTANCE)
	$(lane_env) LIB_FILES="$(LANE_SYNTH_LIBS)" CORNER=$* EXTRACTION_RULES=$(RULES)/$*.rules; \
	  $(call run_layout,flow/spef.tcl,$(LANE)/logs/7_spef_$*.log)
$(TOP)/6_final_%.spef: $(TOP)/6_final.odb $(RULES)/%.rules flow/spef.tcl $(CUT_RESISTANCE)
	$(top_env) LIB_FILES="$(TOP_SYNTH_LIBS)" CORNER=$* EXTRACTION_RULES=$(RULES)/$*.rules; \
	  $(call run_layout,flow/spef.tcl,$(TOP)/logs/7_spef_$*.log)

# Delays of each routed level in the scan shift mode, one SDF for each corner
$(SCAN_TIMED)/dte_lane_shift_%.sdf: $(LANE)/6_final.odb $(LANE)/6_final_%.spef constraints/dte_lane_shift.sdc flow/sdf.tcl
	@mkdir -p $(SCAN_TIMED)/logs
	$(lane_env) LIB_FILES="$(CELL_LIB_$*) $(call macro_libs,$*,$(LANE_MACROS))" CORNER=$* \
	  SDC_FILE=constraints/dte_lane_shift.sdc SDF_FILE=$@ NUM_CORES=$(SCAN_THREADS); \
	  $(call run_layout,flow/sdf.tcl,$(SCAN_TIMED)/logs/dte_lane_sdf_$*.log)
$(SCAN_TIMED)/dte_top_shift_%.sdf: $(TOP)/6_final.odb $(TOP)/6_final_%.spef $(LANE)/$(LANE_NAME)_%.lib \
  constraints/dte_top_shift.sdc flow/sdf.tcl
	@mkdir -p $(SCAN_TIMED)/logs
	$(top_env) LIB_FILES="$(CELL_LIB_$*) $(call macro_libs,$*,$(TOP_MACROS)) $(LANE)/$(LANE_NAME)_$*.lib" CORNER=$* \
	  SDC_FILE=constraints/dte_top_shift.sdc SDF_FILE=$@ SDF_PARTITIONS=$(LANE_NAME) NUM_CORES=$(SCAN_THREADS); \
	  $(call run_layout,flow/sdf.tcl,$(SCAN_TIMED)/logs/dte_top_sdf_$*.log)

# Scan shift through every chain of the routed levels with the delays of the slow and the fast corner
lane-scan-check-timed: $(SCAN_TIMED)/dte_lane_shift_slow.sdf $(SCAN_TIMED)/dte_lane_shift_fast.sdf
	$(call lane_scan_timed,slow)
	$(call lane_scan_timed,fast)

top-scan-check-timed: $(foreach corner,slow fast,$(SCAN_TIMED)/dte_lane_shift_$(corner).sdf \
  $(SCAN_TIMED)/dte_top_shift_$(corner).sdf)
	$(call top_scan_timed,slow,$(TOP)/6_final.v,$(SCAN_TIMED)/dte_top_shift_slow.sdf,$(TOP)/logs/3_place.log,top_slow)
	$(call top_scan_timed,fast,$(TOP)/6_final.v,$(SCAN_TIMED)/dte_top_shift_fast.sdf,$(TOP)/logs/3_place.log,top_fast)

# Flat timing of the top with the partitions' full netlists, one session for each mode and corner
FLAT = $(BUILD)/flat$(VARIANT)
FLAT_SESSIONS = func.slow shift.slow func.fast shift.fast
flat_env = $(call corner_libs,$(LANE_MACROS) $(TOP_MACROS)) DESIGN_NAME=$(TOP_NAME) LANE_RESULTS=$(LANE) TOP_RESULTS=$(TOP) \
  ADDITIONAL_LEFS="$(LANE_LEFS) $(call macro_lefs,$(TOP_MACROS))"
# The check reads the offsets that the partition is padded for from its shift SDC.
FLAT_PADDING = constraints/dte_lane_shift.sdc
# Budget of core_clk from the top's pin to the partition pins. The derivative's die is 575 um taller,
# so its spine reaches partition 3's pin over 2.55 mm against the base's 2.07 mm, and its budget
# is re-derived from its first trees (specification, section The 4,096-sample derivative, Clocking).
FLAT_SPINE_BUDGET = $(if $(VARIANT),1.3,1.0)
FLAT_INPUTS = $(foreach corner,slow fast,$(LANE)/6_final_$(corner).spef $(TOP)/6_final_$(corner).spef) \
  $(LANE)/6_final.v $(TOP)/6_final.v scripts/flat_timing.tcl \
  scripts/check_flat.py constraints/dte_flat_func.sdc constraints/dte_flat_shift.sdc constraints/dte_top_func.sdc \
  constraints/dte_top_shift.sdc $(FLAT_PADDING)

# Every session of flat timing and the check of its figures: $(1) top's results, $(2) folder
define flat_timing
@for session in $(FLAT_SESSIONS); do \
  mkdir -p $(2)/$$session; \
  $(flat_env) TOP_RESULTS=$(1) MODE=$${session%.*} CORNER=$${session#*.} RESULTS_DIR=$(2)/$$session \
    $(LAYOUT) scripts/flat_timing.tcl > $(2)/$$session/session.log 2>&1 \
    || { tail -20 $(2)/$$session/session.log; exit 1; }; \
done
python3 scripts/check_flat.py --padding $(FLAT_PADDING) --spine-budget $(FLAT_SPINE_BUDGET) $(foreach session,$(FLAT_SESSIONS),$(2)/$(session)/figures.txt)
endef

flat-timing: $(FLAT_INPUTS)
	$(call flat_timing,$(TOP),$(FLAT))

# The flat timing check must fail on each fault of tests/cases/flat_faults.txt, and name the items
# listed there. Faults of the figures file and of the padding are made from the clean session of
# flat-timing: $(1) top's results, $(2) folder
define flat_faults
@mkdir -p $(2)/faults; passed=0; failed=0; \
while read -r fault mode corner constraints expected; do \
  case "$$fault" in ''|\#*) continue;; esac; \
  name=$$fault.$$mode.$$corner; \
  if [ "$$constraints" = - ]; then constraints=; else name=$$name.$$(basename $$constraints .sdc); fi; \
  dir=$(2)/faults/$$name; rm -rf $$dir; mkdir -p $$dir; padding=$(FLAT_PADDING); \
  case $$fault in \
  file_*) \
    clean=$(2)/$$mode.$$corner/figures.txt; \
    [ -f $$clean ] || { echo "fault $$name: no clean figures, run flat-timing first"; failed=$$((failed + 1)); continue; }; \
    case $$fault in \
    file_truncated) sed '$$d' $$clean > $$dir/figures.txt;; \
    file_garbled) sed '5s/=/ /' $$clean > $$dir/figures.txt;; \
    file_missing) ;; \
    file_headless) sed '1d' $$clean > $$dir/figures.txt;; \
    file_padding) cp $$clean $$dir/figures.txt; padding=$$dir/$$(basename $(FLAT_PADDING)); \
      sed '/^set_clock_latency .*core_clk/d' $(FLAT_PADDING) > $$padding;; \
    *) echo "fault $$name: unknown"; failed=$$((failed + 1)); continue;; \
    esac;; \
  *) \
    if ! $(flat_env) TOP_RESULTS=$(1) MODE=$$mode CORNER=$$corner RESULTS_DIR=$$dir FAULT=$$fault SDC_FILE=$$constraints \
      $(LAYOUT) scripts/flat_timing.tcl > $$dir/session.log 2>&1; then \
      echo "fault $$name: the session failed, see $$dir/session.log"; failed=$$((failed + 1)); continue; fi;; \
  esac; \
  if python3 scripts/check_flat.py --padding $$padding --spine-budget $(FLAT_SPINE_BUDGET) $$dir/figures.txt > $$dir/check.log 2>&1; then \
    echo "fault $$name: the check passed"; failed=$$((failed + 1)); continue; fi; \
  missing=; IFS=';' read -ra items <<< "$$expected"; \
  for item in "$${items[@]}"; do grep '^FAIL: ' $$dir/check.log | grep -qF " $$item: " || missing="$$missing [$$item]"; done; \
  if [ -n "$$missing" ]; then echo "fault $$name: not reported:$$missing"; failed=$$((failed + 1)); \
  else echo "fault $$name: reported"; passed=$$((passed + 1)); fi; \
done < tests/cases/flat_faults.txt; \
echo "flat timing faults: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
endef

flat-faults: $(FLAT_INPUTS)
	$(call flat_faults,$(TOP),$(FLAT))

# Correlation with sign-off
# Each routed level is timed in the flow's timer as sign-off times it, one corner a session on that
# corner's rules and with the level's functional sign-off SDC: setup at the slow corner, hold at the
# fast one. The worst slack of each endpoint is then set beside sign-off's own, for the 20 endpoints
# that sign-off reads worst. The sign-off folders are those of a run of its timing checks.
CORRELATION = $(BUILD)/correlation$(VARIANT)
LANE_SIGNOFF ?= $(BUILD)/signoff/$(LANE_NAME)
TOP_SIGNOFF ?= $(BUILD)/signoff/$(TOP_NAME)
signoff_corner = $(patsubst sg13g2_stdcell_%,%,$(basename $(notdir $(CELL_LIB_$(1)))))
correlation_libs_lane = $(CELL_LIB_$(1)) $(call macro_libs,$(1),$(LANE_MACROS))
correlation_libs_top = $(CELL_LIB_$(1)) $(call macro_libs,$(1),$(TOP_MACROS)) $(LANE)/$(LANE_NAME)_$(1).lib

# Endpoint slacks of a level at one corner: $(1) lane or top, $(2) level, $(3) its environment, $(4) corner.
# The derivative's levels take the base's constraints.
correlation_session = $(3) LIB_FILES="$(call correlation_libs_$(1),$(4))" CORNER=$(4) \
  EXTRACTION_RULES=$(RULES)/$(4).rules MODE_SDC=constraints/dte_$(1)_func.sdc REPORTS_DIR=$(CORRELATION) \
  SLACK_FILE=$(CORRELATION)/$(2)_$(4).tsv; $(call run_layout,scripts/correlation.tcl,$(CORRELATION)/$(2)_$(4).log)

# Tables of a level: $(1) level, $(2) its sign-off folder, $(3) slow slacks, $(4) fast slacks
correlation_table = python3 scripts/correlation.py $(1) $(3) $(2)/timing/func/$(call signoff_corner,slow)/sta.tsv \
  $(4) $(2)/timing/func/$(call signoff_corner,fast)/sta.tsv

correlation: $(LANE)/6_final.odb $(TOP)/6_final.odb $(LANE)/$(LANE_NAME)_slow.lib $(LANE)/$(LANE_NAME)_fast.lib \
  $(RULES)/slow.rules $(RULES)/fast.rules scripts/correlation.tcl scripts/correlation.py $(CUT_RESISTANCE) \
  $(LAYOUT_COMMANDS)
	@mkdir -p $(CORRELATION)
	$(call correlation_session,lane,$(LANE_NAME),$(lane_env),slow)
	$(call correlation_session,lane,$(LANE_NAME),$(lane_env),fast)
	$(call correlation_session,top,$(TOP_NAME),$(top_env),slow)
	$(call correlation_session,top,$(TOP_NAME),$(top_env),fast)
	$(call correlation_table,$(LANE_NAME),$(LANE_SIGNOFF),$(CORRELATION)/$(LANE_NAME)_slow.tsv,$(CORRELATION)/$(LANE_NAME)_fast.tsv) \
	  > $(CORRELATION)/$(LANE_NAME).txt
	$(call correlation_table,$(TOP_NAME),$(TOP_SIGNOFF),$(CORRELATION)/$(TOP_NAME)_slow.tsv,$(CORRELATION)/$(TOP_NAME)_fast.tsv) \
	  > $(CORRELATION)/$(TOP_NAME).txt
	@cat $(CORRELATION)/$(LANE_NAME).txt $(CORRELATION)/$(TOP_NAME).txt

# The correlation must stop on a missing sign-off report, a row that it cannot read, a file cut
# short and an endpoint that the flow does not time. The bad inputs are made from the partition's
# files of the last correlation run.
CORRELATION_FAULTS = missing_report garbled_row cut_short untimed_endpoint
correlation-faults:
	@mkdir -p $(CORRELATION)/faults; passed=0; failed=0; \
	slow=$(CORRELATION)/$(LANE_NAME)_slow.tsv; fast=$(CORRELATION)/$(LANE_NAME)_fast.tsv; \
	signoff_slow=$(LANE_SIGNOFF)/timing/func/$(call signoff_corner,slow)/sta.tsv; \
	signoff_fast=$(LANE_SIGNOFF)/timing/func/$(call signoff_corner,fast)/sta.tsv; \
	for file in $$slow $$fast $$signoff_slow $$signoff_fast; do \
	  [ -f $$file ] || { echo "correlation faults: no $$file, run the correlation first"; exit 1; }; done; \
	for fault in $(CORRELATION_FAULTS); do \
	  dir=$(CORRELATION)/faults/$$fault; rm -rf $$dir; mkdir -p $$dir; \
	  flow=$$slow; signoff=$$signoff_slow; \
	  case $$fault in \
	  missing_report) signoff=$$dir/sta.tsv; expected="cannot read";; \
	  garbled_row) signoff=$$dir/sta.tsv; expected="is no number"; \
	    awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "slack" && !done { $$5 = $$5 " ns"; done = 1 } { print }' \
	      $$signoff_slow > $$signoff;; \
	  cut_short) flow=$$dir/slow.tsv; expected="cut short"; sed '$$d' $$slow > $$flow;; \
	  untimed_endpoint) flow=$$dir/slow.tsv; expected="not timed in the flow"; \
	    worst=$$(awk -F'\t' '$$1 == "slack" && $$2 == "max" { print $$5 "\t" $$6 }' $$signoff_slow | sort -g | head -1 | cut -f2); \
	    grep -v -F "	$$worst	" $$slow > $$flow;; \
	  esac; \
	  if python3 scripts/correlation.py $(LANE_NAME) $$flow $$signoff $$fast $$signoff_fast > $$dir/check.log 2>&1; then \
	    echo "fault $$fault: the correlation passed"; failed=$$((failed + 1)); \
	  elif grep -q "^correlation: .*$$expected" $$dir/check.log; then \
	    echo "fault $$fault: reported"; passed=$$((passed + 1)); \
	  else echo "fault $$fault: failed for another reason, see $$dir/check.log"; failed=$$((failed + 1)); fi; \
	done; \
	echo "correlation faults: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Partition's timing view against flat timing
# The top is timed on the partition's Liberty view, as sign-off and the top's flow time it, and
# again flat on the partition's routed netlist, both on the top's own parasitics of the corner:
# setup at slow, hold at fast. The worst slack through every data pin of every partition is set
# side by side for the 20 pins that the view reads worst.
TIMING_MODEL = $(BUILD)/timing_model$(VARIANT)
TIMING_MODEL_INPUTS = $(foreach corner,slow fast,$(LANE)/6_final_$(corner).spef $(TOP)/6_final_$(corner).spef \
  $(LANE)/$(LANE_NAME)_$(corner).lib) $(LANE)/$(LANE_NAME).lef $(LANE)/6_final.v $(TOP)/6_final.v \
  scripts/timing_model.tcl scripts/timing_model.py constraints/dte_top_func.sdc constraints/dte_flat_func.sdc
model_view_env = ADDITIONAL_LEFS="$(TOP_LEFS)" MODE_SDC=constraints/dte_top_func.sdc \
  LIB_FILES="$(CELL_LIB_$(1)) $(call macro_libs,$(1),$(TOP_MACROS)) $(LANE)/$(LANE_NAME)_$(1).lib"
flat_view_env = ADDITIONAL_LEFS="$(LANE_LEFS) $(call macro_lefs,$(TOP_MACROS))" MODE_SDC=constraints/dte_flat_func.sdc \
  LIB_FILES="$(CELL_LIB_$(1)) $(call macro_libs,$(1),$(LANE_MACROS) $(TOP_MACROS))"
TIMING_MODEL_FILES = $(foreach corner,slow fast,$(TIMING_MODEL)/model_$(corner).tsv $(TIMING_MODEL)/flat_$(corner).tsv)

# Pin slacks of one session: $(1) model or flat, $(2) corner
timing_model_session = $(call $(1)_view_env,$(2)) VIEW=$(1) CORNER=$(2) DESIGN_NAME=$(TOP_NAME) LANE_RESULTS=$(LANE) TOP_RESULTS=$(TOP) \
  SLACK_FILE=$(TIMING_MODEL)/$(1)_$(2).tsv $(call run_layout,scripts/timing_model.tcl,$(TIMING_MODEL)/$(1)_$(2).log)

timing-model-check: $(TIMING_MODEL_INPUTS)
	@mkdir -p $(TIMING_MODEL)
	$(call timing_model_session,model,slow)
	$(call timing_model_session,flat,slow)
	$(call timing_model_session,model,fast)
	$(call timing_model_session,flat,fast)
	python3 scripts/timing_model.py $(TIMING_MODEL_FILES) > $(TIMING_MODEL)/table.txt; status=$$?; \
	  cat $(TIMING_MODEL)/table.txt; exit $$status

# The comparison must stop on a missing session file, a file cut short, a row that it cannot read,
# a pin of the view that flat timing does not time and a pin that one session leaves out. The bad
# inputs are made from the files of the last timing-model-check.
TIMING_MODEL_FAULTS = missing_file cut_short garbled_row untimed_pin missing_pin
timing-model-faults:
	@mkdir -p $(TIMING_MODEL)/faults; passed=0; failed=0; \
	for file in $(TIMING_MODEL_FILES); do \
	  [ -f $$file ] || { echo "timing model faults: no $$file, run timing-model-check first"; exit 1; }; done; \
	for fault in $(TIMING_MODEL_FAULTS); do \
	  dir=$(TIMING_MODEL)/faults/$$fault; rm -rf $$dir; mkdir -p $$dir; \
	  model=$(TIMING_MODEL)/model_slow.tsv; flat=$(TIMING_MODEL)/flat_slow.tsv; \
	  case $$fault in \
	  missing_file) flat=$$dir/flat_slow.tsv; expected="cannot read";; \
	  cut_short) flat=$$dir/flat_slow.tsv; expected="cut short"; sed '$$d' $(TIMING_MODEL)/flat_slow.tsv > $$flat;; \
	  garbled_row) flat=$$dir/flat_slow.tsv; expected="is no number"; \
	    awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "slack" && !done { $$4 = $$4 " ns"; done = 1 } { print }' \
	      $(TIMING_MODEL)/flat_slow.tsv > $$flat;; \
	  untimed_pin|missing_pin) flat=$$dir/flat_slow.tsv; \
	    worst=$$(awk -F'\t' '$$1 == "slack" { print $$4 "\t" $$2 }' $$model | sort -g | head -1 | cut -f2); \
	    if [ $$fault = untimed_pin ]; then expected="no flat path through"; \
	      awk -F'\t' -v pin="$$worst" 'BEGIN { OFS = "\t" } $$2 == pin { print "untimed", $$2, $$3; next } { print }' \
	        $(TIMING_MODEL)/flat_slow.tsv > $$flat; \
	    else expected="list different partition pins"; grep -v -F "	$$worst	" $(TIMING_MODEL)/flat_slow.tsv > $$flat; fi;; \
	  esac; \
	  if python3 scripts/timing_model.py $$model $$flat $(TIMING_MODEL)/model_fast.tsv $(TIMING_MODEL)/flat_fast.tsv \
	    > $$dir/check.log 2>&1; then echo "fault $$fault: the comparison passed"; failed=$$((failed + 1)); \
	  elif grep -q "^timing model: .*$$expected" $$dir/check.log; then \
	    echo "fault $$fault: reported"; passed=$$((passed + 1)); \
	  else echo "fault $$fault: failed for another reason, see $$dir/check.log"; failed=$$((failed + 1)); fi; \
	done; \
	echo "timing model faults: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# The rules generator must stop on a rules file that it cannot read
RULES_FAULTS = cut_short short_row unknown_table
rules-faults:
	@mkdir -p $(RULES)/faults; passed=0; failed=0; \
	for fault in $(RULES_FAULTS); do \
	  bad=$(RULES)/faults/$$fault.rules; rm -f $$bad.out; \
	  case $$fault in \
	  cut_short) sed '/^END DIST$$/,$$d' $(KIT_RULES) > $$bad;; \
	  short_row) sed '0,/^0 0 0 /s//0 0 /' $(KIT_RULES) > $$bad;; \
	  unknown_table) sed '0,/^Metal 1 OVER$$/s//Metal 1 ABOVE/' $(KIT_RULES) > $$bad;; \
	  esac; \
	  if cmp -s $$bad $(KIT_RULES); then echo "fault $$fault: the bad input was not made"; failed=$$((failed + 1)); \
	  elif python3 scripts/corner_rules.py $$bad 1.12 $$bad.out > $$bad.log 2>&1; then \
	    echo "fault $$fault: the generator passed"; failed=$$((failed + 1)); \
	  elif [ -e $$bad.out ] || ! grep -q "^corner_rules: $$bad: " $$bad.log; then \
	    echo "fault $$fault: failed for another reason, see $$bad.log"; failed=$$((failed + 1)); \
	  else echo "fault $$fault: reported"; passed=$$((passed + 1)); fi; \
	done; \
	echo "rules faults: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# The top's die and every pin against the table of release 1.2.1's, and the check on a copy of the
# routed top with one pin moved by one Metal3 track, which must fail on that pin alone
# The derivative's floorplan moves the base's pins onto its die and writes their table.
TOP_PINS = $(if $(VARIANT),$(TOP)/pins.tsv,flow/dte_top/pins.tsv)
# The derivative's table holds its signal pins alone.
TOP_PIN_OPTIONS = $(if $(VARIANT),--signals)
ifneq ($(VARIANT),)
$(TOP)/pins.tsv: $(TOP)/2_floorplan.odb ;
endif
.PHONY: top-pin-check top-pin-check-fault
top-pin-check: $(TOP)/6_final.odb $(TOP_PINS) scripts/check_top_pins.py scripts/top_pins.py
	python3 scripts/check_top_pins.py $(TOP_PIN_OPTIONS) $(TOP)/6_final.def $(TOP_PINS)
top-pin-check-fault: $(TOP)/6_final.odb $(TOP_PINS) scripts/check_top_pins.py scripts/top_pins.py
	@mkdir -p $(TOP)/faults
	awk -v pin=tx0_strobe -v step=420 '/^PINS /{pins = 1} /^END PINS/{pins = 0} \
	  pins && $$1 == "-" {moved = ($$2 == pin)} \
	  moved && $$1 == "+" && ($$2 == "PLACED" || $$2 == "FIXED") {$$5 += step; moved = 0} {print}' \
	  $(TOP)/6_final.def > $(TOP)/faults/pin_moved.def
	cmp -s $(TOP)/6_final.def $(TOP)/faults/pin_moved.def && { echo "top pin fault: the bad input was not made"; exit 1; } || true
	python3 scripts/check_top_pins.py $(TOP_PIN_OPTIONS) $(TOP)/faults/pin_moved.def $(TOP_PINS) > $(TOP)/faults/pin_moved.log; \
	  status=$$?; cat $(TOP)/faults/pin_moved.log; \
	  [ $$status -ne 0 ] || { echo "top pin fault: the bad input passed"; exit 1; }; \
	  grep -q '^pin tx0_strobe: ' $(TOP)/faults/pin_moved.log && grep -q '^top pins: [0-9]* passed, 1 failed$$' $(TOP)/faults/pin_moved.log \
	  || { echo "top pin fault: failed for another reason"; exit 1; }
	@echo "top pin fault: the moved pin was reported"

# The kit's extra DRC rules on the top, which a release run of this size leaves out. The run's
# configuration is the top's own with those rules turned on and four times the tools' time-outs.
DRC_EXTRA = $(BUILD)/signoff/$(TOP_NAME).drc_extra
drc-extra: $(TOP)/6_final.gds signoff/$(TOP_NAME).toml
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/$(TOP_NAME).toml > $(TOP)/drc_extra.toml
	grep -q '^extra_rules = true$$' $(TOP)/drc_extra.toml || { echo "drc-extra: no extra_rules line turned on"; exit 1; }
	signoff run $(TOP)/drc_extra.toml --only drc --out $(DRC_EXTRA)

# Hand-off views of both levels: GDS, LEF, Liberty and SPEF of each corner, netlist, and the SDC of both
# modes with the routed level's clock-arrival references written out
view_files = $(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).lef \
  $(foreach corner,$(CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib $(VIEWS)/$(1)/$(1)_$(corner).spef) \
  $(VIEWS)/$(1)/$(1).v $(foreach mode,$(MODES),$(VIEWS)/$(1)/$(1)_$(mode).sdc)
views: $(call view_files,$(LANE_NAME)) $(call view_files,$(TOP_NAME))

$(VIEWS)/%.gds: $(BUILD)/$$(*D)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/%.v: $(BUILD)/$$(*D)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/%.spef: $(BUILD)/$$(*D)/6_final_$$(subst $$(*D)_,,$$(*F)).spef
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/%.lef: $(BUILD)/$$(*D)/$$(*F).lef
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/%.lib: $(BUILD)/$$(*D)/$$(*F).lib
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/$(LANE_NAME)/$(LANE_NAME)_%.sdc: $(LANE)/6_final.odb constraints/dte_lane_%.sdc flow/sdc_view.tcl
	@mkdir -p $(@D)
	$(lane_env) LIB_FILES="$(LANE_SYNTH_LIBS)" MODE_SDC=constraints/dte_lane_$*.sdc VIEW_SDC=$@; \
	  $(call run_layout,flow/sdc_view.tcl,$(LANE)/logs/7_sdc_$*.log)
$(VIEWS)/$(TOP_NAME)/$(TOP_NAME)_%.sdc: $(TOP)/6_final.odb constraints/dte_top_%.sdc flow/sdc_view.tcl
	@mkdir -p $(@D)
	$(top_env) LIB_FILES="$(TOP_SYNTH_LIBS)" MODE_SDC=constraints/dte_top_$*.sdc VIEW_SDC=$@; \
	  $(call run_layout,flow/sdc_view.tcl,$(TOP)/logs/7_sdc_$*.log)

# Hand-off: both levels' views, the RTL, the Gray buses and clock trees of flat timing, and a manifest
# with the size and SHA-256 of every file and the commit they were collected at
HANDOFF = $(BUILD)/handoff$(VARIANT)
HANDOFF_VIEWS = $(patsubst $(VIEWS)/%,$(HANDOFF)/%,$(call view_files,dte_lane) $(call view_files,dte_top))
HANDOFF_RTL = $(patsubst %,$(HANDOFF)/%,$(RTL))
HANDOFF_FLAT = $(HANDOFF)/flat/gray_buses.txt $(HANDOFF)/flat/clock_trees.txt

# The derivative's views, which its own make run builds, go beside the base's.
ifeq ($(VARIANT),)
DERIVATIVE_VIEWS = $(call view_files,dte_lane_4k) $(call view_files,dte_top_4k)
$(DERIVATIVE_VIEWS) &: FORCE
	$(MAKE) VARIANT=_4k views
HANDOFF_VIEWS += $(patsubst $(VIEWS)/%,$(HANDOFF)/%,$(DERIVATIVE_VIEWS))
endif
HANDOFF_FILES = $(HANDOFF_VIEWS) $(HANDOFF_RTL) $(HANDOFF_FLAT)
HANDOFF_FIGURES = $(FLAT)/func.slow/figures.txt $(FLAT)/func.fast/figures.txt

handoff: $(HANDOFF)/manifest.tsv

$(HANDOFF_VIEWS): $(HANDOFF)/%: $(VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_RTL): $(HANDOFF)/%: %
	@mkdir -p $(@D)
	cp $< $@

# Only flat-timing writes the figures, every session at once. A figures file that is missing or
# older than the netlists and parasitics stops the hand-off, so that stale figures never go out.
$(HANDOFF_FIGURES): $(FLAT_INPUTS)
	@echo "handoff: $@ is missing or older than its inputs, run make flat-timing first"; exit 1

$(HANDOFF_FLAT) &: $(HANDOFF_FIGURES) scripts/flat_report.py scripts/check_flat.py
	@mkdir -p $(HANDOFF)/flat
	python3 scripts/flat_report.py --slow $(FLAT)/func.slow/figures.txt --fast $(FLAT)/func.fast/figures.txt \
	  --gray $(HANDOFF)/flat/gray_buses.txt --clocks $(HANDOFF)/flat/clock_trees.txt

$(HANDOFF)/manifest.tsv: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	rm -f $@
	python3 scripts/handoff_manifest.py --root $(HANDOFF) --out $@ $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES))

# Pictures of the placed and the routed levels
images: $(LANE)/$(LANE_NAME).png $(LANE)/$(LANE_NAME)_routed.png $(TOP)/$(TOP_NAME).png $(TOP)/$(TOP_NAME)_routed.png \
  $(LANE)/$(LANE_NAME)_spares.png $(TOP)/$(TOP_NAME)_spares.png
draw = QT_QPA_PLATFORM=offscreen DEF_FILE=$(1) IMAGE_FILE=$@ ADDITIONAL_LEFS="$(2)" \
  $(OPENROAD) -exit -no_init flow/image.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
$(LANE)/$(LANE_NAME).png: $(LANE)/3_place.odb flow/image.tcl
	$(call draw,$(LANE)/3_place.def,$(LANE_LEFS))
$(LANE)/$(LANE_NAME)_routed.png: $(LANE)/6_final.odb flow/image.tcl
	$(call draw,$(LANE)/6_final.def,$(LANE_LEFS))
$(TOP)/$(TOP_NAME).png: $(TOP)/3_place.odb flow/image.tcl
	$(call draw,$(TOP)/3_place.def,$(TOP_LEFS))
$(TOP)/$(TOP_NAME)_routed.png: $(TOP)/6_final.odb flow/image.tcl
	$(call draw,$(TOP)/6_final.def,$(TOP_LEFS))

# The routed levels with their spare groups marked
$(LANE)/$(LANE_NAME)_spares.png: $(LANE)/6_final.odb scripts/spare_picture.py
	python3 scripts/spare_picture.py --def $(LANE)/6_final.def --lef $(SC_LEF) $(LANE_LEFS) --out $@
$(TOP)/$(TOP_NAME)_spares.png: $(TOP)/6_final.odb scripts/spare_picture.py
	python3 scripts/spare_picture.py --def $(TOP)/6_final.def --lef $(SC_LEF) $(TOP_LEFS) --width 1200 --out $@

# Floorplan and scan targets of the placed levels, and of the routed ones
floorplan_check = DESIGN_NAME=$(2) DEF_FILE=$(1) ADDITIONAL_LEFS="$(3)" $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
check-floorplan: $(LANE)/3_place.odb
	$(call floorplan_check,$(LANE)/3_place.def,$(LANE_NAME),$(LANE_LEFS))
	if [ -f $(TOP)/3_place.def ]; then $(call floorplan_check,$(TOP)/3_place.def,$(TOP_NAME),$(TOP_LEFS)); fi
check-floorplan-routed: $(LANE)/6_final.odb $(TOP)/6_final.odb
	$(call floorplan_check,$(LANE)/6_final.def,$(LANE_NAME),$(LANE_LEFS))
	$(call floorplan_check,$(TOP)/6_final.def,$(TOP_NAME),$(TOP_LEFS))

# The floorplan check must fail on each fault of a list in tests/cases, and name the right items:
# $(1) results folder, $(2) design, $(3) LEFs, $(4) list of faults
define floorplan_faults
	@mkdir -p $(1)/faults; passed=0; failed=0; \
	while read -r fault settings expected; do \
	  case "$$fault" in ''|\#*) continue;; esac; \
	  bad=$(1)/faults/$$fault.def; log=$(1)/faults/$$fault.$${settings%.tcl}.log; \
	  DEF_FILE=$(1)/3_place.def BAD_DEF=$$bad FAULT=$$fault ADDITIONAL_LEFS="$(3)" \
	    $(OPENROAD) -exit -no_init tests/cases/floorplan_faults.tcl > $$log.make 2>&1 \
	    || { echo "fault $$fault: the bad input was not made"; failed=$$((failed + 1)); continue; }; \
	  setup=; [ "$$settings" = - ] || setup=$$PWD/tests/cases/$$settings; \
	  if env DESIGN_NAME=$(2) DEF_FILE=$$bad FLOORPLAN_DEF=$(1)/2_floorplan.def ADDITIONAL_LEFS="$(3)" $${setup:+SETUP_FILE=$$setup} \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "fault $$fault: the check passed"; failed=$$((failed + 1)); continue; fi; \
	  missing=; IFS=';' read -ra items <<< "$$expected"; \
	  for item in "$${items[@]}"; do grep -qF "FAIL: $$item:" $$log || missing="$$missing [$$item]"; done; \
	  if [ -n "$$missing" ]; then echo "fault $$fault: not reported:$$missing"; failed=$$((failed + 1)); \
	  else echo "fault $$fault: reported"; passed=$$((passed + 1)); fi; \
	done < $(4); \
	echo "floorplan faults of $(2): $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
endef
check-floorplan-faults: $(LANE)/3_place.odb
	$(call floorplan_faults,$(LANE),$(LANE_NAME),$(LANE_LEFS),tests/cases/floorplan_faults$(VARIANT).txt)
check-floorplan-top-faults: $(TOP)/3_place.odb
	$(call floorplan_faults,$(TOP),$(TOP_NAME),$(TOP_LEFS),tests/cases/floorplan_faults_top$(VARIANT).txt)

# The flow's own checks must stop at each fault of tests/cases/flow_faults.tcl and pass on the
# placed design as it is
FLOW_FAULTS = unmatched_constraint unconstrained_endpoint macro_overlap open_supply
check-flow-faults: $(LANE)/3_place.odb
	@mkdir -p $(LANE)/faults; passed=0; failed=0; \
	for fault in $(FLOW_FAULTS) none; do \
	  log=$(LANE)/faults/flow_$$fault.log; \
	  $(lane_env) LIB_FILES="$(LANE_SYNTH_LIBS)" FAULT=$$fault; \
	  if $(LAYOUT) tests/cases/flow_faults.tcl > $$log 2>&1; then stopped=no; else stopped=yes; fi; \
	  if [ $$fault = none ]; then want=no; else want=yes; fi; \
	  if [ $$stopped = $$want ] && { [ $$want = no ] || grep -q FLOW-ERROR $$log; }; then \
	    echo "fault $$fault: as expected"; passed=$$((passed + 1)); \
	  else echo "fault $$fault: stopped $$stopped, see $$log"; failed=$$((failed + 1)); fi; \
	done; \
	echo "flow faults: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# The history's tap reuse: its unit bench against release 1.2.1's history, with each planted fault
# failing, and the reads of the history banks on the workload run
.PHONY: history-reuse-check history-reads
history-reuse-check:
	$(call history_reuse_check,$(BUILD)/unit/history_reuse)
history-reads:
	$(call history_reads,$(BUILD)/unit/history_reads)

# The other unit benches, each on its clean design and then on each of its planted faults. The path
# engine runs at every interpolator order, its faults at the partition's order 2.
UNIT = $(BUILD)/unit
UNIT_FAULTS = tests/unit/faults
path_engine_pass = ^BENCH PASS \(order $(1)$(comma) [1-9][0-9]* sums checked\)$$
.PHONY: path-engine-check sincos-check lane-shell-check top-unit-check
path-engine-check:
	$(call unit_run,$(UNIT)/path_engine,order_1,tests/unit/path_engine.f,path_engine_tb,$(call path_engine_pass,1),-G INTERP_ORDER=1)
	$(call unit_run,$(UNIT)/path_engine,order_2,tests/unit/path_engine.f,path_engine_tb,$(call path_engine_pass,2),-G INTERP_ORDER=2)
	$(call unit_run,$(UNIT)/path_engine,order_3,tests/unit/path_engine.f,path_engine_tb,$(call path_engine_pass,3),-G INTERP_ORDER=3)
	$(call unit_faults,$(UNIT)/path_engine,tests/unit/path_engine.f,path_engine_tb,$(UNIT_FAULTS)/path_engine)
sincos-check:
	$(call unit_run,$(UNIT)/sincos,clean,tests/unit/sincos.f,sincos_tb,^BENCH PASS \([1-9][0-9]* phases checked\)$$)
	$(call unit_faults,$(UNIT)/sincos,tests/unit/sincos.f,sincos_tb,$(UNIT_FAULTS)/sincos)
lane-shell-check:
	$(call unit_run,$(UNIT)/lane_shell,clean,tests/unit/lane_shell.f,lane_shell_tb,^BENCH PASS \([1-9][0-9]* pops checked\)$$)
	$(call unit_faults,$(UNIT)/lane_shell,tests/unit/lane_shell.f,lane_shell_tb,$(UNIT_FAULTS)/lane_shell)
top-unit-check:
	$(call unit_run,$(UNIT)/top_unit,clean,tests/unit/top_unit.f,top_unit_tb,^[1-9][0-9]* passed$(comma) 0 failed$$)
	$(call unit_faults,$(UNIT)/top_unit,tests/unit/top_unit.f,top_unit_tb,$(UNIT_FAULTS)/top_unit)

# Reads of the history banks against the specification, on the whole bench with a probe bound into
# every bank. Every run must pass and judge some slots, and each planted fault, which only adds reads,
# must fail the relock run on the bank reads. The derivative's bench has probes that judge every
# macro's enable, and its check adds a fault that opens the other macro of a pair on a hit.
HISTORY_READ = $(BUILD)/history_read$(VARIANT)
HISTORY_READ_RUNS = workload reset_each resets relock clock_stop segments limits apb fullscale lanes special clip
HISTORY_READ_FAULTS = reads_every_miss reads_masked_banks reads_enable_stuck $(if $(VARIANT),reads_other_half)
BENCH_SOURCES := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_FILE)")); print(" ".join(d["files"] + d["bench"]["files"]))')
# The bench's defines of the design file, which select the derivative's top
BENCH_DEFINES := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_FILE)"))["bench"].get("defines") or {}; \
  print(" ".join("-D" + (k if v in (None, True) else f"{k}={v}") for k, v in d.items()) if isinstance(d, dict) \
  else " ".join("-D" + k for k in d))')
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])')
SRAM_MODELS = $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v)
BENCH_MODELS = $(SRAM_MODELS) tests/models/sg13g2_slgcp_1.sv

# $(1) folder, $(2) sources, $(3) defines, $(4) planted faults
define history_read_check
rm -rf $(1); $(call bench_build,$(1)/clean,$(BENCH_MODELS) $(2) tb/dte_tb_probes.sv,-Irtl -Itb $(3))
@passed=0; failed=0; \
for run in $(HISTORY_READ_RUNS); do \
  log=$(1)/clean/$$run.log; \
  $(call bench_run,$(1)/clean,+test=$$run,$$log); \
  judged=$$(sed -n 's/^history reads checked in \([0-9]*\) slots.*/\1/p' $$log); \
  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && [ "$${judged:-0}" -gt 0 ]; then \
    echo "run $$run: BENCH PASS, $$(grep '^history reads checked' $$log)"; passed=$$((passed + 1)); \
  else echo "run $$run: failed, see $$log"; grep -m 3 -e '^ERROR' -e '^history reads' $$log; failed=$$((failed + 1)); fi; \
done; \
for fault in $(4); do \
  copy=$(1)/$$fault; mkdir -p $$copy; cp -r rtl $$copy/; \
  patch -s -d $$copy -p1 < tests/faults/$$fault.patch || exit 1; \
  sources=$$(echo " $(2) " | sed "s# rtl/# $$copy/rtl/#g"); \
  $(call bench_build,$$copy,$(BENCH_MODELS) $$sources tb/dte_tb_probes.sv,-I$$copy/rtl -Itb $(3)) || exit 1; \
  $(call bench_run,$$copy,+test=relock,$$copy/relock.log); \
  if grep -q '^ERROR.*history of lane' $$copy/relock.log && ! grep -q '^BENCH PASS' $$copy/relock.log; then \
    echo "fault $$fault: fails, $$(grep -m 1 '^ERROR.*history of lane' $$copy/relock.log | cut -d: -f2-)"; \
    passed=$$((passed + 1)); \
  else echo "fault $$fault: not caught, see $$copy/relock.log"; failed=$$((failed + 1)); fi; \
done; \
echo "history reads: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
endef

.PHONY: history-read-check history-read-check-4k
history-read-check:
	$(call history_read_check,$(HISTORY_READ),$(BENCH_SOURCES),$(BENCH_DEFINES),$(HISTORY_READ_FAULTS))
history-read-check-4k:
	$(MAKE) VARIANT=_4k history-read-check

# Testbench with the synchronizers' late passes
# Every run of the bench, as design.json lists them, goes with +sync_jitter at eight seeds, four at a
# time, and each must end in BENCH PASS. Each bad input of tests/jitter/faults must fail the run that the
# third line of its sed script names, with the error that the second line names.
.PHONY: bench-jitter
JITTER = $(BUILD)/jitter$(VARIANT)
JITTER_RUNS := $(shell python3 -c 'import json; runs = json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]; \
  print(" ".join(run[6:] for run in runs) if all(run.startswith("+test=") for run in runs) else "")')
JITTER_SEEDS = 1 2 3 4 5 6 7 8
JITTER_FAULTS = $(basename $(notdir $(wildcard tests/jitter/faults/*.sed)))
JITTER_MODELS = $(BENCH_MODELS) tb/dte_sync_jitter.sv
JITTER_LOGS = $(foreach run,$(JITTER_RUNS),$(foreach seed,$(JITTER_SEEDS),$(JITTER)/runs/$(run).$(seed).log))
JITTER_FAULT_LOGS = $(foreach fault,$(JITTER_FAULTS),$(JITTER)/faults/$(fault).log)

$(JITTER)/clean/obj/bench: $(JITTER_MODELS) $(BENCH_SOURCES) $(DESIGN_FILE) tools/flow.mk
	$(call bench_build,$(JITTER)/clean,$(JITTER_MODELS) $(BENCH_SOURCES),-Irtl -Itb $(BENCH_DEFINES) -DDTE_SYNC_JITTER)

$(JITTER)/%/obj/bench: tests/jitter/faults/%.sed $(JITTER_MODELS) $(BENCH_SOURCES) tools/flow.mk
	@mkdir -p $(JITTER)/$*
	target=$$(sed -n '1s/^# \([^:]*\):.*/\1/p' $<); copy=$(JITTER)/$*/$$(basename $$target); \
	sed -f $< $$target > $$copy; \
	if cmp -s $$target $$copy; then echo "$*: the bad input was not made"; exit 1; fi; \
	sources=$$(echo " $(JITTER_MODELS) $(BENCH_SOURCES) " | sed "s# $$target # $$copy #"); \
	$(call bench_build,$(JITTER)/$*,$$sources,-I$(JITTER)/$* -Irtl -Itb $(BENCH_DEFINES) -DDTE_SYNC_JITTER)

# The runs go again at every call, and the verdict below reads their logs.
$(JITTER)/runs/%.log: $(JITTER)/clean/obj/bench FORCE
	@mkdir -p $(@D)
	-@$(call bench_run,$(JITTER)/clean,+test=$(basename $*) +seed=$(subst .,,$(suffix $*)) +sync_jitter,$@)
$(JITTER)/faults/%.log: $(JITTER)/%/obj/bench FORCE
	@mkdir -p $(@D)
	-@$(call bench_run,$(JITTER)/$*,+test=$$(sed -n '3s/^# run: //p' tests/jitter/faults/$*.sed) +seed=1 +sync_jitter,$@)

bench-jitter:
	@if [ -z "$(JITTER_RUNS)" ]; then echo "$(DESIGN_FILE) lists no runs as +test=NAME"; exit 1; fi
	$(MAKE) -j 3 $(JITTER)/clean/obj/bench $(foreach fault,$(JITTER_FAULTS),$(JITTER)/$(fault)/obj/bench)
	$(MAKE) -j 4 $(JITTER_LOGS) $(JITTER_FAULT_LOGS)
	@passed=0; failed=0; \
	for log in $(JITTER_LOGS); do \
	  name=$$(basename $$log .log); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  latency=$$(sed -n 's/^FIGURE latency_cycles //p' $$log); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log && grep -q '^synchronizer jitter: 32 synchronizers' $$log; then \
	    echo "run $$name: BENCH PASS, latency $$latency cycles, $$(sed -n 's/^synchronizer jitter: [0-9]* synchronizers, //p' $$log)"; \
	    passed=$$((passed + 1)); \
	  else echo "run $$name: failed, see $$log"; grep -m 3 '^ERROR' $$log; failed=$$((failed + 1)); fi; \
	done; \
	for fault in $(JITTER_FAULTS); do \
	  log=$(JITTER)/faults/$$fault.log; \
	  error=$$(sed -n '2s/^# error: //p' tests/jitter/faults/$$fault.sed); \
	  run=$$(sed -n '3s/^# run: //p' tests/jitter/faults/$$fault.sed); \
	  if [ -z "$$error" ] || [ -z "$$run" ]; then echo "fault $$fault: its script names no error or no run"; failed=$$((failed + 1)); \
	  elif ! grep -q 'BENCH FAIL' $$log; then echo "fault $$fault: the bad input passed"; failed=$$((failed + 1)); \
	  elif grep -Eq "^ERROR at [0-9.]* ns \($$run\): $$error" $$log; then echo "fault $$fault: failed as it must"; passed=$$((passed + 1)); \
	  else echo "fault $$fault: failed for another reason, see $$log"; failed=$$((failed + 1)); fi; \
	done; \
	echo "bench jitter: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# File lists of the reset benches. The derivative's lists take the base's models and bench, the RTL
# files of its design file and its define.
RESET_LISTS = $(BUILD)/reset_lists$(VARIANT)
reset_list = $(if $(VARIANT),$(RESET_LISTS)/$(1).f,tests/reset/$(1).f)
$(RESET_LISTS)/%.f: tests/reset/%.f $(DESIGN_FILE)
	@mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_FILE)"))["files"]))' > $@.rtl
	@grep -q '^rtl/' $@.rtl || { echo "$(DESIGN_FILE) lists no RTL file"; exit 1; }
	awk -v rtl=$@.rtl 'NR == 1 { print "+define+$(VARIANT_DEFINE)" } /^rtl\// { next } \
	  /^tests\// && !done { while ((getline line < rtl) > 0) print line; done = 1 } { print }' $< > $@

# Four-state reset check, with the bad inputs of tests/reset/x_faults/
reset-check: $(call reset_list,reset_x)
	$(call reset_check,$(BUILD)/reset_check$(VARIANT),$(call reset_list,reset_x),tests/reset/x_faults)

# Resets from a random start state, over sixteen seeds, with the bench's planted faults. The runs go
# four at a time (RESET_JOBS in tools/flow.mk).
RESET_SEEDS = 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
.PHONY: reset-random-check
reset-random-check: $(call reset_list,reset_random)
	$(call reset_random_check,$(BUILD)/reset_random$(VARIANT),$(RESET_SEEDS),$(call reset_list,reset_random))

# Proofs that survivors of the sign-off mutant check change no output of their module under any input.
# Each sed script gives the expected result on its second line, and the bad models must differ.
MUTANT_MODELS = $(sort $(wildcard tests/mutants/*.sed))
.PHONY: mutant-proofs
mutant-proofs:
	@[ -n "$(MUTANT_MODELS)" ] || { echo "no models in tests/mutants"; exit 1; }
	@failed=0; \
	for script in $(MUTANT_MODELS); do \
	  name=$$(basename $$script .sed); \
	  expect=$$(sed -n '2s/^# expect: //p' $$script); \
	  result=$$(tests/mutants/prove.sh $$script $(BUILD)/mutant_proofs | tail -1); \
	  case "$$expect:$$result" in \
	    "proved:$$name: proved"|"differs:$$name: differs in frame "*) echo "$$result, as it must";; \
	    *) echo "$$result, expected $$expect"; failed=$$((failed + 1));; \
	  esac; \
	done; \
	echo "mutant proofs: $(words $(MUTANT_MODELS)) models, $$failed wrong"; [ $$failed -eq 0 ]

# Reference model: its own tests, and the test inputs it writes into tests/cases
model-test:
	cd model && python3 -m unittest -q
cases:
	python3 model/make_cases.py

# Sign-off checks that need no layout, at both levels, each in a folder of its own. The faults need
# the sources alone.
# The derivative's mutants and coverage take longer than CI allows, so its sign-off runs them.
SIGNOFF_FUNCTION = $(if $(VARIANT),lock$(comma)design$(comma)bench,lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage$(comma)faults)
SIGNOFF_JOBS ?=
signoff_function = signoff run signoff/$(1).toml --only $(SIGNOFF_FUNCTION) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) \
  --out $(BUILD)/signoff/$(1).function
.PHONY: signoff-function-lane signoff-function-top
signoff-function: signoff-function-lane signoff-function-top
signoff-function-lane:
	$(call signoff_function,$(LANE_NAME))
signoff-function-top:
	$(call signoff_function,$(TOP_NAME))

# Constraints and taps before routing: the placed partition, and the top's synthesized netlist
signoff-early: $(LANE)/3_place.odb lane-abstract $(TOP)/1_synth.v
	signoff run signoff/$(LANE_NAME).toml --early $(LANE)/3_place.def --out $(BUILD)/signoff/$(LANE_NAME).early
	signoff run signoff/$(TOP_NAME).toml --early $(TOP)/1_synth.v --out $(BUILD)/signoff/$(TOP_NAME).early

# Continuous integration: the project's own checks with the partition through placement, its proof and
# sign-off's early checks, in one stream, beside the base's sign-off function runs of both levels and
# the derivative's share, four streams in all. The corner rules are made first, since streams share them.
CI_CHECKS = model-test rules-faults reset-check reset-random-check history-reuse-check history-read-check bench-jitter \
  mutant-proofs path-engine-check sincos-check lane-shell-check top-unit-check lane-place lane-scan-check check-floorplan \
  check-floorplan-faults check-flow-faults lane-proof signoff-early
CI_STREAMS = ci-checks ci-function-lane ci-function-top ci-4k
.PHONY: ci-checks ci-function-lane ci-function-top ci-count
ci: $(CORNER_RULES)
	$(MAKE) -j 4 --output-sync=recurse $(CI_STREAMS)
ci-checks:
	$(MAKE) -j 1 $(CI_CHECKS)
ci-function-lane:
	$(MAKE) -j 1 SIGNOFF_JOBS=5 signoff-function-lane
ci-function-top:
	$(MAKE) -j 1 SIGNOFF_JOBS=5 signoff-function-top
ci-count:
	@echo $(words $(CI_CHECKS) signoff-function-lane signoff-function-top ci-4k)

# The derivative's share of CI: lock, design and bench, and the early checks of both its levels
.PHONY: ci-4k
ci-4k:
	$(MAKE) -j 1 VARIANT=_4k SIGNOFF_JOBS=3 reset-check signoff-function signoff-early

# The project's own checks of the routed levels, which the sign-off command does not make. The
# derivative's list leaves out the unit benches and the mutant proofs, which do not depend on the
# variant, and adds the partition's floorplan faults, which CI runs for the base alone.
SIGNOFF_SCRIPTS = reset-check reset-random-check history-reuse-check history-read-check bench-jitter mutant-proofs path-engine-check \
  sincos-check lane-shell-check top-unit-check lane-scan-check-routed top-scan-check lane-scan-check-timed top-scan-check-timed \
  check-floorplan-routed check-floorplan-top-faults top-pin-check top-pin-check-fault \
  flat-timing flat-faults correlation correlation-faults timing-model-check timing-model-faults
SIGNOFF_SCRIPTS_4k = reset-check reset-random-check history-read-check bench-jitter lane-scan-check-routed top-scan-check \
  lane-scan-check-timed top-scan-check-timed check-floorplan-routed check-floorplan-faults check-floorplan-top-faults \
  top-pin-check top-pin-check-fault flat-timing flat-faults correlation correlation-faults timing-model-check timing-model-faults
signoff-scripts: $(SIGNOFF_SCRIPTS$(VARIANT))

# Whole sign-off of both levels from the routed databases, the partition first, then the project's own
# checks, all of them whatever an earlier one said. Each run must end in SIGNOFF PASS, or OPEN with
# every miss in signoff/pending. RELEASE=1 holds
# the runs to the release bars, where nothing may be open. RECORD=1 writes the runs' figures to
# runs/signoff.csv, against which the next runs' record check compares them.
signoff-levels: all
	status=0; \
	signoff run signoff/$(LANE_NAME).toml $(if $(RELEASE),--release) $(if $(RECORD),--record) --out $(BUILD)/signoff/$(LANE_NAME) \
	  || status=1; \
	signoff run signoff/$(TOP_NAME).toml $(if $(RELEASE),--release) $(if $(RECORD),--record) --out $(BUILD)/signoff/$(TOP_NAME) \
	  || status=1; \
	$(MAKE) signoff-scripts || status=1; \
	exit $$status

# Sign-off of all four levels, the base's two, then the derivative's, and the derivative's alone
.PHONY: signoff-levels signoff-4k
signoff:
	status=0; \
	$(MAKE) VARIANT= signoff-levels || status=1; \
	$(MAKE) VARIANT=_4k signoff-levels || status=1; \
	exit $$status
signoff-4k:
	$(MAKE) VARIANT=_4k signoff-levels

clean:
	rm -rf $(LANE) $(TOP)
