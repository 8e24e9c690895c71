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
