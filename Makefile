# Goldeneye-DPD build

# The 125 MHz grade
# FLOW_VARIANT=g125 builds release 1.1's function with clk at 8.0 ns, from
# synthesis on, in a folder of its own. Its sources are the patched copy that
# make eco-source writes, and its constraints are the functional ones with
# the period given by CLK_PERIOD_NS. Set before the includes, because their
# rules name these folders.
GRADE_DIR = build/g125
GRADE_PERIOD = 8.0
ifeq ($(FLOW_VARIANT),g125)
FLOW_DIR = $(GRADE_DIR)/flow
SYNTH_DIR = $(GRADE_DIR)/synth
DESIGN_JSON = $(GRADE_DIR)/design.json
SIM_DIR = $(GRADE_DIR)/sim
BENCH_PERIOD_NS = $(GRADE_PERIOD)
GRADE_SETTINGS = flow/grade_g125.tcl
ROUTED_PICTURE = doc/dpd125_routed.png
export CLK_PERIOD_NS = $(GRADE_PERIOD)
export FLOW_GRADE = g125
export PIN_SOURCE_DEF = build/flow/1_floorplan.def
endif

# Release 1.5: the memory self-test
# FLOW_VARIANT=mbist builds release 1.1's function with the self-test patch
# applied after it, at 115 MHz, from synthesis on, in a folder of its own and
# in release 1.1's slot, as the grade is. Its sources are the patched copy
# that make mbist-source writes.
MBIST_DIR = build/mbist
ifeq ($(FLOW_VARIANT),mbist)
FLOW_DIR = $(MBIST_DIR)/flow
SYNTH_DIR = $(MBIST_DIR)/synth
DESIGN_JSON = $(MBIST_DIR)/design.json
SIM_DIR = $(MBIST_DIR)/sim
GRADE_SETTINGS = flow/mbist.tcl
PICTURE = doc/dpd_mbist_placed.png
ROUTED_PICTURE = doc/dpd_mbist_routed.png
export FLOW_MBIST = 1
export PIN_SOURCE_DEF = build/flow/1_floorplan.def
endif

include tools/tools.mk
include tools/sim.mk

THREADS ?= 4
OPENROAD ?= openroad

# Layout flow
# Release 1.1 is an ECO on release 1.0's routed database. With
# FLOW_VARIANT=eco, the ECO stage and every later stage run in a folder of
# their own, and release 1.0's stages are left as they are.
FLOW_VARIANT ?=
ifeq ($(FLOW_VARIANT),eco)
FLOW_DIR = build/eco/flow
endif

