# The CTU bookkeeping repair of release 1.1: a metal-only functional ECO on the 1.1 routed database, which eco.mk
# builds. The RTL and bench changes are patches in eco2/, applied after release 1.1's to a copy under $(ECO2_BUILD).

ifndef ECO_START
ECO2_BUILD := $(BUILD)/eco2
ECO2_DESIGN := $(ECO2_BUILD)/design.json
ECO2_PATCHES := eco/rtl.patch eco2/rtl.patch eco/bench.patch $(wildcard eco2/bench.patch)
ECO2_SIGNOFF_CONFIG := signoff/tekapo_fme_eco2.toml

# the patched copy and its design description; it is remade when a source or a patch changes
$(eval $(call stamp,eco2_sources,$(ECO2_PATCHES) eco2/bench_runs.txt scripts/eco_design.py design.json $(ECO_SOURCE_FILES),))
$(ECO2_DESIGN): $(STAMPS)/eco2_sources.sha256
	rm -rf $(ECO2_BUILD)/rtl $(ECO2_BUILD)/tb
	mkdir -p $(ECO2_BUILD)
	cp -r rtl tb $(ECO2_BUILD)/
	set -e; for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_BUILD) < $$patch; done
	python3 scripts/eco_design.py design.json eco2/bench_runs.txt $(ECO2_BUILD) > $@

# The repair's own build: synthesis of the patched RTL with 1.0's choices, like release 1.1's, and the layout from the
# 1.1 final database.
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) DESIGN=$(ECO2_DESIGN) FINAL_STAGE=17_eco2 \
  ECO_START=$(ECO_BUILD)/layout/final ECO_NAME=eco2 ECO_STAGE=17_eco2 ECO_START_MD5=eco2/start.md5 \
  ECO_EXTRA=flow/spare_eco.tcl SYNTH_LIKE=$(SYNTH)/choices.txt

.PHONY: eco2-sources eco2-synth eco2-layout eco2-gds eco2-views
eco2-sources: $(ECO2_DESIGN)

# The netlist that the sign-off command's equiv check proves against the repair's layout is composed from two
# syntheses: release 1.1's, which the layout holds, with the next-state logic of the sequencer's and the motion
# store's registers taken from the repaired RTL's own synthesis (scripts/compose_synth.py). The repaired RTL's
# synthesis alone builds the lanes' filters otherwise than 1.1's, and the check's proof then left 69 of their
# registers undecided; the rtl check proves the layout against the repaired RTL itself.
ECO2_COMPOSED := $(ECO2_BUILD)/synth/composed.v
eco2-synth: $(ECO2_DESIGN) $(SYNTH)/synth.v eco-synth
	$(ECO2_MAKE) synth
	python3 scripts/compose_synth.py $(ECO_BUILD)/synth/synth.v $(ECO2_BUILD)/synth/synth.v $(ECO2_COMPOSED).new \
	  u_sequencer. u_motion_store.
	@if cmp -s $(ECO2_COMPOSED).new $(ECO2_COMPOSED); then rm $(ECO2_COMPOSED).new; else mv $(ECO2_COMPOSED).new $(ECO2_COMPOSED); fi

eco2-layout: $(ECO2_DESIGN) eco-layout
	$(ECO2_MAKE) $(ECO2_BUILD)/layout/final.def

eco2-gds: eco2-layout
	$(ECO2_MAKE) gds

eco2-views: eco2-gds
	$(ECO2_MAKE) views
endif

ifndef ECO_START
# the spare gates that flow/eco2.tcl wires into the design; with release 1.1's, they are the used spares of its layout
ECO2_SPARES := spare_4_10_inverter_0 spare_4_10_nand spare_4_10_nor spare_4_11_inverter_0 spare_4_11_mux \
  spare_4_11_nand spare_5_10_flop spare_5_10_inverter_0 spare_5_10_nand spare_5_11_inverter_0 spare_5_11_mux \
  spare_5_11_nand spare_5_11_nor spare_6_11_nand spare_8_0_buffer_0 spare_8_5_buffer_0

# the own checks on the repair's layout: floorplan and spares with every used gate of both ECOs counted as used, the
# rerouted nets against the 1.1 final DEF, scan shift through the final netlist with 1.0's chain order, the four-state
# reset simulation of the patched RTL, the clock and cell figures, the per-macro clock report and the worst setup
# paths, each check of the project with its bad case where it has one
.PHONY: own-checks-eco2 eco2-route-diff eco2-route-diff-bad eco2-view-manifest
own-checks-eco2: eco2-gds
	$(ECO2_MAKE) check-floorplan-eco ECO_SPARES_USED="$(ECO_SPARES) $(ECO2_SPARES)"
	$(ECO2_MAKE) check-floorplan-eco-bad ECO_SPARES_USED="$(ECO_SPARES) $(ECO2_SPARES)" ECO_SPARE_LEFT_OUT=spare_5_10_flop
	$(MAKE) eco2-route-diff
	$(MAKE) eco2-route-diff-bad
	$(ECO2_MAKE) scan-shift SCAN_SHIFT_STAGE=final SCAN_CHAIN_REPORT=$(REPORTS)/scan_chains.txt
	$(ECO2_MAKE) reset-sim
	$(ECO2_MAKE) reset-sim-bad RTL_FOLDER=$(ECO2_BUILD)/rtl
	$(ECO2_MAKE) clock-reports
	$(ECO2_MAKE) macro-clock-report
	$(ECO2_MAKE) worst-paths

