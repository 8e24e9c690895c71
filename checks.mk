include tools/check_commands.mk

CHECK_THREADS := 4
SCAN_CHAINS := 36
BENCH_MODELS := $(filter macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))'))
MACRO_MODELS := $(filter macros/fake%,$(BENCH_MODELS))

.PHONY: checks checks-bad equivalence equivalence-bad scan-shift scan-shift-bad reset-sim reset-sim-bad
.PHONY: clock-reports clock-reports-bad

checks: equivalence scan-shift reset-sim clock-reports

checks-bad: equivalence-bad scan-shift-bad reset-sim-bad clock-reports-bad

# equivalence of the flow's last netlist to the RTL
EQUIVALENCE := $(BUILD)/equivalence
EQUIVALENCE_STAGE ?= 9_place
EQUIVALENCE_NETLIST := $(LAYOUT)/$(EQUIVALENCE_STAGE).v

# The stages do not change the netlist, so this run must give the flow's netlist byte for byte.
$(EQUIVALENCE)/synth/synth.v: $(SYNTH)/synth.v tools/synth_stages.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_OUT=$(@D) SYNTH_STAGES=$(@D)/stages SYNTH_THREADS=$(CHECK_THREADS) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_SDC=constraints/func.sdc MACROS="$(MACROS)" \
	$(call synthesize_stages,$(EQUIVALENCE)/synth.log) || { tail -n 20 $(EQUIVALENCE)/synth.log; exit 1; }
	@cmp -s $@ $(SYNTH)/synth.v || { echo "equivalence: the netlist with stages differs from $(SYNTH)/synth.v"; exit 1; }

equivalence: $(LAYOUT)/$(EQUIVALENCE_STAGE).odb $(EQUIVALENCE)/synth/synth.v
	$(call check_equivalence,$(EQUIVALENCE)/run,$(EQUIVALENCE_NETLIST),$(EQUIVALENCE)/synth/stages)

# the gate behind pu_ready swapped for its dual: the check must prove a difference
equivalence-bad: $(LAYOUT)/$(EQUIVALENCE_STAGE).odb $(EQUIVALENCE)/synth/synth.v
	mkdir -p $(EQUIVALENCE)/bad
	python3 tests/cases/equivalence/mutate.py $(EQUIVALENCE_NETLIST) pu_ready $(EQUIVALENCE)/bad/netlist.v
	@status=0; \
	$(call check_equivalence,$(EQUIVALENCE)/bad/run,$(EQUIVALENCE)/bad/netlist.v,$(EQUIVALENCE)/synth/stages) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "equivalence-bad: exit $$status, where a proved difference (exit 1) was due"; exit 1; fi; \
	echo "equivalence-bad: caught"

# scan shift through every chain of a netlist at 200 MHz
SCAN_SHIFT := $(BUILD)/scan_shift
SCAN_SHIFT_STAGE ?= 9_place
SCAN_SHIFT_NETLIST := $(LAYOUT)/$(SCAN_SHIFT_STAGE).v
SCAN_CHAIN_REPORT := $(REPORTS)/scan_chains.txt
CELL_MODELS := $(foreach vt,R L SL,$(SCAN_SHIFT)/models/cells_$(vt).v)

# The platform's cell models are RVT only; the other flavours are the same models under their names.
$(SCAN_SHIFT)/models/cells_%.v:
	mkdir -p $(@D)
	set -e; for file in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v; do \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $$file; \
	done > $@

# $(call scan_shift_run,NETLIST,FOLDER): trace the chains, then shift through them
define scan_shift_run
mkdir -p $(2); \
python3 scripts/scan_chains.py $(1) --chains $(SCAN_CHAINS) --report $(SCAN_CHAIN_REPORT) --hex $(2)/chains.hex \
  > $(2)/chains.txt || { cat $(2)/chains.txt; exit 1; }; \
printf '%s\n' -nospecify $(CELL_MODELS) $(MACRO_MODELS) $(1) scripts/scan_shift_tb.sv > $(2)/files.f; \
$(call simulate,$(2)/files.f,scan_shift_tb,-G CHAINS=$(SCAN_CHAINS) +chains=$(2)/chains.hex,$(2)/simulation.log) \
  || { grep -E 'wrong|edge|ERROR|rror' $(2)/simulation.log | grep -v ' 0 wrong' | head -n 20; exit 1; }
endef

scan-shift: $(LAYOUT)/$(SCAN_SHIFT_STAGE).odb $(CELL_MODELS)
	$(call scan_shift_run,$(SCAN_SHIFT_NETLIST),$(SCAN_SHIFT)/run)
	@tail -n 1 $(SCAN_SHIFT)/run/chains.txt
	@tail -n 2 $(SCAN_SHIFT)/run/simulation.log

# one flop of chain 7 kept out of shift mode: the simulation must fail
scan-shift-bad: $(LAYOUT)/$(SCAN_SHIFT_STAGE).odb $(CELL_MODELS)
	mkdir -p $(SCAN_SHIFT)/bad
	python3 tests/cases/scan_shift/break_chain.py $(SCAN_SHIFT_NETLIST) $(SCAN_CHAIN_REPORT) 7 $(SCAN_SHIFT)/bad/netlist.v
	@if ( $(call scan_shift_run,$(SCAN_SHIFT)/bad/netlist.v,$(SCAN_SHIFT)/bad/run) ); then \
	  echo "scan-shift-bad: the shift passed a broken chain"; exit 1; \
	fi
	@echo "scan-shift-bad: caught"

