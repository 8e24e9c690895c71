BUILD ?= build
DESIGN ?= design.json
TOP := tekapo_fme
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include flow/settings.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
RTL_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)")).get("inc") or []))')

SYNTH := $(BUILD)/synth
LAYOUT := $(BUILD)/layout
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps
LIBRARY_SCRIPTS := flow/libraries.tcl flow/design.tcl flow/constraints.tcl
MACROS := fakeram_256x64 fakeram_256x128 fakeregfile_64x64

.PHONY: all synth floorplan place cts reports ci-flow check-floorplan check-floorplan-bad early clean-layout FORCE
.DELETE_ON_ERROR:

all: reports

# $(call stamp,NAME,FILES,VARIABLES): a stage is redone when the content of its inputs or settings changes, not
# their dates, so its stamp is rewritten only when that hash differs
define stamp
$(STAMPS)/$(1).sha256: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | sed 's/ .*//'; $(foreach variable,$(3),echo '$(variable)=$($(variable))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# synthesis
$(eval $(call stamp,synth,tools/synth.tcl constraints/func.sdc $(RTL_FILES),RTL_FILES RTL_INCLUDES SYNTH_THREADS))
$(SYNTH)/synth.v: $(STAMPS)/synth.sha256
	@mkdir -p $(@D)
	SYNTH_OUT=$(SYNTH) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	SYNTH_SDC=constraints/func.sdc MACROS="$(MACROS)" $(call synthesize,$(SYNTH)/synth.log)
	@cat $(SYNTH)/counts.txt

synth: $(SYNTH)/synth.v

# $(call stage,NAME,SCRIPT,INPUT,SETTINGS): one layout stage from the previous database
define stage
$(eval $(call stamp,$(1),flow/$(2).tcl $(LIBRARY_SCRIPTS) $(3) $(5),$(4)))
$(LAYOUT)/$(1).odb: $(STAMPS)/$(1).sha256
	@mkdir -p $$(@D) $(REPORTS)
	FLOW_INPUT=$(3) FLOW_OUTPUT=$$@ FLOW_REPORTS=$(REPORTS) FLOW_NETLIST=$(SYNTH)/synth.v FLOW_SDC=constraints/func.sdc \
	$$(call layout,flow/$(2).tcl,$(LAYOUT)/$(1).log)
endef

$(eval $(call stage,1_floorplan,floorplan,$(SYNTH)/synth.v,FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT FLOORPLAN_MARGIN KEEPOUT_SIZE KEEPOUT_X KEEPOUT_Y FLOW_THREADS))
$(eval $(call stage,2_macros,macros,$(LAYOUT)/1_floorplan.odb,MACRO_CHANNEL MACRO_ROW_HALO NORTH_PORT_GAP SOUTH_PORT_GAP CLOCK_ENTRY_X CLOCK_GAP))
$(eval $(call stage,3_pins,pins,$(LAYOUT)/2_macros.odb,PIN_EDGE_MARGIN EAST_PINS_FROM EAST_PINS_TO CLOCK_ENTRY_X CLOCK_PIN_SPACING))
$(eval $(call stage,4_scan_swap,scan_swap,$(LAYOUT)/3_pins.odb,))
$(eval $(call stage,5_taps,taps,$(LAYOUT)/4_scan_swap.odb,TAP_CELL TAP_PITCH ROW_MIN_SITES))
$(eval $(call stage,6_pdn,pdn,$(LAYOUT)/5_taps.odb,PDN_M5_PITCH PDN_M6_PITCH PDN_MESH_PITCH PDN_MACRO_PITCH))
$(eval $(call stage,7_global_place,global_place,$(LAYOUT)/6_pdn.odb,PLACE_DENSITY CELL_PAD FLOW_THREADS,constraints/func.sdc))
$(eval $(call stage,8_scan_stitch,scan_stitch,$(LAYOUT)/7_global_place.odb,SCAN_CHAIN_LIMIT SCAN_BAND_HEIGHT,constraints/func.sdc))
$(eval $(call stage,9_place,detail_place,$(LAYOUT)/8_scan_stitch.odb,DETAIL_PAD FLOW_THREADS,constraints/func.sdc))

$(eval $(call stage,10_cts,cts,$(LAYOUT)/9_place.odb,CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT FLOW_THREADS,constraints/func.sdc))

floorplan: $(LAYOUT)/6_pdn.odb
place: $(LAYOUT)/9_place.odb
cts: $(LAYOUT)/10_cts.odb

# placed timing in both modes at both corners
TIMING_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(REPORTS)/placed_$(mode)_$(corner).rpt))
$(eval $(call stamp,reports,flow/report_timing.tcl $(LIBRARY_SCRIPTS) $(LAYOUT)/9_place.odb constraints/func.sdc constraints/shift.sdc constraints/flow_shift.sdc,))
$(REPORTS)/placed_%.rpt: $(STAMPS)/reports.sha256
	@mkdir -p $(@D)
	FLOW_INPUT=$(LAYOUT)/9_place.odb FLOW_REPORT=$@ FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) \
	FLOW_SDC=$(if $(filter func_%,$*),constraints/func.sdc,constraints/flow_shift.sdc) \
	$(call layout,flow/report_timing.tcl,$(REPORTS)/placed_$*.log)

