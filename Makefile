SHELL := /bin/bash
.SECONDEXPANSION:
.SECONDARY:
.DELETE_ON_ERROR:

BUILD := build
THREADS := 8
PYTHON := python3
OPENROAD := openroad
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

include tools/flow.mk

LEVELS := hpce_partition hpce

# design sources
design_key = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2) 2>/dev/null)
DESIGN_FILE_hpce_partition := designs/hpce_partition.json
DESIGN_FILE_hpce := design.json
RTL_hpce_partition ?= $(call design_key,$(DESIGN_FILE_hpce_partition),files)
RTL_hpce ?= $(call design_key,$(DESIGN_FILE_hpce),files)
INCLUDE_hpce_partition ?= $(call design_key,$(DESIGN_FILE_hpce_partition),inc)
INCLUDE_hpce ?= $(call design_key,$(DESIGN_FILE_hpce),inc)
SDC_hpce_partition ?= constraints/hpce_partition/func.sdc
SDC_hpce ?= constraints/hpce/func.sdc

# libraries by corner, with the dates of the kit's current views
corner_libs = $(foreach vt,$(2),$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib))
CORNERS := SS TT FF
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CELL_GDS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
SRAM_LIB := $(LIB_DIR)/fakeram_256x128.lib
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
PARTITION_VIEWS := $(BUILD)/hpce_partition/views
PARTITION_LEF := $(PARTITION_VIEWS)/hpce_partition.lef
PARTITION_LIBS := $(foreach corner,$(CORNERS),$(PARTITION_VIEWS)/hpce_partition_$(corner).lib)
PARTITION_GDS := $(BUILD)/hpce_partition/6_final.gds

# The SRAM's view is typical at every corner. The partition has a view for each corner.
macro_libs = $(SRAM_LIB) $(if $(filter hpce,$(1)),$(PARTITION_VIEWS)/hpce_partition_$(2).lib)
MACRO_LEFS_hpce_partition := $(SRAM_LEF)
MACRO_LEFS_hpce := $(SRAM_LEF) $(PARTITION_LEF)
MACRO_GDS_hpce := $(PARTITION_GDS)
MACRO_VIEWS_hpce := $(PARTITION_LEF) $(PARTITION_LIBS)
BLACKBOXES_hpce := hpce_partition

# DFFHQx4 has no scan twin, and SLVT is held back until a path needs it
DONT_USE := DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* *_SL
SYNTH_DONT_USE := $(filter-out *_SL,$(DONT_USE)) SDF*
SYNTH_LIBS = $(call corner_libs,SS,LVT RVT) $(call macro_libs,$(1),SS)
layout_libs = $(call corner_libs,$(2),LVT RVT SLVT) $(call macro_libs,$(1),$(2))

