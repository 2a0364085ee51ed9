# hand-off views of both levels, from the layouts that sign-off judged
HANDOFF ?= $(BUILD)/handoff
HANDOFF_PRELIMINARY ?=
HANDOFF_JOBS ?= 2
HANDOFF_THREADS ?= 4
HANDOFF_STAGE = $(HANDOFF).new
HANDOFF_LOGS = $(HANDOFF).logs
HANDOFF_INTERFACE ?= doc/interface.rst

# the modes of a sign-off configuration, its included files among them
signoff_mode_table = import sys, tomllib; \
  load = lambda path: tomllib.load(open(path, "rb")); \
  config = load(sys.argv[1]); include = config.get("include", []); \
  modes = config.get("mode", []) + [mode for path in ([include] if isinstance(include, str) else include) \
    for mode in load(path).get("mode", [])]
signoff_modes = $(if $(wildcard signoff/$(1).toml),$(shell $(PYTHON) -c '$(signoff_mode_table); \
  print(" ".join(mode["name"] for mode in modes))' signoff/$(1).toml))
signoff_sdc = $(shell $(PYTHON) -c '$(signoff_mode_table); \
  print(" ".join(next(mode["sdc"] for mode in modes if mode["name"] == sys.argv[2])))' signoff/$(1).toml $(2))

# the layout folder and the RTL that a sign-off configuration names, with the defaults of its [vars]
signoff_config = import json, os, re, sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); \
  expand = lambda text: re.sub(r"\$$\{?(\w+)\}?", lambda match: str(config.get("vars", {}).get(match[1], match[0])), text)
signoff_layout = $(if $(wildcard signoff/$(1).toml),$(patsubst %/,%,$(dir $(shell $(PYTHON) -c '$(signoff_config); \
  print(expand(config["files"]["def"]))' signoff/$(1).toml))))
signoff_design = $(if $(wildcard signoff/$(1).toml),$(shell $(PYTHON) -c '$(signoff_config); print(expand(config["design"]))' \
  signoff/$(1).toml))
signoff_rtl = $(shell $(PYTHON) -c 'import json, os, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["files"] if os.path.isfile(sys.argv[1]) else []))' "$(call signoff_design,$(1))")

# The top's views come from the sign-off named here, which an engineering change's configuration can replace.
HANDOFF_TOP_SIGNOFF ?= hpce
HANDOFF_TOP_BUILD ?= $(call signoff_layout,$(HANDOFF_TOP_SIGNOFF))
handoff_signoff = $(if $(filter hpce,$(1)),$(HANDOFF_TOP_SIGNOFF),$(1))
handoff_layout = $(if $(filter hpce,$(1)),$(HANDOFF_TOP_BUILD),$(BUILD)/$(1))

# Sign-off's own parasitics, one file a corner, are taken once its run has left a report.
# Otherwise the flow's extraction stands for every corner.
signoff_out = $(BUILD)/signoff/$(call handoff_signoff,$(1))
handoff_spefs = $(if $(and $(wildcard $(call signoff_out,$(1))/report.json),$(wildcard $(call signoff_out,$(1))/parasitics)),\
  $(foreach corner,$(CORNERS),$(call signoff_out,$(1))/parasitics/$(corner).spef),$(call handoff_layout,$(1))/6_final.spef)

handoff_sdcs = $(foreach level,$(LEVELS),$(foreach mode,$(call signoff_modes,$(call handoff_signoff,$(level))),$(level)/sdc/$(mode).sdc))
HANDOFF_WRITTEN = $(handoff_sdcs) hpce_partition/hpce_partition_scan.txt hpce/hpce_scan.txt hpce/hpce_registers.txt

# TAP, BIST controller, register file and top, from the RTL that the top's sign-off reads
register_modules := hpce_tap hpce_bist_controller hpce_axi_regs hpce
register_files = $(foreach module,$(register_modules),$(filter %/$(module).sv $(module).sv,$(1)))
REGISTER_RTL = $(call register_files,$(call signoff_rtl,$(HANDOFF_TOP_SIGNOFF)))