$(REPORTS)/placed_summary.txt: $(TIMING_REPORTS)
	tail -q -n 1 $^ > $@
	@cat $@

reports: $(REPORTS)/placed_summary.txt

# floorplan and scan check, and sign-off's early constraint and tap check on the placed design
check-floorplan: $(LAYOUT)/9_place.odb
	CHECK_STAGE=floorplan FLOW_INPUT=$(LAYOUT)/6_pdn.odb \
	$(call layout,scripts/check_floorplan.tcl,$(REPORTS)/check_floorplan.log) || { grep -E '^(ok|FAIL|Error)' $(REPORTS)/check_floorplan.log; exit 1; }
	CHECK_STAGE=placed FLOW_INPUT=$(LAYOUT)/9_place.odb \
	$(call layout,scripts/check_floorplan.tcl,$(REPORTS)/check_placed.log) || { grep -E '^(ok|FAIL|Error)' $(REPORTS)/check_placed.log; exit 1; }
	@grep -h -E '^(ok|FAIL)' $(REPORTS)/check_floorplan.log $(REPORTS)/check_placed.log

early: $(LAYOUT)/9_place.odb
	signoff run signoff/tekapo_fme.toml --early $(LAYOUT)/9_place.def

ci-flow: reports check-floorplan check-floorplan-bad early

clean-layout:
	rm -rf $(LAYOUT) $(REPORTS) $(STAMPS)

# the floorplan check must fail on each broken copy of the placed design
FLOORPLAN_MUTATIONS := macro_orientation keepout_cell pin_side channel_tap
check-floorplan-bad: $(LAYOUT)/9_place.odb
	@mkdir -p $(BUILD)/mutations
	@for mutation in $(FLOORPLAN_MUTATIONS); do \
	  MUTATION=$$mutation FLOW_INPUT=$(LAYOUT)/9_place.odb FLOW_OUTPUT=$(BUILD)/mutations/$$mutation.odb \
	    $(call layout,tests/cases/floorplan_check/mutate.tcl,$(BUILD)/mutations/$$mutation.log) || exit 1; \
	  if CHECK_STAGE=placed FLOW_INPUT=$(BUILD)/mutations/$$mutation.odb \
	    $(call layout,scripts/check_floorplan.tcl,$(BUILD)/mutations/$$mutation.check.log); then \
	    echo "$$mutation: the floorplan check passed a broken design"; exit 1; \
	  fi; \
	  echo "$$mutation: caught"; grep '^FAIL' $(BUILD)/mutations/$$mutation.check.log; \
	done