COMMON_SCRIPTS := flow/lib/common.tcl
FLOORPLAN_SCRIPTS := $(COMMON_SCRIPTS) flow/lib/scan.tcl flow/lib/spares.tcl flow/lib/spare_islands.py flow/lib/floorplan.tcl
PLACE_SCRIPTS := $(COMMON_SCRIPTS) flow/lib/scan.tcl flow/lib/spares.tcl flow/lib/scan_order.py flow/lib/place.tcl
HOOKS = $(wildcard $(LAYOUT_HOOKS)/*.tcl)
constraint_files = $(wildcard constraints/common/*.tcl constraints/$(1)/*)

synth_env = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
  RTL_FILES='$(RTL_$(1))' RTL_INCLUDES='$(INCLUDE_$(1))' BLACKBOXES='$(BLACKBOXES_$(1))' SDC=$(SDC_$(1)) \
  LEF_FILES='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$(1))' LIB_FILES='$(call SYNTH_LIBS,$(1))' \
  DONT_USE='$(SYNTH_DONT_USE)'
layout_env = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) FLOW_DIR=flow HOOK_DIR=$(LAYOUT_HOOKS) \
  PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(SDC_$(1)) LEF_FILES='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$(1))' \
  $(foreach corner,$(CORNERS),$(corner)_LIB_FILES='$(call layout_libs,$(1),$(corner))') DONT_USE='$(DONT_USE)'

# A stage runs again only when the content of its inputs or settings changes. Each stamp is remade
# on every call, but its file is replaced only when the hashes in it differ.
define stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A layout stage runs one script, logs it, prints its summary line and its run time.
define layout_stage
	@echo "$(3) of $*"
	@start=$$(date +%s); \
	  $(call layout_env,$*) $(4) $(LAYOUT) $(2) > $(@D)/logs/$(1).log 2>&1 || { tail -20 $(@D)/logs/$(1).log; exit 1; }; \
	  grep -h "^$(1):\|^scan:" $(@D)/logs/$(1).log; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(@D)/logs/$(1).time
endef

.PHONY: FORCE
FORCE:

# synthesis
$(BUILD)/%/1_synth.stamp: $$(RTL_$$*) $$(SDC_$$*) $$(call macro_libs,$$*,SS) $$(MACRO_LEFS_$$*) tools/synth.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(call constraint_files,$*),$(call synth_env,$*))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	@test -n "$(RTL_$*)" || { echo "no RTL files for $*"; exit 1; }
	@echo "synthesis of $*"
	@$(call synth_env,$*) $(SYNTHESIZE) > $(@D)/logs/1_synth.log 2>&1 || { tail -20 $(@D)/logs/1_synth.log; exit 1; }
	@grep -h "^cells\|^area\|^worst slack" $(@D)/logs/1_synth.log

# floorplan, power grid and scan flops
$(BUILD)/%/2_floorplan.stamp: $(BUILD)/%/1_synth.v $$(MACRO_LEFS_$$*) flow/$$*/setup.tcl flow/$$*/floorplan.tcl $(FLOORPLAN_SCRIPTS) $$(MACRO_VIEWS_$$*) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(HOOKS) $(call constraint_files,$*),$(call layout_env,$*))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.stamp
	$(call layout_stage,2_floorplan,flow/lib/floorplan.tcl,floorplan,NETLIST=$(BUILD)/$*/1_synth.v)

# placement and scan chains
$(BUILD)/%/3_place.stamp: $(BUILD)/%/2_floorplan.odb flow/$$*/setup.tcl $(PLACE_SCRIPTS) $$(MACRO_VIEWS_$$*) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(HOOKS) $(call constraint_files,$*),$(call layout_env,$*))

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.stamp
	$(call layout_stage,3_place,flow/lib/place.tcl,placement)

# clock tree, timing and hold repair
$(BUILD)/%/4_cts.stamp: $(BUILD)/%/3_place.odb flow/$$*/setup.tcl flow/$$*/clock.tcl $(COMMON_SCRIPTS) flow/lib/clock.tcl flow/lib/cts.tcl flow/lib/scan.tcl flow/lib/scan_order.py $$(MACRO_VIEWS_$$*) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(HOOKS) $(call constraint_files,$*),$(call layout_env,$*))

$(BUILD)/%/4_cts.odb: $(BUILD)/%/4_cts.stamp
	$(call layout_stage,4_cts,flow/lib/cts.tcl,clock tree)

# global route
$(BUILD)/%/5_1_grt.stamp: $(BUILD)/%/4_cts.odb flow/$$*/setup.tcl $(COMMON_SCRIPTS) flow/lib/grt.tcl $$(MACRO_VIEWS_$$*) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(HOOKS) $(call constraint_files,$*),$(call layout_env,$*))

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/5_1_grt.stamp
	$(call layout_stage,5_1_grt,flow/lib/grt.tcl,global route)

# detailed route
$(BUILD)/%/5_2_route.stamp: $(BUILD)/%/5_1_grt.odb flow/$$*/setup.tcl $(COMMON_SCRIPTS) flow/lib/route.tcl $$(MACRO_VIEWS_$$*) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(HOOKS) $(call constraint_files,$*),$(call layout_env,$*))

$(BUILD)/%/5_2_route.odb: $(BUILD)/%/5_2_route.stamp
	$(call layout_stage,5_2_route,flow/lib/route.tcl,detailed route)

