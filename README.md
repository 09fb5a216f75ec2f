# Linlithgow-BF

Linlithgow-BF is the cross-pixel coherent beamformer of an FMCW lidar receiver, in IHP SG13G2 at 120 MHz. It takes
the range spectra of eight receive pixels, eight complex bins per clock, transposes them in a ping-pong corner-turn
buffer of sixteen 512x32 SRAMs, forms eight beams with a spatial FFT, finds targets with a cell-averaging CFAR along
range, refines beam peaks by parabolic interpolation and sends 48-bit detection records on a valid/ready stream. A
register port on its own 25 MHz clock holds the CFAR settings and the drop counters.

<img src="runs/signoff_3.png" alt="Routed layout of run signoff_3" width="420">

The block is one flat level, `linlithgow_bf`, with the modes `func` and `shift`. The specification, the
interface description (ports, registers, frame rules and resets), the integration notes and the design review are in
doc/.

## Status

The layout built by `make signoff` from a clean checkout of commit 31f7457 is **signed off**: run signoff_3 ended
with `SIGNOFF PASS linlithgow_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, and every
project check passed (record of run signoff_3 in runs/). The record check was not applicable in that run because it wrote the
figures that later runs are compared with (runs/signoff.csv). Nothing is open, so there is no pending list.

The RTL is frozen at commit 1c78ba2, declared in the specification, section 12.2. No RTL has changed since. A later
RTL change needs a reason from a report, a review or a failing test, and this section will name it.

The hold and transition ECO for the automotive stepping has not started.

## Targets and results

Each figure names the run that made it. The table of runs and the record of each run are in runs/.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, `frame_cycles` | 512 | 512 | sign-off bench `test=workload`, signoff_3, 31f7457 |
| Bank read to record latency | 24 cycles | 22 cycles | sign-off bench `test=workload`, signoff_3, 31f7457 |
| Logic cells (planned about 32,000) | 64,000, twice the planned count (sign-off size check, limit `cells = 42667` times 1.5) | 34,473 at `INTERPOLATORS = 1`, buffers and ties aside | sign-off size, signoff_3, 31f7457 |
| Setup slack, slow corner, `func` | 0 ns | +0.791 ns | signoff_3, 31f7457 |
| Hold slack, every corner and mode | 0 ns | +0.106 ns (fast corner, bank address pin) | signoff_3, 31f7457 |
| Max transition | 1.2 ns | 1.186 ns worst, 0 pins over | signoff_3, 31f7457 |
| clk_core insertion / skew | 3.0 / 0.6 ns | 2.427 / 0.374 ns | own clock check on sign-off parasitics, signoff_3 |
| Port register spread about the mean | 0.3 ns | 0.288 ns | own clock check, signoff_3 |
| Idle power against full load | 15% | 8.5% (3.98 of 46.70 mW, standard cells) | own power check, signoff_3 |
| Utilization, floorplan / final | 53% +/- 2 | 53.0% / 55.9% | own utilization check, signoff_3 |
| Floorplan aspect | 1.4:1 | 1.399 | floorplan check, CI at 95baf96 |
| Placed setup slack | about -0.42 ns or better | +0.76 ns, TNS 0 | CI placement, 95baf96 |
| Mutants caught | 85% all, 70% control | 30 of 30, 20 of 20 | sign-off mutants, signoff_3 |
| Line and branch coverage | 90% | 99.8% / 99.1% | sign-off coverage, signoff_3 |
| Core / die area | | 3.800 / 3.886 mm^2 | signoff_3 |
| DRC, LVS, routing, antenna, grid, IR drop | clean | pass | signoff_3, 31f7457 |

## Known limits of the checks

- The sign-off command's RTL check rests 374 of its 24,223 compare points, in the CFAR beams' detect and
  reference-level registers, on 20,000 random cycles rather than on a proof. The equivalence of the placed netlist
  in CI is a full proof.
- The RTL and netlist comparisons hold `scan_en` at 0 and leave out the scan outputs; the scan shift check covers the
  chains.
- DRC and LVS treat the SRAM as a black box, and DRC did not check density. IR drop is static. Power leaves glitches
  out. The crossing check is structural: pulse widths and data stability rest on the bench.
- The corner-turn proofs take the SRAM as an abstract memory.
- The bench lets the start-up resets fall twice, which two-state simulation needs. The drop counters' clear-wins
  rule is not tested at the ports, and PEAK and FIFO saturation are exercised by the bench only.
- Line 72 of the register file (one case branch) is not covered.
- The spread of the 316 port registers about the mean clock arrival, 0.288 ns, is only 12 ps inside the project's own
  bound of 0.3 ns (run signoff_3); the sign-off port skew limit of 0.5 ns is met at 0.175 ns.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on the RTL, synthesis, the floorplan and
placement, the floorplan check and its self-test, the equivalence of the placed netlist with the RTL, and the sign-off
command's early checks on the placed DEF. `.ci/run` installs what it needs and calls it.

    make signoff

rebuilds the layout from a clean checkout to GDS, runs the full sign-off and then the project's own checks (scan shift
through all nine chains, four-state outputs after reset, idle against full-load power, clock insertion and skew,
utilization, and the floorplan rules of CI), each with a self-test that must fail its check. `make signoff SIGNOFF_FLAGS=--record` also writes the run's main figures into runs/signoff.csv, to be
committed when a change moves them. `make formal` runs the corner-turn proofs, which are outside CI.

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and
equivalence tools named in the tools notes in tools/. Everything that names those tools lives in tools/.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated testbench cases |
| formal/ | proofs of the corner-turn buffer |
| constraints/ | one SDC per mode |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing and final stages |
| checks/ | the project's own sign-off checks |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | runs table, run records and layout pictures |
| tools/ | tool commands, synthesis script, versions |
