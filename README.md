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

![Final layout of release 1.4, cells coloured by unit](runs/fpc_final.png)

The final database of release 1.4 (run `signoff-24`), drawn by
`flow/picture.py`: standard cells coloured by top-level unit, the four SRAMs
(the Ipatov pair at the north end of the north-west arm, the STS pair at the
east end of the south-east arm), and the pins by interface group on their
edges; `core_clk` is the black pin west of the verdict pins. The 456 spare
cells are drawn enlarged in bright green, and the memory test's controller
and register stages have units of their own. The notch at the north-east
is left to the chip's STS accumulator. The placed picture of the same run
is `runs/fpc_place.png`.

**Status: release 1.4, sign-off and release run passed (signoff-24).**
Release 1.4 takes up the core skew that 1.3 missed at its cause: the clock
tree is balanced on global-route estimates and tuned on the extraction in
the ECO stage, which now also buffers every net that the extraction finds
over its slew or capacitance limit. The memory test's record paths are split
over two cycles, `fpc_cdc` aborts a START written in the closing handshake of
a core reset (review R3-3), and the stricter antenna deck runs on the GDS.
The RTL changed after the freeze for the reasons named in `39dd7cf`,
`bc25bba` and `26b6f48`, and is frozen again from `bc25bba`.

Run signoff-24 started as a clean clone of `e781e26` with an empty build
folder (`make signoff THREADS=14 SIGNOFF_ARGS=--record`). Its ECO stage
stopped at once on a pin name in the new violation buffering, which
`c7c6a6b` corrects in `flow/eco.tcl` alone. The clone was fast-forwarded to
`c7c6a6b` and `make signoff` ran again in the same build folder with the
stages through routing held, whose inputs the two commits share, so the
ECO stage and everything after it come from `c7c6a6b`. It is therefore not
a run of one commit from an empty folder, and the record says so. It gave
`SIGNOFF PASS fpc: 30 passed; not applicable: frozen, rebuilt, levels,
record`, with setup +0.075 ns, hold +0.058 ns, 43.59 mW and a core skew of
0.443 ns at slow by `measure_clock.py` against 0.6 ns. `signoff run
signoff/fpc.toml --release` on the same build gave `SIGNOFF PASS fpc: 31
passed; not applicable: frozen, rebuilt, levels`, with goals, the 19-figure
record and all eight fault cases passing, `clock_resistive_macro_pin`
included, so `signoff/pending` is empty. The memory test draws 32.54 mW at
typical over its 15,374 cycles (`make test-power`). The earlier clean
runs signoff-20 and signoff-21 ended on a resizer error in the ECO stage
and on one net's slew. [runs/release_1.4.rst](runs/release_1.4.rst) records
every run and sets 1.3 against 1.4.

