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

# Release 1.2: the patched sources, their synthesis and the metal layouts
METAL_DIR       := $(BUILD)/metal
METAL_SOURCE    := $(METAL_DIR)/source
METAL_PATCH     := eco/range_start.patch
METAL_DESIGN    := $(METAL_SOURCE)/design.json
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_NETLIST   := $(METAL_SYNTH_DIR)/$(TOP).v
CHANGE_DIR      := $(METAL_DIR)/change
CHANGE_LIST     := $(CHANGE_DIR)/change.tcl
START_SUMS      := eco/release_1_1.sha256
METAL_REVISIONS := base eco

# The layout scripts take their inputs and results folder from these
LAYOUT_ENV = SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) \
	RESULTS_DIR=$(FLOW_DIR) FLOW_THREADS=$(THREADS)

.DELETE_ON_ERROR:
.PHONY: all synth sim function floorplan place cts route final gds report picture spare-map formal formal-units equiv equiv-synth equiv-final equiv-eco equiv-eco-base floorplan-check early counts ci clean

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

# The stepping's, the metal change's and the hand-off views' scripts don't touch the base layout
BASE_FLOW_SCRIPTS := $(filter-out flow/eco.tcl flow/views.tcl flow/metal.tcl,$(wildcard flow/*.tcl))

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(FUNC_SDC) $(BASE_FLOW_SCRIPTS)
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

# The picture needs the GUI's renderer, which runs without a display here.
# PICTURE_STAGE=final draws the routed layout.
PICTURE_STAGE ?= place

picture: $(FLOW_DIR)/$(PICTURE_STAGE).def
	$(LAYOUT_ENV) FLOW_STAGE=$(PICTURE_STAGE) QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -log $(FLOW_DIR)/picture.log flow/picture.tcl

# Spare groups over the final layout, drawn with KLayout's Python module
SPARE_MAP_DEF ?= $(FINAL_DEF)
SPARE_MAP_USED ?=

spare-map: $(SPARE_MAP_DEF) scripts/spare_map.py
	$(KLAYOUT_PYTHON) scripts/spare_map.py --def $< --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(KIT_LIBS)/sg13g2_sram/lef/$(BANK_MASTER).lef \
		$(if $(SPARE_MAP_USED),--used $(SPARE_MAP_USED)) --out $(FLOW_DIR)/spares.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Sign-off gives each revision's final DEF here, with the DEF whose spare cells
# it must keep
CHECK_PLACED    ?= $(PLACED_DEF)
CHECK_REFERENCE ?=
FLOORPLAN_CHECK = python3 checks/floorplan_check.py --floorplan $(FLOW_DIR)/floorplan.def --placed $(CHECK_PLACED) \
	$(if $(CHECK_REFERENCE),--reference $(CHECK_REFERENCE))

floorplan-check: $(CHECK_PLACED) $(CHECK_REFERENCE)
	$(FLOORPLAN_CHECK)
	$(FLOORPLAN_CHECK) --self-test

EQUIV_DIR := $(shell readlink -f $(BUILD))/equiv

# Netlists of the proofs. Give other files here, never as FINAL_NETLIST and
# the like, which would make the layout rules rebuild them. The stepping's
# netlist is named in full, because its section comes later.
EQUIV_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_FINAL_NETLIST ?= $(FINAL_NETLIST)
EQUIV_ECO_NETLIST   ?= $(BUILD)/eco/final.v

# The last netlist of CI's flow against the RTL
equiv: $(PLACED_NETLIST)
	$(call equivalence,$<,$(SYNTH_DIR)/stages,$(EQUIV_DIR)/placed,$(INTERPOLATORS),$(RTL))

equiv-synth: $(EQUIV_SYNTH_NETLIST)
	$(call equivalence,$<,$(SYNTH_DIR)/stages,$(EQUIV_DIR)/synth,$(INTERPOLATORS),$(RTL))

# Routed netlists of both revisions against the RTL
equiv-final: $(EQUIV_FINAL_NETLIST)
	$(call equivalence,$<,$(SYNTH_DIR)/stages,$(EQUIV_DIR)/final,$(INTERPOLATORS),$(RTL))

equiv-eco: $(EQUIV_ECO_NETLIST)
	$(call equivalence,$<,$(SYNTH_DIR)/stages,$(EQUIV_DIR)/eco,$(INTERPOLATORS),$(RTL))

# The stepping against the routed base, which is the reference here
equiv-eco-base: $(EQUIV_ECO_NETLIST) $(EQUIV_FINAL_NETLIST)
	$(call equivalence,$<,,$(EQUIV_DIR)/eco_base,,$(word 2,$^))

# Bounded check of the corner-turn buffer against a plain memory, outside CI
formal:
	formal/run.sh

# Units changed for power against release 2.0's start, and a faulty copy of each
formal-units:
	formal/unit_equivalence.sh
	formal/unit_equivalence.sh --mutate

# The metal levels are not placed in CI, so their patched synthesis netlist
# stands in
early: $(PLACED_DEF) $(METAL_NETLIST)
	signoff run signoff/$(TOP).toml --early $< --out $(BUILD)/signoff/$(TOP).early -j $(THREADS)
	signoff run signoff/$(TOP)_eco.toml --early $< --out $(BUILD)/signoff/$(TOP)_eco.early -j $(THREADS)
	signoff run signoff/$(TOP)_metal.toml --early $(METAL_NETLIST) --out $(BUILD)/signoff/$(TOP)_metal.early -j $(THREADS)
	signoff run signoff/$(TOP)_eco_metal.toml --early $(METAL_NETLIST) --out $(BUILD)/signoff/$(TOP)_eco_metal.early \
		-j $(THREADS)

# Lock, design, bench, coverage and mutants on the RTL
# and the same of the patched sources of release 1.2
function: $(METAL_DESIGN)
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(THREADS)
	signoff run signoff/$(TOP)_eco.toml --only lock,design --out $(BUILD)/signoff/function_eco -j $(THREADS)
	signoff run signoff/$(TOP)_metal.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function_metal \
		-j $(THREADS)
	signoff run signoff/$(TOP)_eco_metal.toml --only lock,design --out $(BUILD)/signoff/function_eco_metal -j $(THREADS)

ci: function place floorplan-check equiv early

# ----------------------------------------------------------------------------
# Automotive stepping
# ----------------------------------------------------------------------------

ECO_DIR     := $(BUILD)/eco
ECO_DB      := $(ECO_DIR)/final.odb
ECO_DEF     := $(ECO_DIR)/final.def
ECO_NETLIST := $(ECO_DIR)/final.v
ECO_GDS     := $(ECO_DIR)/final.gds

.PHONY: eco eco-gds

eco: $(ECO_DB)

$(ECO_DB) $(ECO_DEF) $(ECO_NETLIST) &: $(FINAL_DB) flow/eco.tcl flow/settings.tcl flow/timing.tcl \
		$(FUNC_SDC) $(SHIFT_SDC) constraints/eco.sdc
	mkdir -p $(ECO_DIR)
	$(LAYOUT_ENV) ECO_DIR=$(ECO_DIR) $(call layout,flow/eco.tcl,$(ECO_DIR)/eco.log)

eco-gds: $(ECO_GDS)

$(ECO_GDS): $(ECO_DEF) scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< $(GDS_VIEWS) --out $@

# ----------------------------------------------------------------------------
# Release 1.2: range start on the spare cells, metal only
# ----------------------------------------------------------------------------

# The patch goes onto a copy of the released sources, whose bench reads its
# cases from the copy
METAL_SOURCE_FILES := $(RTL) $(shell find tb model tests -type f) design.json

$(METAL_DESIGN): $(METAL_PATCH) $(METAL_SOURCE_FILES) scripts/patched_design.py
	rm -rf $(METAL_SOURCE) && mkdir -p $(METAL_SOURCE)
	cp -r rtl tb model tests design.json $(METAL_SOURCE)/
	patch -d $(METAL_SOURCE) -p1 --quiet --no-backup-if-mismatch < $(METAL_PATCH)
	python3 scripts/patched_design.py $@ --root $(METAL_SOURCE)

METAL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: metal metal-source metal-synth metal-start-check metal-gds

metal-source: $(METAL_DESIGN)

metal-synth: $(METAL_NETLIST)

$(METAL_NETLIST): $(METAL_DESIGN) $(FUNC_SDC) tools/synth.tcl
	mkdir -p $(METAL_SYNTH_DIR)
	$(call synthesize,$(METAL_SYNTH_DIR),$(INTERPOLATORS),$(FUNC_SDC),$(METAL_RTL))

# The change on its own, mapped onto the spare cells' functions
$(CHANGE_LIST): eco/range_start_change.sv flow/settings.tcl scripts/change_list.py tools/tools.mk
	mkdir -p $(CHANGE_DIR)
	$(call synthesize_change,$(CHANGE_DIR),$<)
	python3 scripts/change_list.py $(CHANGE_DIR)/change.v --out $@

# A metal change holds only on release 1.1's base layers, so each start
# layout must be the released one. A copy with one added line must fail.
$(METAL_DIR)/start.ok: $(FINAL_DEF) $(ECO_DEF) $(START_SUMS)
	mkdir -p $(METAL_DIR)
	sha256sum --check $(START_SUMS)
	cp $(FINAL_DEF) $(METAL_DIR)/start_changed.def
	sed -i '0,/^COMPONENTS/s//#\n&/' $(METAL_DIR)/start_changed.def
	sed -n '1s|$(FINAL_DEF)|$(METAL_DIR)/start_changed.def|p' $(START_SUMS) > $(METAL_DIR)/start_changed.sha256
	if sha256sum --check --status $(METAL_DIR)/start_changed.sha256; then \
		echo "metal-start-check: a changed start DEF was not caught" >&2; exit 1; \
	else echo "metal-start-check: a changed start DEF is caught"; fi
	rm $(METAL_DIR)/start_changed.def
	touch $@

metal-start-check: $(METAL_DIR)/start.ok

START_DIR_base := $(FLOW_DIR)
START_DIR_eco  := $(ECO_DIR)
METAL_SDC_base :=
METAL_SDC_eco  := constraints/eco.sdc

metal: $(METAL_REVISIONS:%=$(METAL_DIR)/%/final.odb) metal-gds

$(METAL_DIR)/%/final.odb $(METAL_DIR)/%/final.def $(METAL_DIR)/%/final.v $(METAL_DIR)/%/spares_used.tsv &: \
		$(METAL_DIR)/start.ok $(CHANGE_LIST) flow/metal.tcl flow/settings.tcl flow/timing.tcl \
		$(FUNC_SDC) $(SHIFT_SDC) constraints/eco.sdc
	mkdir -p $(METAL_DIR)/$*
	$(LAYOUT_ENV) METAL_START_DIR=$(START_DIR_$*) METAL_DIR=$(METAL_DIR)/$* CHANGE_LIST=$(CHANGE_LIST) \
		METAL_EXTRA_SDC=$(METAL_SDC_$*) $(call layout,flow/metal.tcl,$(METAL_DIR)/$*/metal.log)

metal-gds: $(METAL_REVISIONS:%=$(METAL_DIR)/%/final.gds)

.PRECIOUS: $(METAL_DIR)/%/final.odb $(METAL_DIR)/%/final.def $(METAL_DIR)/%/final.v $(METAL_DIR)/%/spares_used.tsv

$(METAL_DIR)/%/final.gds: $(METAL_DIR)/%/final.def scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< $(GDS_VIEWS) --out $@

# The specification's table of the change's cells, which is committed
.PHONY: change-table

change-table: $(METAL_REVISIONS:%=$(METAL_DIR)/%/spares_used.tsv) $(CHANGE_LIST) scripts/change_table.py
	python3 scripts/change_table.py --change $(CHANGE_DIR)/change.v \
		--used $(METAL_DIR)/base/spares_used.tsv --names base --used $(METAL_DIR)/eco/spares_used.tsv --names stepping \
		--def $(METAL_DIR)/base/final.def --out doc/range_start_cells.rst

# Checks of each metal layout against the release 1.1 layout it started from
START_DEF_base := $(FINAL_DEF)
START_DEF_eco  := $(ECO_DEF)

# The metal levels' frozen Metal1 exceptions, which are committed: the nets
# that gained or lost a Via1 cut on an existing Metal1 pin
.PHONY: frozen-except
LEVEL_base := $(TOP)_metal
LEVEL_eco  := $(TOP)_eco_metal
TITLE_base := Nets whose Via1 cuts the metal change of the base revision moved
TITLE_eco  := Nets whose Via1 cuts the metal change of the stepping moved

frozen-except: $(METAL_REVISIONS:%=$(METAL_DIR)/%/final.def) scripts/frozen_except.py
	$(foreach revision,$(METAL_REVISIONS),python3 scripts/frozen_except.py --start $(START_DEF_$(revision)) \
		--final $(METAL_DIR)/$(revision)/final.def --keep 'spare_*' --title '$(TITLE_$(revision))' \
		--out signoff/$(LEVEL_$(revision)).except.toml &&) true

METAL_FLOORPLAN_CHECKS := $(METAL_REVISIONS:%=metal-floorplan-check-%)
METAL_BUDGET_CHECKS    := $(METAL_REVISIONS:%=metal-budget-%)
METAL_SCAN_CHECKS      := $(METAL_REVISIONS:%=metal-scan-shift-%)
METAL_LAYER_CHECKS     := $(METAL_REVISIONS:%=metal-layer-check-%)
START_GDS_base         := $(FINAL_GDS)
START_GDS_eco          := $(ECO_GDS)

.PHONY: metal-checks $(METAL_FLOORPLAN_CHECKS) $(METAL_BUDGET_CHECKS) $(METAL_SCAN_CHECKS) $(METAL_LAYER_CHECKS)

metal-checks: $(METAL_FLOORPLAN_CHECKS) $(METAL_BUDGET_CHECKS) $(METAL_SCAN_CHECKS) $(METAL_LAYER_CHECKS)

# Sign-off's [frozen] layers judges Metal1 net by net, with the change's nets
# excepted, so the merged masks that must stay are compared here as well
$(METAL_LAYER_CHECKS): metal-layer-check-%: $(METAL_DIR)/%/final.gds
	$(KLAYOUT_PYTHON) checks/layer_compare.py --start $(START_GDS_$*) --changed $< --changeable
	$(KLAYOUT_PYTHON) checks/layer_compare.py --start $(START_GDS_$*) --changed $< --self-test

$(METAL_FLOORPLAN_CHECKS): metal-floorplan-check-%: $(METAL_DIR)/%/final.def $(METAL_DIR)/%/spares_used.tsv
	python3 checks/floorplan_check.py --floorplan $(FLOW_DIR)/floorplan.def --placed $< \
		--reference $(START_DEF_$*) --used $(METAL_DIR)/$*/spares_used.tsv
	python3 checks/floorplan_check.py --floorplan $(FLOW_DIR)/floorplan.def --placed $< \
		--reference $(START_DEF_$*) --used $(METAL_DIR)/$*/spares_used.tsv --self-test

$(METAL_BUDGET_CHECKS): metal-budget-%: $(METAL_DIR)/%/final.def $(METAL_DIR)/%/spares_used.tsv
	python3 checks/eco_budget.py --metal --base $(START_DEF_$*) --eco $< --used $(METAL_DIR)/$*/spares_used.tsv
	python3 checks/eco_budget.py --metal --base $(START_DEF_$*) --eco $< --used $(METAL_DIR)/$*/spares_used.tsv \
		--self-test

$(METAL_SCAN_CHECKS): metal-scan-shift-%: $(METAL_DIR)/%/final.v
	python3 checks/scan_shift.py --netlist $< --work $(CHECKS_DIR)/metal_$*/scan_shift \
		--simulate '$(call simulate_netlist,scan_shift_tb)'
	python3 checks/scan_shift.py --netlist $< --work $(CHECKS_DIR)/metal_$*/scan_shift \
		--simulate '$(call simulate_netlist,scan_shift_tb)' --self-test

# Proofs of release 1.2: every word but 8 and the datapath as in release 1.1,
# both RTLs from reset behind a filter of word 8 requests, and the routed
# metal netlists against the patched RTL
.PHONY: equiv-release-1-1 equiv-metal equiv-eco-metal

equiv-release-1-1: $(METAL_DESIGN) formal/word_8_filter.sv
	$(call release_equivalence,$(EQUIV_DIR)/release_1_1,$(INTERPOLATORS),$(FUNC_SDC),$(RTL),$(METAL_RTL),formal/word_8_filter.sv,\
		clk_core clk_cfg,rst_core_n=0 rst_cfg_n=0,scan_out)

# The whole block's proof above ends undecided, so the claim is also proved
# in parts by formal/release.sh, with a copy whose decode aliases word 9 to
# word 8 that must fail. The units outside those parts must be the same text
# in both releases, and the top may differ only in the range start's wiring.
.PHONY: formal-release equiv-release-units

formal-release: $(METAL_DESIGN) equiv-release-units
	formal/release.sh
	formal/release.sh --mutate

equiv-release-units: $(METAL_DESIGN)
	for file in $(filter-out rtl/register_file.sv rtl/cfar_control.sv rtl/$(TOP).sv,$(RTL)); do \
		cmp $$file $(METAL_SOURCE)/$$file || exit 1; done
	sed 's/,$$//' rtl/$(TOP).sv | grep -v range_start > $(METAL_DIR)/top_1_1.sv
	sed 's/,$$//' $(METAL_SOURCE)/rtl/$(TOP).sv | grep -v range_start > $(METAL_DIR)/top_1_2.sv
	diff $(METAL_DIR)/top_1_1.sv $(METAL_DIR)/top_1_2.sv || \
		{ echo "equiv-release-units: the top changed beyond the range start" >&2; exit 1; }
	echo "equiv-release-units: every other unit is the same text in both releases"

# The routed metal netlists against the patched RTL end undecided: the copy
# flops hang on five spare clock gates where the RTL has the settings gate,
# and the checker finds no partner for them. The chain through the patched
# synthesis netlist covers them: that netlist against the patched RTL here,
# and the routed netlists against it in sign-off's equiv check.
.PHONY: equiv-metal-synth

equiv-metal-synth: $(METAL_NETLIST)
	$(call equivalence,$<,$(METAL_SYNTH_DIR)/stages,$(EQUIV_DIR)/metal_synth,$(INTERPOLATORS),$(METAL_RTL))

equiv-metal: $(METAL_DIR)/base/final.v $(METAL_NETLIST)
	$(call equivalence,$<,$(METAL_SYNTH_DIR)/stages,$(EQUIV_DIR)/metal,$(INTERPOLATORS),$(METAL_RTL))

equiv-eco-metal: $(METAL_DIR)/eco/final.v $(METAL_NETLIST)
	$(call equivalence,$<,$(METAL_SYNTH_DIR)/stages,$(EQUIV_DIR)/eco_metal,$(INTERPOLATORS),$(METAL_RTL))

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

# Threads of each sign-off run, apart from the layout's, whose results depend on
# its thread count
SIGNOFF_JOBS ?= $(THREADS)

SIGNOFF_CHECKS := check-scan-shift check-reset-state check-idle-power check-clock-tree check-utilization \
	floorplan-check

# The stepping's checks read its own layout and parasitics, in a folder of their own
ECO_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)_eco
ECO_CHECK_FILES := CHECK_NETLIST=$(ECO_NETLIST) CHECK_DEF=$(ECO_DEF) CHECK_PLACED=$(ECO_DEF) CHECK_REFERENCE=$(FINAL_DEF) \
	CHECK_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef CHECKS_DIR=$(CHECKS_DIR)/eco

