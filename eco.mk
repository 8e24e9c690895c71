# Release 1.1: the functional ECO on the 1.0 routed database. The RTL and bench changes are patches in eco/, applied to
# a copy under $(ECO_BUILD); the 1.0 sources stay as they are.

# the spare gates that flow/eco1.tcl wires into the design
ECO_SPARES := spare_0_12_flop spare_1_12_flop spare_1_12_inverter_0 spare_1_12_mux spare_1_12_nand spare_1_13_flop \
  spare_1_13_inverter_0 spare_1_13_mux spare_1_13_nand spare_3_12_nor spare_3_13_inverter_0 spare_3_13_nand spare_3_13_nor

ifdef ECO_START
# run inside an ECO's build (ECO_MAKE, ECO2_MAKE, LANES8_ECO1_MAKE): the floorplan and spare check on its final
# database, with the spares that the ECOs used (ECO_SPARES_USED) counted as used; the bad case leaves one used gate
# (ECO_SPARE_LEFT_OUT) off the list and must fail
ECO_SPARES_USED ?= $(ECO_SPARES)
ECO_SPARE_LEFT_OUT ?= spare_3_12_nor
.PHONY: check-floorplan-eco check-floorplan-eco-bad
check-floorplan-eco: $(LAYOUT)/final.odb
	@mkdir -p $(REPORTS)
	CHECK_STAGE=eco SPARES_USED="$(ECO_SPARES_USED)" FLOW_INPUT=$(LAYOUT)/final.odb FLOW_DEF=$(LAYOUT)/final.def \
	$(call layout,scripts/check_floorplan.tcl,$(REPORTS)/check_eco.log) || { grep -E '^(ok|FAIL|Error)' $(REPORTS)/check_eco.log; exit 1; }
	@grep -h -E '^(ok|FAIL)' $(REPORTS)/check_eco.log

check-floorplan-eco-bad: $(LAYOUT)/final.odb
	@mkdir -p $(REPORTS)
	@if CHECK_STAGE=eco SPARES_USED="$(filter-out $(ECO_SPARE_LEFT_OUT),$(ECO_SPARES_USED))" FLOW_INPUT=$(LAYOUT)/final.odb FLOW_DEF=$(LAYOUT)/final.def \
	  $(call layout,scripts/check_floorplan.tcl,$(REPORTS)/check_eco_bad.log); then \
	  echo "check-floorplan-eco-bad: the check passed a used spare left off the list"; exit 1; \
	fi
	@grep -h '^FAIL' $(REPORTS)/check_eco_bad.log
	@echo "check-floorplan-eco-bad: caught"
endif

ifndef ECO_START
ECO_BUILD := $(BUILD)/eco
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_SOURCE_FILES := $(shell find rtl tb -type f | sort)

.PHONY: eco-sources

# the patched copy and its design description; it is remade when a source or a patch changes
$(eval $(call stamp,eco_sources,$(ECO_PATCHES) eco/bench_runs.txt scripts/eco_design.py design.json $(ECO_SOURCE_FILES),))
$(ECO_DESIGN): $(STAMPS)/eco_sources.sha256
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)
	cp -r rtl tb $(ECO_BUILD)/
	set -e; for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_BUILD) < $$patch; done
	python3 scripts/eco_design.py design.json eco/bench_runs.txt $(ECO_BUILD) > $@

eco-sources: $(ECO_DESIGN)

# The ECO's own build: synthesis of the patched RTL (files.synth of its sign-off configuration), and the layout from the
# 1.0 final database, which the 1.0 scripts rebuild in $(BUILD).
# The patched RTL is synthesized with the 1.0 synthesis's choices (tools/synth.tcl, SYNTH_LIKE), so that its operators
# are built as in the netlist that the ECO patches.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN=$(ECO_DESIGN) FINAL_STAGE=16_eco1 ECO_START=$(LAYOUT)/final \
  SYNTH_LIKE=$(SYNTH)/choices.txt

