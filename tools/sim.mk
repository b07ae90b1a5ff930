# Simulation rules for dpd

POPPY ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_TIMEOUT ?= 900
SIM_DIR ?= build/sim

# Leave specify blocks out, because the kit's delays are all zero and the SRAM model's hold checks
# then fire at every clock edge
SIM_FLAGS ?= --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify

# Kit models for cells and memories
KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS ?= $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

# NETLIST from the command line, else the final routed netlist
SIM_FINAL_NETLIST ?= build/flow/final.v
SIM_NETLIST = $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(SIM_FINAL_NETLIST))
SIM_NAME = $(notdir $(basename $(SIM_NETLIST)))

# Bench runs that measure latency on a netlist, as test:case
LATENCY_RUNS ?= stream:typical stream:extreme stream:floor_residue workload:workload
LATENCY_CYCLES ?= 10
BENCH_PERIOD_NS ?= 8.695

.PHONY: scan-shift scan-shift-fault xprop xprop-rtl xprop-netlist netlist-latency crossing bench-periods

# Run the simulator with a time limit and note its wall time: log, tops, file list, plusargs
sim-run = start=$$(date +%s.%N); \
    timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(3) $(addprefix --top ,$(2)) --seed $(SIM_SEED) $(SIM_FLAGS) $(4) \
        > $(1) 2>&1; \
    status=$$?; \
    seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
    if [ $$status -eq 124 ]; then echo "simulator stopped after $(SIM_TIMEOUT) s" >> $(1); fi

need-netlist = test -f $(SIM_NETLIST) || { echo "$(1): no netlist $(SIM_NETLIST)"; exit 1; }

