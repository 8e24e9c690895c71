# surviving mutants, each a patch proved equal to the original RTL at the block's outputs from reset
MUTANT_PROOFS := $(BUILD)/mutant_proofs
MUTANT_PATCHES := tests/cases/mutant_proofs
PROVED_MUTANTS := collocated_word_bit62
DIFFERING_MUTANTS := collocated_word_inter collocated_write_low_inverted

# Patches for which the equivalence check has given no verdict. They are run by mutant-proofs-undecided, which fails
# unless every one of them is proved, and their mutants stay listed as survivors.
UNDECIDED_MUTANTS := rate_half_index_bit8 lane2_valid_stuck lane3_valid_stuck

# The register file's behavioural model is built into both designs. Modules that no patch touches and that do not
# read the collocated word are black boxes in both, compared at their pins, so a proof holds whatever they hold.
PROOF_FILES = $(RTL_FILES) macros/fakeregfile_64x64.sv
PROOF_BOXES := fme_control_port fme_registers fme_sequencer fme_reference_buffer fme_source_buffer fme_lane_group \
  fme_row_filter fme_lane fme_satd fme_motion_store fme_rate fme_compare fme_result fme_scale_factor fme_mv_scaler

# The predictor index of the last half-stage candidate is read by the compare tree at the sequencer's strobe, after
# the rate unit has written all five pairs, so the rate unit, the predictor that starts it, the sequencer, the compare
# tree and the result stay open.
PROOF_BOXES_rate_half_index_bit8 := fme_control_port fme_registers fme_reference_buffer fme_source_buffer \
  fme_lane_group fme_row_filter fme_lane fme_satd fme_motion_store fme_collocated_buffer fme_scale_factor fme_mv_scaler

# A lane's valid depends on the sequencer's stage steps and its wait for rates, so everything from the predictor and
# the row filters to the result stays open. Filter arithmetic and the memories are boxed, since the valid alone
# differs.
PROOF_BOXES_lane_valid := fme_control_port fme_registers fme_reference_buffer fme_source_buffer fme_lane_group \
  fme_horizontal_filter fme_vertical_filter fme_motion_store fme_collocated_buffer fme_scale_factor fme_mv_scaler
PROOF_BOXES_lane2_valid_stuck := $(PROOF_BOXES_lane_valid)
PROOF_BOXES_lane3_valid_stuck := $(PROOF_BOXES_lane_valid)

.PHONY: mutant-proofs mutant-proofs-bad mutant-proofs-undecided

# $(call mutant_copy,NAME): rtl/ and macros/ copied, with the patch of that name applied unless NAME is original
define mutant_copy
rm -rf $(MUTANT_PROOFS)/copies/$(1) && mkdir -p $(MUTANT_PROOFS)/copies/$(1) && \
cp -r rtl macros $(MUTANT_PROOFS)/copies/$(1)/ && \
if [ $(1) != original ]; then patch -s -p1 -d $(MUTANT_PROOFS)/copies/$(1) < $(MUTANT_PATCHES)/$(1).patch; fi
endef

# $(call mutant_run,NAME), with the boxes of that name where it has its own
mutant_boxes = $(if $(PROOF_BOXES_$(1)),$(PROOF_BOXES_$(1)),$(PROOF_BOXES))
mutant_run = $(call prove_mutant,$(MUTANT_PROOFS)/runs/$(1),$(MUTANT_PROOFS)/copies/original,$(MUTANT_PROOFS)/copies/$(1),$(call mutant_boxes,$(1)),$(PROOF_FILES))

mutant-proofs:
	$(call mutant_copy,original)
	@set -e; $(foreach name,$(PROVED_MUTANTS),$(call mutant_copy,$(name)); $(call mutant_run,$(name));) true

