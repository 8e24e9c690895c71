BUILD ?= build
DESIGN ?= design.json
TOP := tekapo_fme
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include flow/settings.mk
# a derived configuration's own outline and layout settings, read after the released ones
ifdef LAYOUT_SETTINGS
include $(LAYOUT_SETTINGS)
endif

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
RTL_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)")).get("inc") or []))')

SYNTH := $(BUILD)/synth
LAYOUT := $(BUILD)/layout
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps
LIBRARY_SCRIPTS := flow/libraries.tcl flow/design.tcl flow/constraints.tcl
MACROS := fakeram_256x64 fakeram_256x128 fakeregfile_64x64

.PHONY: all synth floorplan place cts global-route route eco gds routed-reports views picture drop-maps reports ci-flow \
  check-floorplan check-floorplan-bad outline-bad early clean-layout FORCE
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
SYNTH_LIKE ?=
$(eval $(call stamp,synth,tools/synth.tcl constraints/func.sdc $(RTL_FILES) $(SYNTH_LIKE),RTL_FILES RTL_INCLUDES SYNTH_THREADS SYNTH_LIKE))
$(SYNTH)/synth.v: $(STAMPS)/synth.sha256
	@mkdir -p $(@D)
	SYNTH_OUT=$(SYNTH) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_LIKE="$(SYNTH_LIKE)" \
	SYNTH_SDC=constraints/func.sdc MACROS="$(MACROS)" $(call synthesize,$(SYNTH)/synth.log)
	@cat $(SYNTH)/counts.txt

synth: $(SYNTH)/synth.v

# $(call stage,NAME,SCRIPT,INPUT,SETTINGS): one layout stage from the previous database
define stage
$(eval $(call stamp,$(1),flow/$(2).tcl $(LIBRARY_SCRIPTS) $(3) $(5),$(4)))
$(LAYOUT)/$(1).odb: $(STAMPS)/$(1).sha256
	@mkdir -p $$(@D) $(REPORTS)
	FLOW_INPUT=$(3) FLOW_OUTPUT=$$@ FLOW_REPORTS=$(REPORTS) FLOW_NETLIST=$(SYNTH)/synth.v FLOW_SDC=constraints/func.sdc \
	FLOW_SHIFT_SDC=constraints/flow_shift.sdc FLOW_ROUTE_DRC=$(REPORTS)/route_drc.rpt \
	$$(call layout,flow/$(2).tcl,$(LAYOUT)/$(1).log)
endef

$(eval $(call stage,1_floorplan,floorplan,$(SYNTH)/synth.v,CORE_SITES CORE_ROWS FLOORPLAN_MARGIN UTILIZATION_LIMIT KEEPOUT_SIZE KEEPOUT_X KEEPOUT_Y FLOW_THREADS))
$(eval $(call stage,2_macros,macros,$(LAYOUT)/1_floorplan.odb,MACRO_CHANNEL MACRO_ROW_HALO NORTH_PORT_GAP SOUTH_PORT_GAP CLOCK_ENTRY_X CLOCK_GAP))
$(eval $(call stage,3_pins,pins,$(LAYOUT)/2_macros.odb,PIN_EDGE_MARGIN EAST_PINS_FROM EAST_PINS_TO CLOCK_ENTRY_X CLOCK_PIN_SPACING))
$(eval $(call stage,4_scan_swap,scan_swap,$(LAYOUT)/3_pins.odb,))
$(eval $(call stage,5_taps,taps,$(LAYOUT)/4_scan_swap.odb,TAP_CELL TAP_PITCH ROW_MIN_SITES))
$(eval $(call stage,6_pdn,pdn,$(LAYOUT)/5_taps.odb,PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PITCH PDN_MESH_PITCH PDN_MACRO_WIDTH PDN_MACRO_PITCH PDN_VERTICAL_OFFSET))
$(eval $(call stage,7_global_place,global_place,$(LAYOUT)/6_pdn.odb,PLACE_DENSITY CELL_PAD FLOW_THREADS,constraints/func.sdc))
$(eval $(call stage,8_scan_stitch,scan_stitch,$(LAYOUT)/7_global_place.odb,SCAN_CHAIN_LIMIT SCAN_BAND_HEIGHT,constraints/func.sdc))
$(eval $(call stage,8_spares,spares,$(LAYOUT)/8_scan_stitch.odb,))
$(eval $(call stage,9_place,detail_place,$(LAYOUT)/8_spares.odb,DETAIL_PAD PLACE_SETUP_REPAIR FLOW_THREADS,constraints/func.sdc))

