# Linlithgow-BF

Linlithgow-BF is the cross-pixel coherent beamformer of an FMCW lidar receiver, in IHP SG13G2 at 120 MHz. It takes
the range spectra of eight receive pixels, eight complex bins per clock, transposes them in a ping-pong corner-turn
buffer of sixteen 512x32 SRAMs, forms eight beams with a spatial FFT, finds targets with a cell-averaging CFAR along
range, refines beam peaks by parabolic interpolation and sends 48-bit detection records on a valid/ready stream. A
register port on its own 25 MHz clock holds the CFAR settings and the drop counters.

<img src="runs/signoff_6.png" alt="Routed layout of the base revision, run signoff_6" width="420">

The block is one flat level, `linlithgow_bf`, with the modes `func` and `shift`. It has two revisions. The base
revision ships to the industrial customer. The automotive stepping is the base after a timing-only ECO, which
repairs transition to 0.9 ns and meets hold with 60 ps of uncertainty, with the clock tree, the banks and every flop
unchanged. Both carry 53 groups of spare cells, so that a late logic fix can be made in metal only. Release 1.2
adds a range start register (word 8) to both revisions by a change of metal and vias only, which gives two more
levels, `linlithgow_bf_metal` and `linlithgow_bf_eco_metal`; release 1.2.1 lays that change out again on 118 of the
689 spare cells and signs both metal levels off.
The specification, the interface description (ports, registers, frame rules and resets), the integration notes and
the design review are in doc/.

## Status

**Release 1.2.1**, commit d50e2b4, lays release 1.2's range start change (RANGE_START, word 8) out again on both
revisions, with the new flops timed on release 1.1's extraction, the change's long nets routed with free tracks
beside them, and its nets judged once more after routing. Run signoff_10, `make -j2 signoff THREADS=8
SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record` on a clean checkout of that commit beside the lock, gave:

    SIGNOFF PASS linlithgow_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS linlithgow_bf_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS linlithgow_bf_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS linlithgow_bf_eco_metal: 30 passed; not applicable: rebuilt, levels, faults, record

All four levels are signed off, and `signoff run --release` passed on all four configurations of that
build (30, 31, 31 and 31 passed). The metal levels' [frozen] item `layer/Metal1` keeps
Metal1 judged for every net and excepts by name the nets whose Via1 cuts the change moved, from a list that `make
frozen-except` writes (the specification, section 15.6); the project's layer check finds the merged Metal1,
TopVia1 and TopMetal1 unchanged. Every project check of `make signoff` passed on all four layouts. One figure that
release 1.2.1 aimed at stays short: two of the change's nets slew past 0.80 ns (known limits below). Run
signoff_10's record compares every figure with release 1.2 (run signoff_9).

The RTL of release 1.1 was frozen at commit 1c78ba2, with one change at commit 7768c47 for a failing test (the
specification, section 12.2). Release 1.2 changes no file of rtl/: its RTL, model, bench and case changes are the
patch eco/range_start.patch, which make applies to a copy.

## Targets and results

The figures of release 1.1's levels come from run signoff_10, where they equal those of runs signoff_6,
signoff_7 and signoff_9; those of the metal levels (release 1.2.1) come from run signoff_10 too. The table of runs and the record of each run are
in runs/.