# Release 1.4 fills the free sites of release 1.1's and the grade's routed
# databases with decap cells. With FLOW_VARIANT=decap or decap125, the decap
# stage and every later stage run in a folder of their own.
DECAP_DIR = build/decap
DECAP125_DIR = build/decap125
ifeq ($(FLOW_VARIANT),decap)
FLOW_DIR = $(DECAP_DIR)/flow
export DECAP_START = build/eco/flow/final.odb
ROUTED_PICTURE = doc/dpd_decap_routed.png
endif
ifeq ($(FLOW_VARIANT),decap125)
FLOW_DIR = $(DECAP125_DIR)/flow
export DECAP_START = $(GRADE_DIR)/flow/final.odb
ROUTED_PICTURE = doc/dpd125_decap_routed.png
GRADE_SETTINGS = flow/grade_g125.tcl
export CLK_PERIOD_NS = $(GRADE_PERIOD)
export FLOW_GRADE = g125
export PIN_SOURCE_DEF = build/flow/1_floorplan.def
endif
FLOW_DIR ?= build/flow
FLOW_INPUT ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/func.sdc
FLOW_HOOKS ?= tools/hooks
FLOW_COMMON = flow/settings.tcl flow/common.tcl $(wildcard $(FLOW_HOOKS)/*.tcl) $(GRADE_SETTINGS)
PNR_RUN = env FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_INPUT) FLOW_SDC=$(FLOW_SDC) FLOW_HOOKS=$(FLOW_HOOKS) \
    $(PNR) -threads $(THREADS) -no_splash -exit
PLACED_DEF = $(FLOW_DIR)/6_detail_place.def
PICTURE ?= doc/dpd_placed.png

.PHONY: floorplan place timing check-floorplan check-floorplan-fault picture ci-flow FORCE
.PHONY: cts route gds views final picture-routed signoff clock-reports routed-clock-reports

# Run a stage only when the content of its inputs has changed
# A stage's prerequisites are hashed, and the hash is kept beside its output.
# Dates are not used, because a fresh checkout or an identical rebuild of an
# earlier stage gives new dates to unchanged files.
run-stage = @mkdir -p $(FLOW_DIR)/logs; \
    sum=$$(cat $(filter-out FORCE,$^) | sha256sum | cut -c1-64); \
    if [ -f $@ ] && [ "$$sum" = "$$(cat $@.sum 2>/dev/null)" ]; then \
        echo "$(1): inputs unchanged"; \
    else \
        echo "$(1): running $(2)"; \
        rm -f $@.sum; \
        start=$$(date +%s.%N); \
        $(PNR_RUN) $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1 \
            || { tail -n 30 $(FLOW_DIR)/logs/$(1).log; echo "$(1): failed, see $(FLOW_DIR)/logs/$(1).log"; exit 1; }; \
        echo "$$start $$(date +%s.%N)" | awk '{printf "%.2f\n", $$2 - $$1}' > $(FLOW_DIR)/logs/$(1).time; \
        echo $$sum > $@.sum; \
        echo "$(1): done in $$(cat $(FLOW_DIR)/logs/$(1).time) s"; \
    fi

floorplan: $(FLOW_DIR)/3_power_grid.odb

place: $(FLOW_DIR)/6_detail_place.odb timing

timing: $(FLOW_DIR)/reports/timing_summary.rpt
	@cat $<

$(FLOW_DIR)/1_floorplan.odb: flow/floorplan.tcl $(FLOW_INPUT) $(FLOW_COMMON) $(PIN_SOURCE_DEF) FORCE
	$(call run-stage,1_floorplan,flow/floorplan.tcl)

$(FLOW_DIR)/2_scan_swap.odb: flow/scan_swap.tcl $(FLOW_DIR)/1_floorplan.odb $(FLOW_COMMON) FORCE
	$(call run-stage,2_scan_swap,flow/scan_swap.tcl)

$(FLOW_DIR)/3_power_grid.odb: flow/power_grid.tcl $(FLOW_DIR)/2_scan_swap.odb $(FLOW_COMMON) FORCE
	$(call run-stage,3_power_grid,flow/power_grid.tcl)

$(FLOW_DIR)/4_global_place.odb: flow/global_place.tcl $(FLOW_DIR)/3_power_grid.odb $(FLOW_SDC) $(FLOW_COMMON) FORCE
	$(call run-stage,4_global_place,flow/global_place.tcl)

$(FLOW_DIR)/5_scan_stitch.odb: flow/scan_stitch.tcl $(FLOW_DIR)/4_global_place.odb $(FLOW_COMMON) FORCE
	$(call run-stage,5_scan_stitch,flow/scan_stitch.tcl)

$(FLOW_DIR)/6_detail_place.odb: flow/detail_place.tcl $(FLOW_DIR)/5_scan_stitch.odb $(FLOW_SDC) $(FLOW_COMMON) FORCE
	$(call run-stage,6_detail_place,flow/detail_place.tcl)

$(FLOW_DIR)/reports/timing_summary.rpt: flow/timing.tcl $(FLOW_DIR)/6_detail_place.odb $(FLOW_SDC) $(FLOW_COMMON) FORCE
	$(call run-stage,timing,flow/timing.tcl)

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(FLOW_DIR)/6_detail_place.odb
	@CHECK_DEF=$(PLACED_DEF) $(OPENROAD) -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/logs/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL|check_floorplan)' $(FLOW_DIR)/logs/check_floorplan.log; exit $$status

# Run the floorplan and scan check on a copy of the placed layout whose chain
# ends on the first stage of the clk reset synchroniser; it must fail on that
# rule alone
CHAIN_END_FAULT_FLOP = u_rst_clk.stage[0]$$_DFF_PN0_
CHAIN_END_FAULT_DEF = $(FLOW_DIR)/bad/chain_end_on_stage.def

check-floorplan-fault: $(FLOW_DIR)/6_detail_place.odb
	@mkdir -p $(FLOW_DIR)/bad $(FLOW_DIR)/logs
	@BAD_INPUT_DEF=$(PLACED_DEF) BAD_OUTPUT_DEF=$(CHAIN_END_FAULT_DEF) BAD_LAST_FLOP='$(CHAIN_END_FAULT_FLOP)' \
	    $(OPENROAD) -threads $(THREADS) -no_splash -exit tests/scan/end_chain_on_stage.tcl \
	    > $(FLOW_DIR)/logs/chain_end_fault.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/logs/chain_end_fault.log; echo "check-floorplan-fault: FAIL, no bad layout"; exit 1; }
	@grep '^end_chain_on_stage' $(FLOW_DIR)/logs/chain_end_fault.log
	@CHECK_DEF=$(CHAIN_END_FAULT_DEF) $(OPENROAD) -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/logs/check_floorplan_fault.log 2>&1; \
	status=$$?; grep -E '^(FAIL|check_floorplan)' $(FLOW_DIR)/logs/check_floorplan_fault.log; \
	if [ $$status -eq 0 ]; then echo 'check-floorplan-fault: FAIL, the check passed a chain that ends on $(CHAIN_END_FAULT_FLOP)'; exit 1; fi; \
	grep -qF 'ends on the synchroniser stage $(CHAIN_END_FAULT_FLOP)' $(FLOW_DIR)/logs/check_floorplan_fault.log \
	    || { echo "check-floorplan-fault: FAIL, the check failed without naming the end of the chain"; exit 1; }; \
	grep -qx 'check_floorplan: 1 violations' $(FLOW_DIR)/logs/check_floorplan_fault.log \
	    || { echo "check-floorplan-fault: FAIL, the bad layout broke more than the chain's end"; exit 1; }; \
	echo 'check-floorplan-fault: the check failed the chain that ends on $(CHAIN_END_FAULT_FLOP), as it must'

# Draw the placed layout, reduced to a small palette
picture: $(FLOW_DIR)/6_detail_place.odb
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(FLOW_DIR)/dpd_placed.png PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
	MAGICK_THREAD_LIMIT=$(THREADS) magick $(FLOW_DIR)/dpd_placed.png -colors 16 PNG8:$(PICTURE)
	@ls -l $(PICTURE)

# Flow checks for continuous integration
ci-flow: $(FLOW_DIR)/6_detail_place.odb
	@echo "ci_checks: running flow/ci_checks.tcl"
	@$(PNR_RUN) flow/ci_checks.tcl > $(FLOW_DIR)/logs/ci_checks.log 2>&1 \
	    || { tail -n 40 $(FLOW_DIR)/logs/ci_checks.log; echo "ci_checks: failed"; exit 1; }
	@grep '^ci checks' $(FLOW_DIR)/logs/ci_checks.log
	@$(MAKE) --no-print-directory check-floorplan

# Run a report script on a stage: log name, script, then its settings
run-report = @mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports; \
    echo "$(1): running $(2)"; \
    env $(3) $(PNR_RUN) $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1 \
        || { tail -n 30 $(FLOW_DIR)/logs/$(1).log; echo "$(1): failed, see $(FLOW_DIR)/logs/$(1).log"; exit 1; }

# Report clocks on a stage at a corner, or SRAM hold in a mode at a corner; a
# last argument names the stage's parasitics
clock-report = $(call run-report,clocks_$(1)_$(2),scripts/report_clocks.tcl,\
    REPORT_STAGE=$(1) REPORT_CORNER=$(2) REPORT_FILE=$(FLOW_DIR)/reports/clocks_$(1)_$(2).rpt \
    REPORT_PINS='$(CLOCK_REPORT_PINS)' $(3))
sram-report = $(call run-report,sram_hold_$(1)_$(2)_$(3),scripts/report_sram_hold.tcl,\
    REPORT_STAGE=$(1) REPORT_MODE=$(2) REPORT_CORNER=$(3) REPORT_FILE=$(FLOW_DIR)/reports/sram_hold_$(1)_$(2)_$(3).rpt $(4))

# Clock trees, with their reports before hold repair
cts: $(FLOW_DIR)/8_repair_timing.odb clock-reports

$(FLOW_DIR)/7_clock_tree.odb: flow/clock_tree.tcl $(FLOW_DIR)/6_detail_place.odb $(FLOW_SDC) $(FLOW_COMMON) FORCE
	$(call run-stage,7_clock_tree,flow/clock_tree.tcl)

$(FLOW_DIR)/8_repair_timing.odb: flow/repair_timing.tcl $(FLOW_DIR)/7_clock_tree.odb $(FLOW_SDC) $(FLOW_COMMON) FORCE
	$(call run-stage,8_repair_timing,flow/repair_timing.tcl)

clock-reports: $(FLOW_DIR)/7_clock_tree.odb
	$(call clock-report,7_clock_tree,slow)
	$(call clock-report,7_clock_tree,fast)
	$(call sram-report,7_clock_tree,func,slow)
	$(call sram-report,7_clock_tree,func,fast)
	$(call sram-report,7_clock_tree,shift,slow)
	$(call sram-report,7_clock_tree,shift,fast)
	@grep -h -E "^  (registers|SRAM)" $(FLOW_DIR)/reports/clocks_7_clock_tree_*.rpt
	@grep -h -E "(SRAM|BIST) input pins timed" $(FLOW_DIR)/reports/sram_hold_7_clock_tree_*.rpt

# Routing, with eight threads in both routing stages
route: $(FLOW_DIR)/11_fill.odb

$(FLOW_DIR)/9_global_route.odb: private THREADS = 8
$(FLOW_DIR)/9_global_route.odb: flow/global_route.tcl $(FLOW_DIR)/8_repair_timing.odb $(FLOW_SDC) $(FLOW_COMMON) FORCE
	$(call run-stage,9_global_route,flow/global_route.tcl)

$(FLOW_DIR)/10_detail_route.odb: private THREADS = 8
$(FLOW_DIR)/10_detail_route.odb: flow/detail_route.tcl $(FLOW_DIR)/9_global_route.odb $(FLOW_SDC) $(FLOW_COMMON) FORCE
	$(call run-stage,10_detail_route,flow/detail_route.tcl)

$(FLOW_DIR)/11_fill.odb: flow/fill.tcl $(FLOW_DIR)/10_detail_route.odb $(FLOW_COMMON) FORCE
	$(call run-stage,11_fill,flow/fill.tcl)

# Scripted ECO on the routed database, then the final files
ifeq ($(FLOW_VARIANT),eco)
export ECO_START = build/flow/final.odb
CLOCK_REPORT_PINS = u_regs.status*/CLK
$(FLOW_DIR)/12_eco.odb: flow/eco_status.tcl $(ECO_START) $(FLOW_COMMON) FORCE
	$(call run-stage,12_eco,flow/eco_status.tcl)
else ifneq ($(DECAP_START),)
$(FLOW_DIR)/12_eco.odb: flow/decap.tcl $(DECAP_START) $(FLOW_COMMON) FORCE
	$(call run-stage,12_eco,flow/decap.tcl)
else
$(FLOW_DIR)/12_eco.odb: flow/eco.tcl $(FLOW_DIR)/11_fill.odb $(FLOW_SDC) $(FLOW_COMMON) FORCE
	$(call run-stage,12_eco,flow/eco.tcl)
endif

$(FLOW_DIR)/final.odb: flow/final.tcl flow/cut_resistance.tcl $(FLOW_DIR)/12_eco.odb $(FLOW_COMMON) FORCE
	$(call run-stage,final,flow/final.tcl)

# Decap in the free sites after the ECO stage, for the memory self-test layout
ifeq ($(FLOW_VARIANT),mbist)
$(FLOW_DIR)/13_decap.odb: export DECAP_START = $(FLOW_DIR)/12_eco.odb
$(FLOW_DIR)/13_decap.odb: flow/decap.tcl $(FLOW_DIR)/12_eco.odb $(FLOW_COMMON) FORCE
	$(call run-stage,13_decap,flow/decap.tcl)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/13_decap.odb
endif

# Parasitics at maximum and minimum RC
# The nominal extraction's capacitance is scaled by +12% and -12%, with
# nominal resistance, which is the corner model of sign-off's timing. The kit's
# own maximum and minimum rules were not taken (run E1 in the records).
RC_SCALE_max = 1.12
RC_SCALE_min = 0.88

$(FLOW_DIR)/final_%.spef: scripts/scale_spef.py $(FLOW_DIR)/final.odb
	python3 scripts/scale_spef.py $(FLOW_DIR)/final.spef $@ $(RC_SCALE_$*) --corner $*

# Timing, clocks and SRAM hold of the routed design, each mode and corner in a session of its own
# The slow corner is timed with maximum RC and the fast one with minimum RC.
FINAL_REPORTS = $(foreach mode,func shift,$(foreach corner,slow fast,$(FLOW_DIR)/reports/final_$(mode)_$(corner).rpt))

final: $(FINAL_REPORTS) routed-clock-reports
	@cat $(FINAL_REPORTS) | grep -E '^(func|shift) '

$(FLOW_DIR)/reports/final_func_slow.rpt $(FLOW_DIR)/reports/final_shift_slow.rpt: $(FLOW_DIR)/final_max.spef
$(FLOW_DIR)/reports/final_func_fast.rpt $(FLOW_DIR)/reports/final_shift_fast.rpt: $(FLOW_DIR)/final_min.spef

$(FLOW_DIR)/reports/final_func_%.rpt: flow/final_timing.tcl $(FLOW_DIR)/final.odb constraints/func.sdc
	$(call run-report,final_func_$*,flow/final_timing.tcl,TIMING_MODE=func TIMING_CORNER=$*)

$(FLOW_DIR)/reports/final_shift_%.rpt: flow/final_timing.tcl $(FLOW_DIR)/final.odb constraints/shift.sdc
	$(call run-report,final_shift_$*,flow/final_timing.tcl,TIMING_MODE=shift TIMING_CORNER=$*)

routed-clock-reports: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final_max.spef $(FLOW_DIR)/final_min.spef
	$(call clock-report,final,slow,REPORT_SPEF=$(FLOW_DIR)/final_max.spef)
	$(call clock-report,final,fast,REPORT_SPEF=$(FLOW_DIR)/final_min.spef)
	$(call sram-report,final,func,slow,REPORT_SPEF=$(FLOW_DIR)/final_max.spef)
	$(call sram-report,final,func,fast,REPORT_SPEF=$(FLOW_DIR)/final_min.spef)
	$(call sram-report,final,shift,slow,REPORT_SPEF=$(FLOW_DIR)/final_max.spef)
	$(call sram-report,final,shift,fast,REPORT_SPEF=$(FLOW_DIR)/final_min.spef)
	@grep -h -E "^  (registers|SRAM lead)" $(FLOW_DIR)/reports/clocks_final_*.rpt
	@grep -h -E "(SRAM|BIST) input pins timed" $(FLOW_DIR)/reports/sram_hold_final_*.rpt

# GDS from the final DEF and the kit's cell layouts
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELL ?= RM_IHPSG13_2P_512x32_c2_bm_bist
PYTHON_EXE ?= python3
FINAL_GDS = $(FLOW_DIR)/final.gds

gds: $(FINAL_GDS)

$(FINAL_GDS): flow/gds_merge.py $(FLOW_DIR)/final.odb
	@echo "gds: running flow/gds_merge.py"
	@$(PYTHON_EXE) flow/gds_merge.py --def $(FLOW_DIR)/final.def --top dpd --out $@ \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --lef $(SRAM_DIR)/lef/$(SRAM_CELL).lef --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	    --gds $(SRAM_DIR)/gds/$(SRAM_CELL).gds --map $(PLATFORM_DIR)/sg13g2.map > $(FLOW_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/logs/gds.log; rm -f $@; echo "gds: failed"; exit 1; }
	@tail -n 1 $(FLOW_DIR)/logs/gds.log

# Hand-off views: GDS, abstract, Liberty at slow and fast, netlist, parasitics
# at maximum and minimum RC, and constraints
VIEW_DIR = $(FLOW_DIR)/views

views: $(VIEW_DIR)/dpd.lef $(VIEW_DIR)/dpd_slow.lib $(VIEW_DIR)/dpd_fast.lib $(FINAL_GDS) $(FINAL_REPORTS)
	cp $(FINAL_GDS) $(VIEW_DIR)/dpd.gds
	cp $(FLOW_DIR)/final.v $(VIEW_DIR)/dpd.v
	cp $(FLOW_DIR)/final_lvs.v $(VIEW_DIR)/dpd_lvs.v
	cp $(FLOW_DIR)/final_max.spef $(VIEW_DIR)/dpd_max.spef
	cp $(FLOW_DIR)/final_min.spef $(VIEW_DIR)/dpd_min.spef
	cp $(FLOW_DIR)/final_func.sdc $(VIEW_DIR)/dpd_func.sdc
	cp $(FLOW_DIR)/final_shift.sdc $(VIEW_DIR)/dpd_shift.sdc
	rm -f $(VIEW_DIR)/dpd.spef
	@ls -l $(VIEW_DIR)
	python3 scripts/check_views.py --views $(VIEW_DIR) --def $(FLOW_DIR)/final.def --tech $(TECH_LEF) --layout-only
	python3 scripts/check_views.py --views $(VIEW_DIR) --def $(FLOW_DIR)/final.def --tech $(TECH_LEF) --layout-only --self-test

# Check the views against sign-off's timing of the same layout, after sign-off
views-check:
	python3 scripts/check_views.py --views $(VIEW_DIR) --def $(FLOW_DIR)/final.def --signoff $(SIGNOFF_OUT)
	python3 scripts/check_views.py --views $(VIEW_DIR) --def $(FLOW_DIR)/final.def --signoff $(SIGNOFF_OUT) --self-test

# Open the abstract's obstructions around each pin and its path to the outline
# The router blocks every layer in use over the whole outline, pins and supply
# straps included, so a chip router could find every pin blocked.
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef

$(VIEW_DIR)/dpd.lef: scripts/abstract_pins.py $(VIEW_DIR)/dpd_slow.lib
	python3 scripts/abstract_pins.py $(FLOW_DIR)/final_abstract.lef $@ --tech $(TECH_LEF)

$(VIEW_DIR)/dpd_slow.lib: $(FLOW_DIR)/final_max.spef
$(VIEW_DIR)/dpd_fast.lib: $(FLOW_DIR)/final_min.spef
$(VIEW_DIR)/dpd_%.lib: flow/views.tcl $(FLOW_DIR)/final.odb $(FLOW_SDC)
	$(call run-report,views_$*,flow/views.tcl,VIEW_CORNER=$*)

# Draw the routed layout
ROUTED_PICTURE ?= doc/dpd_routed.png

picture-routed: $(FLOW_DIR)/final.odb
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(FLOW_DIR)/dpd_routed.png PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/picture_routed.tcl > $(FLOW_DIR)/logs/picture_routed.log 2>&1
	MAGICK_THREAD_LIMIT=$(THREADS) magick $(FLOW_DIR)/dpd_routed.png -colors 32 PNG8:$(ROUTED_PICTURE)
	@ls -l $(ROUTED_PICTURE)

# Rebuild from synthesis to GDS and sign off, then run the project's own checks
# The six configurations are independent, so their sign-off runs go side by
# side, SIGNOFF_LANES at a time with -j SIGNOFF_JOBS each, longest first; in
# sequence they would take over five hours. Each configuration's own checks
# run after its sign-off, one configuration at a time, whatever the verdict,
# and make fails if any run or check failed or a sign-off was not a PASS.
# build/signoff_lanes.rst lists every run's start, end and verdict.
# After a change that moves the main figures, SIGNOFF_FLAGS=--record renews
# runs/signoff.csv from the run.
SIGNOFF_LANES ?= 3
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_TIMES ?= build/signoff_lanes.rst

# name=configuration,folder of its logs,target of its own checks
SIGNOFF_CONFIGS = \
    dpd-mbist=signoff/dpd_mbist.toml,$(MBIST_FLOW)/logs,own-checks-mbist \
    dpd125-decap=signoff/dpd125_decap.toml,$(DECAP125_FLOW)/logs,own-checks-decap125 \
    dpd-decap=signoff/dpd_decap.toml,$(DECAP_FLOW)/logs,own-checks-decap \
    dpd=signoff/dpd.toml,$(FLOW_DIR)/logs,own-checks \
    dpd-eco=signoff/dpd_eco.toml,$(ECO_FLOW)/logs,own-checks-eco \
    dpd125=signoff/dpd125.toml,$(GRADE_FLOW)/logs,own-checks-g125

.PHONY: signoff power-sources grade-power-sources own-checks views-check signoff-lanes-self-test

signoff: synth views final clock-reports routed-clock-reports power-sources eco grade decap decap125 mbist
	python3 scripts/signoff_lanes.py --self-test
	$(MAKE) --no-print-directory eco-equivalence-start
	python3 scripts/signoff_lanes.py --lanes $(SIGNOFF_LANES) --jobs $(SIGNOFF_JOBS) --signoff "$(SIGNOFF)" \
	    --make "$(MAKE)" --flags "$(SIGNOFF_FLAGS)" --times $(SIGNOFF_TIMES) \
	    --commit "$$(git rev-parse --short HEAD 2>/dev/null || echo 'no commit')" \
	    $(addprefix --config ,$(SIGNOFF_CONFIGS))

# Feed points at the chip's TopMetal2 crossings, for the drop analysis
power-sources: $(FLOW_DIR)/final.odb
	python3 scripts/power_sources.py $(FLOW_DIR)/final.def signoff/dpd.power.toml
	@git diff --quiet -- signoff/dpd.power.toml 2>/dev/null \
	    || echo "power-sources: signoff/dpd.power.toml differs from the committed one; commit it with this layout"

# The grade must be fed exactly as release 1.0 and 1.1, so its feed points
# must equal the committed ones
grade-power-sources: $(FLOW_DIR)/final.odb
	python3 scripts/power_sources.py $(FLOW_DIR)/final.def $(FLOW_DIR)/power.toml
	@cmp -s $(FLOW_DIR)/power.toml signoff/dpd.power.toml \
	    || { echo "grade-power-sources: FAIL, the feed points of $(FLOW_DIR)/final.def differ from signoff/dpd.power.toml"; exit 1; }
	@echo "grade-power-sources: the feed points equal signoff/dpd.power.toml"

own-checks: $(FLOW_DIR)/final.odb $(FINAL_REPORTS)
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-fault
	$(MAKE) --no-print-directory scan-shift NETLIST=$(FLOW_DIR)/final.v
	$(MAKE) --no-print-directory scan-shift-fault NETLIST=$(FLOW_DIR)/final.v
	$(MAKE) --no-print-directory xprop NETLIST=$(FLOW_DIR)/final.v
	$(MAKE) --no-print-directory crossing
	$(MAKE) --no-print-directory netlist-latency NETLIST=$(FLOW_DIR)/final.v
	$(MAKE) --no-print-directory equivalence NETLIST=$(FLOW_DIR)/final.v EQ_DIR=build/eq_final
	$(MAKE) --no-print-directory equivalence-fault NETLIST=$(FLOW_DIR)/final.v
	$(MAKE) --no-print-directory views-check
	@head -n 1 $(FLOW_DIR)/reports/final_func_slow_iir_loop.rpt

# Release 1.1: the clamp status ECO
# The patch in eco/ is applied to a copy of the repository, whose synthesis
# gives the reference netlist and whose testbench, model and checks judge the
# ECO. The ECO stage edits release 1.0's routed database, and the stages after
# it run with FLOW_VARIANT=eco.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/status.patch
ECO_FLOW = $(ECO_DIR)/flow
ECO_NETLIST = $(abspath $(ECO_FLOW)/final.v)
ECO_REFERENCE = $(abspath $(ECO_SRC)/build/synth/dpd.synth.v)
ECO_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=eco SIM_DIR=$(ECO_DIR)/sim
SOURCE_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC)

