# The eight-lane derivative: the release 1.1 RTL and bench with LANES = 8, a patched copy under $(LANES8_BUILD) with a
# layout of its own. Its outline and layout settings are in flow/lanes8.mk.

ifndef LAYOUT_SETTINGS
LANES8_BUILD := $(BUILD)/lanes8
LANES8_DESIGN := $(LANES8_BUILD)/design.json
LANES8_PATCHES := eco/rtl.patch eco/bench.patch lanes8/rtl.patch $(wildcard lanes8/bench.patch)
LANES8_SOURCE_FILES := $(shell find rtl tb -type f | sort)
LANES8_SIGNOFF_CONFIG := signoff/tekapo_fme_lanes8.toml

# the patched copy and its design description
$(eval $(call stamp,lanes8_sources,$(LANES8_PATCHES) lanes8/bench_runs.txt scripts/eco_design.py design.json $(LANES8_SOURCE_FILES),))
$(LANES8_DESIGN): $(STAMPS)/lanes8_sources.sha256
	rm -rf $(LANES8_BUILD)/rtl $(LANES8_BUILD)/tb
	mkdir -p $(LANES8_BUILD)
	cp -r rtl tb $(LANES8_BUILD)/
	set -e; for patch in $(LANES8_PATCHES); do patch -s -p1 -d $(LANES8_BUILD) < $$patch; done
	python3 scripts/eco_design.py design.json lanes8/bench_runs.txt $(LANES8_BUILD) > $@

LANES8_MAKE = $(MAKE) --no-print-directory BUILD=$(LANES8_BUILD) DESIGN=$(LANES8_DESIGN) LAYOUT_SETTINGS=flow/lanes8.mk \
  SIGNOFF_CONFIG=$(LANES8_SIGNOFF_CONFIG) SCAN_CHAINS=$(LANES8_SCAN_CHAINS)
LANES8_SCAN_CHAINS = $(shell sed -n 's/^ *parameter int SCAN_CHAINS = \([0-9]*\).*/\1/p' $(LANES8_BUILD)/rtl/tekapo_fme.sv)

.PHONY: lanes8-sources lanes8-synth lanes8-floorplan lanes8-place lanes8-reports lanes8-cts lanes8-global-route \
  lanes8-route lanes8-gds lanes8-early lanes8-check-floorplan lanes8-equivalence lanes8-flow

lanes8-sources: $(LANES8_DESIGN)

lanes8-synth: $(LANES8_DESIGN)
	$(LANES8_MAKE) synth

lanes8-floorplan: lanes8-synth
	$(LANES8_MAKE) floorplan

lanes8-place: lanes8-synth
	$(LANES8_MAKE) place

lanes8-reports: lanes8-synth
	$(LANES8_MAKE) reports

lanes8-cts: lanes8-synth
	$(LANES8_MAKE) cts

lanes8-global-route: lanes8-synth
	$(LANES8_MAKE) global-route

lanes8-route: lanes8-synth
	$(LANES8_MAKE) route

lanes8-gds: lanes8-synth
	$(LANES8_MAKE) gds

lanes8-early: lanes8-place
	signoff run $(LANES8_SIGNOFF_CONFIG) --early $(LANES8_BUILD)/layout/9_place.def --out $(LANES8_BUILD)/signoff/early_top

lanes8-check-floorplan: lanes8-place
	$(LANES8_MAKE) check-floorplan

lanes8-equivalence: lanes8-place
	$(LANES8_MAKE) equivalence
endif

ifndef LAYOUT_SETTINGS
# The derivative's whole sign-off run, with its wall time and the used memory sampled every 30 s. The verdict is
# printed; a run that is not SIGNOFF PASS fails the target.
LANES8_SIGNOFF_JOBS ?= 4
LANES8_SIGNOFF_FLAGS ?=
LANES8_SIGNOFF_RUN := $(BUILD)/signoff/$(TOP)_lanes8
.PHONY: lanes8-signoff
lanes8-signoff: lanes8-gds
	@mkdir -p $(LANES8_SIGNOFF_RUN).logs
	@echo "lanes8-signoff: from $$(date -u +%H:%M:%S) UTC, $(LANES8_SIGNOFF_JOBS) jobs"
	@( while sleep 30; do echo "$$(date -u +%H:%M:%S) $$(free -m | awk '/^Mem:/ {print $$3}')"; done ) \
	  > $(LANES8_SIGNOFF_RUN).logs/memory.log & sampler=$$!; \
	start=$$(date +%s); \
	signoff run $(LANES8_SIGNOFF_CONFIG) $(LANES8_SIGNOFF_FLAGS) -j $(LANES8_SIGNOFF_JOBS) --out $(LANES8_SIGNOFF_RUN) \
	  > $(LANES8_SIGNOFF_RUN).logs/signoff.log 2>&1; \
	echo $$? > $(LANES8_SIGNOFF_RUN).logs/status; kill $$sampler; \
	echo "lanes8-signoff: ended at $$(date -u +%H:%M:%S) UTC after $$(( $$(date +%s) - start )) s"; \
	echo "lanes8-signoff: peak used memory $$(sort -k2 -n $(LANES8_SIGNOFF_RUN).logs/memory.log | tail -n 1 | cut -d' ' -f2) MB"; \
	tail -n 1 $(LANES8_SIGNOFF_RUN).logs/signoff.log; \
	tail -n 1 $(LANES8_SIGNOFF_RUN).logs/signoff.log | grep -q '^SIGNOFF PASS'
