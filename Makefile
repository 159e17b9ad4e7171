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
	picture picture-final cts route eco vt-swap gds final signoff-layout signoff cases bench lanes equiv equiv-place early ci \
	own-checks own-checks-negative $(OWN_CHECKS) $(addsuffix -negative,$(OWN_CHECKS))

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

# hold ECO on the routed layout
eco: route
	@$(STAGE) eco $(FLOW_DIR) $(FLOW_DIR)/route.stamp $(SDC_FILES) $(LATER) flow/eco.tcl \
		@$(FLOW_DIR)/6_eco.odb @$(FLOW_DIR)/6_eco.def @$(FLOW_DIR)/6_eco.v -- $(RUN_PNR) flow/eco.tcl
	@cat $(FLOW_DIR)/reports/eco_summary.txt

# Leakage recovery on the signed-off layout: cells are swapped to flavours that leak less
# where timing allows, with no cell moved and no wire changed. Every session from here on
# reads all three flavours.
LATE_FLAVORS := VT_FLAVORS="LVT SLVT RVT"
vt-swap: eco
	@$(STAGE) vt-swap $(FLOW_DIR) $(FLOW_DIR)/eco.stamp $(SDC_FILES) flow/settings.tcl flow/vt_swap.tcl \
		@$(FLOW_DIR)/7_vt.odb @$(FLOW_DIR)/7_vt.def @$(FLOW_DIR)/7_vt.v \
		-- env SDC_FUNC=constraints/fluorite_mpe_func.sdc SDC_SHIFT=constraints/fluorite_mpe_shift.sdc \
		$(RUN_PNR) flow/vt_swap.tcl
	@cat $(FLOW_DIR)/reports/vt_swap_summary.txt

# final database and the merged GDS
gds final: vt-swap
	@$(STAGE) final $(FLOW_DIR) $(FLOW_DIR)/vt-swap.stamp $(SETUP) flow/final.tcl flow/final_gds.py \
		@$(FLOW_DIR)/final.odb @$(FLOW_DIR)/final.def @$(FLOW_DIR)/final.v @$(FLOW_DIR)/final.gds \
		-- sh -c '$(LATE_FLAVORS) $(RUN_PNR) flow/final.tcl && DEF=$(FLOW_DIR)/final.def GDS=$(FLOW_DIR)/final.gds \
		PLATFORM=$(FLOW_HOME)/platforms/asap7 $(RUN_PICTURE) flow/final_gds.py'
	@ls -l $(FLOW_DIR)/final.gds

# picture of the routed layout by unit
picture-final: gds
	@rm -f $(FLOW_DIR)/final.png
	@DEF=$(FLOW_DIR)/final.def PICTURE=$(abspath $(FLOW_DIR))/final.png $(RUN_PICTURE) flow/picture.py \
		> $(FLOW_DIR)/logs/picture_final.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/picture_final.log; exit 1; }
	@test -s $(FLOW_DIR)/final.png && echo "picture in $(FLOW_DIR)/final.png"

# hand-off views of the routed layout, checked against the netlist's ports
.PHONY: views views-run views-negative
VIEWS_DIR := build/views
VIEW_FILES := fluorite_mpe.gds fluorite_mpe.v fluorite_mpe_pins.txt fluorite_mpe.lef fluorite_mpe.sdc \
	fluorite_mpe_ss.lib fluorite_mpe_ss.spef fluorite_mpe_ff.lib fluorite_mpe_ff.spef \
	fluorite_mpe_shift.sdc fluorite_mpe_shift_ss.lib fluorite_mpe_shift_ff.lib
RUN_VIEW = env $(LATE_FLAVORS) VIEWS_DIR=$(VIEWS_DIR) VIEW=$(1) MODE=$(2) TIMING_CORNERS=$(3) $(RUN_PNR) flow/views.tcl

views: gds
	@$(STAGE) views $(VIEWS_DIR) $(addprefix $(FLOW_DIR)/final.,odb def v gds) $(SDC_FILES) \
		flow/settings.tcl flow/corners.tcl flow/views.tcl flow/pin_order.py $(addprefix @$(VIEWS_DIR)/,$(VIEW_FILES)) \
		-- $(MAKE) --no-print-directory views-run
	@python3 flow/check_views.py $(VIEWS_DIR) $(FLOW_DIR)
	@$(MAKE) --no-print-directory views-negative

