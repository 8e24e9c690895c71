# every document and run record must parse without a docutils warning

DOCS := $(wildcard doc/*.rst runs/*.rst)
CHECK_DOCS := $(BUILD)/check_docs

.PHONY: check-docs check-docs-bad

check-docs:
	python3 scripts/check_docs.py $(DOCS)

# A table row that runs past its column, and a figure whose picture is not beside the copy (the same figure line
# passes in doc/, so image paths are taken relative to each file). Each must fail with its own message.
check-docs-bad:
	rm -rf $(CHECK_DOCS)
	mkdir -p $(CHECK_DOCS)
	cp tests/cases/check_docs/broken_table.rst tests/cases/check_docs/missing_image.rst $(CHECK_DOCS)
	@for case in broken_table:'Malformed table' missing_image:'image not found: images/floorplan.png'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if python3 scripts/check_docs.py $(CHECK_DOCS)/$$name.rst > $(CHECK_DOCS)/$$name.txt 2>&1; then \
	    echo "check-docs-bad: $$name.rst passed"; exit 1; \
	  fi; \
	  grep "^FAIL check_docs: $(CHECK_DOCS)/$$name.rst:[0-9]*: $$message" $(CHECK_DOCS)/$$name.txt \
	    || { cat $(CHECK_DOCS)/$$name.txt; echo "check-docs-bad: $$name.rst failed without '$$message'"; exit 1; }; \
	done
	@echo "check-docs-bad: caught"