| Target | Limit | Base | Stepping | Base, metal (1.2.1) | Stepping, metal (1.2.1) |
|---|---|---|---|---|---|
| Throughput, `frame_cycles` | 512 | 512 | 512 | 512 | 512 |
| Bank read to record latency | 24 cycles | 22 cycles | 22 cycles | 22 cycles | 22 cycles |
| Logic cells (planned about 32,000) | 64,000 | 34,509 | same netlist | 34,629 (patched synthesis) | same |
| Setup slack, slow corner | 0 ns | +0.741 ns | +0.740 ns | +0.742 ns | +0.743 ns |
| Hold slack, every corner and mode | 0 ns at 40 ps (base), 60 ps (stepping) | +0.051 ns | +0.071 ns | +0.049 ns | +0.069 ns |
| Max transition | 1.2 ns (base), 0.9 ns (stepping) | 1.102 ns | 0.784 ns | 1.102 ns | 0.898 ns |
| Instances touched by the ECO | 3% of 47,118 | | 56 (0.12%) | 0 cells changed (own budget check) | 0 cells changed |
| Hold and delay cells, area share | under 10% | | 2.77% | | 2.77% |
| Spare cells | 1 to 2% of area (plan) | 53 groups, 689 spares, 1.72% | same | 118 used, 571 left | 118 used, 571 left |
| clk_core insertion / skew | 3.0 / 0.6 ns | 2.303 / 0.369 ns | 2.303 / 0.369 ns | 2.301 / 0.308 ns | 2.300 / 0.305 ns |
| Port register spread about the mean | 0.3 ns (own bound) | 0.262 ns | 0.261 ns | 0.256 ns | 0.256 ns |
| Idle power against full load | 15% | 8.1% | 8.1% | 8.3% | 8.3% |
| Static IR drop, VDD, chip feed points | 3% | 0.159% | 0.159% | 0.159% | 0.159% |
| Utilization, floorplan / final | 53% +/- 2 | 53.1% / 56.4% | 53.1% / 56.4% | unchanged | unchanged |
| Die area | 3,920,000 um^2 | 3,875,128 um^2 | same outline | same outline | same outline |
| Workload power, typical corner | | 130.0 mW | 130.0 mW | 130.1 mW | 130.1 mW |
| Change nets' transition | 0.80 ns (release 1.2.1 aim) | | | 0.855 ns, 2 nets over | 0.897 ns, 1 net over |
| Masks changed against release 1.1 | Via1-Via4, Metal2-Metal5 | | | those only (own layer check) | those only |
| Mutants caught | 85% all, 70% control | 30 of 30, 20 of 20 | same RTL | 30 of 30, 20 of 20 (patched RTL) | same |
| Line and branch coverage | 90% | 100% / 100% | 100% / 100% | 100% / 100% | 100% / 100% |
| DRC, LVS, routing, antenna, grid | clean | pass | pass | pass | pass |

Coverage leaves out the default branch of the configuration write decode, which the configuration clock gate makes
unreachable, with that reason in the sign-off settings.

## Equivalence

The routed netlist of each revision is proved equal to the RTL by full proofs alone. A proof passes only when the
checker exits with 0, so an undecided point or a time-out fails it. `make signoff` runs every proof in the table,
and the results below are those of run signoff_7. The sign-off command's rtl check, which rests some registers on
random cycles (see the known limits), is not part of this chain.

| Proof | Run by | Compare points |
|---|---|---|
| RTL = synthesized netlist | `make equiv-synth` | 82 outputs, 297 register words, 2,496 SRAM pins |
| synthesized = routed base | sign-off equiv check, level `linlithgow_bf` | 82 outputs, 7,212 registers with clocks and resets, 2,496 SRAM inputs |
| RTL = routed base | `make equiv-final` | as for `equiv-synth` |
| routed base = routed stepping | `make equiv-eco-base` | 82 outputs, 36,357 register pins, 3,716 SRAM and antenna diode pins |
| RTL = routed stepping | `make equiv-eco` | as for `equiv-synth` |
| synthesized = routed stepping | sign-off equiv check, level `linlithgow_bf_eco` | as for the base |

The base is covered directly by `equiv-final`, and again through the synthesized netlist. The stepping is covered
directly by `equiv-eco`, through the base by `equiv-eco-base`, and through the synthesized netlist by sign-off. Each
of the four project targets was seen to fail on a copy of its netlist with one NAND gate of a CFAR beam changed to
a NOR gate. The CFAR detect and reference-level registers that the rtl check leaves to random cycles are compare
points of these proofs.

The proofs hold `scan_en` at 0 and leave out the scan outputs, and compare the SRAMs at their pins only. With two
asynchronous clocks the checker's control rule is off, so glitches on clocks and resets and the crossings are not
looked for. The proofs against the RTL do not pair registers one to one: every behaviour of the netlist from any
power-up is shown to be one of the RTL from some power-up, at the outputs, registers and SRAM pins. The spare flops
reach no output and are free registers of the routed netlists. Fill cells are
dropped and antenna diodes are not judged.

For release 1.2, `make equiv-metal-synth` proves the patched synthesis netlist equal to the patched RTL, and
sign-off's equiv check of each metal level proves its routed netlist equal to that netlist (runs signoff_9 and
signoff_10). The
direct proofs of the routed metal netlists and the whole-block proof against release 1.1 end undecided and are
listed in signoff/pending; `make formal-release` proves in three parts, with the open solvers, that release 1.2
adds only word 8 (known limits below).

## Known limits of the checks

- The sign-off command's RTL check rests 231 of its 24,214 compare points (232 for the stepping), in the CFAR beams'
  detect and reference-level registers and the spatial FFT's second stage, on 20,000 random cycles rather than on a
  proof (run signoff_6). Synthesis already keeps every register under its own name, and these registers are fed by
  fused adder trees. The chain of proofs in the section above covers them without a random step.