# four-state reset simulation of the RTL
RESET_SIM := $(BUILD)/reset_sim

# $(call reset_sim_run,RTL_PREFIX,FOLDER)
define reset_sim_run
mkdir -p $(2); \
printf '%s\n' $(addprefix +incdir+$(1),$(RTL_INCLUDES)) $(BENCH_MODELS) $(addprefix $(1),$(RTL_FILES)) \
  scripts/reset_sim_tb.sv > $(2)/files.f; \
$(call simulate,$(2)/files.f,reset_sim_tb,,$(2)/simulation.log) || { grep -E 'ERROR|rror' $(2)/simulation.log | head -n 20; exit 1; }
endef

reset-sim:
	$(call reset_sim_run,,$(RESET_SIM)/run)
	@grep '^reset sim' $(RESET_SIM)/run/simulation.log

# the sequencer's ready without its reset: the simulation must fail; RTL_FOLDER is the RTL's folder, which a patched
# copy has under the build folder
RTL_FOLDER ?= rtl
reset-sim-bad:
	rm -rf $(RESET_SIM)/bad
	mkdir -p $(dir $(RESET_SIM)/bad/$(RTL_FOLDER))
	cp -r $(RTL_FOLDER) $(RESET_SIM)/bad/$(RTL_FOLDER)
	patch -p1 -d $(RESET_SIM)/bad/$(patsubst %rtl,%,$(RTL_FOLDER)) < tests/cases/reset_sim/sequencer_ready_reset.patch
	@if ( $(call reset_sim_run,$(RESET_SIM)/bad/,$(RESET_SIM)/bad/run) ); then \
	  echo "reset-sim-bad: the simulation passed a ready without reset"; exit 1; \
	fi
	@echo "reset-sim-bad: caught"

# cell and clock figures after the clock tree, at SS and FF; the hand-off takes the final database
CLOCK_REPORTS := $(BUILD)/clock_reports
CLOCK_DATABASE ?= $(LAYOUT)/final.odb
SLVT_SHARE_LIMIT := 32
HOLD_AREA_LIMIT := 10
HOLD_BUFFER_PATTERN := hold*
INSERTION_LIMIT := 350
SKEW_LIMIT := 80
export SLVT_SHARE_LIMIT HOLD_AREA_LIMIT HOLD_BUFFER_PATTERN INSERTION_LIMIT SKEW_LIMIT

# $(call report_cells,DATABASE,LOG) and $(call report_clock,DATABASE,CORNER,LOG)
report_cells = FLOW_INPUT=$(1) $(call layout,scripts/report_cells.tcl,$(2))
report_clock = FLOW_INPUT=$(1) FLOW_SDC=constraints/func.sdc REPORT_THREADS=$(CHECK_THREADS) REPORT_CORNER=$(2) \
  REPORT_FILE=$(basename $(3)).rpt $(call layout,scripts/report_clock.tcl,$(3))

clock-reports: $(CLOCK_DATABASE)
	mkdir -p $(CLOCK_REPORTS)
	@status=0; \
	$(call report_cells,$(CLOCK_DATABASE),$(CLOCK_REPORTS)/cells.log) || status=1; \
	$(call report_clock,$(CLOCK_DATABASE),slow,$(CLOCK_REPORTS)/macro_clock_ss.log) || status=1; \
	$(call report_clock,$(CLOCK_DATABASE),fast,$(CLOCK_REPORTS)/macro_clock_ff.log) || status=1; \
	grep -h -E '^(FIGURE|FAIL|Error)' $(CLOCK_REPORTS)/cells.log $(CLOCK_REPORTS)/macro_clock_ss.log $(CLOCK_REPORTS)/macro_clock_ff.log; \
	exit $$status

# each figure must fail on a database broken for it
clock-reports-bad: $(CLOCK_DATABASE)
	mkdir -p $(CLOCK_REPORTS)/bad
	@for mutation in slvt hold_area clock_skew; do \
	  MUTATION=$$mutation FLOW_INPUT=$(CLOCK_DATABASE) FLOW_OUTPUT=$(CLOCK_REPORTS)/bad/$$mutation.odb \
	    $(call layout,tests/cases/clock_reports/mutate.tcl,$(CLOCK_REPORTS)/bad/$$mutation.log) || exit 1; \
	  if [ $$mutation = clock_skew ]; then \
	    $(call report_clock,$(CLOCK_REPORTS)/bad/$$mutation.odb,slow,$(CLOCK_REPORTS)/bad/$$mutation.check.log) && failed=0 || failed=1; \
	  else \
	    $(call report_cells,$(CLOCK_REPORTS)/bad/$$mutation.odb,$(CLOCK_REPORTS)/bad/$$mutation.check.log) && failed=0 || failed=1; \
	  fi; \
	  if [ $$failed = 0 ]; then echo "$$mutation: the report passed a broken database"; exit 1; fi; \
	  echo "$$mutation: caught"; grep -h '^FAIL' $(CLOCK_REPORTS)/bad/$$mutation.check.log; \
	done
