# ============================================================================
# tools.mk  Commands of the synthesis, layout and proof tools
# ============================================================================

THREADS ?= 4

# The including Makefile may name another bank macro first
BANK_MASTER   ?= RM_IHPSG13_1P_512x32_c2_bm_bist

KIT_LIBS      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_CELL_LIB := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_SRAM_LIB := $(KIT_LIBS)/sg13g2_sram/lib/$(BANK_MASTER)_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,OUT_DIR,INTERPOLATORS,SDC,RTL)
synthesize = THREADS=$(THREADS) BANK_MACRO=$(BANK_MASTER) gatesyn --run-record $(1)/synth.run.json tools/synth.tcl $(1) '$(2)' $(3) $(4) \
	> $(1)/synth.log 2>&1 || { grep -E 'ERROR|Warning' $(1)/synth.log | head -20; exit 1; }

# $(call synthesize_units,OUT_DIR,INTERPOLATORS,SDC,RTL)
synthesize_units = KEEP_UNIT_BORDERS=1 $(call synthesize,$(1),$(2),$(3),$(4))

# A module other than the block as the top, without parameters
# $(call synthesize_module,OUT_DIR,TOP,SDC,RTL)
synthesize_module = SYNTH_TOP=$(2) $(call synthesize,$(1),,$(3),$(4))

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SRAM_MODELS := $(KIT_LIBS)/sg13g2_sram/verilog/$(BANK_MASTER).v \
	$(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# TOP may list several modules, each of which is a root
# $(call simulate,TOP,SOURCES,PLUSARGS,SEED)
simulate = poppy sim -DFUNCTIONAL --threads $(THREADS) $(addprefix --top ,$(1)) --seed $(4) \
	$(2) $(SRAM_MODELS) $(3)

CELL_MODELS := $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Netlist runs of the checks, which add the netlist, bench and plusargs.
# The kit's flop models need no clock-to-output delay here, because a flop
# behind three clock buffers still took its neighbour's old Q in this
# simulator, where Icarus took the new one.
# $(call simulate_netlist,TOP)
simulate_netlist = poppy sim -DFUNCTIONAL -nospecify --threads $(THREADS) --top $(1) \
	$(CELL_MODELS) $(SRAM_MODELS)

# Netlist run with delays from SDF at the typical corner, for workload power.
# The power script fills in {sdf} and {scope}. The SDF holds one corner in
# the min and max fields and leaves the typ field empty, which the simulator
# then reads as no delay, so the max field is taken. Timing checks are off,
# because a first synchronizer stage would turn unknown at every violation.
# $(call simulate_netlist_timed,TOP)
simulate_netlist_timed = poppy sim -DFUNCTIONAL -notimingchecks --threads $(THREADS) --top $(1) \
	-sdf max:{scope}={sdf} $(CELL_MODELS) $(SRAM_MODELS)

# Activity in SAIF between two times in ps. The run stops at the end of the
# window and then exits with 1, so the power check judges the file instead.
ACTIVITY_WINDOW = --activity {file} --activity-scope {scope} --activity-from {start_ps} -timeout {end_ps}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(call layout,SCRIPT,LOG)
layout = env LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses paths through links, so it works in the real folder
# behind build/, with its inputs one folder below. The reference is written
# from the RTL with INTERPOLATORS given, or else from a netlist. Synthesis
# stages guide the search where they are given.
# $(call equivalence,NETLIST,STAGES,WORK_DIR,INTERPOLATORS,RTL or REFERENCE_NETLIST)
define equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	gatesyn ref --top linlithgow_bf $(if $(4),-G INTERPOLATORS=$(4)) \
		--lib $(SLOW_CELL_LIB) --lib $(SLOW_SRAM_LIB) \
		--remove-port scan_out --findings $(3)/in/ref.findings \
		-o $(3)/in/ref.v $(5) > $(3)/ref.log 2>&1
	python3 tools/equivalence_job.py --netlist $(1) $(if $(2),--stages $(2)) --work $(3) \
		--lib $(SLOW_CELL_LIB) --lib $(SLOW_SRAM_LIB) --threads $(THREADS)
	cd $(3) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		tail -5 run.log; exit $$status
endef

# ----------------------------------------------------------------------------
# Equivalence between releases
# ----------------------------------------------------------------------------

# The reference is written from the earlier RTL, and the later RTL is
# synthesized with its register names kept. Both start with the resets
# asserted for one tick of each clock. With two clocks the checker counts
# reset ticks only under settle_on: two_clocks, and then takes one. Registers
# without reset, such as the frame settings and the CFAR windows, take
# whatever value serves after the reset. Modules given as black boxes are
# left empty in both designs and paired by instance path, so their inputs
# are compare points and their outputs are free inputs shared by both.
RELEASE_PROOF_WALL ?= 1200

# $(call release_equivalence,WORK_DIR,INTERPOLATORS,SDC,REFERENCE_RTL,IMPLEMENTATION_RTL,BLACK_BOXES)
define release_equivalence
	rm -rf $(1) && mkdir -p $(1)/in $(1)/synth
	gatesyn ref --top linlithgow_bf $(if $(2),-G INTERPOLATORS=$(2)) \
		--lib $(SLOW_CELL_LIB) --lib $(SLOW_SRAM_LIB) $(foreach box,$(6),--blackbox $(box)) \
		--remove-port scan_out --findings $(1)/in/ref.findings \
		-o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1
	SYNTH_BLACKBOXES='$(6)' $(call synthesize,$(1)/synth,$(2),$(3),$(5))
	python3 tools/equivalence_job.py --netlist $(1)/synth/linlithgow_bf.v \
		--stages $(1)/synth/stages --work $(1) \
		--reset rst_core_n=0 --reset rst_cfg_n=0 \
		--reset-cycles 1 --settle-on two_clocks --unset-registers chosen_after_reset \
		--lib $(SLOW_CELL_LIB) --lib $(SLOW_SRAM_LIB) --threads $(THREADS) --wall $(RELEASE_PROOF_WALL)
	cd $(1) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		tail -5 run.log; exit $$status
endef

# A self-test passes only on a difference found, never on a refused job,
# a spent budget or an undecided point
# $(call release_difference_found,WORK_DIR)
release_difference_found = grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(1)/run.log