# a patch that changes the outputs must be reported as different
mutant-proofs-bad:
	$(call mutant_copy,original)
	@$(foreach name,$(DIFFERING_MUTANTS),$(call mutant_copy,$(name)) || exit 1; \
	  status=0; \
	  $(call mutant_run,$(name)) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "mutant-proofs-bad: $(name): exit $$status, where a proved difference (exit 1) was due"; exit 1; fi; \
	  echo "mutant-proofs-bad: $(name) caught";) true

# every patch is tried, and the target fails on any verdict but a proof
mutant-proofs-undecided:
	$(call mutant_copy,original)
	@failed=0; $(foreach name,$(UNDECIDED_MUTANTS),$(call mutant_copy,$(name)) || exit 1; \
	  $(call mutant_run,$(name)) || failed=1;) \
	exit $$failed

# the same patches with the registers that no reset sets powered up alike in both designs
mutant_run_coupled = $(call prove_mutant_coupled,$(MUTANT_PROOFS)/coupled/$(1),$(MUTANT_PROOFS)/copies/original,$(MUTANT_PROOFS)/copies/$(1),$(call mutant_boxes,$(1)),$(PROOF_FILES))

.PHONY: mutant-proofs-coupled
mutant-proofs-coupled:
	$(call mutant_copy,original)
	@failed=0; $(foreach name,$(UNDECIDED_MUTANTS),$(call mutant_copy,$(name)) || exit 1; \
	  $(call mutant_run_coupled,$(name)) || failed=1;) \
	exit $$failed

# The same coupled proofs with a budget of three hours each, run side by side (four threads each), since the two
# attempts above ran out of their 15 min budgets. The target fails on any verdict but a proof.
mutant_run_long = $(call prove_mutant_long,$(MUTANT_PROOFS)/long/$(1),$(MUTANT_PROOFS)/copies/original,$(MUTANT_PROOFS)/copies/$(1),$(call mutant_boxes,$(1)),$(PROOF_FILES))

.PHONY: mutant-proofs-long
mutant-proofs-long:
	$(call mutant_copy,original)
	@$(foreach name,$(UNDECIDED_MUTANTS),$(call mutant_copy,$(name)) || exit 1;) \
	pids=""; $(foreach name,$(UNDECIDED_MUTANTS),( $(call mutant_run_long,$(name)) ) > $(MUTANT_PROOFS)/long_$(name).log 2>&1 & pids="$$pids $$!";) \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $(MUTANT_PROOFS)/long_*.log; exit $$failed

# Miters of a changed module against the original, both taken from copies of the RTL with the harness's modules
# renamed. Each set of miters (MITER for 1.0, LANES8 for the derivative) names the harness of every patch in
# SET_HARNESS_name, and may name its sby tasks in SET_TASKS_name. A harness names the modules that it renames in
# SET_RENAMED_harness and the files that it reads from the original copy as they are in SET_SHARED_harness. Its own
# files are in the set's folder unless SET_FILES_harness names another.

# $(call miter_rename,SET,HARNESS,SUFFIX): sed that gives the harness's modules the suffix
miter_rename = sed $(foreach module,$($(1)_RENAMED_$(2)),-e 's/\<$(module)\>/$(module)_$(3)/g')

# $(call miter_run,SET,COPIES,RUNS,FILES,NAME,STATUS): the miter of patch NAME from the copies of it and of the
# original in COPIES, in a folder of its own under RUNS, run by sby with one thread. It prints a line per task and
# fails unless every task ends in STATUS, where FAIL must leave a trace.
define miter_run
folder=$(3)/$(5) && rm -rf $$folder && mkdir -p $$folder && \
$(foreach module,$($(1)_RENAMED_$($(1)_HARNESS_$(5))), \
  $(call miter_rename,$(1),$($(1)_HARNESS_$(5)),original) $(2)/original/rtl/$(module).sv \
    > $$folder/$(module)_original.sv && \
  $(call miter_rename,$(1),$($(1)_HARNESS_$(5)),mutant) $(2)/$(5)/rtl/$(module).sv \
    > $$folder/$(module)_mutant.sv &&) \