Release 1.3 stays as it was: sign-off passed, and the release run failed on
the missed core skew target.
Release 1.3 adds a memory built-in self-test of the four SRAMs through
their BIST ports (block specification section 6, interface specification
section 10): `fpc_mbist`, a register stage per macro pair, a comparator and
first-fail record beside each read register, START and status crossings,
MBIST registers at 0x060 to 0x07C and verdict bit 15 `mem_fault`. The test
takes 15,374 cycles (110 us) and draws 30.82 mW at typical. START sweeps
added to the `mbist` run found two faults of the START and status crossing
after the first freeze (design review, R3-1 and R3-2); `fpc_cdc` was
corrected in `9c8ba34`, and the RTL is frozen again from there. `make
signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean clone of `703c037`,
with an empty build folder (run `signoff-19`), gave `SIGNOFF PASS fpc: 30
passed; not applicable: frozen, rebuilt, levels, record` and built and
checked every hand-off view. Its project script `measure_clock.py` read a
core skew of 0.610 ns at slow against the 0.6 ns target, so the make target
exited with 1; three layouts (signoff-13, -18, -19) missed it, the best by
2 ps (see the table). `signoff run signoff/fpc.toml --release` on that
build gave `SIGNOFF FAIL fpc (not signed off): 30 passed; failed: faults`:
goals and record passed, and the one fault case that needs the skew script
to pass on the clean block could not run. That item stays in
`signoff/pending` with its best figure, so release 1.2 (`8766600`) remains
the last release that passed the release bars.
[runs/release_1.3.rst](runs/release_1.3.rst) records both runs and sets
1.2 against 1.3. The figures below come from signoff-19 unless the row
says otherwise.

Release 1.2 stays as it was signed off: commit `8766600`, run `signoff-11`
and its release run ([runs/release_1.2.rst](runs/release_1.2.rst)).
Release 1.1 stays as it was signed off: commit `fb9dd1c`, run `signoff-10`
and its release run ([runs/release_1.1.rst](runs/release_1.1.rst)). Release
1.0 is commit `bac629d`, run `signoff-6` and its release run
([runs/release_1.0.rst](runs/release_1.0.rst)). Each builds from its own
checkout.

The last column gives signoff-24 (stages through routing from `e781e26`, the ECO stage and later from `c7c6a6b`). The floorplan and placement figures of 1.4 were not read out for this table.

| Target | Limit | Measured in 1.3 | 1.2 | Run | State | 1.4 (signoff-24) |
|---|---|---|---|---|---|---|
| Power, typical corner, sign-off workload (goal of 1.1) | <= 50 mW | 42.44 mW | 41.07 mW | signoff-19 | met | 43.59 mW, met |
| Mean core_clk arrival at slow (goal of 1.1) | <= 2.0 ns | 1.823 ns | 1.802 ns | signoff-19 | met | 1.796 ns, met |
| Setup, func, slow corner, 7.14 ns | >= 0 ns | +0.025 ns | +0.075 ns | signoff-19 | met | +0.075 ns, met |
| Hold, func and shift, every corner | >= 0 ns | +0.054 ns (fast) | +0.042 ns | signoff-19 | met | +0.058 ns (fast), met |
| Scan shift timing, 40 ns | >= 0 ns | +16.21 ns setup | +16.76 ns | signoff-19 | met | +15.45 ns setup, met |
| Slew, capacitance, fanout 8, port buffers | all | 19 of 19 items | 19 of 19 | signoff-19 | met | 19 of 19 items passed |
| Routing, antennas | no violation | 0 router violations, 0 antenna nets | same | signoff-19 | met | router pass, antenna pass |
| DRC, LVS | clean, no waiver | pass, pass (SRAMs as black boxes) | same | signoff-19 | met | pass, pass |
| Static IR drop | <= 3% per rail | 0.040% | 0.053% | signoff-19 | met | 0.046% |
| Crossings, structure, equivalence, final netlist against the RTL | pass | pass | pass | signoff-19 | met | pass |
| Die area of the frozen outline | <= 2,940,744 um2 | 2,940,743 um2 | same | signoff-19 | met | 2,940,743 um2, met |
| Check latency | <= 400 cycles | 324 | 324 | signoff-19 bench | met | 324, met |
| Pair interval | <= 512 cycles | 256 | 256 | signoff-19 bench | met | 256, met |
| Bench runs | all pass | 16 of 16 items, 24 of 24 gate level | 14 of 14 | signoff-19 | met | 16 of 16 items passed, 24 of 24 items passed gate level |
| Coverage | 90% lines and branches | 99.6% lines, 98.2% branches | 99.7%, 98.2% | signoff-19 | met | 99.5% lines, 97.9% branches |
| Mutants | caught | 90.0% all, 95.0% control; 4 survivors listed | 90.0%, 90.0% | signoff-19 | met | 90.0% all, 95.0% control |
| Synthesized logic cells, buffers and ties aside (`size`) | at most 96,000 | 47,078 (49,337 in all, 62,665 placed) | 44,953 | signoff-19 | met | 46,843 (62,757 placed) |
| Starting utilization over the L | 46% | 48.5% (memory test, +34,000 um2 in the frozen outline) | 46.6% | signoff-19 | moved by the memory test | not read |
| Region density at global placement | about 60% | at most 46.5% | 43.9% | signoff-19 | met | not read |
| Scan chains | 8, lengths within 5% | 8 chains of 937 to 938 flops, flushed | 888 to 889 | signoff-19 | met | 8 chains of 953 to 954 flops |
| Clock gating | every bank of 8 bits or more with a load enable | 93.2% of flops gated, 0 ungated banks | 93.6% | signoff-19 | met | 93.2% of flops gated |
| Core skew, SRAM clock pins included | <= 0.6 ns | 0.610 ns slow, 0.201 ns fast (best 0.602 ns in signoff-18) | 0.466, 0.158 | signoff-19 | missed, pending after three layouts | 0.443 ns slow, 0.183 ns fast (`measure_clock.py`), met |
| Hold buffers | < 8% of cell area | 0.97% | 0.91% | signoff-19 | met | 1.13%, met |
| Liberty views against the flat block | within 25 ps | 18.0 ps setup at slow, 10.7 ps at typical, 5.8 ps hold at fast | 24.6, 13.9, 7.5 | signoff-19 | met | pass |
| Spare cells | 456 as planned, unloaded, inputs tied | 456, pass | 456 | signoff-19 | met | pass |
| Antenna values in the abstract | every signal pin | 259 of 259 pins | 259 | signoff-19 | met | pass |

The spares and their tie cells draw 0.24 mW. Power fell by 1.6 mW from 1.1
because the clock tree's sizing chose smaller buffers at its lowest tree
level; the mean `core_clk` arrival moved 0.07 ns later and the setup slack
0.12 ns lower with it (release record, section 3). The integration notes
(section 5) say what the abstract now carries and what the chip still
checks, and section 7 lists the spares by kind and region.

## What is closed and what is open

Closed: the specification, interface specification and integration notes
(`doc/`), the bit-exact reference model and its case suites, the full-size
RTL at `LANES = 6`, unit benches of every unit against the model, the
top-level bench, coverage and mutants, the flow from synthesis to GDS with
an incremental ECO stage, the project's own clock tree, spare cells and
input diodes, the hand-off views and their checks, and sign-off of the
block, released as 1.0, as 1.1 with the power and latency goals, as 1.2
with the hand-off additions, as 1.3 with the memory self-test at every
target above but the core skew, and as 1.4 with the core skew met and its
release run passed (signoff-24). `signoff/pending` is empty.

Open or not checked:

- Design review case R2-5 (one capture clock per cycle) has no covering test,
  because the project has no ATPG flow.
- Four mutants survive in signoff-24 (numbers 6, 18, 26 and 111 of its
  draw): a window loader enable stuck at 1, a
  synchroniser stage without reset, an inverted term of the Ipatov input's
  overflow and an APB enable stuck at 1. Only the 1.3 survivors have a
  written analysis (design review, section 6), and the survivor of 1.1 (the
  window loader enable) still has no test.
- Power recovery by sizing after routing (`repair_timing -recover_power`)
  was not run; the power goal was met without it. The write data of idle
  SRAMs and the window loader's read address stay ungated.
- Setup slack is +0.075 ns in signoff-24. No record path is among the 20
  worst at its route stage; the ECO stage needed six rounds, since each
  reroute moved the enable paths of the `u_seq/u_front_gate` copies by up to
  0.7 ns (release record, section 4).
- Core skew with the SRAM clock pins is 0.443 ns at slow and 0.183 ns at
  fast in signoff-24 (0.610 ns in 1.3). The spread still grows from the tree
  stage to the routed block, from 0.374 to 0.553 ns, against an aim of
  0.1 ns, and the tree stage has no target that leaves that growth as
  margin; the ECO stage's tuning takes it back.
- Signoff-24 is not a run of one commit from an empty build folder: its ECO
  stage and later steps ran from `c7c6a6b` after the stages through routing
  had run from `e781e26` (see the status above). A clean run of `c7c6a6b`
  has not been made.
- The two clock pins of each STS macro hang on different leaf buffers, so
  `A_BIST_CLK` of `u_sts_ram0` takes the clock 0.227 ns after `A_CLK` at
  slow in signoff-24, where the block specification (section 6.6) has both
  on one net. The read registers' slack (1.13 ns setup, 1.70 ns hold) covers
  it; the tree's clustering does not yet keep the two pins together.
- Case R3-3 (a core reset in the closing START handshake) is closed by
  `26b6f48` and covered by bench run `mbist`. That run has three
  weaknesses. After a reset it takes ABORTED or REFUSED for up to one
  measured handshake after the release, so a moderate over-reach would pass
  (a planted `fpc_cdc` fault that aborted every START written in that tail,
  up to delay 17, passed it). It runs one seed. No fault is first found in
  the last reads of the march (2,905 single faults searched with the
  reference march), so a failure landing after DONE and PASS are latched
  would go unseen.
- No metal-only change has been made. The spares are checked for presence,
  ties and loads; the ECO procedure that would use them is not written yet.
- Hold repair after routing put delay cells ahead of some port buffers, so
  an input diode can lie some way from its first gate on the same net. In
  signoff-19 `scripts/lef_antenna.py` finds it up to 33.2 um away, on
  `apb_paddr[11]`; it was not read for signoff-24. The antenna values of
  the abstract were not checked by a chip's antenna run. The stricter
  antenna deck (`make antenna-strict`) passed on signoff-24's GDS, with two
  gate shapes by the west edge at a ratio of 200.1, within the allowance of
  220.
- The DRC deck did not check density, and the SRAMs are black boxes to DRC
  and LVS.
- The Liberty views are written with an ideal edge at the clock pins; the
  integration notes (section 3) say how the chip drives them.

## Hand-off views

`make views`, which `make signoff` runs after `signoff run`, writes the views
into `build/fpc/views`. None of them is committed.

| View | File | Built by |
|---|---|---|
| Abstract LEF, notch open, TopMetal2 free, antenna values | `fpc.lef` | `make views` (`flow/views.tcl`, `scripts/fix_lef.py`, `scripts/lef_antenna.py`) |
| Liberty at slow, typical and fast, one session each | `fpc_<corner>.lib` | `make views` |
| SDC of modes func and shift | `fpc_func.sdc`, `fpc_shift.sdc` | `make views` |
| SPEF of the sign-off extraction at three corners | `fpc_<corner>.spef` | `signoff run`, copied by `make views` |
| Final netlist and GDS | `fpc.v`, `fpc.gds` | `make finish`, copied by `make views` |
| Pin order table of the integration notes | `doc/integration.rst` | `make pin-order` |

`make check-views` checks the abstract against the notch, TopMetal2, the
pin edges of the interface specification, the netlist's ports and the
antenna values of each pin, and shows the check failing on a faulty
abstract. `make check-liberty` reads each of the three timing views back in a one-instance top and compares its interface slack with
the flat block's on the sign-off extraction, and shows the check failing on
a faulty view.

## RTL freeze

The RTL is frozen, with the interpolator change of `751a083` included. The
outline is fixed at a bounding core of 1693.44 x 1693.44 um less its
north-east quarter, in a die of 1713.60 x 1716.12 um, which 46% starting
utilization gives (specification section 5.1). After freeze, an RTL change
needs a reason from a report, a review finding or a failing test, named in
its commit. Release 1.0 had one such change: `0fb5400` narrowed the window
loader's `round_down_q` to 8 bits, with signoff-3's `rtl` report as its
reason. Release 1.1 added clock gates in four commits (`97a8b22`,
`fb7cede`, `b828bfb` and the record `57c656e`), with release 1.0's power
breakdown (`runs/power_1.0.rst`) as their reason; ports, function, latency
and interval are unchanged, and the model, benches, coverage and mutants
ran again (`runs/clock_gating.rst`). Release 1.3 corrected `fpc_cdc` in
`9c8ba34` after START sweeps found R3-1 and R3-2. Release 1.4 made three
changes: `39dd7cf` splits the memory test's record paths over two cycles,
with route-stage setup misses as its reason; `26b6f48` corrects `fpc_cdc`
for R3-3, with the failing bench run of `2ade63d` as its reason; and
`bc25bba` rewrites the first change in a form that Icarus compiles, after
the infra unit tests failed in CI, proven equivalent by Yosys. The RTL is
frozen again from `bc25bba`.

## Tools

The project needs the installed sign-off command `signoff` (the project's
sign-off), OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog,
KLayout, Python 3 and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT` and the
flow platform files in `$FLOW_HOME/platforms/ihp-sg13g2`.

## Test command

    bash scripts/ci.sh

It runs the model self-checks, the unit benches, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement with the floorplan
and spare-cell checks, the four-state reset check on the synthesized netlist and `signoff run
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
check-spares` (the spares of the placed and final databases), `make
check-spares-bad`, `make check-paths-bad RUN=`, `make pin-order`, `make signoff` (every stage, then `signoff run`, the views and
their checks, and the project's own scripts; `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`, `RUN=` names the run in the pin-order table), and `make
ci-flow` (synthesis through placement and the floorplan checks). The build
folder is `build/fpc`, and a stage is redone when the content of one of its
scripts or sources changes. `THREADS` sets the thread count, which the
results depend on.
