# ============================================================================
# Makefile  Synthesis, layout and checks of the beamformer block
# ============================================================================

# The wide-bank derivative is built by the same rules from its own design
# description, in a build folder of its own: make VARIANT=wide, or the
# wide-* targets below
VARIANT ?= base
ifeq ($(VARIANT),wide)
DESIGN      := design_wide.json
BANK_MASTER := RM_IHPSG13_1P_256x64_c2_bm_bist
BUILD       := build/wide
LEVEL       := linlithgow_bf_wide
VARIANT_SETTINGS := flow/wide/settings.tcl
else
DESIGN      := design.json
BANK_MASTER := RM_IHPSG13_1P_512x32_c2_bm_bist
BUILD       := build
LEVEL       := linlithgow_bf
VARIANT_SETTINGS :=
endif

# The layout scripts and every check that reads the layout's settings take
# the derivative's own over the base's
export FLOW_VARIANT_SETTINGS := $(VARIANT_SETTINGS)

include tools/tools.mk

TOP           := linlithgow_bf
RTL           := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
TOP_RTL       := $(lastword $(RTL))
# The build follows the top's default unless a value is given
INTERPOLATORS ?= $(shell sed -n 's/.*parameter int INTERPOLATORS *= *\([0-9]*\).*/\1/p' $(TOP_RTL))
FUNC_SDC      := constraints/func.sdc
SHIFT_SDC     := constraints/shift.sdc

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The base layout is also graded at 135 MHz. That grade's level takes the
# design description with clk_core at its period, so that every bench run and
# the workload's power are at that clock.
GRADE_PERIOD := 7.407
GRADE_DESIGN  = $(BUILD)/design_135.json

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