# what the repair's router moved: every net whose wiring differs from the 1.1 final DEF; only the nets that
# flow/eco2.tcl touched may differ. The bad case shifts one via of a net that the repair did not touch.
ECO2_ROUTE_DIFF := $(ECO2_BUILD)/reports/route_diff.txt
eco2-route-diff: eco2-layout
	@mkdir -p $(dir $(ECO2_ROUTE_DIFF))
	python3 scripts/route_diff.py $(ECO_BUILD)/layout/final.def $(ECO2_BUILD)/layout/final.def \
	  --expect $(ECO2_BUILD)/layout/17_eco2.log > $(ECO2_ROUTE_DIFF) || { tail -n 3 $(ECO2_ROUTE_DIFF); exit 1; }
	@tail -n 2 $(ECO2_ROUTE_DIFF)

eco2-route-diff-bad: eco2-layout
	@mkdir -p $(ECO2_BUILD)/route_diff_bad
	@awk 'BEGIN {done = 0} /^    - _000001_ / {inside = 1} inside && !done && /NEW M2 .* VIA23/ {sub(/\( [0-9]+ /, "( 1 "); done = 1} {print}' \
	  $(ECO2_BUILD)/layout/final.def > $(ECO2_BUILD)/route_diff_bad/moved.def
	@if python3 scripts/route_diff.py $(ECO_BUILD)/layout/final.def $(ECO2_BUILD)/route_diff_bad/moved.def \
	  --expect $(ECO2_BUILD)/layout/17_eco2.log > $(ECO2_BUILD)/route_diff_bad/report.txt; then \
	  echo "eco2-route-diff-bad: a moved wire of an untouched net passed"; exit 1; fi
	@grep '^FAIL' $(ECO2_BUILD)/route_diff_bad/report.txt
	@echo "eco2-route-diff-bad: caught"

eco2-view-manifest: eco2-views
	$(ECO2_MAKE) view-manifest

# The repair's whole sign-off run under the release bars, with the used memory sampled every 30 s, then its own
# checks and view sums. The verdict is printed; a run that is not SIGNOFF PASS fails the target.
ECO2_SIGNOFF_JOBS ?= 2
ECO2_SIGNOFF_FLAGS ?= --release
ECO2_SIGNOFF_RUN := $(BUILD)/signoff/$(TOP)_eco2
.PHONY: eco2-signoff signoff-eco2
eco2-signoff: eco2-synth eco2-views
	@mkdir -p $(ECO2_SIGNOFF_RUN).logs
	@echo "eco2-signoff: from $$(date -u +%H:%M:%S) UTC, $(ECO2_SIGNOFF_JOBS) jobs"
	@( while sleep 30; do echo "$$(date -u +%H:%M:%S) $$(free -m | awk '/^Mem:/ {print $$3}')"; done ) \
	  > $(ECO2_SIGNOFF_RUN).logs/memory.log & sampler=$$!; \
	start=$$(date +%s); \
	signoff run $(ECO2_SIGNOFF_CONFIG) $(ECO2_SIGNOFF_FLAGS) -j $(ECO2_SIGNOFF_JOBS) --out $(ECO2_SIGNOFF_RUN) \
	  > $(ECO2_SIGNOFF_RUN).logs/signoff.log 2>&1; \
	echo $$? > $(ECO2_SIGNOFF_RUN).logs/status; kill $$sampler; \
	echo "eco2-signoff: ended at $$(date -u +%H:%M:%S) UTC after $$(( $$(date +%s) - start )) s"; \
	echo "eco2-signoff: peak used memory $$(sort -k2 -n $(ECO2_SIGNOFF_RUN).logs/memory.log | tail -n 1 | cut -d' ' -f2) MB"; \
	tail -n 1 $(ECO2_SIGNOFF_RUN).logs/signoff.log; \
	tail -n 1 $(ECO2_SIGNOFF_RUN).logs/signoff.log | grep -q '^SIGNOFF PASS'

# the repair's release run on a clean checkout: the whole sign-off run, the own checks and the view sums
signoff-eco2: eco2-views
	$(MAKE) --no-print-directory eco2-signoff
	$(MAKE) --no-print-directory own-checks-eco2
	$(MAKE) --no-print-directory eco2-view-manifest
endif

ifndef ECO_START
# picture of the repair around the spare gates that it used near the sequencer and the motion store, with the
# rerouted nets' wiring by layer (the two buffers of the picture-start bit lie further west)
ECO2_PICTURE_WINDOW := 175 70 215 120
.PHONY: eco2-picture
eco2-picture: doc/images/eco2.png
doc/images/eco2.png: eco2-layout scripts/eco_picture.py scripts/picture_layout.py
	@mkdir -p $(@D)
	$(call stream,scripts/eco_picture.py,-rd def_file=$(ECO2_BUILD)/layout/final.def -rd "lefs=$(STREAM_LEFS)" \
	  -rd nets=$(ECO2_BUILD)/layout/17_eco2.log -rd "spares=$(ECO2_SPARES)" -rd "window=$(ECO2_PICTURE_WINDOW)" \
	  -rd png=$@ -rd size=1000,$(ECO2_BUILD)/eco_picture.log) || { tail -5 $(ECO2_BUILD)/eco_picture.log; exit 1; }
	@grep '^picture' $(ECO2_BUILD)/eco_picture.log
endif