# The metal revisions' checks likewise, with the floorplan, budget and scan
# checks that judge the change against release 1.1
METAL_LAYOUT_CHECKS := check-reset-state check-idle-power check-clock-tree check-utilization
METAL_CHECK_FILES_base = CHECK_NETLIST=$(METAL_DIR)/base/final.v CHECK_DEF=$(METAL_DIR)/base/final.def \
	CHECK_SPEF=$(BUILD)/signoff/$(TOP)_metal/parasitics/slow_1p08V_125C.spef CHECKS_DIR=$(CHECKS_DIR)/metal_base
METAL_CHECK_FILES_eco = CHECK_NETLIST=$(METAL_DIR)/eco/final.v CHECK_DEF=$(METAL_DIR)/eco/final.def \
	CHECK_SPEF=$(BUILD)/signoff/$(TOP)_eco_metal/parasitics/slow_1p08V_125C.spef CHECKS_DIR=$(CHECKS_DIR)/metal_eco

# Checks that span the revisions, the hand-off views and the proofs of the
# routed netlists
REVISION_CHECKS := check-eco-budget feed-points-check check-views views-power \
	equiv-synth equiv-final equiv-eco equiv-eco-base equiv-metal-synth formal-release
LEVELS := $(TOP) $(TOP)_eco $(TOP)_metal $(TOP)_eco_metal