.PHONY: eco-synth eco-layout eco-gds eco-views own-checks-eco eco-view-manifest eco-route-diff eco-route-diff-bad eco-picture
eco-picture: doc/images/eco1.png
eco-synth: $(ECO_DESIGN) $(SYNTH)/synth.v
	$(ECO_MAKE) synth

eco-layout: $(ECO_DESIGN) $(LAYOUT)/final.def
	$(ECO_MAKE) $(ECO_BUILD)/layout/final.def

eco-gds: eco-layout
	$(ECO_MAKE) gds

eco-views: eco-gds
	$(ECO_MAKE) views

# the own checks on the ECO's layout: floorplan and spares, scan shift through the final netlist (with the chain order
# that the 1.0 stitch wrote, which the ECO keeps), the four-state reset simulation of the patched RTL, the clock and cell figures, the per-macro clock report and the worst setup paths
own-checks-eco: eco-gds
	$(ECO_MAKE) check-floorplan-eco
	$(ECO_MAKE) check-floorplan-eco-bad
	$(MAKE) eco-route-diff
	$(MAKE) eco-route-diff-bad
	$(ECO_MAKE) scan-shift SCAN_SHIFT_STAGE=final SCAN_CHAIN_REPORT=$(REPORTS)/scan_chains.txt
	$(ECO_MAKE) reset-sim
	$(ECO_MAKE) clock-reports
	$(ECO_MAKE) macro-clock-report
	$(ECO_MAKE) worst-paths

# what the ECO's router moved: every net whose wiring differs from the 1.0 final DEF, with its layers; only the nets
# that flow/eco1.tcl touched may differ. The bad case shifts one via of a net that the ECO did not touch.
ECO_ROUTE_DIFF := $(ECO_BUILD)/reports/route_diff.txt
eco-route-diff: eco-layout
	@mkdir -p $(dir $(ECO_ROUTE_DIFF))
	python3 scripts/route_diff.py $(LAYOUT)/final.def $(ECO_BUILD)/layout/final.def --expect $(ECO_BUILD)/layout/16_eco1.log \
	  > $(ECO_ROUTE_DIFF) || { tail -n 3 $(ECO_ROUTE_DIFF); exit 1; }
	@tail -n 2 $(ECO_ROUTE_DIFF)

eco-route-diff-bad: eco-layout
	@mkdir -p $(ECO_BUILD)/route_diff_bad
	@awk 'BEGIN {done = 0} /^    - _000001_ / {inside = 1} inside && !done && /NEW M2 .* VIA23/ {sub(/\( [0-9]+ /, "( 1 "); done = 1} {print}' \
	  $(ECO_BUILD)/layout/final.def > $(ECO_BUILD)/route_diff_bad/moved.def
	@if python3 scripts/route_diff.py $(LAYOUT)/final.def $(ECO_BUILD)/route_diff_bad/moved.def \
	  --expect $(ECO_BUILD)/layout/16_eco1.log > $(ECO_BUILD)/route_diff_bad/report.txt; then \
	  echo "eco-route-diff-bad: a moved wire of an untouched net passed"; exit 1; fi
	@grep '^FAIL' $(ECO_BUILD)/route_diff_bad/report.txt
	@echo "eco-route-diff-bad: caught"

# picture of the ECO around the spare gates that it used, with the rerouted nets' wiring by layer
ECO_PICTURE_WINDOW := 214 4 246 70
doc/images/eco1.png: eco-layout scripts/eco_picture.py scripts/picture_layout.py
	@mkdir -p $(@D)
	$(call stream,scripts/eco_picture.py,-rd def_file=$(ECO_BUILD)/layout/final.def -rd "lefs=$(STREAM_LEFS)" \
	  -rd nets=$(ECO_BUILD)/layout/16_eco1.log -rd "spares=$(ECO_SPARES)" -rd "window=$(ECO_PICTURE_WINDOW)" \
	  -rd png=$@ -rd size=1000,$(ECO_BUILD)/eco_picture.log) || { tail -5 $(ECO_BUILD)/eco_picture.log; exit 1; }
	@grep '^picture' $(ECO_BUILD)/eco_picture.log

eco-view-manifest: eco-views
	$(ECO_MAKE) view-manifest
endif
