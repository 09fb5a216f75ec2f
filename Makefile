# ============================================================================
# Makefile  Synthesis, layout and checks of the beamformer block
# ============================================================================

include tools/tools.mk

TOP           := linlithgow_bf
# The build follows the top's default unless a value is given
INTERPOLATORS ?= $(shell sed -n 's/.*parameter int INTERPOLATORS *= *\([0-9]*\).*/\1/p' rtl/linlithgow_bf.sv)
RTL           := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC      := constraints/func.sdc
SHIFT_SDC     := constraints/shift.sdc

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

BUILD     := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR  := $(BUILD)/flow

SYNTH_NETLIST  := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_DB   := $(FLOW_DIR)/floorplan.odb
PLACE_DB       := $(FLOW_DIR)/place.odb
PLACED_NETLIST := $(FLOW_DIR)/place.v
PLACED_DEF     := $(FLOW_DIR)/place.def
CTS_DB         := $(FLOW_DIR)/cts.odb
ROUTE_DB       := $(FLOW_DIR)/route.odb
FINAL_DB       := $(FLOW_DIR)/final.odb
FINAL_DEF      := $(FLOW_DIR)/final.def
FINAL_NETLIST  := $(FLOW_DIR)/final.v
FINAL_GDS      := $(FLOW_DIR)/final.gds

# The layout scripts take their inputs and results folder from these
LAYOUT_ENV = SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) \
	RESULTS_DIR=$(FLOW_DIR) FLOW_THREADS=$(THREADS)

.DELETE_ON_ERROR:
.PHONY: all synth sim function floorplan place cts route final gds report picture formal equiv equiv-synth floorplan-check early counts ci clean

all: place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL) $(FUNC_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(INTERPOLATORS),$(FUNC_SDC),$(RTL))
	python3 scripts/unit_cells.py $@ --lib $(SLOW_CELL_LIB) --lib $(SLOW_SRAM_LIB) \
		> $(SYNTH_DIR)/unit_cells.txt
	cat $(SYNTH_DIR)/unit_cells.txt

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

BENCH    := tb/linlithgow_bf_tb.sv
SIM_TEST ?= test=workload
SIM_SEED ?= 1