.PHONY: eco-source eco-synth eco eco-paths own-checks-eco

eco-source:
	python3 scripts/eco_source.py $(ECO_PATCH) --out $(ECO_SRC) --design $(ECO_DIR)/design.json --faults $(ECO_DIR)/faults

eco-synth: eco-source
	$(SOURCE_MAKE) synth

eco: eco-synth build/flow/final.odb
	$(ECO_MAKE) views final routed-clock-reports eco-paths

# Worst paths through each new cell, at slow with maximum RC and at fast with minimum RC
eco-paths: $(FLOW_DIR)/final_max.spef $(FLOW_DIR)/final_min.spef
	$(call run-report,eco_paths_slow,scripts/report_eco_paths.tcl,REPORT_CORNER=slow REPORT_FILE=$(FLOW_DIR)/reports/eco_paths_slow.rpt)
	$(call run-report,eco_paths_fast,scripts/report_eco_paths.tcl,REPORT_CORNER=fast REPORT_FILE=$(FLOW_DIR)/reports/eco_paths_fast.rpt)

# Release 1.1's final netlist against the patched RTL in one job, guided by
# the hints of both syntheses: release 1.0's, which made the netlist that the
# ECO edited, and the patched RTL's reference synthesis (run Q1: 42 minutes on
# four threads). make signoff starts it in the background before the first
# sign-off run, and own-checks-eco waits for its result; run alone,
# eco-equivalence-wait runs it in the foreground.
ECO_EQ = $(ECO_DIR)/eq_one
ECO_EQ_WAIT_S ?= 9000

