# surviving mutants of the collocated buffer, proved equal to the original RTL at the block's outputs from reset
MUTANT_PROOFS := $(BUILD)/mutant_proofs
MUTANT_PATCHES := tests/cases/mutant_proofs
PROVED_MUTANTS := collocated_word_bit62
DIFFERING_MUTANTS := collocated_word_inter collocated_write_low_inverted

# The register file's behavioural model is built into both designs. Modules that no patch touches and that do not
# read the collocated word are black boxes in both, compared at their pins, so a proof holds whatever they hold.
PROOF_FILES = $(RTL_FILES) macros/fakeregfile_64x64.sv
PROOF_BOXES := fme_control_port fme_registers fme_sequencer fme_reference_buffer fme_source_buffer fme_lane_group \
  fme_row_filter fme_lane fme_satd fme_motion_store fme_rate fme_compare fme_result fme_scale_factor fme_mv_scaler

.PHONY: mutant-proofs mutant-proofs-bad

# $(call mutant_copy,NAME): rtl/ and macros/ copied, with the patch of that name applied unless NAME is original
define mutant_copy
rm -rf $(MUTANT_PROOFS)/copies/$(1) && mkdir -p $(MUTANT_PROOFS)/copies/$(1) && \
cp -r rtl macros $(MUTANT_PROOFS)/copies/$(1)/ && \
if [ $(1) != original ]; then patch -s -p1 -d $(MUTANT_PROOFS)/copies/$(1) < $(MUTANT_PATCHES)/$(1).patch; fi
endef

# $(call mutant_run,NAME)
mutant_run = $(call prove_mutant,$(MUTANT_PROOFS)/runs/$(1),$(MUTANT_PROOFS)/copies/original,$(MUTANT_PROOFS)/copies/$(1),$(PROOF_BOXES),$(PROOF_FILES))

mutant-proofs:
	$(call mutant_copy,original)
	@set -e; for name in $(PROVED_MUTANTS); do \
	  $(call mutant_copy,$$name); \
	  $(call mutant_run,$$name); \
	done

# a patch that changes the outputs must be reported as different
mutant-proofs-bad:
	$(call mutant_copy,original)
	@for name in $(DIFFERING_MUTANTS); do \
	  $(call mutant_copy,$$name) || exit 1; \
	  status=0; \
	  $(call mutant_run,$$name) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "mutant-proofs-bad: $$name: exit $$status, where a proved difference (exit 1) was due"; exit 1; fi; \
	  echo "mutant-proofs-bad: $$name caught"; \
	done