# fill, final database, netlist and reports
$(BUILD)/%/6_final.stamp: $(BUILD)/%/5_2_route.odb flow/$$*/setup.tcl $(COMMON_SCRIPTS) flow/lib/final.tcl flow/lib/checks.tcl $$(MACRO_VIEWS_$$*) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(HOOKS) $(call constraint_files,$*),$(call layout_env,$*))

# A constraint that matches nothing is only a warning when the constraints are read.
$(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.stamp
	$(call layout_stage,6_final,flow/lib/final.tcl,final reports)
	@echo "unmatched_constraints $$(grep -cE '^\[WARNING STA-[0-9]+\] (pin|port|instance|net|clock|cell|lib_cell) .* not found' $(@D)/logs/6_final.log) max 0" \
	  >> $(@D)/reports/6_final_checks.txt

# each database is written with its DEF, and the final one with its netlist
$(BUILD)/%.def: $(BUILD)/%.odb ;
$(BUILD)/%/6_final.v: $(BUILD)/%/6_final.odb ;

# GDS, merged from the final DEF and the cells' layouts by the platform's KLayout technology
$(BUILD)/%/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$*) --reference-dir $(abspath $(@D)) > /dev/null

# The writer stamps the time into the library and every structure, and those dates are cleared, so
# that the same DEF always gives the same GDS.
$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.def $(BUILD)/%/klayout.lyt $$(MACRO_GDS_$$*) scripts/gds_clear_dates.py
	@echo "GDS of $*"
	@GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$* -rd in_def=$< \
	  -rd in_files="$(CELL_GDS) $(MACRO_GDS_$*)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/$*/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/logs/6_gds.log 2>&1 || { tail -20 $(@D)/logs/6_gds.log; exit 1; }
	@$(PYTHON) scripts/gds_clear_dates.py $@ >> $(@D)/logs/6_gds.log || { tail -5 $(@D)/logs/6_gds.log; exit 1; }

# pictures: the placement with its density, the supply grid and the clock nets
image = IMAGE_DEF=$(1) IMAGE_FILE=$@ IMAGE_VIEW=$(2) IMAGE_RESOLUTION=0.25 \
  LEF_FILES='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$(firstword $(subst /, ,$(3))))' \
  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/lib/image.tcl > $(BUILD)/$(dir $(3))logs/$(notdir $(3))_$(2)_image.log 2>&1

$(BUILD)/%_grid.png: $(BUILD)/%.def flow/lib/image.tcl
	@echo "grid picture of $*"
	@$(call image,$<,grid,$*)

$(BUILD)/%_clock.png: $(BUILD)/%.def flow/lib/image.tcl
	@echo "clock picture of $*"
	@$(call image,$<,clock,$*)

$(BUILD)/%.png: $(BUILD)/%.def flow/lib/image.tcl
	@echo "picture of $*"
	@$(call image,$<,placement,$*)

# Partition views for the top, from the final layout. Each corner's Liberty is written in a
# session that has that corner alone.
$(PARTITION_LEF): $(BUILD)/hpce_partition/6_final.odb flow/lib/abstract.tcl $(COMMON_SCRIPTS)
	@mkdir -p $(@D)
	@echo "abstract of hpce_partition"
	@$(call layout_env,hpce_partition) VIEW_DIR=$(@D) $(LAYOUT) flow/lib/abstract.tcl > $(BUILD)/hpce_partition/logs/view_lef.log 2>&1 || { tail -20 $(BUILD)/hpce_partition/logs/view_lef.log; exit 1; }

$(PARTITION_VIEWS)/hpce_partition_%.lib: $(BUILD)/hpce_partition/6_final.odb flow/lib/views.tcl $(COMMON_SCRIPTS) $(call constraint_files,hpce_partition)
	@mkdir -p $(@D)
	@echo "$* timing view of hpce_partition"
	@$(call layout_env,hpce_partition) VIEW_DIR=$(@D) VIEW_CORNER=$* $(LAYOUT) flow/lib/views.tcl > $(BUILD)/hpce_partition/logs/view_$*.log 2>&1 || { tail -20 $(BUILD)/hpce_partition/logs/view_$*.log; exit 1; }