.PHONY: eco-equivalence eco-equivalence-fault eco-equivalence-start eco-equivalence-wait

ECO_EQ_ARGS = DESIGN_JSON=$(ECO_DIR)/design.json NETLIST=$(ECO_NETLIST) EQ_BUDGET_S=7200 \
    EQ_HINTS="build/synth/hints $(ECO_SRC)/build/synth/hints"

eco-equivalence:
	$(MAKE) --no-print-directory equivalence $(ECO_EQ_ARGS) EQ_DIR=$(ECO_EQ)/eq

# The same job on a copy with the ECO's read-decode gate changed must find the difference
eco-equivalence-fault:
	$(MAKE) --no-print-directory equivalence-fault $(ECO_EQ_ARGS) EQ_FAULT_DIR=$(ECO_EQ)/fault \
	    TAMPER_ARGS="--instance eco_cell_read_00c"

eco-equivalence-start:
	@mkdir -p $(ECO_EQ)
	@rm -f $(ECO_EQ)/status && touch $(ECO_EQ)/started
	@( $(MAKE) --no-print-directory eco-equivalence > $(ECO_EQ)/make.log 2>&1; echo $$? > $(ECO_EQ)/status ) \
	    < /dev/null > /dev/null 2>&1 &
	@echo "eco-equivalence: started in the background, log in $(ECO_EQ)/make.log"