- The RTL and netlist comparisons hold `scan_en` at 0 and leave out the scan outputs. The scan shift check covers the
  chains.
- DRC and LVS treat the SRAM as a black box, and DRC did not check density. IR drop is static, and the chip's
  TopVia2 arrays at the feed points are not counted. Power leaves glitches out. The crossing check is structural:
  pulse widths and data stability rest on the bench.
- The corner-turn proofs take the SRAM as an abstract memory.
- The bench lets the start-up resets fall twice, which two-state simulation needs.
- The bench test of the clear-wins rule sees PEAK_DROPS only through reads, because the interface description
  gives no edge for a peak drop, and it assumes that reads and writes take the same number of edges after the
  register port's request is captured.
- The ECO repairs transition with the flow's own extraction, which reads slews about 14% lower than sign-off's, so
  its target is 25% below 0.9 ns. Sign-off judges the result. The flow's extraction, and so the layout's own SPEF,
  takes the platform's via resistance, a tenth of the technology LEF's. The hand-off views extract with the LEF's
  values, from rules that hold one corner, and scale the capacitance for the slow and fast corners.
- Synthesis keeps two configuration register bits (`u_register_file.cfar_scale[4]` and `[5]`) inverted although it
  is told to keep every register's polarity. The sign-off equiv and rtl checks and the proofs of the routed
  netlists pass with them.
- The spare cells' reach is measured between cell centres and group centres, not along a route, and the spare flops
  are on no scan chain, so a register added from them is not tested by scan. The groups beyond the lattice are placed
  for the logic of the first global placement.
- Global routing leaves overflow in the gaps between the banks, and the detailed router takes some nets across a gap
  the long way round. The flow repairs slew once more on the routed nets, which caught two such nets in run
  signoff_6's layout, but it does not remove the overflow.
- The base's hold slack at the bank data inputs, +0.051 ns at the fast corner, is the thinnest margin of release 1.1.
- The slack and transition targets of the stepping are judged by sign-off at its own level. The project's ECO
  budget check measures only the kept cells, the cells touched and the hold-cell area, which sign-off does not.