# One bench run, such as make sim SIM_TEST='test=random +seed=2'
sim:
	$(call simulate,linlithgow_bf_tb,$(RTL) sim/sg13g2_slgcp_1.v $(BENCH),+$(SIM_TEST),$(SIM_SEED))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(FUNC_SDC) $(wildcard flow/*.tcl)
	mkdir -p $(FLOW_DIR)
	$(LAYOUT_ENV) $(call layout,flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log)

place: $(PLACE_DB)

$(PLACE_DB) $(PLACED_NETLIST) $(PLACED_DEF) &: $(FLOORPLAN_DB)
	$(LAYOUT_ENV) $(call layout,flow/place.tcl,$(FLOW_DIR)/place.log)

cts: $(CTS_DB)

$(CTS_DB): $(PLACE_DB) $(SHIFT_SDC) flow/cts.tcl flow/timing.tcl
	$(LAYOUT_ENV) $(call layout,flow/cts.tcl,$(FLOW_DIR)/cts.log)

route: $(ROUTE_DB)

$(ROUTE_DB): $(CTS_DB) flow/route.tcl
	$(LAYOUT_ENV) $(call layout,flow/route.tcl,$(FLOW_DIR)/route.log)

final: $(FINAL_DB)

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(ROUTE_DB) flow/final.tcl
	$(LAYOUT_ENV) $(call layout,flow/final.tcl,$(FLOW_DIR)/final.log)

gds: $(FINAL_GDS)

# The DEF is read with the LEF that the layout used, and each master then
# takes its drawn layout from the kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
BANK_MASTER  := RM_IHPSG13_1P_512x32_c2_bm_bist
GDS_VIEWS := \
	--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	--lef $(KIT_LIBS)/sg13g2_sram/lef/$(BANK_MASTER).lef \
	--gds $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	--gds $(KIT_LIBS)/sg13g2_sram/gds/$(BANK_MASTER).gds \
	--map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# The merge needs KLayout's Python module
$(FINAL_GDS): $(FINAL_DEF) scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< $(GDS_VIEWS) --out $@

report: $(PLACE_DB)
	$(LAYOUT_ENV) FLOW_STAGE=place $(call layout,flow/report.tcl,$(FLOW_DIR)/report.log)

# The picture needs the GUI's renderer, which runs without a display here
picture: $(PLACED_DEF)
	$(LAYOUT_ENV) FLOW_STAGE=place QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -log $(FLOW_DIR)/picture.log flow/picture.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

floorplan-check: $(PLACED_DEF)
	python3 checks/floorplan_check.py --floorplan $(FLOW_DIR)/floorplan.def --placed $<
	python3 checks/floorplan_check.py --floorplan $(FLOW_DIR)/floorplan.def --placed $< --self-test

EQUIV_DIR := $(shell readlink -f $(BUILD))/equiv

# The last netlist of the flow against the RTL
equiv: $(PLACED_NETLIST)
	$(call equivalence,$<,$(SYNTH_DIR)/stages,$(EQUIV_DIR),$(INTERPOLATORS),$(RTL))

equiv-synth: $(SYNTH_NETLIST)
	$(call equivalence,$<,$(SYNTH_DIR)/stages,$(EQUIV_DIR),$(INTERPOLATORS),$(RTL))

# Bounded check of the corner-turn buffer against a plain memory, outside CI
formal:
	formal/run.sh

early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $< --out $(BUILD)/signoff/$(TOP).early -j $(THREADS)

# Lock, design, bench, coverage and mutants on the RTL
function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(THREADS)

ci: function place floorplan-check equiv early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)
CHECKS_DIR  := $(BUILD)/checks

# Inputs of the checks. Give other files here, never as FINAL_DEF and the like,
# which would make the layout rules rebuild them.
CHECK_NETLIST   ?= $(FINAL_NETLIST)
CHECK_DEF       ?= $(FINAL_DEF)
CHECK_FLOORPLAN ?= $(FLOW_DIR)/floorplan.def
# Slow-corner parasitics from the sign-off run; set it empty to estimate them
CHECK_SPEF      ?= $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef

# --record writes the run's main figures into runs/signoff.csv, which is then
# committed; sign-off's record check compares later runs with it
SIGNOFF_FLAGS ?=

SIGNOFF_CHECKS := check-scan-shift check-reset-state check-idle-power check-clock-tree check-utilization \
	floorplan-check

.PHONY: signoff $(SIGNOFF_CHECKS)

# The checks run whatever the sign-off verdict, and any failure fails the
# target. The verdict waits in a file, so that make -n, which runs every line
# that calls make, does not start a sign-off run.
signoff: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS)
	mkdir -p $(CHECKS_DIR)
	signoff run signoff/$(TOP).toml --out $(SIGNOFF_DIR) -j $(THREADS) $(SIGNOFF_FLAGS); echo $$? > $(CHECKS_DIR)/signoff.status
	$(MAKE) -k $(SIGNOFF_CHECKS) && test "$$(cat $(CHECKS_DIR)/signoff.status)" = 0

check-scan-shift: $(CHECK_NETLIST)
	python3 checks/scan_shift.py --netlist $< --work $(CHECKS_DIR)/scan_shift \
		--simulate '$(call simulate_netlist,scan_shift_tb)'
	python3 checks/scan_shift.py --netlist $< --work $(CHECKS_DIR)/scan_shift \
		--simulate '$(call simulate_netlist,scan_shift_tb)' --self-test

check-reset-state: $(CHECK_NETLIST)
	python3 checks/reset_state.py --netlist $< --work $(CHECKS_DIR)/reset_state \
		--simulate '$(call simulate_netlist,reset_state_tb)'
	python3 checks/reset_state.py --netlist $< --work $(CHECKS_DIR)/reset_state \
		--simulate '$(call simulate_netlist,reset_state_tb)' --self-test

POWER_ARGUMENTS = --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --spef '$(CHECK_SPEF)' \
	--simulate '$(call simulate_netlist,linlithgow_bf_tb)' --window '$(ACTIVITY_WINDOW)' \
	--layout '$(call layout,checks/idle_power.tcl,{log})'

check-idle-power: $(CHECK_NETLIST) $(CHECK_DEF)
	python3 checks/idle_power.py $(POWER_ARGUMENTS) --work $(CHECKS_DIR)/idle_power
	python3 checks/idle_power.py $(POWER_ARGUMENTS) --work $(CHECKS_DIR)/idle_power_self_test --self-test

check-clock-tree: $(CHECK_DEF)
	mkdir -p $(CHECKS_DIR)
	CHECK_DEF=$< CHECK_SPEF='$(CHECK_SPEF)' \
		$(call layout,checks/clock_tree.tcl,$(CHECKS_DIR)/clock_tree.log)
	CHECK_DEF=$< CHECK_SPEF='$(CHECK_SPEF)' CHECK_SELF_TEST=1 \
		$(call layout,checks/clock_tree.tcl,$(CHECKS_DIR)/clock_tree_self_test.log)

check-utilization: $(CHECK_DEF)
	python3 checks/utilization.py --floorplan $(CHECK_FLOORPLAN) --final $<
	python3 checks/utilization.py --floorplan $(CHECK_FLOORPLAN) --final $< --self-test

# ----------------------------------------------------------------------------
# Cell counts across interpolator counts
# ----------------------------------------------------------------------------

COUNT_VALUES := 1 2 3 4
COUNT_TABLES := $(foreach value,$(COUNT_VALUES),$(BUILD)/counts/i$(value)/units.tsv)

counts: runs/synthesis_counts.rst

$(BUILD)/counts/i%/units.tsv: $(RTL) $(FUNC_SDC) tools/synth.tcl scripts/unit_cells.py
	mkdir -p $(@D)
	$(call synthesize_units,$(@D),$*,$(FUNC_SDC),$(RTL))
	python3 scripts/unit_cells.py $(@D)/$(TOP).v --lib $(SLOW_CELL_LIB) --lib $(SLOW_SRAM_LIB) \
		--format tsv > $@

runs/synthesis_counts.rst: $(COUNT_TABLES) scripts/count_table.py
	mkdir -p runs
	python3 scripts/count_table.py $(COUNT_TABLES) --commit $$(git rev-parse --short HEAD) > $@

# ----------------------------------------------------------------------------
# Chip grid feed points
# ----------------------------------------------------------------------------

# Sign-off reads the committed points. The DEF is named but is no
# prerequisite, so that neither target rebuilds the layout.
FEED_DEF    ?= $(FINAL_DEF)
FEED_POINTS := signoff/feed_points.toml

.PHONY: feed-points feed-points-check

feed-points:
	python3 scripts/feed_points.py --def $(FEED_DEF) --out $(FEED_POINTS)

feed-points-check:
	python3 scripts/feed_points.py --def $(FEED_DEF) --out $(FEED_POINTS) --check

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(BUILD)/counts $(EQUIV_DIR) $(BUILD)/signoff/$(TOP).early $(BUILD)/signoff/function