eco-equivalence-wait:
	@mkdir -p $(ECO_EQ)
	@if [ ! -f $(ECO_EQ)/started ]; then \
	    echo "eco-equivalence: running in the foreground, log in $(ECO_EQ)/make.log"; \
	    $(MAKE) --no-print-directory eco-equivalence > $(ECO_EQ)/make.log 2>&1; echo $$? > $(ECO_EQ)/status; \
	fi; \
	waited=0; \
	while [ ! -f $(ECO_EQ)/status ] && [ $$waited -lt $(ECO_EQ_WAIT_S) ]; do sleep 30; waited=$$((waited + 30)); done; \
	rm -f $(ECO_EQ)/started; \
	grep -E 'Verdict| exit [0-9]+ in [0-9.]+ s$$' $(ECO_EQ)/make.log | cut -c1-200; \
	test -f $(ECO_EQ)/status || { echo "eco-equivalence: FAIL, no result after $$waited s of waiting"; exit 1; }; \
	echo "eco-equivalence: exit $$(cat $(ECO_EQ)/status)"; \
	[ "$$(cat $(ECO_EQ)/status)" = 0 ]

own-checks-eco:
	$(MAKE) --no-print-directory eco-equivalence-wait
	$(MAKE) --no-print-directory eco-equivalence-fault
	$(ECO_MAKE) scan-shift NETLIST=$(ECO_FLOW)/final.v
	$(ECO_MAKE) scan-shift-fault NETLIST=$(ECO_FLOW)/final.v
	$(SOURCE_MAKE) xprop NETLIST=$(ECO_NETLIST)
	$(SOURCE_MAKE) crossing
	$(SOURCE_MAKE) netlist-latency NETLIST=$(ECO_NETLIST)
	$(SOURCE_MAKE) equivalence NETLIST=$(ECO_REFERENCE) EQ_DIR=build/eq_reference
	$(SOURCE_MAKE) equivalence-fault NETLIST=$(ECO_REFERENCE)
	$(MAKE) --no-print-directory equivalence-netlists REFERENCE=$(ECO_REFERENCE) NETLIST=$(ECO_FLOW)/final.v \
	    EQ_DIR=$(ECO_DIR)/eq_final
	$(MAKE) --no-print-directory equivalence-netlists-fault REFERENCE=$(ECO_REFERENCE) NETLIST=$(ECO_FLOW)/final.v \
	    EQ_FAULT_DIR=$(ECO_DIR)/eq_fault TAMPER_INSTANCE=eco_cell_read_00c
	$(ECO_MAKE) views-check SIGNOFF_OUT=build/signoff/dpd-eco
	@head -n 1 $(ECO_FLOW)/reports/final_func_slow_iir_loop.rpt

# Release 1.2: the 125 MHz grade
# The grade takes the patched copy's sources with the period set to 8.0 ns.
# Its pins are copied from release 1.0's floorplan, which release 1.1 kept, and
# sign-off holds them to release 1.1's routed layout. Every stage from
# synthesis on runs with FLOW_VARIANT=g125 in the grade's own folder.
GRADE_FLOW = $(GRADE_DIR)/flow
GRADE_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=g125
GRADE_NETLIST = $(abspath $(GRADE_FLOW)/final.v)
GRADE_SIM = build/sim_g125

.PHONY: grade-source grade own-checks-g125

grade-source: eco-source
	python3 scripts/grade_design.py $(ECO_DIR)/design.json $(GRADE_DIR)/design.json --clock clk --period $(GRADE_PERIOD)

grade: grade-source build/flow/1_floorplan.odb
	$(GRADE_MAKE) synth views final clock-reports routed-clock-reports grade-power-sources

own-checks-g125:
	$(GRADE_MAKE) check-floorplan
	$(GRADE_MAKE) check-floorplan-fault
	$(GRADE_MAKE) feed-trial
	python3 scripts/same_slot.py $(ECO_FLOW)/views/dpd.lef $(GRADE_FLOW)/views/dpd.lef
	python3 scripts/same_slot.py $(ECO_FLOW)/views/dpd.lef $(GRADE_FLOW)/views/dpd.lef --self-test
	$(GRADE_MAKE) scan-shift NETLIST=$(GRADE_FLOW)/final.v
	$(GRADE_MAKE) scan-shift-fault NETLIST=$(GRADE_FLOW)/final.v
	$(SOURCE_MAKE) xprop NETLIST=$(GRADE_NETLIST) SIM_DIR=$(GRADE_SIM)
	$(SOURCE_MAKE) crossing SIM_DIR=$(GRADE_SIM)
	$(SOURCE_MAKE) netlist-latency NETLIST=$(GRADE_NETLIST) SIM_DIR=$(GRADE_SIM) BENCH_PERIOD_NS=$(GRADE_PERIOD)
	$(GRADE_MAKE) equivalence NETLIST=$(GRADE_FLOW)/final.v EQ_DIR=$(GRADE_DIR)/eq_final
	$(GRADE_MAKE) equivalence-fault NETLIST=$(GRADE_FLOW)/final.v EQ_FAULT_DIR=$(GRADE_DIR)/eq_fault
	$(GRADE_MAKE) views-check SIGNOFF_OUT=build/signoff/dpd125
	@head -n 1 $(GRADE_FLOW)/reports/final_func_slow_iir_loop.rpt

# Release 1.4: decap cells in the free sites of release 1.1 and of the grade
# The decap stage runs on each routed database, and the final stage, views and
# reports follow in the variant's folder. The timing netlist must equal the
# start's, since the stage adds no cell with a signal pin.
DECAP_FLOW = $(DECAP_DIR)/flow
DECAP125_FLOW = $(DECAP125_DIR)/flow
DECAP_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=decap SIM_DIR=$(DECAP_DIR)/sim
DECAP125_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=decap125 SIM_DIR=$(DECAP125_DIR)/sim
DECAP_NETLIST = $(abspath $(DECAP_FLOW)/final.v)
DECAP125_NETLIST = $(abspath $(DECAP125_FLOW)/final.v)

# Decap capacitance that each period needs, in pF
# From *Goldeneye-DPD specification*, section *Power integrity*.
DECAP_REQUIRED_PF = 4557
DECAP125_REQUIRED_PF = 4292
# Decap placed by release 1.4 (run J1), the figure of the open items in
# signoff/pending; a layout with less fails the budget check outright.
DECAP_FLOOR_PF = 2057.9
DECAP125_FLOOR_PF = 2049.7
DECAP_BUDGET_LEF = --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

.PHONY: decap decap125 decap-budget decap125-budget own-checks-decap own-checks-decap125

decap: eco
	$(DECAP_MAKE) views final routed-clock-reports

decap125: grade
	$(DECAP125_MAKE) views final routed-clock-reports

decap-budget:
	python3 scripts/decap_budget.py --def $(DECAP_FLOW)/final.def --required-pf $(DECAP_REQUIRED_PF) \
	    --report $(DECAP_FLOW)/reports/decap_budget.rst --pending signoff/pending --key decap-budget:dpd-decap \
	    --floor-pf $(DECAP_FLOOR_PF) $(DECAP_BUDGET_LEF)
	python3 scripts/decap_budget.py --def $(DECAP_FLOW)/final.def --required-pf $(DECAP_REQUIRED_PF) --self-test

