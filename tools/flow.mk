# Tool commands of the implementation flow, included by the top Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Versions go into the stage hashes, so a new tool build redoes its stages.
SYNTHESIS_VERSION := $(shell $(GATESYN) --version 2>&1)
LAYOUT_VERSION := $(shell $(LAYPNR) -version 2>&1)
PROOF_VERSION := $(shell $(EQCHECK) --version 2>&1)

# Synthesis of one level, then a run for the figures by unit: $(1) results folder, $(2) log file
run_synthesis = $(GATESYN) --run-record $(1)/synth_record.json tools/synth.tcl > $(2) 2>&1 \
  || { tail -40 $(2); exit 1; }; \
  SYNTH_UNITS=1 $(GATESYN) tools/synth.tcl > $(2:.log=_units.log) 2>&1 || { tail -40 $(2:.log=_units.log); exit 1; }

# One layout script: $(1) script, $(2) log file
# The scripts reach the layout tool's own commands through the procedures of LAYOUT_COMMANDS.
LAYOUT = $(LAYPNR) -exit
export LAYOUT_COMMANDS = tools/layout.tcl
run_layout = $(LAYOUT) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# Equivalence of the placed partition with its RTL
# The scan outputs are taken off both sides and scan_en is held at 0, since the chains are
# stitched after placement. eqcheck refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the real folder with the inputs one folder below.
# $(1) working folder, $(2) placed netlist without scan outputs, $(3) synthesis stages,
# $(4) Liberty files, $(5) RTL files, $(6) top module, $(7) clocks
define run_proof
rm -rf $(1) && mkdir -p $(1)/inputs
$(GATESYN) ref --top $(6) $(foreach lib,$(4),--lib $(lib)) --remove-port scan_out \
  --findings $(1)/inputs/findings.txt -o $(1)/inputs/reference.v $(5) > $(1)/reference.log 2>&1 \
  || { tail -20 $(1)/reference.log; exit 1; }
cp $(2) $(1)/inputs/placed.v
cp -r $(3) $(1)/inputs/stages
{ echo "input_paths:"; \
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
  echo "  - ['inputs/placed.v', 'inputs/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(6)'"; \
  echo "verilog_design2_top: '$(6)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(space),$(comma) ,$(7))]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['inputs/stages']"; \
  echo "report_json: 'report.json'"; \
  echo "budget_wall_s: 3600"; \
  echo "threads: $(NUM_CORES)"; } > $(1)/job.yaml
cd $(1) && $(EQCHECK) --config job.yaml > proof.log 2>&1 || { tail -40 proof.log; exit 1; }
endef

empty :=
space := $(empty) $(empty)
comma := ,

