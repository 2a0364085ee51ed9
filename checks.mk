include tools/sim.mk

CHECKS := $(BUILD)/checks

# the database that the checks read: a stage of the flow for each level, or any DEF, netlist and
# SPEF named on the command line
CHECK_STAGE ?= 3_place
CHECK_STAGE_hpce_partition ?= $(CHECK_STAGE)
CHECK_STAGE_hpce ?= $(CHECK_STAGE)
flow_or_estimate = $(or $(wildcard $(BUILD)/$(1)/$(CHECK_STAGE_$(1)).$(2)),$(CHECKS)/$(1)/$(CHECK_STAGE_$(1)).$(2))
CHECK_DEF_hpce_partition ?= $(BUILD)/hpce_partition/$(CHECK_STAGE_hpce_partition).def
CHECK_DEF_hpce ?= $(BUILD)/hpce/$(CHECK_STAGE_hpce).def
CHECK_NETLIST_hpce_partition ?= $(call flow_or_estimate,hpce_partition,v)
CHECK_RTL_hpce_partition ?= $(RTL_hpce_partition)
CHECK_RTL_hpce ?= $(RTL_hpce)
CHECK_NETLIST_hpce ?= $(call flow_or_estimate,hpce,v)
CHECK_SPEF_hpce_partition ?= $(call flow_or_estimate,hpce_partition,spef)
CHECK_SPEF_hpce ?= $(call flow_or_estimate,hpce,spef)
tree_built = $(if $(filter 1_% 2_% 3_%,$(CHECK_STAGE_$(1))),0,1)

CHECK_LEFS_hpce_partition := $(CELL_LEFS) $(SRAM_LEF)
CHECK_LEFS_hpce := $(CELL_LEFS) $(SRAM_LEF) $(PARTITION_LEF)

# targets of the specification
UTILIZATION_TARGET := 62
CHANNEL_LIMIT := 12
SLVT_LIMIT := 25
HOLD_BUFFER_LIMIT := 7
HOP_LIMIT := 25
CHAIN_TOLERANCE := 2
CLOCK_LIMITS_hpce_partition := clk 645
CLOCK_LIMITS_hpce := clk 645 axi_clk 765
SKEW_LIMIT := 60
CROSS_SKEW_LIMIT := 120
TOP_SKEW_LIMIT := 60

# cell models for simulation: the kit ships RVT models only, so the LVT and SLVT ones are renamed copies
STDCELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
VT_MODELS := $(foreach flavor,L SL,$(patsubst %.v,$(CHECKS)/cells/%_$(flavor).v,$(notdir $(STDCELL_MODELS))))
PHYSICAL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/empty.v $(CHECKS)/cells/empty_L.v $(CHECKS)/cells/empty_SL.v
SRAM_MODEL := tb/fakeram_256x128.sv

$(CHECKS)/cells/%_L.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECKS)/cells/%_SL.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

file_list = mkdir -p $(@D) && printf '%s\n' $(1) > $@

# four-state reset check, RTL and netlist
RESET_BENCH_hpce_partition := partition_reset_tb
RESET_BENCH_hpce := top_reset_tb
NETLISTS_hpce_partition = $(CHECK_NETLIST_hpce_partition)
NETLISTS_hpce = $(CHECK_NETLIST_hpce_partition) $(CHECK_NETLIST_hpce)

$(CHECKS)/%/reset_rtl.f: FORCE
	@$(call file_list,$(STDCELL_MODELS) $(SRAM_MODEL) $(CHECK_RTL_$*) tests/reset/$(RESET_BENCH_$*).sv)

own_netlists = $(filter $(CHECKS)/%,$(NETLISTS_$(1)))
$(CHECKS)/%/reset_netlist.f: $(VT_MODELS) $(PHYSICAL_MODELS) $$(call own_netlists,$$*) FORCE
	@$(call file_list,$(STDCELL_MODELS) $(VT_MODELS) $(PHYSICAL_MODELS) $(SRAM_MODEL) $(NETLISTS_$*) tests/reset/$(RESET_BENCH_$*).sv)