decap125-budget:
	python3 scripts/decap_budget.py --def $(DECAP125_FLOW)/final.def --required-pf $(DECAP125_REQUIRED_PF) \
	    --report $(DECAP125_FLOW)/reports/decap_budget.rst --pending signoff/pending --key decap-budget:dpd125-decap \
	    --floor-pf $(DECAP125_FLOOR_PF) $(DECAP_BUDGET_LEF)
	python3 scripts/decap_budget.py --def $(DECAP125_FLOW)/final.def --required-pf $(DECAP125_REQUIRED_PF) --self-test

own-checks-decap:
	$(MAKE) --no-print-directory decap-budget
	cmp $(ECO_FLOW)/final.v $(DECAP_FLOW)/final.v && echo "decap: $(DECAP_FLOW)/final.v equals release 1.1's"
	$(DECAP_MAKE) scan-shift NETLIST=$(DECAP_FLOW)/final.v
	$(DECAP_MAKE) scan-shift-fault NETLIST=$(DECAP_FLOW)/final.v
	$(SOURCE_MAKE) xprop NETLIST=$(DECAP_NETLIST) SIM_DIR=build/sim_decap
	$(SOURCE_MAKE) crossing SIM_DIR=build/sim_decap
	$(SOURCE_MAKE) netlist-latency NETLIST=$(DECAP_NETLIST) SIM_DIR=build/sim_decap
	$(MAKE) --no-print-directory equivalence-netlists REFERENCE=$(ECO_REFERENCE) NETLIST=$(DECAP_FLOW)/final.v \
	    EQ_DIR=$(DECAP_DIR)/eq_final
	$(MAKE) --no-print-directory equivalence-netlists-fault REFERENCE=$(ECO_REFERENCE) NETLIST=$(DECAP_FLOW)/final.v \
	    EQ_FAULT_DIR=$(DECAP_DIR)/eq_fault TAMPER_INSTANCE=eco_cell_read_00c
	$(DECAP_MAKE) views-check SIGNOFF_OUT=build/signoff/dpd-decap
	@head -n 1 $(DECAP_FLOW)/reports/final_func_slow_iir_loop.rpt

own-checks-decap125:
	$(MAKE) --no-print-directory decap125-budget
	cmp $(GRADE_FLOW)/final.v $(DECAP125_FLOW)/final.v && echo "decap: $(DECAP125_FLOW)/final.v equals the grade's"
	$(DECAP125_MAKE) scan-shift NETLIST=$(DECAP125_FLOW)/final.v
	$(DECAP125_MAKE) scan-shift-fault NETLIST=$(DECAP125_FLOW)/final.v
	$(SOURCE_MAKE) xprop NETLIST=$(DECAP125_NETLIST) SIM_DIR=build/sim_decap125
	$(SOURCE_MAKE) crossing SIM_DIR=build/sim_decap125
	$(SOURCE_MAKE) netlist-latency NETLIST=$(DECAP125_NETLIST) SIM_DIR=build/sim_decap125 BENCH_PERIOD_NS=$(GRADE_PERIOD)
	$(GRADE_MAKE) equivalence NETLIST=$(DECAP125_FLOW)/final.v EQ_DIR=$(DECAP125_DIR)/eq_final
	$(GRADE_MAKE) equivalence-fault NETLIST=$(DECAP125_FLOW)/final.v EQ_FAULT_DIR=$(DECAP125_DIR)/eq_fault
	$(DECAP125_MAKE) views-check SIGNOFF_OUT=build/signoff/dpd125-decap
	@head -n 1 $(DECAP125_FLOW)/reports/final_func_slow_iir_loop.rpt

# Release 1.5: the memory self-test
# Both patches are applied in order to a copy of the repository, whose RTL,
# testbench and faults judge the new layout. Every stage from synthesis on
# runs with FLOW_VARIANT=mbist, with release 1.1's pins and supply straps, and
# sign-off holds them to release 1.1's routed layout.
MBIST_SRC = $(MBIST_DIR)/src
MBIST_PATCHES = $(ECO_PATCH) eco/mbist.patch
MBIST_FLOW = $(MBIST_DIR)/flow
MBIST_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=mbist
MBIST_SOURCE_MAKE = $(MAKE) --no-print-directory -C $(MBIST_SRC)
MBIST_NETLIST = $(abspath $(MBIST_FLOW)/final.v)
MBIST_SIM = build/sim_mbist
# Decap placed by release 1.5's layout, the figure of its open item
MBIST_DECAP_FLOOR_PF = 1968.8

.PHONY: mbist-source mbist bist-report mbist-decap-budget mbist-decap-map own-checks-mbist

mbist-source:
	python3 scripts/eco_source.py $(MBIST_PATCHES) --out $(MBIST_SRC) --design $(MBIST_DIR)/design.json \
	    --faults $(MBIST_DIR)/faults

mbist: mbist-source build/flow/1_floorplan.odb
	$(MBIST_MAKE) synth views final clock-reports routed-clock-reports grade-power-sources bist-report

# Where the registers that drive the BIST inputs sit, and which clock branch takes them
bist-report: $(FLOW_DIR)/6_detail_place.odb $(FLOW_DIR)/final.odb
	$(call run-report,bist_6_detail_place,scripts/report_bist.tcl,\
	    REPORT_STAGE=6_detail_place REPORT_FILE=$(FLOW_DIR)/reports/bist_6_detail_place.rpt)
	$(call run-report,bist_final,scripts/report_bist.tcl,REPORT_STAGE=final REPORT_FILE=$(FLOW_DIR)/reports/bist_final.rpt)
	@grep -h -E "^(ok|FAIL) " $(FLOW_DIR)/reports/bist_final.rpt

mbist-decap-budget:
	python3 scripts/decap_budget.py --def $(MBIST_FLOW)/final.def --required-pf $(DECAP_REQUIRED_PF) \
	    --report $(MBIST_FLOW)/reports/decap_budget.rst --pending signoff/pending --key decap-budget:dpd-mbist \
	    --floor-pf $(MBIST_DECAP_FLOOR_PF) $(DECAP_BUDGET_LEF)
	python3 scripts/decap_budget.py --def $(MBIST_FLOW)/final.def --required-pf $(DECAP_REQUIRED_PF) --self-test

# Map of logic, decap cells and fillers over the layout
mbist-decap-map:
	python3 scripts/decap_map.py --def $(MBIST_FLOW)/final.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --lef $(SRAM_DIR)/lef/$(SRAM_CELL).lef --scale 2 --out $(MBIST_FLOW)/decap_map.ppm
	MAGICK_THREAD_LIMIT=$(THREADS) magick $(MBIST_FLOW)/decap_map.ppm -colors 8 PNG8:doc/dpd_mbist_decap_map.png
	@ls -l doc/dpd_mbist_decap_map.png

# Memory pin checks, planted memory faults and starts around the test's end
# The checker holds the testbench and reaches into the SRAM models and pins,
# which sign-off's bench may not, so it runs here and in the faults that only
# it catches.
.PHONY: mbist-memory-check

mbist-memory-check: mbist-source
	DESIGN_JSON=$(MBIST_DIR)/design.json MBIST_CHECK_DIR=$(MBIST_DIR)/memory_check \
	    bash $(MBIST_SRC)/tests/mbist/check_memories.sh

