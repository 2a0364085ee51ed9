SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr

# synthesis runs one script, which reads its inputs from the environment
SYNTHESIZE = $(SYNTHESIS_TOOL) tools/synth.tcl

# the layout tool takes OpenROAD scripts, and settings of its own from the hook folder
LAYOUT = $(LAYOUT_TOOL) -exit
LAYOUT_HOOKS := tools/hooks

TOOL_VERSIONS = $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) -version

# Equivalence of a level's last netlist with its RTL. The reference is written from the RTL without
# the scan outputs, and the netlist copy has them as inner wires, with scan_en held at 0. The
# checker refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the real build folder with its inputs one folder below. Several clocks turn its glitch and
# crossing rule off, so those stay with sign-off.
EQUIVALENCE_TOOL := eqcheck
EQUIVALENCE_BUDGET_S := 1800
EQUIVALENCE_CLOCKS_hpce_partition := clk
EQUIVALENCE_CLOCKS_hpce := clk tck
comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

# $(call equivalence,LEVEL,FOLDER,RTL): the final netlist of the level in FOLDER against its RTL
define equivalence
	@rm -rf $(@D) && mkdir -p $(@D)/in
	@echo "equivalence of $(2)"
	@$(SYNTHESIS_TOOL) ref --top $(1) $(foreach lib,$(call SYNTH_LIBS,$(1)),--lib $(lib)) \
	  $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) --remove-port scan_out \
	  --findings $(@D)/ref_findings.txt -o $(@D)/in/ref.v $(3) > $(@D)/ref.log 2>&1 \
	  || { tail -5 $(@D)/ref.log; exit 1; }
	@tclsh flow/lib/equiv_netlist.tcl $< $(@D)/in/net.v scan_out 'FILLER* TAPCELL* DECAP*'
	@cp -r $(2)/1_synth_stages $(@D)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: $(call quoted_list,$(abspath $(call layout_libs,$(1),SS)))"; \
	  echo "clock: $(call quoted_list,$(EQUIVALENCE_CLOCKS_$(1)))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; } > $(@D)/job.yaml
	@cd "$$(realpath $(@D))" && { $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ]; then tail -20 run.log; echo "equivalence of $(2) not proved (exit $$status)"; exit 1; fi; }
	@tail -3 $(@D)/run.log
	@touch $@
endef

$(BUILD)/%/equiv/pass: $(BUILD)/%/6_final.v $(BUILD)/%/1_synth.v $$(RTL_$$*) tools/flow.mk flow/lib/equiv_netlist.tcl
	$(call equivalence,$*,$(BUILD)/$*,$(RTL_$*))
