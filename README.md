# Linlithgow-BF

Linlithgow-BF is the cross-pixel coherent beamformer of an FMCW lidar receiver, in IHP SG13G2 at 120 MHz. It takes
the range spectra of eight receive pixels, eight complex bins per clock, transposes them in a ping-pong corner-turn
buffer of sixteen 512x32 SRAMs, forms eight beams with a spatial FFT, finds targets with a cell-averaging CFAR along
range, refines beam peaks by parabolic interpolation and sends 48-bit detection records on a valid/ready stream. A
register port on its own 25 MHz clock holds the CFAR settings and the drop counters.

<img src="runs/signoff_12.png" alt="Routed layout of the base revision, run signoff_12" width="420">

The block is one flat level, `linlithgow_bf`, with the modes `func` and `shift`. It has two revisions. The base
revision ships to the industrial customer. The automotive stepping is the base after a timing-only ECO, which
repairs transition to 0.9 ns and meets hold with 60 ps of uncertainty, with the clock tree, the banks and every flop
unchanged. Both carry groups of spare cells, each with a clock gate on the built clock tree, so that a late logic
fix can be made in metal only. Release 2.0 holds the range start register (word 8) in the RTL, which releases 1.2
and 1.2.1 had added in metal only, and recovers workload power at the same clock, outline and limits.
The specification, the interface description (ports, registers, frame rules and resets), the integration notes and
the design review are in doc/.

## Status

**Release 2.0.1**, commit bf90207, proves release 2.0's CFAR rewrite and the whole block against its start, and
measures workload power with delays. Its GDS of both revisions is identical to release 2.0's (commit be69366) apart
from the merge dates. Run signoff_13, `make -j2 signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record` on a clean
checkout of that commit beside the lock, gave:

    SIGNOFF PASS linlithgow_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS linlithgow_bf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

`signoff run --release` then passed on both configurations of that build (30 and 31 passed). Every project check of
`make signoff` passed on both layouts, the release proofs among them. Closed in this release: the CFAR beam's proof
against the start's beam (`make formal-cfar`), the whole block against the start's RTL by composition (`make
equiv-release-start`), the beam's environment on the block (`make formal-cfar-environment`), which also shows
control mutant 102 equivalent in functional mode, the workload power with delays (run power_4), and the idle check
computed as sign-off computes power. Open: mutant 102 stays in signoff/pending while sign-off counts it as a
survivor, and with delays the workload draws about 137.6 mW, so the power aim of 123.0 mW, met with sign-off's
zero-delay activity (122.08 mW), is missed by about 14 mW (known limits below).

The power levers, each taken where the start's breakdown showed the power, are the CFAR windows as rings of gated
entries with running reference sums, event gates on the drop counters and the writer's chirp and tag registers,
leaf clusters of the clock tree filled to the fanout limit, and a denser placement (runs power_1 to power_3, and the
specification, section 16). Each spare group's clock gate is now a sink of the built clock tree, which costs about
1.2 mW of clock power.

## Targets and results

The figures of release 2.0 come from run signoff_12 and hold for release 2.0.1, whose layout is the same, but for
the idle power, which comes from run signoff_13; those of its start (commit e4acbd7, the range start rolled in
and nothing else changed) from run signoff_11, whose ECO rows give its stepping. Power figures are sign-off's workload power at the typical corner;
the standard cells' breakdown by class and unit is in runs signoff_11 and signoff_12. The table of runs and the
record of each run are in runs/.