.PHONY: signoff signoff-base signoff-eco signoff-metal-base signoff-metal-eco check-eco-budget $(SIGNOFF_CHECKS)

# The checks run whatever the sign-off verdicts, and any failure fails the
# target. The verdicts wait in files, so that make -n, which runs every line
# that calls make, does not start a sign-off run. With make -j2 or -j4 the
# levels are judged side by side.
signoff: signoff-base signoff-eco signoff-metal-base signoff-metal-eco
	status=0; \
	$(MAKE) -k $(SIGNOFF_CHECKS) CHECK_PLACED=$(FINAL_DEF) CHECK_REFERENCE=$(PLACED_DEF) || status=1; \
	$(MAKE) -k $(SIGNOFF_CHECKS) $(ECO_CHECK_FILES) || status=1; \
	$(MAKE) -k $(METAL_LAYOUT_CHECKS) $(METAL_CHECK_FILES_base) || status=1; \
	$(MAKE) -k $(METAL_LAYOUT_CHECKS) $(METAL_CHECK_FILES_eco) || status=1; \
	$(MAKE) -k metal-checks || status=1; \
	$(MAKE) -k $(REVISION_CHECKS) || status=1; \
	for level in $(LEVELS); do test "$$(cat $(CHECKS_DIR)/$$level.status)" = 0 || status=1; done; \
	exit $$status