# clock tree, shift-mode hold, routing, fill and the ECO round
$(eval $(call stage,10_cts,cts,$(LAYOUT)/9_place.odb,CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW SRAM_CLOCK_LEAD SRAM_CLOCK_WINDOW SRAM_CLOCK_REACH SRAM_CLOCK_DRIVE SRAM_CLOCK_BUFFER SRAM_CLOCK_STAGE SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT FLOW_THREADS,constraints/func.sdc flow/clock.tcl))
$(eval $(call stage,11_shift_hold,shift_hold,$(LAYOUT)/10_cts.odb,HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT FLOW_THREADS,constraints/shift.sdc constraints/flow_shift.sdc))
$(eval $(call stage,12_global_route,global_route,$(LAYOUT)/11_shift_hold.odb,SLEW_MARGIN CAP_MARGIN ROUTE_ADJUSTMENT ROUTE_LAYER_ADJUSTMENTS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT FLOW_THREADS,constraints/func.sdc))
$(eval $(call stage,13_detail_route,detail_route,$(LAYOUT)/12_global_route.odb,ROUTE_END_ITERATIONS FLOW_THREADS,constraints/func.sdc))
$(eval $(call stage,14_fill,fill,$(LAYOUT)/13_detail_route.odb,FILL_CELLS))
$(eval $(call stage,15_eco,eco,$(LAYOUT)/14_fill.odb,ECO_HOLD_SLACK_MARGIN ECO_MACRO_HOLD_MARGIN ECO_SLEW_MARGIN HOLD_BUFFER_PERCENT ROUTE_END_ITERATIONS FILL_CELLS TAP_CELL RCX_RULES FLOW_THREADS,constraints/func.sdc))

floorplan: $(LAYOUT)/6_pdn.odb
place: $(LAYOUT)/9_place.odb
cts: $(LAYOUT)/11_shift_hold.odb
global-route: $(LAYOUT)/12_global_route.odb
route: $(LAYOUT)/final.def
eco: $(LAYOUT)/15_eco.odb

# A functional ECO in metal only: a stage on the final database ECO_START of the layout that it patches, in a build
# folder of its own, once the start DEF's md5 sum has been checked against the record. Release 1.1's ECO (eco.mk) is
# the default; the CTU bookkeeping repairs of 1.1 (eco2.mk) and of the eight-lane derivative (lanes8_eco1.mk) set
# their own names, scripts and sums.
ifdef ECO_START
ECO_NAME ?= eco1
ECO_STAGE ?= 16_eco1
ECO_START_MD5 ?= eco/start.md5
ECO_EXTRA ?=
$(eval $(call stage,$(ECO_STAGE),$(ECO_NAME),$(ECO_START).odb,ROUTE_ADJUSTMENT ROUTE_LAYER_ADJUSTMENTS ROUTE_END_ITERATIONS FILL_CELLS TAP_CELL RCX_RULES FLOW_THREADS,constraints/func.sdc $(ECO_EXTRA)))
$(LAYOUT)/$(ECO_STAGE).odb: | $(STAMPS)/$(ECO_NAME)_start_checked
$(STAMPS)/$(ECO_NAME)_start_checked: $(ECO_START).def $(ECO_START_MD5)
	@mkdir -p $(@D)
	@echo "$$(cat $(ECO_START_MD5))  $(ECO_START).def" | md5sum --check --quiet \
	  || { echo "$(ECO_NAME): $(ECO_START).def is not the final DEF whose md5 sum $(ECO_START_MD5) records"; exit 1; }
	@echo "$(ECO_NAME): $(ECO_START).def has the md5 sum $$(cat $(ECO_START_MD5))"
	touch $@