cp $(addprefix $(2)/original/,$($(1)_SHARED_$($(1)_HARNESS_$(5)))) \
  $(addprefix $(or $($(1)_FILES_$($(1)_HARNESS_$(5))),$(4))/,$($(1)_HARNESS_$(5))_miter.sv $($(1)_HARNESS_$(5)).sby) \
  $$folder/ && \
(cd $$folder && sby -j 1 --prefix proof -f $($(1)_HARNESS_$(5)).sby $($(1)_TASKS_$(5)) > sby.log 2>&1; true) && \
missed=0 && for configuration in $$folder/proof*/config.sby; do \
  run=$$(dirname $$configuration); \
  task=$$(basename $$run | sed 's/^proof_*//'); \
  status=$$(cut -d' ' -f1 $$run/status 2>/dev/null); \
  echo "$(5)$${task:+ ($$task)}: $${status:-no status} after $$(cut -d' ' -f3 $$run/status 2>/dev/null) s"; \
  if [ "$$status" != $(6) ] || { [ $(6) = FAIL ] && [ ! -f $$run/engine_0/trace.vcd ]; }; then \
    tail -n 5 $$folder/sby.log; missed=1; \
  fi; \
done && [ $$missed = 0 ]
endef

# 1.0's survivors by miters, on copies of rtl/ and macros/ as committed
MITER_COPIES := $(MUTANT_PROOFS)/miter_copies
MITER_RUNS := $(MUTANT_PROOFS)/miters
MITER_FILES := $(MUTANT_PATCHES)/miters
MITER_PROVED := rate_half_index_bit8 lane2_valid_stuck lane3_valid_stuck
MITER_DIFFERING := rate_half_index_read_bit lane_valid_low

# The rate unit is the same in 1.0 and the derivative, so 1.0 takes the derivative's rate harness and bad twin, and
# runs its closed loop with the four-lane sequencer.
MITER_HARNESS_rate_half_index_bit8 := rate
MITER_HARNESS_rate_half_index_read_bit := rate
MITER_TASKS_rate_half_index_bit8 := units reads_lanes4
MITER_TASKS_rate_half_index_read_bit := units
MITER_PATCH_rate_half_index_read_bit := $(MUTANT_PATCHES)/lanes8/rate_half_index_read_bit.patch
MITER_FILES_rate := $(MUTANT_PATCHES)/lanes8
MITER_RENAMED_rate := fme_rate
MITER_SHARED_rate := rtl/fme_pkg.sv rtl/fme_clock_gate.sv rtl/fme_sequencer.sv rtl/fme_predictor.sv \
  rtl/fme_scale_factor.sv rtl/fme_mv_scaler.sv rtl/fme_compare.sv rtl/fme_result.sv macros/ICGx1_ASAP7_75t_L.sv

# The lane miter runs one lane and its mutant side by side under the block's own sequencer, clock gates and row
# filter, each lane feeding a compare tree of its own at the lane's two positions. It proves that the two trees give
# the same winners, costs and strobes in every cycle, so the result and the sequencer see no difference. The twin
# holds the lane's valid low instead of high.
MITER_HARNESS_lane2_valid_stuck := lane_valid
MITER_HARNESS_lane3_valid_stuck := lane_valid
MITER_HARNESS_lane_valid_low := lane_valid
MITER_TASKS_lane2_valid_stuck := lane2 datapath
MITER_TASKS_lane3_valid_stuck := lane3
MITER_TASKS_lane_valid_low := lane2 lane3
MITER_PATCH_lane_valid_low := $(MUTANT_PATCHES)/miters/lane_valid_low.patch
MITER_RENAMED_lane_valid := fme_lane fme_satd
MITER_SHARED_lane_valid := rtl/fme_pkg.sv rtl/fme_reset_sync.sv rtl/fme_clock_gate.sv rtl/fme_sequencer.sv \
  rtl/fme_predictor.sv rtl/fme_scale_factor.sv rtl/fme_mv_scaler.sv rtl/fme_rate.sv rtl/fme_compare.sv \
  rtl/fme_result.sv rtl/fme_row_filter.sv rtl/fme_horizontal_filter.sv rtl/fme_filter_taps.sv \
  rtl/fme_vertical_filter.sv macros/ICGx1_ASAP7_75t_L.sv