signoff-base: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS)
	mkdir -p $(CHECKS_DIR)
	signoff run signoff/$(TOP).toml --out $(SIGNOFF_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
		echo $$? > $(CHECKS_DIR)/$(TOP).status

signoff-eco: $(FINAL_DEF) $(ECO_DEF) $(ECO_NETLIST) $(ECO_GDS)
	mkdir -p $(CHECKS_DIR)
	signoff run signoff/$(TOP)_eco.toml --out $(ECO_SIGNOFF_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
		echo $$? > $(CHECKS_DIR)/$(TOP)_eco.status

signoff-metal-base: $(FINAL_DEF) $(METAL_DIR)/base/final.def $(METAL_DIR)/base/final.gds $(METAL_NETLIST) $(METAL_DESIGN)
	mkdir -p $(CHECKS_DIR)
	signoff run signoff/$(TOP)_metal.toml --out $(BUILD)/signoff/$(TOP)_metal -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
		echo $$? > $(CHECKS_DIR)/$(TOP)_metal.status

signoff-metal-eco: $(ECO_DEF) $(METAL_DIR)/eco/final.def $(METAL_DIR)/eco/final.gds $(METAL_NETLIST) $(METAL_DESIGN)
	mkdir -p $(CHECKS_DIR)
	signoff run signoff/$(TOP)_eco_metal.toml --out $(BUILD)/signoff/$(TOP)_eco_metal -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
		echo $$? > $(CHECKS_DIR)/$(TOP)_eco_metal.status

check-eco-budget: $(FINAL_DEF) $(ECO_DEF)
	python3 checks/eco_budget.py --base $(FINAL_DEF) --eco $(ECO_DEF) --liberty $(SLOW_CELL_LIB)
	python3 checks/eco_budget.py --base $(FINAL_DEF) --eco $(ECO_DEF) --liberty $(SLOW_CELL_LIB) --self-test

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
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_DIR      := $(BUILD)/views
VIEW_REVISIONS := base eco metal_base metal_eco
VIEW_MODES     := func shift
VIEW_CORNERS   := slow_1p08V_125C fast_1p32V_m40C

# The stepping's layout folder and the files of its ECO, which its views carry
ECO_LAYOUT_DIR ?= $(ECO_DIR)
ECO_FILES      ?= flow/eco.tcl

# Layout, added constraints and sign-off run of each revision
LAYOUT_DIR_base  := $(FLOW_DIR)
LAYOUT_DIR_eco   := $(ECO_LAYOUT_DIR)
EXTRA_SDC_base   :=
EXTRA_SDC_eco    := constraints/eco.sdc
SIGNOFF_RUN_base := $(BUILD)/signoff/$(TOP)
SIGNOFF_RUN_eco  := $(BUILD)/signoff/$(TOP)_eco

# The metal revisions of release 1.2 carry their change and its script
METAL_FILES ?= flow/metal.tcl eco/range_start.patch eco/range_start_change.sv
LAYOUT_DIR_metal_base  := $(METAL_DIR)/base
LAYOUT_DIR_metal_eco   := $(METAL_DIR)/eco
EXTRA_SDC_metal_base   :=
EXTRA_SDC_metal_eco    := constraints/eco.sdc
SIGNOFF_RUN_metal_base := $(BUILD)/signoff/$(TOP)_metal
SIGNOFF_RUN_metal_eco  := $(BUILD)/signoff/$(TOP)_eco_metal

# $(call view_files,FOLDER) and $(call view_reports,FOLDER)
view_reports = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)/reports/timing_$(mode)_$(corner).rpt))
view_files   = $(addprefix $(1)/$(TOP),.gds .v .lef $(VIEW_MODES:%=_%.sdc) $(VIEW_CORNERS:%=_%.spef) \
	$(VIEW_CORNERS:%=_%.lib)) $(call view_reports,$(1))

