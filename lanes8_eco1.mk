# The CTU bookkeeping repair of the eight-lane derivative: a metal-only functional ECO on the derivative's routed
# database, which lanes8.mk builds. Its RTL and bench changes are the repair's patches in eco2/, applied after the
# derivative's to a copy under $(LANES8_ECO1_BUILD); its bench runs are listed in lanes8_eco1/.

ifndef ECO_START
ifndef LAYOUT_SETTINGS
LANES8_ECO1_BUILD := $(BUILD)/lanes8_eco1
LANES8_ECO1_DESIGN := $(LANES8_ECO1_BUILD)/design.json
LANES8_ECO1_PATCHES := eco/rtl.patch eco/bench.patch lanes8/rtl.patch eco2/rtl.patch $(wildcard eco2/bench.patch)
LANES8_ECO1_SIGNOFF_CONFIG := signoff/tekapo_fme_lanes8_eco1.toml

# the patched copy and its design description
$(eval $(call stamp,lanes8_eco1_sources,$(LANES8_ECO1_PATCHES) lanes8_eco1/bench_runs.txt scripts/eco_design.py design.json $(LANES8_SOURCE_FILES),))
$(LANES8_ECO1_DESIGN): $(STAMPS)/lanes8_eco1_sources.sha256
	rm -rf $(LANES8_ECO1_BUILD)/rtl $(LANES8_ECO1_BUILD)/tb
	mkdir -p $(LANES8_ECO1_BUILD)
	cp -r rtl tb $(LANES8_ECO1_BUILD)/
	set -e; for patch in $(LANES8_ECO1_PATCHES); do patch -s -p1 -d $(LANES8_ECO1_BUILD) < $$patch; done
	python3 scripts/eco_design.py design.json lanes8_eco1/bench_runs.txt $(LANES8_ECO1_BUILD) > $@

# The repair's own build: synthesis of the patched RTL with the derivative's choices, and the layout from the
# derivative's final database, with the derivative's settings.
LANES8_ECO1_MAKE = $(MAKE) --no-print-directory BUILD=$(LANES8_ECO1_BUILD) DESIGN=$(LANES8_ECO1_DESIGN) \
  LAYOUT_SETTINGS=flow/lanes8.mk SIGNOFF_CONFIG=$(LANES8_ECO1_SIGNOFF_CONFIG) SCAN_CHAINS=$(LANES8_SCAN_CHAINS) \
  FINAL_STAGE=16_lanes8_eco1 ECO_START=$(LANES8_BUILD)/layout/final ECO_NAME=lanes8_eco1 ECO_STAGE=16_lanes8_eco1 \
  ECO_START_MD5=lanes8_eco1/start.md5 ECO_EXTRA=flow/spare_eco.tcl SYNTH_LIKE=$(LANES8_BUILD)/synth/choices.txt

.PHONY: lanes8-eco1-sources lanes8-eco1-synth lanes8-eco1-layout lanes8-eco1-gds lanes8-eco1-views
lanes8-eco1-sources: $(LANES8_ECO1_DESIGN)

# The netlist that the equiv check proves against the repair's layout: the derivative's synthesis with the next-state
# logic of the sequencer's and the motion store's registers from the repaired RTL's synthesis, as for eco2.mk.
LANES8_ECO1_COMPOSED := $(LANES8_ECO1_BUILD)/synth/composed.v
lanes8-eco1-synth: $(LANES8_ECO1_DESIGN) lanes8-synth
	$(LANES8_ECO1_MAKE) synth
	python3 scripts/compose_synth.py $(LANES8_BUILD)/synth/synth.v $(LANES8_ECO1_BUILD)/synth/synth.v \
	  $(LANES8_ECO1_COMPOSED).new u_sequencer. u_motion_store.
	@if cmp -s $(LANES8_ECO1_COMPOSED).new $(LANES8_ECO1_COMPOSED); then rm $(LANES8_ECO1_COMPOSED).new; \
	  else mv $(LANES8_ECO1_COMPOSED).new $(LANES8_ECO1_COMPOSED); fi

lanes8-eco1-layout: $(LANES8_ECO1_DESIGN) lanes8-route
	$(LANES8_ECO1_MAKE) $(LANES8_ECO1_BUILD)/layout/final.def

lanes8-eco1-gds: lanes8-eco1-layout
	$(LANES8_ECO1_MAKE) gds

lanes8-eco1-views: lanes8-eco1-gds
	$(LANES8_ECO1_MAKE) views
