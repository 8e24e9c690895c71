SIMULATION_TOOL := poppy

# synthesis as the flow runs it, with the stages that guide the equivalence check: $(call synthesize_stages,LOG)
synthesize_stages = $(SYNTHESIS_TOOL) tools/synth_stages.tcl > $(1) 2>&1

# equivalence of a netlist to the RTL: $(call check_equivalence,FOLDER,NETLIST,STAGES)
check_equivalence = tools/equivalence.sh $(1) $(2) $(3) $(RTL_FILES)

# four-state simulation: $(call simulate,FILE_LIST,TOP,ARGUMENTS,LOG)
simulate = $(SIMULATION_TOOL) sim -f $(1) --top $(2) --seed 1 --threads $(CHECK_THREADS) --timescale 1ns/1ps $(3) > $(4) 2>&1