# The func model of a corner writes its SPEF, which the shift model of that corner reads.
views-run:
	mkdir -p $(VIEWS_DIR)
	rm -rf $(VIEWS_DIR)/fluorite_mpe* $(VIEWS_DIR)/sdc $(VIEWS_DIR)/damaged
	cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/fluorite_mpe.gds
	cp $(FLOW_DIR)/final.v $(VIEWS_DIR)/fluorite_mpe.v
	python3 flow/pin_order.py $(FLOW_DIR)/final.def $(VIEWS_DIR)/fluorite_mpe_pins.txt
	$(call RUN_VIEW,abstract,func,ss)
	$(call RUN_VIEW,constraints,func,ss)
	$(call RUN_VIEW,constraints,shift,ss)
	$(call RUN_VIEW,model,func,ss)
	$(call RUN_VIEW,model,shift,ss)
	$(call RUN_VIEW,model,func,ff)
	$(call RUN_VIEW,model,shift,ff)

# The views check must fail on a copy with the arcs of scan_en taken out of the shift SS
# model and pin scan_out[7] taken out of the LEF.
views-negative:
	@mkdir -p $(VIEWS_DIR)/logs
	@python3 flow/damage_views.py $(VIEWS_DIR) $(VIEWS_DIR)/damaged > $(VIEWS_DIR)/logs/damage.log 2>&1 \
		|| { tail -5 $(VIEWS_DIR)/logs/damage.log; exit 1; }
	@if python3 flow/check_views.py $(VIEWS_DIR)/damaged $(FLOW_DIR) > $(VIEWS_DIR)/logs/check_damaged.log 2>&1; then \
		echo "check_views passed damaged views"; exit 1; fi
	@grep -q "shift SS Liberty: scan_en has no setup and hold arcs" $(VIEWS_DIR)/logs/check_damaged.log \
		&& grep -q "LEF: 1 ports missing, such as scan_out\[7\]" $(VIEWS_DIR)/logs/check_damaged.log \
		|| { echo "check_views failed the damaged views for the wrong reason"; \
		     cat $(VIEWS_DIR)/logs/check_damaged.log; exit 1; }
	@echo "check_views fails the damaged views as it should"

# sign-off of the routed layout, without the testbench
SIGNOFF_LAYOUT := slack,electrical,clocks,placement,routing,antenna
signoff-layout: gds
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_LAYOUT) --out $(SIGNOFF_OUT)/layout

# The whole sign-off on a fresh GDS, then the project's own checks where a target for them
# exists. The verdict's exit status is kept in a file, so that the own checks still run after
# a FAIL and the target fails afterwards.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, and --release makes it a release run.
signoff: gds
	@mkdir -p $(SIGNOFF_OUT)
	@signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full; echo $$? > $(SIGNOFF_OUT)/full.status
	@if $(MAKE) --no-print-directory -pRrq : 2>/dev/null | grep -q '^own-checks:'; then \
		$(MAKE) --no-print-directory own-checks; \
	else \
		echo "signoff: no own-checks target"; \
	fi
	@status=$$(cat $(SIGNOFF_OUT)/full.status); test "$$status" = 0 \
		|| { echo "signoff: the sign-off run ended with status $$status"; exit 1; }

# testbench runs in sign-off, with mutants
SIGNOFF_CONFIG := signoff/fluorite_mpe.toml
SIGNOFF_OUT ?= build/signoff
SIGNOFF_FLAGS ?=

cases:
	python3 tests/cases/gen_cases.py
	git diff --exit-code --stat tests/cases

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