# $(call miter_copy,NAME): rtl/ and macros/ copied, with the patch of that name (or MITER_PATCH_name) applied unless
# NAME is original
define miter_copy
rm -rf $(MITER_COPIES)/$(1) && mkdir -p $(MITER_COPIES)/$(1) && cp -r rtl macros $(MITER_COPIES)/$(1)/ \
$(if $(filter-out original,$(1)),&& patch -s -p1 -d $(MITER_COPIES)/$(1) < $(or $(MITER_PATCH_$(1)),$(MUTANT_PATCHES)/$(1).patch))
endef

.PHONY: mutant-proofs-miters mutant-proofs-miters-bad

# every proof is tried, and the target fails unless each one is proved
mutant-proofs-miters:
	@$(call miter_copy,original)
	@failed=0; \
	$(foreach name,$(MITER_PROVED),$(call miter_copy,$(name)) && \
	  $(call miter_run,MITER,$(MITER_COPIES),$(MITER_RUNS),$(MITER_FILES),$(name),PASS) || failed=1;) \
	exit $$failed

# every bad twin must end in a trace
mutant-proofs-miters-bad:
	@$(call miter_copy,original)
	@failed=0; \
	$(foreach name,$(MITER_DIFFERING),$(call miter_copy,$(name)) && \
	  $(call miter_run,MITER,$(MITER_COPIES),$(MITER_RUNS),$(MITER_FILES),$(name),FAIL) || failed=1;) \
	exit $$failed

ifndef LAYOUT_SETTINGS
# The eight-lane derivative's survivors, on copies of its patched RTL, which these targets read and never rebuild.
# Four are proved by miters (miter_run above) and bit 62 of the collocated word as above.
# sby runs the miters, as the equivalence tool gave no answer on such proofs (one here after 668 s, 1.0's up to 6,725 s)
LANES8_MUTANT_PROOFS := $(BUILD)/mutant_proofs_lanes8
LANES8_MUTANT_PATCHES := $(MUTANT_PATCHES)/lanes8
LANES8_PROOF_FILES = $(patsubst $(LANES8_BUILD)/%,%,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("$(LANES8_DESIGN)"))["files"]))')) macros/fakeregfile_64x64.sv
LANES8_PROVED_MITERS := lower_magnitude_valid_stuck lower_magnitude_row_stuck lane_valid_reset_stuck \
  rate_half_index_bit8
LANES8_DIFFERING_MITERS := block_valid_stuck row_valid_reset_stuck rate_half_index_read_bit
LANES8_PROVED_MUTANTS := collocated_word_bit62
LANES8_DIFFERING_MUTANTS := collocated_word_inter

# harness of each miter
LANES8_HARNESS_lower_magnitude_valid_stuck := satd
LANES8_HARNESS_lower_magnitude_row_stuck := satd
LANES8_HARNESS_block_valid_stuck := satd
LANES8_HARNESS_lane_valid_reset_stuck := lane
LANES8_HARNESS_row_valid_reset_stuck := lane
LANES8_HARNESS_rate_half_index_bit8 := rate
LANES8_HARNESS_rate_half_index_read_bit := rate

# The rate miter's twin is run in the unit proofs alone, since the closed loop holds no mutant. The survivor's patch
# is 1.0's, as the derivative's rate unit is 1.0's.
LANES8_TASKS_rate_half_index_bit8 := units reads_lanes8
LANES8_TASKS_rate_half_index_read_bit := units
LANES8_PATCH_rate_half_index_bit8 := $(MUTANT_PATCHES)/rate_half_index_bit8.patch

