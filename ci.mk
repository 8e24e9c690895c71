# continuous integration; `make ci` is the README's test command

SIGNOFF_CONFIG ?= signoff/tekapo_fme.toml
ECO_SIGNOFF_CONFIG := signoff/tekapo_fme_eco1.toml

.PHONY: ci ci-released ci-lanes8 ci-model ci-front ci-front-eco ci-eco ci-front-lanes8 ci-front-eco2 ci-eco2 \
  ci-front-lanes8-eco1 ci-lanes8-eco1

# The released configurations and the eight-lane derivative run side by side, each log kept whole and printed when
# its side ends; the target fails if either side does.
CI_LOGS := $(BUILD)/ci
ci:
	@mkdir -p $(CI_LOGS)
	@( $(MAKE) --no-print-directory ci-released > $(CI_LOGS)/released.log 2>&1; echo $$? > $(CI_LOGS)/released.status ) & \
	( $(MAKE) --no-print-directory ci-lanes8 > $(CI_LOGS)/lanes8.log 2>&1; echo $$? > $(CI_LOGS)/lanes8.status ) & \
	wait; \
	status=0; for side in released lanes8; do \
	  echo "=== ci-$$side: exit $$(cat $(CI_LOGS)/$$side.status)"; cat $(CI_LOGS)/$$side.log; \
	  [ "$$(cat $(CI_LOGS)/$$side.status)" = 0 ] || status=1; \
	done; exit $$status

ci-released: ci-model check-docs check-docs-bad ci-front ci-flow equivalence scan-shift reset-sim reset-sim-bad scan-shift-bad mutant-proofs \
  mutant-proofs-bad mutant-proofs-miters mutant-proofs-miters-bad ci-front-eco ci-eco ci-front-eco2 ci-eco2

# reference model self-checks, and the committed vectors of both lane counts against a fresh generation
ci-model:
	python3 -m unittest discover -s model
	python3 model/generate.py --check
	python3 model/generate.py --lanes 8 --output tests/cases/lanes8 --check

# lock, design description, testbench runs and mutants on the RTL
ci-front:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/front

# the same on the ECO's patched copy (release 1.1)
ci-front-eco: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/front_eco

# the 1.0 layout to its final database, the ECO on it, the floorplan and spare check on the ECO's layout, the check
# that only the touched nets were rerouted, each with its bad case, and the [frozen] comparison with the 1.0 database
ci-eco: eco-layout
	$(ECO_MAKE) check-floorplan-eco
	$(ECO_MAKE) check-floorplan-eco-bad
	$(MAKE) eco-route-diff eco-route-diff-bad
	signoff run $(ECO_SIGNOFF_CONFIG) --only frozen --out $(BUILD)/signoff/frozen_eco