# The bench must pass on the RTL and fail on a copy whose lane 2 clock gate has its test
# enable stuck high, which only its clock-gate check sees.
BENCH_NEGATIVE_DIR ?= build/bench_negative
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
.PHONY: bench-negative bench-negative-rtl bench-negative-stuck
bench-negative:
	@mkdir -p $(BENCH_NEGATIVE_DIR)
	@$(MAKE) --no-print-directory bench-negative-rtl
	@grep -qx "BENCH PASS" $(BENCH_NEGATIVE_DIR)/rtl.log \
		|| { echo "bench-negative: the bench fails on the RTL"; grep "BENCH FAIL\|error" $(BENCH_NEGATIVE_DIR)/rtl.log; exit 1; }
	@sed "s/\.scan_en(scan_en),/.scan_en(INDEX == 2 ? 1'b1 : scan_en),/" rtl/mpe_lane.v > $(BENCH_NEGATIVE_DIR)/mpe_lane.v
	@sed "s|^rtl/mpe_lane.v$$|$(BENCH_NEGATIVE_DIR)/mpe_lane.v|" $(RTL_FILES) > $(BENCH_NEGATIVE_DIR)/rtl.f
	@grep -q "INDEX == 2 ?" $(BENCH_NEGATIVE_DIR)/mpe_lane.v && grep -qx "$(BENCH_NEGATIVE_DIR)/mpe_lane.v" $(BENCH_NEGATIVE_DIR)/rtl.f \
		|| { echo "bench-negative: the stuck test enable was not applied"; exit 1; }
	@$(MAKE) --no-print-directory bench-negative-stuck
	@if grep -qx "BENCH PASS" $(BENCH_NEGATIVE_DIR)/stuck.log; then \
		echo "bench-negative: the bench passed with a clock gate stuck open"; exit 1; fi
	@grep -q "^BENCH FAIL .* edges of gated clocks while their enable was low" $(BENCH_NEGATIVE_DIR)/stuck.log \
		|| { echo "bench-negative: the bench failed for another reason"; grep "BENCH FAIL\|error" $(BENCH_NEGATIVE_DIR)/stuck.log; exit 1; }
	@echo "bench-negative: the bench fails as it should: $$(grep -m1 'edges of gated clocks' $(BENCH_NEGATIVE_DIR)/stuck.log)"

bench-negative-rtl bench-negative-stuck: SIM_TOP = fluorite_mpe_tb
bench-negative-rtl bench-negative-stuck: SIM_FILES = $(BENCH_FILES) +test=latency +period_ns=0.909
bench-negative-rtl: SIM_LOG = $(BENCH_NEGATIVE_DIR)/rtl.log
bench-negative-stuck: SIM_LOG = $(BENCH_NEGATIVE_DIR)/stuck.log
bench-negative-stuck: RTL_FILES = $(BENCH_NEGATIVE_DIR)/rtl.f
bench-negative-rtl bench-negative-stuck:
	-@$(sim-recipe)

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

ci: bench bench-negative lanes check-place equiv equiv-place early picture

# own checks of the final layout, netlist and RTL, a verdict line each in build/own
OWN_DIR := build/own
OWN_CHECKS := scan-shift reset-x interp-slack vt-mix utilization clocks trace-latency leakage guard-band
RUN_OWN_PNR = env $(LATE_FLAVORS) BUILD_DIR=$(FLOW_DIR) SDC=$(SDC) timeout 600 $(PNR) -threads $(THREADS) -exit

# A check passes only with exit 0 and a pass verdict. One that leaves no verdict fails.
define own-check
@mkdir -p $(dir $(OWN_DIR)/$(1))
@rm -f $(OWN_DIR)/$(1).txt
@$(2) > $(OWN_DIR)/$(1).log 2>&1; status=$$?; \
	test -s $(OWN_DIR)/$(1).txt || echo "$(notdir $(1)): FAIL, no verdict (exit $$status), log in $(OWN_DIR)/$(1).log" \
	> $(OWN_DIR)/$(1).txt; \
	cat $(OWN_DIR)/$(1).txt; test $$status = 0 && grep -q "^$(notdir $(1)): pass" $(OWN_DIR)/$(1).txt
endef

# a check must fail on its bad input, and for the reason expected
define own-negative
@if $(MAKE) --no-print-directory $(1) > /dev/null 2>&1; then \
	echo "$(1): the check passed a bad input"; exit 1; fi
@grep -q "$(2)" $(OWN_DIR)/negative/$(1:-negative=).txt \
	|| { echo "$(1): failed for another reason"; cat $(OWN_DIR)/negative/$(1:-negative=).txt; exit 1; }
@echo "$(1) fails as it should: $$(cat $(OWN_DIR)/negative/$(1:-negative=).txt)"
endef

