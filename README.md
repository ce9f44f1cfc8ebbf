# Softshell-FPC

Softshell-FPC is the HRP UWB preamble-to-STS first-path consistency checker of
a secure-ranging transceiver. After each ranging frame it takes the Ipatov
preamble and the STS channel impulse responses (256 complex taps each, with
their first-path indices), correlates the STS leading edge against an Ipatov
window over 17 lags, refines the peak to 1/8 tap, aligns the two edges and
compares phase, amplitude, shape and first-path position. A 64-bit verdict
flags a distance-reduction attack. The block (`fpc`) is hardened flat in IHP
SG13G2 at 140 MHz with four 256x32 SRAMs on an L-shaped outline, with an APB3
register file on its own 50 MHz clock.

![Routed block, run route-1](runs/fpc_route.png)

The routed L of run `route-1`: the Ipatov SRAM pair at the north end of the
north-west arm and the STS pair at the east end of the south-east arm, each
pair facing across its channel, with the STS accumulator's notch at the
north-east. The placed picture of run `place-4` is `runs/fpc_place.png`.

**Status: not signed off.** A first route has been made on an older
placement (run `route-1`), but no GDS and no whole sign-off run yet. The figures below come from commit
`4c64fe6` (placement run `place-4` in [runs/runs.rst](runs/runs.rst)) and
from the sign-off bench and coverage runs of the CI script on that commit,
unless a row names another run.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup WNS, slow corner, 7.14 ns | >= 0 ns | -0.01 ns placed, ideal clocks | place-4 | open (not routed) |
| Placed WNS within 5% of the period | >= -0.36 ns | -0.01 ns | place-4 | met |
| Hold, fast corner | >= 0 ns | -0.11 ns routed, older placement | route-1 | open |
| Routing | no overflow, no violation | 0 overflow, 0 router violations, 13 antenna nets | route-1 | open |
| Check latency | <= 400 cycles | 324 | bench `workload` | met |
| Pair interval | <= 512 cycles | 256 | bench `workload` | met |
| Bench runs | all pass | 10 of 10 | sign-off bench | met |
| Coverage | 90% lines and branches | 99.7% lines, 98.2% branches | sign-off coverage | met |
| Starting utilization over the L | 46% | 46.4% | place-4 | met |
| Region density at global placement | about 60% | at most 45.2% | place-4 | met |
| Scan chains | 8, lengths within 5% | 8 chains of 882 to 883 flops | place-4 | met |
| Clock gating | every bank with a load enable | 69.0% of flops gated, 6 wide holds left | gating script | open |
| Core skew, macros included | <= 0.6 ns | 0.484 ns slow, 0.379 ns fast, placement parasitics | route-1 tree | open (not final) |
| Hold buffers | < 8% of cell area | 1.51% after the tree | route-1 tree | open (not final) |
| Static IR drop | <= 3% per rail | not run | | open |
| DRC, LVS | clean | not run | | open |

## What is closed and what is open

Closed: the specification and interface specification (`doc/`), the
bit-exact reference model and its case suites, the full-size RTL at
`LANES = 6`, unit benches of every unit against the model, the top-level
bench with all ten runs passing, coverage, the flow through placement on the
L floorplan with facing macro pairs, pins by interface edge, the power grid
and eight scan chains, placed timing within 5% of the period, and the
project's own checks of the floorplan, scan shift, clock gating and reset
state.

Open: routing, GDS and a whole sign-off run, with every check that needs
them (timing with extracted parasitics in both modes, gate-level simulation,
equivalence, crossings, layout, power, IR drop, DRC and LVS), the skew and
hold-buffer measurements, and the last wide hold registers without a clock
gate. `signoff/pending` lists every open item with its figure. The block is
flat, so no timing across levels is needed.

## Tools

The project needs the installed sign-off command `signoff` (the project's
sign-off), OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog,
KLayout, Python 3 and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT` and the
flow platform files in `$FLOW_HOME/platforms/ihp-sg13g2`.

## Test command

    bash scripts/ci.sh

It runs the model self-checks, the unit benches, `signoff run --only
lock,design,bench,mutants`, the flow through placement with the floorplan
check, the four-state reset check on the synthesized netlist and `signoff run
--early` on the placed database. The last line reads `N passed, N failed`.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact reference model, case generator and model checks |
| `tests/` | Generated cases, unit benches, scan and reset checks |
| `flow/` | Constraints and the Tcl flow, driven by the `Makefile` |
| `scripts/` | The project's own checks and the CI script |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Runs table, run records and layout pictures |

## Make targets

`make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make eco`, `make finish` (final database and GDS), `make signoff` (every
stage from a clean checkout, then `signoff run` and the project's own
scripts), and `make ci-flow` (synthesis through placement and the floorplan
checks). The build folder is `build/fpc`. The stages after `cts` have run
only once, as far as detailed routing (`route-1`); `eco` stopped with an
error and `finish` has not run.

RTL freeze has not been declared.