# the eight-lane derivative: front checks on its patched copy, its flow through placement with the floorplan and scan
# check and their bad cases, sign-off's early check, the equivalence of its placed netlist to the patched RTL, and the
# proofs of its surviving mutants with their bad cases
ci-front-lanes8: lanes8-sources
	signoff run $(LANES8_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/front_lanes8

ci-lanes8: ci-front-lanes8 lanes8-place
	$(LANES8_MAKE) ci-flow
	$(LANES8_MAKE) equivalence
	$(MAKE) mutant-proofs-lanes8 mutant-proofs-lanes8-bad
	$(MAKE) ci-front-lanes8-eco1 ci-lanes8-eco1

# the CTU bookkeeping repairs of 1.1 and of the derivative: front checks on each patched copy, with the planted 1.1
# bookkeeping that the repair's bench runs must catch; each ECO on its start database, its floorplan and spare check,
# the check that only the touched nets were rerouted, each with its bad case, and the [frozen] comparison
ci-front-eco2: eco2-sources
	signoff run $(ECO2_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/signoff/front_eco2

ci-eco2: eco2-layout
	$(ECO2_MAKE) check-floorplan-eco ECO_SPARES_USED="$(ECO_SPARES) $(ECO2_SPARES)"
	$(ECO2_MAKE) check-floorplan-eco-bad ECO_SPARES_USED="$(ECO_SPARES) $(ECO2_SPARES)" ECO_SPARE_LEFT_OUT=spare_5_10_flop
	$(MAKE) eco2-route-diff eco2-route-diff-bad
	signoff run $(ECO2_SIGNOFF_CONFIG) --only frozen --out $(BUILD)/signoff/frozen_eco2

ci-front-lanes8-eco1: lanes8-eco1-sources
	signoff run $(LANES8_ECO1_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults \
	  --out $(BUILD)/signoff/front_lanes8_eco1

ci-lanes8-eco1: lanes8-eco1-layout
	$(LANES8_ECO1_MAKE) check-floorplan-eco ECO_SPARES_USED="$(LANES8_ECO1_SPARES)"
	$(LANES8_ECO1_MAKE) check-floorplan-eco-bad ECO_SPARES_USED="$(LANES8_ECO1_SPARES)" ECO_SPARE_LEFT_OUT=spare_4_14_flop
	$(MAKE) lanes8-eco1-route-diff lanes8-eco1-route-diff-bad
	signoff run $(LANES8_ECO1_SIGNOFF_CONFIG) --only frozen --out $(BUILD)/signoff/frozen_lanes8_eco1

# the whole sign-off from a clean checkout: layout to GDS, hand-off views, the sign-off command and the own checks
.PHONY: signoff own-checks

own-checks: gds
	$(MAKE) check-floorplan
	$(MAKE) equivalence EQUIVALENCE_STAGE=final
	$(MAKE) scan-shift SCAN_SHIFT_STAGE=final
	$(MAKE) reset-sim
	$(MAKE) clock-reports
	$(MAKE) macro-clock-report
	$(MAKE) worst-paths
	$(MAKE) view-manifest-bad
	$(MAKE) pin-map-bad

# Both configurations side by side: the ECO under the release bars (ECO_SIGNOFF_FLAGS), which serve as its whole run,
# and 1.0 as it was released, started SIGNOFF_STAGGER seconds later so that the two runs' timing checks do not meet.
# Two whole runs at 7 and 4 jobs ran out of memory in their timing checks; one configuration's checks without rtl
# took about 21 GB at four jobs (r12), and two jobs each leave one job beside the long rtl check. The used memory is
# sampled every 30 s while they run. Each run's last line must be SIGNOFF PASS.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 2
SIGNOFF_STAGGER ?= 600
ECO_SIGNOFF_FLAGS ?= --release
SIGNOFF_RUNS := $(BUILD)/signoff
signoff: gds views eco-synth eco-views
	@mkdir -p $(SIGNOFF_RUNS)
	@echo "signoff: the ECO from $$(date -u +%H:%M:%S) UTC, 1.0 $(SIGNOFF_STAGGER) s later, $(SIGNOFF_JOBS) jobs each"
	@( while sleep 30; do echo "$$(date -u +%H:%M:%S) $$(free -m | awk '/^Mem:/ {print $$3}')"; done ) > $(SIGNOFF_RUNS)/memory.log & sampler=$$!; \
	( signoff run $(ECO_SIGNOFF_CONFIG) $(ECO_SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/$(TOP)_eco1 \
	    > $(SIGNOFF_RUNS)/$(TOP)_eco1.log 2>&1; echo $$? > $(SIGNOFF_RUNS)/$(TOP)_eco1.status; \
	  echo "signoff: $(TOP)_eco1 ended at $$(date -u +%H:%M:%S) UTC" ) & first=$$!; \
	( sleep $(SIGNOFF_STAGGER); echo "signoff: $(TOP) from $$(date -u +%H:%M:%S) UTC"; \
	  signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/$(TOP) \
	    > $(SIGNOFF_RUNS)/$(TOP).log 2>&1; echo $$? > $(SIGNOFF_RUNS)/$(TOP).status; \
	  echo "signoff: $(TOP) ended at $$(date -u +%H:%M:%S) UTC" ) & second=$$!; \
	wait $$first $$second; kill $$sampler; \
	echo "signoff: peak used memory $$(sort -k2 -n $(SIGNOFF_RUNS)/memory.log | tail -n 1 | cut -d' ' -f2) MB"; \
	status=0; for run in $(TOP)_eco1 $(TOP); do \
	  tail -n 1 $(SIGNOFF_RUNS)/$$run.log; \
	  tail -n 1 $(SIGNOFF_RUNS)/$$run.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; exit $$status
	$(MAKE) own-checks
	$(MAKE) own-checks-eco
	$(MAKE) view-manifest
	$(MAKE) eco-view-manifest
	$(MAKE) pin-map