VIEW_ENV = SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) EXTRA_SDC_FILES='$(EXTRA_SDC_$*)' \
	RESULTS_DIR=$(LAYOUT_DIR_$*) VIEW_DIR=$(VIEWS_DIR)/$* VIEW_WORK_DIR=$(VIEWS_DIR)/work/$* FLOW_THREADS=$(THREADS)

.PHONY: views views-base views-eco views-metal_base views-metal_eco views-power check-views

views: $(VIEW_REVISIONS:%=views-%)

views-base: $(call view_files,$(VIEWS_DIR)/base)

views-eco: $(call view_files,$(VIEWS_DIR)/eco) $(ECO_FILES:%=$(VIEWS_DIR)/eco/scripts/%)

views-metal_base: $(call view_files,$(VIEWS_DIR)/metal_base) $(METAL_FILES:%=$(VIEWS_DIR)/metal_base/scripts/%)

views-metal_eco: $(call view_files,$(VIEWS_DIR)/metal_eco) $(METAL_FILES:%=$(VIEWS_DIR)/metal_eco/scripts/%)

# Each revision takes its layout files from its own folder
.SECONDEXPANSION:

$(VIEWS_DIR)/%/$(TOP).gds: $$(LAYOUT_DIR_$$*)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/%/$(TOP).v: $$(LAYOUT_DIR_$$*)/final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/eco/scripts/%: %
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/metal_base/scripts/%: %
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/metal_eco/scripts/%: %
	mkdir -p $(@D)
	cp $< $@

