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

![Final layout of release 1.5, cells coloured by unit](runs/fpc_final.png)

The final database of release 1.5 (run `signoff-27`), drawn by
`flow/picture.py`: standard cells coloured by top-level unit, the four SRAMs
(the Ipatov pair at the north end of the north-west arm, the STS pair at the
east end of the south-east arm), and the pins by interface group on their
edges; `core_clk` is the black pin west of the verdict pins. The 456 spare
cells are drawn enlarged in bright green, and the memory test's controller
and register stages have units of their own. The notch at the north-east
is left to the chip's STS accumulator. The placed picture of the same run
is `runs/fpc_place.png`.

**Status: release 1.5, sign-off and release run passed on a clean run of one
commit (signoff-27, `40accb9`).**
Release 1.5 corrects the memory test's START handshake after an APB reset
(design review, case R3-4). A START written after `presetn` could read
ABORTED with no core reset, or take the answer of a test that an earlier
START had started. `644d951` has the core report an open handshake, and the
pclk side waits for it to close before it sends a new request or takes an
answer; the sweep at the end of bench run `mbist` misses 62 of 84 cases on
the RTL of 1.4 and passes on `644d951`. The interface and block
specifications were corrected in `1611fa2`, and in `40accb9` for the
latency of a pair that waits for the engine. The RTL is frozen again from
`644d951`.

Run signoff-27 is a clean clone of `40accb9` built from an empty build
folder (`make signoff THREADS=8 SIGNOFF_ARGS=--record RUN=signoff-27`) with
no change during the run, in 2 h 2 min. It gave `SIGNOFF PASS fpc: 30
passed; not applicable: frozen, rebuilt, levels, record`, with setup
+0.062 ns, hold +0.064 ns, 44.19 mW and a core skew of 0.473 ns at slow by
`measure_clock.py`, and every project check of `make signoff` passed.
`signoff run signoff/fpc.toml --release` on the same build gave `SIGNOFF
PASS fpc: 31 passed; not applicable: frozen, rebuilt, levels`, with goals,
the 19-figure record and all eight fault cases passing.
It rebuilt the layout of signoff-26: the final DEF and netlist are the same
files, the sign-off extractions differ only in their date lines, and every
figure of sign-off's report but the bench's time is the same. signoff-26
began as a clean clone of `b6cd8d2` and was fast-forwarded twice while it
ran (to `40954cc`, which changes only `flow/eco.tcl`, and to `f63e875`,
which adds the bench sweep). The commits since `f63e875` change documents
and records only. The first clean run of `644d951`, signoff-25, failed
sign-off on one net 0.7 fF over its capacitance limit, which the ECO stage's
violation count had missed (`e5817f2`), and on the project's floorplan
check, where legalization had pushed one BIST stage register 4.8 um out of
its channel (`b6cd8d2`). An ECO trial on its routed block then crashed the
resizer while it removed a buffer (`40954cc`).
[runs/release_1.5.rst](runs/release_1.5.rst) records every run and sets 1.4
against 1.5.

Release 1.4 stays as it was signed off: run `signoff-24` and its release run
(`c25d309`, [runs/release_1.4.rst](runs/release_1.4.rst)). Release 1.3
(`703c037`, signoff-19) passed sign-off and failed its release run on the
core skew, which 1.4 met. Release 1.2 is commit `8766600` (signoff-11),
release 1.1 commit `fb9dd1c` (signoff-10) and release 1.0 commit `bac629d`
(signoff-6), each with its release run and record under `runs/`. Each
builds from its own checkout.

The table gives the targets with the figures of 1.5 (signoff-27, the same as
signoff-26) and 1.4 (signoff-24). Older figures are in the release records.
The floorplan
figures of 1.4 were not read out.