# Every tool that the flow and the checks call must be installed
TOOLS = $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) openroad signoff verilator python3
tools-check:
	@missing=; for tool in $(TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	if [ -n "$$missing" ]; then echo "missing tools:$$missing"; exit 1; fi

# Four-state reset check in the simulator, which must also fail on its bad input: $(1) folder,
# $(2) file list, $(3) file that the bad input changes, $(4) its sed script, $(5) line that the bad
# input must print
define reset_check
@mkdir -p $(1)
$(POPPY) sim -f $(2) --timescale 1ns/1ps --top reset_x_tb > $(1)/clean.log 2>&1 \
  || { tail -20 $(1)/clean.log; exit 1; }
grep -q "^reset check: 1 passed, 0 failed" $(1)/clean.log
sed -f $(4) $(3) > $(1)/$(notdir $(3))
cmp -s $(3) $(1)/$(notdir $(3)) && { echo "reset check: the bad input was not made"; exit 1; } || true
sed 's#^$(3)#$(1)/$(notdir $(3))#' $(2) > $(1)/fault.f
if $(POPPY) sim -f $(1)/fault.f --timescale 1ns/1ps --top reset_x_tb > $(1)/fault.log 2>&1; \
  then echo "reset check: the bad input passed"; exit 1; fi
grep -q "^$(5)" $(1)/fault.log || { echo "reset check: the bad input failed for another reason"; exit 1; }
@echo "reset check: clean design passed, bad input failed"
endef

reset-check:
	$(call reset_check,$(BUILD)/reset_check,tests/reset/reset_x.f,rtl/dte_deskew.sv,tests/cases/reset_fault.sed,UNKNOWN tx0_strobe)

# Scan shift through every chain in the simulator, on the placed or routed netlists. The chain
# lengths come from the stitching logs, and a run with one chain one flop short must fail.
SCAN_MODELS = +define+FUNCTIONAL $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SCAN_THREADS ?= 4
SCAN_SIM = $(POPPY) sim $(SCAN_MODELS) -nospecify --timescale 1ns/1ps --threads $(SCAN_THREADS) \
  --build-threads $(SCAN_THREADS)
SCAN_SHIFT = tests/scan/scan_shift.sv
scan_length = $$(sed -n 's/^scan: chain $(2) on .*, \([0-9]*\) flops.*/\1/p' $(1) | tail -1)

# Partition chains: $(1) netlist, $(2) log name
define lane_scan
@mkdir -p $(BUILD)/scan_check
[ -f $(1) ] || { echo "scan check: $(1) is missing"; exit 1; }; \
core=$(call scan_length,$(LANE)/logs/3_place.log,0); lane=$(call scan_length,$(LANE)/logs/3_place.log,1); \
[ -n "$$core" ] && [ -n "$$lane" ] || { echo "scan check: no chain lengths in the stitching log"; exit 1; }; \
$(SCAN_SIM) $(1) $(SCAN_SHIFT) tests/scan/lane_shift_tb.sv --top lane_shift_tb +core_chain=$$core +lane_chain=$$lane \
  > $(BUILD)/scan_check/$(2).log 2>&1 || { tail -20 $(BUILD)/scan_check/$(2).log; exit 1; }; \
grep -q "^scan shift: 1 passed, 0 failed" $(BUILD)/scan_check/$(2).log \
  || { echo "scan check: no pass line in $(BUILD)/scan_check/$(2).log"; exit 1; }; \
if $(SCAN_SIM) $(1) $(SCAN_SHIFT) tests/scan/lane_shift_tb.sv --top lane_shift_tb +core_chain=$$((core - 1)) +lane_chain=$$lane \
  > $(BUILD)/scan_check/$(2)_short.log 2>&1; then echo "scan check: a chain one flop short passed"; exit 1; fi; \
grep -q "^chain 0: [0-9]* flops, [0-9]* bits compared, [1-9][0-9]* mismatches" $(BUILD)/scan_check/$(2)_short.log \
  || { echo "scan check: the short chain failed for another reason"; tail -20 $(BUILD)/scan_check/$(2)_short.log; exit 1; }; \
echo "scan check: chains of $$core and $$lane flops shift in $(1), a short chain fails"
endef

lane-scan-check:
	$(call lane_scan,$(LANE)/3_place.v,lane)

lane-scan-check-routed:
	$(call lane_scan,$(LANE)/6_final.v,lane_routed)

# Top chains 2i and 2i+1 are chains 0 and 1 of partition u_lane<i>, joined in the RTL with no flop of
# the top on the way, so they take the partition's lengths. Chains 8 and 9 are stitched in the top.
# $(1) top netlist, $(2) log that gives the top's chain lengths, $(3) log name
define top_scan
@mkdir -p $(BUILD)/scan_check
for netlist in $(LANE)/6_final.v $(1); do [ -f $$netlist ] || { echo "scan check: $$netlist is missing"; exit 1; }; done; \
core=$(call scan_length,$(LANE)/logs/3_place.log,0); lane=$(call scan_length,$(LANE)/logs/3_place.log,1); \
top_core=$(call scan_length,$(2),8); top_apb=$(call scan_length,$(2),9); \
[ -n "$$core" ] && [ -n "$$lane" ] && [ -n "$$top_core" ] && [ -n "$$top_apb" ] \
  || { echo "scan check: no chain lengths in the stitching logs"; exit 1; }; \
lengths=; for index in 0 1 2 3; do lengths="$$lengths +chain$$((2 * index))=$$core +chain$$((2 * index + 1))=$$lane"; done; \
$(SCAN_SIM) $(LANE)/6_final.v $(1) $(SCAN_SHIFT) tests/scan/top_shift_tb.sv --top top_shift_tb $$lengths \
  +chain8=$$top_core +chain9=$$top_apb > $(BUILD)/scan_check/$(3).log 2>&1 \
  || { tail -20 $(BUILD)/scan_check/$(3).log; exit 1; }; \
grep -q "^scan shift: 1 passed, 0 failed" $(BUILD)/scan_check/$(3).log \
  || { echo "scan check: no pass line in $(BUILD)/scan_check/$(3).log"; exit 1; }; \
if $(SCAN_SIM) $(LANE)/6_final.v $(1) $(SCAN_SHIFT) tests/scan/top_shift_tb.sv --top top_shift_tb $$lengths \
  +chain8=$$((top_core - 1)) +chain9=$$top_apb > $(BUILD)/scan_check/$(3)_short.log 2>&1; \
  then echo "scan check: a chain one flop short passed"; exit 1; fi; \
grep -q "^chain 8: [0-9]* flops, [0-9]* bits compared, [1-9][0-9]* mismatches" $(BUILD)/scan_check/$(3)_short.log \
  || { echo "scan check: the short chain failed for another reason"; tail -20 $(BUILD)/scan_check/$(3)_short.log; exit 1; }; \
echo "scan check: top chains of $$core, $$lane, $$top_core and $$top_apb flops shift in $(1), a short chain fails"
endef

top-scan-check:
	$(call top_scan,$(TOP)/6_final.v,$(TOP)/logs/3_place.log,top)

# Timed scan shift
# The shift of lane_scan and top_scan on the routed netlists, with the cell models' specify blocks
# and the delays of one corner from laypnr's SDF of the shift mode. The slow corner takes the SDF's
# maximum values and the fast corner its minimum. Every chain must shift without a timing-check
# violation, poppy must report each file annotated in full, the bench must see a delay behind
# every scan_out, and a chain one flop short must fail.
# With -tchk_xgen a violation at a cell turns its output to X. poppy times the SRAMs at their pins
# and only reports their checks, so a violation there fails the check without spoiling the shift.
SCAN_TIMED = $(BUILD)/scan_timed
SCAN_SDF_slow = max
SCAN_SDF_fast = min
SCAN_TIMED_SIM = $(POPPY) sim $(SCAN_MODELS) +neg_tchk -sdf_port_wires -tchk_xgen --timescale 1ns/1ps \
  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS)