- Release 1.2.1, change nets: the aim of at most 0.80 ns on every net of the change is missed by the word 8
  select `range_start_033` (0.855 ns base, 0.897 ns stepping, against the stepping's limit of 0.9 ns) and by
  release 1.1's read multiplexer NAND `u_config_bridge._073_` in the base (0.812 ns). The first is one spare inverter
  that drives seven read-back gates in four groups up to 480 um apart, the second a weak gate 345 um from the
  nearest spare NOR; the groups by the register port are used up, the nearest free buffer lies 935 um off, and the
  trials of run metal_4 (a routed slew pass with buffers and inverting pairs, spaced routing, clones, repeaters,
  respacing and a change synthesized with fewer readers a net) left these two nets the worst. A later fix by the
  register port has no free buffer within about 800 um.
- Release 1.2.1, frozen list: the metal levels' exception lists are generated from the layouts and committed, so a
  layout that the stage draws otherwise needs `make frozen-except` again; sign-off fails a stale list (an unlisted
  change, or a listed name that matches none).
- Release 1.2 and 1.2.1, proofs: the direct proofs of the routed metal netlists against the patched RTL (`make
  equiv-metal`, `make equiv-eco-metal`, run again on release 1.2.1's layouts, and the base's also from both resets)
  and the proof of the whole block against release 1.1 behind the word 8 filter (`make equiv-release-1-1`, which
  compares the RTLs and was not run again) end undecided and are listed misses in signoff/pending. The routed netlists are covered by the
  chain `make equiv-metal-synth` and sign-off's equiv check, and the claim between the releases by the proof in
  parts of `make formal-release`, which assumes that a frame's first bin reaches the CFAR control first after a
  core reset (shown by the reader's own proofs, not in that run).
- Release 1.2, bench: two release 1.1 tests (`register_port` and `register_writes`) wrote word 8 as an unused address
  and had to leave it out, since word 8 is a register in release 1.2. Every other release 1.1 test runs unchanged on
  the patched RTL.
- The spare lattice is sparse where the change lands: only groups 4 and 10 lie within 300 um of the register port
  bridge. The read-back therefore loads the read multiplexer's weak last gates with up to 300 um of new wire, and the
  register, copy and reset nets run up to 1,620 um behind group buffers. Three spare groups (0, 6 and 37) have no logic
  cell within the planned 250 um reach, as the floorplan check measures it, so no fix can use them.
- The metal stage predicts the new flops' clock from release 1.1's extraction and the flow's own, which reads about
  0.07 ns below sign-off's; the clock check on sign-off's extraction judges the result. The spare gates' wires on
  clock tree nets above the leaves delay release 1.1's earliest sinks by about 0.05 ns, which is part of the lower
  skew. The spaced routing of the change's long nets moves neighbours too: 614 and 573 nets were rerouted, against
  285 and 284 in release 1.2.

## Releases

Each release is named by its commit. The repository holds only the main branch, so a release is built from a
checkout of its commit.

| Release | Commit | Sign-off run | Holds |
|---|---|---|---|
| 1.0 | e918295 | signoff_5 | base and automotive stepping, without spare cells |
| 1.1 | 7db79bb | signoff_7 (figures recorded in signoff_6) | base and automotive stepping, with 53 groups of spare cells for metal-only fixes, and the stepping's ECO run again on the new base |
| 1.2 | 866f135 | signoff_9 (checks of 427c33c) | release 1.1's two revisions unchanged, and their metal revisions with RANGE_START at word 8; the metal levels are not signed off (open tool item) |
| 1.2.1 | d50e2b4 | signoff_10 | release 1.2's change laid out again, with its clock inside release 1.1's window; all four levels signed off |

A release is rebuilt and judged from a clean checkout of its commit in a folder of its own, beside the lock, with
`make -j2 signoff THREADS=8 SIGNOFF_JOBS=7`. Release 1.0 is rebuilt so from commit e918295, whose
`runs/signoff.csv` holds that release's figures, so its record check compares with them. The layout is repeatable
only at the same thread count, hence `THREADS=8`. The hand-off views of a release are built by `make views` in the
same checkout and described in the integration notes, section 8. Commits after a release's commit change only
records and documents.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock and design checks of all four configurations and its bench, coverage and
mutant checks on the RTL of release 1.1 and on the patched RTL of release 1.2, synthesis, the floorplan and
placement, the floorplan check and its self-test, the equivalence of the placed netlist with the RTL, and the
sign-off command's early checks of the release 1.1 configurations on the placed DEF and of the metal configurations
on the patched synthesis netlist. `.ci/run` installs what it needs and calls it.

    make -j2 signoff THREADS=8 SIGNOFF_JOBS=7

rebuilds the base layout from a clean checkout to GDS, runs the automotive stepping's ECO on it, applies the
release 1.2 patch and metal change to both, and judges the four levels two at a time (four side by side ran out of
memory in 47 GB). It then runs the project's own checks on every layout (scan shift through all nine chains,
four-state outputs after reset, idle against full-load power, clock insertion and skew, utilization, and the
floorplan and spare-cell rules of CI), each with a self-test that must fail its check, then the ECO budget check,
the metal checks (used spares against the change's list, no cell changed, scan shift with the new flops, the masks
kept), the check of the feed points against the layout, the proofs, and the hand-off views with their read-back
check. The layout's results depend on its thread count, so the runs are made with `THREADS=8`.
`SIGNOFF_FLAGS=--record` also writes each level's main figures into runs/signoff.csv, to be committed when a change
moves them.

    make eco
    make views

build the stepping alone and the hand-off views of all four revisions, whose use is described in the integration
notes, sections 8 and 10. `make metal` builds both metal revisions, `make change-table` writes the specification's
table of the change's cells, and `make formal-release` runs the proof of release 1.2 against 1.1 in parts. `make
feed-points` writes the chip grid's feed points again from the layout. `make picture PICTURE_STAGE=final` draws the
routed layout and `make spare-map` the spare groups over it (with `SPARE_MAP_USED=` a used-spare list, the change's
cells and nets too), whose use the integration notes give in section 9. `make formal` runs the corner-turn proofs,
which are outside CI.

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and
equivalence tools named in the tools notes in tools/. Everything that names those tools lives in tools/.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated testbench cases |
| formal/ | proofs of the corner-turn buffer, and of release 1.2 against 1.1 |
| eco/ | release 1.2: the RTL, model, bench and case patch, the change description and release 1.1's DEF checksums |
| constraints/ | one SDC per mode |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, final, ECO and metal change stages |
| checks/ | the project's own sign-off checks |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | runs table, run records and layout pictures |
| tools/ | tool commands, synthesis script, versions |