# modules that a harness renames in both copies, and files that it reads from the original copy as they are
LANES8_RENAMED_satd := fme_satd
LANES8_RENAMED_lane := fme_lane fme_satd
LANES8_SHARED_lane := rtl/fme_pkg.sv rtl/fme_reset_sync.sv rtl/fme_clock_gate.sv rtl/fme_filter_taps.sv \
  rtl/fme_vertical_filter.sv macros/ICGx1_ASAP7_75t_L.sv
LANES8_RENAMED_rate := fme_rate
LANES8_SHARED_rate := $(MITER_SHARED_rate)

# $(call lanes8_copy,NAME,PATCH): the derivative's rtl/ and macros/ copied, with PATCH applied if one is given
define lanes8_copy
rm -rf $(LANES8_MUTANT_PROOFS)/copies/$(1) && mkdir -p $(LANES8_MUTANT_PROOFS)/copies/$(1) && \
cp -r $(LANES8_BUILD)/rtl macros $(LANES8_MUTANT_PROOFS)/copies/$(1)/ \
$(if $(2),&& patch -s -p1 -d $(LANES8_MUTANT_PROOFS)/copies/$(1) < $(2))
endef

# $(call lanes8_miter,NAME,STATUS): the miter of a patch on the derivative's copies, as miter_run
define lanes8_miter
$(call lanes8_copy,$(1),$(or $(LANES8_PATCH_$(1)),$(LANES8_MUTANT_PATCHES)/$(1).patch)) && \
$(call miter_run,LANES8,$(LANES8_MUTANT_PROOFS)/copies,$(LANES8_MUTANT_PROOFS)/miters,$(LANES8_MUTANT_PATCHES),$(1),$(2))
endef

# $(call lanes8_mutant_run,NAME): a patch of 1.0 on the derivative's copy, through the equivalence proof
lanes8_mutant_run = $(call prove_mutant,$(LANES8_MUTANT_PROOFS)/runs/$(1),$(LANES8_MUTANT_PROOFS)/copies/original, \
  $(LANES8_MUTANT_PROOFS)/copies/$(1),$(call mutant_boxes,$(1)),$(LANES8_PROOF_FILES))

.PHONY: mutant-proofs-lanes8 mutant-proofs-lanes8-bad

# every proof is tried, and the target fails unless each one is proved
mutant-proofs-lanes8:
	@test -d $(LANES8_BUILD)/rtl || { echo "mutant-proofs-lanes8: no $(LANES8_BUILD)/rtl (make lanes8-sources)"; exit 1; }
	@$(call lanes8_copy,original)
	@failed=0; \
	$(foreach name,$(LANES8_PROVED_MITERS),$(call lanes8_miter,$(name),PASS) || failed=1;) \
	$(foreach name,$(LANES8_PROVED_MUTANTS),start=$$(date +%s); status=0; \
	  $(call lanes8_copy,$(name),$(MUTANT_PATCHES)/$(name).patch) || exit 1; \
	  $(call lanes8_mutant_run,$(name)) || status=$$?; \
	  echo "$(name): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then failed=1; fi;) \
	exit $$failed

# every bad twin must end in a proved difference, a trace from sby or exit 1 from the equivalence proof
mutant-proofs-lanes8-bad:
	@test -d $(LANES8_BUILD)/rtl || { echo "mutant-proofs-lanes8-bad: no $(LANES8_BUILD)/rtl (make lanes8-sources)"; exit 1; }
	@$(call lanes8_copy,original)
	@failed=0; \
	$(foreach name,$(LANES8_DIFFERING_MITERS),$(call lanes8_miter,$(name),FAIL) || failed=1;) \
	$(foreach name,$(LANES8_DIFFERING_MUTANTS),start=$$(date +%s); status=0; \
	  $(call lanes8_copy,$(name),$(MUTANT_PATCHES)/$(name).patch) || exit 1; \
	  $(call lanes8_mutant_run,$(name)) || status=$$?; \
	  echo "$(name): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 1 ]; then failed=1; fi;) \
	exit $$failed
endif
