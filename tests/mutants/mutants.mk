# evidence for the survivors of sign-off's mutant check
MUTANT_EVIDENCE := $(BUILD)/mutant-evidence

# The co-simulation reads the mutated netlists and the verdicts of a sign-off mutant run, by default
# those of the whole sign-off run of each level.
MUTANT_RUN_hpce ?= $(BUILD)/signoff/hpce/mutants
MUTANT_RUN_hpce_partition ?= $(BUILD)/signoff/hpce_partition/mutants
# an empty list runs every proof of tests/mutants/formal/run.sh
MUTANT_PROOFS ?=
# the proofs that take seconds, not minutes (top 23 and 108, partition 1 and 6)
MUTANT_PROOFS_SHORT := 23 108 1 6
COSIM_LEVEL_hpce := top
COSIM_LEVEL_hpce_partition := partition

# $(call mutant_part,NAME,COMMAND)
mutant_part = mkdir -p $(MUTANT_EVIDENCE); start=$$(date +%s); \
  $(2) 2>&1 | tee $(MUTANT_EVIDENCE)/$(1).log; status=$${PIPESTATUS[0]}; \
  echo "$(1): $$(( $$(date +%s) - start )) s, $$( [ $$status -eq 0 ] && echo pass || echo FAIL)" \
  | tee -a $(MUTANT_EVIDENCE)/$(1).log; exit $$status

MUTANT_COSIM := $(addprefix check-mutant-cosim-,$(LEVELS))
.PHONY: check-mutant-evidence check-mutant-proofs check-mutant-proofs-short check-mutant-probe check-mutant-cosim $(MUTANT_COSIM)

# the three parts run one after another, each with up to four jobs
.NOTPARALLEL: check-mutant-evidence check-mutant-cosim
check-mutant-evidence: check-mutant-proofs check-mutant-probe check-mutant-cosim

check-mutant-proofs:
	@$(call mutant_part,proofs,sh tests/mutants/formal/run.sh $(MUTANT_EVIDENCE)/proofs $(MUTANT_PROOFS))

check-mutant-proofs-short:
	@$(call mutant_part,proofs-short,sh tests/mutants/formal/run.sh $(MUTANT_EVIDENCE)/proofs-short $(MUTANT_PROOFS_SHORT))

check-mutant-probe:
	@$(call mutant_part,probe,sh tests/mutants/run_probe.sh $(MUTANT_EVIDENCE)/probe)

check-mutant-cosim: $(MUTANT_COSIM)

$(MUTANT_COSIM): check-mutant-cosim-%:
	@$(call mutant_part,cosim-$*,sh tests/mutants/run_cosim.sh $(COSIM_LEVEL_$*) $(MUTANT_RUN_$*) $(MUTANT_EVIDENCE)/cosim-$*)