scan_sdf = -sdf $(SCAN_SDF_$(1)):$(2)=$(3)

# Checks of a timed run: $(1) log, $(2) chains, $(3) files annotated
define timed_scan_log
grep -q "^scan shift: 1 passed, 0 failed" $(1) || { echo "timed scan check: no pass line in $(1)"; exit 1; }; \
[ "$$(grep -c '^\[sdf\] .*: cells \([0-9]*\)/\1 matched (0 not found, .* parse errors 0;' $(1))" = $(3) ] \
  || { echo "timed scan check: not every SDF file was annotated in full, see $(1)"; exit 1; }; \
[ "$$(grep -c '^scan_out\[[0-9]*\] delay: [0-9.]* to [0-9.]* ns' $(1))" = $(2) ] \
  || { echo "timed scan check: a scan_out shows no delay behind the clock in $(1)"; exit 1; }; \
grep -q '^\[tchk\] .*: 0 violation(s)' $(1) \
  || { echo "timed scan check: timing-check violations, see $(1:.log=_violations.tsv)"; \
       grep '^\[tchk\]' $(1); head -20 $(1:.log=_violations.tsv); exit 1; }
endef

# Partition chains at one corner: $(1) corner
define lane_scan_timed
@mkdir -p $(SCAN_TIMED)
for file in $(LANE)/6_final.v $(SCAN_TIMED)/dte_lane_shift_$(1).sdf; do \
  [ -f $$file ] || { echo "timed scan check: $$file is missing"; exit 1; }; done; \
core=$(call scan_length,$(LANE)/logs/3_place.log,0); lane=$(call scan_length,$(LANE)/logs/3_place.log,1); \
[ -n "$$core" ] && [ -n "$$lane" ] || { echo "timed scan check: no chain lengths in the stitching log"; exit 1; }; \
run="$(SCAN_TIMED_SIM) $(call scan_sdf,$(1),lane_shift_tb.dut,$(SCAN_TIMED)/dte_lane_shift_$(1).sdf) \
  $(LANE)/6_final.v $(SCAN_SHIFT) tests/scan/lane_shift_tb.sv tests/scan/scan_out_delay.sv tests/scan/lane_shift_sdf.sv \
  --top lane_shift_tb --top lane_shift_sdf"; \
$$run -tchk_report $(SCAN_TIMED)/lane_$(1)_violations.tsv +core_chain=$$core +lane_chain=$$lane \
  > $(SCAN_TIMED)/lane_$(1).log 2>&1 || { tail -20 $(SCAN_TIMED)/lane_$(1).log; exit 1; }; \