own-checks:
	@failed=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed=1; done; \
		test $$failed = 0 && echo "own checks: all pass" || { echo "own checks: some fail"; exit 1; }

own-checks-negative:
	@failed=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check-expect-fail || failed=1; done; \
		exit $$failed

$(OWN_DIR)/final.spef: $(FLOW_DIR)/final.odb flow/extract.tcl
	@mkdir -p $(OWN_DIR)
	@env DATABASE=$< SPEF=$@.new timeout 300 $(PNR) -threads $(THREADS) -exit flow/extract.tcl \
		> $(OWN_DIR)/extract.log 2>&1 || { tail -5 $(OWN_DIR)/extract.log; exit 1; }
	@mv $@.new $@

SCAN_SHIFT = timeout 900 python3 tests/own/scan_shift.py $(FLOW_DIR)/final.v $(1) $(OWN_DIR)/scan_shift $(OWN_DIR)/$(2).txt
scan-shift:
	$(call own-check,scan-shift,$(call SCAN_SHIFT,$(FLOW_DIR)/scan_chains.txt,scan-shift))

# the fifth and sixth flops of chain 0 swapped
scan-shift-negative:
	@mkdir -p $(OWN_DIR)/negative
	@sed '6{h;d};7G' $(FLOW_DIR)/scan_chains.txt > $(OWN_DIR)/negative/scan_chains.txt
	$(call own-check,negative/scan-shift,$(call SCAN_SHIFT,$(OWN_DIR)/negative/scan_chains.txt,negative/scan-shift))

scan-shift-expect-fail:
	$(call own-negative,scan-shift-negative,flop readings out of place)

RESET_X_FILES := tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v tests/own/reset_x_tb.sv
reset-x reset-x-negative: SIM_TOP = reset_x_tb
reset-x reset-x-negative: SIM_FILES = $(RESET_X_FILES)
reset-x: SIM_LOG = $(OWN_DIR)/reset-x.sim.log
reset-x:
	$(call own-check,reset-x,{ $(sim-recipe) && grep "^reset-x:" $(SIM_LOG) | tail -1 > $(OWN_DIR)/reset-x.txt; })

# checking from the second core edge, before the reset has acted
reset-x-negative: SIM_LOG = $(OWN_DIR)/negative/reset-x.sim.log
reset-x-negative: SIM_PARAMETERS = SETTLE_CORE=2
reset-x-negative:
	@mkdir -p $(OWN_DIR)/negative
	$(call own-check,negative/reset-x,{ $(sim-recipe) && grep "^reset-x:" $(SIM_LOG) | tail -1 > $(OWN_DIR)/negative/reset-x.txt; })

reset-x-expect-fail:
	$(call own-negative,reset-x-negative,samples unknown)

INTERP_SLACK = env DATABASE=$(FLOW_DIR)/final.odb SPEF=$(OWN_DIR)/final.spef TIMING_CORNERS="ss tt ff" REPORTS=$(1) \
	VERDICT=$(1)/interp-slack.txt $(2) $(RUN_OWN_PNR) flow/interp_slack.tcl
interp-slack: $(OWN_DIR)/final.spef
	$(call own-check,interp-slack,$(call INTERP_SLACK,$(OWN_DIR)))

# a loop that must keep a nanosecond of slack
interp-slack-negative: $(OWN_DIR)/final.spef
	$(call own-check,negative/interp-slack,$(call INTERP_SLACK,$(OWN_DIR)/negative,SLACK_MIN=1000))

interp-slack-expect-fail:
	$(call own-negative,interp-slack-negative,below 1000 ps)

vt-mix:
	$(call own-check,vt-mix,python3 flow/vt_mix.py $(FLOW_DIR)/final.v $(OWN_DIR)/vt-mix.txt)

# at most 1% SLVT
vt-mix-negative:
	$(call own-check,negative/vt-mix,python3 flow/vt_mix.py $(FLOW_DIR)/final.v $(OWN_DIR)/negative/vt-mix.txt 1)

