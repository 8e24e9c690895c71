SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr

# synthesis: $(call synthesize,LOG)
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl > $(1) 2>&1

# one layout stage: $(call layout,SCRIPT,LOG)
layout = $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1

# open tools: the GDS merge and the layout picture, $(call stream,SCRIPT,OPTIONS,LOG)
STREAM_TOOL := klayout
stream = QT_QPA_PLATFORM=offscreen $(STREAM_TOOL) -zz $(2) -r $(1) > $(3) 2>&1
