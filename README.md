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

![Final layout of release 1.0, cells coloured by unit](runs/fpc_final.png)

The final database of release 1.0 (run `signoff-6`), drawn by
`flow/picture.py`: standard cells coloured by top-level unit, the four SRAMs
(the Ipatov pair at the north end of the north-west arm, the STS pair at the
east end of the south-east arm), and the pins by interface group on their
edges. The notch at the north-east is left to the chip's STS accumulator. The
placed picture of the same run is `runs/fpc_place.png`.

**Status: release 1.0, signed off.** `make signoff` from a clean clone of
commit `bac629d`, with an empty build folder and 8 threads (run
`signoff-6`), gave `SIGNOFF PASS fpc: 31 passed; not applicable: frozen,
rebuilt, levels`, built every hand-off view and passed every project script
and view check. `signoff run signoff/fpc.toml --release` on that build then
gave `SIGNOFF PASS fpc: 31 passed; not applicable: frozen, rebuilt, levels`,
with all seven faults of the project's checks caught. The figures below come
from those runs ([runs/release_1.0.rst](runs/release_1.0.rst)). Later
commits change only records and documents. Run `signoff-4`
([runs/signoff_4.rst](runs/signoff_4.rst)) made the same layout byte for
byte from `02a7d8f` and renewed `runs/signoff.csv`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, func, slow corner, 7.14 ns | >= 0 ns | +0.315 ns | signoff-6 | met |
| Hold, func and shift, every corner | >= 0 ns | +0.034 ns (fast) | signoff-6 | met |
| Scan shift timing, 40 ns | >= 0 ns | +15.63 ns setup | signoff-6 | met |
| Slew, capacitance, fanout 8, port buffers | all | 19 of 19 items | signoff-6 | met |
| Routing, antennas | no violation | 0 router violations, 0 antenna nets | signoff-6 | met |
| DRC, LVS | clean, no waiver | pass, pass (SRAMs as black boxes) | signoff-6 | met |
| Static IR drop | <= 3% per rail | 0.066% | signoff-6 | met |
| Crossings, structure, equivalence, final netlist against the RTL | pass | pass | signoff-6 | met |
| Die area of the frozen outline | <= 2,940,744 um2 | 2,940,743 um2 | signoff-6 | met |
| Check latency | <= 400 cycles | 324 | signoff-6 bench | met |
| Pair interval | <= 512 cycles | 256 | signoff-6 bench | met |
| Bench runs | all pass | 14 of 14 items, RTL and gate level | signoff-6 | met |
| Coverage | 90% lines and branches | 99.7% lines, 98.2% branches | signoff-6 | met |
| Mutants | caught | 93.3% all, 90.0% control; 4 survivors listed | signoff-6 | met |
| Synthesized logic cells, buffers and ties aside (`size`) | at most 1.5 x the planned 64,000 = 96,000 | 44,761 (46,951 in all, 60,261 placed) | signoff-6 | met |
| Starting utilization over the L | 46% | 46.4% | signoff-6 | met |
| Region density at global placement | about 60% | at most 44.4% | signoff-6 | met |
| Scan chains | 8, lengths within 5% | 8 chains of 879 to 880 flops, flushed | signoff-6 | met |
| Clock gating | every bank of 8 bits or more with a load enable | 66.2% of flops gated, 0 ungated banks | signoff-6 | met |
| Core skew, SRAM clock pins included | <= 0.6 ns | 0.396 ns slow, 0.191 ns fast | signoff-6 | met |
| Hold buffers | < 8% of cell area | 2.50% | signoff-6 | met |
| Liberty views against the flat block | within 25 ps | 21.5 ps setup at slow, 6.8 ps hold at fast | signoff-6 | met |

## What is closed and what is open

Closed: the specification, interface specification and integration notes
(`doc/`), the bit-exact reference model and its case suites, the full-size
RTL at `LANES = 6`, unit benches of every unit against the model, the
top-level bench, coverage and mutants, the flow from synthesis to GDS with
an incremental ECO stage, the hand-off views and their checks, and sign-off
of the block at every target above, released as 1.0. `signoff/pending` is
empty.

Open or not checked:

- Design review case R2-5 (one capture clock per cycle) has no covering test,
  because the project has no ATPG flow.
- Four mutants survive. Their analysis (design review section 5) finds three
  equivalent under the interface rules and one that the specification allows.
- The DRC deck did not check density, and the SRAMs are black boxes to DRC
  and LVS.
- The Liberty views are written with an ideal edge at the clock pins; the
  integration notes (section 3) say how the chip drives them. The typical
  view is not read back.
- The abstract carries no antenna values; the integration notes (section 5)
  give the chip the rule for the block's inputs.

## Hand-off views

`make views`, which `make signoff` runs after `signoff run`, writes the views
into `build/fpc/views`. None of them is committed.

| View | File | Built by |
|---|---|---|
| Abstract LEF, notch open, TopMetal2 free | `fpc.lef` | `make views` (`flow/views.tcl`, `scripts/fix_lef.py`) |
| Liberty at slow, typical and fast, one session each | `fpc_<corner>.lib` | `make views` |
| SDC of modes func and shift | `fpc_func.sdc`, `fpc_shift.sdc` | `make views` |
| SPEF of the sign-off extraction at three corners | `fpc_<corner>.spef` | `signoff run`, copied by `make views` |
| Final netlist and GDS | `fpc.v`, `fpc.gds` | `make finish`, copied by `make views` |
| Pin order table of the integration notes | `doc/integration.rst` | `make pin-order` |

`make check-views` checks the abstract against the notch, TopMetal2, the
pin edges of the interface specification and the netlist's ports, and shows
the check failing on a faulty abstract. `make check-liberty` reads each
timing view back in a one-instance top and compares its interface slack with
the flat block's on the sign-off extraction, and shows the check failing on
a faulty view.

## RTL freeze

The RTL is frozen, with the interpolator change of `751a083` included. The
outline is fixed at a bounding core of 1693.44 x 1693.44 um less its
north-east quarter, in a die of 1713.60 x 1716.12 um, which 46% starting
utilization gives (specification section 5.1). After freeze, an RTL change
needs a reason from a report, a review finding or a failing test, named in
its commit. One such change landed: `0fb5400` narrowed the window loader's
`round_down_q` to 8 bits, with signoff-3's `rtl` report as its reason.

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
`make eco`, `make finish` (final database and GDS), `make views` (the
hand-off views above), `make check-views`, `make check-liberty`, `make
pin-order`, `make signoff` (every stage, then `signoff run`, the views and
their checks, and the project's own scripts; `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`, `RUN=` names the run in the pin-order table), and `make
ci-flow` (synthesis through placement and the floorplan checks). The build
folder is `build/fpc`, and a stage is redone when the content of one of its
scripts or sources changes. `THREADS` sets the thread count, which the
results depend on.