# Scan shift through every chain of a netlist: netlist, work folder
scan-shift-run = rm -rf $(2) && mkdir -p $(2); \
    echo "scan-shift: listing the chains of $(1)"; \
    python3 scripts/scan_chains.py $(1) --out $(2)/chains.txt > $(2)/chains.log 2>&1; \
    listing=$$?; \
    grep -E 'FAIL|problems' $(2)/chains.log; \
    printf '%s\n' $(SIM_MODELS) $(1) tests/scan/scan_shift_tb.sv > $(2)/files.f; \
    echo "scan-shift: shifting, log in $(2)/sim.log"; \
    $(call sim-run,$(2)/sim.log,scan_shift_tb,$(2)/files.f,+chains=$(2)/chains.txt); \
    grep -E '^ *[0-9]+  (clk|pclk|none|both)|^chain  |^scan: [0-9]|FAIL|^SCAN PASS|stopped after' $(2)/sim.log | head -n 40; \
    echo "scan-shift: $(1) listing exit $$listing, simulator exit $$status, $$seconds s"; \
    [ $$listing -eq 0 ] && [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(2)/sim.log

scan-shift:
	@$(call need-netlist,scan-shift)
	@$(call scan-shift-run,$(SIM_NETLIST),$(SIM_DIR)/scan/$(SIM_NAME))

# The shift check must reject a copy of the netlist with the scan inputs of two chains swapped
SCAN_FAULT_DIR = $(SIM_DIR)/scan/$(SIM_NAME)_swapped

scan-shift-fault:
	@$(call need-netlist,scan-shift-fault)
	@mkdir -p $(SCAN_FAULT_DIR)
	@python3 scripts/scan_chains.py $(SIM_NETLIST) --out $(SCAN_FAULT_DIR)/good_chains.txt > /dev/null
	@python3 tests/scan/swap_scan_inputs.py $(SIM_NETLIST) --listing $(SCAN_FAULT_DIR)/good_chains.txt \
	    --chains 2 5 --out $(SCAN_FAULT_DIR)/swapped.v
	@if ( $(call scan-shift-run,$(SCAN_FAULT_DIR)/swapped.v,$(SCAN_FAULT_DIR)/check) ); then \
	    echo "scan-shift-fault: FAIL, the shift check passed a netlist with swapped scan inputs"; exit 1; \
	elif grep -q '^SCAN FAIL' $(SCAN_FAULT_DIR)/check/sim.log; then \
	    echo "scan-shift-fault: the shift check rejected the swapped scan inputs, as it must"; \
	else \
	    echo "scan-shift-fault: FAIL, the shift check did not run to its verdict"; exit 1; \
	fi

# Four-state reset check on the RTL and on a netlist
XPROP_DIR = $(SIM_DIR)/xprop

xprop: xprop-rtl xprop-netlist

xprop-rtl:
	@test -n "$(RTL_FILES)" || { echo "xprop-rtl: $(DESIGN_JSON) names no RTL files"; exit 1; }
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(SIM_MODELS) $(RTL_FILES) tests/xprop/xprop_tb.sv > $(XPROP_DIR)/rtl.f
	@echo "xprop-rtl: running, log in $(XPROP_DIR)/rtl.log"
	@$(call sim-run,$(XPROP_DIR)/rtl.log,xprop_tb,$(XPROP_DIR)/rtl.f,); \
	grep -E '^xprop: .*(unknown|ID|samples|released)|FAIL|^XPROP PASS|stopped after' $(XPROP_DIR)/rtl.log | head -n 30; \
	echo "xprop-rtl: simulator exit $$status, $$seconds s"; \
	[ $$status -eq 0 ] && grep -q '^XPROP PASS' $(XPROP_DIR)/rtl.log

xprop-netlist:
	@$(call need-netlist,xprop-netlist)
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(SIM_MODELS) $(SIM_NETLIST) tests/xprop/xprop_tb.sv > $(XPROP_DIR)/$(SIM_NAME).f
	@echo "xprop-netlist: running on $(SIM_NETLIST), log in $(XPROP_DIR)/$(SIM_NAME).log"
	@$(call sim-run,$(XPROP_DIR)/$(SIM_NAME).log,xprop_tb,$(XPROP_DIR)/$(SIM_NAME).f,); \
	grep -E '^xprop: .*(unknown|ID|samples|released)|FAIL|^XPROP PASS|stopped after' $(XPROP_DIR)/$(SIM_NAME).log | head -n 30; \
	echo "xprop-netlist: simulator exit $$status, $$seconds s"; \
	[ $$status -eq 0 ] && grep -q '^XPROP PASS' $(XPROP_DIR)/$(SIM_NAME).log

# Handshake crossing check on the RTL, with each reset swept across a transfer
CROSSING_DIR ?= $(SIM_DIR)/crossing

crossing:
	@test -n "$(RTL_FILES)" || { echo "crossing: $(DESIGN_JSON) names no RTL files"; exit 1; }
	@mkdir -p $(CROSSING_DIR)
	@printf '%s\n' $(SIM_MODELS) $(RTL_FILES) tests/crossing/crossing_tb.sv > $(CROSSING_DIR)/rtl.f
	@echo "crossing: running on the RTL of $(DESIGN_JSON), log in $(CROSSING_DIR)/rtl.log"
	@$(call sim-run,$(CROSSING_DIR)/rtl.log,crossing_tb,$(CROSSING_DIR)/rtl.f,); \
	grep -E '^crossing: |FAIL|^CROSSING PASS|stopped after' $(CROSSING_DIR)/rtl.log | head -n 80; \
	echo "crossing: simulator exit $$status, $$seconds s"; \
	[ $$status -eq 0 ] && grep -q '^CROSSING PASS' $(CROSSING_DIR)/rtl.log

# Top-level testbench on a netlist, with the scan controls watched
LATENCY_DIR = $(SIM_DIR)/latency/$(SIM_NAME)

netlist-latency:
	@$(call need-netlist,netlist-latency)
	@mkdir -p $(LATENCY_DIR)
	@printf '%s\n' $(SIM_MODELS) $(SIM_NETLIST) tb/dpd_tb.sv tests/scan/functional_mode_check.sv > $(LATENCY_DIR)/files.f
	@failed=0; \
	for run in $(LATENCY_RUNS); do \
	    test=$${run%%:*}; bench_case=$${run#*:}; log=$(LATENCY_DIR)/$${test}_$${bench_case}.log; \
	    echo "netlist-latency: +test=$$test +case=$$bench_case on $(SIM_NETLIST)"; \
	    $(call sim-run,$$log,dpd_tb functional_mode_check,$(LATENCY_DIR)/files.f,+test=$$test +case=$$bench_case +period_ns=$(BENCH_PERIOD_NS)); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	    latency=$$(grep -E '^FIGURE latency_cycles' $$log | tail -n 1 | awk '{print $$3}'); \
	    mode=$$(grep -oE '^MODE CHECK (PASS|FAIL)' $$log | tail -n 1 | awk '{print $$3}'); \
	    grep -E 'FAIL|lines match|stopped after' $$log | head -n 8; \
	    echo "netlist-latency: $$test $$bench_case: $${verdict:-no verdict}, latency $${latency:-none}, mode check $${mode:-none}, exit $$status, $$seconds s"; \
	    if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || [ "$$latency" != "$(LATENCY_CYCLES)" ] \
	        || [ "$$mode" != "PASS" ] || [ "$$(grep -v '^MODE CHECK' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "netlist-latency: $$failed of $(words $(LATENCY_RUNS)) runs failed"; \
	[ $$failed -eq 0 ]

# Every bench run of DESIGN_JSON on its RTL at each clk period of BENCH_PERIODS
BENCH_PERIODS ?= 7.5 8.0 8.695 10
BENCH_PERIODS_DIR ?= $(SIM_DIR)/bench_periods
bench-field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))["bench"][sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON) $(1) 2>/dev/null)