| Target | Limit | Start, base | Release 2.0, base | Release 2.0, stepping |
|---|---|---|---|---|
| Throughput, `frame_cycles` | 512 | 512 | 512 | 512 |
| Bank read to record latency | 24 cycles | 22 cycles | 22 cycles | 22 cycles |
| Logic cells (planned about 32,000) | 64,000 | 34,629 | 36,597 | same netlist |
| Workload power, typical corner | 123.0 mW (project's aim) | 130.31 mW | 122.08 mW | 122.11 mW |
| Standard cells / banks | 59.7 mW (aim) / fixed | 67.06 / 63.25 mW | 58.83 / 63.25 mW | 58.86 / 63.25 mW |
| Workload power with delays (estimate) | 123.0 mW (aim), missed | about 144.4 mW | about 137.6 mW | not simulated |
| Setup slack, slow corner | 0 ns (0.2 ns kept in hand) | +0.536 ns | +0.691 ns | +0.691 ns |
| Hold slack, every corner and mode | 0 ns at 40 ps (base), 60 ps (stepping) | +0.107 ns | +0.114 ns | +0.094 ns |
| Max transition | 1.2 ns (base), 0.9 ns (stepping) | 1.200 ns | 1.024 ns | 0.796 ns |
| Instances touched by the ECO | 3% | 68 (0.14%) | | 54 (0.11%) |
| Hold and delay cells, area share | under 10% | 2.04% | | 2.07% |
| Spare cells | 1 to 2% of area (plan) | 53 groups, 689 spares | 51 groups, 663 spares, 1.58% | same |
| clk_core insertion / skew, every sink | 3.0 / 0.6 ns | 2.189 / 0.353 ns | 2.323 / 0.314 ns | 2.339 / 0.331 ns |
| Bank clock slew, slow corner | 0.2 ns | 0.103 ns | 0.101 ns | 0.101 ns |
| Port register spread about the mean | 0.3 ns (own bound) | 0.181 ns | 0.262 ns | 0.278 ns |
| Idle power against full load | 15% | 8.5% (breakdown) | 10.7% | 10.7% |
| Static IR drop, VDD, chip feed points | 3% | 0.195% | 0.172% | 0.172% |
| Utilization, floorplan / final | 53% +/- 2 | 53.0% / 56.2% | 53.9% / 57.2% | 53.9% / 57.2% |
| Die area | 3,920,000 um^2 | 3,886,321 um^2 | same outline | same outline |
| Mutants caught | 85% all, 70% control | 30 of 30, 20 of 20 | 30 of 30, 19 of 20 | same RTL |
| Line and branch coverage | 90% | 100% / 100% | 100% / 100% | 100% / 100% |
| DRC, LVS, routing, antenna, grid | clean | pass | pass | pass |

Coverage leaves out the default branch of the configuration write decode, which the configuration clock gate makes
unreachable, with that reason in the sign-off settings.

## Equivalence

The routed netlist of each revision is proved equal to the RTL by full proofs alone. A proof passes only when the
checker exits with 0, so an undecided point or a time-out fails it. `make signoff` runs every proof in the table,
and the results below are those of run signoff_12. The sign-off command's rtl check, which rests some registers on
random cycles (see the known limits), is not part of this chain.

| Proof | Run by | Compare points |
|---|---|---|
| RTL = synthesized netlist | `make equiv-synth` | outputs, registers and SRAM pins |
| synthesized = routed base | sign-off equiv check, level `linlithgow_bf` | 82 outputs, 7,446 registers with clocks and resets, 2,496 SRAM inputs |
| RTL = routed base | `make equiv-final` | as for `equiv-synth` |
| routed base = routed stepping | `make equiv-eco-base` | outputs, register pins, SRAM and antenna diode pins |
| RTL = routed stepping | `make equiv-eco` | as for `equiv-synth` |
| synthesized = routed stepping | sign-off equiv check, level `linlithgow_bf_eco` | as for the base |

The base is covered directly by `equiv-final`, and again through the synthesized netlist. The stepping is covered
directly by `equiv-eco`, through the base by `equiv-eco-base`, and through the synthesized netlist by sign-off. Each
of the four project targets was seen to fail (NOT-EQUIVALENT) on a copy of its release 2.0 netlist with one NAND gate
of the register port bridge (`u_config_bridge._169_`) changed to a NOR gate; with a NAND of a CFAR beam or of the
detection FIFO changed instead, the search was still at work after 10 minutes and was stopped. The CFAR detect and reference-level registers that the rtl check leaves to random cycles are compare
points of these proofs.

The proofs hold `scan_en` at 0 and leave out the scan outputs, and compare the SRAMs at their pins only. With two
asynchronous clocks the checker's control rule is off, so glitches on clocks and resets and the crossings are not
looked for. The proofs against the RTL do not pair registers one to one: every behaviour of the netlist from any
power-up is shown to be one of the RTL from some power-up, at the outputs, registers and SRAM pins. The spare flops
reach no output and are free registers of the routed netlists. Fill cells are
dropped and antenna diodes are not judged.

Release 2.0's RTL is proved equal to the start's RTL (commit 36a1ebe) from both resets by composition, in the
proofs of the next table, all run by `make signoff` (run proofs_1). Each was seen to fail on a broken copy.

| Proof | Run by | Engine, result | Broken copy that fails it |
|---|---|---|---|
| Block with the beams, writer and register file as black boxes, their inputs compared and outputs shared | `make equiv-release-start` | equivalence checker, EQUIVALENT in 131 s | register port taking write data from `cfg_wdata` |
| CFAR beam against the start's beam at detect and cut_magnitude, from a core reset | `make formal-cfar` | k-induction in three parts, 7 s | running sum with a wrong tap; decision with `>=` |
| The beam's environment on the whole block (sum load after ten bins, compare load one edge later) and an even write position between frames | `make formal-cfar-environment` | k-induction, 3 s | early sum load; compare load a clock late; readout one bin short |
| Writer and register file against the start's, from reset | `make formal-units` | k-induction and PDR, 15 s | stopped chirp count; a drop counter's gate without frame drops |

The whole block without black boxes stayed undecided after 1,559 s, because the CFAR windows are rings with
running sums where the start has shift registers, and was not run again.

## Known limits of the checks

- The sign-off command's RTL check rests 50 of its 24,916 compare points (both revisions), the CFAR beams' detect
  registers among them, on 20,000 random cycles rather than on a proof (run signoff_12; release 1.1 had 231 of
  24,214). Synthesis already keeps every register under its own name, and these registers are fed by fused adder
  trees. The chain of proofs in the section above covers them without a random step.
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
- The stepping's hold slack, +0.094 ns at the fast corner with 60 ps, is the thinnest timing margin of release 2.0.
- The slack and transition targets of the stepping are judged by sign-off at its own level. The project's ECO
  budget check measures only the kept cells, the cells touched and the hold-cell area, which sign-off does not.
- Release 2.0, power: sign-off's figures and the aim come from a zero-delay workload run. With the typical corner's
  delays the workload draws about 137.6 mW on the base, so the aim of 123.0 mW is missed by about 14 mW (run
  power_4, an estimate on typical models that counts each glitch as a full transition). The magnitude stage, the
  spatial FFT, the CFAR beams and the read rotator carry nine tenths of the glitch power, and the levers that would
  remove it are named in the specification, section 16.5. The start glitches about as much (144.4 mW with delays),
  so release 2.0 saves 6.8 mW with delays. The stepping was not simulated with delays. The breakdown reads 0.84 to
  0.95% below sign-off's standard-cell figure, all of it in the banks' capture registers, whose input slews differ
  between sign-off's bank model and the kit's.
- Release 2.0, proofs: the CFAR beam's proof covers the beam from the first compare load after a core reset, reads
  its clock gates as enables and holds `scan_en` low. The proof against the start's RTL is a composition that rests
  on the unit proofs for the eight beams, the writer and the register file (run proofs_1), holds `scan_en` at 0 and
  does not look for glitches or crossings. The block-level proof of the beam's environment models `clk_core` alone,
  with the register port's one output that reaches it free.
- Release 2.0, mutants: control mutant 102 (`in_valid` stuck at 1 in a CFAR window entry's enable) survives the
  locked bench and sign-off counts it, so it stays in signoff/pending. `make formal-cfar-environment` proves it
  equivalent in functional mode: with no valid bin the write position is always even, so the faulty enable equals
  the true one in every cycle.
- Release 2.0, function after scan: the CFAR windows and running sums are cleared by the core reset only, so after
  scan a core reset must come before functional frames, or the sums disagree with their windows.
- Release 2.0, spare groups: the same placement rules give 51 groups with the new netlist, against 53 in release
  1.x, since fewer logic cells lie beyond the lattice's reach. Each gate on the clock tree costs clock power, about
  1.2 mW for all of them (run power_1). One group stands in the gap between banks B1 and B2, where no row within the
  reach was free.
- Release 2.0, outline: the floorplan keeps the start's core, so its utilization is 53.9% instead of the 53% that
  sized it, and the CFAR rings' 2,000 cells are inside that.

## Releases

Each release is named by its commit. The repository holds only the main branch, so a release is built from a
checkout of its commit.

| Release | Commit | Sign-off run | Holds |
|---|---|---|---|
| 1.0 | e918295 | signoff_5 | base and automotive stepping, without spare cells |
| 1.1 | 7db79bb | signoff_7 (figures recorded in signoff_6) | base and automotive stepping, with 53 groups of spare cells for metal-only fixes, and the stepping's ECO run again on the new base |
| 1.2 | 866f135 | signoff_9 (checks of 427c33c) | release 1.1's two revisions unchanged, and their metal revisions with RANGE_START at word 8; the metal levels are not signed off (open tool item) |
| 1.2.1 | d50e2b4 | signoff_10 | release 1.2's change laid out again, with its clock inside release 1.1's window; all four levels signed off |
| 2.0 | be69366 | signoff_12 | the range start in the RTL, both revisions laid out again with workload power recovered; the metal levels leave main |
| 2.0.1 | bf90207 | signoff_13 | release 2.0's layouts unchanged (identical GDS), with the CFAR rewrite and the block proved against the start, the power with delays measured and the idle check computed as in sign-off |

A release is rebuilt and judged from a clean checkout of its commit in a folder of its own, beside the lock, with
`make -j2 signoff THREADS=8 SIGNOFF_JOBS=7`. The lock of release 2.0 holds the bench and cases of release 1.2's
patch, so a release before 2.0 rebuilt beside it fails the lock check on those files: `signoff lock` in a checkout
of d50e2b4 reports tb/linlithgow_bf_tb.sv, tests/cases/README.rst and the two range start case files as changed or
missing, and nothing else. The limits of the two release 1.1 levels are unchanged, and the metal levels' limits
are no longer in the lock, so the lock check does not compare them. Release 1.0 is rebuilt so from commit e918295, whose
`runs/signoff.csv` holds that release's figures, so its record check compares with them. The layout is repeatable
only at the same thread count, hence `THREADS=8`. The hand-off views of a release are built by `make views` in the
same checkout and described in the integration notes, section 8. Commits after a release's commit change only
records and documents.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock and design checks of both configurations and its bench, coverage and mutant
checks on the RTL, synthesis, the floorplan and placement, the floorplan check and its self-test, the equivalence
of the placed netlist with the RTL, and the sign-off command's early checks of both configurations on the placed
DEF. `.ci/run` installs what it needs and calls it.

    make -j2 signoff THREADS=8 SIGNOFF_JOBS=7

rebuilds the base layout from a clean checkout to GDS, runs the automotive stepping's ECO on it, and judges both
levels side by side. It then runs the project's own checks on both layouts (scan shift through all nine chains,
four-state outputs after reset, idle against full-load power, clock insertion and skew with the spare gates and the
bank clock slew, utilization, and the floorplan and spare-cell rules of CI), each with a self-test that must fail
its check, then the ECO budget check, the check of the feed points against the layout, the proofs of the routed
netlists, the proofs of release 2.0 against its start with their broken copies, and the hand-off views with their
read-back check. The layout's results depend
on its thread count, so the runs are made with `THREADS=8`. `SIGNOFF_FLAGS=--record` also writes each level's main
figures into runs/signoff.csv, to be committed when a change moves them.

    make eco
    make views
    make power-breakdown
    make power-breakdown-timed

build the stepping alone, the hand-off views of both revisions, whose use is described in the integration notes,
sections 8 and 10, and the breakdown of the base's standard-cell power by unit and class (with
`BREAKDOWN_LAYOUT=build/eco BREAKDOWN_SIGNOFF=build/signoff/linlithgow_bf_eco` that of the stepping), from
zero-delay activity and from a run with the typical corner's delays. Both need a sign-off run of the layout.
`make gds-compare GDS_REFERENCE=DIR` compares both revisions' GDS with those in another build folder, record by
record without the merge dates. `make
feed-points` writes the chip grid's feed points again from the layout. `make picture PICTURE_STAGE=final` draws the
routed layout and `make spare-map` the spare groups over it. `make formal` runs the corner-turn proofs outside CI.

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and
equivalence tools named in the tools notes in tools/. Everything that names those tools lives in tools/.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated testbench cases |
| formal/ | proofs of the corner-turn buffer, of the units changed for power against release 2.0's start, of the CFAR beam's environment, and the shells of the release proof |
| constraints/ | one SDC per mode |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, final and ECO stages |
| checks/ | the project's own sign-off checks |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | runs table, run records and layout pictures |
| scripts/ | GDS merge, feed points, power breakdown, cell counts and pictures |
| tools/ | tool commands, synthesis script, versions |