# Proof that mutant 9 of the mutant run is equivalent from reset, and its
# failure on a copy with the delay clamp lowered to 1; it reads the patched
# copy as it stands, so that CI can run it beside a sign-off run that reads it
MUTANT9_PROOF = MUTANT9_SOURCE=$(MBIST_SRC) MUTANT9_DIR=$(MBIST_DIR)/mutant9 MUTANT9_JOBS=2 \
    bash tests/proofs/mutant9/run_proof.sh

.PHONY: mbist-mutant9-proof

mbist-mutant9-proof: mbist-source
	$(MUTANT9_PROOF)

MBIST_SIGNOFF_OUT ?= build/signoff/dpd-mbist

own-checks-mbist:
	$(MAKE) --no-print-directory mbist-memory-check
	$(MUTANT9_PROOF)
	$(MBIST_MAKE) check-floorplan
	$(MBIST_MAKE) check-floorplan-fault
	$(MBIST_MAKE) feed-trial
	python3 scripts/same_slot.py $(ECO_FLOW)/views/dpd.lef $(MBIST_FLOW)/views/dpd.lef
	python3 scripts/same_slot.py $(ECO_FLOW)/views/dpd.lef $(MBIST_FLOW)/views/dpd.lef --self-test
	$(MBIST_MAKE) grade-power-sources
	$(MBIST_MAKE) bist-report
	$(MBIST_MAKE) scan-shift NETLIST=$(MBIST_FLOW)/final.v
	$(MBIST_MAKE) scan-shift-fault NETLIST=$(MBIST_FLOW)/final.v
	$(MBIST_SOURCE_MAKE) xprop NETLIST=$(MBIST_NETLIST) SIM_DIR=$(MBIST_SIM)
	$(MBIST_SOURCE_MAKE) crossing SIM_DIR=$(MBIST_SIM)
	$(MBIST_SOURCE_MAKE) netlist-latency NETLIST=$(MBIST_NETLIST) SIM_DIR=$(MBIST_SIM)
	$(MBIST_MAKE) equivalence NETLIST=$(MBIST_FLOW)/final.v EQ_DIR=$(MBIST_DIR)/eq_final
	$(MBIST_MAKE) equivalence-fault NETLIST=$(MBIST_FLOW)/final.v EQ_FAULT_DIR=$(MBIST_DIR)/eq_fault
	$(MAKE) --no-print-directory mbist-decap-budget
	$(MBIST_MAKE) views-check SIGNOFF_OUT=$(MBIST_SIGNOFF_OUT)
	@head -n 1 $(MBIST_FLOW)/reports/final_func_slow_iir_loop.rpt

# Map of logic, decap cells and fillers over each decap layout
.PHONY: decap-maps

