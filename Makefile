# Goldeneye-DPD build

include tools/tools.mk

THREADS ?= 4
OPENROAD ?= openroad

# Layout flow
FLOW_DIR ?= build/flow
FLOW_INPUT ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/func.sdc
FLOW_HOOKS ?= tools/hooks
FLOW_COMMON = flow/settings.tcl flow/common.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)
PNR_RUN = env FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_INPUT) FLOW_SDC=$(FLOW_SDC) FLOW_HOOKS=$(FLOW_HOOKS) \
    $(PNR) -threads $(THREADS) -no_splash -exit
PLACED_DEF = $(FLOW_DIR)/6_detail_place.def
PICTURE = doc/dpd_placed.png

.PHONY: floorplan place timing check-floorplan picture ci-flow FORCE
.PHONY: cts route gds views final picture-routed signoff clock-reports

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

$(FLOW_DIR)/1_floorplan.odb: flow/floorplan.tcl $(FLOW_INPUT) $(FLOW_COMMON) FORCE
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
    REPORT_STAGE=$(1) REPORT_CORNER=$(2) REPORT_FILE=$(FLOW_DIR)/reports/clocks_$(1)_$(2).rpt $(3))
sram-report = $(call run-report,sram_hold_$(1)_$(2)_$(3),scripts/report_sram_hold.tcl,\
    REPORT_STAGE=$(1) REPORT_MODE=$(2) REPORT_CORNER=$(3) REPORT_FILE=$(FLOW_DIR)/reports/sram_hold_$(1)_$(2)_$(3).rpt $(4))

# Clock trees, with their reports before hold repair
cts: $(FLOW_DIR)/8_repair_timing.odb clock-reports

$(FLOW_DIR)/7_clock_tree.odb: flow/clock_tree.tcl $(FLOW_DIR)/6_detail_place.odb $(FLOW_SDC) $(FLOW_COMMON) FORCE
	$(call run-stage,7_clock_tree,flow/clock_tree.tcl)

$(FLOW_DIR)/8_repair_timing.odb: flow/repair_timing.tcl $(FLOW_DIR)/7_clock_tree.odb $(FLOW_SDC) $(FLOW_COMMON) FORCE
	$(call run-stage,8_repair_timing,flow/repair_timing.tcl)

# Routing, with eight threads in detailed routing
route: $(FLOW_DIR)/11_fill.odb

$(FLOW_DIR)/9_global_route.odb: flow/global_route.tcl $(FLOW_DIR)/8_repair_timing.odb $(FLOW_SDC) $(FLOW_COMMON) FORCE
	$(call run-stage,9_global_route,flow/global_route.tcl)

$(FLOW_DIR)/10_detail_route.odb: THREADS = 8
$(FLOW_DIR)/10_detail_route.odb: flow/detail_route.tcl $(FLOW_DIR)/9_global_route.odb $(FLOW_SDC) $(FLOW_COMMON) FORCE
	$(call run-stage,10_detail_route,flow/detail_route.tcl)

$(FLOW_DIR)/11_fill.odb: flow/fill.tcl $(FLOW_DIR)/10_detail_route.odb $(FLOW_COMMON) FORCE
	$(call run-stage,11_fill,flow/fill.tcl)

clock-reports: $(FLOW_DIR)/7_clock_tree.odb
	$(call clock-report,7_clock_tree,slow)
	$(call clock-report,7_clock_tree,fast)
	$(call sram-report,7_clock_tree,func,slow)
	$(call sram-report,7_clock_tree,func,fast)
	$(call sram-report,7_clock_tree,shift,slow)
	$(call sram-report,7_clock_tree,shift,fast)
	@grep -h -E "^  (registers|SRAM)" $(FLOW_DIR)/reports/clocks_7_clock_tree_*.rpt
	@grep -h "SRAM input pins timed" $(FLOW_DIR)/reports/sram_hold_7_clock_tree_*.rpt

FORCE:
