# spare cells and revision cells in the final layout

# one island's cells by kind, and the reach from any row point to an island centre in um
SPARE_MIX_hpce_partition := inv 6 nand2 6 nor2 5 aoi21 3 oai21 3 xor2 5 mux2 5 buf 3 sdff 5 tiehi 1 tielo 4
SPARE_MIX_hpce := inv 1 nand2 1 nor2 1 aoi21 1 oai21 1 xor2 1 mux2 1 buf 1 sdff 1 tiehi 1 tielo 1
SPARE_REACH := 40

# IDCODE version of the revision cells, and the distance in um between the two cells of a bit
REVISION_VERSION := 3
REVISION_PAIR_LIMIT := 5

SPARE_CHAINS_hpce_partition ?= $(CHECKS)/hpce_partition/chains.txt
SPARE_CHAINS_hpce ?= $(CHECKS)/hpce/chains.txt
SPARE_OPTIONS_hpce_partition :=
SPARE_OPTIONS_hpce = --block hpce_partition=$(SPARE_CHAINS_hpce_partition) \
  --axi-root u_clock_reset.u_clock_mux.u_mux --axi-registers 'u_axi_regs.*' \
  --revision u_tap.u_revision --version $(REVISION_VERSION) --pair-limit $(REVISION_PAIR_LIMIT) \
  --tap-flops 'u_tap.dr_shift*'

# $(call spare_check,DEF,LEVEL)
spare_check = $(PYTHON) scripts/check_spares.py --def $(1) --lef $(CHECK_LEFS_$(2)) --chains $(SPARE_CHAINS_$(2)) \
  --mix $(SPARE_MIX_$(2)) --reach $(SPARE_REACH) $(SPARE_OPTIONS_$(2))

.PHONY: $(addprefix check-spares-,$(LEVELS) bad)
check-spares-hpce: $(SPARE_CHAINS_hpce_partition)
$(addprefix check-spares-,$(LEVELS)): check-spares-%: $$(SPARE_CHAINS_$$*)
	@$(call spare_check,$(CHECK_DEF_$*),$*)

# The check must fail on two altered copies of the partition's DEF: one with a spare gate input
# taken off its tie net, one without the cells of an island. The rule that each copy breaks must
# pass on the unaltered DEF, so that its miss comes from the change and not from the layout.
SPARE_BAD_DEF ?= $(CHECK_DEF_hpce_partition)
SPARE_BAD_DIR := $(BUILD)/spares-check
SPARE_BAD_PIN := spare_i03_nand2_1 B
SPARE_BAD_ISLAND := 09

# $(call spare_fault,NAME,RULE): the check of copy NAME must end in a miss of RULE, which passes unaltered
spare_fault = $(call spare_check,$(SPARE_BAD_DIR)/$(1).def,hpce_partition) > $(SPARE_BAD_DIR)/$(1).log; \
  status=$$?; line=$$(grep -m1 "^MISS .*$(2)" $(SPARE_BAD_DIR)/$(1).log); \
  if ! grep -q "^pass .*$(2)" $(SPARE_BAD_DIR)/unaltered.log; then echo "MISS $(1): \"$(2)\" fails unaltered"; result=1; \
  elif [ $$status -eq 1 ] && [ -n "$$line" ]; then echo "pass $(1) fails: $$line"; \
  else echo "MISS $(1): exit $$status, no miss of \"$(2)\""; result=1; fi

check-spares-bad: $(SPARE_CHAINS_hpce_partition)
	@mkdir -p $(SPARE_BAD_DIR)
	@sed 's/ ( $(SPARE_BAD_PIN) )//' $(SPARE_BAD_DEF) > $(SPARE_BAD_DIR)/open_input.def
	@sed -e '/^COMPONENTS/,/^END COMPONENTS/{/^ *- spare_i$(SPARE_BAD_ISLAND)_/d}' \
	  -e 's/ ( spare_i$(SPARE_BAD_ISLAND)_[a-z0-9_]* [A-Za-z0-9]* )//g' $(SPARE_BAD_DEF) > $(SPARE_BAD_DIR)/no_island.def
	@result=0; \
	  $(call spare_check,$(SPARE_BAD_DEF),hpce_partition) > $(SPARE_BAD_DIR)/unaltered.log; status=$$?; \
	  echo "note unaltered DEF: exit $$status, $$(grep -c "^MISS" $(SPARE_BAD_DIR)/unaltered.log) misses"; \
	  if [ $$status -gt 1 ]; then tail -1 $(SPARE_BAD_DIR)/unaltered.log; exit 1; fi; \
	  $(call spare_fault,open_input,tied inputs); \
	  $(call spare_fault,no_island,points on); \
	  exit $$result