# a copy of the netlist with one inverter given the SRAM-flavour suffix, which no timing session reads
.PHONY: vt-mix-flavour-negative
vt-mix-flavour-negative:
	@mkdir -p $(OWN_DIR)/negative
	@sed -E '0,/^ INVx1_ASAP7_75t_(L|SL|R) /s// INVx1_ASAP7_75t_SRAM /' $(FLOW_DIR)/final.v > $(OWN_DIR)/negative/vt_mix.v
	$(call own-check,negative/vt-mix-flavour,python3 flow/vt_mix.py $(OWN_DIR)/negative/vt_mix.v \
		$(OWN_DIR)/negative/vt-mix-flavour.txt)

vt-mix-expect-fail:
	$(call own-negative,vt-mix-negative,limit 1%)
	$(call own-negative,vt-mix-flavour-negative,INVx1_ASAP7_75t_SRAM .* of no known flavour)

UTILIZATION = env DATABASE=$(FLOW_DIR)/final.odb VERDICT=$(1) $(2) $(RUN_OWN_PNR) flow/utilization.tcl
utilization:
	$(call own-check,utilization,$(call UTILIZATION,$(OWN_DIR)/utilization.txt))

# at most 55% placed
utilization-negative:
	$(call own-check,negative/utilization,$(call UTILIZATION,$(OWN_DIR)/negative/utilization.txt,UTILIZATION_MAX=55))

utilization-expect-fail:
	$(call own-negative,utilization-negative,placed utilization above 55.0%)

# the flow's clock report, on the final database with the own extraction
clocks: $(OWN_DIR)/final.spef
	@mkdir -p $(OWN_DIR)/clocks
	@ln -sf $(abspath $(FLOW_DIR)/final.odb) $(OWN_DIR)/clocks/final.odb
	@ln -sf $(abspath $(OWN_DIR)/final.spef) $(OWN_DIR)/clocks/final.spef
	@rm -f $(OWN_DIR)/clocks/reports/final_clocks_*.txt
	$(call own-check,clocks,{ for corner in ss ff; do env $(LATE_FLAVORS) BUILD_DIR=$(OWN_DIR)/clocks STAGE=final TIMING_CORNERS=$$corner \
		SDC=$(SDC) timeout 300 $(PNR) -threads $(THREADS) -exit flow/report_clocks.tcl || exit 1; done; \
		python3 flow/clocks.py $(OWN_DIR)/clocks/reports $(OWN_DIR)/clocks.txt; })

# a skew limit of 10 ps, on the reports of the last run
clocks-negative:
	$(call own-check,negative/clocks,env CLOCK_SKEW_MAX=10 python3 flow/clocks.py $(OWN_DIR)/clocks/reports \
		$(OWN_DIR)/negative/clocks.txt)

clocks-expect-fail:
	$(call own-negative,clocks-negative,over 10)

trace-latency:
	$(call own-check,trace-latency,python3 flow/trace_latency.py $(FLOW_DIR)/final.v $(OWN_DIR)/trace-latency.txt)

# a copy of the netlist with the second stage of trace bit 7 turned into an inverter
trace-latency-negative:
	@mkdir -p $(OWN_DIR)/negative
	@python3 flow/damage_trace.py $(FLOW_DIR)/final.v $(OWN_DIR)/negative/final.v > $(OWN_DIR)/negative/damage_trace.log
	$(call own-check,negative/trace-latency,python3 flow/trace_latency.py $(OWN_DIR)/negative/final.v \
		$(OWN_DIR)/negative/trace-latency.txt)

trace-latency-expect-fail:
	$(call own-negative,trace-latency-negative,trace bit 7)

# The Vt swap's checks compare the final layout with the start, each layout, corner and mode in a
# session of its own. A layout's extraction is kept beside the others under $(OWN_DIR)/spef.
START_ODB ?= $(FLOW_DIR)/6_eco.odb
FINAL_ODB ?= $(FLOW_DIR)/final.odb
SPEF_OF = $(OWN_DIR)/spef/$(basename $(1)).spef
.PHONY: leakage leakage-negative leakage-expect-fail guard-band guard-band-negative guard-band-expect-fail

$(OWN_DIR)/spef/%.spef: %.odb flow/extract.tcl
	@mkdir -p $(dir $@)
	@env DATABASE=$< SPEF=$@.new timeout 300 $(PNR) -threads $(THREADS) -exit flow/extract.tcl \
		> $(@:.spef=.log) 2>&1 || { tail -5 $(@:.spef=.log); exit 1; }
	@mv $@.new $@