bench-periods:
	@test -n "$(RTL_FILES)" || { echo "bench-periods: $(DESIGN_JSON) names no RTL files"; exit 1; }
	@test -n "$(call bench-field,files)" || { echo "bench-periods: $(DESIGN_JSON) names no bench"; exit 1; }
	@rm -f $(BENCH_PERIODS_DIR)/*.log
	@mkdir -p $(BENCH_PERIODS_DIR)
	@printf '%s\n' $(SIM_MODELS) $(RTL_FILES) $(call bench-field,files) > $(BENCH_PERIODS_DIR)/files.f
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON) \
	    > $(BENCH_PERIODS_DIR)/runs.txt
	@echo "bench-periods: $$(grep -c . $(BENCH_PERIODS_DIR)/runs.txt) runs of $(DESIGN_JSON) at $(BENCH_PERIODS) ns, logs in $(BENCH_PERIODS_DIR)"
	@failed=0; total=0; \
	while IFS= read -r plusargs <&3; do \
	    name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	    for period in $(BENCH_PERIODS); do \
	        log=$(BENCH_PERIODS_DIR)/$$name@$$period.log; \
	        $(call sim-run,$$log,$(call bench-field,top),$(BENCH_PERIODS_DIR)/files.f,--cache $(BENCH_PERIODS_DIR)/cache $$plusargs +period_ns=$$period); \
	        last=$$(tail -n 1 $$log); \
	        if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict="BENCH PASS"; \
	        else verdict="FAIL ($$(grep -m 1 -E '^BENCH FAIL|stopped after' $$log || echo no verdict))"; failed=$$((failed + 1)); fi; \
	        total=$$((total + 1)); \
	        echo "bench-periods: $$name at $$period ns: $$verdict, exit $$status, $$seconds s"; \
	    done; \
	done 3< $(BENCH_PERIODS_DIR)/runs.txt; \
	echo "bench-periods: $$failed of $$total runs failed"; \
	[ $$total -gt 0 ] && [ $$failed -eq 0 ]
