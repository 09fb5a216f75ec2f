# Linlithgow-BF

Linlithgow-BF is the cross-pixel coherent beamformer of an FMCW lidar receiver, in IHP SG13G2 at 120 MHz. It takes
the range spectra of eight receive pixels, eight complex bins per clock, transposes them in a ping-pong corner-turn
buffer of sixteen 512x32 SRAMs, forms eight beams with a spatial FFT, finds targets with a cell-averaging CFAR along
range, refines beam peaks by parabolic interpolation and sends 48-bit detection records on a valid/ready stream. A
register port on its own 25 MHz clock holds the CFAR settings and the drop counters.

<img src="runs/signoff_14.png" alt="Routed layout of the base revision, run signoff_14" width="420">

The block is one flat level, `linlithgow_bf`, with the modes `func` and `shift`. The base revision ships to the
industrial customer. The automotive stepping is the base after a timing-only ECO, which repairs transition to 0.9 ns
and meets hold with 60 ps of uncertainty, with the clock tree, the banks and every flop unchanged. doc/ holds the
Linlithgow-BF Beamformer Specification, the Port and Register Interface, the Integration Notes and the Design Review.

## Status

**Release 2.1**, commit ecf434f, takes glitch power out of both revisions with release 2.0.1's function kept cycle
for cycle at every port. Run signoff_14, `make -j2 signoff
THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record` on a clean checkout of that commit beside the lock, gave:

    SIGNOFF PASS linlithgow_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS linlithgow_bf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

`signoff run --release` then passed on both configurations of that build. Every project check of `make signoff`
passed but one: the workload power with delays is 134.87 mW (base) and 134.83 mW (stepping) against the aim of
130.0 mW, and stays open in signoff/pending with its cause (specification section 16.6). Control mutant 102 stays
listed there too.

**Release 3.0**, a 135 MHz grade of the base (level `linlithgow_bf_135`), is **not signed off**. The base laid out
at 7.407 ns with the banks clocked 0.33 ns early meets setup by 0.140 ns with 0.573 ns of skew (run grade_1), but the
grade's average power is about 124.3 mW against 123.0 mW and it draws 123.53 mW at 120 MHz. No full sign-off run.

## Targets and results

The figures of release 2.1 come from run signoff_14, those of release 2.0.1 from runs signoff_12, signoff_13 and
power_5. runs/ holds the table of runs and the record of each run.

| Target | Limit | Release 2.0.1, base | Release 2.1, base | Release 2.1, stepping |
|---|---|---|---|---|
| Throughput, `frame_cycles` | 512 | 512 | 512 | 512 |
| Bank read to record latency | 24 cycles | 22 cycles | 22 cycles | 22 cycles |
| Logic cells (planned about 32,000) | 64,000 | 36,597 | 37,284 | same netlist |
| Workload power, typical corner | 123.0 mW (aim) | 122.08 mW | 122.02 mW | 122.08 mW |
| Standard cells / banks | 59.7 mW (aim) / fixed | 58.83 / 63.25 mW | 58.77 / 63.25 mW | 58.83 / 63.25 mW |
| Workload power with delays (estimate) | 130.0 mW (aim), missed | 137.61 mW | 134.87 mW | 134.83 mW |
| Setup slack, slow corner | 0 ns (0.2 ns kept in hand) | +0.691 ns | +0.880 ns | +0.880 ns |
| Hold slack, every corner and mode | 0 ns at 40 ps (base), 60 ps (stepping) | +0.114 ns | +0.106 ns | +0.086 ns |
| Max transition | 1.2 ns (base), 0.9 ns (stepping) | 1.024 ns | 1.048 ns | 0.781 ns |
| Instances touched by the ECO | 3% | | | 60 (0.12%) |
| Hold and delay cells, area share | under 10% | | | 1.98% |
| Spare cells | 1 to 2% of area (plan) | 51 groups, 1.58% | 54 groups, 702 spares, 1.66% | same |
| clk_core insertion / skew, every sink | 3.0 / 0.6 ns | 2.323 / 0.314 ns | 2.563 / 0.322 ns | 2.567 / 0.326 ns |
| Bank clock slew, slow corner | 0.2 ns | 0.101 ns | 0.094 ns | 0.094 ns |
| Port register spread about the mean | 0.3 ns (own bound) | 0.262 ns | 0.198 ns | 0.197 ns |
| Idle power against full load | 15% | 10.7% | 10.9% | 10.9% |
| Static IR drop, VDD | 3% | 0.172% | 0.154% | 0.161% |
| Utilization, floorplan / final | 53%, at most 53.94% | 53.9% / 57.2% | 53.8% / 57.0% | same |
| Die area | 3,920,000 um^2 | 3,886,321 um^2 | 3,912,797 um^2 | same outline |
| Mutants caught | 85% all, 70% control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | same RTL |
| Line and branch coverage | 90% | 100% / 100% | 100% / 100% | 100% / 100% |
| DRC, LVS, routing, antenna, grid | clean | pass | pass | pass |