endif
endif

ifndef ECO_START
ifndef LAYOUT_SETTINGS
# the spare gates that flow/lanes8_eco1.tcl wires into the design
LANES8_ECO1_SPARES := spare_4_14_flop spare_4_14_inverter_0 spare_4_14_nand spare_4_15_inverter_0 spare_4_15_mux \
  spare_4_15_nand spare_4_15_nor spare_5_14_inverter_0 spare_5_14_mux spare_5_14_nand spare_5_14_nor \
  spare_5_15_inverter_0 spare_5_15_mux spare_5_15_nand spare_5_15_nor spare_9_0_buffer_0 spare_9_7_buffer_0

# the own checks on the repair's layout, as for the derivative's: floorplan and spares with the used gates counted as
# used, the rerouted nets against the derivative's final DEF, scan shift through the final netlist with the
# derivative's chain order, the four-state reset simulation of the patched RTL, the clock and cell figures, the
# per-macro clock report and the worst setup paths, each with its bad case where the check has one
.PHONY: lanes8-eco1-own-checks lanes8-eco1-route-diff lanes8-eco1-route-diff-bad lanes8-eco1-view-manifest \
  lanes8-eco1-pin-map
lanes8-eco1-own-checks: lanes8-eco1-gds
	$(LANES8_ECO1_MAKE) check-floorplan-eco ECO_SPARES_USED="$(LANES8_ECO1_SPARES)"
	$(LANES8_ECO1_MAKE) check-floorplan-eco-bad ECO_SPARES_USED="$(LANES8_ECO1_SPARES)" ECO_SPARE_LEFT_OUT=spare_4_14_flop
	$(MAKE) lanes8-eco1-route-diff
	$(MAKE) lanes8-eco1-route-diff-bad
	$(LANES8_ECO1_MAKE) scan-shift SCAN_SHIFT_STAGE=final SCAN_CHAIN_REPORT=$(LANES8_BUILD)/reports/scan_chains.txt
	$(LANES8_ECO1_MAKE) reset-sim
	$(LANES8_ECO1_MAKE) reset-sim-bad RTL_FOLDER=$(LANES8_ECO1_BUILD)/rtl
	$(LANES8_ECO1_MAKE) clock-reports
	$(LANES8_ECO1_MAKE) clock-reports-bad
	$(LANES8_ECO1_MAKE) macro-clock-report
	$(LANES8_ECO1_MAKE) macro-clock-report-bad
	$(LANES8_ECO1_MAKE) worst-paths

# what the repair's router moved, against the derivative's final DEF; the bad case shifts one via of an untouched net
LANES8_ECO1_ROUTE_DIFF := $(LANES8_ECO1_BUILD)/reports/route_diff.txt
lanes8-eco1-route-diff: lanes8-eco1-layout
	@mkdir -p $(dir $(LANES8_ECO1_ROUTE_DIFF))
	python3 scripts/route_diff.py $(LANES8_BUILD)/layout/final.def $(LANES8_ECO1_BUILD)/layout/final.def \
	  --expect $(LANES8_ECO1_BUILD)/layout/16_lanes8_eco1.log > $(LANES8_ECO1_ROUTE_DIFF) \
	  || { tail -n 3 $(LANES8_ECO1_ROUTE_DIFF); exit 1; }
	@tail -n 2 $(LANES8_ECO1_ROUTE_DIFF)

lanes8-eco1-route-diff-bad: lanes8-eco1-layout
	@mkdir -p $(LANES8_ECO1_BUILD)/route_diff_bad
	@awk 'BEGIN {done = 0} /^    - _000001_ / {inside = 1} inside && !done && /NEW M2 .* VIA23/ {sub(/\( [0-9]+ /, "( 1 "); done = 1} {print}' \
	  $(LANES8_ECO1_BUILD)/layout/final.def > $(LANES8_ECO1_BUILD)/route_diff_bad/moved.def
	@if python3 scripts/route_diff.py $(LANES8_BUILD)/layout/final.def $(LANES8_ECO1_BUILD)/route_diff_bad/moved.def \
	  --expect $(LANES8_ECO1_BUILD)/layout/16_lanes8_eco1.log > $(LANES8_ECO1_BUILD)/route_diff_bad/report.txt; then \
	  echo "lanes8-eco1-route-diff-bad: a moved wire of an untouched net passed"; exit 1; fi
	@grep '^FAIL' $(LANES8_ECO1_BUILD)/route_diff_bad/report.txt
	@echo "lanes8-eco1-route-diff-bad: caught"

