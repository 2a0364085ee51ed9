# An engineering change on the released top (specification, section Engineering changes). A change
# is a folder under eco/ with patches to rtl/ and tb/, named by ECO_CHANGE. The committed rtl/ and tb/
# stay those of the release: the patches are applied to a copy of them under the build folder, and
# the change starts from the routed top of the release, whose partitions and views it reuses.
ECO_CHANGE ?=

.PHONY: eco eco-checks eco-equiv
ifeq ($(ECO_CHANGE),)
eco eco-checks eco-equiv:
	@echo "no engineering change: ECO_CHANGE names none of the folders under eco/"; exit 1
else
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_CHANGE)/*.patch))
ECO_SOURCE := $(BUILD)/eco/source
ECO_BUILD := $(BUILD)/eco/hpce
ECO_START := $(BUILD)/hpce/6_final.odb
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL_hpce))
ECO_BENCH_FILES := $(addprefix $(ECO_SOURCE)/,$(BIST_BENCH_FILES))
ECO_SCRIPTS := $(COMMON_SCRIPTS) flow/lib/scan.tcl flow/lib/eco.tcl
ECO_HOOKS = $(wildcard $(LAYOUT_HOOKS)/eco/*.tcl)

# patched copy of the sources, with a design file that points into it
$(ECO_SOURCE)/source.stamp: $(RTL_hpce) $(wildcard tb/*) design.json $(ECO_PATCHES) scripts/eco_design.py FORCE
	$(call stamp,$(filter-out FORCE,$^),eco source)

$(ECO_SOURCE)/design.json: $(ECO_SOURCE)/source.stamp
	@echo "patched sources of the ECO"
	@rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/design.json.in
	@cp -r rtl tb $(ECO_SOURCE)/ && cp design.json $(ECO_SOURCE)/design.json.in
	@for patch in $(ECO_PATCHES); do \
	  sed 's#^\(---\|+++\) \([ab]\)/design.json#\1 \2/design.json.in#' $$patch | patch -s -p1 -d $(ECO_SOURCE) || exit 1; done
	@$(PYTHON) scripts/eco_design.py $(ECO_SOURCE)/design.json.in $(ECO_SOURCE) $@

$(ECO_RTL) $(ECO_BENCH_FILES): $(ECO_SOURCE)/design.json ;

# synthesis of the patched RTL, with the release's script and settings
$(ECO_BUILD)/1_synth.stamp: $(ECO_RTL) $(SDC_hpce) $(call macro_libs,hpce,SS) $(MACRO_LEFS_hpce) tools/synth.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(call constraint_files,hpce),$(call synth_env,hpce) BUILD_DIR=$(ECO_BUILD))

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.stamp
	@echo "synthesis of the ECO"
	@$(call synth_env,hpce) BUILD_DIR=$(ECO_BUILD) RTL_FILES='$(ECO_RTL)' $(SYNTHESIZE) > $(@D)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(@D)/logs/1_synth.log; exit 1; }
	@grep -h "^cells\|^area\|^worst slack" $(@D)/logs/1_synth.log

# the release's chains and cell sizes, and the new netlist with those chains
$(ECO_BUILD)/release_facts.txt: $(ECO_START) flow/lib/eco_facts.tcl $(ECO_SCRIPTS)
	@mkdir -p $(@D)/logs $(@D)/reports
	@$(call layout_env,hpce) BUILD_DIR=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_FACTS=$@ \
	  $(LAYOUT) flow/lib/eco_facts.tcl > $(@D)/logs/eco_facts.log 2>&1 || { tail -20 $(@D)/logs/eco_facts.log; exit 1; }

$(ECO_BUILD)/eco_target.v: $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/release_facts.txt flow/lib/eco_target.tcl $(ECO_SCRIPTS)
	@$(call layout_env,hpce) BUILD_DIR=$(ECO_BUILD) ECO_NETLIST=$< ECO_FACTS=$(ECO_BUILD)/release_facts.txt ECO_TARGET=$@ \
	  $(LAYOUT) flow/lib/eco_target.tcl > $(@D)/logs/eco_target.log 2>&1 || { tail -20 $(@D)/logs/eco_target.log; exit 1; }
	@grep -h "^eco:" $(@D)/logs/eco_target.log

# the ECO on the routed top, to the final database, netlist and parasitics
$(ECO_BUILD)/eco.stamp: $(ECO_BUILD)/eco_target.v $(ECO_BUILD)/release_facts.txt $(ECO_START) flow/hpce/eco.tcl flow/hpce/setup.tcl flow/lib/checks.tcl \
  $(ECO_SCRIPTS) $(MACRO_VIEWS_hpce) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(HOOKS) $(ECO_HOOKS) $(call constraint_files,hpce),$(call layout_env,hpce))

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/eco.stamp
	@echo "ECO of hpce"
	@start=$$(date +%s); \
	  $(call layout_env,hpce) BUILD_DIR=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_FACTS=$(ECO_BUILD)/release_facts.txt \
	  ECO_TARGET=$(ECO_BUILD)/eco_target.v $(LAYOUT) flow/hpce/eco.tcl > $(@D)/logs/eco.log 2>&1 \
	  || { tail -20 $(@D)/logs/eco.log; exit 1; }; \
	  grep -h "^eco\|^6_final:" $(@D)/logs/eco.log; echo "eco: $$(( $$(date +%s) - start )) s"

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.odb ;

$(ECO_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_hpce) --reference-dir $(abspath $(@D)) > /dev/null

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def $(ECO_BUILD)/klayout.lyt $(MACRO_GDS_hpce) scripts/gds_clear_dates.py
	@echo "GDS of the ECO"
	@GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=hpce -rd in_def=$< \
	  -rd in_files="$(CELL_GDS) $(MACRO_GDS_hpce)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/logs/6_gds.log 2>&1 || { tail -20 $(@D)/logs/6_gds.log; exit 1; }
	@$(PYTHON) scripts/gds_clear_dates.py $@ >> $(@D)/logs/6_gds.log || { tail -5 $(@D)/logs/6_gds.log; exit 1; }

# the pictures take the top's LEFs
MACRO_LEFS_eco = $(MACRO_LEFS_hpce)

eco: $(ECO_BUILD)/6_final.gds $(addprefix $(ECO_BUILD)/6_final,.png _grid.png _clock.png)

# The project's own checks on the ECO layout: the partition's figures are those of the release, and
# the top's come from the ECO's database, netlist and parasitics with the patched RTL and bench.
ECO_CHECKS := $(BUILD)/checks-eco
ECO_CHECK_SETTINGS = CHECKS=$(ECO_CHECKS) CHECK_STAGE=6_final CHECK_DEF_hpce=$(ECO_BUILD)/6_final.def \
  CHECK_NETLIST_hpce=$(ECO_BUILD)/6_final.v CHECK_SPEF_hpce=$(ECO_BUILD)/6_final.spef CHECK_RTL_hpce='$(ECO_RTL)' \
  BIST_NETLISTS='$(BUILD)/hpce_partition/6_final.v $(ECO_BUILD)/6_final.v' BIST_BENCH_FILES='$(ECO_BENCH_FILES)'
eco-checks: $(ECO_BUILD)/6_final.odb $(ECO_SOURCE)/design.json
	$(MAKE) -k checks check-clocks-hpce_partition check-clocks-hpce check-clock-spread-hpce check-bist-netlist-hpce \
	  $(ECO_CHECK_SETTINGS)

# equivalence of the ECO netlist with the patched RTL
$(ECO_BUILD)/equiv/pass: $(ECO_BUILD)/6_final.v $(ECO_BUILD)/1_synth.v $(ECO_RTL) tools/flow.mk flow/lib/equiv_netlist.tcl
	$(call equivalence,hpce,$(ECO_BUILD),$(ECO_RTL))

eco-equiv: $(ECO_BUILD)/equiv/pass
endif