## Releases

Each release is named by its commit. The repository holds only the main branch, so a release is rebuilt and judged
from a clean checkout of its commit beside the lock, with `make -j2 signoff THREADS=8 SIGNOFF_JOBS=7` (Integration
Notes, section 10, also for releases before 2.0).

| Release | Commit | Sign-off run | Holds |
|---|---|---|---|
| 1.0 | e918295 | signoff_5 | base and automotive stepping, without spare cells |
| 1.1 | 7db79bb | signoff_7 (figures recorded in signoff_6) | base and automotive stepping, with 53 groups of spare cells for metal-only fixes, and the stepping's ECO run again on the new base |
| 1.2 | 866f135 | signoff_9 (checks of 427c33c) | release 1.1's two revisions unchanged, and their metal revisions with RANGE_START at word 8; the metal levels are not signed off (open tool item) |
| 1.2.1 | d50e2b4 | signoff_10 | release 1.2's change laid out again, with its clock inside release 1.1's window; all four levels signed off |
| 2.0 | be69366 | signoff_12 | the range start in the RTL, both revisions laid out again with workload power recovered; the metal levels leave main |
| 2.0.1 | bf90207 | signoff_13 | release 2.0's layouts unchanged (identical GDS), with the CFAR rewrite and the block proved against the start, the power with delays measured and the idle check computed as in sign-off |
| 2.1 | ecf434f | signoff_14 | glitch power cut by FFT stage moves and a decoded read rotation, both revisions laid out again in a grown outline; the aim of 130.0 mW with delays is missed |

## Building and testing

    make ci

runs the checks of CI (specification, section 13.3). `.ci/run` installs what it needs and calls it.

    make -j2 signoff THREADS=8 SIGNOFF_JOBS=7

rebuilds both revisions from a clean checkout to GDS and judges them (specification, section 13.3). With
`SIGNOFF_FLAGS=--record` it also writes each level's main figures into runs/signoff.csv, to be committed when a
change moves them. Other targets are listed below.

| Command | Builds |
|---|---|
| `make eco` | the stepping alone |
| `make views` | hand-off views of both revisions (Integration Notes, section 8) |
| `make power-breakdown`, `make power-breakdown-timed` | standard-cell power by unit and class (specification, section 16) |
| `make gds-compare GDS_REFERENCE=DIR` | both GDS against another build, by record, without merge dates |
| `make feed-points` | the chip grid's feed points (Integration Notes, section 7.2) |
| `make picture PICTURE_STAGE=final`, `make spare-map` | the routed layout, and the spare groups over it |
| `make formal` | the corner-turn proofs, outside CI (specification, section 5.1) |

The project needs the installed `signoff` command, which is its sign-off, and only its SIGNOFF PASS signs the design
off. The synthesis, layout, simulation and equivalence tools, with their versions, are named in tools/, and
everything that names them lives there.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/, tb/, model/ | RTL, one module per file, testbench, reference model and case generator |
| tests/cases/, formal/ | generated cases, and the corner-turn and release proofs |
| constraints/, flow/ | one SDC per mode, and the stages from floorplan to ECO |
| checks/, signoff/ | the project's checks, sign-off configuration and limits |
| doc/, runs/ | documents, run records and layout pictures |
| scripts/ | GDS merge, feed points, power breakdown, cell counts, pictures |
| tools/ | tool commands, synthesis script, versions |