# targets
STAGES := synth floorplan place cts grt route final gds
stage_files = $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/2_floorplan.odb $(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/4_cts.odb \
  $(BUILD)/$(1)/5_1_grt.odb $(BUILD)/$(1)/5_2_route.odb $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.gds
$(foreach level,$(LEVELS),$(foreach index,1 2 3 4 5 6 7 8,$(eval $(word $(index),$(STAGES))-$(level): $(word $(index),$(call stage_files,$(level))))))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/2_floorplan.png))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/3_place.png))
$(foreach level,$(LEVELS),$(eval final-$(level): $(addprefix $(BUILD)/$(level)/6_final,.png _grid.png _clock.png)))
.PHONY: $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(stage)-$(level)) check-floorplan-$(level) check-flow-$(level))
.PHONY: $(STAGES) views early equiv ci-flow check-floorplan check-flow clean versions
$(foreach stage,$(STAGES),$(eval $(stage): $(foreach level,$(LEVELS),$(stage)-$(level))))
views: $(PARTITION_LEF) $(PARTITION_LIBS)
early: $(foreach level,$(LEVELS),$(BUILD)/$(level)/3_place.def)

$(foreach level,$(LEVELS),$(eval check-floorplan-$(level): place-$(level) ; \
  $(PYTHON) scripts/check_floorplan.py --level $(level) --def $(BUILD)/$(level)/3_place.def --flow flow/$(level)/setup.tcl --lef $(CELL_LEFS) $(MACRO_LEFS_$(level))))
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

# The routed level is held to the flow's own checks. A failing item passes only where
# signoff/pending lists it, under the key flow/LEVEL/ITEM.
$(foreach level,$(LEVELS),$(eval check-flow-$(level): final-$(level) ; \
  tclsh flow/lib/check_flow.tcl $(level) $(BUILD)/$(level)/reports/6_final_checks.txt signoff/pending))
check-flow: $(foreach level,$(LEVELS),check-flow-$(level))

equiv: $(foreach level,$(LEVELS),$(BUILD)/$(level)/equiv/pass)

ci-flow: check-floorplan check-flow equiv check-power-sources

# the bump points are those of the floorplan that the build holds
check-power-sources: $(BUILD)/hpce/2_floorplan.odb

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

# continuous integration
SIGNOFF := signoff
SIGNOFF_CI := $(BUILD)/signoff-ci
SOURCE_CHECKS := lock,design,bench,coverage,mutants
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS :=

.PHONY: ci ci-source ci-early $(foreach level,$(LEVELS),ci-source-$(level) ci-early-$(level))
$(foreach level,$(LEVELS),$(eval ci-source-$(level): ; \
  $(SIGNOFF) run signoff/$(level).toml --only $(SOURCE_CHECKS) -j 8 --out $(SIGNOFF_CI)/$(level)-source))
$(foreach level,$(LEVELS),$(eval ci-early-$(level): $(BUILD)/$(level)/3_place.def ; \
  $(SIGNOFF) run signoff/$(level).toml --early $(BUILD)/$(level)/3_place.def -j 8 --out $(SIGNOFF_CI)/$(level)-early))
ci-source: $(foreach level,$(LEVELS),ci-source-$(level))
ci-early: $(foreach level,$(LEVELS),ci-early-$(level))

ci: ci-source ci-flow ci-early check-fifo check-mutant-proofs-short

# Every level from a clean checkout to GDS, then sign-off of the partition and the top, the project's own
# checks on the final layouts, equivalence, the FIFO bench, the evidence for the survivors of sign-off's
# mutant runs and the hand-off views. A failure does not stop the later steps; the target fails at the end.
.PHONY: signoff
signoff: gds views
	@status=0; \
	$(SIGNOFF) run signoff/hpce_partition.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/hpce.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks check-clocks-hpce_partition check-clocks-hpce check-clock-spread-hpce check-bist-netlist-hpce \
	  check-jtag-netlist-hpce check-jtag-netlist-bad check-spares-bad check-power-sources check-fifo CHECK_STAGE=6_final || status=1; \
	$(MAKE) -k equiv check-mutant-evidence || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

include checks.mk
include tests/fifo/fifo.mk
include scripts/spares.mk
include tests/mutants/mutants.mk
include handoff.mk
include eco.mk