check-reset-rtl-%: $(CHECKS)/%/reset_rtl.f
	@$(call simulate,$<,$(RESET_BENCH_$*)) > $(CHECKS)/$*/reset_rtl.log 2>&1; status=$$?; \
	  grep -h "^reset\|ERROR\|FATAL" $(CHECKS)/$*/reset_rtl.log; exit $$status

check-reset-netlist-%: $(CHECKS)/%/reset_netlist.f
	@$(call simulate,$<,$(RESET_BENCH_$*)) > $(CHECKS)/$*/reset_netlist.log 2>&1; status=$$?; \
	  grep -h "^reset\|ERROR\|FATAL" $(CHECKS)/$*/reset_netlist.log; exit $$status

# scan chains traced in the layout
SCAN_CHANNELS_hpce_partition := --first 0 --count 16 --end-lockups
SCAN_CHANNELS_hpce := --first 0 --count 72 --block hpce_partition=$(CHECKS)/hpce_partition/chains.txt \
  --capture-root u_clock_reset.u_clock_mux.u_mux --capture-include $(CHECKS)/hpce/capture_table.svh

$(CHECKS)/hpce/chains.txt: $(CHECKS)/hpce_partition/chains.txt
$(CHECKS)/%/chains.txt: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/scan_chains.py --def $(CHECK_DEF_$*) --lef $(CHECK_LEFS_$*) $(SCAN_CHANNELS_$*) \
	  --hop-limit $(HOP_LIMIT) --tolerance $(CHAIN_TOLERANCE) --chain-file $@ > $(CHECKS)/$*/chains.log 2>&1; \
	  test $$? -le 1 || { cat $(CHECKS)/$*/chains.log; rm -f $@; exit 1; }

check-chains-%: $(CHECKS)/%/chains.txt
	@cat $(CHECKS)/$*/chains.log; ! grep -q "^MISS" $(CHECKS)/$*/chains.log

# scan shift, and load, capture and unload at the top, in the stitched netlist
SCAN_BENCH_hpce_partition := partition_scan_tb
SCAN_BENCH_hpce := top_scan_tb

$(CHECKS)/%/scan.f: $(VT_MODELS) $(PHYSICAL_MODELS) $$(call own_netlists,$$*) FORCE
	@$(call file_list,$(STDCELL_MODELS) $(VT_MODELS) $(PHYSICAL_MODELS) $(SRAM_MODEL) $(NETLISTS_$*) \
	  tests/scan/scan_check_pkg.sv tests/scan/$(SCAN_BENCH_$*).sv)

check-scan-%: $(CHECKS)/%/scan.f $(CHECKS)/%/chains.txt
	@$(call simulate,$<,$(SCAN_BENCH_$*),$(CHECKS)/$*,+chains=$(CHECKS)/$*/chains.txt +seed=1) \
	  > $(CHECKS)/$*/scan.log 2>&1; status=$$?; \
	  grep -h "^scan\|^load\|ERROR\|FATAL" $(CHECKS)/$*/scan.log; exit $$status

# layout figures
FIGURES_hpce_partition := --utilization $(UTILIZATION_TARGET)
FIGURES_hpce := --channel-master hpce_partition --channel-limit $(CHANNEL_LIMIT)

check-figures-%: FORCE
	@mkdir -p $(CHECKS)/$*
	@$(PYTHON) scripts/layout_figures.py --def $(CHECK_DEF_$*) --lef $(CHECK_LEFS_$*) $(FIGURES_$*) \
	  --slvt-limit $(SLVT_LIMIT) --hold-limit $(HOLD_BUFFER_LIMIT) | tee $(CHECKS)/$*/figures.log; exit $${PIPESTATUS[0]}

# timing across the hierarchy: setup at the slow corner, hold at both
TIMING_LIBS_ss = $(call corner_libs,SS,LVT RVT SLVT) $(SRAM_LIB)
TIMING_LIBS_ff = $(call corner_libs,FF,LVT RVT SLVT) $(SRAM_LIB)
TIMING_CHECKS_ss := setup hold
TIMING_CHECKS_ff := hold
MODES_hpce_partition := func shift capture mbist
MODES_hpce := func shift capture mbist jtag
PARTITIONS := u_partition0 u_partition1 u_partition2 u_partition3
BLOCK_SPEFS_hpce_partition :=
BLOCK_SPEFS_hpce = $(foreach instance,$(PARTITIONS),$(instance) $(CHECK_SPEF_hpce_partition))

