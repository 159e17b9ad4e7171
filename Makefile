TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

# design.json holds the one list of RTL files
RTL_FILES := build/rtl.f
$(shell mkdir -p build && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > build/rtl.f.new \
	&& { cmp -s build/rtl.f.new build/rtl.f || mv build/rtl.f.new build/rtl.f; })

FLOW_DIR ?= build/flow
THREADS ?= 8
NETLIST ?= $(SYNTH_DIR)/fluorite_mpe.v
SDC ?= constraints/fluorite_mpe_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

STAGE := flow/stage.sh
RUN_PNR := env BUILD_DIR=$(FLOW_DIR) NETLIST=$(NETLIST) SDC=$(SDC) $(PNR) -threads $(THREADS) -exit
RUN_PICTURE := klayout -zz -r
SETUP := flow/settings.tcl flow/setup.tcl

# both levels of the grade to GDS
.PHONY: all
all: gds quad-gds

.PHONY: synth synth-run floorplan place check-place check-floorplan check-floorplan-negative \
	picture picture-final cts route eco vt-swap spares held-nets-negative gds final signoff-layout signoff cases bench lanes equiv equiv-place early ci \
	own-checks own-checks-negative $(OWN_CHECKS) $(addsuffix -negative,$(OWN_CHECKS))

# the synthesized netlist is built here only when the flow reads it from the synthesis folder
ifeq ($(filter $(SYNTH_DIR)/%,$(NETLIST)),)
NETLIST_STAGE :=
else
NETLIST_STAGE := synth
endif

synth:
	@$(STAGE) synth $(FLOW_DIR) $(RTL_FILES) $(shell cat $(RTL_FILES)) tools/synth.tcl $(TOOLS_MK) $(SDC_FILES) @$(NETLIST) \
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

# Leakage recovery on the routed layout: cells are swapped to flavours that leak less where
# timing allows, with no cell moved and no wire changed. It comes before the hold ECO, which
# would otherwise take the hold room that the swaps of the registers need. Every session from
# here on reads all three flavours.
LATE_FLAVORS := VT_FLAVORS="LVT SLVT RVT"
vt-swap: route $(FLOW_DIR)/reserve_cost.tsv
	@$(STAGE) vt-swap $(FLOW_DIR) $(FLOW_DIR)/route.stamp $(SDC_FILES) flow/settings.tcl flow/vt_swap.tcl \
		$(FLOW_DIR)/reserve_cost.tsv flow/reserve.py flow/eco/cut.py flow/eco/liberty.py flow/eco/layout.py \
		@$(FLOW_DIR)/6_vt.odb @$(FLOW_DIR)/6_vt.def @$(FLOW_DIR)/6_vt.v \
		-- env SDC_FUNC=constraints/fluorite_mpe_func.sdc SDC_SHIFT=constraints/fluorite_mpe_shift.sdc \
		RESERVE_TABLE=$(FLOW_DIR)/reserve_cost.tsv $(RUN_PNR) flow/vt_swap.tcl
	@cat $(FLOW_DIR)/reports/vt_swap_summary.txt

# hold ECO on the swapped layout
eco: vt-swap
	@$(STAGE) eco $(FLOW_DIR) $(FLOW_DIR)/vt-swap.stamp $(SDC_FILES) $(LATER) flow/eco.tcl \
		@$(FLOW_DIR)/7_eco.odb @$(FLOW_DIR)/7_eco.def @$(FLOW_DIR)/7_eco.v -- env $(LATE_FLAVORS) $(RUN_PNR) flow/eco.tcl
	@cat $(FLOW_DIR)/reports/eco_summary.txt

# Spare-cell groups on the signed-off layout: they take free sites, and only their tie nets are
# routed, on M2 and M3, with every other wire held.
SPARE_SCRIPTS := flow/spares.sh flow/spares.tcl flow/route_held.tcl flow/apply_wires.tcl flow/spare_avoid.py \
	flow/held_nets.py
spares: eco
	@$(STAGE) spares $(FLOW_DIR) $(FLOW_DIR)/eco.stamp $(SETUP) $(SPARE_SCRIPTS) \
		@$(FLOW_DIR)/8_spares.odb @$(FLOW_DIR)/8_spares.def @$(FLOW_DIR)/8_spares.v @$(FLOW_DIR)/spares.txt \
		-- env $(LATE_FLAVORS) BUILD_DIR=$(FLOW_DIR) PNR_RUN="$(PNR) -threads $(THREADS) -exit" sh flow/spares.sh
	@cat $(FLOW_DIR)/reports/spares_summary.txt $(FLOW_DIR)/reports/spares_held.txt

# The spare stage's last step (flow/spares_held.sh) again on the final layout: every net of the
# hold ECO's layout but the spare groups' tie nets keeps its connections and wires.
.PHONY: spare-held spare-held-negative spare-held-expect-fail held-nets-negative
SPARE_HELD = sh flow/spares_held.sh $(FLOW_DIR)/7_eco.def $(1) $(FLOW_DIR)/spare_nets.txt $(OWN_DIR)/$(2).rpt \
	&& echo "$(notdir $(2)): pass, $$(head -1 $(OWN_DIR)/$(2).rpt)" > $(OWN_DIR)/$(2).txt \
	|| { echo "$(notdir $(2)): FAIL, $$(head -1 $(OWN_DIR)/$(2).rpt); $$(tail -n +2 $(OWN_DIR)/$(2).rpt | tr -s ' \n' ' ')" \
	> $(OWN_DIR)/$(2).txt; false; }
spare-held:
	$(call own-check,spare-held,$(call SPARE_HELD,$(FLOW_DIR)/final.def,spare-held))

# a copy of the final layout in which one functional net's M2 wire ends 50 database units
# further along, run through the stage's own step
spare-held-negative:
	@mkdir -p $(OWN_DIR)/negative
	@python3 flow/damage_def_wire.py $(FLOW_DIR)/final.def $(FLOW_DIR)/spare_nets.txt $(OWN_DIR)/negative/spare_held.def \
		> $(OWN_DIR)/negative/spare_held_net.txt
	$(call own-check,negative/spare-held,$(call SPARE_HELD,$(OWN_DIR)/negative/spare_held.def,negative/spare-held))

spare-held-expect-fail:
	$(call own-negative,spare-held-negative,1 changed outside the list.* $$(cat $(OWN_DIR)/negative/spare_held_net.txt))

held-nets-negative: spare-held-expect-fail

# final database and the merged GDS
gds final: spares
	@$(STAGE) final $(FLOW_DIR) $(FLOW_DIR)/spares.stamp $(SETUP) flow/final.tcl flow/final_gds.py \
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

# Hand-off views of the routed layout, each level in a folder named for its sign-off level, every
# view checked against the final layout and netlist of the same run.
.PHONY: views views-run views-check views-negative views-expect-fail
VIEW_LEVEL := fluorite_mpe_1g2
VIEWS_DIR := build/views/$(VIEW_LEVEL)
VIEW_FILES := fluorite_mpe.gds fluorite_mpe.v fluorite_mpe_pins.txt fluorite_mpe.lef fluorite_mpe.sdc \
	fluorite_mpe_ss.lib fluorite_mpe_ss.spef fluorite_mpe_tt.lib fluorite_mpe_tt.spef fluorite_mpe_ff.lib fluorite_mpe_ff.spef \
	fluorite_mpe_shift.sdc fluorite_mpe_shift_ss.lib fluorite_mpe_shift_tt.lib fluorite_mpe_shift_ff.lib fluorite_mpe_spares.txt \
	fluorite_mpe_run.csv
RUN_VIEW = env $(LATE_FLAVORS) VIEWS_DIR=$(VIEWS_DIR) VIEW=$(1) MODE=$(2) TIMING_CORNERS=$(3) $(RUN_PNR) flow/views.tcl
VIEW_RECORD := runs/signoff.csv
VIEW_SCRIPTS := flow/view_table.py flow/pin_order.py

block-views: gds
	@$(STAGE) views $(VIEWS_DIR) $(addprefix $(FLOW_DIR)/final.,odb def v gds) $(SDC_FILES) \
		flow/settings.tcl flow/corners.tcl flow/views.tcl flow/supply_pins.py flow/shift_min_period.py $(VIEW_SCRIPTS) \
		$(addprefix @$(VIEWS_DIR)/,$(VIEW_FILES)) \
		$(FLOW_DIR)/spares.txt flow/spare_list.py flow/spare_reach.py $(VIEW_RECORD) \
		-- $(MAKE) --no-print-directory views-run
	@status=0; $(MAKE) --no-print-directory views-check || status=1; \
		$(MAKE) --no-print-directory views-expect-fail || status=1; exit $$status

# The func model of a corner writes its SPEF, which the shift model of that corner reads.
views-run:
	mkdir -p $(VIEWS_DIR)
	rm -rf $(VIEWS_DIR)/fluorite_mpe* $(VIEWS_DIR)/sdc $(VIEWS_DIR)/damaged
	cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/fluorite_mpe.gds
	cp $(FLOW_DIR)/final.v $(VIEWS_DIR)/fluorite_mpe.v
	python3 flow/pin_order.py $(FLOW_DIR)/final.def $(VIEWS_DIR)/fluorite_mpe_pins.txt
	python3 flow/spare_list.py $(FLOW_DIR)/final.def $(FLOW_DIR)/spares.txt $(VIEWS_DIR)/fluorite_mpe_spares.txt
	$(call RUN_VIEW,abstract,func,ss)
	python3 flow/supply_pins.py $(VIEWS_DIR)/fluorite_mpe.lef
	$(call RUN_VIEW,constraints,func,ss)
	$(call RUN_VIEW,constraints,shift,ss)
	$(call RUN_VIEW,model,func,ss)
	$(call RUN_VIEW,model,shift,ss)
	$(call RUN_VIEW,model,func,tt)
	$(call RUN_VIEW,model,shift,tt)
	$(call RUN_VIEW,model,func,ff)
	$(call RUN_VIEW,model,shift,ff)
	for corner in ss tt ff; do python3 flow/shift_min_period.py $(VIEWS_DIR)/fluorite_mpe_$$corner.lib \
		$(VIEWS_DIR)/fluorite_mpe_shift_$$corner.lib; done
	python3 flow/view_table.py $(VIEW_LEVEL) $(FLOW_DIR)/final.def $(VIEW_RECORD) $(VIEWS_DIR)/fluorite_mpe_run.csv

CHECK_VIEWS = python3 flow/check_views.py $(1) $(FLOW_DIR) signoff/$(VIEW_LEVEL).toml $(2) $(OWN_DIR)/$(3).txt
views-check views-negative views-expect-fail: OWN_DIR = $(VIEWS_DIR)/checks
views-check:
	$(call own-check,views,$(call CHECK_VIEWS,$(VIEWS_DIR),$(VIEW_RECORD),views))

# one damaged copy with a damage in each kind of view, and the sign-off record without the level
views-negative:
	@mkdir -p $(OWN_DIR)/negative
	@python3 flow/damage_views.py $(VIEWS_DIR) $(VIEWS_DIR)/damaged $(VIEW_RECORD) $(VIEW_LEVEL) \
		> $(OWN_DIR)/negative/damage.log 2>&1 || { tail -5 $(OWN_DIR)/negative/damage.log; exit 1; }
	$(call own-check,negative/views,$(call CHECK_VIEWS,$(VIEWS_DIR)/damaged,$(VIEWS_DIR)/damaged/signoff.csv,negative/views))

# Every kind of view must fail for its own reason, so the expected verdict names each damage.
VIEWS_DAMAGE = GDS: not the final GDS by digest; GDS: top cell $(1)_moved, not $(1); GDS: top cell spans .*; \
	netlist: differs from the final netlist; netlist: 1 ports missing, such as ifm$(2)_valid;.*\
	LEF: size [0-9.]* x [0-9.]* um, not the DEF's [0-9.]* x [0-9.]*; LEF: 1 ports missing, such as scan_out\[$(3)\]; \
	LEF: 1 VDD shapes off the DEF's VDD pins.*pin list: 1 ports placed otherwise than in the DEF, such as trace_in\[0\]; \
	SPEF SS: design $(1)_old, not $(1); SPEF SS: 1 connected nets of the netlist missing.*\
	SPEF: no parasitics for the TT corner.*SDC func: clocks .*SDC func: periods .* not the limits' .*\
	SDC func: 1 ports unconstrained, such as adc$(2)_valid;.*\
	func SS Liberty: 1 constrained ports without an arc to or from their clock, such as cmd$(2)_valid; \
	the func FF model is not faster than the func SS model;.*shift SS Liberty: scan_en has no setup and hold arcs.*\
	run table: no commit; run table: the DEF digest is not the final DEF's; \
	run table: the sign-off record has no row for $(4); run table: no sign-off figures
VIEWS_BLOCK_DAMAGE := $(call VIEWS_DAMAGE,fluorite_mpe,,7,$(VIEW_LEVEL))
VIEWS_SPARE_DAMAGE := spare list: 1 spares missing, such as spare_g1_nand0
views-expect-fail:
	$(call own-negative,views-negative,$(VIEWS_BLOCK_DAMAGE))
	@grep -q "$(VIEWS_SPARE_DAMAGE)" $(OWN_DIR)/negative/views.txt || { echo "views-negative: the spare list passed"; exit 1; }

# sign-off of the routed layout, without the testbench
SIGNOFF_LAYOUT := slack,electrical,clocks,placement,routing,antenna
signoff-layout: gds
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_LAYOUT) --out $(SIGNOFF_OUT)/layout

