# Tool rules for dpd

# Tools
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Neutral names for the rest of the build
PNR ?= $(LAYPNR)
SIM ?= $(POPPY)

# Sources, from design.json
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
RTL_INCLUDES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON) 2>/dev/null)
FIR_TAPS ?= 4

# Kit views
KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_SLOW ?= $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW ?= $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/func.sdc
SYNTH_NETLIST = $(SYNTH_DIR)/dpd.synth.v

# Equivalence: NETLIST is any netlist of this synthesis run, placed or routed
EQ_DIR ?= build/eq
NETLIST ?= $(SYNTH_NETLIST)
# One folder of hints, or several for a netlist that two syntheses made (an ECO)
EQ_HINTS ?= $(SYNTH_DIR)/hints
EQ_BUDGET_S ?= 3600
TAMPER_ARGS ?=

.PHONY: synth equivalence equivalence-fault equivalence-netlists equivalence-netlists-fault

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SDC) $(wildcard $(DESIGN_JSON)) $(RTL_FILES)
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) names no RTL files"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(FIR_TAPS) $(SYNTH_SDC) $(RTL_INCLUDES) $(RTL_FILES) > $(SYNTH_DIR)/dpd.synth.log 2>&1; \
	status=$$?; grep -E '^synth:|ERROR|SDC-002|FLOW-04[0-2]' $(SYNTH_DIR)/dpd.synth.log; exit $$status

equivalence: $(NETLIST)
	@for hints in $(EQ_HINTS); do \
	    test -d $$hints || { echo "eqcheck: no hints in $$hints; run make synth first"; exit 1; }; \
	done
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top dpd --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) -G FIR_TAPS=$(FIR_TAPS) \
	    $(addprefix -I ,$(RTL_INCLUDES)) --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings \
	    -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	python3 tools/drop_outputs.py $(NETLIST) $(EQ_DIR)/in/net.v --top dpd --port scan_out
	@number=0; folders=""; \
	for hints in $(EQ_HINTS); do \
	    name=hints$$( [ $$number -eq 0 ] || echo $$number ); \
	    echo "cp -r $$hints $(EQ_DIR)/in/$$name"; cp -r $$hints $(EQ_DIR)/in/$$name; \
	    folders="$$folders$${folders:+, }'in/$$name'"; number=$$((number + 1)); \
	done; \
	sed -e 's|@CELL_LIB@|$(CELL_LIB_SLOW)|' -e 's|@SRAM_LIB@|$(SRAM_LIB_SLOW)|' \
	    -e "s|^hints: .*|hints: [$$folders]|" -e 's|^budget_wall_s: .*|budget_wall_s: $(EQ_BUDGET_S)|' \
	    tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && start=$$(date +%s.%N) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; wall=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	grep -E 'Verdict|ERROR|error' eqcheck.out; \
	echo "eqcheck: $(NETLIST) exit $$status in $$wall s" | tee result.txt; exit $$status

# Show that the check fails on a netlist with one gate changed
# Only exit 1, a difference found, passes here; no answer (2 or more) fails.
EQ_FAULT_DIR ?= build/eq_fault

equivalence-fault: $(NETLIST)
	rm -rf $(EQ_FAULT_DIR)
	mkdir -p $(EQ_FAULT_DIR)
	python3 scripts/tamper_netlist.py $(NETLIST) $(EQ_FAULT_DIR)/tampered.v $(TAMPER_ARGS)
	@$(MAKE) --no-print-directory equivalence NETLIST=$(EQ_FAULT_DIR)/tampered.v EQ_DIR=$(EQ_FAULT_DIR)/eq; \
	status=$$(sed -n 's/.* exit \([0-9]*\) in .*/\1/p' $(EQ_FAULT_DIR)/eq/result.txt 2>/dev/null); \
	if [ "$$status" = 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(EQ_FAULT_DIR)/eq/eqcheck.out; then \
	    echo "equivalence-fault: the changed gate was found (exit 1)"; \
	else \
	    echo "equivalence-fault: FAIL, exit $$status on a netlist with a changed gate"; exit 1; \
	fi

# Equivalence of NETLIST with a REFERENCE netlist of the same function
# An ECO keeps the routed netlist's structure, while its reference netlist is
# a new synthesis of the changed RTL. The ECO is proved equal to the changed
# RTL in two steps: the reference against the RTL (equivalence), and the ECO
# against the reference (equivalence-netlists).
REFERENCE ?=

equivalence-netlists: $(NETLIST) $(REFERENCE)
	@test -n "$(REFERENCE)" || { echo "eqcheck: give REFERENCE"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	python3 tools/drop_outputs.py $(REFERENCE) $(EQ_DIR)/in/ref.v --top dpd --port scan_out
	python3 tools/drop_outputs.py $(NETLIST) $(EQ_DIR)/in/net.v --top dpd --port scan_out
	sed -e 's|@CELL_LIB@|$(CELL_LIB_SLOW)|' -e 's|@SRAM_LIB@|$(SRAM_LIB_SLOW)|' tools/eqcheck_netlists.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && start=$$(date +%s.%N) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; wall=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	grep -E 'Verdict|ERROR|error' eqcheck.out; \
	echo "eqcheck: $(NETLIST) against $(REFERENCE) exit $$status in $$wall s" | tee result.txt; exit $$status

# Show that the netlist check fails on a copy with one gate of TAMPER_INSTANCE changed
TAMPER_INSTANCE ?=

equivalence-netlists-fault: $(NETLIST) $(REFERENCE)
	rm -rf $(EQ_FAULT_DIR)
	mkdir -p $(EQ_FAULT_DIR)
	python3 scripts/tamper_netlist.py $(NETLIST) $(EQ_FAULT_DIR)/tampered.v $(if $(TAMPER_INSTANCE),--instance $(TAMPER_INSTANCE))
	@$(MAKE) --no-print-directory equivalence-netlists NETLIST=$(EQ_FAULT_DIR)/tampered.v EQ_DIR=$(EQ_FAULT_DIR)/eq; \
	status=$$(sed -n 's/.* exit \([0-9]*\) in .*/\1/p' $(EQ_FAULT_DIR)/eq/result.txt 2>/dev/null); \
	if [ "$$status" = 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(EQ_FAULT_DIR)/eq/eqcheck.out; then \
	    echo "equivalence-netlists-fault: the changed gate was found (exit 1)"; \
	else \
	    echo "equivalence-netlists-fault: FAIL, exit $$status on a netlist with a changed gate"; exit 1; \
	fi