# Parasitics are estimated from the placement until the router's extraction takes their place. A
# stage without a netlist of its own gets one here too.
$(CHECKS)/%.v: $(CHECKS)/%.spef ;
$(CHECKS)/%.spef: FORCE
	@mkdir -p $(@D)
	@database=$(BUILD)/$*.odb; test -f $$database || { echo "no database $$database"; exit 1; }; \
	  test $@ -nt $$database || LIB_FILES='$(TIMING_LIBS_ss)' DATABASE=$$database SPEF=$@ NETLIST=$(@:.spef=.v) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) scripts/estimate_spef.tcl > $(@:.spef=_estimate.log) 2>&1 \
	  || { tail -5 $(@:.spef=_estimate.log); exit 1; }

# $(call timing_run,LEVEL,MODE,CORNER,CLOCK_LIMITS,LOG)
timing_run = LIB_FILES='$(TIMING_LIBS_$(3))' NETLISTS='$(NETLISTS_$(1))' TOP=$(1) SPEF=$(CHECK_SPEF_$(1)) \
  BLOCK_SPEFS='$(BLOCK_SPEFS_$(1))' TREE_BUILT=$(call tree_built,$(1)) SDC=constraints/$(1)/$(2).sdc MODE=$(2) \
  CORNER=$(3) CHECKS='$(TIMING_CHECKS_$(3))' CLOCK_LIMITS='$(4)' SKEW_LIMIT=$(SKEW_LIMIT) \
  CROSS_SKEW_LIMIT=$(CROSS_SKEW_LIMIT) $(LAYOUT) scripts/flat_timing.tcl > $(5) 2>&1

timing_log = $(CHECKS)/$(1)/timing_$(2)_$(3).log
check-timing-%: $(CHECK_SPEF_hpce_partition) $$(CHECK_SPEF_$$*) $$(call own_netlists,$$*)
	@status=0; \
	$(foreach mode,$(MODES_$*),$(foreach corner,ss ff, \
	  $(call timing_run,$*,$(mode),$(corner),,$(call timing_log,$*,$(mode),$(corner))) || status=1; \
	  grep -h "^pass\|^MISS\|^FAIL" $(call timing_log,$*,$(mode),$(corner)) || status=1;)) \
	exit $$status

check-clocks-%: $(CHECK_SPEF_hpce_partition) $$(CHECK_SPEF_$$*) $$(call own_netlists,$$*)
	@$(call timing_run,$*,func,ss,$(CLOCK_LIMITS_$*),$(CHECKS)/$*/clocks.log); status=$$?; \
	  grep -h "insertion\|skew\|^FAIL" $(CHECKS)/$*/clocks.log || tail -5 $(CHECKS)/$*/clocks.log; exit $$status

# clock arrivals at the top's own registers, by unit and place, setup at SS and hold at FF
SPREAD_CLOCKS := clk axi_clk
SPREAD_THREADS := 4
# In the mission mode the divided clock enters the AXI clock mux at B1.
SPREAD_CLOCK_INPUTS := u_clock_reset.u_clock_mux.u_mux/B1
# The divide-by-two register hangs on the root output ahead of the tree, so that the AXI registers'
# insertion delay stays within its limit. It is reported but held to no skew bound.
SPREAD_OFF_TREE := u_clock_reset.u_clock_div.u_div_reg
SPREAD_PROBES := u_client_fifo.occupancy u_counters u_axi_regs.r_data
SPREAD_MARGINS := u_client_fifo.occupancy:u_counters u_counters:u_axi_regs.r_data
SPREAD_PATHS := u_counters.* u_axi_regs.r_data* u_client_fifo.occupancy* u_client_fifo.*
SPREAD_SIDES_ss := max
SPREAD_SIDES_ff := min

