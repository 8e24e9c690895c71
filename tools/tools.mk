SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr

# synthesis: $(call synthesize,LOG)
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl > $(1) 2>&1

# one layout stage: $(call layout,SCRIPT,LOG)
layout = $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1
