# Linlithgow-BF

Linlithgow-BF is the cross-pixel coherent beamformer of an FMCW lidar receiver, in IHP SG13G2 at 120 MHz. It takes
the range spectra of eight receive pixels, eight complex bins per clock, transposes them in a ping-pong corner-turn
buffer of sixteen 512x32 SRAMs, forms eight beams with a spatial FFT, finds targets with a cell-averaging CFAR along
range, refines beam peaks by parabolic interpolation and sends 48-bit detection records on a valid/ready stream. A
register port on its own 25 MHz clock holds the CFAR settings and the drop counters.

<img src="runs/signoff_15.png" alt="Routed layout of the base revision, run signoff_15" width="380">
<img src="runs/wide_1.png" alt="Routed layout of the wide-bank derivative, run wide_1" width="380">

The base revision (left) ships to the industrial customer, and the automotive stepping is the base after a
timing-only ECO. The wide-bank derivative (right) is the same function on sixteen 256x64 SRAMs, two bins a word,
timed at 135 MHz with frames back to back. Each is one flat level with the modes `func` and `shift`. doc/ holds the
Linlithgow-BF Beamformer Specification, the Port and Register Interface, the Integration Notes and the Design Review.

## Status

**Release 4.0**, commit 95de1e0, adds the derivative as level `linlithgow_bf_wide` and keeps release 3.0's three
levels. Run signoff_16, `make -j4 signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record` on a clean checkout of
that commit beside the lock, gave SIGNOFF PASS at all four levels (the derivative's level run again alone after the
machine ran out of memory), and `signoff run --release` passed on all four. Release 3.0's GDS is identical to a build of
eb949a5 (`make gds-compare`), so its levels are release 3.0's to the record.

Sign-off's power figure prices each bank by independent pin duties and is low on every level: the project's bank
power check, which counts the accesses, fails everywhere (signoff/pending, a tool row). On counted accesses the
derivative draws 141.07 mW at full load against the 123.0 mW budget, where sign-off's `power_mw` of 108.14 mW meets
its goal; release 3.0's base draws 137.37 mW at 120 MHz on that pricing (sign-off 122.79 mW). The derivative's
clock check misses by 17 and 27 ps (insertion 3.017 ns, skew 0.627 ns, set by two lone spare clock gates, after
three attempts). **The derivative is not signed off**, although sign-off passes it: its clock targets are missed and,
on counted bank power, its thermal budget. The 135 MHz grade of the base stays not signed off (average power). These,
release 3.0's power aims and the mutant survivors are the open rows of signoff/pending.

## Targets and results

Figures come from run signoff_16; runs/ holds the table of runs and the record of each run.

| Target | Limit | 3.0 base | 3.0 stepping | 3.0 base, 135 MHz | 4.0 derivative |
|---|---|---|---|---|---|
| Throughput, `frame_cycles` / latency | 512 / 24 cycles | 512 / 22 | 512 / 22 | 512 / 22 | 512 / 22, 23 odd bins |
| Logic cells (planned about 32,000) | 64,000 | 37,284 | same netlist | same netlist | 39,754 |
| `power_mw`, typical, full load | 123.0 mW | 122.79 mW | 122.82 mW | 138.14 mW | 108.14 mW |
| The same, banks counted (own check) | 123.0 mW | 137.37 mW | 137.40 mW | 154.53 mW | 141.07 mW |
| Power with delays (estimate) | 130.0 mW (aim) | 135.10 mW | 135.10 mW | 135.96 mW average | 121.44 mW |
| Setup / hold slack | 0 ns | +1.047 / +0.101 | +1.047 / +0.081 | +0.121 / +0.101 | +0.033 / +0.100 |
| Max transition | 1.2 ns (0.9 stepping) | 1.042 ns | 0.809 ns | 1.042 ns | 1.140 ns |
| ECO instances touched / hold cells | 3% / 10% | | 43 / 1.80% | | -- / 4.19% (3,239) |
| clk_core insertion / skew, every sink | 3.0 / 0.6 ns | 2.386 / 0.584 | same | same | 3.017 / 0.627, missed |
| Bank clock slew / port spread | 0.2 / 0.3 ns | 0.176 / 0.189 | same | same | 0.095 / 0.247 |
| Idle power against full load | 15% | 11.6% | 11.5% | 11.5% | 11.9% |
| Static IR drop, VDD | 3% | 0.179% | 0.178% | 0.201% | 0.171% |
| Utilization, floorplan / final | 53% | 53.8% / 57.3% | same | same | 53.0% / 57.5% |
| Die area | goal | 3,912,797 um^2 | same | same | 4,455,833 um^2 (4,470,000) |
| Mutants, coverage | 85% / 70%; 90% | 30/30, 19/20; 100% | same | same | pass, 3 survivors proved equal |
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
| 2.1 | ecf434f | signoff_14 | glitch power cut by FFT stage moves and a decoded read rotation |
| 3.0 | eb949a5 | signoff_15 | base laid out for a 135 MHz grade (not signed off: average power) |
| 4.0 | 95de1e0 | signoff_16 | wide-bank derivative (not signed off: clock targets, counted bank power) |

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

The project needs the installed `signoff` command, which is its sign-off, and only its SIGNOFF PASS signs the design
off. The synthesis, layout, simulation and equivalence tools, with their versions, are named in tools/, and
everything that names them lives there.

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