# session LAYOUT_CORNER_MODE of a database, in the background
SWAP_SESSION = env $(LATE_FLAVORS) BUILD_DIR=$(FLOW_DIR) DATABASE=$(2) SPEF=$(call SPEF_OF,$(2)) \
	TIMING_CORNERS=$(word 2,$(subst _, ,$(1))) SDC=constraints/fluorite_mpe_$(word 3,$(subst _, ,$(1))).sdc \
	RESULTS=$(3)/$(1).txt timeout 600 $(PNR) -threads $(THREADS) -exit flow/swap_measure.tcl > $(3)/$(1).log 2>&1 &

# the runs given, of the start layout and of a final one, into a fresh folder
SWAP_SESSIONS = rm -rf $(3) && mkdir -p $(3) && { $(foreach run,$(1),$(call SWAP_SESSION,start_$(run),$(START_ODB),$(3)) \
	$(call SWAP_SESSION,final_$(run),$(2),$(3))) wait; }

LEAKAGE_LIMIT_PCT ?= 50
LEAKAGE = { $(call SWAP_SESSIONS,ss_func tt_func ff_func ss_shift,$(FINAL_ODB),$(OWN_DIR)/$(1)) && \
	python3 flow/leakage.py $(OWN_DIR)/$(1) $(OWN_DIR)/$(1).rpt $(OWN_DIR)/$(1).txt $(2); }
leakage: $(call SPEF_OF,$(START_ODB)) $(call SPEF_OF,$(FINAL_ODB))
	$(call own-check,leakage,$(call LEAKAGE,leakage,$(LEAKAGE_LIMIT_PCT)))

# at most 10% of the start's leakage
leakage-negative: $(call SPEF_OF,$(START_ODB)) $(call SPEF_OF,$(FINAL_ODB))
	$(call own-check,negative/leakage,$(call LEAKAGE,negative/leakage,10))

leakage-expect-fail:
	$(call own-negative,leakage-negative,above 10%)

GUARD_BAND = { $(call SWAP_SESSIONS,ss_func ss_shift ff_func ff_shift,$(2),$(OWN_DIR)/$(1)) && \
	python3 flow/guard_band.py $(OWN_DIR)/$(1) $(OWN_DIR)/$(1).rpt $(OWN_DIR)/$(1).txt; }
guard-band: $(call SPEF_OF,$(START_ODB)) $(call SPEF_OF,$(FINAL_ODB))
	$(call own-check,guard-band,$(call GUARD_BAND,guard-band,$(FINAL_ODB)))

# The copy is made afresh on every run, because FINAL_ODB may point at another layout than last time.
DAMAGED_ODB := $(OWN_DIR)/negative/damaged_swap.odb
guard-band-negative: $(call SPEF_OF,$(START_ODB)) $(call SPEF_OF,$(FINAL_ODB))
	@mkdir -p $(OWN_DIR)/negative
	@rm -f $(DAMAGED_ODB) $(OWN_DIR)/negative/guard-band.txt
	@env $(LATE_FLAVORS) BUILD_DIR=$(FLOW_DIR) TIMING_CORNERS=ss DATABASE=$(FINAL_ODB) \
		SPEF=$(call SPEF_OF,$(FINAL_ODB)) SDC=constraints/fluorite_mpe_func.sdc DAMAGED=$(DAMAGED_ODB) \
		timeout 600 $(PNR) -threads $(THREADS) -exit flow/damage_swap.tcl > $(OWN_DIR)/negative/damage_swap.log 2>&1 \
		|| { tail -5 $(OWN_DIR)/negative/damage_swap.log; exit 1; }
	@grep "^damage:" $(OWN_DIR)/negative/damage_swap.log
	@$(MAKE) --no-print-directory $(call SPEF_OF,$(DAMAGED_ODB))
	$(call own-check,negative/guard-band,$(call GUARD_BAND,negative/guard-band,$(DAMAGED_ODB)))

guard-band-expect-fail:
	$(call own-negative,guard-band-negative,under +30 ps at SS)