# Abstract, parasitics and constraints in one session
.PRECIOUS: $(VIEWS_DIR)/work/%/model.sdc

$(addprefix $(VIEWS_DIR)/%/$(TOP),.lef $(VIEW_MODES:%=_%.sdc) $(VIEW_CORNERS:%=_%.spef)) $(VIEWS_DIR)/work/%/model.sdc &: \
		$$(LAYOUT_DIR_$$*)/final.odb $(FUNC_SDC) $(SHIFT_SDC) $$(EXTRA_SDC_$$*) flow/views.tcl flow/settings.tcl
	mkdir -p $(VIEWS_DIR)/work/$*
	$(VIEW_ENV) $(call layout,flow/views.tcl,$(VIEWS_DIR)/work/$*/views.log)

# Timing model and reports, one session a corner
$(addprefix $(VIEWS_DIR)/%/$(TOP),$(VIEW_CORNERS:%=_%.lib)) $(call view_reports,$(VIEWS_DIR)/%) &: \
		$(addprefix $(VIEWS_DIR)/%/$(TOP),$(VIEW_MODES:%=_%.sdc) $(VIEW_CORNERS:%=_%.spef)) \
		$(VIEWS_DIR)/work/%/model.sdc $$(LAYOUT_DIR_$$*)/final.odb flow/views.tcl
	for corner in $(VIEW_CORNERS); do \
		$(VIEW_ENV) VIEW_CORNER=$$corner $(call layout,flow/views.tcl,$(VIEWS_DIR)/work/$*/$$corner.log) || exit 1; \
	done

