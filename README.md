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

![Routed block, run signoff-3](runs/fpc_final.png)

The finished L of run `signoff-3`: the Ipatov SRAM pair at the north end of
the north-west arm and the STS pair at the east end of the south-east arm,
each pair facing across its channel, with the STS accumulator's notch at the
north-east. The placed picture of the same run is `runs/fpc_place.png`.

**Status: not signed off.** Run `signoff-3` went from a clean clone to GDS
and a whole `signoff run`, which passed 28 checks and failed one, `rtl`
(section "What is closed and what is open"). The figures below come from that
run, whose stages were made by commits `751a083` (through the clock tree),
`17c8ef7` (routing) and `aa774d8` (ECO, finish and sign-off), as
[runs/signoff_2.rst](runs/signoff_2.rst) details. Its verdict line is
`SIGNOFF FAIL fpc (not signed off): 28 passed; failed: rtl`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, func, slow corner, 7.14 ns | >= 0 ns | +0.165 ns | signoff-3 | met |
| Hold, func and shift, every corner | >= 0 ns | +0.002 ns (fast) | signoff-3 | met |
| Scan shift timing, 40 ns | >= 0 ns | +15.33 ns setup | signoff-3 | met |
| Slew, capacitance, fanout 8, port buffers | all | 19 of 19 items | signoff-3 | met |
| Routing, antennas | no violation | 0 router violations, 0 antenna nets | signoff-3 | met |
| DRC, LVS | clean, no waiver | pass, pass (SRAMs as black boxes) | signoff-3 | met |
| Static IR drop | <= 3% per rail | 0.048% | signoff-3 | met |
| Crossings, structure, equivalence | pass | pass | signoff-3 | met |
| Final netlist against the RTL (`rtl`) | pass | 32 of 7,216 registers differ | signoff-3 | open |
| Check latency | <= 400 cycles | 324 | bench `workload` | met |
| Pair interval | <= 512 cycles | 256 | bench `workload` | met |
| Bench runs | all pass | 10 of 10, RTL and gate level | signoff-3 | met |
| Coverage | 90% lines and branches | 99.7% lines, 98.2% branches | signoff-3 | met |
| Mutants | caught | 93.3% all, 90.0% control | signoff-3 | met |
| Starting utilization over the L | 46% | 46.3% | signoff-3 | met |
| Region density at global placement | about 60% | at most 44.7% | signoff-3 | met |
| Scan chains | 8, lengths within 5% | 8 chains of 879 to 880 flops, flushed | signoff-3 | met |
| Clock gating | every bank of 8 bits or more with a load enable | 66.2% of flops gated, 0 ungated banks | signoff-3 | met |
| Core skew, macros included | <= 0.6 ns | 0.466 ns slow, 0.184 ns fast | signoff-3 | met |
| Hold buffers | < 8% of cell area | 1.98% | signoff-3 | met |
| Cells | <= 64,000 | 59,907 placed, 46,854 synthesized | signoff-3 | met |

## What is closed and what is open

Closed: the specification, interface specification and integration notes
(`doc/`), the bit-exact reference model and its case suites, the full-size
RTL at `LANES = 6`, unit benches of every unit against the model, the
top-level bench, coverage and mutants, and the flow from synthesis to GDS:
floorplan on the L with facing macro pairs, pins by interface edge, the power
grid, eight scan chains, the clock trees, routing with antenna repair, the
ECO stage, fill and GDS. Every check of `signoff run` but one passes on
`signoff-3`, and so do the project's own scripts (floorplan, clock gating,
scan flush, clock measurement and, with the testbench of `7bc272a`, the
four-state check).

Open, each listed in `signoff/pending` with its figure:

- `rtl`: 32 registers' next states differ from the RTL, bits 8 to 15 of both
  components of `u_window_loader.rounded_q[0]` and `[1]`. The same 32 differ
  when the check runs on the synthesized netlist, while the equivalence of
  the synthesized and final netlists and the gate-level bench pass.
  Synthesis removed `round_up_q[8]` and `round_down_q[8]`, and the differing
  bits are the ones that a carry out of bit 8 of the rounding add reaches.
  `round_down_q[8]` is 0 in every reachable state. `round_up_q[8]` is set at
  block exponent 9, and the edge case with a -32768 tap (s = 9) passes in the
  gate-level bench, so the removed bit looks re-encoded rather than lost, but
  the cause is not settled.

Noted but not open: the fast-corner hold margin is 2 ps, and the DRC deck did
not check density. `make views` was run once on signoff-3's database after
the run and wrote the abstract LEF (1713.6 x 1716.12 um, 261 pins), Liberty
at the slow and fast corners, netlist, SDC, SPEF and GDS; no check has read
those views yet, and whether the abstract shows the notch was not looked at. The block is flat, so no timing across levels
is needed.

## RTL freeze

The RTL is frozen from this README's commit, with the interpolator change of
`751a083` included. The outline is fixed at a bounding core of 1693.44 x
1693.44 um less its north-east quarter, in a die of 1713.60 x 1716.12 um,
which 46% starting utilization gives (specification section 5.1). After
freeze, an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit.

## Tools

The project needs the installed sign-off command `signoff` (the project's
sign-off), OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog,
KLayout, Python 3 and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT` and the
flow platform files in `$FLOW_HOME/platforms/ihp-sg13g2`.

## Test command

    bash scripts/ci.sh

It runs the model self-checks, the unit benches, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement with the floorplan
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
`make eco`, `make finish` (final database and GDS), `make views` (abstract
LEF, Liberty at the slow and fast corners, netlist, SDC, SPEF and GDS),
`make signoff` (every stage, then `signoff run` and the project's own
scripts; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), and `make
ci-flow` (synthesis through placement and the floorplan checks). The build
folder is `build/fpc`, and a stage is redone when the content of one of its
scripts or sources changes. `THREADS` sets the thread count, which the
results depend on.