arrivals_file = $(CHECKS)/$(1)/arrivals_$(2).txt
clock_arrivals = LIB_FILES='$(TIMING_LIBS_$(2))' NETLISTS='$(NETLISTS_$(1))' TOP=$(1) SPEF=$(CHECK_SPEF_$(1)) \
  BLOCK_SPEFS='$(BLOCK_SPEFS_$(1))' TREE_BUILT=$(call tree_built,$(1)) SDC=constraints/$(1)/func.sdc MODE=func \
  CORNER=$(2) CLOCKS='$(SPREAD_CLOCKS)' CLOCK_INPUTS='$(SPREAD_CLOCK_INPUTS)' PATH_PROBES='$(SPREAD_PATHS)' \
  SIDES='$(SPREAD_SIDES_$(2))' THREADS=$(SPREAD_THREADS) ARRIVALS=$(call arrivals_file,$(1),$(2)) \
  $(LAYOUT) scripts/clock_arrivals.tcl > $(CHECKS)/$(1)/arrivals_$(2).log 2>&1

check-clock-spread-hpce: $(CHECK_SPEF_hpce_partition) $(CHECK_SPEF_hpce) $(call own_netlists,hpce)
	@mkdir -p $(CHECKS)/hpce
	@$(foreach corner,ss ff,$(call clock_arrivals,hpce,$(corner)) || { tail -5 $(CHECKS)/hpce/arrivals_$(corner).log; exit 1; };)
	@$(PYTHON) scripts/clock_spread.py --def $(CHECK_DEF_hpce) --lef $(CHECK_LEFS_hpce) \
	  --setup $(call arrivals_file,hpce,ss) --hold $(call arrivals_file,hpce,ff) --clock clk --limit $(TOP_SKEW_LIMIT) \
	  --constraints constraints/common/environment.tcl --off-tree $(SPREAD_OFF_TREE) --probes $(SPREAD_PROBES) --margins $(SPREAD_MARGINS) --block-master hpce_partition \
	  | tee $(CHECKS)/hpce/clock_spread.log; exit $${PIPESTATUS[0]}

CHECK_LEVELS := hpce_partition hpce
.PHONY: checks
checks: $(foreach level,$(CHECK_LEVELS),check-reset-rtl-$(level) check-reset-netlist-$(level) check-chains-$(level) \
  check-scan-$(level) check-figures-$(level) check-timing-$(level) check-spares-$(level))

# memory BIST through the TAP in mid-traffic, on the RTL and on the final netlists
BIST_BENCH := hpce_tb
BIST_BENCH_FILES := tb/hpce_ref_pkg.sv tb/hpce_tb.sv
BIST_RUN := +test=bist_traffic +seed=1
BIST_CYCLE_LIMIT := 20000
BIST_NETLISTS ?= $(BUILD)/hpce_partition/6_final.v $(BUILD)/hpce/6_final.v
BIST_TIMEOUT := 30m

$(CHECKS)/hpce/bist_rtl.f: FORCE
	@$(call file_list,$(STDCELL_MODELS) $(SRAM_MODEL) $(CHECK_RTL_hpce) $(BIST_BENCH_FILES))

$(CHECKS)/hpce/bist_netlist.f: $(VT_MODELS) $(PHYSICAL_MODELS) FORCE
	@for netlist in $(BIST_NETLISTS); do test -f $$netlist || { echo "no netlist $$netlist"; exit 1; }; done
	@$(call file_list,$(STDCELL_MODELS) $(VT_MODELS) $(PHYSICAL_MODELS) $(SRAM_MODEL) $(BIST_NETLISTS) $(BIST_BENCH_FILES))

# A run passes only with a zero exit, the bench's pass line, no failure line and a BIST cycle count
# within the limit, so a crash, a time-out or a run that stops early fails.
check-bist-%-hpce: $(CHECKS)/hpce/bist_%.f
	@log=$(CHECKS)/hpce/bist_$*.log; \
	  timeout $(BIST_TIMEOUT) $(call simulate,$<,$(BIST_BENCH),,$(BIST_RUN)) > $$log 2>&1; status=$$?; \
	  grep -h "^FIGURE\|^BENCH\|ERROR\|FATAL" $$log; \
	  cycles=$$(sed -n 's/^FIGURE bist_cycles \([0-9][0-9]*\)$$/\1/p' $$log); \
	  if [ $$status -ne 0 ]; then echo "bist, $*: FAIL, simulation exit $$status"; exit 1; fi; \
	  if ! grep -qx "BENCH PASS" $$log || grep -q "^BENCH FAIL" $$log; then echo "bist, $*: FAIL, no bench pass"; exit 1; fi; \
	  if [ -z "$$cycles" ]; then echo "bist, $*: FAIL, no cycle count"; exit 1; fi; \
	  if [ $$cycles -gt $(BIST_CYCLE_LIMIT) ]; then echo "bist, $*: FAIL, $$cycles cycles, limit $(BIST_CYCLE_LIMIT)"; exit 1; fi; \
	  echo "bist, $*: pass in $$cycles cycles, limit $(BIST_CYCLE_LIMIT)"

