# Linlithgow-BF

Linlithgow-BF is the cross-pixel coherent beamformer of an FMCW lidar receiver, in IHP SG13G2 at 120 MHz. It takes
the range spectra of eight receive pixels, eight complex bins per clock, transposes them in a ping-pong corner-turn
buffer of sixteen 512x32 SRAMs, forms eight beams with a spatial FFT, finds targets with a cell-averaging CFAR along
range, refines beam peaks by parabolic interpolation and sends 48-bit detection records on a valid/ready stream. A
register port on its own 25 MHz clock holds the CFAR settings and the drop counters.

<img src="runs/signoff_17.png" alt="Routed layout of the base revision, run signoff_17" width="380">
<img src="runs/signoff_17_wide.png" alt="Routed layout of the wide-bank derivative, run signoff_17" width="380">

The base revision (left) ships to the industrial customer, and the automotive stepping is the base after a
timing-only ECO. The wide-bank derivative (right) is the same function on sixteen 256x64 SRAMs, two bins a word,
timed at 135 MHz with frames back to back. Each is one flat level with the modes `func` and `shift`. doc/ holds the
Linlithgow-BF Beamformer Specification, the Port and Register Interface, the Integration Notes and the Design Review.

## Status

**Release 4.1**, commit a7548a7, mends the register port bridge so that a core reset falling at any time can no
longer make a read return another register's value, and lays out all four levels again. Run signoff_17, `make -j4
signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record` on a clean checkout of that commit beside the lock, gave
SIGNOFF PASS at the three base levels; the derivative's level was killed there when the machine ran out of memory
and was run again alone in the same checkout and build, with SIGNOFF PASS. `signoff run --release` passed on all
four. Release 4.1 is not signed off: the project's bank power and power-with-delays checks fail (signoff/pending).
The new bridge reset check (specification, section 13.3) fails on release 4.0's bridge and passes on this one.

Every project check passed but the open rows of signoff/pending. Sign-off's power figure prices each bank by
independent pin duties and is low on every level (a tool row; sign-off 1.6d was tried again and prices them as
before), so the project's bank power check fails everywhere. On counted bank accesses no level meets the module's
123.0 mW budget: the base draws 136.62 mW at 120 MHz and the derivative 139.53 mW at 135 MHz, where sign-off's
`power_mw` of 122.04 and 106.60 mW meets it. Power with delays misses its aim of 130.0 mW on the base, the stepping
and the 135 MHz grade (134.36, 134.37 and 135.15 mW); the grade's zero-delay average of 122.83 mW now meets 123.0 mW.
The derivative's clock tree now meets its limits (insertion 2.873 ns, skew 0.586 ns). The mutant survivors, each
proved equal to the design, are the other open rows.

## Targets and results

Figures come from run signoff_17; runs/ holds the table of runs and the record of each run.

| Target | Limit | 4.1 base | 4.1 stepping | 4.1 base, 135 MHz | 4.1 derivative |
|---|---|---|---|---|---|
| Throughput, `frame_cycles` / latency | 512 / 24 cycles | 512 / 22 | 512 / 22 | 512 / 22 | 512 / 22, 23 odd bins |
| Logic cells (planned about 32,000) | 64,000 | 37,246 | same netlist | same netlist | 39,712 |
| `power_mw`, typical, full load | 123.0 mW | 122.04 mW | 122.06 mW | 137.29 mW | 106.60 mW |
| The same, banks counted (own check) | 123.0 mW | 136.62 mW | 136.64 mW | 153.69 mW | 139.53 mW |
| Power with delays (estimate) | 130.0 mW (aim) | 134.36 mW | 134.37 mW | 135.15 mW average | 119.65 mW |
| Setup / hold slack | 0 ns | +1.071 / +0.114 | +1.070 / +0.069 | +0.145 / +0.114 | +0.100 / +0.063 |
| Max transition | 1.2 ns (0.9 stepping) | 1.079 ns | 0.778 ns | 1.079 ns | 1.143 ns |
| ECO instances touched / hold cells | 3% / 10% | | 39 / 1.58% | | -- / 3.35% (2,565) |
| clk_core insertion / skew, every sink | 3.0 / 0.6 ns | 2.026 / 0.573 | same | same | 2.873 / 0.586 |
| Bank clock slew / port spread | 0.2 / 0.3 ns | 0.161 / 0.131 | same | same | 0.100 / 0.206 |
| Idle power against full load | 15% | 10.7% | 10.7% | 10.7% | 11.1% |
| Static IR drop, VDD | 3% | 0.183% | 0.183% | 0.206% | 0.142% |
| Utilization, floorplan / final | 53% | 53.8% / 57.1% | same | same | 53.0% / 57.5% |
| Die area | goal | 3,912,797 um^2 | same | same | 4,455,833 um^2 (4,470,000) |
| Mutants, coverage | 85% / 70%; 90% | 30/30, 19/20; 100% | same | same | 96.7% / 85%, 4 survivors listed |
| DRC, LVS, routing, antenna, grid | clean | pass | pass | pass | pass |

## Releases

Each release is named by its commit. A release is rebuilt and judged from a clean checkout of its commit beside the
lock with `make -j4 signoff THREADS=8 SIGNOFF_JOBS=4` (Integration Notes, section 10).

| Release | Commit | Sign-off run | Holds |
|---|---|---|---|
| 1.0 | e918295 | signoff_5 | base and automotive stepping, without spare cells |
| 1.1 | 7db79bb | signoff_7 | both revisions with 53 groups of spare cells |
| 1.2 | 866f135 | signoff_9 | metal revisions with RANGE_START at word 8; metal levels not signed off |
| 1.2.1 | d50e2b4 | signoff_10 | release 1.2's change laid out again; all four levels signed off |
| 2.0 | be69366 | signoff_12 | the range start in the RTL, workload power recovered |
| 2.0.1 | bf90207 | signoff_13 | release 2.0's layouts, CFAR rewrite proved against the start |
| 2.1 | ecf434f | signoff_14 | glitch power cut by FFT stage moves and a decoded read rotation (not signed off: power with delays) |
| 3.0 | eb949a5 | signoff_15 | base laid out for a 135 MHz grade (not signed off: average power) |
| 4.0 | 95de1e0 | signoff_16 | wide-bank derivative (not signed off: clock targets, counted bank power) |
| 4.1 | a7548a7 | signoff_17 | register port bridge mended against a split core reset; every level laid out again (not signed off: counted bank power, power with delays) |

## Building and testing

    make ci

runs the checks of CI for both designs (specification, section 13.3). `.ci/run` installs what it needs and calls it.

    make -j4 signoff THREADS=8 SIGNOFF_JOBS=4

rebuilds both designs from a clean checkout to GDS and judges four levels, then runs every project check
(specification, sections 13.3 and 17.5). With `SIGNOFF_FLAGS=--record` it also writes each level's main figures into
runs/signoff.csv. `make VARIANT=wide TARGET`, or `make wide-TARGET`, builds a target of the derivative in build/wide.

| Command | Builds |
|---|---|
| `make eco` | the stepping alone |
| `make views`, `make wide-views` | hand-off views (Integration Notes, sections 8 and 11) |
| `make power-breakdown`, `make power-breakdown-timed` | standard-cell power by unit and class |
| `make gds-compare GDS_REFERENCE=DIR` | both GDS against another build, by record |
| `make feed-points` | the chip grid's feed points (Integration Notes, section 7.2) |
| `make picture PICTURE_STAGE=final` | the routed layout |
| `make formal`, `make formal-wide` | the corner-turn proofs (specification, sections 5.1 and 17.5) |
| `make check-bridge-reset` | the register port bridge against a core reset split per register (specification, section 13.3) |

The project needs the installed `signoff` command, which is its sign-off. The design is signed off only when one
`make signoff` gives its SIGNOFF PASS at every level and the project's checks pass (specification, section 13.1).
The synthesis, layout, simulation and equivalence tools, with their versions, are named in tools/, and everything
that names them lives there.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/, rtl/wide/, tb/, model/ | RTL, one module per file (the derivative's own in rtl/wide/), testbench, model |
| tests/cases/, formal/ | generated cases, and the corner-turn and release proofs |
| constraints/, flow/ | one SDC per mode, and the stages from floorplan to ECO (flow/wide/ for the derivative) |
| checks/, signoff/ | the project's checks, sign-off configuration and limits |
| doc/, runs/ | documents, run records and layout pictures |
| scripts/ | GDS merge, feed points, power breakdown, cell counts, pictures |
| tools/ | tool commands, synthesis script, versions |