endif

# The last stage writes its database, DEF and netlist; they are the final ones, also where the ECO round had nothing
# to repair.
FINAL_STAGE ?= 15_eco
$(LAYOUT)/final.odb $(LAYOUT)/final.def $(LAYOUT)/final.v &: $(LAYOUT)/$(FINAL_STAGE).odb
	cp $(LAYOUT)/$(FINAL_STAGE).odb $(LAYOUT)/final.odb
	cp $(LAYOUT)/$(FINAL_STAGE).def $(LAYOUT)/final.def
	cp $(LAYOUT)/$(FINAL_STAGE).v $(LAYOUT)/final.v

# GDS: the kit's cell layouts merged into the final DEF, macros as empty black boxes
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(LAYOUT)/final.gds: $(LAYOUT)/final.def flow/stream_gds.py
	$(call stream,flow/stream_gds.py,-rd def=$< -rd gds=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lefs=$(STREAM_LEFS)" \
	  -rd "cells=$(STREAM_CELLS)" -rd 'allow_empty=$(GDS_ALLOW_EMPTY)',$(LAYOUT)/final_gds.log) || { tail -5 $(LAYOUT)/final_gds.log; exit 1; }
	@grep '^stream' $(LAYOUT)/final_gds.log

gds: $(LAYOUT)/final.gds

# routed timing, extracted, in both modes at both corners
ROUTED_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(REPORTS)/routed_$(mode)_$(corner).rpt))
$(eval $(call stamp,routed,flow/routed_timing.tcl flow/clock.tcl $(LIBRARY_SCRIPTS) $(LAYOUT)/final.odb constraints/func.sdc constraints/shift.sdc constraints/flow_shift.sdc,RCX_RULES))
$(REPORTS)/routed_%.rpt: $(STAMPS)/routed.sha256 $(LAYOUT)/final.odb
	@mkdir -p $(@D)
	FLOW_INPUT=$(LAYOUT)/final.odb FLOW_REPORT=$@ FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) \
	FLOW_SDC=$(if $(filter func_%,$*),constraints/func.sdc,constraints/flow_shift.sdc) \
	$(call layout,flow/routed_timing.tcl,$(REPORTS)/routed_$*.log)

$(REPORTS)/routed_summary.txt: $(ROUTED_REPORTS)
	tail -q -n 1 $^ > $@
	@cat $@

routed-reports: $(REPORTS)/routed_summary.txt

# hand-off views: GDS, abstract, Liberty and SPEF per corner, netlist and constraints
VIEWS := $(BUILD)/views
$(VIEWS)/views.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/$(TOP)_%.lib: $(LAYOUT)/final.odb $(VIEWS)/views.sdc flow/views.tcl $(LIBRARY_SCRIPTS)
	FLOW_INPUT=$(LAYOUT)/final.odb FLOW_VIEWS=$(VIEWS) FLOW_CORNER=$* FLOW_SDC=$(VIEWS)/views.sdc \
	$(call layout,flow/views.tcl,$(VIEWS)/views_$*.log)

$(VIEWS)/$(TOP).gds: $(LAYOUT)/final.gds
	cp $< $@

$(VIEWS)/$(TOP).v: $(LAYOUT)/final.v
	cp $< $@

views: $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v
	@ls -l $(VIEWS)/$(TOP)*

# picture of the routed layout for the README
ROUTED_PICTURE ?= doc/images/routed.png
FLOORPLAN_PICTURE ?= doc/images/floorplan.png
$(ROUTED_PICTURE): $(LAYOUT)/final.gds flow/routed_picture.py
	@mkdir -p $(@D)
	$(call stream,flow/routed_picture.py,-rd gds=$< -rd png=$@ -rd size=$(PICTURE_SIZE) -rd "lefs=$(MACRO_LEFS)",$(LAYOUT)/routed_picture.log) \
	   || { tail -5 $(LAYOUT)/routed_picture.log; exit 1; }
	@ls -l $@