decap-maps:
	@for variant in decap decap125; do \
	    python3 scripts/decap_map.py --def build/$$variant/flow/final.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	        --lef $(SRAM_DIR)/lef/$(SRAM_CELL).lef --scale 2 --out build/$$variant/flow/decap_map.ppm || exit 1; \
	    MAGICK_THREAD_LIMIT=$(THREADS) magick build/$$variant/flow/decap_map.ppm -colors 8 \
	        PNG8:doc/dpd$${variant#decap}_decap_map.png || exit 1; \
	done
	@ls -l doc/dpd_decap_map.png doc/dpd125_decap_map.png

# Density of the block's layers, with the kit's density deck
# The block carries no fill, so the deck reports violations; this target
# reports each layer's density for the chip's fill step and fails only if the
# deck's density table is missing.
DENSITY_DIR ?= build/density
DRC_DECK_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

.PHONY: density-report

density-report: $(FINAL_GDS)
	rm -rf $(DENSITY_DIR)
	mkdir -p $(DENSITY_DIR)
	-$(PYTHON_EXE) $(DRC_DECK_DIR)/run_drc.py --path=$(FINAL_GDS) --topcell=dpd --density_only \
	    --density_thr=$(THREADS) --run_dir=$(abspath $(DENSITY_DIR))/run > $(DENSITY_DIR)/density.log 2>&1
	@grep -E 'Density % =' $(DENSITY_DIR)/density.log | sed 's/.*: //' | tee $(DENSITY_DIR)/density.txt
	@test $$(grep -c . $(DENSITY_DIR)/density.txt) -ge 9 || { echo "density-report: no density table in $(DENSITY_DIR)/density.log"; exit 1; }
	@grep -E 'Violated rules' $(DENSITY_DIR)/density.log | sed 's/.*| //'

# Join a placed copy to a chip-level TopMetal2 grid in each allowed
# orientation, from the abstract alone, and check that the vias fall on the
# feed rows that sign-off's drop analysis used. A flipped copy sits 80.52 um
# higher (modulo 150 um), because the die is 1,194.48 um high.
FEED_PLACES = R0:159.34 MY:159.34 MX:239.86 R180:239.86

.PHONY: feed-trial

feed-trial: $(VIEW_DIR)/dpd.lef
	@mkdir -p $(FLOW_DIR)/logs
	@for place in $(FEED_PLACES); do \
	    VIEW_LEF=$(VIEW_DIR)/dpd.lef TRIAL_ORIENT=$${place%%:*} TRIAL_Y=$${place#*:} TRIAL_FEEDS_PER_ROW=22 \
	        $(PNR) -threads 2 -no_splash -exit scripts/feed_trial.tcl > $(FLOW_DIR)/logs/feed_$${place%%:*}.log 2>&1; \
	    status=$$?; grep '^feed:' $(FLOW_DIR)/logs/feed_$${place%%:*}.log; \
	    test $$status -eq 0 || { echo "feed-trial: $${place%%:*} failed, see $(FLOW_DIR)/logs/feed_$${place%%:*}.log"; exit 1; }; \
	done

# Run records: worst paths and port margins from sign-off's timing, and the
# manifest of the hand-off views; give the run's name and the commit it was
# built from
RUN ?=
COMMIT ?=
SIGNOFF_OUT ?= build/signoff/dpd

.PHONY: timing-record manifest

timing-record:
	@test -n "$(RUN)" -a -n "$(COMMIT)" || { echo "timing-record: give RUN and COMMIT"; exit 1; }
	python3 scripts/timing_record.py $(SIGNOFF_OUT)/timing --self-test
	python3 scripts/timing_record.py $(SIGNOFF_OUT)/timing --run $(RUN) --commit $(COMMIT) --output runs/timing_$(RUN).rst

manifest:
	@test -n "$(RUN)" -a -n "$(COMMIT)" || { echo "manifest: give RUN and COMMIT"; exit 1; }
	python3 scripts/manifest.py $(VIEW_DIR) runs/manifest_$(RUN).rst --run $(RUN) --commit $(COMMIT)

FORCE:

# Continuous integration
# The function checks, the crossing check on the RTL, the flow through legal
# placement with its checks, the equivalence of the placed netlist with the
# RTL, and the early sign-off of the placed design. Each sign-off run has its
# own folder.
SIGNOFF ?= signoff
CI_DIR ?= build/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-cases ci-function ci-crossing ci-equivalence ci-early ci-scan ci-eco ci-g125 ci-bench-periods ci-decap
.PHONY: ci-mbist ci-mbist-start

ci: ci-mbist-start ci-cases ci-function ci-crossing ci-flow ci-equivalence ci-early ci-scan ci-eco ci-g125 ci-bench-periods \
    ci-decap ci-mbist
	@echo "ci: every step passed"

ci-cases:
	python3 model/gen_cases.py --check

ci-function:
	$(SIGNOFF) run signoff/dpd.toml -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function

ci-crossing:
	$(MAKE) --no-print-directory crossing CROSSING_DIR=$(CI_DIR)/crossing

ci-equivalence: $(FLOW_DIR)/6_detail_place.odb
	$(MAKE) --no-print-directory equivalence NETLIST=$(FLOW_DIR)/6_detail_place.v EQ_DIR=$(CI_DIR)/eq

ci-early: $(FLOW_DIR)/6_detail_place.odb
	$(SIGNOFF) run signoff/dpd.toml -j $(THREADS) --early $(PLACED_DEF) --out $(CI_DIR)/early

# Apply the release 1.1 patch, and run the ECO configuration's function checks on the patched copy
ci-eco: eco-source
	$(SIGNOFF) run signoff/dpd_eco.toml -j $(THREADS) --only lock,design,bench --out $(CI_DIR)/eco

# The grade's lock, design and bench checks (the bench at the grade's 8.0 ns), its flow through legal placement with
# its checks, the equivalence of its placed netlist with the patched RTL, and
# its early sign-off.
ci-g125: grade-source build/flow/1_floorplan.odb
	$(SIGNOFF) run signoff/dpd125.toml -j $(THREADS) --only lock,design,bench --out $(CI_DIR)/g125
	$(GRADE_MAKE) ci-flow
	$(GRADE_MAKE) equivalence NETLIST=$(GRADE_FLOW)/6_detail_place.v EQ_DIR=$(CI_DIR)/g125_eq
	$(SIGNOFF) run signoff/dpd125.toml -j $(THREADS) --early $(GRADE_FLOW)/6_detail_place.def --out $(CI_DIR)/g125_early

# Release 1.5's function checks, its flow through legal placement with its
# checks, the proof of its placed netlist against the patched RTL, and its
# early sign-off
# make ci starts the function checks in the background before its first step,
# because they take about 10 minutes, and ci-mbist waits for their verdict at
# the end; run alone, ci-mbist runs them in the foreground.
CI_MBIST = $(CI_DIR)/mbist
CI_MBIST_WAIT_S ?= 3600

ci-mbist-start: mbist-source
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_MBIST).status
	@( $(SIGNOFF) run signoff/dpd_mbist.toml -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(CI_MBIST) \
	    > $(CI_MBIST).log 2>&1; echo $$? > $(CI_MBIST).status ) < /dev/null > /dev/null 2>&1 & \
	echo $$! > $(CI_MBIST).started
	@echo "ci-mbist: function checks started in the background, log in $(CI_MBIST).log"

ci-mbist: mbist-source build/flow/1_floorplan.odb
	@mkdir -p $(CI_DIR)
	@if [ ! -f $(CI_MBIST).started ]; then \
	    echo "ci-mbist: running the function checks in the foreground, log in $(CI_MBIST).log"; \
	    $(SIGNOFF) run signoff/dpd_mbist.toml -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(CI_MBIST) \
	        > $(CI_MBIST).log 2>&1; echo $$? > $(CI_MBIST).status; \
	fi
	$(MUTANT9_PROOF)
	$(MBIST_MAKE) ci-flow
	$(MBIST_MAKE) equivalence NETLIST=$(MBIST_FLOW)/6_detail_place.v EQ_DIR=$(CI_DIR)/mbist_eq
	$(SIGNOFF) run signoff/dpd_mbist.toml -j $(THREADS) --early $(MBIST_FLOW)/6_detail_place.def --out $(CI_DIR)/mbist_early
	@waited=0; \
	while [ ! -f $(CI_MBIST).status ] && [ $$waited -lt $(CI_MBIST_WAIT_S) ] \
	    && kill -0 $$(cat $(CI_MBIST).started 2>/dev/null || echo none) 2>/dev/null; do sleep 10; waited=$$((waited + 10)); done; \
	rm -f $(CI_MBIST).started; \
	grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' $(CI_MBIST).log; \
	test -f $(CI_MBIST).status || { echo "ci-mbist: FAIL, no verdict of the function checks after $$waited s of waiting"; exit 1; }; \
	echo "ci-mbist: function checks exit $$(cat $(CI_MBIST).status)"; \
	[ "$$(cat $(CI_MBIST).status)" = 0 ]

# Release 1.4's configurations: lock and design checks (their layouts need the
# routed databases, which CI does not build)
ci-decap: grade-source
	$(SIGNOFF) run signoff/dpd_decap.toml -j $(THREADS) --only lock,design --out $(CI_DIR)/decap
	$(SIGNOFF) run signoff/dpd125_decap.toml -j $(THREADS) --only lock,design --out $(CI_DIR)/decap125

# Both testbenches on their RTL at every supported clk period, and the input
# guard seen failing on a planted release
# The periods beyond the four supported ones are those where the review found
# a drive in a sample window or a precondition that failed (R25, R26).
CI_BENCH_PERIODS = 7.5 7.8 8.0 8.54 8.56 8.695 9.03 10

ci-bench-periods: eco-source
	$(MAKE) --no-print-directory bench-periods SIM_DIR=$(CI_DIR)/sim BENCH_PERIODS="$(CI_BENCH_PERIODS)"
	$(MAKE) --no-print-directory bench-periods DESIGN_JSON=$(ECO_DIR)/design.json SIM_DIR=$(CI_DIR)/sim_eco \
	    BENCH_PERIODS="$(CI_BENCH_PERIODS)"
	$(MAKE) --no-print-directory bench-guard-check GUARD_CHECK_DIR=$(CI_DIR)/bench_guard
	$(MAKE) --no-print-directory bench-guard-check DESIGN_JSON=$(ECO_DIR)/design.json GUARD_CHECK_DIR=$(CI_DIR)/bench_guard_eco

ci-scan: $(FLOW_DIR)/6_detail_place.odb
	$(MAKE) --no-print-directory check-floorplan-fault
	$(MAKE) --no-print-directory scan-shift NETLIST=$(FLOW_DIR)/6_detail_place.v
	$(MAKE) --no-print-directory scan-shift-fault NETLIST=$(FLOW_DIR)/6_detail_place.v
	$(MAKE) --no-print-directory xprop NETLIST=$(FLOW_DIR)/6_detail_place.v

# The testbench's input guard must fail core_reset when a release is planted inside the sample
# window, at every period of BENCH_PERIODS. DESIGN_JSON=build/eco/design.json checks the patched
# testbench.
GUARD_CHECK_DIR = build/sim/bench_guard

.PHONY: bench-guard-check

bench-guard-check:
	@rm -rf $(GUARD_CHECK_DIR) && mkdir -p $(GUARD_CHECK_DIR)
	@bench=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["files"][0])' $(DESIGN_JSON)); \
	echo "bench-guard-check: planting tests/faults/bench_guard_release.patch in a copy of $$bench"; \
	cp $$bench $(GUARD_CHECK_DIR)/dpd_tb.sv; \
	patch -s -F 0 -d $(GUARD_CHECK_DIR) dpd_tb.sv < tests/faults/bench_guard_release.patch || exit 1
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"]["files"] = [sys.argv[2]]; design["bench"]["plusargs"] = ["+test=core_reset"]; json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    $(DESIGN_JSON) $(GUARD_CHECK_DIR)/dpd_tb.sv $(GUARD_CHECK_DIR)/design.json
	@if $(MAKE) --no-print-directory bench-periods DESIGN_JSON=$(GUARD_CHECK_DIR)/design.json SIM_DIR=$(GUARD_CHECK_DIR); then \
	    echo "bench-guard-check: FAIL, the planted release passed"; exit 1; \
	fi; \
	missing=0; \
	for period in $(BENCH_PERIODS); do \
	    log=$(GUARD_CHECK_DIR)/bench_periods/test=core_reset@$$period.log; \
	    if grep -m 1 'FAIL bench guard: rst_n' $$log; then :; \
	    else echo "bench-guard-check: no guard message in $$log"; missing=$$((missing + 1)); fi; \
	done; \
	[ $$missing -eq 0 ] && echo "bench-guard-check: the guard failed the planted release at every period, as it must"