| Target | Limit | 1.5 (signoff-27) | State | 1.4 (signoff-24) |
|---|---|---|---|---|
| Power, typical corner, sign-off workload (goal of 1.1) | <= 50 mW | 44.19 mW | met | 43.59 mW |
| Mean core_clk arrival at slow (goal of 1.1) | <= 2.0 ns | 1.741 ns | met | 1.796 ns |
| Setup, func, slow corner, 7.14 ns | >= 0 ns | +0.062 ns | met | +0.075 ns |
| Hold, func and shift, every corner | >= 0 ns | +0.064 ns (fast) | met | +0.058 ns |
| Scan shift timing, 40 ns | >= 0 ns | +15.37 ns setup | met | +15.45 ns |
| Slew, capacitance, fanout 8, port buffers | all | 19 of 19 items passed | met | 19 of 19 |
| Routing, antennas | no violation | router pass, antenna pass; strict deck pass (section below) | met | same |
| DRC, LVS | clean, no waiver | pass, pass (SRAMs as black boxes) | met | pass, pass |
| Static IR drop | <= 3% per rail | 0.043% | met | 0.046% |
| Crossings, structure, equivalence, final netlist against the RTL | pass | pass | met | pass |
| Die area of the frozen outline | <= 2,940,744 um2 | 2,940,743 um2 | met | same |
| Check latency | <= 400 cycles | 324 | met | 324 |
| Pair interval | <= 512 cycles | 256 | met | 256 |
| Bench runs | all pass | 16 of 16 items, 24 of 24 gate level | met | same |
| Coverage | 90% lines and branches | 99.5% lines, 97.9% branches | met | 99.5%, 97.9% |
| Mutants | 26 of 30 and 14 of 20 caught | 26 of 30 (86.7%), 19 of 20 (95.0%); 5 survivors listed | met | 27 of 30, 19 of 20 |
| Synthesized logic cells, buffers and ties aside (`size`) | at most 96,000 | 46,856 (49,096 in all, 62,701 placed) | met | 46,843 (62,757 placed) |
| Starting utilization over the L | 46% | 48.8% (memory test, in the frozen outline) | moved by the memory test | not read |
| Region density at global placement | about 60% | at most 46.9% | met | not read |
| Scan chains | 8, lengths within 5% | 8 chains of 953 to 954 flops, flushed | met | same |
| Clock gating | every bank of 8 bits or more with a load enable | 93.2% of flops gated, 0 ungated banks | met | 93.2% |
| Core skew, SRAM clock pins included | <= 0.6 ns | 0.473 ns slow, 0.209 ns fast (`measure_clock.py`) | met | 0.443, 0.183 |
| Hold buffers | < 8% of cell area | 1.03% (636 cells) | met | 1.13% |
| Liberty views against the flat block | within 25 ps | 17.8 ps setup at slow, 10.7 ps at typical, 5.7 ps hold at fast | met | pass |
| Spare cells | 456 as planned, unloaded, inputs tied | 456, pass | met | pass |
| Antenna values in the abstract | every signal pin | pass | met | pass |

The spares and their tie cells draw 0.24 mW. The integration notes
(section 5) say what the abstract carries and what the chip still checks,
and section 7 lists the spares by kind and region.

## What is closed and what is open

Closed: the specification, interface specification and integration notes
(`doc/`), the bit-exact reference model and its case suites, the full-size
RTL at `LANES = 6`, unit benches of every unit against the model, the
top-level bench, coverage and mutants, the flow from synthesis to GDS with
an incremental ECO stage, the project's own clock tree, spare cells and
input diodes, the hand-off views and their checks, and sign-off of the
block, released as 1.0, as 1.1 with the power and latency goals, as 1.2
with the hand-off additions, as 1.3 with the memory self-test at every
target above but the core skew, as 1.4 with the core skew met and its
release run passed (signoff-24), and as 1.5 with the START handshake after
an APB reset corrected (signoff-26, rebuilt from one commit as signoff-27).
`signoff/pending` is empty.

Open or not checked:

- Design review case R2-5 (one capture clock per cycle) has no covering test,
  because the project has no ATPG flow.