$(call timed_scan_log,$(SCAN_TIMED)/lane_$(1).log,2,1); \
if $$run -tchk_report $(SCAN_TIMED)/lane_$(1)_short_violations.tsv +core_chain=$$((core - 1)) +lane_chain=$$lane \
  > $(SCAN_TIMED)/lane_$(1)_short.log 2>&1; then echo "timed scan check: a chain one flop short passed"; exit 1; fi; \
grep -q "^chain 0: [0-9]* flops, [0-9]* bits compared, [1-9][0-9]* mismatches" $(SCAN_TIMED)/lane_$(1)_short.log \
  || { echo "timed scan check: the short chain failed for another reason"; tail -20 $(SCAN_TIMED)/lane_$(1)_short.log; exit 1; }; \
echo "timed scan check ($(1)): chains of $$core and $$lane flops shift in $(LANE)/6_final.v, a short chain fails"; \
grep '^scan_out\[' $(SCAN_TIMED)/lane_$(1).log
endef

# Top chains at one corner, with the partition's file under each partition instance: $(1) corner
# poppy resolves no top wire that ends at a partition pin (500 in the top's file, at most 53 ps on
# scan_in at the slow corner) and says so in its summary, which the check accepts.
define top_scan_timed
@mkdir -p $(SCAN_TIMED)
for file in $(LANE)/6_final.v $(TOP)/6_final.v $(SCAN_TIMED)/dte_lane_shift_$(1).sdf $(SCAN_TIMED)/dte_top_shift_$(1).sdf; do \
  [ -f $$file ] || { echo "timed scan check: $$file is missing"; exit 1; }; done; \
core=$(call scan_length,$(LANE)/logs/3_place.log,0); lane=$(call scan_length,$(LANE)/logs/3_place.log,1); \
top_core=$(call scan_length,$(TOP)/logs/3_place.log,8); top_apb=$(call scan_length,$(TOP)/logs/3_place.log,9); \
[ -n "$$core" ] && [ -n "$$lane" ] && [ -n "$$top_core" ] && [ -n "$$top_apb" ] \
  || { echo "timed scan check: no chain lengths in the stitching logs"; exit 1; }; \
lengths=; for index in 0 1 2 3; do lengths="$$lengths +chain$$((2 * index))=$$core +chain$$((2 * index + 1))=$$lane"; done; \
run="$(SCAN_TIMED_SIM) $(call scan_sdf,$(1),top_shift_tb.dut,$(SCAN_TIMED)/dte_top_shift_$(1).sdf) \
  $(foreach index,0 1 2 3,$(call scan_sdf,$(1),top_shift_tb.dut.u_lane$(index),$(SCAN_TIMED)/dte_lane_shift_$(1).sdf)) \
  $(LANE)/6_final.v $(TOP)/6_final.v $(SCAN_SHIFT) tests/scan/top_shift_tb.sv tests/scan/scan_out_delay.sv \
  tests/scan/top_shift_sdf.sv --top top_shift_tb --top top_shift_sdf $$lengths +chain9=$$top_apb"; \
$$run -tchk_report $(SCAN_TIMED)/top_$(1)_violations.tsv +chain8=$$top_core \
  > $(SCAN_TIMED)/top_$(1).log 2>&1 || { tail -20 $(SCAN_TIMED)/top_$(1).log; exit 1; }; \
$(call timed_scan_log,$(SCAN_TIMED)/top_$(1).log,10,5); \
if $$run -tchk_report $(SCAN_TIMED)/top_$(1)_short_violations.tsv +chain8=$$((top_core - 1)) \
  > $(SCAN_TIMED)/top_$(1)_short.log 2>&1; then echo "timed scan check: a chain one flop short passed"; exit 1; fi; \
grep -q "^chain 8: [0-9]* flops, [0-9]* bits compared, [1-9][0-9]* mismatches" $(SCAN_TIMED)/top_$(1)_short.log \
  || { echo "timed scan check: the short chain failed for another reason"; tail -20 $(SCAN_TIMED)/top_$(1)_short.log; exit 1; }; \
echo "timed scan check ($(1)): top chains of $$core, $$lane, $$top_core and $$top_apb flops shift in $(TOP)/6_final.v, a short chain fails"; \
grep '^scan_out\[' $(SCAN_TIMED)/top_$(1).log
endef
