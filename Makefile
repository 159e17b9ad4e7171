TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

# design.json holds the one list of RTL files
RTL_FILES := build/rtl.f
$(shell mkdir -p build && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > build/rtl.f.new \
	&& { cmp -s build/rtl.f.new build/rtl.f || mv build/rtl.f.new build/rtl.f; })

FLOW_DIR ?= build/flow
THREADS ?= 4
NETLIST ?= $(SYNTH_DIR)/fluorite_mpe.v
SDC ?= constraints/fluorite_mpe_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

STAGE := flow/stage.sh
RUN_PNR := env BUILD_DIR=$(FLOW_DIR) NETLIST=$(NETLIST) SDC=$(SDC) $(PNR) -threads $(THREADS) -exit
RUN_PICTURE := klayout -zz -r
SETUP := flow/settings.tcl flow/setup.tcl

.PHONY: synth synth-run floorplan place check-place check-floorplan check-floorplan-negative \
	picture cts route eco gds final signoff-layout signoff cases bench lanes equiv equiv-place early ci

# the synthesized netlist is built here only when the flow reads it from the synthesis folder
ifeq ($(filter $(SYNTH_DIR)/%,$(NETLIST)),)
NETLIST_STAGE :=
else
NETLIST_STAGE := synth
endif

synth:
	@$(STAGE) synth $(FLOW_DIR) $(RTL_FILES) rtl tools/synth.tcl $(TOOLS_MK) $(SDC_FILES) @$(NETLIST) \
		-- $(MAKE) --no-print-directory synth-run

synth-run:
	$(synth-recipe)

floorplan: $(NETLIST_STAGE)
	@$(STAGE) floorplan $(FLOW_DIR) $(NETLIST) $(SDC_FILES) $(SETUP) flow/floorplan.tcl flow/power_grid.tcl \
		flow/scan_swap.tcl @$(FLOW_DIR)/2_floorplan.odb @$(FLOW_DIR)/2_floorplan.def \
		-- $(RUN_PNR) flow/floorplan.tcl

place: floorplan
	@$(STAGE) place $(FLOW_DIR) $(FLOW_DIR)/floorplan.stamp $(SDC_FILES) $(SETUP) flow/place.tcl \
		flow/scan_stitch.tcl flow/report_timing.tcl @$(FLOW_DIR)/3_place.odb @$(FLOW_DIR)/3_place.def \
		@$(FLOW_DIR)/scan_chains.txt @$(FLOW_DIR)/3_place.v -- $(RUN_PNR) flow/place.tcl
	@cat $(FLOW_DIR)/reports/place_summary.txt

# checks of the placed design, also run in CI
check-place: place
	@STAGE=3_place $(RUN_PNR) flow/checks.tcl > $(FLOW_DIR)/logs/checks.log 2>&1 \
		|| { grep -E "^FAIL|Error" $(FLOW_DIR)/logs/checks.log; exit 1; }
	@grep "pass" $(FLOW_DIR)/logs/checks.log
	@$(MAKE) --no-print-directory check-floorplan check-floorplan-negative

check-floorplan:
	@$(RUN_PNR) flow/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan.log 2>&1 \
		|| { grep -E "^FAIL|Error" $(FLOW_DIR)/logs/check_floorplan.log; exit 1; }
	@grep -E "^floorplan:|targets met" $(FLOW_DIR)/logs/check_floorplan.log

# The floorplan check must fail on a copy with one SRAM turned and one trace pin moved.
check-floorplan-negative:
	@mkdir -p $(FLOW_DIR)/damaged
	@$(RUN_PNR) flow/damage.tcl > $(FLOW_DIR)/logs/damage.log 2>&1 \
		|| { tail -5 $(FLOW_DIR)/logs/damage.log; exit 1; }
	@if DATABASE=$(FLOW_DIR)/damaged/3_place.odb $(RUN_PNR) flow/check_floorplan.tcl \
		> $(FLOW_DIR)/logs/check_damaged.log 2>&1; then \
		echo "check_floorplan passed a damaged layout"; exit 1; fi
	@grep -q "^FAIL SRAM orientations" $(FLOW_DIR)/logs/check_damaged.log \
		&& grep -q "^FAIL pin trace_out" $(FLOW_DIR)/logs/check_damaged.log \
		|| { echo "check_floorplan failed the damaged layout for the wrong reason"; \
		     grep -E "^FAIL|Error" $(FLOW_DIR)/logs/check_damaged.log; exit 1; }
	@echo "check_floorplan fails the damaged layout as it should"