# Besides the files that are copied, the database, the constraints and the register RTL are held to the
# sign-off run of their level.
handoff_reads = $(foreach file,$(call handoff_layout,$(1))/6_final.odb $(call constraint_files,$(1)),--read $(1)=$(file))
handoff_package = $(PYTHON) scripts/handoff/package.py $(1) --design hpce --levels $(LEVELS) --block hpce_partition=hpce \
  $(foreach level,$(LEVELS),--signoff $(level)=$(call handoff_signoff,$(level)) --layout $(level)=$(call handoff_layout,$(level)) \
    $(foreach spef,$(call handoff_spefs,$(level)),--spef $(level)=$(spef)) $(call handoff_reads,$(level))) \
  $(foreach file,$(REGISTER_RTL),--read hpce=$(file)) \
  --build $(BUILD) --stage $(HANDOFF_STAGE) --output $(HANDOFF) $(if $(filter 1 yes,$(HANDOFF_PRELIMINARY)),--preliminary)

# Nothing here depends on the flow's files, so the hand-off never starts a stage of the flow.
# A missing view stops it instead.
.PHONY: handoff handoff-sdc handoff-scan handoff-registers
handoff:
	@test -f signoff/$(HANDOFF_TOP_SIGNOFF).toml || { echo "FAIL missing signoff/$(HANDOFF_TOP_SIGNOFF).toml"; exit 1; }
	@test -f "$(call signoff_design,$(HANDOFF_TOP_SIGNOFF))" || { echo "FAIL missing $(call signoff_design,$(HANDOFF_TOP_SIGNOFF))"; exit 1; }
	@test $(words $(REGISTER_RTL)) -eq $(words $(register_modules)) || { echo "FAIL $(call signoff_design,$(HANDOFF_TOP_SIGNOFF))" \
	  "names no RTL of $(filter-out $(basename $(notdir $(REGISTER_RTL))),$(register_modules))"; exit 1; }
	@$(call handoff_package,prepare)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j$(HANDOFF_JOBS) handoff-sdc handoff-scan handoff-registers
	@$(call handoff_package,finish) --expect $(HANDOFF_WRITTEN)

# Each mode is read on the final layout and written back as one self-contained SDC, which must
# read back unchanged in a session of its own.
handoff-sdc: $(addprefix $(HANDOFF_STAGE)/,$(handoff_sdcs))

# $(call resolve_sdc,LEVEL,SPEF FILES,SDC FILES,OUTPUT,LOG)
resolve_sdc = $(call layout_env,$(1)) THREADS=$(HANDOFF_THREADS) DATABASE=$(call handoff_layout,$(1))/6_final.odb SPEF_FILES='$(2)' \
  MODE_SDC='$(3)' OUTPUT=$(4) $(LAYOUT) scripts/handoff/write_sdc.tcl > $(5) 2>&1 || { tail -5 $(5); exit 1; }
sdc_level = $(firstword $(subst /, ,$*))
sdc_logs = $(HANDOFF_LOGS)/$(subst /sdc/,_,$*)
sdc_mode = $(call signoff_sdc,$(call handoff_signoff,$(sdc_level)),$(notdir $*))

$(HANDOFF_STAGE)/%.sdc:
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@$(call resolve_sdc,$(sdc_level),$(call handoff_spefs,$(sdc_level)),$(sdc_mode),$@.new,$(sdc_logs).log)
	@$(call resolve_sdc,$(sdc_level),,$@.new,$(sdc_logs).again.sdc,$(sdc_logs).again.log)
	@cmp -s $@.new $(sdc_logs).again.sdc || { echo "$(sdc_level) $(notdir $*): the written SDC does not read back unchanged"; exit 1; }
	@mv $@.new $@
	@echo "$(sdc_level) $(notdir $*): $$(grep -c . $@) lines of constraints"

# scan chains, the partition's first, since the top's chains pass through it
handoff_scan = $(PYTHON) scripts/handoff/scan_description.py --design $(1) --def $(call handoff_layout,$(1))/6_final.def \
  --lef $(CHECK_LEFS_$(1))

handoff-scan:
	@$(call handoff_scan,hpce_partition) --output $(HANDOFF_STAGE)/hpce_partition/hpce_partition_scan.txt
	@$(call handoff_scan,hpce) --block $(HANDOFF_STAGE)/hpce_partition/hpce_partition_scan.txt \
	  --output $(HANDOFF_STAGE)/hpce/hpce_scan.txt

handoff-registers:
	@$(PYTHON) scripts/handoff/register_map.py --tap $(word 1,$(REGISTER_RTL)) --bist $(word 2,$(REGISTER_RTL)) \
	  --registers $(word 3,$(REGISTER_RTL)) --top $(word 4,$(REGISTER_RTL)) --document $(HANDOFF_INTERFACE) \
	  --output $(HANDOFF_STAGE)/hpce/hpce_registers.txt