picture: $(ROUTED_PICTURE)

# placed floorplan with the cells coloured by unit
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
$(FLOORPLAN_PICTURE): $(LAYOUT)/9_place.odb scripts/floorplan_picture.py scripts/picture_layout.py
	$(call stream,scripts/floorplan_picture.py,-rd def_file=$(LAYOUT)/9_place.def -rd "lefs=$(STREAM_LEFS)" -rd png=$@ \
	  -rd size=1400,$(LAYOUT)/floorplan_picture.log) || { tail -5 $(LAYOUT)/floorplan_picture.log; exit 1; }
	@grep '^picture' $(LAYOUT)/floorplan_picture.log

# routed layout with the cells coloured by unit and lane, small enough for the README
LAYOUT_PICTURE ?= doc/images/layout.png
LAYOUT_PICTURE_TITLE ?= Routed layout of tekapo_fme
$(LAYOUT_PICTURE): $(LAYOUT)/final.def scripts/floorplan_picture.py scripts/picture_layout.py
	$(call stream,scripts/floorplan_picture.py,-rd def_file=$< -rd "lefs=$(STREAM_LEFS)" -rd png=$@ -rd size=1000 \
	  -rd stage=routed -rd "title=$(LAYOUT_PICTURE_TITLE)",$(LAYOUT)/layout_picture.log) || { tail -5 $(LAYOUT)/layout_picture.log; exit 1; }
	@grep '^picture' $(LAYOUT)/layout_picture.log

# each rail's static drop from a sign-off run's ir folder: make drop-maps DROP_RUN=r06 DROP_FOLDER=...
DROP_RUN ?= latest
DROP_FOLDER ?= $(BUILD)/signoff/$(TOP)/ir
DROP_DEF ?= $(LAYOUT)/final.def
drop-maps: scripts/drop_map.py scripts/picture_layout.py
	@for net in VDD VSS; do \
	  png=doc/images/drop_$$(echo $$net | tr A-Z a-z)_$(DROP_RUN).png; \
	  $(call stream,scripts/drop_map.py,-rd folder=$(DROP_FOLDER) -rd net=$$net -rd run=$(DROP_RUN) -rd def_file=$(DROP_DEF) \
	    -rd "lefs=$(MACRO_LEFS)" -rd png=$$png -rd size=1000,$(LAYOUT)/drop_map_$$net.log) \
	    || { tail -5 $(LAYOUT)/drop_map_$$net.log; exit 1; }; \
	  grep '^picture' $(LAYOUT)/drop_map_$$net.log; \
	done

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
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT)/9_place.def --out $(BUILD)/signoff/early

ci-flow: reports check-floorplan check-floorplan-bad outline-bad early

clean-layout:
	rm -rf $(LAYOUT) $(REPORTS) $(STAMPS)

# the floorplan check must fail on each broken copy of the placed design
FLOORPLAN_MUTATIONS := macro_orientation keepout_cell pin_side channel_tap spare_clusters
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

include ci.mk
include ir.mk
include proofs.mk
include handoff.mk
include eco.mk
include eco2.mk
include lanes8.mk
include lanes8_eco1.mk
include checks.mk
include docs.mk

# the fixed outline must refuse a netlist over the utilization limit
outline-bad: $(SYNTH)/synth.v
	@mkdir -p $(BUILD)/mutations
	@if FLOW_NETLIST=$(SYNTH)/synth.v FLOW_OUTPUT=$(BUILD)/mutations/outline.odb UTILIZATION_LIMIT=0.50 \
	  $(call layout,flow/floorplan.tcl,$(BUILD)/mutations/outline.log); then \
	  echo "outline-bad: the floorplan took a netlist over the limit"; exit 1; \
	fi
	@grep -h 'over the limit' $(BUILD)/mutations/outline.log
	@echo "outline-bad: caught"