endif

ifndef LAYOUT_SETTINGS
# the own checks on the derivative's layout, each with its bad case
.PHONY: lanes8-own-checks
lanes8-own-checks: lanes8-gds
	$(LANES8_MAKE) check-floorplan
	$(LANES8_MAKE) check-floorplan-bad
	$(LANES8_MAKE) outline-bad
	$(LANES8_MAKE) scan-shift SCAN_SHIFT_STAGE=final
	$(LANES8_MAKE) scan-shift-bad SCAN_SHIFT_STAGE=final
	$(LANES8_MAKE) reset-sim
	$(LANES8_MAKE) reset-sim-bad RTL_FOLDER=$(LANES8_BUILD)/rtl
	$(LANES8_MAKE) clock-reports
	$(LANES8_MAKE) clock-reports-bad
	$(LANES8_MAKE) macro-clock-report
	$(LANES8_MAKE) macro-clock-report-bad
	$(LANES8_MAKE) worst-paths
endif

ifndef LAYOUT_SETTINGS
# the derivative's placed floorplan and routed layout pictures, and the routed layout by unit and lane for the README
.PHONY: lanes8-pictures
lanes8-pictures: lanes8-gds
	$(LANES8_MAKE) doc/images/lanes8_floorplan.png doc/images/lanes8_routed.png doc/images/lanes8_layout.png \
	  FLOORPLAN_PICTURE=doc/images/lanes8_floorplan.png ROUTED_PICTURE=doc/images/lanes8_routed.png \
	  LAYOUT_PICTURE=doc/images/lanes8_layout.png "LAYOUT_PICTURE_TITLE=Routed layout of tekapo_fme with eight lanes (LANES = 8)"
endif

ifndef LAYOUT_SETTINGS
# routed timing in both modes at both corners, and the static drop split by level on the power of the derivative's
# whole sign-off run
.PHONY: lanes8-routed-reports lanes8-ir-split
lanes8-routed-reports: lanes8-gds
	$(LANES8_MAKE) routed-reports

lanes8-ir-split: lanes8-gds
	$(LANES8_MAKE) ir-split IR_RUN=$(LANES8_SIGNOFF_RUN)
endif

ifndef LAYOUT_SETTINGS
# The derivative's hand-off views in $(LANES8_BUILD)/views, as for 1.0 (Makefile and handoff.mk): routed database and
# DEF, GDS, LEF, Liberty at SS and FF and SPEF at each corner (one corner a session), final netlist and the
# constraints of both modes; then their sizes and sums for the release record, and the pin map by edge, layer and order.
.PHONY: lanes8-views lanes8-view-manifest lanes8-pin-map
lanes8-views: lanes8-gds
	$(LANES8_MAKE) views

lanes8-view-manifest: lanes8-views
	$(LANES8_MAKE) view-manifest

lanes8-pin-map: lanes8-views
	$(LANES8_MAKE) pin-map
endif

ifndef LAYOUT_SETTINGS
# The derivative's release run, on a clean checkout of its own: views, the whole sign-off run under the release bars
# (lanes8-signoff with --release, four jobs), the own checks on the layout, the equivalence of the final netlist and
# the mutant proofs, then the view sums and the pin map with their bad cases.
# It is the second half of the release's sign-off; make signoff (1.0 and 1.1) is the first. The two do not fit one
# machine's memory together, nor one after the other in a session: see the README.
.PHONY: signoff-lanes8
signoff-lanes8: lanes8-views
	$(MAKE) --no-print-directory lanes8-signoff LANES8_SIGNOFF_FLAGS=--release
	$(MAKE) --no-print-directory lanes8-own-checks
	$(LANES8_MAKE) equivalence EQUIVALENCE_STAGE=final
	$(MAKE) --no-print-directory mutant-proofs-lanes8 mutant-proofs-lanes8-bad
	$(MAKE) --no-print-directory lanes8-view-manifest
	$(MAKE) --no-print-directory lanes8-pin-map
	$(LANES8_MAKE) view-manifest-bad pin-map-bad
endif

ifndef LAYOUT_SETTINGS
# the derivative's per-macro clock report into its own document, on the parasitics of its whole sign-off run, with
# that run named: make lanes8-macro-clock-doc MACRO_CLOCK_RUN=rNN
.PHONY: lanes8-macro-clock-doc
lanes8-macro-clock-doc: lanes8-gds
	$(LANES8_MAKE) macro-clock-doc MACRO_CLOCK_DOC=doc/macro_clock_lanes8.rst MACRO_CLOCK=$(LANES8_BUILD)/macro_clock_run \
	  MACRO_CLOCK_SPEF_RUN=$(LANES8_SIGNOFF_RUN)/parasitics
endif