- Five mutants survive in signoff-27 (numbers 1, 6, 18, 25 and 111 of its
  draw): the status acknowledge inverted in the status copy's load, a window
  loader enable stuck at 1, a synchroniser stage without reset, an inverted
  term of the Ipatov input's overflow and an APB enable stuck at 1. The full
  draw catches 26 of 30, the least that sign-off accepts. Mutant 1 survives
  again since the fix of R3-4 and has a written analysis (design review,
  section 6), as do the 1.3 survivors; the survivor of 1.1 (the window loader
  enable) still has no test.
- Power recovery by sizing after routing (`repair_timing -recover_power`)
  was not run; the power goal was met without it. The write data of idle
  SRAMs and the window loader's read address stay ungated.
- Setup slack is +0.062 ns in signoff-27, whose route stage read -0.948 ns;
  the ECO stage closed it in three rounds. The enable paths of the
  `u_seq/u_front_gate` copies still move with each reroute (release 1.4
  record, section 4).
- Core skew with the SRAM clock pins is 0.473 ns at slow and 0.209 ns at
  fast in signoff-27 (0.443 and 0.183 ns in signoff-24). The spread still
  grows from the tree stage to the routed block, and the tree stage has no
  target that leaves that growth as margin; the ECO stage's tuning takes it
  back.
- No bench asserts the latency of a pair that waits for the engine (977,
  909 and 841 cycles in block specification 3.3), the 307 + l* figure or
  the 400-cycle bound under the spacing condition; the workload run asserts
  only the single-pair 324 cycles. The figures after waits were measured
  with a probe on the engine bench's harness that is not committed (release
  record, section 8).
- The sweep of R3-4 judges outcomes at the ports, once per case and seed,
  and in up to 18 of its 84 cases the reset erases the first request before
  the core sees it (release record, section 3). The MEM_FAULT windows of
  block specification 6.4 were counted from the RTL and not simulated.
- The ECO stage now buffers nets above 97% of their load limit because the
  timer's own violation count missed a pin 0.7 fF over; the reason the
  count missed it was not found. The ECO stage's setup repair no longer
  removes buffers, since that crashed the resizer once.
- The gate-level check now runs the `mbist` run, with its sweep, for about
  15 to 20 minutes on each of its eight netlist and start combinations, and CI's
  sign-off step took 12 minutes of a 19.6-minute run on a loaded machine
  (`CI_THREADS=6`).
- The clock pins of the STS macros are not kept on one leaf, so
  `A_BIST_CLK` of `u_sts_ram0` takes the clock 0.033 ns before `A_CLK` at
  slow in signoff-27 (0.227 ns after it in signoff-24), where the block
  specification (section 6.6) has both on one net. The read registers'
  slack covers it: 0.963 ns setup and 1.769 ns hold for `u_sts_ram0` on the
  flow's extraction of signoff-27 (integration notes, section 3). The
  tree's clustering does not yet keep the pins together.
- Case R3-3 (a core reset in the closing START handshake) is closed by
  `26b6f48` and covered by bench run `mbist`. That part of the run has
  three weaknesses. After a reset it takes ABORTED or REFUSED for up to one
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
  `apb_paddr[11]`; it was not read for signoff-24 or signoff-26. The
  antenna values of the abstract were not checked by a chip's antenna run.
  The stricter antenna deck (`make antenna-strict`) passed on signoff-26's
  GDS, whose layout signoff-27 rebuilt, in 15.8 minutes, with eight gate
  shapes allowed: six near x 220 um, y 806 um at a ratio of 202.7 and two
  by x 843 um at 200.1, within the allowance of 220.
- The block carries no fill. The kit's density deck alone (`run_drc.py
  --density_only`) on signoff-27's GDS fails the 14 minimum-density rules
  (for example Activ 25.4% and Metal2 9.1% against 35%, TopMetal2 unused)
  and no maximum rule; the chip's fill must reach them (release record,
  section 9). The SRAMs are black boxes to DRC and LVS.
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
the infra unit tests failed in CI, proven equivalent by Yosys. Release 1.5
changed `fpc_cdc` and `fpc_mbist` in `644d951` for case R3-4, with the
failing sweep of bench run `mbist` as its reason. The RTL is frozen again
from `644d951`. No metal-only ECO script or patch exists, so none waits for
a layout.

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