picture: place
	@rm -f $(FLOW_DIR)/place.png
	@DEF=$(FLOW_DIR)/3_place.def PICTURE=$(abspath $(FLOW_DIR))/place.png $(RUN_PICTURE) flow/picture.py \
		> $(FLOW_DIR)/logs/picture.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/picture.log; exit 1; }
	@test -s $(FLOW_DIR)/place.png && echo "picture in $(FLOW_DIR)/place.png"

# clock trees and hold repair, with the trees measured at each corner
LATER := $(SETUP) flow/corners.tcl flow/report_timing.tcl flow/report_clocks.tcl
REPORT_CLOCKS = for corner in ss ff; do STAGE=$(1) TIMING_CORNERS=$$corner $(RUN_PNR) flow/report_clocks.tcl \
	> $(FLOW_DIR)/logs/clocks_$(1)_$$corner.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/clocks_$(1)_$$corner.log; exit 1; }; done

cts: place
	@$(STAGE) cts $(FLOW_DIR) $(FLOW_DIR)/place.stamp $(SDC_FILES) $(LATER) flow/clock.tcl \
		@$(FLOW_DIR)/4_cts.odb @$(FLOW_DIR)/4_cts.def @$(FLOW_DIR)/4_cts.v -- $(RUN_PNR) flow/clock.tcl
	@$(call REPORT_CLOCKS,4_cts)
	@cat $(FLOW_DIR)/reports/cts_summary.txt $(FLOW_DIR)/reports/4_cts_clocks_ss.txt $(FLOW_DIR)/reports/4_cts_clocks_ff.txt \
		| grep -v "^$$\|^Clock\|^---\|^Latency\|^ *[0-9.-]* *source"

# routing, fill and timing on extracted wires
route: cts
	@$(STAGE) route $(FLOW_DIR) $(FLOW_DIR)/cts.stamp $(SDC_FILES) $(LATER) flow/route.tcl \
		@$(FLOW_DIR)/5_route.odb @$(FLOW_DIR)/5_route.def @$(FLOW_DIR)/5_route.v -- $(RUN_PNR) flow/route.tcl
	@$(call REPORT_CLOCKS,5_route)
	@cat $(FLOW_DIR)/reports/route_summary.txt
	@grep -h "clock_pin_slew\|latency_m" $(FLOW_DIR)/reports/5_route_clocks_ss.txt $(FLOW_DIR)/reports/5_route_clocks_ff.txt

# final database and the merged GDS
gds final: route
	@$(STAGE) final $(FLOW_DIR) $(FLOW_DIR)/route.stamp $(SETUP) flow/final.tcl flow/final_gds.py \
		@$(FLOW_DIR)/final.odb @$(FLOW_DIR)/final.def @$(FLOW_DIR)/final.v @$(FLOW_DIR)/final.gds \
		-- sh -c '$(RUN_PNR) flow/final.tcl && DEF=$(FLOW_DIR)/final.def GDS=$(FLOW_DIR)/final.gds \
		PLATFORM=$(FLOW_HOME)/platforms/asap7 $(RUN_PICTURE) flow/final_gds.py'
	@ls -l $(FLOW_DIR)/final.gds

# sign-off of the routed layout, without the testbench
SIGNOFF_LAYOUT := slack,electrical,clocks,placement,routing,antenna
signoff-layout: gds
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_LAYOUT) --out $(SIGNOFF_OUT)/layout

eco signoff:
	@echo "$@: stage not built yet"
	@exit 1

# testbench runs in sign-off, with mutants
SIGNOFF_CONFIG := signoff/fluorite_mpe.toml
SIGNOFF_OUT ?= build/signoff

cases:
	python3 tests/cases/gen_cases.py
	git diff --exit-code --stat tests/cases

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

# the correlation edge case on a build whose lane count does not divide 64
lanes:
	tests/lanes/run.sh build/lanes

# synthesized and placed netlists against the RTL
equiv: synth
	$(equiv-recipe)

equiv-place: place
	$(MAKE) --no-print-directory equiv-placed-run EQUIV_PLACED_NETLIST=$(FLOW_DIR)/3_place.v

equiv-placed-run:
	$(equiv-placed-recipe)

# constraints and taps on the placed layout
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def --out $(SIGNOFF_OUT)/early

ci: bench lanes check-place equiv equiv-place early picture
