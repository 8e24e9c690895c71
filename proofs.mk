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

ifndef LAYOUT_SETTINGS
# The eight-lane derivative's survivors, on copies of its patched RTL, which these targets read and never rebuild.
# Three are proved by miters of the changed module against the original, both taken from the copies with their
# modules renamed, and bit 62 of the collocated word as above.
# sby runs the miters, as the equivalence tool gave no answer on such proofs (one here after 668 s, 1.0's up to 6,725 s)
LANES8_MUTANT_PROOFS := $(BUILD)/mutant_proofs_lanes8
LANES8_MUTANT_PATCHES := $(MUTANT_PATCHES)/lanes8
LANES8_PROOF_FILES = $(patsubst $(LANES8_BUILD)/%,%,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("$(LANES8_DESIGN)"))["files"]))')) macros/fakeregfile_64x64.sv
LANES8_PROVED_MITERS := lower_magnitude_valid_stuck lower_magnitude_row_stuck lane_valid_reset_stuck
LANES8_DIFFERING_MITERS := block_valid_stuck row_valid_reset_stuck
LANES8_PROVED_MUTANTS := collocated_word_bit62
LANES8_DIFFERING_MUTANTS := collocated_word_inter

# harness of each miter
LANES8_HARNESS_lower_magnitude_valid_stuck := satd
LANES8_HARNESS_lower_magnitude_row_stuck := satd
LANES8_HARNESS_block_valid_stuck := satd
LANES8_HARNESS_lane_valid_reset_stuck := lane
LANES8_HARNESS_row_valid_reset_stuck := lane

# modules that a harness renames in both copies, and files that it reads from the original copy as they are
LANES8_RENAMED_satd := fme_satd
LANES8_RENAMED_lane := fme_lane fme_satd
LANES8_SHARED_lane := rtl/fme_pkg.sv rtl/fme_reset_sync.sv rtl/fme_clock_gate.sv rtl/fme_filter_taps.sv \
  rtl/fme_vertical_filter.sv macros/ICGx1_ASAP7_75t_L.sv

# $(call lanes8_copy,NAME,PATCH): the derivative's rtl/ and macros/ copied, with PATCH applied if one is given
define lanes8_copy
rm -rf $(LANES8_MUTANT_PROOFS)/copies/$(1) && mkdir -p $(LANES8_MUTANT_PROOFS)/copies/$(1) && \
cp -r $(LANES8_BUILD)/rtl macros $(LANES8_MUTANT_PROOFS)/copies/$(1)/ \
$(if $(2),&& patch -s -p1 -d $(LANES8_MUTANT_PROOFS)/copies/$(1) < $(2))
endef

# $(call lanes8_rename,HARNESS,SUFFIX): sed that gives the harness's modules the suffix
lanes8_rename = sed $(foreach module,$(LANES8_RENAMED_$(1)),-e 's/\<$(module)\>/$(module)_$(2)/g')

# $(call lanes8_miter,NAME,STATUS): the miter of a patch in a folder of its own, run by sby one task at a time with
# one thread each; a line per task, and a failure unless every task ends in STATUS, where FAIL must leave a trace
define lanes8_miter
$(call lanes8_copy,$(1),$(LANES8_MUTANT_PATCHES)/$(1).patch) && \
folder=$(LANES8_MUTANT_PROOFS)/miters/$(1) && rm -rf $$folder && mkdir -p $$folder && \
$(foreach module,$(LANES8_RENAMED_$(LANES8_HARNESS_$(1))), \
  $(call lanes8_rename,$(LANES8_HARNESS_$(1)),original) $(LANES8_MUTANT_PROOFS)/copies/original/rtl/$(module).sv \
    > $$folder/$(module)_original.sv && \
  $(call lanes8_rename,$(LANES8_HARNESS_$(1)),mutant) $(LANES8_MUTANT_PROOFS)/copies/$(1)/rtl/$(module).sv \
    > $$folder/$(module)_mutant.sv &&) \
cp $(addprefix $(LANES8_MUTANT_PROOFS)/copies/original/,$(LANES8_SHARED_$(LANES8_HARNESS_$(1)))) \
  $(LANES8_MUTANT_PATCHES)/$(LANES8_HARNESS_$(1))_miter.sv \
  $(LANES8_MUTANT_PATCHES)/$(LANES8_HARNESS_$(1)).sby $$folder/ && \
(cd $$folder && sby -j 1 --prefix proof -f $(LANES8_HARNESS_$(1)).sby > sby.log 2>&1; true) && \
missed=0 && for configuration in $$folder/proof*/config.sby; do \
  run=$$(dirname $$configuration); \
  task=$$(basename $$run | sed 's/^proof_*//'); \
  status=$$(cut -d' ' -f1 $$run/status 2>/dev/null); \
  echo "$(1)$${task:+ ($$task)}: $${status:-no status} after $$(cut -d' ' -f3 $$run/status 2>/dev/null) s"; \
  if [ "$$status" != $(2) ] || { [ $(2) = FAIL ] && [ ! -f $$run/engine_0/trace.vcd ]; }; then \
    tail -n 5 $$folder/sby.log; missed=1; \
  fi; \
done && [ $$missed = 0 ]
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