# Sign-off of both levels, each on a fresh GDS and followed by its own checks: the block first,
# whose passing run the tile's takes, then the tile, and last the hand-off views of both, whose
# run tables take the records of this run. Each step's exit status is kept in a file,
# so that the own checks still run after a FAIL and the target fails afterwards. A status file
# that is missing counts as a failure. SIGNOFF_FLAGS=--record renews runs/signoff.csv, and
# --release makes it a release run.
SIGNOFF_LEVELS := full own quad/full quad/own views
signoff: quad-gds
	@mkdir -p $(SIGNOFF_OUT)/quad
	@rm -f $(foreach level,$(SIGNOFF_LEVELS),$(SIGNOFF_OUT)/$(level).status)
	@signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full; echo $$? > $(SIGNOFF_OUT)/full.status
	@$(MAKE) --no-print-directory own-checks; echo $$? > $(SIGNOFF_OUT)/own.status
	@signoff run $(QUAD_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/quad/full; echo $$? > $(SIGNOFF_OUT)/quad/full.status
	@$(MAKE) --no-print-directory quad-own-checks; echo $$? > $(SIGNOFF_OUT)/quad/own.status
	@$(MAKE) --no-print-directory views; echo $$? > $(SIGNOFF_OUT)/views.status
	@failed=0; for level in $(SIGNOFF_LEVELS); do status=$$(cat $(SIGNOFF_OUT)/$$level.status 2>/dev/null || echo missing); \
		test "$$status" = 0 || { echo "signoff: $$level ended with status $$status"; failed=1; }; done; \
		test $$failed = 0 && echo "signoff: both levels, their own checks and their hand-off views pass"

# testbench runs in sign-off, with mutants
SIGNOFF_CONFIG := signoff/fluorite_mpe_1g2.toml
QUAD_SIGNOFF_CONFIG := signoff/fluorite_mpe_quad_1g2.toml
SIGNOFF_OUT ?= build/signoff
SIGNOFF_FLAGS ?=

cases:
	python3 tests/cases/gen_cases.py
	python3 tests/cases/gen_quad_cases.py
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
bench-negative-rtl bench-negative-stuck: SIM_FILES = $(BENCH_FILES) +test=latency +period_ns=0.833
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

ci: cases bench bench-negative lanes spare-held-case check-place equiv equiv-place early picture quad-design quad-bench-short quad-bench-negative quad-early

# the spare stage's last step on small written layouts: a moved net, first or last in NETS, and
# a moved power rail fail it; a rerouted spare tie net passes it
.PHONY: spare-held-case
spare-held-case:
	@sh tests/own/spare_held_case.sh build/own/spare_held_case

# own checks of the final layout, netlist and RTL, a verdict line each in build/own
OWN_DIR := build/own
OWN_CHECKS := scan-shift reset-x interp-slack vt-mix utilization clocks trace-latency leakage guard-band reserve \
	spare-reach spare-structure spare-held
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

# scan shift of the block's 16 chains on its final netlist
.PHONY: scan-shift scan-shift-negative scan-shift-expect-fail scan-shift-simulate
SCAN_SHIFT_DIR := build/scan_shift
SCAN_SHIFT_STEP = python3 tests/own/scan_shift.py $(1) $(FLOW_DIR)/final.v $(2) $(SCAN_SHIFT_WORK) $(OWN_DIR)/$(3).txt
SCAN_SHIFT = { $(call SCAN_SHIFT_STEP,prepare,$(1),$(2)) && { $(sim-recipe); $(call SCAN_SHIFT_STEP,judge,$(1),$(2)) $$?; }; }
scan-shift scan-shift-negative scan-shift-simulate: SIM_TOP = scan_shift_tb
scan-shift scan-shift-negative scan-shift-simulate: RTL_FILES = $(SCAN_SHIFT_WORK)/files.f
scan-shift scan-shift-negative scan-shift-simulate: SIM_FILES = +work=$(SCAN_SHIFT_WORK)
scan-shift scan-shift-negative scan-shift-simulate: SIM_LOG = $(SCAN_SHIFT_WORK)/sim.log
scan-shift scan-shift-negative scan-shift-simulate: SIM_TIMEOUT = 600
scan-shift: SCAN_SHIFT_WORK = $(SCAN_SHIFT_DIR)/block
scan-shift:
	$(call own-check,scan-shift,$(call SCAN_SHIFT,$(FLOW_DIR)/scan_chains.txt,scan-shift))

# the fifth and sixth flops of chain 0 swapped
scan-shift-negative: SCAN_SHIFT_WORK = $(SCAN_SHIFT_DIR)/damaged
scan-shift-negative:
	@mkdir -p $(OWN_DIR)/negative
	@sed '6{h;d};7G' $(FLOW_DIR)/scan_chains.txt > $(OWN_DIR)/negative/scan_chains.txt
	$(call own-check,negative/scan-shift,$(call SCAN_SHIFT,$(OWN_DIR)/negative/scan_chains.txt,negative/scan-shift))

scan-shift-expect-fail:
	$(call own-negative,scan-shift-negative,flop readings out of place)

# simulation step alone, for a run of the whole check in one call
scan-shift-simulate:
	@test -f "$(SCAN_SHIFT_WORK)/files.f"
	@$(sim-recipe)

# scan shift of the tile's 64 chains at once, every copy from the block's final netlist
.PHONY: quad-scan-shift quad-scan-shift-negative quad-scan-shift-expect-fail
QUAD_NETLIST ?= build/quad/final.v
QUAD_SCAN_DIR := build/quad_scan
QUAD_SCAN_STEP = python3 tests/own/quad_scan_shift.py $(1) $(2) $(FLOW_DIR)/final.v $(FLOW_DIR)/scan_chains.txt \
	$(QUAD_SCAN_WORK) $(OWN_DIR)/$(3).txt
QUAD_SCAN_SHIFT = { $(call QUAD_SCAN_STEP,prepare,$(1),$(2)) && { $(sim-recipe); $(call QUAD_SCAN_STEP,judge,$(1),$(2)) $$?; }; }
quad-scan-shift quad-scan-shift-negative: SIM_TOP = quad_scan_shift_tb
quad-scan-shift quad-scan-shift-negative: RTL_FILES = $(QUAD_SCAN_WORK)/files.f
quad-scan-shift quad-scan-shift-negative: SIM_FILES = +work=$(QUAD_SCAN_WORK)
quad-scan-shift quad-scan-shift-negative: SIM_LOG = $(QUAD_SCAN_WORK)/sim.log
quad-scan-shift quad-scan-shift-negative: SIM_TIMEOUT = 900
quad-scan-shift: QUAD_SCAN_WORK = $(QUAD_SCAN_DIR)/tile
quad-scan-shift:
	$(call own-check,quad-scan-shift,$(call QUAD_SCAN_SHIFT,$(QUAD_NETLIST),quad-scan-shift))

# scan_in of u_mpe1 chain 5 and of u_mpe2 chain 9 swapped between the copies in the tile netlist
quad-scan-shift-negative: QUAD_SCAN_WORK = $(QUAD_SCAN_DIR)/damaged
quad-scan-shift-negative:
	@mkdir -p $(OWN_DIR)/negative $(QUAD_SCAN_DIR)
	@rm -f $(OWN_DIR)/negative/quad-scan-shift.txt
	@python3 tests/own/quad_scan_shift_damage.py $(QUAD_NETLIST) $(QUAD_SCAN_DIR)/damaged.v
	$(call own-check,negative/quad-scan-shift,$(call QUAD_SCAN_SHIFT,$(QUAD_SCAN_DIR)/damaged.v,negative/quad-scan-shift))

QUAD_SCAN_DAMAGE := 2 of 64 chains wrong at scan_out: scan_out\[21\] (u_mpe1 chain 5) shows scan_in\[41\] (u_mpe2 chain 9) .*; scan_out\[41\] (u_mpe2 chain 9) shows scan_in\[21\] (u_mpe1 chain 5)
quad-scan-shift-expect-fail:
	$(call own-negative,quad-scan-shift-negative,$(QUAD_SCAN_DAMAGE))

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
START_ODB ?= $(FLOW_DIR)/5_route.odb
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

# release 2.1's target, release 1.4's figure
LEAKAGE_LIMIT_UW ?= 329.5
LEAKAGE = { $(call SWAP_SESSIONS,ss_func tt_func ff_func ss_shift,$(FINAL_ODB),$(OWN_DIR)/$(1)) && \
	python3 flow/leakage.py $(OWN_DIR)/$(1) $(OWN_DIR)/$(1).rpt $(OWN_DIR)/$(1).txt $(2); }
leakage: $(call SPEF_OF,$(START_ODB)) $(call SPEF_OF,$(FINAL_ODB))
	$(call own-check,leakage,$(call LEAKAGE,leakage,$(LEAKAGE_LIMIT_UW)))

# at most 100 uW at SS
leakage-negative: $(call SPEF_OF,$(START_ODB)) $(call SPEF_OF,$(FINAL_ODB))
	$(call own-check,negative/leakage,$(call LEAKAGE,negative/leakage,100))

leakage-expect-fail:
	$(call own-negative,leakage-negative,above 100 uW)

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

# Setup reserve for a metal-only change: every net in scope keeps the guard band once the ECO
# procedure's cut rates a tap of two spare inputs at full reach on it. The cost table of the
# start layout gives that tap for each flavour of every driver in scope.
.PHONY: reserve reserve-negative reserve-expect-fail reserve-table
RESERVE_TIMING = env $(LATE_FLAVORS) BUILD_DIR=$(FLOW_DIR) DATABASE=$(1) SPEF=$(2) RESULTS=$(3) \
	SDC=constraints/fluorite_mpe_func.sdc TIMING_CORNERS=ss timeout 600 $(STA_TOOL) -threads $(THREADS) -exit \
	flow/eco/timing.tcl > $(basename $(3)).log 2>&1
RESERVE_CHECK = { $(call RESERVE_TIMING,$(1),$(2),$(OWN_DIR)/$(4)_outputs.tsv) && \
	python3 flow/reserve.py check $(3) --timing $(OWN_DIR)/$(4)_outputs.tsv --guard $(ECO_SETUP_GUARD) \
	--verdict $(OWN_DIR)/$(4).txt --report $(OWN_DIR)/$(4).rpt $(5); }
RESERVE_COST := $(FLOW_DIR)/reserve_cost.tsv
RESERVE_UNLIFTABLE := $(FLOW_DIR)/reports/reserve_unliftable.txt

reserve-table: $(RESERVE_COST)
$(RESERVE_COST): $(call SPEF_OF,$(START_ODB)) flow/reserve.py flow/eco/cut.py flow/eco/timing.tcl flow/spares.tcl
	@mkdir -p $(OWN_DIR)
	@$(call RESERVE_TIMING,$(START_ODB),$(call SPEF_OF,$(START_ODB)),$(OWN_DIR)/reserve_start_outputs.tsv) \
		|| { tail -5 $(OWN_DIR)/reserve_start_outputs.log; exit 1; }
	@python3 flow/reserve.py table $(basename $(START_ODB)).v --timing $(OWN_DIR)/reserve_start_outputs.tsv \
		--table $@ --scope $(OWN_DIR)/reserve_start_scope.tsv --left-out $(OWN_DIR)/reserve_start_not_tappable.tsv \
		> $(OWN_DIR)/reserve-table.log 2>&1 || { tail -3 $(OWN_DIR)/reserve-table.log; exit 1; }
	@tail -1 $(OWN_DIR)/reserve-table.log

reserve: $(OWN_DIR)/final.spef
	$(call own-check,reserve,$(call RESERVE_CHECK,$(FLOW_DIR)/final.odb,$(OWN_DIR)/final.spef,$(FLOW_DIR)/final.v,reserve,\
		--scope $(OWN_DIR)/reserve_scope.tsv --left-out $(OWN_DIR)/reserve_not_tappable.tsv \
		--unliftable $(RESERVE_UNLIFTABLE)))

# The drivers that would keep least at RVT are swapped to it in a copy of the final layout.
RESERVE_DAMAGED := $(OWN_DIR)/negative/damaged_reserve.odb
reserve-negative: $(OWN_DIR)/final.spef
	@mkdir -p $(OWN_DIR)/negative
	@rm -f $(RESERVE_DAMAGED) $(OWN_DIR)/negative/reserve.txt $(OWN_DIR)/negative/reserve_swaps.txt
	@$(call RESERVE_TIMING,$(FLOW_DIR)/final.odb,$(OWN_DIR)/final.spef,$(OWN_DIR)/negative/reserve_final_outputs.tsv) \
		|| { tail -5 $(OWN_DIR)/negative/reserve_final_outputs.log; exit 1; }
	@python3 flow/reserve.py check $(FLOW_DIR)/final.v --timing $(OWN_DIR)/negative/reserve_final_outputs.tsv \
		--guard $(ECO_SETUP_GUARD) --tightest $(OWN_DIR)/negative/reserve_swaps.txt > $(OWN_DIR)/negative/reserve_swaps.log 2>&1; \
		test -s $(OWN_DIR)/negative/reserve_swaps.txt || { tail -3 $(OWN_DIR)/negative/reserve_swaps.log; exit 1; }
	@env $(LATE_FLAVORS) BUILD_DIR=$(FLOW_DIR) TIMING_CORNERS=ss DATABASE=$(FLOW_DIR)/final.odb \
		SWAPS=$(OWN_DIR)/negative/reserve_swaps.txt DAMAGED=$(RESERVE_DAMAGED) DAMAGED_NETLIST=$(RESERVE_DAMAGED:.odb=.v) \
		timeout 600 $(PNR) -threads $(THREADS) -exit flow/damage_reserve.tcl > $(OWN_DIR)/negative/damage_reserve.log 2>&1 \
		|| { tail -5 $(OWN_DIR)/negative/damage_reserve.log; exit 1; }
	@grep -c "^damage:" $(OWN_DIR)/negative/damage_reserve.log | sed 's/$$/ drivers swapped to RVT/'
	@$(MAKE) --no-print-directory $(call SPEF_OF,$(RESERVE_DAMAGED))
	$(call own-check,negative/reserve,$(call RESERVE_CHECK,$(RESERVE_DAMAGED),$(call SPEF_OF,$(RESERVE_DAMAGED)),\
		$(RESERVE_DAMAGED:.odb=.v),negative/reserve,--unliftable $(RESERVE_UNLIFTABLE)))

reserve-expect-fail:
	$(call own-negative,reserve-negative,under +30 ps at SS)

# Spare-cell groups of the final layout: every placed cell within reach of a group, and every
# group's cells, ties and chains as the spare list gives them.
.PHONY: spare-reach spare-reach-negative spare-reach-expect-fail spare-structure spare-structure-negative spare-structure-expect-fail
SPARE_REACH = python3 flow/spare_reach.py reach $(FLOW_DIR)/final.def $(OWN_DIR)/$(1).txt --report $(OWN_DIR)/$(1).rpt $(2)
spare-reach:
	$(call own-check,spare-reach,$(call SPARE_REACH,spare-reach))

# the group whose loss gives the largest worst distance left out
spare-reach-negative:
	$(call own-check,negative/spare-reach,$(call SPARE_REACH,negative/spare-reach,--leave-out-worst))

spare-reach-expect-fail:
	$(call own-negative,spare-reach-negative,um above 25 um with group [0-9]* left out)

SPARE_STRUCTURE = python3 flow/spare_reach.py structure $(1) $(FLOW_DIR)/final.def $(FLOW_DIR)/spares.txt $(2) $(OWN_DIR)/$(3).txt
spare-structure:
	$(call own-check,spare-structure,$(call SPARE_STRUCTURE,$(FLOW_DIR)/final.v,$(FLOW_DIR)/scan_chains.txt,spare-structure))

# a copy of the netlist with the first D input of group 1 on group 2's tie net, and a copy of
# the chain list with spare_g1_sdfh0 at the head of chain 0
spare-structure-negative:
	@mkdir -p $(OWN_DIR)/negative
	@sed '0,/\.D(spare_g1_lo)/s//.D(spare_g2_lo)/' $(FLOW_DIR)/final.v > $(OWN_DIR)/negative/spare_structure.v
	@sed '1a\  spare_g1_sdfh0' $(FLOW_DIR)/scan_chains.txt > $(OWN_DIR)/negative/spare_chains.txt
	$(call own-check,negative/spare-structure,$(call SPARE_STRUCTURE,$(OWN_DIR)/negative/spare_structure.v,$(OWN_DIR)/negative/spare_chains.txt,negative/spare-structure))

SPARE_STRUCTURE_DAMAGE := 1 pins of other cells on the spares' tie nets, such as spare_g1_sdfh[01]/D on spare_g2_lo;.*1 spare flops on a scan chain, such as spare_g1_sdfh0 on chain 0
spare-structure-expect-fail:
	$(call own-negative,spare-structure-negative,$(SPARE_STRUCTURE_DAMAGE))

# Four-instance tile: four copies of the signed-off block in one row, placed and routed above
# them. Its stages read the block's views and GDS, so the block is built first.
QUAD_DIR ?= build/quad
# the block's views that the tile's stages read: the routed block's, or in CI the placed block's
QUAD_VIEWS_TARGET ?= block-views
QUAD_SDC_FILES := $(wildcard constraints/quad/*.sdc) constraints/fluorite_mpe_periods.sdc
QUAD_SETUP := flow/quad/settings.tcl flow/quad/setup.tcl
QUAD_BLOCK_VIEWS := $(addprefix $(VIEWS_DIR)/,fluorite_mpe.lef fluorite_mpe_ss.lib fluorite_mpe_ff.lib fluorite_mpe_shift_ss.lib \
	fluorite_mpe_shift_ff.lib)
QUAD_SDC := constraints/quad/fluorite_mpe_quad_func.sdc
QUAD_SHIFT_SDC := constraints/quad/fluorite_mpe_quad_shift.sdc
RUN_QUAD_PNR := env BUILD_DIR=$(QUAD_DIR) BLOCK_VIEWS=$(VIEWS_DIR) $(PNR) -threads $(THREADS) -exit
.PHONY: quad-synth quad-synth-run quad-floorplan quad-place quad-route quad-gds quad-picture quad-picture-final

quad-synth: $(QUAD_VIEWS_TARGET)
	@$(STAGE) quad-synth $(QUAD_DIR) rtl/fluorite_mpe_quad.v tools/quad_synth.tcl $(TOOLS_MK) $(QUAD_BLOCK_VIEWS) \
		@$(QUAD_DIR)/synth.v -- $(MAKE) --no-print-directory quad-synth-run

quad-synth-run:
	$(quad-synth-recipe)

quad-floorplan: quad-synth
	@$(STAGE) quad-floorplan $(QUAD_DIR) $(QUAD_DIR)/synth.v $(QUAD_SDC_FILES) $(QUAD_SETUP) $(QUAD_BLOCK_VIEWS) \
		flow/quad/floorplan.tcl flow/quad/power_grid.tcl @$(QUAD_DIR)/2_floorplan.odb \
		-- env NETLIST=$(QUAD_DIR)/synth.v SDC=$(QUAD_SDC) $(RUN_QUAD_PNR) flow/quad/floorplan.tcl

# placement in the func mode, hold in the shift mode, then hold at the fast corner alone in both
quad-place: quad-floorplan
	@$(STAGE) quad-place $(QUAD_DIR) $(QUAD_DIR)/quad-floorplan.stamp $(QUAD_SDC_FILES) $(QUAD_SETUP) $(QUAD_BLOCK_VIEWS) \
		flow/quad/place.tcl flow/quad/place_shift.tcl flow/quad/hold_fast.tcl @$(QUAD_DIR)/3_place.odb @$(QUAD_DIR)/3_place.def \
		-- sh -c 'env SDC=$(QUAD_SDC) $(RUN_QUAD_PNR) flow/quad/place.tcl && \
		env SDC=$(QUAD_SHIFT_SDC) BLOCK_MODE=shift $(RUN_QUAD_PNR) flow/quad/place_shift.tcl && \
		env SDC=$(QUAD_SDC) TIMING_CORNERS=ff $(RUN_QUAD_PNR) flow/quad/hold_fast.tcl && \
		env SDC=$(QUAD_SHIFT_SDC) BLOCK_MODE=shift TIMING_CORNERS=ff $(RUN_QUAD_PNR) flow/quad/hold_fast.tcl'
	@cat $(QUAD_DIR)/reports/place_summary.txt

quad-route: quad-place
	@$(STAGE) quad-route $(QUAD_DIR) $(QUAD_DIR)/quad-place.stamp $(QUAD_SDC_FILES) $(QUAD_SETUP) $(QUAD_BLOCK_VIEWS) \
		flow/quad/route.tcl @$(QUAD_DIR)/5_route.odb @$(QUAD_DIR)/5_route.def \
		-- env SDC=$(QUAD_SDC) $(RUN_QUAD_PNR) flow/quad/route.tcl
	@cat $(QUAD_DIR)/reports/route_summary.txt

# final database and the GDS with the four copies merged
quad-gds: quad-route gds
	@$(STAGE) quad-final $(QUAD_DIR) $(QUAD_DIR)/quad-route.stamp $(QUAD_SETUP) flow/quad/final.tcl flow/quad/final_gds.py \
		$(VIEWS_DIR)/fluorite_mpe.lef $(FLOW_DIR)/final.gds \
		@$(QUAD_DIR)/final.odb @$(QUAD_DIR)/final.def @$(QUAD_DIR)/final.v @$(QUAD_DIR)/final.gds \
		-- sh -c '$(RUN_QUAD_PNR) flow/quad/final.tcl && DEF=$(QUAD_DIR)/final.def GDS=$(QUAD_DIR)/final.gds \
		BLOCK_LEF=$(VIEWS_DIR)/fluorite_mpe.lef BLOCK_GDS=$(FLOW_DIR)/final.gds \
		PLATFORM=$(FLOW_HOME)/platforms/asap7 $(RUN_PICTURE) flow/quad/final_gds.py'
	@ls -l $(QUAD_DIR)/final.gds

QUAD_PICTURE = DEF=$(QUAD_DIR)/$(1).def BLOCK_LEF=$(VIEWS_DIR)/fluorite_mpe.lef PICTURE=$(abspath $(QUAD_DIR))/$(2).png \
	$(RUN_PICTURE) flow/quad/picture.py > $(QUAD_DIR)/logs/$(2)_picture.log 2>&1 || { tail -5 $(QUAD_DIR)/logs/$(2)_picture.log; exit 1; }
quad-picture: quad-place
	@$(call QUAD_PICTURE,3_place,place)
	@echo "picture in $(QUAD_DIR)/place.png"

# the whole row, and the channel between u_mpe1 and u_mpe2 with the margin above it
quad-picture-final: quad-gds
	@$(call QUAD_PICTURE,final,final)
	@WINDOW="440 40 510 119.5" GROW=0 $(call QUAD_PICTURE,final,channel)
	@echo "pictures in $(QUAD_DIR)/final.png and $(QUAD_DIR)/channel.png"

# Hand-off views of the tile, written and checked as the block's are. The tile's models of a mode
# time the copies with the block's models of that mode.
QUAD_VIEW_LEVEL := fluorite_mpe_quad_1g2
QUAD_VIEWS_DIR := build/views/$(QUAD_VIEW_LEVEL)
QUAD_VIEW_FILES := $(addprefix fluorite_mpe_quad,.gds .v _flat.v _pins.txt .lef .sdc _shift.sdc _run.csv \
	$(foreach corner,ss tt ff,_$(corner).spef _$(corner).lib _shift_$(corner).lib))
QUAD_VIEW_INPUTS := $(addprefix $(QUAD_DIR)/final.,odb def v gds) $(FLOW_DIR)/final.v $(VIEWS_DIR)/fluorite_mpe.lef \
	$(foreach corner,ss tt ff,$(VIEWS_DIR)/fluorite_mpe_$(corner).lib $(VIEWS_DIR)/fluorite_mpe_shift_$(corner).lib)
RUN_QUAD_VIEW = env VIEWS_DIR=$(QUAD_VIEWS_DIR) VIEW=$(1) MODE=$(2) BLOCK_MODE=$(2) TIMING_CORNERS=$(3) SDC=$(QUAD_SDC) \
	BLOCK_NETLIST=$(FLOW_DIR)/final.v $(RUN_QUAD_PNR) flow/quad/views.tcl
CHECK_QUAD_VIEWS = python3 flow/check_views.py --tile $(1) $(QUAD_DIR) $(FLOW_DIR) $(2) signoff/$(QUAD_VIEW_LEVEL).toml $(3) \
	$(OWN_DIR)/$(4).txt
.PHONY: block-views quad-views quad-views-run quad-views-check quad-views-negative quad-views-expect-fail

views: block-views quad-views

quad-views: quad-gds
	@$(STAGE) quad-views $(QUAD_VIEWS_DIR) $(QUAD_VIEW_INPUTS) $(QUAD_SDC_FILES) $(QUAD_SETUP) flow/quad/views.tcl \
		$(VIEW_SCRIPTS) $(VIEW_RECORD) $(addprefix @$(QUAD_VIEWS_DIR)/,$(QUAD_VIEW_FILES)) \
		-- $(MAKE) --no-print-directory quad-views-run
	@status=0; $(MAKE) --no-print-directory quad-views-check || status=1; \
		$(MAKE) --no-print-directory quad-views-expect-fail || status=1; exit $$status

# The func model of a corner writes the tile's SPEF, which the shift model of that corner reads.
quad-views-run:
	mkdir -p $(QUAD_VIEWS_DIR)
	rm -rf $(QUAD_VIEWS_DIR)/fluorite_mpe_quad* $(QUAD_VIEWS_DIR)/sdc $(QUAD_VIEWS_DIR)/damaged
	cp $(QUAD_DIR)/final.gds $(QUAD_VIEWS_DIR)/fluorite_mpe_quad.gds
	cat $(QUAD_DIR)/final.v $(FLOW_DIR)/final.v > $(QUAD_VIEWS_DIR)/fluorite_mpe_quad.v
	python3 flow/pin_order.py $(QUAD_DIR)/final.def $(QUAD_VIEWS_DIR)/fluorite_mpe_quad_pins.txt
	$(call RUN_QUAD_VIEW,flat,func,ss)
	$(call RUN_QUAD_VIEW,abstract,func,ss)
	$(call RUN_QUAD_VIEW,constraints,func,ss)
	$(call RUN_QUAD_VIEW,constraints,shift,ss)
	$(call RUN_QUAD_VIEW,model,func,ss)
	$(call RUN_QUAD_VIEW,model,shift,ss)
	$(call RUN_QUAD_VIEW,model,func,tt)
	$(call RUN_QUAD_VIEW,model,shift,tt)
	$(call RUN_QUAD_VIEW,model,func,ff)
	$(call RUN_QUAD_VIEW,model,shift,ff)
	python3 flow/view_table.py $(QUAD_VIEW_LEVEL) $(QUAD_DIR)/final.def $(VIEW_RECORD) $(QUAD_VIEWS_DIR)/fluorite_mpe_quad_run.csv

quad-views-check quad-views-negative quad-views-expect-fail: OWN_DIR = $(QUAD_VIEWS_DIR)/checks
quad-views-check:
	$(call own-check,quad-views,$(call CHECK_QUAD_VIEWS,$(QUAD_VIEWS_DIR),$(VIEWS_DIR),$(VIEW_RECORD),quad-views))

# one damaged copy with a damage in each kind of view, the sign-off record without the level,
# and the block's shift SS model with one setup value and the least period of core_clk 1 ps later
QUAD_DAMAGED := $(QUAD_VIEWS_DIR)/damaged
quad-views-negative:
	@mkdir -p $(OWN_DIR)/negative
	@python3 flow/damage_views.py --tile $(QUAD_VIEWS_DIR) $(QUAD_DAMAGED) $(VIEW_RECORD) $(QUAD_VIEW_LEVEL) $(VIEWS_DIR) \
		> $(OWN_DIR)/negative/damage.log 2>&1 || { tail -5 $(OWN_DIR)/negative/damage.log; exit 1; }
	$(call own-check,negative/quad-views,$(call CHECK_QUAD_VIEWS,$(QUAD_DAMAGED),$(QUAD_DAMAGED)/block,$(QUAD_DAMAGED)/signoff.csv,negative/quad-views))

QUAD_VIEWS_DAMAGE := $(call VIEWS_DAMAGE,fluorite_mpe_quad,0,37,$(QUAD_VIEW_LEVEL))
QUAD_FLAT_DAMAGE := flat netlist has [0-9]* cells against [0-9]* expected: 1 missing, 0 extra, 0 of another cell
QUAD_MODEL_DAMAGE := block SS models differ on 2 shared arcs, such as core_clk/core_clk minimum_period (inf ps), \
	adc_valid/core_clk setup_rising (1.00 ps)
quad-views-expect-fail:
	$(call own-negative,quad-views-negative,$(QUAD_VIEWS_DAMAGE))
	@for message in "$(QUAD_FLAT_DAMAGE)" "$(QUAD_MODEL_DAMAGE)"; do grep -q "$$message" $(OWN_DIR)/negative/quad-views.txt \
		|| { echo "quad-views-negative: no failure $$message"; exit 1; }; done

# The flat timing run reads every copy of the tile from the block's final netlist and extraction,
# and sets each figure beside a session that times the copies by their timing models. The clock
# spread is measured at the copies' clock pins with the models. An empty QUAD_SPEF_DIR reads no
# tile parasitics, for the unbuffered stand-in netlist, and both checks then fail.
QUAD_FINAL_NETLIST ?= build/signoff/quad/full/layout/final.v
QUAD_SPEF_DIR ?= build/signoff/quad/full/parasitics
BLOCK_FINAL_NETLIST ?= build/signoff/full/layout/final.v
BLOCK_SPEF_DIR ?= build/signoff/full/parasitics
QUAD_FLAT_DIR := build/quad_flat
QUAD_FLAT_JOBS ?= 4
QUAD_FLAT_UNANNOTATED_MAX ?= 10
CLOCK_SPREAD_MAX_PS ?= 10
.PHONY: quad-flat quad-flat-negative quad-flat-expect-fail quad-clock-spread quad-clock-spread-negative \
	quad-clock-spread-expect-fail

# one session of the arguments VIEW MODE CORNER, with the constraints of folder $(1), results in
# folder $(2), tile netlist $(3) and script $(4)
QUAD_SESSION = corner=$$(echo $$3 | tr a-z A-Z); run=$(2)/$$1_$$2_$$3; \
	env $(LATE_FLAVORS) BUILD_DIR=$(QUAD_FLAT_DIR) VIEW=$$1 MODE=$$2 TIMING_CORNERS=$$3 \
	TILE_NETLIST=$(3) TILE_SPEF=$(if $(QUAD_SPEF_DIR),$(QUAD_SPEF_DIR)/$$corner.spef) \
	BLOCK_NETLIST=$(BLOCK_FINAL_NETLIST) BLOCK_SPEF=$(BLOCK_SPEF_DIR)/$$corner.spef \
	BLOCK_LEF=$(VIEWS_DIR)/fluorite_mpe.lef BLOCK_LIB=$(VIEWS_DIR)/fluorite_mpe$$(test $$2 = shift && echo _shift)_$$3.lib \
	SDC=$(1)/fluorite_mpe_quad_$$2.sdc RESULTS=$$run.txt STA_HOOK=$(STA_TABLES_HOOK) \
	/usr/bin/time -f "seconds %e kilobytes %M" -o $$run.time \
	timeout 900 $(STA_TOOL) -threads $(THREADS) -exit $(4) > $$run.log 2>&1

QUAD_FLAT = rm -rf $(2) && mkdir -p $(2) && \
	{ for view in flat model; do for mode in func shift; do for corner in ss ff; do echo $$view $$mode $$corner; \
	done; done; done | xargs -P $(QUAD_FLAT_JOBS) -L 1 sh -c '$(call QUAD_SESSION,$(1),$(2),$(QUAD_FINAL_NETLIST),flow/quad/flat_timing.tcl)' session; \
	python3 flow/quad/flat_report.py $(2) $(OWN_DIR)/$(3).rpt $(OWN_DIR)/$(3).txt $(QUAD_FLAT_UNANNOTATED_MAX); }
quad-flat:
	$(call own-check,quad-flat,$(call QUAD_FLAT,constraints/quad,$(QUAD_FLAT_DIR)/run,quad-flat))

# a copy of the tile constraints with the trace_out budget raised from 410 to 800 ps
quad-flat-negative:
	@mkdir -p $(OWN_DIR)/negative $(QUAD_FLAT_DIR)/negative_constraints
	@cp constraints/quad/*.sdc $(QUAD_FLAT_DIR)/negative_constraints/
	@sed -i 's/^\(port_budget core_clk 3 output\) 410 \(\[get_ports trace_out\)/\1 800 \2/' \
		$(QUAD_FLAT_DIR)/negative_constraints/fluorite_mpe_quad_func.sdc
	@grep -q "output 800 \[get_ports trace_out" $(QUAD_FLAT_DIR)/negative_constraints/fluorite_mpe_quad_func.sdc
	$(call own-check,negative/quad-flat,$(call QUAD_FLAT,$(QUAD_FLAT_DIR)/negative_constraints,$(QUAD_FLAT_DIR)/negative,negative/quad-flat))

quad-flat-expect-fail:
	$(call own-negative,quad-flat-negative,func SS trace_out setup -)

QUAD_CLOCK_SPREAD = rm -rf $(2) && mkdir -p $(2) && \
	{ for corner in ss ff; do echo spread func $$corner; done | xargs -L 1 \
	sh -c '$(call QUAD_SESSION,constraints/quad,$(2),$(1),flow/quad/clock_spread.tcl)' session; \
	python3 flow/quad/flat_clock_spread.py $(2) $(OWN_DIR)/$(3).rpt $(OWN_DIR)/$(3).txt $(4); }
quad-clock-spread:
	$(call own-check,quad-clock-spread,$(call QUAD_CLOCK_SPREAD,$(QUAD_FINAL_NETLIST),$(QUAD_FLAT_DIR)/spread,quad-clock-spread,$(CLOCK_SPREAD_MAX_PS)))

# a copy of the tile netlist with the core clock pin of u_mpe2 left unconnected
quad-clock-spread-negative:
	@mkdir -p $(OWN_DIR)/negative $(QUAD_FLAT_DIR)
	@python3 flow/quad/flat_damage_clock.py $(QUAD_FINAL_NETLIST) $(QUAD_FLAT_DIR)/damaged_clock.v u_mpe2 core_clk
	$(call own-check,negative/quad-clock-spread,$(call QUAD_CLOCK_SPREAD,$(QUAD_FLAT_DIR)/damaged_clock.v,$(QUAD_FLAT_DIR)/spread_negative,negative/quad-clock-spread,$(CLOCK_SPREAD_MAX_PS)))

quad-clock-spread-expect-fail:
	$(call own-negative,quad-clock-spread-negative,u_mpe2/core_clk has no propagated arrival)

# The copies' mean register arrival behind their clock pins, which the tile's constraints read
# from a committed file, so that the tile's flow and CI need no routed block. One session a
# corner measures it on the block's final netlist and sign-off's extraction, in sign-off's own
# timer. The flow's timer counts the SRAMs' clock pins into the mean, which sign-off leaves out.
# The check writes the file again into the build folder and fails on any difference from the
# committed one.
QUAD_ARRIVAL_FILE := constraints/quad/fluorite_mpe_quad_arrival.sdc
QUAD_ARRIVAL_DIR := build/quad_arrival
ARRIVAL_PIN_SLEW := 20
SIGNOFF_TIMER := openroad -no_splash -no_init
.PHONY: quad-arrival quad-arrival-check quad-arrival-check-negative quad-arrival-check-expect-fail

# sessions on netlist $(1) into folder $(2), then the file $(3) written from them with the arguments $(4)
ARRIVAL_SESSION = env $(LATE_FLAVORS) BUILD_DIR=$(2) TIMING_CORNERS=$$1 BLOCK_NETLIST=$(1) \
	BLOCK_SPEF=$(BLOCK_SPEF_DIR)/$$(echo $$1 | tr a-z A-Z).spef SDC=constraints/fluorite_mpe_func.sdc \
	PIN_SLEW=$(ARRIVAL_PIN_SLEW) WORK=$(2)/$$1 RESULTS=$(2)/$$1.txt \
	timeout 600 $(SIGNOFF_TIMER) -threads $(THREADS) -exit flow/quad/block_arrival.tcl > $(2)/$$1.log 2>&1
QUAD_ARRIVAL = rm -rf $(2) && mkdir -p $(2) && \
	{ for corner in ss tt ff; do echo $$corner; done | xargs -L 1 sh -c '$(call ARRIVAL_SESSION,$(1),$(2))' session; \
	python3 flow/quad/arrival_file.py $(2) $(3) $(4); }

quad-arrival:
	@$(call QUAD_ARRIVAL,$(BLOCK_FINAL_NETLIST),$(QUAD_ARRIVAL_DIR)/write,$(QUAD_ARRIVAL_FILE))

ARRIVAL_CHECK = $(call QUAD_ARRIVAL,$(1),$(2),$(2)/fluorite_mpe_quad_arrival.sdc,--against $(QUAD_ARRIVAL_FILE) \
	--name quad-arrival-check --verdict $(OWN_DIR)/$(3).txt)
quad-arrival-check:
	$(call own-check,quad-arrival-check,$(call ARRIVAL_CHECK,$(BLOCK_FINAL_NETLIST),$(QUAD_ARRIVAL_DIR)/check,quad-arrival-check))

# a copy of the block's final netlist with the core clock's root buffer BUFx12f resized to BUFx4
quad-arrival-check-negative:
	@mkdir -p $(OWN_DIR)/negative $(QUAD_ARRIVAL_DIR)
	@sed 's/^\( *\)BUFx12f_ASAP7_75t_L clkbuf_0_core_clk /\1BUFx4_ASAP7_75t_L clkbuf_0_core_clk /' \
		$(BLOCK_FINAL_NETLIST) > $(QUAD_ARRIVAL_DIR)/resized.v
	@grep -q "^ *BUFx4_ASAP7_75t_L clkbuf_0_core_clk " $(QUAD_ARRIVAL_DIR)/resized.v
	$(call own-check,negative/quad-arrival-check,$(call ARRIVAL_CHECK,$(QUAD_ARRIVAL_DIR)/resized.v,$(QUAD_ARRIVAL_DIR)/negative,negative/quad-arrival-check))

quad-arrival-check-expect-fail:
	$(call own-negative,quad-arrival-check-negative,differs from the final layout: core_clk SS)

# The tile's own checks: the flat timing run, the port penalties it gives against the block's
# constraints, the clock spread at the copies' pins, the copies' arrival offsets in its
# constraints against the block's final layout, the scan shift of its 64 chains, its static
# drop from the copies' measured currents and its own cells by kind, each on the tile's
# signed-off layout.
QUAD_OWN_CHECKS := quad-flat port-penalty quad-clock-spread quad-arrival-check quad-scan-shift quad-drop quad-own-cells
.PHONY: quad-own-checks quad-own-checks-negative quad-drop quad-drop-negative quad-drop-expect-fail
quad-own-checks:
	@failed=0; for check in $(QUAD_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed=1; done; \
		test $$failed = 0 && echo "tile own checks: all pass" || { echo "tile own checks: some fail"; exit 1; }

quad-own-checks-negative:
	@failed=0; for check in $(QUAD_OWN_CHECKS); do $(MAKE) --no-print-directory $$check-expect-fail || failed=1; done; \
		exit $$failed

# The drop check of sign-off draws a copy's whole current at the middle height of its M7 pins,
# so this check stands in with the currents that the block's own run measured at each feed point.
QUAD_DROP = python3 flow/quad/drop.py $(QUAD_DIR)/final.def $(QUAD_SIGNOFF_CONFIG) $(SIGNOFF_CONFIG) \
	$(SIGNOFF_OUT)/full/ir $(SIGNOFF_OUT)/full/report.json $(SIGNOFF_OUT)/quad/full/power/instances.tsv \
	$(OWN_DIR)/$(1).rpt $(OWN_DIR)/$(1).txt $(2)
quad-drop:
	$(call own-check,quad-drop,$(call QUAD_DROP,quad-drop))

# M8 straps a quarter as wide
quad-drop-negative:
	@mkdir -p $(OWN_DIR)/negative
	$(call own-check,negative/quad-drop,$(call QUAD_DROP,negative/quad-drop,--width_scale 0.25))

quad-drop-expect-fail:
	$(call own-negative,quad-drop-negative,over 0.6%)

# The tile's penalty at every core-clock port of every copy: the block's own setup slack at SS in
# func less the flat run's slack at the matching tile port, plus the penalty that the block's
# constraints already hold. The block's slacks come from a session of the flat run's timer on
# sign-off's netlist and extraction, with sign-off's reference registers, and are set beside
# sign-off's own. It fails where a class takes more than its constraints hold.
BLOCK_PORT_SESSION = env $(LATE_FLAVORS) BUILD_DIR=$(QUAD_FLAT_DIR) TIMING_CORNERS=ss \
	BLOCK_NETLIST=$(BLOCK_FINAL_NETLIST) BLOCK_SPEF=$(BLOCK_SPEF_DIR)/SS.spef STA_HOOK=$(STA_TABLES_HOOK) \
	SDC=constraints/fluorite_mpe_func.sdc SIGNOFF_SDC=$(SIGNOFF_OUT)/full/timing/func/SS/effective.sdc \
	RESULTS=$(QUAD_FLAT_DIR)/block_ports.txt timeout 600 $(STA_TOOL) -threads $(THREADS) -exit \
	flow/quad/block_port_slack.tcl > $(QUAD_FLAT_DIR)/block_ports.log 2>&1
PORT_PENALTY = { $(BLOCK_PORT_SESSION) && python3 flow/quad/port_penalty.py $(SIGNOFF_OUT)/full/timing/func/SS/sta.tsv \
	$(QUAD_FLAT_DIR)/block_ports.txt $(1) constraints/fluorite_mpe_func.sdc $(OWN_DIR)/$(2).rpt $(OWN_DIR)/$(2).txt; }
.PHONY: port-penalty port-penalty-negative port-penalty-expect-fail
port-penalty:
	$(call own-check,port-penalty,$(call PORT_PENALTY,$(QUAD_FLAT_DIR)/run/flat_func_ss.txt,port-penalty))

# a copy of the flat run's results with every trace_out port 100 ps later
port-penalty-negative:
	@mkdir -p $(OWN_DIR)/negative
	@awk -F'\t' -v OFS='\t' '$$1 == "port" && $$2 ~ /^trace_out\[/ && $$3 != "none" { $$3 = sprintf("%.1f", $$3 - 100) } 1' \
		$(QUAD_FLAT_DIR)/run/flat_func_ss.txt > $(OWN_DIR)/negative/flat_func_ss.txt
	@! cmp -s $(QUAD_FLAT_DIR)/run/flat_func_ss.txt $(OWN_DIR)/negative/flat_func_ss.txt
	$(call own-check,negative/port-penalty,$(call PORT_PENALTY,$(OWN_DIR)/negative/flat_func_ss.txt,negative/port-penalty))

port-penalty-expect-fail:
	$(call own-negative,port-penalty-negative,trace_out .* over the constrained 200 ps)

# The tile's own cells by kind and by the port whose path holds them, a report that fails only on a
# cell of no known kind (sign-off judges the cell count).
# QUAD_OWN_CELLS_BESIDE names another tile DEF, such as a release's, to be given beside.
QUAD_OWN_CELLS_DEF ?= $(QUAD_DIR)/final.def
QUAD_OWN_CELLS_BESIDE ?=
QUAD_OWN_CELLS = python3 flow/quad/own_cells.py $(1) $(addprefix --beside ,$(QUAD_OWN_CELLS_BESIDE)) \
	--report $(OWN_DIR)/$(2).rpt --verdict $(OWN_DIR)/$(2).txt
.PHONY: quad-own-cells quad-own-cells-negative quad-own-cells-expect-fail quad-hold-by-port
quad-own-cells:
	$(call own-check,quad-own-cells,$(call QUAD_OWN_CELLS,$(QUAD_OWN_CELLS_DEF),quad-own-cells))

# a copy of the layout with one hold cell under a name that no command of the flow gives
quad-own-cells-negative:
	@mkdir -p $(OWN_DIR)/negative
	@sed '0,/^    - hold\([0-9]*\) /s//    - delay\1 /' $(QUAD_OWN_CELLS_DEF) > $(OWN_DIR)/negative/own_cells.def
	@grep -q "^    - delay[0-9]* " $(OWN_DIR)/negative/own_cells.def
	$(call own-check,negative/quad-own-cells,$(call QUAD_OWN_CELLS,$(OWN_DIR)/negative/own_cells.def,negative/quad-own-cells))

quad-own-cells-expect-fail:
	$(call own-negative,quad-own-cells-negative,instances of no known kind: 1,)

# Hold slack at every tile port in sessions of one corner each: where the flow's first hold
# repair starts, where the repair of scan_en starts, after the placement's repairs and final.
# The report counts the hold cells of each port class by the stage that made them. It is a
# report and judges nothing. The replays start from the tile build's floorplan and placement
# and match that build only while flow/quad/place.tcl and place_shift.tcl are the ones that made
# it; they write into QUAD_HOLD_DIR alone.
QUAD_HOLD_DIR := build/quad_hold
quad-hold-by-port:
	@mkdir -p $(QUAD_HOLD_DIR)
	env SDC=$(QUAD_SDC) REPLAY=place.tcl DATABASE=$(abspath $(QUAD_HOLD_DIR))/before.odb \
		$(RUN_QUAD_PNR) flow/quad/hold_by_port_before.tcl > $(QUAD_HOLD_DIR)/before.log 2>&1
	env SDC=$(QUAD_SHIFT_SDC) BLOCK_MODE=shift REPLAY=place_shift.tcl HOLD_REPAIR=2 \
		DATABASE=$(abspath $(QUAD_HOLD_DIR))/scan_en.odb \
		$(RUN_QUAD_PNR) flow/quad/hold_by_port_before.tcl > $(QUAD_HOLD_DIR)/scan_en.log 2>&1
	for state in before scan_en placed final; do \
		case $$state in \
			placed) database=$(QUAD_DIR)/3_place.odb; spef= ;; \
			final) database=$(QUAD_DIR)/final.odb; spef=$(QUAD_DIR)/5_route.spef ;; \
			*) database=$(QUAD_HOLD_DIR)/$$state.odb; spef= ;; \
		esac; \
		for mode in func shift; do for corner in ss ff; do \
			env BLOCK_MODE=$$mode TIMING_CORNERS=$$corner SDC=constraints/quad/fluorite_mpe_quad_$$mode.sdc \
				DATABASE=$$database $${spef:+SPEF=$$spef} RESULTS=$(QUAD_HOLD_DIR)/$${state}_$${mode}_$$corner.tsv \
				$(RUN_QUAD_PNR) flow/quad/hold_by_port.tcl > $(QUAD_HOLD_DIR)/$${state}_$${mode}_$$corner.log 2>&1 \
				|| { tail -5 $(QUAD_HOLD_DIR)/$${state}_$${mode}_$$corner.log; exit 1; }; \
		done; done; \
	done
	python3 flow/quad/own_cells.py $(QUAD_DIR)/final.def \
		--report $(QUAD_HOLD_DIR)/own_cells.rpt --verdict $(QUAD_HOLD_DIR)/own_cells.txt --cells $(QUAD_HOLD_DIR)/cells.tsv
	python3 flow/quad/hold_by_port.py $(QUAD_HOLD_DIR)/cells.tsv --stage placement=$(QUAD_DIR)/3_1_place.def \
		--stage "shift and fast corner=$(QUAD_DIR)/3_place.def" --slack $(QUAD_HOLD_DIR) \
		--ports $(QUAD_HOLD_DIR)/ports.tsv > $(QUAD_HOLD_DIR)/hold_by_port.rpt
	@cat $(QUAD_HOLD_DIR)/hold_by_port.rpt

# CI checks of the tile: its design file, one short testbench run on the RTL, and the early
# sign-off run on a placement of the tile made from views of the placed block.
EARLY_VIEWS_DIR := build/early_views
EARLY_VIEW_FILES := fluorite_mpe.lef fluorite_mpe_ss.lib fluorite_mpe_tt.lib fluorite_mpe_ff.lib fluorite_mpe_shift_ss.lib \
	fluorite_mpe_shift_tt.lib fluorite_mpe_shift_ff.lib
RUN_EARLY_VIEW = env $(LATE_FLAVORS) VIEW_STAGE=3_place VIEWS_DIR=$(EARLY_VIEWS_DIR) VIEW=$(1) MODE=$(2) TIMING_CORNERS=$(3) \
	$(RUN_PNR) flow/views.tcl
.PHONY: early-views early-views-run quad-design quad-bench-short quad-early
early-views: place
	@$(STAGE) early-views $(EARLY_VIEWS_DIR) $(FLOW_DIR)/place.stamp $(SDC_FILES) flow/settings.tcl flow/corners.tcl flow/views.tcl \
		flow/supply_pins.py flow/shift_min_period.py \
		$(addprefix @$(EARLY_VIEWS_DIR)/,$(EARLY_VIEW_FILES)) -- $(MAKE) --no-print-directory early-views-run

early-views-run:
	mkdir -p $(EARLY_VIEWS_DIR)
	rm -rf $(EARLY_VIEWS_DIR)/fluorite_mpe* $(EARLY_VIEWS_DIR)/sdc
	$(call RUN_EARLY_VIEW,abstract,func,ss)
	python3 flow/supply_pins.py $(EARLY_VIEWS_DIR)/fluorite_mpe.lef
	$(call RUN_EARLY_VIEW,model,func,ss)
	$(call RUN_EARLY_VIEW,model,shift,ss)
	$(call RUN_EARLY_VIEW,model,func,tt)
	$(call RUN_EARLY_VIEW,model,shift,tt)
	$(call RUN_EARLY_VIEW,model,func,ff)
	$(call RUN_EARLY_VIEW,model,shift,ff)
	for corner in ss tt ff; do python3 flow/shift_min_period.py $(EARLY_VIEWS_DIR)/fluorite_mpe_$$corner.lib \
		$(EARLY_VIEWS_DIR)/fluorite_mpe_shift_$$corner.lib; done

quad-design:
	signoff run $(QUAD_SIGNOFF_CONFIG) --only lock,design --out $(SIGNOFF_OUT)/quad/design

QUAD_BENCH_FILES := rtl/fluorite_mpe_quad.v $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fluorite_mpe_quad.json"))["bench"]["files"]))')
quad-bench-short: SIM_TOP = fluorite_mpe_quad_tb
quad-bench-short: SIM_FILES = $(QUAD_BENCH_FILES) +test=resets +period_ns=0.833
quad-bench-short: SIM_LOG = $(QUAD_DIR)/bench_short.log
quad-bench-short:
	@mkdir -p $(QUAD_DIR)
	-@$(sim-recipe)
	@grep -q "^FIGURE trace_latency_cycles 8$$" $(QUAD_DIR)/bench_short.log && tail -1 $(QUAD_DIR)/bench_short.log | grep -qx "BENCH PASS" \
		|| { echo "quad-bench-short: the tile's reset run failed"; grep "BENCH FAIL\|rror" $(QUAD_DIR)/bench_short.log | head; exit 1; }
	@echo "quad-bench-short: test=resets passes, trace latency 8"

# The tile's bench must fail on a copy whose SRAM wrapper lets the chip enable through while
# scan_en is high: its shift while the profile banks clear finds the enables.
QUAD_BENCH_NEGATIVE_DIR ?= build/quad_bench_negative
.PHONY: quad-bench-negative quad-bench-negative-run
quad-bench-negative:
	@mkdir -p $(QUAD_BENCH_NEGATIVE_DIR)
	@sed "s/^\( *wire enable = ce\) & ~scan_en;/\1;/" rtl/mpe_sram.v > $(QUAD_BENCH_NEGATIVE_DIR)/mpe_sram.v
	@sed "s|^rtl/mpe_sram.v$$|$(QUAD_BENCH_NEGATIVE_DIR)/mpe_sram.v|" $(RTL_FILES) > $(QUAD_BENCH_NEGATIVE_DIR)/rtl.f
	@grep -q "^ *wire enable = ce;" $(QUAD_BENCH_NEGATIVE_DIR)/mpe_sram.v \
		&& grep -qx "$(QUAD_BENCH_NEGATIVE_DIR)/mpe_sram.v" $(QUAD_BENCH_NEGATIVE_DIR)/rtl.f \
		|| { echo "quad-bench-negative: the ungated chip enable was not applied"; exit 1; }
	@$(MAKE) --no-print-directory quad-bench-negative-run
	@if grep -qx "BENCH PASS" $(QUAD_BENCH_NEGATIVE_DIR)/ungated.log; then \
		echo "quad-bench-negative: the bench passed with the SRAMs enabled while shifting"; exit 1; fi
	@grep -q "^BENCH FAIL .* shift while the banks clear: .* SRAM edges with the chip enable not low" $(QUAD_BENCH_NEGATIVE_DIR)/ungated.log \
		|| { echo "quad-bench-negative: the bench failed for another reason"; grep "BENCH FAIL\|rror" $(QUAD_BENCH_NEGATIVE_DIR)/ungated.log | head; exit 1; }
	@echo "quad-bench-negative: the bench fails as it should: $$(grep -m1 'SRAM edges with the chip enable' $(QUAD_BENCH_NEGATIVE_DIR)/ungated.log)"

quad-bench-negative-run: SIM_TOP = fluorite_mpe_quad_tb
quad-bench-negative-run: SIM_FILES = $(QUAD_BENCH_FILES) +test=resets +period_ns=0.833
quad-bench-negative-run: SIM_LOG = $(QUAD_BENCH_NEGATIVE_DIR)/ungated.log
quad-bench-negative-run: RTL_FILES = $(QUAD_BENCH_NEGATIVE_DIR)/rtl.f
quad-bench-negative-run:
	-@$(sim-recipe)

# the tile placed on the placed block's views, then its constraints and taps
quad-early: early-views
	$(MAKE) --no-print-directory quad-place QUAD_DIR=build/quad_early QUAD_VIEWS_TARGET=early-views VIEWS_DIR=$(EARLY_VIEWS_DIR)
	signoff run $(QUAD_SIGNOFF_CONFIG) --early build/quad_early/3_place.def -D views=$(EARLY_VIEWS_DIR) --out $(SIGNOFF_OUT)/quad/early

# Metal-only ECO, front half. A change is a patch of the RTL in eco/NAME, synthesized as the block
# is, cut against the final layout's netlist and fitted to the spare cells within reach. The plan
# in ECO_WORK is what the back half reads.
ECO_CHANGE ?= trial
ECO_ROOT ?= build/eco_trial
ECO_WORK ?= $(ECO_ROOT)
ECO_SPARES ?= $(FLOW_DIR)/spares.txt
ECO_NETLIST ?=
ECO_FLAGS ?=
ECO_BENCH_FILES := tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v
# setup guard band at SS, ps, on the core period of constraints/fluorite_mpe_periods.sdc
ECO_SETUP_GUARD := 30
ECO_BENCH_TOP = $(basename $(notdir $(wildcard eco/$(ECO_CHANGE)/*_tb.sv)))
ECO_SYNTH_COMMAND = $(SYNTH) tools/eco_synth.tcl -patch $(ECO_WORK)/$(1).v -top $(2) -out $(ECO_WORK)/$(1)
# The timing is read from the final layout unless ECO_TIMING_ODB names another with the same logic.
ECO_TIMING_ODB ?= $(FLOW_DIR)/final.odb
ECO_SPEF = $(ECO_ROOT)/$(notdir $(basename $(ECO_TIMING_ODB))).spef
RUN_ECO_STA = env $(LATE_FLAVORS) BUILD_DIR=$(FLOW_DIR) DATABASE=$(ECO_TIMING_ODB) SPEF=$(ECO_SPEF) \
	SDC=$(SDC) TIMING_CORNERS=ss timeout 600 $(STA_TOOL) -threads $(THREADS) -exit
.PHONY: eco-rtl eco-synth eco-synth-run eco-bench eco-bench-models eco-plan eco-plan-negative eco-plan-stop eco-preview

eco-rtl:
	@rm -rf $(ECO_WORK)/rtl && mkdir -p $(ECO_WORK)/rtl $(ECO_WORK)/logs
	@cp rtl/*.v $(ECO_WORK)/rtl/
	@patch -s -p1 -d $(ECO_WORK) < eco/$(ECO_CHANGE)/rtl.patch
	@sed 's|^rtl/|$(ECO_WORK)/rtl/|' build/rtl.f > $(ECO_WORK)/rtl.f

eco-synth: eco-rtl
	@$(STAGE) eco-synth $(ECO_WORK) eco/$(ECO_CHANGE)/rtl.patch $(wildcard rtl/*.v) tools/synth.tcl $(TOOLS_MK) \
		$(SDC_FILES) @$(ECO_WORK)/synth/fluorite_mpe.v -- \
		$(MAKE) --no-print-directory eco-synth-run SYNTH_DIR=$(ECO_WORK)/synth RTL_FILES=$(ECO_WORK)/rtl.f

eco-synth-run:
	$(synth-recipe)

# The bench runs on the changed RTL, or on the gate netlist ECO_NETLIST with the kit's cell models.
eco-bench: SIM_TOP = $(ECO_BENCH_TOP)
eco-bench: SIM_FILES = $(if $(ECO_NETLIST),,$(ECO_BENCH_FILES)) eco/$(ECO_CHANGE)/$(ECO_BENCH_TOP).sv
eco-bench: SIM_LOG = $(ECO_WORK)/logs/bench$(if $(ECO_NETLIST),_netlist).log
eco-bench: RTL_FILES = $(if $(ECO_NETLIST),$(ECO_WORK)/bench_netlist/files.f,$(ECO_WORK)/rtl.f)
eco-bench: $(if $(ECO_NETLIST),eco-bench-models,eco-rtl)
	@test -n "$(ECO_BENCH_TOP)" || { echo "eco-bench: no bench in eco/$(ECO_CHANGE)"; exit 1; }
	-@$(sim-recipe)
	@grep -q "^$(subst _,-,$(subst _tb,,$(ECO_BENCH_TOP))): pass" $(SIM_LOG) \
		|| { echo "eco-bench: FAIL on $(or $(ECO_NETLIST),the changed RTL)"; grep "FAIL\|rror" $(SIM_LOG) | head; exit 1; }
	@echo "eco-bench: $$(grep -m1 ': pass' $(SIM_LOG)) on $(or $(ECO_NETLIST),the changed RTL)"

eco-bench-models:
	@mkdir -p $(ECO_WORK)/logs
	@python3 flow/eco/bench_models.py $(ECO_NETLIST) $(ECO_WORK)/bench_netlist

$(ECO_SPEF): $(ECO_TIMING_ODB) flow/extract.tcl
	@mkdir -p $(ECO_ROOT)/logs
	@env DATABASE=$< SPEF=$@.new timeout 300 $(PNR) -threads $(THREADS) -exit flow/extract.tcl \
		> $(ECO_ROOT)/logs/extract.log 2>&1 || { tail -5 $(ECO_ROOT)/logs/extract.log; exit 1; }
	@mv $@.new $@

# setup timing of every cell output, from which the cut rates each tap's own paths
ECO_OUTPUTS = $(basename $(ECO_SPEF))_outputs.tsv
$(ECO_OUTPUTS): $(ECO_SPEF) flow/eco/timing.tcl
	@mkdir -p $(ECO_ROOT)/logs
	@env RESULTS=$@ $(RUN_ECO_STA) flow/eco/timing.tcl > $(ECO_ROOT)/logs/outputs.log 2>&1 \
		|| { tail -5 $(ECO_ROOT)/logs/outputs.log; exit 1; }

# nets that the final layout keeps no room on, as the reserve check lists them
ECO_NOT_TAPPABLE ?= build/own/reserve_not_tappable.tsv

# Cut, the differences and the patch synthesized alone, the layout's timing at the pins concerned,
# and the plan, which is written only for a change that is metal-only. ECO_FLAGS=--unplaced-spares
# lets a trial run on a spare list whose cells the layout does not hold yet,
# ECO_FLAGS=--own-function-only lets no spare stand in for another function, and
# ECO_FLAGS="--keep PLAN" estimates the spares of an earlier plan again instead of choosing them.
CUT = python3 flow/eco/cut.py $(FLOW_DIR)/final.v $(ECO_WORK)/synth/fluorite_mpe.v eco/$(ECO_CHANGE)/change.json \
	$(ECO_WORK) --spares $(ECO_SPARES) --def $(FLOW_DIR)/final.def --timing $(ECO_OUTPUTS) --guard $(ECO_SETUP_GUARD) --stage $(1) \
	--not-tappable $(ECO_NOT_TAPPABLE) \
	> $(ECO_WORK)/logs/cut_$(1).log 2>&1 || { tail -3 $(ECO_WORK)/logs/cut_$(1).log; exit 1; }
ECO_SYNTH_STEP = $(call ECO_SYNTH_COMMAND,$(1),$(2)) > $(ECO_WORK)/logs/$(1)_synth.log 2>&1 \
	|| { tail -5 $(ECO_WORK)/logs/$(1)_synth.log; exit 1; }
ECO_PLAN = rm -rf $(ECO_WORK)/differences $(ECO_WORK)/patch $(ECO_WORK)/prove $(ECO_WORK)/plan.json $(ECO_WORK)/plan.rpt; \
	$(call CUT,differences); \
	if [ -f $(ECO_WORK)/differences.v ]; then $(call ECO_SYNTH_STEP,differences,eco_difference); fi; \
	$(call CUT,patch); \
	$(call ECO_SYNTH_STEP,patch,eco_patch); \
	env PINS=$(ECO_WORK)/pins.txt RESULTS=$(ECO_WORK)/timing.tsv $(RUN_ECO_STA) flow/eco/timing.tcl \
		> $(ECO_WORK)/logs/timing.log 2>&1 || { tail -5 $(ECO_WORK)/logs/timing.log; exit 1; }; \
	{ python3 flow/eco/plan.py --work $(ECO_WORK) --base $(FLOW_DIR)/final.v --def $(FLOW_DIR)/final.def \
		--spares $(ECO_SPARES) --chains $(FLOW_DIR)/scan_chains.txt --timing-database $(ECO_TIMING_ODB) \
		--outputs $(ECO_OUTPUTS) --guard $(ECO_SETUP_GUARD) \
		--verdict $(OWN_DIR)/$(1).txt $(ECO_FLAGS) && { $(call ECO_PROVE,$(1)); }; }
# The plan is kept only when its patched endpoints are proved equal to the changed synthesis, and an
# undecided proof counts as a failure.
ECO_PROVE = python3 flow/eco/prove.py $(ECO_WORK)/plan.json $(FLOW_DIR)/final.v $(ECO_WORK)/synth/fluorite_mpe.v \
	$(ECO_WORK)/prove --spares $(ECO_SPARES) --cut $(ECO_WORK)/cut.json > $(ECO_WORK)/logs/prove.log 2>&1 \
	&& echo "$$(cat $(OWN_DIR)/$(1).txt), $$(sed -n 's/^prove: pass, //p' $(ECO_WORK)/logs/prove.log)" \
		> $(OWN_DIR)/$(1).txt.new && mv $(OWN_DIR)/$(1).txt.new $(OWN_DIR)/$(1).txt \
	|| { rm -f $(ECO_WORK)/plan.json $(ECO_WORK)/plan.rpt; \
		echo "$(notdir $(1)): FAIL, the plan does not prove, $$(grep -m1 '^prove: FAIL' $(ECO_WORK)/logs/prove.log || tail -1 $(ECO_WORK)/logs/prove.log)" > $(OWN_DIR)/$(1).txt; false; }

eco-plan: OWN_DIR = $(ECO_WORK)
eco-plan: eco-synth $(if $(ECO_BENCH_TOP),eco-bench) $(ECO_OUTPUTS)
	$(call own-check,eco-plan,$(call ECO_PLAN,eco-plan))

# A change that is not metal-only must end in the plan's stop, before the layout is touched: an
# 8-bit saturating count of error responses at 0x16 (eco/error_count). The verdict is removed
# first, because a failed prerequisite would leave the last one in place.
eco-plan-negative: ECO_CHANGE = error_count
eco-plan-negative: ECO_WORK = $(ECO_ROOT)/negative
eco-plan-negative eco-plan-stop: OWN_DIR = $(ECO_ROOT)
eco-plan-negative: eco-synth $(ECO_OUTPUTS)
	$(call own-check,negative/eco-plan,$(call ECO_PLAN,negative/eco-plan))

eco-plan-stop:
	@rm -f $(OWN_DIR)/negative/eco-plan.txt
	$(call own-negative,eco-plan-negative,not metal-only: error_count)

# the plan applied to a copy of the final netlist, for the bench before the layout is touched
eco-preview:
	@test -f $(ECO_WORK)/plan.json || { echo "eco-preview: no plan in $(ECO_WORK)"; exit 1; }
	@python3 flow/eco/preview.py $(ECO_WORK)/plan.json $(FLOW_DIR)/final.v $(ECO_WORK)/preview.v
	@$(MAKE) --no-print-directory eco-bench ECO_NETLIST=$(ECO_WORK)/preview.v

# Metal-only ECO trial, layout half: the plan's spares wired into a copy of the final layout and
# the changed nets alone routed with every other wire held, then the change's bench and the scan
# shift on the patched netlist, timing at the patched pins, and the trial's own sign-off. It runs
# after make signoff, in a build folder and a sign-off folder of its own, and every step runs
# before the target fails on a miss. Another change is carried out beside the trial with its own
# ECO_ROOT and ECO_SIGNOFF_OUT, and ECO_WORK left at ECO_ROOT, since its sign-off reads the
# changed synthesis there.
ECO_LAYOUT := $(ECO_ROOT)/flow
ECO_SIGNOFF_OUT ?= build/signoff_eco
# power and drop run as well, because the grade's limits hold power_mw as a goal and a goal
# that has no figure fails
ECO_SIGNOFF_CHECKS := lock,design,bench,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals
ECO_LINK_SESSION = env $(LATE_FLAVORS) BUILD_DIR=$(ECO_LAYOUT) DATABASE=$(ECO_LAYOUT)/final.odb SPEF=$(ECO_LAYOUT)/final.spef \
	PINS=$(ECO_LAYOUT)/eco_pins.txt MODE=$(1) TIMING_CORNERS=$(2) SDC=constraints/fluorite_mpe_$(1).sdc \
	RESULTS=$(ECO_LAYOUT)/links_$(1)_$(2).tsv NETS=$(ECO_LAYOUT)/eco_nets.txt NET_RESULTS=$(ECO_LAYOUT)/nets_$(1)_$(2).tsv \
	timeout 600 $(PNR) -threads 1 -exit flow/eco/links.tcl \
	> $(ECO_LAYOUT)/logs/links_$(1)_$(2).log 2>&1
.PHONY: eco-trial eco-layout eco-layout-checks eco-scan-shift eco-timing eco-layers eco-record

eco-trial: eco-hold-goals eco-plan
	@$(MAKE) --no-print-directory eco-layout
	@$(MAKE) --no-print-directory eco-hold
	@$(MAKE) --no-print-directory eco-layout-checks
	@$(MAKE) --no-print-directory eco-setup-check eco-layers eco-signoff-timing
	@$(MAKE) --no-print-directory eco-record eco-record-expect-fail eco-hold-goals-expect-fail ECO_RECORD_TIMED=$(ECO_TIMED)

# The hold goals are the base layout's own signed-off hold in each mode at SS and FF, read from
# its sign-off report, which must be a PASS on the final DEF as it is now. They follow the final
# layout, and the trial's sign-off takes them as goals from the same table.
ECO_BASE_REPORT ?= $(SIGNOFF_OUT)/full/report.json
ECO_HOLD_GOALS := $(ECO_ROOT)/hold_goals
ECO_HOLD_GOAL = $$(awk -F'\t' '$$1 == "$(1)" && $$2 == "$(2)" { print $$3 }' $(ECO_HOLD_GOALS).tsv)
.PHONY: eco-hold-goals eco-hold-goals-negative eco-hold-goals-expect-fail

eco-hold-goals: OWN_DIR = $(ECO_ROOT)
eco-hold-goals:
	$(call own-check,eco-hold-goals,env ECO_SETUP_GUARD_PS=$(ECO_SETUP_GUARD) python3 flow/eco/hold_goals.py $(ECO_BASE_REPORT) $(FLOW_DIR)/final.def \
		$(ECO_HOLD_GOALS) $(ECO_ROOT)/eco-hold-goals.txt)

# a copy of the base's report whose verdict is a FAIL
eco-hold-goals-negative: OWN_DIR = $(ECO_ROOT)
eco-hold-goals-negative:
	@mkdir -p $(ECO_ROOT)/negative/hold_goals
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["verdict"] = "FAIL"; \
		json.dump(report, open(sys.argv[2], "w"))' $(ECO_BASE_REPORT) $(ECO_ROOT)/negative/hold_goals/report.json
	$(call own-check,negative/eco-hold-goals,env ECO_SETUP_GUARD_PS=$(ECO_SETUP_GUARD) python3 flow/eco/hold_goals.py $(ECO_ROOT)/negative/hold_goals/report.json \
		$(FLOW_DIR)/final.def $(ECO_ROOT)/negative/hold_goals/hold_goals $(ECO_ROOT)/negative/eco-hold-goals.txt)

eco-hold-goals-expect-fail: OWN_DIR = $(ECO_ROOT)
eco-hold-goals-expect-fail:
	@rm -f $(OWN_DIR)/negative/eco-hold-goals.txt
	$(call own-negative,eco-hold-goals-negative,is not a PASS)

# The trial's record judges its goals with the parasitics of sign-off runs, since the router's
# extraction reads about 10% more capacitance: those of the patched layout's run above, and of a
# run of the base for its parasitics alone. Each run must have read the layout timed with them.
# The router's readings stay in the record beside them.
ECO_TIMED := $(ECO_LAYOUT)/signoff_timing
ECO_BASE_PARASITICS ?= $(ECO_ROOT)/base_parasitics
ECO_TIMED_LINK_SESSION = env $(LATE_FLAVORS) BUILD_DIR=$(ECO_LAYOUT) DATABASE=$(ECO_LAYOUT)/final.odb \
	SPEF=$(ECO_SIGNOFF_OUT)/parasitics/$(3).spef PINS=$(ECO_LAYOUT)/eco_pins.txt MODE=$(1) TIMING_CORNERS=$(2) \
	SDC=constraints/fluorite_mpe_$(1).sdc RESULTS=$(ECO_TIMED)/links_$(1)_$(2).tsv NETS=$(ECO_LAYOUT)/eco_nets.txt \
	NET_RESULTS=$(ECO_TIMED)/nets_$(1)_$(2).tsv timeout 600 $(PNR) -threads 1 -exit flow/eco/links.tcl \
	> $(ECO_TIMED)/logs/links_$(1)_$(2).log 2>&1
.PHONY: eco-signoff-timing

eco-signoff-timing:
	@rm -rf $(ECO_TIMED) && mkdir -p $(ECO_TIMED)/logs
	@signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only parasitics --out $(ECO_BASE_PARASITICS) > $(ECO_TIMED)/logs/base_parasitics.log 2>&1 \
		|| { tail -3 $(ECO_TIMED)/logs/base_parasitics.log; exit 1; }
	@python3 flow/eco/same_layout.py $(ECO_BASE_PARASITICS)/report.json $(FLOW_DIR)/final.def \
		$(ECO_SIGNOFF_OUT)/report.json $(ECO_LAYOUT)/final.def
	@{ $(call ECO_TIMED_LINK_SESSION,func,ss,SS) & $(call ECO_TIMED_LINK_SESSION,func,ff,FF) & \
		$(call ECO_TIMED_LINK_SESSION,shift,ss,SS) & $(call ECO_TIMED_LINK_SESSION,shift,ff,FF) & wait; }
	@{ $(call ECO_SETUP_SESSION,func,ss,$(ECO_SETUP_GUARD),$(ECO_LAYOUT),$(ECO_LAYOUT)/final.odb,$(ECO_SIGNOFF_OUT)/parasitics/SS.spef,$(ECO_TIMED)/setup) & \
		$(call ECO_SETUP_SESSION,shift,ss,$(ECO_SETUP_GUARD),$(ECO_LAYOUT),$(ECO_LAYOUT)/final.odb,$(ECO_SIGNOFF_OUT)/parasitics/SS.spef,$(ECO_TIMED)/setup) & \
		$(call ECO_SETUP_SESSION,func,ss,$(ECO_SETUP_GUARD),$(ECO_ROOT),$(FLOW_DIR)/final.odb,$(ECO_BASE_PARASITICS)/parasitics/SS.spef,$(ECO_TIMED)/base_setup) & \
		$(call ECO_SETUP_SESSION,shift,ss,$(ECO_SETUP_GUARD),$(ECO_ROOT),$(FLOW_DIR)/final.odb,$(ECO_BASE_PARASITICS)/parasitics/SS.spef,$(ECO_TIMED)/base_setup) & \
		wait; }
	@for file in links_func_ss links_func_ff links_shift_ss links_shift_ff nets_func_ss nets_func_ff nets_shift_ss \
		nets_shift_ff setup_func_ss setup_shift_ss base_setup_func_ss base_setup_shift_ss; do \
		test -f $(ECO_TIMED)/$$file.tsv || { echo "eco-signoff-timing: no $(ECO_TIMED)/$$file.tsv"; exit 1; }; done
	@echo "eco-signoff-timing: the patched pins and nets and the setup under the guard band timed with sign-off's parasitics"

eco-layout:
	@$(STAGE) eco-layout $(ECO_LAYOUT) $(ECO_WORK)/plan.json $(addprefix $(FLOW_DIR)/,final.odb final.def scan_chains.txt) \
		$(SETUP) flow/eco/wire.sh flow/eco/plan_tcl.py flow/eco/connect.tcl flow/eco/route.tcl flow/apply_wires.tcl flow/eco/drc_check.py \
		flow/held_nets.py flow/final_gds.py @$(ECO_LAYOUT)/final.odb @$(ECO_LAYOUT)/final.def @$(ECO_LAYOUT)/final.v \
		@$(ECO_LAYOUT)/final.gds -- env $(LATE_FLAVORS) BUILD_DIR=$(ECO_LAYOUT) BASE_DIR=$(FLOW_DIR) PLAN=$(ECO_WORK)/plan.json \
		PNR_RUN="$(PNR) -threads $(THREADS) -exit" PICTURE_RUN="$(RUN_PICTURE)" sh flow/eco/wire.sh
	@cat $(ECO_LAYOUT)/reports/eco_connect.txt $(ECO_LAYOUT)/reports/eco_held.txt

# Hold at SS and FF against the hold goals after the patch. An endpoint that the patch took
# under its goal, as a capture flop on the new flop's clock leaf can be, gets the nearest free
# hold delay cell of a group within reach, wired in a second round on the patched layout.
ECO_HOLD_DIR := $(ECO_ROOT)/hold
ECO_HOLD_SESSION = env $(LATE_FLAVORS) BUILD_DIR=$(ECO_LAYOUT) DATABASE=$(ECO_LAYOUT)/final.odb SPEF=$(ECO_LAYOUT)/final.spef \
	MODE=$(1) TIMING_CORNERS=$(2) GOAL=$(call ECO_HOLD_GOAL,$(1),$(2)) SDC=constraints/fluorite_mpe_$(1).sdc RESULTS=$(ECO_LAYOUT)/hold_$(1)_$(2).tsv \
	timeout 600 $(PNR) -threads 1 -exit flow/eco/hold_check.tcl > $(ECO_LAYOUT)/logs/hold_$(1)_$(2).log 2>&1
ECO_EXTRACT = env DATABASE=$(ECO_LAYOUT)/final.odb SPEF=$(ECO_LAYOUT)/final.spef timeout 300 $(PNR) -threads $(THREADS) -exit \
	flow/extract.tcl > $(ECO_LAYOUT)/logs/extract.log 2>&1 || { tail -5 $(ECO_LAYOUT)/logs/extract.log; exit 1; }
.PHONY: eco-hold eco-hold-check

ECO_BASE_HOLD_SESSION = env $(LATE_FLAVORS) BUILD_DIR=$(ECO_ROOT) DATABASE=$(FLOW_DIR)/final.odb SPEF=$(ECO_ROOT)/base.spef \
	MODE=$(1) TIMING_CORNERS=$(2) GOAL=$(call ECO_HOLD_GOAL,$(1),$(2)) SDC=constraints/fluorite_mpe_$(1).sdc RESULTS=$(ECO_ROOT)/base_hold_$(1)_$(2).tsv \
	timeout 600 $(PNR) -threads 1 -exit flow/eco/hold_check.tcl > $(ECO_ROOT)/logs/base_hold_$(1)_$(2).log 2>&1

# the base layout's endpoints under the same goals, by the same timer
$(ECO_ROOT)/base_hold.tsv: $(FLOW_DIR)/final.odb flow/eco/hold_check.tcl $(ECO_HOLD_GOALS).tsv
	@mkdir -p $(ECO_ROOT)/logs
	@env DATABASE=$(FLOW_DIR)/final.odb SPEF=$(ECO_ROOT)/base.spef timeout 300 $(PNR) -threads $(THREADS) -exit \
		flow/extract.tcl > $(ECO_ROOT)/logs/base_extract.log 2>&1 || { tail -5 $(ECO_ROOT)/logs/base_extract.log; exit 1; }
	@rm -f $(ECO_ROOT)/base_hold_*.tsv
	@{ $(call ECO_BASE_HOLD_SESSION,func,ss) & $(call ECO_BASE_HOLD_SESSION,func,ff) & \
		$(call ECO_BASE_HOLD_SESSION,shift,ss) & $(call ECO_BASE_HOLD_SESSION,shift,ff) & wait; }
	@for mode in func shift; do for corner in ss ff; do test -f $(ECO_ROOT)/base_hold_$${mode}_$$corner.tsv \
		|| { echo "eco-hold: no base hold report for $$mode $$corner"; exit 1; }; done; done
	@cat $(ECO_ROOT)/base_hold_*.tsv > $@

eco-hold-check: eco-hold-goals
	@$(ECO_EXTRACT)
	@rm -f $(ECO_LAYOUT)/hold_*.tsv
	@{ $(call ECO_HOLD_SESSION,func,ss) & $(call ECO_HOLD_SESSION,func,ff) & \
		$(call ECO_HOLD_SESSION,shift,ss) & $(call ECO_HOLD_SESSION,shift,ff) & wait; }
	@for mode in func shift; do for corner in ss ff; do test -f $(ECO_LAYOUT)/hold_$${mode}_$$corner.tsv \
		|| { echo "eco-hold: no hold report for $$mode $$corner"; tail -3 $(ECO_LAYOUT)/logs/hold_$${mode}_$$corner.log; exit 1; }; \
		done; done
	@echo "eco-hold: $$(cat $(ECO_LAYOUT)/hold_*.tsv | wc -l) endpoints under the hold goals"; cat $(ECO_LAYOUT)/hold_*.tsv

# Setup at SS in both modes against the guard band on the patched and the base layout, by the
# same timer, for the paths that the patch slows beside its own, such as those launched from a
# clock leaf that took a new flop.
ECO_SETUP_SESSION = env $(LATE_FLAVORS) BUILD_DIR=$(4) DATABASE=$(5) SPEF=$(6) DELAY=max \
	MODE=$(1) TIMING_CORNERS=$(2) GOAL=$(3) SDC=constraints/fluorite_mpe_$(1).sdc RESULTS=$(7)_$(1)_$(2).tsv \
	timeout 600 $(PNR) -threads 1 -exit flow/eco/hold_check.tcl > $(7)_$(1)_$(2).log 2>&1
.PHONY: eco-setup-check

eco-setup-check: $(ECO_ROOT)/base_hold.tsv
	@rm -f $(ECO_LAYOUT)/setup_*.tsv $(ECO_ROOT)/base_setup_*.tsv
	@{ $(call ECO_SETUP_SESSION,func,ss,$(ECO_SETUP_GUARD),$(ECO_LAYOUT),$(ECO_LAYOUT)/final.odb,$(ECO_LAYOUT)/final.spef,$(ECO_LAYOUT)/setup) & \
		$(call ECO_SETUP_SESSION,shift,ss,$(ECO_SETUP_GUARD),$(ECO_LAYOUT),$(ECO_LAYOUT)/final.odb,$(ECO_LAYOUT)/final.spef,$(ECO_LAYOUT)/setup) & \
		$(call ECO_SETUP_SESSION,func,ss,$(ECO_SETUP_GUARD),$(ECO_ROOT),$(FLOW_DIR)/final.odb,$(ECO_ROOT)/base.spef,$(ECO_ROOT)/base_setup) & \
		$(call ECO_SETUP_SESSION,shift,ss,$(ECO_SETUP_GUARD),$(ECO_ROOT),$(FLOW_DIR)/final.odb,$(ECO_ROOT)/base.spef,$(ECO_ROOT)/base_setup) & \
		wait; }
	@for file in $(ECO_LAYOUT)/setup_func_ss $(ECO_LAYOUT)/setup_shift_ss $(ECO_ROOT)/base_setup_func_ss \
		$(ECO_ROOT)/base_setup_shift_ss; do test -f $$file.tsv || { echo "eco-setup-check: no report $$file.tsv"; \
		tail -3 $$file.log; exit 1; }; done
	@echo "eco-setup-check: $$(cat $(ECO_LAYOUT)/setup_*_ss.tsv | wc -l) endpoints under the guard band at SS," \
		"$$(cat $(ECO_ROOT)/base_setup_*_ss.tsv | wc -l) on the base"

eco-hold: eco-hold-check $(ECO_ROOT)/base_hold.tsv
	@rm -rf $(ECO_HOLD_DIR) && mkdir -p $(ECO_HOLD_DIR)
	@python3 flow/eco/hold_plan.py $(ECO_WORK)/plan.json $(FLOW_DIR)/spares.txt $(ECO_LAYOUT)/final.def \
		$(ECO_ROOT)/base_hold.tsv $(ECO_HOLD_DIR)/plan.json $(ECO_LAYOUT)/hold_*.tsv > $(ECO_LAYOUT)/reports/eco_hold_plan.txt; \
		status=$$?; cat $(ECO_LAYOUT)/reports/eco_hold_plan.txt; exit $$status
	@if python3 -c 'import json, sys; sys.exit(0 if json.load(open(sys.argv[1]))["spares"] else 1)' $(ECO_HOLD_DIR)/plan.json; then \
		env $(LATE_FLAVORS) BUILD_DIR=$(ECO_HOLD_DIR) BASE_DIR=$(ECO_LAYOUT) PLAN=$(ECO_HOLD_DIR)/plan.json \
			PNR_RUN="$(PNR) -threads $(THREADS) -exit" PICTURE_RUN="$(RUN_PICTURE)" sh flow/eco/wire.sh && \
		for file in final.odb final.def final.v final.gds scan_chains.txt; do \
			cp $(ECO_HOLD_DIR)/$$file $(ECO_LAYOUT)/$$file; done && \
		{ echo; cat $(ECO_HOLD_DIR)/eco_pins.txt; } >> $(ECO_LAYOUT)/eco_pins.txt && \
		{ echo; cat $(ECO_HOLD_DIR)/eco_nets.txt; } >> $(ECO_LAYOUT)/eco_nets.txt && \
		{ echo; cat $(ECO_HOLD_DIR)/eco_changed.txt; } >> $(ECO_LAYOUT)/eco_changed.txt && \
		cp $(ECO_HOLD_DIR)/reports/eco_connect.txt $(ECO_LAYOUT)/reports/eco_hold_connect.txt && \
		cp $(ECO_HOLD_DIR)/reports/eco_route_layers.txt $(ECO_LAYOUT)/reports/eco_hold_route_layers.txt && \
		python3 flow/held_nets.py $(FLOW_DIR)/final.def $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/eco_changed.txt \
			> $(ECO_LAYOUT)/reports/eco_held.txt && cat $(ECO_LAYOUT)/reports/eco_held.txt && \
		$(MAKE) --no-print-directory eco-hold-check; \
	fi

eco-layout-checks: eco-hold-goals
	@mkdir -p $(ECO_LAYOUT)/status
	@$(MAKE) --no-print-directory eco-bench ECO_NETLIST=$(ECO_LAYOUT)/final.v; echo $$? > $(ECO_LAYOUT)/status/bench
	@$(MAKE) --no-print-directory eco-scan-shift eco-timing
	@python3 -c 'import json, sys; design = json.load(open("design.json")); \
		design["files"] = [sys.argv[1] + name[4:] if name.startswith("rtl/") else name for name in design["files"]]; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_WORK)/rtl/ $(ECO_ROOT)/design.json
	@signoff run signoff/fluorite_mpe_eco.toml -D eco=$(ECO_ROOT) -j $(THREADS) --only $(ECO_SIGNOFF_CHECKS) --out $(ECO_SIGNOFF_OUT) \
		> $(ECO_LAYOUT)/logs/signoff.log 2>&1; echo $$? > $(ECO_LAYOUT)/status/signoff; tail -1 $(ECO_LAYOUT)/logs/signoff.log
	@python3 flow/eco/record.py $(ECO_WORK)/plan.json $(ECO_LAYOUT) $(ECO_SIGNOFF_OUT)/report.json > $(ECO_ROOT)/record.txt; \
		status=$$?; cat $(ECO_ROOT)/record.txt; exit $$status

# the scan shift of every chain on the patched netlist
eco-scan-shift:
	@mkdir -p $(ECO_LAYOUT)/status
	@timeout 900 python3 tests/own/scan_shift.py $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/scan_chains.txt $(ECO_LAYOUT)/scan \
		$(ECO_LAYOUT)/scan_shift.txt $$(python3 -c 'import json, sys; print(",".join(f["spare"] for f in json.load(open(sys.argv[1]))["new_flops"]))' \
		$(ECO_WORK)/plan.json) > $(ECO_LAYOUT)/logs/scan_shift.log 2>&1; echo $$? > $(ECO_LAYOUT)/status/scan_shift; \
		cat $(ECO_LAYOUT)/scan_shift.txt

# setup and hold at the patched pins, and the slew and load of the patch nets, in both modes at
# SS and FF
eco-timing:
	@$(ECO_EXTRACT)
	@rm -f $(ECO_LAYOUT)/links_*.tsv $(ECO_LAYOUT)/nets_*.tsv
	@{ $(call ECO_LINK_SESSION,func,ss) & $(call ECO_LINK_SESSION,func,ff) & $(call ECO_LINK_SESSION,shift,ss) & \
		$(call ECO_LINK_SESSION,shift,ff) & wait; }

# the metal and via layers that the patch changes against the final layout, with a reason for each
ECO_LAYERS = { python3 flow/eco/layers.py $(FLOW_DIR)/final.def $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/eco_changed.txt $(1) \
	$(2).json $(ECO_LAYOUT)/$(3).txt > $(2).txt; }
.PHONY: eco-layers-negative eco-layers-expect-fail eco-record-negative eco-record-expect-fail

eco-layers: OWN_DIR = $(ECO_LAYOUT)
eco-layers:
	@cat $(ECO_LAYOUT)/reports/eco_route_layers.txt $$(ls $(ECO_LAYOUT)/reports/eco_hold_route_layers.txt 2>/dev/null) \
		> $(ECO_LAYOUT)/reports/eco_route_attempts.txt
	$(call own-check,eco-layers,$(call ECO_LAYERS,$(ECO_LAYOUT)/reports/eco_route_attempts.txt,$(ECO_LAYOUT)/reports/eco_layers,eco-layers))

# route attempts that end in no clean round
eco-layers-negative: OWN_DIR = $(ECO_LAYOUT)
eco-layers-negative:
	@mkdir -p $(ECO_LAYOUT)/negative
	@grep -v "no violations$$" $(ECO_LAYOUT)/reports/eco_route_layers.txt > $(ECO_LAYOUT)/negative/route_attempts.txt; true
	$(call own-check,negative/eco-layers,$(call ECO_LAYERS,$(ECO_LAYOUT)/negative/route_attempts.txt,$(ECO_LAYOUT)/negative/layers,negative/eco-layers))

eco-layers-expect-fail: OWN_DIR = $(ECO_LAYOUT)
eco-layers-expect-fail:
	@rm -f $(OWN_DIR)/negative/eco-layers.txt
	$(call own-negative,eco-layers-negative,holds no clean route)

# The ECO's record, as text and json: spares and groups, each new flop's clock and chain, the
# changed nets and their layers, the patch nets' transitions, timing at the patched pins beside
# the estimate, setup under the guard band, and the hold mended. A miss anywhere fails it.
ECO_RECORD = { python3 flow/eco/eco_record.py $(ECO_WORK)/plan.json $(1) $(ECO_ROOT) $(1)/reports/eco_record.json \
	$(ECO_LAYOUT)/$(2).txt $(3) > $(1)/reports/eco_record.txt; }
# a folder of the same tables timed with sign-off's parasitics, which the record then judges
ECO_RECORD_TIMED ?=

eco-record: OWN_DIR = $(ECO_LAYOUT)
eco-record:
	$(call own-check,eco-record,$(call ECO_RECORD,$(ECO_LAYOUT),eco-record,$(ECO_RECORD_TIMED)))

# the record read from a copy of the layout's results in which the new flops' scan inputs lost
# 100 ps of hold at FF
eco-record-negative: OWN_DIR = $(ECO_LAYOUT)
eco-record-negative:
	@rm -rf $(ECO_LAYOUT)/negative/record && mkdir -p $(ECO_LAYOUT)/negative/record
	@cp -r $(ECO_LAYOUT)/reports $(ECO_LAYOUT)/status $(ECO_LAYOUT)/scan_shift.txt \
		$(ECO_LAYOUT)/nets_*.tsv $(ECO_LAYOUT)/setup_*.tsv $(ECO_LAYOUT)/negative/record/
	@for file in $(ECO_LAYOUT)/links_*.tsv; do awk -F'\t' -v OFS='\t' '$$2 == "ff" && $$3 ~ /\/SI$$/ { $$5 -= 100 } 1' \
		$$file > $(ECO_LAYOUT)/negative/record/$$(basename $$file); done
	@if test -n "$(ECO_RECORD_TIMED)"; then mkdir -p $(ECO_LAYOUT)/negative/record/timed && \
		cp $(ECO_RECORD_TIMED)/*.tsv $(ECO_LAYOUT)/negative/record/timed/ && \
		for file in $(ECO_RECORD_TIMED)/links_*.tsv; do awk -F'\t' -v OFS='\t' '$$2 == "ff" && $$3 ~ /\/SI$$/ { $$5 -= 100 } 1' \
			$$file > $(ECO_LAYOUT)/negative/record/timed/$$(basename $$file); done; fi
	$(call own-check,negative/eco-record,$(call ECO_RECORD,$(ECO_LAYOUT)/negative/record,negative/eco-record,$(if $(ECO_RECORD_TIMED),$(ECO_LAYOUT)/negative/record/timed)))

eco-record-expect-fail: OWN_DIR = $(ECO_LAYOUT)
eco-record-expect-fail:
	@rm -f $(OWN_DIR)/negative/eco-record.txt
	$(call own-negative,eco-record-negative,hold at)

# V0 and M1 of the flow's DRC deck over the whole die
# Sign-off runs the deck on a sample of 10 um windows. Run R25's tile found a V0.M1.AUX.3 marker
# inside a copy that the block's sample had not drawn, so the rules between V0 and M1 are run
# here in 20 um tiles over every window, at both levels.
.PHONY: drc-v0m1 drc-v0m1-negative drc-v0m1-expect-fail quad-drc-v0m1 quad-drc-v0m1-negative quad-drc-v0m1-expect-fail
DRC_V0M1_RULES := V0.M1.AUX.3 V0.M1.EN.1
DRC_V0M1 = timeout 3600 python3 flow/drc_v0m1.py $(1) $(OWN_DIR)/$(3).txt --top $(2) --name $(notdir $(3)) \
	--work $(OWN_DIR)/$(3) --judge $(DRC_V0M1_RULES) --threads $(THREADS) --tile 20
DRC_V0M1_DAMAGE = V0.M1.AUX.3 at .* in $(1) (whole die), 1 in all
OWN_CHECKS += drc-v0m1
QUAD_OWN_CHECKS += quad-drc-v0m1

drc-v0m1:
	$(call own-check,drc-v0m1,$(call DRC_V0M1,$(FLOW_DIR)/final.gds,fluorite_mpe,drc-v0m1))

# a copy of the GDS with an M1 wire across the A1 contact of an AOI22
drc-v0m1-negative:
	@mkdir -p $(OWN_DIR)/negative
	@python3 flow/damage_v0m1.py $(FLOW_DIR)/final.gds $(OWN_DIR)/negative/v0m1.gds fluorite_mpe
	$(call own-check,negative/drc-v0m1,$(call DRC_V0M1,$(OWN_DIR)/negative/v0m1.gds,fluorite_mpe,negative/drc-v0m1))

drc-v0m1-expect-fail:
	$(call own-negative,drc-v0m1-negative,$(call DRC_V0M1_DAMAGE,v0m1.gds))

quad-drc-v0m1:
	$(call own-check,quad-drc-v0m1,$(call DRC_V0M1,$(QUAD_DIR)/final.gds,fluorite_mpe_quad,quad-drc-v0m1))

quad-drc-v0m1-negative:
	@mkdir -p $(OWN_DIR)/negative
	@python3 flow/damage_v0m1.py $(QUAD_DIR)/final.gds $(OWN_DIR)/negative/quad_v0m1.gds fluorite_mpe_quad
	$(call own-check,negative/quad-drc-v0m1,$(call DRC_V0M1,$(OWN_DIR)/negative/quad_v0m1.gds,fluorite_mpe_quad,negative/quad-drc-v0m1))

quad-drc-v0m1-expect-fail:
	$(call own-negative,quad-drc-v0m1-negative,$(call DRC_V0M1_DAMAGE,quad_v0m1.gds))

# Trial swaps that share the leakage of the grade out by cause: a copy of a routed layout is
# swapped under the constraints with other tile penalties, with or without the port references
# followed during the swap, and with or without the reserve.
TRIAL_DIR ?= build/leakage_trial
TRIAL_PENALTIES ?= adc_in 163 ifm_in 178 ifm_ready 68 trace_in 113 trace_out 106 scan_in 102 scan_out 141
TRIAL_START ?= $(FLOW_DIR)/5_route.odb
TRIAL_FOLLOW ?= 1
TRIAL_RESERVE ?=
TRIAL_SETTINGS ?=
.PHONY: leakage-trial
leakage-trial:
	@test -n "$(TRIAL_NAME)" || { echo "leakage-trial: no TRIAL_NAME"; exit 1; }
	@env TRIAL_DIR=$(TRIAL_DIR) TRIAL_NAME=$(TRIAL_NAME) TRIAL_PENALTIES="$(TRIAL_PENALTIES)" TRIAL_START=$(TRIAL_START) \
		TRIAL_FOLLOW=$(TRIAL_FOLLOW) TRIAL_RESERVE=$(TRIAL_RESERVE) TRIAL_SETTINGS=$(TRIAL_SETTINGS) PNR_RUN="$(PNR) -threads $(THREADS) -exit" \
		sh flow/leakage_trial.sh
