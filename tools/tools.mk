SYNTH = gatesyn
PNR = laypnr
STA_TOOL = $(PNR)
SIM = poppy
EQUIV = eqcheck

RTL_FILES = build/rtl.f
SYNTH_DIR = build/synth
SYNTH_PARAMETERS ?=
SYNTH_COMMAND = $(SYNTH) tools/synth.tcl -files $(RTL_FILES) -out $(SYNTH_DIR) \
	$(foreach parameter,$(SYNTH_PARAMETERS),-param $(parameter))

# The checker refuses paths through a link, and build/ is one.
EQUIV_DIR = $(shell readlink -f build)/equiv
EQUIV_COMMAND = $(EQUIV) --config job.yaml

define synth-recipe
mkdir -p $(SYNTH_DIR)
$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
grep -h "FLOW-040\|slvt share" $(SYNTH_DIR)/synth.log
endef

# synthesized netlist against the RTL
define equiv-recipe
rm -rf $(EQUIV_DIR)/synth
mkdir -p $(EQUIV_DIR)/synth/in
cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(SYNTH_DIR)/fluorite_mpe.v $(EQUIV_DIR)/synth/in/
cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/synth/in/
cp $(SYNTH_DIR)/equiv.yaml $(EQUIV_DIR)/synth/job.yaml
cd $(EQUIV_DIR)/synth && $(EQUIV_COMMAND) > run.log 2>&1; status=$$?; grep -h "Verdict" run.log; exit $$status
endef

# placed netlist with scan against the RTL, in functional mode
EQUIV_PLACED_NETLIST ?=
define equiv-placed-recipe
test -n "$(EQUIV_PLACED_NETLIST)"
rm -rf $(EQUIV_DIR)/placed
mkdir -p $(EQUIV_DIR)/placed/in
$(SYNTH) ref --top fluorite_mpe --threads 4 --remove-port scan_out $$(cat $(SYNTH_DIR)/reference.args) \
	-o $(EQUIV_DIR)/placed/in/reference.v -f $(RTL_FILES) > $(EQUIV_DIR)/placed/reference.log 2>&1
python3 tools/remove_output.py fluorite_mpe scan_out $(EQUIV_PLACED_NETLIST) $(EQUIV_DIR)/placed/in/fluorite_mpe.v
cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/placed/in/
sed 's/^control_rule: off$$/&\nconstants: {scan_en: 0}/' $(SYNTH_DIR)/equiv.yaml > $(EQUIV_DIR)/placed/job.yaml
cd $(EQUIV_DIR)/placed && $(EQUIV_COMMAND) > run.log 2>&1; status=$$?; grep -h "Verdict" run.log; exit $$status
endef

# four-state simulation of SIM_TOP from the RTL and SIM_FILES, log in SIM_LOG
SIM_TOP ?=
SIM_FILES ?=
SIM_PARAMETERS ?=
SIM_LOG ?= /dev/null
SIM_TIMEOUT ?= 120
define sim-recipe
timeout $(SIM_TIMEOUT) $(SIM) sim --top $(SIM_TOP) --threads 1 $(foreach parameter,$(SIM_PARAMETERS),-G $(parameter)) \
	-f $(RTL_FILES) $(SIM_FILES) > $(SIM_LOG) 2>&1
endef

# the tile's netlist, with the copies as macros
QUAD_SYNTH_COMMAND = $(SYNTH) tools/quad_synth.tcl -out $(QUAD_DIR) -views $(VIEWS_DIR)
define quad-synth-recipe
mkdir -p $(QUAD_DIR)
$(QUAD_SYNTH_COMMAND) > $(QUAD_DIR)/synth.log 2>&1 || { tail -20 $(QUAD_DIR)/synth.log; exit 1; }
grep -h "FLOW-040" $(QUAD_DIR)/synth.log
endef

# sourced by the tile's flat timing sessions, after the design is linked
STA_TABLES_HOOK = tools/sta_tables.tcl
