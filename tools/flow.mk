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
TOOLS = $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) openroad signoff verilator python3 yosys yosys-abc
tools-check:
	@missing=; for tool in $(TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	if [ -n "$$missing" ]; then echo "missing tools:$$missing"; exit 1; fi

# Four-state reset check in the simulator, which must also fail on each bad input of $(3), a folder
# of sed scripts. The first line of a script names the RTL file that it changes, the second the line
# that the bad input must print (# error: LINE). A bad input of a file that the derivative has its own
# copy of (rtl/NAME_4k.sv in its file list) goes into that copy. $(1) folder, $(2) file list
define reset_check
@mkdir -p $(1)
$(POPPY) sim -f $(2) --timescale 1ns/1ps --top reset_x_tb > $(1)/clean.log 2>&1 \
  || { tail -20 $(1)/clean.log; exit 1; }
grep -q "^reset check: 1 passed, 0 failed" $(1)/clean.log
@ls $(3)/*.sed > /dev/null || exit 1; \
count=0; \
for script in $(3)/*.sed; do \
  name=$$(basename $$script .sed); \
  target=$$(sed -n '1s/^# \([^:]*\):.*/\1/p' $$script); \
  error=$$(sed -n '2s/^# error: //p' $$script); \
  [ -f "$$target" ] || { echo "$$name: no RTL file on its first line"; exit 1; }; \
  [ -n "$$error" ] || { echo "$$name: no error on its second line"; exit 1; }; \
  own=$${target%.sv}$(VARIANT).sv; grep -qx "$$own" $(2) && target=$$own; \
  grep -qx "$$target" $(2) || { echo "$$name: $$target is not in $(2)"; exit 1; }; \
  mkdir -p $(1)/$$name; \
  sed -f $$script $$target > $(1)/$$name/$$(basename $$target); \
  if cmp -s $$target $(1)/$$name/$$(basename $$target); then echo "$$name: the bad input was not made"; exit 1; fi; \
  sed "s#^$$target\$$#$(1)/$$name/$$(basename $$target)#" $(2) > $(1)/$$name/fault.f; \
  if $(POPPY) sim -f $(1)/$$name/fault.f --timescale 1ns/1ps --top reset_x_tb > $(1)/$$name/fault.log 2>&1; \
    then echo "$$name: the bad input passed"; exit 1; fi; \
  grep -Eq "^$$error" $(1)/$$name/fault.log || { echo "$$name: the bad input failed for another reason"; exit 1; }; \
  echo "$$name: failed as it must"; count=$$((count + 1)); \
done; \
echo "reset check: clean design passed, $$count bad inputs failed"
endef

# Unit bench of the history's tap reuse in the simulator, which must also fail on each bad input
# with the error that the second line of its sed script names, at the base's size and then at the
# derivative's with the faults of tests/unit/faults/derivative: $(1) folder
define history_reuse_check
@mkdir -p $(1)
$(POPPY) sim -f tests/unit/history_reuse.f --timescale 1ns/1ps --top history_reuse_tb --threads 4 > $(1)/clean.log 2>&1 \
  || { tail -20 $(1)/clean.log; exit 1; }
grep -q "^history reuse: 15 passed, 0 failed" $(1)/clean.log
@for script in tests/unit/faults/*.sed; do \
  name=$$(basename $$script .sed); \
  target=$$(sed -n '1s/^# \([^:]*\):.*/\1/p' $$script); \
  error=$$(sed -n '2s/^# error: //p' $$script); \
  mkdir -p $(1)/$$name; \
  sed -f $$script $$target > $(1)/$$name/$$(basename $$target); \
  if cmp -s $$target $(1)/$$name/$$(basename $$target); then echo "$$name: the bad input was not made"; exit 1; fi; \
  sed "s#^$$target\$$#$(1)/$$name/$$(basename $$target)#" tests/unit/history_reuse.f > $(1)/$$name/fault.f; \
  if $(POPPY) sim -f $(1)/$$name/fault.f --timescale 1ns/1ps --top history_reuse_tb --threads 4 > $(1)/$$name/fault.log 2>&1; \
    then echo "$$name: the bad input passed"; exit 1; fi; \
  grep -Eq "^ERROR: tests/unit/history_reuse_tb.sv:[0-9]+: $$error" $(1)/$$name/fault.log \
    || { echo "$$name: the bad input failed for another reason"; exit 1; }; \
  echo "$$name: failed as it must"; \
done
$(POPPY) sim -f tests/unit/history_reuse.f --timescale 1ns/1ps --top history_reuse_tb -G HISTORY_SAMPLES=4096 --threads 4 \
  > $(1)/derivative.log 2>&1 || { tail -20 $(1)/derivative.log; exit 1; }
grep -q "^history reuse: 3 passed, 0 failed" $(1)/derivative.log
@ls tests/unit/faults/derivative/*.sed > /dev/null 2>&1 || { echo "tests/unit/faults/derivative: no planted fault"; exit 1; }
@for script in tests/unit/faults/derivative/*.sed; do \
  name=derivative_$$(basename $$script .sed); \
  target=$$(sed -n '1s/^# \([^:]*\):.*/\1/p' $$script); \
  error=$$(sed -n '2s/^# error: //p' $$script); \
  mkdir -p $(1)/$$name; \
  sed -f $$script $$target > $(1)/$$name/$$(basename $$target); \
  if cmp -s $$target $(1)/$$name/$$(basename $$target); then echo "$$name: the bad input was not made"; exit 1; fi; \
  sed "s#^$$target\$$#$(1)/$$name/$$(basename $$target)#" tests/unit/history_reuse.f > $(1)/$$name/fault.f; \
  if $(POPPY) sim -f $(1)/$$name/fault.f --timescale 1ns/1ps --top history_reuse_tb -G HISTORY_SAMPLES=4096 --threads 4 \
    > $(1)/$$name/fault.log 2>&1; then echo "$$name: the bad input passed"; exit 1; fi; \
  grep -Eq "^ERROR: tests/unit/history_reuse_tb.sv:[0-9]+: $$error" $(1)/$$name/fault.log \
    || { echo "$$name: the bad input failed for another reason"; exit 1; }; \
  echo "$$name: failed as it must"; \
done
@echo "history reuse: clean design passed at both sizes, every bad input failed"
endef

# Reads of the history banks on the bench's workload run, counted by a monitor beside the bench:
# $(1) folder
define history_reads
@mkdir -p $(1)
$(POPPY) sim -f tests/unit/history_reads.f --timescale 1ns/1ps --top dte_tb --top history_reads +test=workload \
  --threads 4 > $(1)/reads.log 2>&1 || { tail -20 $(1)/reads.log; exit 1; }
grep "^lane [0-3]: " $(1)/reads.log
endef

# Other unit benches. A clean run must exit 0 and print its pass line, whose count must not be 0:
# $(1) folder, $(2) log name, $(3) file list, $(4) top module, $(5) pass line as an extended regular
# expression, $(6) further simulator options
define unit_run
@mkdir -p $(1)
timeout 600 $(POPPY) sim -f $(3) --timescale 1ns/1ps --top $(4) $(6) --threads 4 > $(1)/$(2).log 2>&1 \
  || { tail -20 $(1)/$(2).log; echo "$(2): the run failed"; exit 1; }
@grep -E "$(5)" $(1)/$(2).log || { tail -20 $(1)/$(2).log; echo "$(2): no pass line"; exit 1; }
endef

# Planted faults of a unit bench, each of which must fail it with the error that the second line of
# its sed script names: $(1) folder, $(2) file list, $(3) top module, $(4) folder of sed scripts
define unit_faults
@ls $(4)/*.sed > /dev/null 2>&1 || { echo "$(4): no planted fault"; exit 1; }
@count=0; for script in $(4)/*.sed; do \
  name=$$(basename $$script .sed); \
  target=$$(sed -n '1s/^# \([^:]*\):.*/\1/p' $$script); \
  error=$$(sed -n '2s/^# error: //p' $$script); \
  if [ -z "$$target" ] || [ -z "$$error" ]; then echo "$$name: no file or error named"; exit 1; fi; \
  mkdir -p $(1)/$$name; \
  sed -f $$script $$target > $(1)/$$name/$$(basename $$target); \
  if cmp -s $$target $(1)/$$name/$$(basename $$target); then echo "$$name: the bad input was not made"; exit 1; fi; \
  sed "s#^$$target\$$#$(1)/$$name/$$(basename $$target)#" $(2) > $(1)/$$name/fault.f; \
  grep -q "^$(1)/$$name/" $(1)/$$name/fault.f || { echo "$$name: $$target is not in $(2)"; exit 1; }; \
  if timeout 600 $(POPPY) sim -f $(1)/$$name/fault.f --timescale 1ns/1ps --top $(3) --threads 4 \
    > $(1)/$$name/fault.log 2>&1; then echo "$$name: the bad input passed"; exit 1; fi; \
  grep -Eq "$$error" $(1)/$$name/fault.log || { echo "$$name: the bad input failed for another reason"; exit 1; }; \
  echo "$$name: failed as it must"; count=$$((count + 1)); \
done; echo "$(notdir $(4)): $$count planted faults failed the bench"
endef

# Resets from a random start state in the simulator: every seed must pass, each bad input of
# tests/reset/faults must fail with the error that its second line names, and each recorded
# survivor must still pass every seed. A bad input is run on the first seed, or on the seed that a
# "# seed: N" third line names when the first seed draws no state that shows it. A bad input of a
# file that the derivative has its own copy of (rtl/NAME_4k.sv in its file list) goes into that copy.
# The runs go RESET_JOBS at a time, and the verdicts read their logs afterwards. $(1) folder,
# $(2) seeds, $(3) file list
RESET_JOBS ?= 4
RESET_RANDOM = timeout 120 $(POPPY) sim --timescale 1ns/1ps --top reset_random_tb \
  --two-state-module $(TOP_NAME) --two-state-untimed
define reset_random_check
@mkdir -p $(1); rm -f $(1)/runs.txt; \
for seed in $(2); do echo "$(3) $$seed $(1)/seed_$$seed.log" >> $(1)/runs.txt; done; \
ls tests/reset/faults/*.sed > /dev/null || exit 1; \
for script in tests/reset/faults/*.sed; do \
  name=$$(basename $$script .sed); \
  target=$$(sed -n '1s/^# \([^:]*\):.*/\1/p' $$script); \
  error=$$(sed -n '2s/^# error: //p' $$script); \
  seed=$$(sed -n '3s/^# seed: \([0-9][0-9]*\)$$/\1/p' $$script); \
  [ -f "$$target" ] || { echo "$$name: no RTL file on its first line"; exit 1; }; \
  own=$${target%.sv}$(VARIANT).sv; grep -qx "$$own" $(3) && target=$$own; \
  [ -n "$$error" ] || sed -n '2p' $$script | grep -q '^# survives: ' \
    || { echo "$$name: neither an error nor a survivor's reason on its second line"; exit 1; }; \
  mkdir -p $(1)/$$name; \
  sed -f $$script $$target > $(1)/$$name/$$(basename $$target); \
  if cmp -s $$target $(1)/$$name/$$(basename $$target); then echo "$$name: the bad input was not made"; exit 1; fi; \
  sed "s#^$$target\$$#$(1)/$$name/$$(basename $$target)#" $(3) > $(1)/$$name/fault.f; \
  if [ -n "$$error" ]; then \
    echo "$(1)/$$name/fault.f $${seed:-$(firstword $(2))} $(1)/$$name/seed_$${seed:-$(firstword $(2))}.log" >> $(1)/runs.txt; \
  else \
    [ -z "$$seed" ] || { echo "$$name: a recorded survivor runs every seed and names none"; exit 1; }; \
    for seed in $(2); do echo "$(1)/$$name/fault.f $$seed $(1)/$$name/seed_$$seed.log" >> $(1)/runs.txt; done; \
  fi; \
done
@xargs -L 1 -P $(RESET_JOBS) sh -c 'rm -f "$$3.rc"; $(RESET_RANDOM) -f "$$1" --two-state=random:$$2 +seed=$$2 \
  > "$$3" 2>&1; echo $$? > "$$3.rc"' run < $(1)/runs.txt
@failed=0; passed=0; \
for seed in $(2); do \
  log=$(1)/seed_$$seed.log; \
  if [ "$$(cat $$log.rc 2>/dev/null)" != 0 ]; then tail -20 $$log; echo "seed $$seed: failed"; failed=$$((failed + 1)); \
  elif ! grep -Eq "^reset random: [1-9][0-9]* passed, 0 failed$$" $$log; then echo "seed $$seed: no closing line"; failed=$$((failed + 1)); \
  else echo "seed $$seed: $$(grep -E '^(reset random|stale requests):' $$log | tr '\n' ' ')"; passed=$$((passed + 1)); fi; \
done; \
caught=0; survived=0; \
for script in tests/reset/faults/*.sed; do \
  name=$$(basename $$script .sed); \
  error=$$(sed -n '2s/^# error: //p' $$script); \
  seed=$$(sed -n '3s/^# seed: \([0-9][0-9]*\)$$/\1/p' $$script); \
  if [ -n "$$error" ]; then \
    seed=$${seed:-$(firstword $(2))}; log=$(1)/$$name/seed_$$seed.log; \
    if [ "$$(cat $$log.rc 2>/dev/null)" = 0 ]; then echo "$$name: the bad input passed seed $$seed"; failed=$$((failed + 1)); \
    elif ! grep -Eq "^ERROR: [^:]*: $$error" $$log; then echo "$$name: the bad input failed seed $$seed for another reason"; failed=$$((failed + 1)); \
    else echo "$$name: failed seed $$seed as it must"; caught=$$((caught + 1)); fi; \
  else \
    ok=1; \
    for seed in $(2); do \
      log=$(1)/$$name/seed_$$seed.log; \
      [ "$$(cat $$log.rc 2>/dev/null)" = 0 ] && grep -Eq "^reset random: [1-9][0-9]* passed, 0 failed$$" $$log \
        || { echo "$$name: the recorded survivor failed seed $$seed"; ok=0; }; \
    done; \
    if [ $$ok = 1 ]; then echo "$$name: survived every seed, as recorded"; survived=$$((survived + 1)); \
    else failed=$$((failed + 1)); fi; \
  fi; \
done; \
echo "reset random: $$passed of $(words $(2)) seeds passed, $$caught bad inputs failed, $$survived survivors passed, $$failed wrong"; \
[ $$failed -eq 0 ]
endef

# Scan shift through every chain in the simulator, on the placed or routed netlists, with the chain
# lengths from the stitching logs. The timed runs take the cell models' specify blocks and the delays
# of one corner from laypnr's SDF of the shift mode. Every run also shifts one chain one flop short,
# which must fail. The derivative's benches are built with its define.
SCAN_THREADS ?= 4
SCAN_TIMED = $(BUILD)/scan_timed$(VARIANT)
SCAN_CHECK = python3 tools/scan_check.py --simulator $(POPPY) --kit $(KIT) --threads $(SCAN_THREADS) \
  --lane-log $(LANE)/logs/3_place.log $(addprefix --define ,$(VARIANT_DEFINE))

# Partition chains: $(1) netlist, $(2) log name
lane_scan = $(SCAN_CHECK) --lane $(1) --log $(BUILD)/scan_check$(VARIANT)/$(2).log

lane-scan-check:
	$(call lane_scan,$(LANE)/3_place.v,lane)

lane-scan-check-routed:
	$(call lane_scan,$(LANE)/6_final.v,lane_routed)

# Top chains: $(1) top netlist, $(2) log that gives the top's chain lengths, $(3) log name
top_scan = $(SCAN_CHECK) --lane $(LANE)/6_final.v --top $(1) --top-log $(2) --log $(BUILD)/scan_check$(VARIANT)/$(3).log

top-scan-check:
	$(call top_scan,$(TOP)/6_final.v,$(TOP)/logs/3_place.log,top)

# Timed partition chains: $(1) corner
lane_scan_timed = $(SCAN_CHECK) --corner $(1) --lane $(LANE)/6_final.v --lane-sdf $(SCAN_TIMED)/dte_lane_shift_$(1).sdf \
  --log $(SCAN_TIMED)/lane_$(1).log

# Timed top chains, with the partition's file under each partition instance: $(1) corner, $(2) top
# netlist, $(3) top's SDF of that corner, $(4) log that gives the top's chain lengths, $(5) log name
top_scan_timed = $(SCAN_CHECK) --corner $(1) --lane $(LANE)/6_final.v --lane-sdf $(SCAN_TIMED)/dte_lane_shift_$(1).sdf \
  --top $(2) --top-sdf $(3) --top-log $(4) --log $(SCAN_TIMED)/$(5).log

# Testbench through the simulator's Verilator interface, with the options of sign-off's bench build:
# $(1) folder, $(2) sources, $(3) include folders and defines
bench_build = mkdir -p $(1) && $(POPPY) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique \
  --x-assign unique -j 4 --Mdir $(1)/obj --top-module dte_tb -o bench $(3) $(2) > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; exit 1; }

# One run of that bench from the project's root, with sign-off's simulator seed and the first clock's
# period last: $(1) folder, $(2) plusargs, $(3) log
bench_run = timeout 300 $(1)/obj/bench +verilator+seed+1 $(2) +period_ns=$(BENCH_PERIOD) > $(3) 2>&1
