# client FIFO with its client interface and FIFO_PEAK, filled past the space limit
FIFO_OUT ?= $(BUILD)/fifo
FIFO_BENCH := client_fifo_tb
FIFO_MODULES := hpce_pkg.sv hpce_sram.sv hpce_client_if.sv hpce_client_fifo.sv hpce_counters.sv hpce_axi_regs.sv
FIFO_RTL ?= $(filter $(addprefix %/,$(FIFO_MODULES)),$(CHECK_RTL_hpce))
FIFO_RUN ?= +seed=1
FIFO_TIMEOUT := 10m

$(FIFO_OUT)/fifo.f: FORCE
	@$(call file_list,$(STDCELL_MODELS) $(SRAM_MODEL) $(FIFO_RTL) tests/fifo/$(FIFO_BENCH).sv)

# A run passes only with a zero exit, the pass line last and no failure line, so that a crash, a
# time-out or a run that stops early fails.
.PHONY: check-fifo
check-fifo: $(FIFO_OUT)/fifo.f
	@log=$(FIFO_OUT)/fifo.log; \
	  timeout $(FIFO_TIMEOUT) $(call simulate,$<,$(FIFO_BENCH),,$(FIFO_RUN)) > $$log 2>&1; status=$$?; \
	  grep -h "^FIGURE\|^BENCH\|ERROR\|FATAL" $$log; \
	  if [ $$status -eq 124 ]; then echo "fifo: FAIL, time-out after $(FIFO_TIMEOUT)"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "fifo: FAIL, simulation exit $$status"; exit 1; fi; \
	  if [ "$$(grep '^BENCH' $$log | tail -1)" != "BENCH PASS" ] || grep -q "^BENCH FAIL" $$log; then \
	    echo "fifo: FAIL, no bench pass"; exit 1; fi; \
	  echo "fifo: pass"

# highest FIFO occupancy in each run of the top bench, which reaches inside the device and so
# stays out of sign-off
FIFO_TOP_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE_hpce)"))["bench"]["plusargs"]))')

$(FIFO_OUT)/top.f: FORCE
	@$(call file_list,$(STDCELL_MODELS) $(SRAM_MODEL) $(CHECK_RTL_hpce) tb/hpce_ref_pkg.sv tb/hpce_tb.sv tests/fifo/fifo_occupancy_probe.sv)

.PHONY: fifo-top-occupancy
fifo-top-occupancy: $(FIFO_OUT)/top.f
	@status=0; for run in $(FIFO_TOP_RUNS); do \
	  log=$(FIFO_OUT)/top_$${run#+test=}.log; \
	  timeout $(FIFO_TIMEOUT) $(call simulate,$<,fifo_occupancy_probe,,$$run +seed=1) > $$log 2>&1 || status=1; \
	  echo "$$run: $$(grep -c '^BENCH PASS' $$log) bench pass, $$(grep '^PROBE' $$log)"; \
	done; exit $$status
