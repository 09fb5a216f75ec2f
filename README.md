# Linlithgow-BF

Linlithgow-BF is the cross-pixel coherent beamformer of an FMCW lidar receiver, in IHP SG13G2 at 120 MHz. It takes
the range spectra of eight receive pixels, eight complex bins per clock, transposes them in a ping-pong corner-turn
buffer of sixteen 512x32 SRAMs, forms eight beams with a spatial FFT, finds targets with a cell-averaging CFAR along
range, refines beam peaks by parabolic interpolation and sends 48-bit detection records on a valid/ready stream. A
register port on its own 25 MHz clock holds the CFAR settings and the drop counters.

<img src="runs/signoff_15.png" alt="Routed layout of the base revision, run signoff_15" width="420">

The block is one flat level, `linlithgow_bf`, with the modes `func` and `shift`. The base revision ships to the
industrial customer. The automotive stepping is the base after a timing-only ECO, which repairs transition to 0.9 ns
and meets hold with 60 ps of uncertainty, with the clock tree, the banks and every flop unchanged. doc/ holds the
Linlithgow-BF Beamformer Specification, the Port and Register Interface, the Integration Notes and the Design Review.

## Status

**Release 3.0**, commit eb949a5, lays the base out again so that it also runs `clk_core` at 135 MHz (7.407 ns, level
`linlithgow_bf_135`), with the banks clocked ahead of their capture registers; the RTL is release 2.1's. Run
signoff_15, `make -j3 signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record` on a clean checkout of that commit
beside the lock, gave SIGNOFF PASS at all three levels, and `signoff run --release` passed on all three. Every
project check passed but four power aims, listed in signoff/pending with their causes: the power with delays at
120 MHz (135.10 mW on both revisions, aim 130.0 mW), and the grade's average power at one frame per 576 cycles,
123.65 mW at zero delay (aim 123.0 mW) and 135.96 mW with delays (aim 130.0 mW). The base and the stepping are
signed off at 120 MHz; **the 135 MHz grade is not signed off**, since its average power misses its aim. Control
mutant 102 stays listed too. Open weaknesses: skew 0.584 ns and bank clock slew 0.176 ns sit close to their limits
(0.6 and 0.2 ns), and 120 MHz power is 0.21 mW under its aim (runs grade_2, signoff_15).

## Targets and results

Release 3.0's figures come from run signoff_15, release 2.1's from run signoff_14. runs/ holds the table of runs and
the record of each run.

| Target | Limit | 2.1 base | 3.0 base | 3.0 stepping | 3.0 base, 135 MHz |
|---|---|---|---|---|---|
| Throughput, `frame_cycles` | 512 | 512 | 512 | 512 | 512 |
| Bank read to record latency | 24 cycles | 22 | 22 | 22 | 22 |
| Logic cells (planned about 32,000) | 64,000 | 37,284 | 37,284 | same netlist | same netlist |
| Workload power, typical | 123.0 mW (aim) | 122.02 mW | 122.79 mW | 122.82 mW | 138.14 mW full load |
| Grade's average, 1 frame per 576 cycles | 123.0 mW (aim), missed | | | | 123.65 mW |
| Power with delays (estimate) | 130.0 mW (aim), missed | 134.87 mW | 135.10 mW | 135.10 mW | 135.96 mW average |
| Setup slack, slow corner | 0 ns | +0.880 ns | +1.047 ns | +1.047 ns | +0.121 ns |
| Hold slack, every corner and mode | 0 ns at 40 ps (60 ps stepping) | +0.106 ns | +0.101 ns | +0.081 ns | +0.101 ns |
| Max transition | 1.2 ns (0.9 ns stepping) | 1.048 ns | 1.042 ns | 0.809 ns | 1.042 ns |
| Instances touched by the ECO / hold cells | 3% / under 10% | | | 43 (0.08%) / 1.80% | |
| Spare cells | 1 to 2% of area (plan) | 54 groups, 1.66% | 58 groups, 1.77% | same | same |
| clk_core insertion / skew, every sink | 3.0 / 0.6 ns | 2.563 / 0.322 ns | 2.386 / 0.584 ns | 2.386 / 0.584 ns | same |
| Bank offsets (planned) / bank clock slew | 0.25 ns / 0.2 ns | -- / 0.094 ns | 0.268-0.472 / 0.176 ns | same | same |
| Port register spread about the mean | 0.3 ns (own bound) | 0.198 ns | 0.189 ns | 0.189 ns | 0.189 ns |
| Idle power against full load | 15% | 10.9% | 11.6% | 11.5% | 11.5% |
| Static IR drop, VDD | 3% | 0.154% | 0.179% | 0.178% | 0.201% |
| Utilization, floorplan / final | 53%, at most 53.94% | 53.8% / 57.0% | 53.8% / 57.3% | same | same |
| Die area | 3,920,000 um^2 | 3,912,797 um^2 | 3,912,797 um^2 | same | same |
| Mutants caught, line and branch coverage | 85% all, 70% control; 90% | 30/30, 19/20; 100% | same | same | same |
| DRC, LVS, routing, antenna, grid | clean | pass | pass | pass | pass |

## Releases

Each release is named by its commit. The repository holds only the main branch, so a release is rebuilt and judged
from a clean checkout of its commit beside the lock, with `make -j3 signoff THREADS=8 SIGNOFF_JOBS=5` (Integration
Notes, section 10, also for releases before 2.0).

| Release | Commit | Sign-off run | Holds |
|---|---|---|---|
| 1.0 | e918295 | signoff_5 | base and automotive stepping, without spare cells |
| 1.1 | 7db79bb | signoff_7 | both revisions with 53 groups of spare cells |
| 1.2 | 866f135 | signoff_9 | metal revisions with RANGE_START at word 8; metal levels not signed off |
| 1.2.1 | d50e2b4 | signoff_10 | release 1.2's change laid out again; all four levels signed off |
| 2.0 | be69366 | signoff_12 | the range start in the RTL, workload power recovered; metal levels leave main |
| 2.0.1 | bf90207 | signoff_13 | release 2.0's layouts, CFAR rewrite proved against the start |
| 2.1 | ecf434f | signoff_14 | glitch power cut by FFT stage moves and a decoded read rotation |
| 3.0 | eb949a5 | signoff_15 | base laid out for a 135 MHz grade (not signed off: average power), both revisions signed off at 120 MHz |

## Building and testing

    make ci

runs the checks of CI (specification, section 13.3). `.ci/run` installs what it needs and calls it.

    make -j3 signoff THREADS=8 SIGNOFF_JOBS=5

rebuilds both revisions from a clean checkout to GDS and judges them at three levels, the base also at 135 MHz (specification, section 13.3). With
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