# The stepping's, the hand-off views' and the unit placement's scripts don't
# touch the base layout
BASE_FLOW_SCRIPTS := $(filter-out flow/eco.tcl flow/views.tcl flow/unit_place.tcl,$(wildcard flow/*.tcl)) \
	$(VARIANT_SETTINGS)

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

# Release 2.0's RTL, as release 2.0.1 holds it, against the start's, the
# commit that rolled the range start into the RTL, from both resets. Release
# 2.1 reaches the start through its own proof against release 2.0.1 below. The units changed for power are
# black boxes in both designs and stand on their own proofs (formal-cfar
# and formal-units), so the checker proves the rest of the block with the
# boxes' inputs compared and their outputs shared.
START_COMMIT   := 36a1ebe
PREVIOUS_COMMIT := bf90207
START_SOURCE   := $(BUILD)/start_source
PREVIOUS_SOURCE := $(BUILD)/previous_source
COMPOSED_START := $(BUILD)/start_composed
BROKEN_SOURCE  := $(BUILD)/broken_source
RELEASE_BOXES  := cfar_beam_box spectra_writer_box register_file

# The beams and the writer are shells around their boxes in both designs.
# The release shells pass on an output only in the cycles where the unit's
# proof compares it, and a free value otherwise, so the block must not read
# it then. The shells take the units' port lists from the release RTL.
COMPOSITION    := $(BUILD)/release_composition
UNIT_BOXES     := $(COMPOSITION)/beam_box.sv $(COMPOSITION)/writer_box.sv
START_SHELLS   := $(COMPOSITION)/beam_start_shell.sv $(COMPOSITION)/writer_start_shell.sv
RELEASE_SHELLS := $(COMPOSITION)/beam_release_shell.sv $(COMPOSITION)/writer_release_shell.sv
BLOCK_RTL      := $(filter-out rtl/cfar_beam.sv rtl/spectra_writer.sv,$(RTL))
START_PROOF    := $(BLOCK_RTL:%=$(COMPOSED_START)/%) $(UNIT_BOXES) $(START_SHELLS)
RELEASE_PROOF  := $(BLOCK_RTL:%=$(PREVIOUS_SOURCE)/%) $(UNIT_BOXES) $(RELEASE_SHELLS)
BROKEN_PROOF   := $(BLOCK_RTL:%=$(BROKEN_SOURCE)/%) $(UNIT_BOXES) $(RELEASE_SHELLS)

.PHONY: equiv-release-start equiv-release-start-self-test

# $(call checkout,COMMIT,DIR)
checkout = rm -rf $(2) && mkdir -p $(2) && git archive $(1) rtl design.json | tar -x -C $(2)

$(START_SOURCE)/design.json:
	$(call checkout,$(START_COMMIT),$(START_SOURCE))

# The release beam has a reset pin that the start's lacks. The start's top
# joins the pin of its beam shell to the core reset, so that the pin is a
# compare point and the release must drive it from the same reset that the
# beam's own proof starts from.
$(COMPOSED_START)/design.json: $(START_SOURCE)/design.json
	rm -rf $(COMPOSED_START) && cp -r $(START_SOURCE) $(COMPOSED_START)
	sed -i '/cfar_beam u_cfar_beam (/,/\.clk/s/^\( *\)\.clk .*$$/&\n\1.rst_n              (core_reset_n),/' \
		$(COMPOSED_START)/rtl/linlithgow_bf.sv
	grep -q '\.rst_n              (core_reset_n),' $(COMPOSED_START)/rtl/linlithgow_bf.sv

# $(call port_list,MODULE,RTL,INCLUDE)
port_list = sed -n '/^module $(1) (/,/^);/p' $(2) | sed '1d;$$d' > $(3) && test -s $(3)

$(COMPOSITION)/beam_ports.svh $(COMPOSITION)/writer_ports.svh &: $(PREVIOUS_SOURCE)/design.json \
		$(wildcard formal/release_composition/*.sv)
	rm -rf $(COMPOSITION) && mkdir -p $(COMPOSITION)
	cp formal/release_composition/*.sv $(COMPOSITION)/
	$(call port_list,cfar_beam,$(PREVIOUS_SOURCE)/rtl/cfar_beam.sv,$(COMPOSITION)/beam_ports.svh)
	$(call port_list,spectra_writer,$(PREVIOUS_SOURCE)/rtl/spectra_writer.sv,$(COMPOSITION)/writer_ports.svh)

equiv-release-start: $(COMPOSED_START)/design.json $(COMPOSITION)/writer_ports.svh
	$(call release_equivalence,$(EQUIV_DIR)/release_start,$(INTERPOLATORS),$(FUNC_SDC),$(START_PROOF),$(RELEASE_PROOF),$(RELEASE_BOXES))

# In the broken copy the register port's clk_core half takes the write data
# straight from cfg_wdata, not from the command held in clk_cfg. The bridge
# is outside the black boxes, and the fault shows at the register file's
# pins. Only a difference found passes the self-test.
equiv-release-start-self-test: $(COMPOSED_START)/design.json $(COMPOSITION)/writer_ports.svh
	rm -rf $(BROKEN_SOURCE) && mkdir -p $(BROKEN_SOURCE) && cp -r $(PREVIOUS_SOURCE)/rtl $(BROKEN_SOURCE)/
	sed -i 's/access_write_data <= command_write_data;/access_write_data <= cfg_wdata;/' $(BROKEN_SOURCE)/rtl/config_bridge.sv
	! cmp -s $(PREVIOUS_SOURCE)/rtl/config_bridge.sv $(BROKEN_SOURCE)/rtl/config_bridge.sv
	-$(MAKE) --no-print-directory equiv-release-start-broken
	if $(call release_difference_found,$(EQUIV_DIR)/release_start_broken); then \
		echo "equiv-release-start: the broken copy is caught"; \
	else echo "equiv-release-start: the broken copy was not caught" >&2; exit 1; fi

.PHONY: equiv-release-start-broken
equiv-release-start-broken:
	$(call release_equivalence,$(EQUIV_DIR)/release_start_broken,$(INTERPOLATORS),$(FUNC_SDC),$(START_PROOF),$(BROKEN_PROOF),$(RELEASE_BOXES))

# Release 2.1's RTL against release 2.0.1's, from both resets. The spatial
# FFT with the magnitude stage, and the frame reader with the read rotator,
# keep their outer boundary but no longer pair register for register, so
# each pair becomes one black box in copies of both tops and stands on its
# own group proof (formal-datapath-release, formal-reader-release). The rest
# of the block, the CFAR included, is proved here with the boxes' inputs
# compared and their outputs shared. PREVIOUS_GROUPS= gives the whole block
# without boxes.
#
# No box output is qualified. With the magnitude stage's bin, first flag and
# magnitudes passed on only with magnitude_valid, the checker found no
# relation between the CFAR registers within its budget. The group proofs
# compare the beat and magnitude fields in every cycle from their first load
# on instead. The beat fields run only into the datapath box, and its proof
# gives the released pair other values while beat_valid is low.
PREVIOUS_GROUPS    ?= datapath_group=spatial_fft,magnitude reader_group=frame_reader,read_rotator
PREVIOUS_QUALIFIED ?=
PREVIOUS_BOXES     := $(foreach group,$(PREVIOUS_GROUPS),$(firstword $(subst =, ,$(group)))_box)
PREVIOUS_PROOF_DIR ?= $(EQUIV_DIR)/release_previous
PREVIOUS_BOXED     := $(PREVIOUS_PROOF_DIR).boxed
RELEASE_DESIGN     ?= .
BROKEN_RELEASE     := $(BUILD)/broken_release

# A box output that a group proof compares only under a condition is passed
# on by the release side only then, and a free value otherwise, so the block
# must not read it in other cycles. Both tops must give the same boxes,
# since the groups keep their outer boundary.
# $(call box_groups,DESIGN_DIR,OUT_DIR,SIDE)
box_groups = python3 formal/release_composition/group_boxes.py --design $(1) --out $(2) $(3) \
	$(PREVIOUS_GROUPS:%=--group %) $(if $(PREVIOUS_GROUPS),$(PREVIOUS_QUALIFIED:%=--qualify %))

.PHONY: equiv-release-previous equiv-release-previous-self-test

$(PREVIOUS_SOURCE)/design.json:
	$(call checkout,$(PREVIOUS_COMMIT),$(PREVIOUS_SOURCE))

# Release 4.1 changed the register port bridge on purpose (specification,
# section 12.2), so release 2.0.1's RTL takes the release's bridge here. The
# bench and the bridge reset check judge the bridge.
PREVIOUS_BRIDGED := $(BUILD)/previous_bridged

$(PREVIOUS_BRIDGED)/design.json: $(PREVIOUS_SOURCE)/design.json rtl/config_bridge.sv
	rm -rf $(PREVIOUS_BRIDGED) && cp -r $(PREVIOUS_SOURCE) $(PREVIOUS_BRIDGED)
	cp rtl/config_bridge.sv $(PREVIOUS_BRIDGED)/rtl/config_bridge.sv

equiv-release-previous: $(PREVIOUS_BRIDGED)/design.json
	rm -rf $(PREVIOUS_BOXED)
	$(call box_groups,$(PREVIOUS_BRIDGED),$(PREVIOUS_BOXED)/previous)
	$(call box_groups,$(RELEASE_DESIGN),$(PREVIOUS_BOXED)/release,--release)
	diff $(PREVIOUS_BOXED)/previous/group_boxes.sv $(PREVIOUS_BOXED)/release/group_boxes.sv
	$(call release_equivalence,$(PREVIOUS_PROOF_DIR),$(INTERPOLATORS),$(FUNC_SDC),$$(cat $(PREVIOUS_BOXED)/previous/sources.txt),$$(cat $(PREVIOUS_BOXED)/release/sources.txt),$(PREVIOUS_BOXES))

# The broken copy's register file writes CFAR_SCALE from bits 8:1 of the
# write data, which shows at the reader box's inputs after one register
# write. The fault sits outside both boxes. A CFAR decision fault (>= for >)
# shows only with a peak at a magnitude equal to its threshold, and the
# checker ran out of budget before it found one. Only a difference found
# passes.
REGISTER_FAULT := s/cfar_scale          <= access_write_data\[7:0\];/cfar_scale          <= access_write_data[8:1];/

equiv-release-previous-self-test: $(PREVIOUS_BRIDGED)/design.json
	rm -rf $(BROKEN_RELEASE) && mkdir -p $(BROKEN_RELEASE)
	cp -r $(RELEASE_DESIGN)/rtl $(RELEASE_DESIGN)/design.json $(BROKEN_RELEASE)/
	sed -i "$(REGISTER_FAULT)" $(BROKEN_RELEASE)/rtl/register_file.sv
	! cmp -s $(RELEASE_DESIGN)/rtl/register_file.sv $(BROKEN_RELEASE)/rtl/register_file.sv
	-$(MAKE) --no-print-directory equiv-release-previous RELEASE_DESIGN=$(BROKEN_RELEASE) \
		PREVIOUS_PROOF_DIR=$(EQUIV_DIR)/release_previous_broken
	if $(call release_difference_found,$(EQUIV_DIR)/release_previous_broken); then \
		echo "equiv-release-previous: the broken copy is caught"; \
	else echo "equiv-release-previous: the broken copy was not caught" >&2; exit 1; fi

# The register port bridge with the core reset's fall split per register:
# every register whose input sees the reset through logic gets a view of it
# of its own, and a register that reads one of those may see it resolve a
# clock late. The bench falls the reset at each clk_core edge of an access in
# every combination of views. Its self-test runs release 4.0's bridge, whose
# command capture and read data capture sample the fall beside access_valid,
# and must find both faults.
BRIDGE_RESET_DIR    := $(BUILD)/checks/bridge_reset
BRIDGE_UNITS        := rtl/bit_synchronizer.sv rtl/clock_gate.sv sim/sg13g2_slgcp_1.v
BRIDGE_BROKEN       := $(BUILD)/checks/bridge_reset_broken
BRIDGE_BROKEN_COMMIT := 3728516

# $(call bridge_reset,WORK_DIR,BRIDGE_RTL)
define bridge_reset
	rm -rf $(1) && mkdir -p $(1)
	python3 checks/bridge_reset.py --work $(1) $(2) $(BRIDGE_UNITS)
	$(call simulate,bridge_reset_tb,$(1)/bridge_views_pkg.sv $(1)/bridge_views.v rtl/reset_synchronizer.sv \
		checks/bridge_reset_tb.sv,,1) > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.status
	grep -E '^bridge-reset: ([0-9]+ errors|PASS)' $(1)/sim.log || { echo "bridge-reset: no verdict" >&2; exit 1; }
endef

.PHONY: check-bridge-reset check-bridge-reset-self-test

check-bridge-reset:
	$(call bridge_reset,$(BRIDGE_RESET_DIR),rtl/config_bridge.sv)
	test "$$(cat $(BRIDGE_RESET_DIR)/sim.status)" = 0
	grep -q '^bridge-reset: PASS [1-9]' $(BRIDGE_RESET_DIR)/sim.log

check-bridge-reset-self-test:
	rm -rf $(BRIDGE_BROKEN)_rtl && mkdir -p $(BRIDGE_BROKEN)_rtl
	git archive $(BRIDGE_BROKEN_COMMIT) rtl/config_bridge.sv | tar -x -C $(BRIDGE_BROKEN)_rtl
	$(call bridge_reset,$(BRIDGE_BROKEN),$(BRIDGE_BROKEN)_rtl/rtl/config_bridge.sv)
	test "$$(cat $(BRIDGE_BROKEN)/sim.status)" != 0
	grep -q 'access_valid with another command' $(BRIDGE_BROKEN)/sim.log
	grep -q 'not its value' $(BRIDGE_BROKEN)/sim.log
	echo "check-bridge-reset: release 4.0's bridge is caught"

# Bounded check of the corner-turn buffer against a plain memory, outside CI
formal:
	formal/run.sh

# The derivative's corner-turn against the same memory, and its broken copies
WIDE_FORMAL_WORK    := $(abspath build/wide)/formal
WIDE_FORMAL_MUTANTS := write_rotation read_rotation parity read_enable read_set capture_enable

.PHONY: formal-wide
formal-wide:
	FORMAL_WORK=$(WIDE_FORMAL_WORK) formal/wide/run.sh
	for mutant in $(WIDE_FORMAL_MUTANTS); do \
		FORMAL_WORK=$(WIDE_FORMAL_WORK)_$$mutant formal/wide/run.sh --mutate $$mutant || exit 1; \
	done

# Units changed for power against release 2.0's start, and a faulty copy of each
.PHONY: formal-units
formal-units:
	formal/unit_equivalence.sh
	formal/unit_equivalence.sh --mutate

# The running-sum CFAR beam against the start's shift-register beam, and
# copies with a wrong tap and a wrong decision that must fail
.PHONY: formal-cfar
formal-cfar: $(START_SOURCE)/design.json
	CFAR_REFERENCE=$(START_SOURCE)/rtl/cfar_beam.sv formal/cfar_running_sum/run.sh
	CFAR_REFERENCE=$(START_SOURCE)/rtl/cfar_beam.sv formal/cfar_running_sum/run.sh --mutate

# The CFAR control's two rules and the beams' even write position between
# frames, on the whole block from reset, and a faulty copy for each
.PHONY: formal-cfar-environment
formal-cfar-environment:
	formal/cfar_environment/run.sh
	formal/cfar_environment/run.sh --mutate

# The read rotation register equal to the decode of its bin in every cycle
# on the whole block from reset, and a copy without its reset that must fail
.PHONY: formal-rotation
formal-rotation:
	formal/read_rotation/run.sh decode
	formal/read_rotation/run.sh decode --mutate

# Spatial FFT and magnitude against the pair of release 2.0.1, and copies
# with a wrong absolute value and a wrong butterfly that must fail
.PHONY: formal-datapath-release
formal-datapath-release:
	formal/datapath_release/run.sh
	formal/datapath_release/run.sh --mutate

# Frame reader and read rotator against the pair of release 2.0.1, and a
# copy with the rotation off by one that must fail
.PHONY: formal-reader-release
formal-reader-release:
	formal/read_rotation/run.sh release
	formal/read_rotation/run.sh release --mutate

ifeq ($(VARIANT),wide)

early: $(PLACED_DEF)
	signoff run signoff/$(LEVEL).toml --early $< --out $(BUILD)/signoff/$(LEVEL).early -j $(THREADS)

# Lock, design, bench and mutants on the derivative's RTL
function:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,mutants --out $(BUILD)/signoff/function -j $(THREADS)

ci: function place floorplan-check equiv early

else

early: $(PLACED_DEF) $(GRADE_DESIGN)
	signoff run signoff/$(TOP).toml --early $< --out $(BUILD)/signoff/$(TOP).early -j $(THREADS)
	signoff run signoff/$(TOP)_eco.toml --early $< --out $(BUILD)/signoff/$(TOP)_eco.early -j $(THREADS)
	signoff run signoff/$(TOP)_135.toml --early $< --out $(BUILD)/signoff/$(TOP)_135.early -j $(THREADS)

# Lock, design, bench, coverage and mutants on the RTL
function: $(GRADE_DESIGN)
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(THREADS)
	signoff run signoff/$(TOP)_eco.toml --only lock,design --out $(BUILD)/signoff/function_eco -j $(THREADS)
	signoff run signoff/$(TOP)_135.toml --only lock,design,bench --out $(BUILD)/signoff/function_135 -j $(THREADS)

# The derivative's CI runs after the base's
ci: function check-bridge-reset check-bridge-reset-self-test place floorplan-check equiv early
	$(MAKE) --no-print-directory VARIANT=wide ci

# Any target of the derivative, such as make wide-final
wide-%:
	$(MAKE) --no-print-directory VARIANT=wide $*

endif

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
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_DIR := $(BUILD)/signoff/$(LEVEL)
CHECKS_DIR  := $(BUILD)/checks

# Inputs of the checks. Give other files here, never as FINAL_DEF and the like,
# which would make the layout rules rebuild them.
CHECK_NETLIST   ?= $(FINAL_NETLIST)
CHECK_DEF       ?= $(FINAL_DEF)
CHECK_FLOORPLAN ?= $(FLOW_DIR)/floorplan.def
# Slow-corner parasitics from the sign-off run; set it empty to estimate them
CHECK_SPEF      ?= $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
CHECK_SIGNOFF   ?= $(SIGNOFF_DIR)

# --record writes the run's main figures into runs/signoff.csv, which is then
# committed; sign-off's record check compares later runs with it
SIGNOFF_FLAGS ?=

# Threads of each sign-off run, apart from the layout's, whose results depend on
# its thread count
SIGNOFF_JOBS ?= $(THREADS)

# clk_core period of the grade that a check judges, given to the testbench
ifeq ($(VARIANT),wide)
CHECK_PERIOD ?= $(GRADE_PERIOD)
else
CHECK_PERIOD ?= 8.333
endif

SIGNOFF_CHECKS := check-scan-shift check-reset-state check-idle-power check-delay-power check-clock-tree \
	check-utilization floorplan-check check-bank-power

# The checks of the 135 MHz grade, on the base layout and its own sign-off run
GRADE_SIGNOFF_DIR  := $(BUILD)/signoff/$(TOP)_135
GRADE_CHECKS       := check-idle-power check-grade-power check-grade-delay-power check-clock-tree check-bank-power
GRADE_CHECK_FILES  := CHECK_SPEF=$(GRADE_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef CHECK_SIGNOFF=$(GRADE_SIGNOFF_DIR) \
	CHECK_PERIOD=$(GRADE_PERIOD) CHECKS_DIR=$(CHECKS_DIR)/grade_135

# The stepping's checks read its own layout and parasitics, in a folder of their own
ECO_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)_eco
ECO_CHECK_FILES := CHECK_NETLIST=$(ECO_NETLIST) CHECK_DEF=$(ECO_DEF) CHECK_PLACED=$(ECO_DEF) CHECK_REFERENCE=$(FINAL_DEF) \
	CHECK_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef CHECK_SIGNOFF=$(ECO_SIGNOFF_DIR) \
	CHECKS_DIR=$(CHECKS_DIR)/eco

# Checks that span the revisions, the hand-off views and the proofs of the
# routed netlists
REVISION_CHECKS := check-eco-budget feed-points-check check-views views-power formal \
	check-bridge-reset check-bridge-reset-self-test \
	equiv-synth equiv-final equiv-eco equiv-eco-base formal-units formal-cfar formal-cfar-environment formal-rotation \
	formal-reader-release formal-datapath-release equiv-release-start equiv-release-start-self-test equiv-release-previous \
	equiv-release-previous-self-test
LEVELS := $(TOP) $(TOP)_eco $(TOP)_135

.PHONY: signoff signoff-base signoff-eco signoff-135 check-eco-budget $(SIGNOFF_CHECKS) check-grade-power \
	check-grade-delay-power

# The checks run whatever the sign-off verdicts, and any failure fails the
# target. The verdicts wait in files, so that make -n, which runs every line
# that calls make, does not start a sign-off run. With make -j2 or -j4 the
# levels are judged side by side.
ifeq ($(VARIANT),wide)

# The derivative is one level with its own layout, checks and proofs
WIDE_CHECKS := $(SIGNOFF_CHECKS) feed-points-check check-views views-power equiv-synth equiv-final formal-wide

.PHONY: signoff-level signoff-checks

signoff: signoff-level
	$(MAKE) --no-print-directory signoff-checks

signoff-level: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS)
	mkdir -p $(CHECKS_DIR)
	signoff run signoff/$(LEVEL).toml --out $(SIGNOFF_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
		echo $$? > $(CHECKS_DIR)/$(LEVEL).status

signoff-checks:
	status=0; \
	$(MAKE) -k $(WIDE_CHECKS) CHECK_PLACED=$(FINAL_DEF) CHECK_REFERENCE=$(PLACED_DEF) || status=1; \
	test "$$(cat $(CHECKS_DIR)/$(LEVEL).status)" = 0 || status=1; \
	exit $$status

else

# The derivative's level runs beside the base's, and its checks follow theirs
WIDE_MAKE = $(MAKE) --no-print-directory VARIANT=wide

.PHONY: signoff-wide

signoff: signoff-base signoff-eco signoff-135 signoff-wide
	status=0; \
	$(MAKE) -k $(SIGNOFF_CHECKS) CHECK_PLACED=$(FINAL_DEF) CHECK_REFERENCE=$(PLACED_DEF) || status=1; \
	$(MAKE) -k $(SIGNOFF_CHECKS) $(ECO_CHECK_FILES) || status=1; \
	$(MAKE) -k -j1 $(GRADE_CHECKS) $(GRADE_CHECK_FILES) || status=1; \
	$(MAKE) -k $(REVISION_CHECKS) || status=1; \
	$(WIDE_MAKE) -k signoff-checks || status=1; \
	for level in $(LEVELS); do test "$$(cat $(CHECKS_DIR)/$$level.status)" = 0 || status=1; done; \
	exit $$status

signoff-wide:
	$(WIDE_MAKE) signoff-level

endif

signoff-base: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS)
	mkdir -p $(CHECKS_DIR)
	signoff run signoff/$(TOP).toml --out $(SIGNOFF_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
		echo $$? > $(CHECKS_DIR)/$(TOP).status

signoff-eco: $(FINAL_DEF) $(ECO_DEF) $(ECO_NETLIST) $(ECO_GDS)
	mkdir -p $(CHECKS_DIR)
	signoff run signoff/$(TOP)_eco.toml --out $(ECO_SIGNOFF_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
		echo $$? > $(CHECKS_DIR)/$(TOP)_eco.status

$(GRADE_DESIGN): design.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		[clock.update(period_ns=float(sys.argv[2]), target_ns=float(sys.argv[2])) for clock in design["clocks"] if clock["port"] == "clk_core"]; \
		json.dump(design, open(sys.argv[3], "w"), indent=2)' $< $(GRADE_PERIOD) $@

signoff-135: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS) $(GRADE_DESIGN)
	mkdir -p $(CHECKS_DIR)
	signoff run signoff/$(TOP)_135.toml --out $(GRADE_SIGNOFF_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
		echo $$? > $(CHECKS_DIR)/$(TOP)_135.status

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

# Power is computed in OpenROAD, as in sign-off, because the layout tool gave
# sg13g2_sdfrbpq_1 28% less internal power for the same pin activity and slews
INSTANCE_POWER = openroad -exit -no_splash -threads $(THREADS) -log {log} {script}

POWER_ARGUMENTS = --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --spef '$(CHECK_SPEF)' \
	--simulate '$(call simulate_netlist,linlithgow_bf_tb) +period_ns=$(CHECK_PERIOD)' --window '$(ACTIVITY_WINDOW)' \
	--power '$(INSTANCE_POWER)'

check-idle-power: $(CHECK_NETLIST) $(CHECK_DEF)
	python3 checks/idle_power.py $(POWER_ARGUMENTS) --work $(CHECKS_DIR)/idle_power
	python3 checks/idle_power.py $(POWER_ARGUMENTS) --work $(CHECKS_DIR)/idle_power_self_test --self-test

# Sign-off's workload power plus the glitch power of the same layout, from
# its breakdowns with and without delays. The inner make takes the layout as
# made (-o), since this target's prerequisites made it. The self-test goes
# first, so that it runs while the figure misses the aim.
DELAY_POWER_DIR = $(CHECKS_DIR)/delay_power
DELAY_POWER     = python3 checks/delay_power.py --report $(CHECK_SIGNOFF)/report.json --zero $(DELAY_POWER_DIR) \
	--timed $(DELAY_POWER_DIR)_timed --work $(DELAY_POWER_DIR)_self_test

DELAY_POWER_BREAKDOWNS = $(MAKE) --no-print-directory -o $(CHECK_DEF) power-breakdown power-breakdown-timed \
	BREAKDOWN_NETLIST=$(CHECK_NETLIST) BREAKDOWN_DEF=$(CHECK_DEF) BREAKDOWN_SIGNOFF=$(CHECK_SIGNOFF) \
	BREAKDOWN_DIR=$(DELAY_POWER_DIR) BREAKDOWN_PERIOD=$(CHECK_PERIOD)

check-delay-power: $(CHECK_NETLIST) $(CHECK_DEF)
	$(DELAY_POWER_BREAKDOWNS)
	$(DELAY_POWER) --self-test
	$(DELAY_POWER)

# The grade's average at one frame per 576 cycles, at zero delay and with
# delays, from sign-off's run and the breakdowns at the grade's clock
GRADE_POWER = python3 checks/grade_power.py --report $(CHECK_SIGNOFF)/report.json --zero $(DELAY_POWER_DIR) \
	--timed $(DELAY_POWER_DIR)_timed --work $(DELAY_POWER_DIR)_grade_self_test

check-grade-power: $(CHECK_NETLIST) $(CHECK_DEF)
	$(DELAY_POWER_BREAKDOWNS)
	$(GRADE_POWER) --self-test
	$(GRADE_POWER)

# Runs after check-grade-power, whose breakdowns it reads
check-grade-delay-power:
	$(GRADE_POWER) --with-delays

check-clock-tree: $(CHECK_DEF)
	mkdir -p $(CHECKS_DIR)
	CHECK_DEF=$< CHECK_SPEF='$(CHECK_SPEF)' \
		$(call layout,checks/clock_tree.tcl,$(CHECKS_DIR)/clock_tree.log)
	CHECK_DEF=$< CHECK_SPEF='$(CHECK_SPEF)' CHECK_SELF_TEST=1 \
		$(call layout,checks/clock_tree.tcl,$(CHECKS_DIR)/clock_tree_self_test.log)

# Sign-off's bank power beside the workload's counted accesses times the
# macro's Liberty energies. The self-test goes first, so that it runs while
# the figures disagree.
.PHONY: check-bank-power
check-bank-power: $(CHECK_NETLIST)
	python3 checks/bank_power.py --signoff $(CHECK_SIGNOFF) --netlist $< --self-test --work $(CHECKS_DIR)/bank_power
	python3 checks/bank_power.py --signoff $(CHECK_SIGNOFF) --netlist $<

check-utilization: $(CHECK_DEF)
	python3 checks/utilization.py --floorplan $(CHECK_FLOORPLAN) --final $<
	python3 checks/utilization.py --floorplan $(CHECK_FLOORPLAN) --final $< --self-test

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_DIR      := $(BUILD)/views
# base_135 holds the base layout's views at the 135 MHz grade
ifeq ($(VARIANT),wide)
VIEW_REVISIONS := wide
else
VIEW_REVISIONS := base eco base_135
endif
VIEW_MODES     := func shift
VIEW_CORNERS   := slow_1p08V_125C fast_1p32V_m40C

# The stepping's layout folder and the files of its ECO, which its views carry
ECO_LAYOUT_DIR ?= $(ECO_DIR)
ECO_FILES      ?= flow/eco.tcl

# Layout, added constraints and sign-off run of each revision
LAYOUT_DIR_base      := $(FLOW_DIR)
LAYOUT_DIR_eco       := $(ECO_LAYOUT_DIR)
LAYOUT_DIR_base_135  := $(FLOW_DIR)
EXTRA_SDC_base       :=
EXTRA_SDC_eco        := constraints/eco.sdc
EXTRA_SDC_base_135   :=
SIGNOFF_RUN_base     := $(BUILD)/signoff/$(TOP)
SIGNOFF_RUN_eco      := $(BUILD)/signoff/$(TOP)_eco
SIGNOFF_RUN_base_135 := $(GRADE_SIGNOFF_DIR)
VIEW_PERIOD_base     := 8.333
VIEW_PERIOD_eco      := 8.333
VIEW_PERIOD_base_135 := $(GRADE_PERIOD)
LAYOUT_DIR_wide      := $(FLOW_DIR)
EXTRA_SDC_wide       :=
SIGNOFF_RUN_wide     := $(SIGNOFF_DIR)
VIEW_PERIOD_wide     := $(GRADE_PERIOD)

# $(call view_files,FOLDER) and $(call view_reports,FOLDER)
view_reports = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)/reports/timing_$(mode)_$(corner).rpt))
view_files   = $(addprefix $(1)/$(TOP),.gds .v .lef $(VIEW_MODES:%=_%.sdc) $(VIEW_CORNERS:%=_%.spef) \
	$(VIEW_CORNERS:%=_%.lib)) $(call view_reports,$(1))

VIEW_ENV = SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) EXTRA_SDC_FILES='$(EXTRA_SDC_$*)' CLK_CORE_PERIOD=$(VIEW_PERIOD_$*) \
	RESULTS_DIR=$(LAYOUT_DIR_$*) VIEW_DIR=$(VIEWS_DIR)/$* VIEW_WORK_DIR=$(VIEWS_DIR)/work/$* FLOW_THREADS=$(THREADS)

.PHONY: views views-base views-eco views-base_135 views-wide views-power check-views

views: $(VIEW_REVISIONS:%=views-%)

views-base: $(call view_files,$(VIEWS_DIR)/base)

views-eco: $(call view_files,$(VIEWS_DIR)/eco) $(ECO_FILES:%=$(VIEWS_DIR)/eco/scripts/%)

views-base_135: $(call view_files,$(VIEWS_DIR)/base_135)

views-wide: $(call view_files,$(VIEWS_DIR)/wide)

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
	python3 checks/views.py --views $(VIEWS_DIR)/$(firstword $(VIEW_REVISIONS)) --work $(CHECKS_DIR)/views/self_test \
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
ifeq ($(VARIANT),wide)
FEED_POINTS := signoff/feed_points_wide.toml
else
FEED_POINTS := signoff/feed_points.toml
endif

.PHONY: feed-points feed-points-check

feed-points:
	python3 scripts/feed_points.py --def $(FEED_DEF) --out $(FEED_POINTS)

feed-points-check:
	python3 scripts/feed_points.py --def $(FEED_DEF) --out $(FEED_POINTS) --check

# ----------------------------------------------------------------------------
# Power breakdown
# ----------------------------------------------------------------------------

# Standard-cell power by unit and class at the typical corner, from a routed
# revision and its sign-off run (BREAKDOWN_REVISION=eco for the stepping)
BREAKDOWN_REVISION ?= base
BREAKDOWN_LAYOUT   ?= $(LAYOUT_DIR_$(BREAKDOWN_REVISION))
BREAKDOWN_SIGNOFF  ?= $(SIGNOFF_RUN_$(BREAKDOWN_REVISION))
BREAKDOWN_NETLIST  ?= $(BREAKDOWN_LAYOUT)/final.v
BREAKDOWN_DEF      ?= $(BREAKDOWN_LAYOUT)/final.def
BREAKDOWN_DIR      ?= $(BUILD)/power_breakdown/$(notdir $(BREAKDOWN_LAYOUT))
BREAKDOWN_SPEF     := $(BREAKDOWN_SIGNOFF)/parasitics/typ_1p20V_25C.spef
BREAKDOWN_PERIOD   ?= 8.333

BREAKDOWN = python3 scripts/power_breakdown.py --netlist $(BREAKDOWN_NETLIST) \
	--def $(BREAKDOWN_DEF) --spef $(BREAKDOWN_SPEF) --report $(BREAKDOWN_SIGNOFF)/report.json \
	--window '$(ACTIVITY_WINDOW)' --power '$(INSTANCE_POWER)'

.PHONY: power-breakdown power-breakdown-timed

power-breakdown:
	$(BREAKDOWN) --work $(BREAKDOWN_DIR)/work --out $(BREAKDOWN_DIR) \
		--simulate '$(call simulate_netlist,linlithgow_bf_tb) +period_ns=$(BREAKDOWN_PERIOD)'

# The same with the delays of the routed layout, written at the typical
# corner from sign-off's extraction
TIMED_DIR := $(BREAKDOWN_DIR)_timed

$(TIMED_DIR)/typ.sdf: $(BREAKDOWN_DEF) $(BREAKDOWN_SPEF) scripts/write_sdf.tcl checks/read_corner.tcl $(FUNC_SDC)
	mkdir -p $(@D)
	SDF_CORNER=typ_1p20V_25C SDF_DEF=$< SDF_SPEF=$(BREAKDOWN_SPEF) SDF_FILE=$@ SDC_FILE=$(FUNC_SDC) \
		$(call layout,scripts/write_sdf.tcl,$(TIMED_DIR)/sdf.log)

power-breakdown-timed: $(TIMED_DIR)/typ.sdf
	$(BREAKDOWN) --work $(TIMED_DIR)/work --out $(TIMED_DIR) --sdf $< \
		--simulate '$(call simulate_netlist_timed,linlithgow_bf_tb) +period_ns=$(BREAKDOWN_PERIOD)'

# ----------------------------------------------------------------------------
# Glitch power of one unit
# ----------------------------------------------------------------------------

# A unit of the top (UNIT=u_magnitude) or a named group is cut out as a module
# of its own, synthesized and placed alone with a clock tree, and replayed
# with its boundary as recorded in the RTL workload run
UNIT            ?= u_magnitude
UNIT_GROUP_cfar     := u_cfar_control gen_cfar
UNIT_GROUP_datapath := u_spatial_fft u_magnitude
UNIT_DIR        := $(BUILD)/unit_glitch/$(UNIT)
UNIT_SDC        := constraints/unit.sdc

# Inputs change together after the unit's own clock tree, which reaches its
# registers 0.4 to 0.7 ns after the edge at the typical corner
UNIT_INPUT_DELAY_NS ?= 1.0

.PHONY: unit-glitch

$(UNIT_DIR)/unit_boundary.sv: rtl/$(TOP).sv design.json scripts/unit_boundary.py
	python3 scripts/unit_boundary.py --top $< --design design.json --instances $(or $(UNIT_GROUP_$(UNIT)),$(UNIT)) \
		--scope $(basename $(notdir $(BENCH))).dut --out $(@D)

$(UNIT_DIR)/recording.log: $(UNIT_DIR)/unit_boundary.sv $(RTL) $(BENCH)
	$(call simulate,$(basename $(notdir $(BENCH))) unit_recorder,$(RTL) sim/sg13g2_slgcp_1.v $(BENCH) \
		$(UNIT_DIR)/unit_recorder.sv,+test=workload,1) > $@.part 2>&1
	tail -1 $@.part | grep -qx 'BENCH PASS' && mv $@.part $@

$(UNIT_DIR)/synth/unit_boundary.v: $(UNIT_DIR)/unit_boundary.sv $(UNIT_SDC) tools/synth.tcl \
		$(filter-out rtl/$(TOP).sv,$(RTL))
	mkdir -p $(@D)
	$(call synthesize_module,$(@D),unit_boundary,$(UNIT_SDC),$(filter-out rtl/$(TOP).sv,$(RTL)) $<)

$(UNIT_DIR)/unit.def $(UNIT_DIR)/unit.v &: $(UNIT_DIR)/synth/unit_boundary.v flow/unit_place.tcl flow/settings.tcl \
		flow/scan.tcl
	SYNTH_NETLIST=$< SDC_FILE=$(UNIT_SDC) UNIT_DIR=$(UNIT_DIR) FLOW_THREADS=$(THREADS) \
		$(call layout,flow/unit_place.tcl,$(UNIT_DIR)/place.log)

$(UNIT_DIR)/typ.sdf: $(UNIT_DIR)/unit.def scripts/write_sdf.tcl checks/read_corner.tcl
	SDF_CORNER=typ_1p20V_25C SDF_DEF=$< SDF_SPEF= SDF_FILE=$@ SDC_FILE=$(UNIT_SDC) \
		$(call layout,scripts/write_sdf.tcl,$(UNIT_DIR)/sdf.log)

unit-glitch: $(UNIT_DIR)/typ.sdf $(UNIT_DIR)/unit.v $(UNIT_DIR)/recording.log
	SDC_FILE=$(UNIT_SDC) python3 scripts/unit_glitch.py --netlist $(UNIT_DIR)/unit.v --def $(UNIT_DIR)/unit.def \
		--sdf $< --replay $(UNIT_DIR)/unit_replay.sv --recording-log $(UNIT_DIR)/recording.log \
		--input-delay $(UNIT_INPUT_DELAY_NS) --work $(UNIT_DIR)/work \
		--window '$(ACTIVITY_WINDOW)' --power '$(INSTANCE_POWER)' \
		--simulate '$(call simulate_netlist,unit_replay)' --simulate-timed '$(call simulate_netlist_timed,unit_replay)'

# ----------------------------------------------------------------------------
# GDS against an earlier build
# ----------------------------------------------------------------------------

# Both revisions' GDS against those of another build folder, such as a clean
# checkout of an earlier release, record by record with the dates left out
GDS_REFERENCE ?=

.PHONY: gds-compare

gds-compare: $(FINAL_GDS) $(ECO_GDS)
	test -n "$(GDS_REFERENCE)" || { echo "gds-compare: GDS_REFERENCE must name a build folder" >&2; exit 1; }
	python3 scripts/compare_gds.py $(FINAL_GDS) $(GDS_REFERENCE)/flow/final.gds --self-test
	python3 scripts/compare_gds.py $(ECO_GDS) $(GDS_REFERENCE)/eco/final.gds

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(ECO_DIR) $(VIEWS_DIR) $(BUILD)/counts $(EQUIV_DIR) \
		$(BUILD)/signoff/$(TOP).early $(BUILD)/signoff/$(TOP)_eco.early $(BUILD)/signoff/function \
		$(BUILD)/signoff/function_eco
