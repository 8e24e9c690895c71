.PHONY: macro-clock-report macro-clock-report-bad macro-clock-doc

# Sign-off extracts in OpenROAD, from the DEF, since OpenROAD can't read the router's database. The hand-off SPEF
# and the macro report take their parasitics the same way, one corner a session: the router's own extraction reads
# hold at the macro inputs up to 6.5 ps away from it.
EXTRACTION_TOOL := openroad

# $(call extract_corner,DEF,CORNER,SPEF,LOG)
extract_corner = FLOW_INPUT=$(1) FLOW_CORNER=$(2) FLOW_SPEF=$(3) $(EXTRACTION_TOOL) -no_splash -exit flow/extract.tcl > $(4) 2>&1 \
  || { tail -n 5 $(4); exit 1; }

# hand-off views beyond the Makefile's: routed database, SPEF at each corner, constraints of each mode
$(VIEWS)/$(TOP)_%.spef: $(LAYOUT)/final.def flow/extract.tcl flow/libraries.tcl flow/design.tcl
	@mkdir -p $(@D)
	$(call extract_corner,$<,$*,$@,$(VIEWS)/extract_$*.log)

$(VIEWS)/$(TOP)_slow.lib: $(VIEWS)/$(TOP)_slow.spef
$(VIEWS)/$(TOP)_fast.lib: $(VIEWS)/$(TOP)_fast.spef

$(VIEWS)/$(TOP).odb: $(LAYOUT)/final.odb
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).def: $(LAYOUT)/final.def
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP)_%.sdc: $(LAYOUT)/final.odb $(VIEWS)/$(TOP)_slow.spef constraints/%.sdc flow/mode_constraints.tcl $(LIBRARY_SCRIPTS)
	FLOW_INPUT=$(LAYOUT)/final.odb FLOW_SPEF=$(VIEWS)/$(TOP)_slow.spef FLOW_SDC=constraints/$*.sdc FLOW_OUTPUT=$@ \
	$(call layout,flow/mode_constraints.tcl,$(VIEWS)/constraints_$*.log) || { tail -n 5 $(VIEWS)/constraints_$*.log; exit 1; }

views: $(VIEWS)/$(TOP).odb $(VIEWS)/$(TOP).def $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc

# per-macro clock arrival and slack from the final database, with sign-off's extraction
MACRO_CLOCK ?= $(BUILD)/macro_clock
MACRO_CLOCK_INPUT ?= $(LAYOUT)/final
MACRO_CLOCK_OUTPUT ?= $(MACRO_CLOCK)/macro_clock.rst
MACRO_CLOCK_DOC ?= doc/macro_clock.rst
MACRO_CLOCK_RUN ?= unrecorded
MACRO_CLOCK_COMMIT ?= $(shell git rev-parse --short HEAD)

# With MACRO_CLOCK_SPEF_RUN set to a sign-off run's parasitics folder, the report reads that run's SPEF of each corner
# (SS.spef, FF.spef) in place of extracting again.
MACRO_CLOCK_SPEF_RUN ?=
MACRO_CLOCK_PARASITICS := $(if $(MACRO_CLOCK_SPEF_RUN),the sign-off run's own extraction at each corner)
ifeq ($(MACRO_CLOCK_SPEF_RUN),)
$(MACRO_CLOCK)/%.spef: $(MACRO_CLOCK_INPUT).def flow/extract.tcl flow/libraries.tcl flow/design.tcl
	@mkdir -p $(@D)
	$(call extract_corner,$<,$*,$@,$(MACRO_CLOCK)/extract_$*.log)
else
$(MACRO_CLOCK)/%.spef: $(MACRO_CLOCK_INPUT).def FORCE
	@mkdir -p $(@D)
	@test -s $(MACRO_CLOCK_SPEF_RUN)/$(if $(filter slow,$*),SS,FF).spef \
	  || { echo "macro-clock-report: no $(MACRO_CLOCK_SPEF_RUN)/$(if $(filter slow,$*),SS,FF).spef"; exit 1; }
	cp $(MACRO_CLOCK_SPEF_RUN)/$(if $(filter slow,$*),SS,FF).spef $@
endif

# $(call macro_clock_session,MODE,CORNER)
define macro_clock_session
$(MACRO_CLOCK)/$(1)_$(2).tsv: $(MACRO_CLOCK_INPUT).odb $(MACRO_CLOCK)/$(2).spef constraints/$(1).sdc scripts/macro_clock.tcl $(LIBRARY_SCRIPTS)
	REPORT_THREADS=1 REPORT_MODE=$(1) REPORT_CORNER=$(2) REPORT_INPUT=$(MACRO_CLOCK_INPUT).odb REPORT_SDC=constraints/$(1).sdc \
	REPORT_SPEF=$(MACRO_CLOCK)/$(2).spef REPORT_FILE=$$@ $$(call layout,scripts/macro_clock.tcl,$(MACRO_CLOCK)/$(1)_$(2).log) \
	  || { grep -h -E '^(FAIL|Error)' $(MACRO_CLOCK)/$(1)_$(2).log; exit 1; }
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call macro_clock_session,$(mode),$(corner)))))