# Workload power of each revision's sign-off run. The runs take about an hour,
# so they are never started from here, and this target follows them.
views-power: $(VIEW_REVISIONS:%=$(VIEWS_DIR)/%/reports/power.rpt)

$(VIEWS_DIR)/%/reports/power.rpt: $$(SIGNOFF_RUN_$$*)/power/instances.tsv
	mkdir -p $(@D)
	cp $< $(@D)/power_instances.tsv
	awk -F'\t' 'NR > 1 { group = $$2 == "$(BANK_MASTER)" ? "SRAM macros" : "standard cells"; \
		for (column = 3; column <= 6; column++) { power[group, column] += $$column; power["total", column] += $$column } } \
		END { printf "%-16s %12s %12s %12s %12s\n", "mW", "internal", "switching", "leakage", "total"; \
			split("standard cells,SRAM macros,total", groups, ","); \
			for (row = 1; row <= 3; row++) { printf "%-16s", groups[row]; \
				for (column = 3; column <= 6; column++) printf " %12.4f", 1e3 * power[groups[row], column]; print "" } }' \
		$< > $@
	echo "from $<" >> $@

$(BUILD)/signoff/%/power/instances.tsv:
	@echo "views-power: $@ is missing; it is left by a full sign-off run of $*" >&2
	@exit 1

# Read-back of every revision, then a self-test on damaged copies of the base
check-views: views
	for revision in $(VIEW_REVISIONS); do \
		python3 checks/views.py --views $(VIEWS_DIR)/$$revision --work $(CHECKS_DIR)/views/$$revision \
			--layout '$(call layout,checks/views.tcl,{log})' || exit 1; \
	done
	python3 checks/views.py --views $(VIEWS_DIR)/base --work $(CHECKS_DIR)/views/self_test \
		--layout '$(call layout,checks/views.tcl,{log})' --self-test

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
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(ECO_DIR) $(VIEWS_DIR) $(BUILD)/counts $(EQUIV_DIR) \
		$(BUILD)/signoff/$(TOP).early $(BUILD)/signoff/$(TOP)_eco.early $(BUILD)/signoff/function \
		$(BUILD)/signoff/function_eco $(METAL_DIR) $(BUILD)/signoff/$(TOP)_metal.early \
		$(BUILD)/signoff/$(TOP)_eco_metal.early $(BUILD)/signoff/function_metal $(BUILD)/signoff/function_eco_metal
