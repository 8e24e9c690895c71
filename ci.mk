# continuous integration; `make ci` is the README's test command

SIGNOFF_CONFIG := signoff/tekapo_fme.toml

.PHONY: ci ci-model ci-front

ci: ci-model ci-front ci-flow equivalence scan-shift reset-sim reset-sim-bad scan-shift-bad

# reference model self-checks, and the committed vectors against a fresh generation
ci-model:
	python3 -m unittest discover -s model
	python3 model/generate.py --check

# lock, design description, testbench runs and mutants on the RTL
ci-front:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/front
