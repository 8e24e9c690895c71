# static drop split by level: the grid's layers from M8 down are made ideal one level at a time, and the drop
# that each step removes is that level's share; the power table and die come from a sign-off run's power check

IR_SPLIT := $(BUILD)/ir_split
IR_RUN ?= $(BUILD)/signoff/$(TOP)
IR_DEF ?= $(LAYOUT)/final.def
IR_THREADS := 2
IR_RESISTANCES := M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 \
  M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
IR_MACRO_MW := $(shell python3 -c 'import tomllib; print(" ".join(f"{k} {v}" for k, v in tomllib.load(open("signoff/$(TOP).limits.toml", "rb"))["power"]["macro_mw"].items()))')
IR_LEVELS := base m8 m7 m6 m5 m4 all
ideal_base :=
ideal_m8 := M8 V8
ideal_m7 := $(ideal_m8) M7 V7
ideal_m6 := $(ideal_m7) M6 V6
ideal_m5 := $(ideal_m6) M5 V5
ideal_m4 := $(ideal_m5) M4 V4
ideal_all := $(ideal_m4) M3 V3 M2 V2 M1 V1
IR_VOLTAGES := $(foreach net,VDD VSS,$(foreach level,$(IR_LEVELS),$(IR_SPLIT)/$(net)_$(level).csv))

.PHONY: ir-split

$(IR_SPLIT)/%.csv: $(IR_DEF) scripts/ir_split.tcl
	@mkdir -p $(@D)
	IR_THREADS=$(IR_THREADS) IR_DEF=$(IR_DEF) IR_RESISTANCES="$(IR_RESISTANCES)" \
	IR_IDEAL="$(ideal_$(word 2,$(subst _, ,$*)))" IR_VOLTS=0.7 IR_POWER=$(IR_RUN)/power/instances.tsv \
	IR_MACRO_MW="$(IR_MACRO_MW)" IR_NET=$(word 1,$(subst _, ,$*)) IR_VOLTAGES=$@ \
	$(call solve_grid,scripts/ir_split.tcl,$(IR_SPLIT)/$*.log) || { tail -n 3 $(IR_SPLIT)/$*.log; exit 1; }

ir-split: $(IR_VOLTAGES)
	python3 scripts/ir_split.py --folder $(IR_SPLIT) --levels $(IR_LEVELS) --def $(IR_DEF) | tee $(IR_SPLIT)/split.txt

# the split must stop on a voltage file that is not the solver's
.PHONY: ir-split-bad
ir-split-bad: $(IR_VOLTAGES)
	rm -rf $(IR_SPLIT)/bad && mkdir -p $(IR_SPLIT)/bad
	cp $(IR_VOLTAGES) $(IR_SPLIT)/bad/
	sed -i '1s/Voltage/Current/' $(IR_SPLIT)/bad/VSS_m6.csv
	@if python3 scripts/ir_split.py --folder $(IR_SPLIT)/bad --levels $(IR_LEVELS) --def $(IR_DEF) > $(IR_SPLIT)/bad/split.txt 2>&1; then \
	  echo "ir-split-bad: the split read a broken voltage file"; exit 1; \
	fi
	@tail -n 1 $(IR_SPLIT)/bad/split.txt
	@echo "ir-split-bad: caught"
