# continuous integration; `make ci` is the README's test command

SIGNOFF_CONFIG := signoff/tekapo_fme.toml

.PHONY: ci ci-model ci-front

ci: ci-model ci-front ci-flow equivalence scan-shift reset-sim reset-sim-bad scan-shift-bad mutant-proofs mutant-proofs-bad

# reference model self-checks, and the committed vectors against a fresh generation
ci-model:
	python3 -m unittest discover -s model
	python3 model/generate.py --check

# lock, design description, testbench runs and mutants on the RTL
ci-front:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/front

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

SIGNOFF_FLAGS ?=
signoff: gds views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)
	$(MAKE) own-checks
	$(MAKE) view-manifest
	$(MAKE) pin-map