macro-clock-report: $(foreach mode,func shift,$(foreach corner,slow fast,$(MACRO_CLOCK)/$(mode)_$(corner).tsv))
	REPORT_FOLDER=$(MACRO_CLOCK) REPORT_OUTPUT=$(MACRO_CLOCK_OUTPUT) REPORT_PARASITICS="$(MACRO_CLOCK_PARASITICS)" \
	REPORT_SOURCE="run $(MACRO_CLOCK_RUN), commit $(MACRO_CLOCK_COMMIT)" tclsh scripts/macro_clock_table.tcl

# The report is written in the build folder. Only this target copies it into the documents, and only with the run
# that made it named: make macro-clock-doc MACRO_CLOCK_RUN=r12
macro-clock-doc: macro-clock-report
	@if [ "$(MACRO_CLOCK_RUN)" = unrecorded ]; then echo "macro-clock-doc: name the run (MACRO_CLOCK_RUN=...)"; exit 1; fi
	cp $(MACRO_CLOCK_OUTPUT) $(MACRO_CLOCK_DOC)

# the report must fail on a macro clocked late through a slow cell, and on one left without a clock
MACRO_CLOCK_MUTATIONS := late_clock no_clock
macro-clock-report-bad: $(LAYOUT)/final.odb
	@for mutation in $(MACRO_CLOCK_MUTATIONS); do \
	  folder=$(MACRO_CLOCK)/bad/$$mutation; mkdir -p $$folder; \
	  MUTATION=$$mutation FLOW_INPUT=$(LAYOUT)/final.odb FLOW_OUTPUT=$$folder/final.odb \
	    $(call layout,tests/cases/macro_clock/mutate.tcl,$$folder/mutate.log) || { tail -n 5 $$folder/mutate.log; exit 1; }; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) MACRO_CLOCK=$$folder MACRO_CLOCK_INPUT=$$folder/final \
	    MACRO_CLOCK_OUTPUT=$$folder/macro_clock.rst macro-clock-report > $$folder/report.log 2>&1; then \
	    echo "$$mutation: the macro clock report passed a broken database"; exit 1; \
	  fi; \
	  grep -q '^FAIL' $$folder/report.log || { echo "$$mutation: the report stopped without a finding"; tail -n 5 $$folder/report.log; exit 1; }; \
	  echo "$$mutation: caught"; grep '^FAIL' $$folder/report.log; \
	done

# ten worst setup paths at SS on sign-off's extraction, for the run record
.PHONY: worst-paths
$(MACRO_CLOCK)/worst_paths_ss.txt: $(MACRO_CLOCK_INPUT).odb $(MACRO_CLOCK)/slow.spef constraints/func.sdc scripts/worst_paths.tcl
	REPORT_THREADS=4 REPORT_INPUT=$(MACRO_CLOCK_INPUT).odb REPORT_CORNER=slow REPORT_SDC=constraints/func.sdc \
	REPORT_SPEF=$(MACRO_CLOCK)/slow.spef REPORT_FILE=$@ $(call layout,scripts/worst_paths.tcl,$(MACRO_CLOCK)/worst_paths.log) \
	  || { tail -n 5 $(MACRO_CLOCK)/worst_paths.log; exit 1; }

worst-paths: $(MACRO_CLOCK)/worst_paths_ss.txt
	@cat $<

# size and sha256 of every hand-off view, for the release record; the bad case drops the GDS and must fail
.PHONY: view-manifest view-manifest-bad
view-manifest: views
	sh scripts/view_manifest.sh $(VIEWS) $(TOP) > $(VIEWS)/manifest.txt
	@cat $(VIEWS)/manifest.txt

view-manifest-bad: views
	@folder=$(BUILD)/view_manifest_bad; rm -rf $$folder; mkdir -p $$folder; \
	for file in $(VIEWS)/$(TOP)*; do ln -s $$(realpath $$file) $$folder/; done; rm $$folder/$(TOP).gds; \
	if sh scripts/view_manifest.sh $$folder $(TOP) > $$folder/manifest.txt 2> $$folder/manifest.err; then \
	  echo "view-manifest-bad: a folder without the GDS passed"; exit 1; fi; \
	grep -q 'FAIL view_manifest: $(TOP).gds is missing' $$folder/manifest.err || { cat $$folder/manifest.err; exit 1; }; \
	echo "view-manifest-bad: caught"; cat $$folder/manifest.err

# pin map of the built LEF abstract by edge, layer and order, and the supply pins, for the integration notes; the bad
# case moves one pin off the edge and must fail
.PHONY: pin-map pin-map-bad
pin-map: $(VIEWS)/$(TOP).lef
	python3 scripts/pin_map.py $< > $(REPORTS)/pin_map.txt
	@cat $(REPORTS)/pin_map.txt

pin-map-bad: $(VIEWS)/$(TOP).lef
	@mkdir -p $(BUILD)/pin_map_bad; \
	sed '/PIN pu_valid/,/END pu_valid/s/RECT  0 /RECT  5 /' $< > $(BUILD)/pin_map_bad/moved.lef; \
	if python3 scripts/pin_map.py $(BUILD)/pin_map_bad/moved.lef > /dev/null 2> $(BUILD)/pin_map_bad/err.txt; then \
	  echo "pin-map-bad: a pin off the edge passed"; exit 1; fi; \
	grep -q 'signal pin pu_valid lies on no edge' $(BUILD)/pin_map_bad/err.txt || { cat $(BUILD)/pin_map_bad/err.txt; exit 1; }; \
	echo "pin-map-bad: caught"; cat $(BUILD)/pin_map_bad/err.txt
