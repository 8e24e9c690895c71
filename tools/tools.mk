SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr

# synthesis: $(call synthesize,LOG)
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl > $(1) 2>&1

# one layout stage: $(call layout,SCRIPT,LOG)
layout = $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1

# open tools: the GDS merge and the layout picture, $(call stream,SCRIPT,OPTIONS,LOG)
STREAM_TOOL := klayout
stream = QT_QPA_PLATFORM=offscreen $(STREAM_TOOL) -zz $(2) -r $(1) > $(3) 2>&1

# static drop by level: the layout tool's grid solver read 24% (VDD) and 53% (VSS) more drop than sign-off's solver
# on the same database, so the split uses the open solver that sign-off runs; $(call solve_grid,SCRIPT,LOG)
GRID_SOLVER := openroad
solve_grid = $(GRID_SOLVER) -no_splash -exit $(1) > $(2) 2>&1

# a mutant against the original RTL, from reset: $(call prove_mutant,FOLDER,ORIGINAL,MUTANT,BOXES,FILES)
prove_mutant = tools/mutant_proof.sh $(1) $(2) $(3) '$(4)' $(5)

# the same with the registers that no reset sets powered up alike in both designs
prove_mutant_coupled = MUTANT_PROOF_CONFIG=tools/mutant_proof_coupled.yaml tools/mutant_proof.sh $(1) $(2) $(3) '$(4)' $(5)

# the same as the coupled proof with a budget of three hours, past the equivalence tool's default of two
prove_mutant_long = MUTANT_PROOF_CONFIG=tools/mutant_proof_long.yaml tools/mutant_proof.sh $(1) $(2) $(3) '$(4)' $(5)