lanes8-eco1-view-manifest: lanes8-eco1-views
	$(LANES8_ECO1_MAKE) view-manifest

lanes8-eco1-pin-map: lanes8-eco1-views
	$(LANES8_ECO1_MAKE) pin-map

# The repair's whole sign-off run under the release bars, with the used memory sampled every 30 s. The verdict is
# printed; a run that is not SIGNOFF PASS fails the target.
LANES8_ECO1_SIGNOFF_JOBS ?= 4
LANES8_ECO1_SIGNOFF_FLAGS ?= --release
LANES8_ECO1_SIGNOFF_RUN := $(BUILD)/signoff/$(TOP)_lanes8_eco1
.PHONY: lanes8-eco1-signoff signoff-lanes8-eco1
lanes8-eco1-signoff: lanes8-eco1-synth lanes8-eco1-views
	@mkdir -p $(LANES8_ECO1_SIGNOFF_RUN).logs
	@echo "lanes8-eco1-signoff: from $$(date -u +%H:%M:%S) UTC, $(LANES8_ECO1_SIGNOFF_JOBS) jobs"
	@( while sleep 30; do echo "$$(date -u +%H:%M:%S) $$(free -m | awk '/^Mem:/ {print $$3}')"; done ) \
	  > $(LANES8_ECO1_SIGNOFF_RUN).logs/memory.log & sampler=$$!; \
	start=$$(date +%s); \
	signoff run $(LANES8_ECO1_SIGNOFF_CONFIG) $(LANES8_ECO1_SIGNOFF_FLAGS) -j $(LANES8_ECO1_SIGNOFF_JOBS) \
	  --out $(LANES8_ECO1_SIGNOFF_RUN) > $(LANES8_ECO1_SIGNOFF_RUN).logs/signoff.log 2>&1; \
	echo $$? > $(LANES8_ECO1_SIGNOFF_RUN).logs/status; kill $$sampler; \
	echo "lanes8-eco1-signoff: ended at $$(date -u +%H:%M:%S) UTC after $$(( $$(date +%s) - start )) s"; \
	echo "lanes8-eco1-signoff: peak used memory $$(sort -k2 -n $(LANES8_ECO1_SIGNOFF_RUN).logs/memory.log | tail -n 1 | cut -d' ' -f2) MB"; \
	tail -n 1 $(LANES8_ECO1_SIGNOFF_RUN).logs/signoff.log; \
	tail -n 1 $(LANES8_ECO1_SIGNOFF_RUN).logs/signoff.log | grep -q '^SIGNOFF PASS'

# the repair's release run on a clean checkout: the whole sign-off run, the own checks, the view sums and the pin map
signoff-lanes8-eco1: lanes8-eco1-views
	$(MAKE) --no-print-directory lanes8-eco1-signoff
	$(MAKE) --no-print-directory lanes8-eco1-own-checks
	$(MAKE) --no-print-directory lanes8-eco1-view-manifest
	$(MAKE) --no-print-directory lanes8-eco1-pin-map
endif
endif

ifndef ECO_START
ifndef LAYOUT_SETTINGS
# picture of the repair around the spare gates that it used near the sequencer and the motion store, with the
# rerouted nets' wiring by layer (the two buffers of the picture-start bit lie further west)
LANES8_ECO1_PICTURE_WINDOW := 228 70 264 116
.PHONY: lanes8-eco1-picture
lanes8-eco1-picture: doc/images/lanes8_eco1.png
doc/images/lanes8_eco1.png: lanes8-eco1-layout scripts/eco_picture.py scripts/picture_layout.py
	@mkdir -p $(@D)
	$(call stream,scripts/eco_picture.py,-rd def_file=$(LANES8_ECO1_BUILD)/layout/final.def -rd "lefs=$(STREAM_LEFS)" \
	  -rd nets=$(LANES8_ECO1_BUILD)/layout/16_lanes8_eco1.log -rd "spares=$(LANES8_ECO1_SPARES)" \
	  -rd "window=$(LANES8_ECO1_PICTURE_WINDOW)" -rd png=$@ -rd size=1000,$(LANES8_ECO1_BUILD)/eco_picture.log) \
	  || { tail -5 $(LANES8_ECO1_BUILD)/eco_picture.log; exit 1; }
	@grep '^picture' $(LANES8_ECO1_BUILD)/eco_picture.log
endif
endif