# supply sources of the top's sign-off, regenerated from the floorplan's report
POWER_SOURCES_REPORT ?= $(BUILD)/hpce/reports/power_sources.toml
POWER_SOURCES := signoff/hpce.power_sources.toml

.PHONY: check-power-sources
check-power-sources:
	@mkdir -p $(CHECKS)/hpce
	@$(PYTHON) scripts/power_sources.py --report $(POWER_SOURCES_REPORT) --out $(CHECKS)/hpce/power_sources.toml \
	  --committed $(POWER_SOURCES)

# IDCODE over JTAG on the final netlists: the bench's JTAG run reads the version from the revision cells
JTAG_RUN := +test=jtag +seed=1

check-jtag-netlist-hpce: $(CHECKS)/hpce/bist_netlist.f
	@log=$(CHECKS)/hpce/jtag_netlist.log; \
	  timeout $(BIST_TIMEOUT) $(call simulate,$<,$(BIST_BENCH),,$(JTAG_RUN)) > $$log 2>&1; status=$$?; \
	  grep -h "^BENCH\|IDCODE\|ERROR\|FATAL" $$log; \
	  if [ $$status -ne 0 ]; then echo "jtag, netlist: FAIL, simulation exit $$status"; exit 1; fi; \
	  if ! grep -qx "BENCH PASS" $$log || grep -q "^BENCH FAIL" $$log; then echo "jtag, netlist: FAIL, no bench pass"; exit 1; fi; \
	  echo "jtag, netlist: pass"

# The same run on a copy of the top's netlist in which revision bit 2 is moved to its tie-high cell, as
# a metal-only change would move it, must read version 7 and fail.
JTAG_BAD := $(CHECKS)/hpce/jtag_bad

$(JTAG_BAD)/hpce_version7.v: $(BUILD)/hpce/6_final.v
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  high = re.search(r"u_bit2_high  \(\.H\((\w+)\)\);", text); low = re.search(r"u_bit2_low  \(\.L\((\w+)\)\);", text); \
	  assert high and low, "revision bit 2 not found"; \
	  text = text.replace(high.group(0), f"u_bit2_high  (.H({low.group(1)}));").replace(low.group(0), f"u_bit2_low  (.L({high.group(1)}));"); \
	  open(sys.argv[2], "w").write(text)' $< $@

$(JTAG_BAD)/jtag.f: $(VT_MODELS) $(PHYSICAL_MODELS) $(JTAG_BAD)/hpce_version7.v FORCE
	@$(call file_list,$(STDCELL_MODELS) $(VT_MODELS) $(PHYSICAL_MODELS) $(SRAM_MODEL) $(BUILD)/hpce_partition/6_final.v \
	  $(JTAG_BAD)/hpce_version7.v $(BIST_BENCH_FILES))

check-jtag-netlist-bad: $(JTAG_BAD)/jtag.f
	@log=$(JTAG_BAD)/jtag.log; \
	  timeout $(BIST_TIMEOUT) $(call simulate,$<,$(BIST_BENCH),,$(JTAG_RUN)) > $$log 2>&1; \
	  grep -h "^BENCH\|^IDCODE" $$log | sort -u; \
	  if grep -q "^IDCODE 74850001" $$log && grep -q "^BENCH FAIL" $$log; then \
	    echo "jtag, version 7 netlist: fails as it must"; else echo "jtag, version 7 netlist: MISS, not failed on version 7"; exit 1; fi
