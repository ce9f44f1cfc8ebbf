.. ----------------------------------------------------------------------------
.. release_1.1.rst  Record of release 1.1 and its run signoff-10
.. ----------------------------------------------------------------------------

==============================
Release 1.1, run signoff-10
==============================

1. Runs
=======

Release 1.1 of the fpc block recovers power inside the frozen outline of
release 1.0 at 140 MHz, with the function unchanged. It rests on two runs
of commit ``fb9dd1c``, on a clean clone with an empty build folder and 8
threads.

* ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` (run ``signoff-10``)
  built every stage, ran ``signoff run``, wrote the hand-off views and ran
  their checks and every project script. Its verdict line was ``SIGNOFF
  PASS fpc: 30 passed; not applicable: frozen, rebuilt, levels, record``,
  the record check wrote ``runs/signoff.csv``, and the make target exited
  with 0.
* ``signoff run signoff/fpc.toml --release -j 8`` then ran on that build.
  Its verdict line was ``SIGNOFF PASS fpc: 31 passed; not applicable:
  frozen, rebuilt, levels``. It planted all seven faults of the project's
  own checks, the four release faults included, each caught with its
  expected line, passed the goals (``power_mw`` 42.653 at most 50,
  ``clock_arrival_core_clk_func_slow_1p08V_125C_ns`` 1.732 at most 2, die
  area, latency and interval) and held the main figures to the
  ``runs/signoff.csv`` that signoff-10 wrote (17 of 17 items).

The commits after ``fb9dd1c`` change only documents and records, and the
pin-order table of the integration notes, which names this run.

Two runs came before it.

* ``signoff-8`` (commit ``62c7449``, a clean clone, 7 threads) had the
  clock gates and tree structure of this release but the tree's former
  level-by-level sizing. It ended ``SIGNOFF FAIL fpc: 29 passed; failed:
  faults``: its floorplan check failed on the moved ``core_clk`` pin, which
  that commit's check did not yet allow, and ``scripts/measure_clock.py``
  failed on a core skew over 0.6 ns at the slow corner (sign-off's own
  figure 0.617 ns). Its power (41.73 mW) and mean ``core_clk`` arrival
  (1.701 ns) met the goals. The fix of the skew is recorded in
  ``clock_tree_1.1.rst`` (section 5).
* ``signoff-9`` (commit ``fb77003``, a clean clone, 8 threads) took that fix
  and passed: ``SIGNOFF PASS fpc: 30 passed``, and its release run ``SIGNOFF
  PASS fpc: 31 passed``, with 42.79 mW, setup +0.288 ns, hold +0.045 ns,
  core skew 0.474 ns at slow and a mean ``core_clk`` arrival of 1.693 ns.
  Its worst slew in func at slow, however, was 2.42 ns against the Liberty
  limit of 2.51 ns, on ``u_compare/buffer_enable[21]``: one
  ``sg13g2_nor3_1`` drove the enable of five clock gate copies spread over
  300 um (0.12 pF). Commit ``fb9dd1c`` puts a ``sg13g2_buf_4`` at the driver
  of every gate enable net that spreads over more than 100 um (198 nets),
  and signoff-10 is its run. Its worst slew is 0.41 ns (an SRAM read
  enable, limit 0.60 ns), at 0.095 ns less setup slack than signoff-9.

2. What changed from 1.0
========================

* Clock tree (``flow/clock.tcl``, ``flow/clock_tree.tcl``): built from the
  floorplan without the stock tree builder, as ``clock_tree_1.1.rst``
  describes. Leaves of up to eight sinks within 200 um, sized from
  ``sg13g2_buf_1`` to ``sg13g2_buf_8``; copies of each clock gate next to
  its registers, two leaves each; a four-way root tree from one
  ``sg13g2_buf_16`` at the pin; every level sized from the top down
  against the arrivals at its sinks. No delay chains and no dummy loads.
  The enable nets of the gate copies are buffered to the fanout limit and,
  where they spread over more than 100 um, at their driver.
* ``core_clk`` pin moved along the south edge to 715.68 um, below the
  centroid of the L, west of the verdict pins.
* RTL clock gating (``runs/clock_gating.rst``): lanes, reduction, peak,
  interpolator, window loader, APB read data and compare pipelines are
  clocked only when their inputs change; SRAM enables only on access.
  Ports, function, latency and interval are unchanged.
* Goals in ``signoff/fpc.toml``: ``power_mw`` at most 50 mW and mean
  ``core_clk`` arrival at slow at most 2.0 ns.

3. Figures, 1.0 against 1.1
===========================

Sign-off's figures are those of ``report.json`` of each run: signoff-6 for
1.0 and signoff-10 for 1.1. The skew and hold cells are those of
``scripts/measure_clock.py`` in ``make signoff`` on the flow's own
extraction; sign-off's ``clock_skew_ns`` is given beside them. The
insertion delays of 1.0 are those that the integration notes gave from run
``signoff-4``, whose layout signoff-6 repeated byte for byte.

=========================================  =====================  =====================
Figure                                     1.0 (signoff-6)        1.1 (signoff-10)
=========================================  =====================  =====================
Power, typical corner, sign-off workload   59.95 mW               42.65 mW
Clock power (sign-off's group)             22.32 mW               11.97 mW
Sequential power (sign-off's group)        22.35 mW               15.84 mW
Setup slack, func, slow                    +0.315 ns              +0.193 ns
Hold slack, fast (func and shift)          +0.034 ns              +0.047 ns
Setup slack, shift, slow                   +15.63 ns              +16.67 ns
Mean core_clk arrival, slow / typ / fast   2.713 / 1.702 /        1.732 / 1.089 /
                                           1.148 ns               0.722 ns
Mean pclk arrival, slow / typ / fast       1.180 / 0.751 /        1.168 / 0.722 /
                                           0.507 ns               0.467 ns
Core skew, slow / fast (measure_clock)     0.396 / 0.191 ns       0.478 / 0.166 ns
Core skew, slow (sign-off)                 not recorded           0.455 ns
Clock slew, worst (sign-off)               not recorded           140 ps
Worst slew, func, slow (sign-off)          not recorded           0.41 ns (SRAM A_REN)
Clock buffers and inverters                3,105                  1,631
Clock gates, copies included               107                    793
Hold cells, share of cell area             1,505, 2.50%           565, 0.98%
Synthesized cells (logic cells)            46,951 (44,761)        47,141 (44,953)
Placed cells, cell area                    60,261, 984,671 um2    59,123, 944,355 um2
Die area (goal <= 2,940,744 um2)           2,940,743 um2          2,940,743 um2
Static IR drop                             0.066%                 0.045%
Router violations, DRC, LVS                0, pass, pass          0, pass, pass
Coverage, lines and branches               99.7%, 98.2%           99.7%, 98.2%
Mutants caught, all and control            93.3%, 90.0%           90.0%, 90.0%
Check latency, pair interval               324, 256 cycles        324, 256 cycles
=========================================  =====================  =====================

The core skew rose from 0.396 to 0.478 ns at the slow corner, within its
0.6 ns target, and fell at the fast corner, which sets the hold repair. On
placement parasitics the tree stage gave 0.318 ns (signoff-9's tree, the
same as signoff-10's but for the enable buffers); routing added about
0.16 ns, more than the placement estimate foresaw. Setup slack is 0.12 ns
below 1.0's. The mutants figure fell because the draw now holds mutants of
the new clock enables, one of which survives as equivalent in function
(design review, section 5).

4. Power by kind and unit
=========================

``make power-breakdown`` (``scripts/power_breakdown.py``) ran on the whole
sign-off folder of each run: signoff-6's for 1.0 (``power_1.0.rst``) and
signoff-10's, inside ``make signoff``, for 1.1. It matched every instance
of the netlist and ended with ``POWER BREAKDOWN PASS`` on both, with a
difference of +0.0000% against ``report.json``.

==========================  =========  ========  =========  ========  ===========
Kind                        1.0 cells  1.0 mW    1.1 cells  1.1 mW    Change, mW
==========================  =========  ========  =========  ========  ===========
Scan flip-flops             7,036      22.350    7,071      15.834    -6.516
Clock buffers, inverters    3,105      22.053    1,631      9.821     -12.232
Clock gates                 107        0.262     793        2.144     +1.882
SRAM macros                 4          7.375     4          7.375     0.000
Hold cells                  1,505      1.097     565        0.580     -0.517
Data buffers and inverters  9,565      2.028     9,870      2.071     +0.043
Logic                       32,696     4.787     32,882     4.823     +0.036
Latches                     2          0.000     2          0.003     +0.003
Total                                  59.952               42.653    -17.299
==========================  =========  ========  =========  ========  ===========

The clock cells of 1.1 by type: 238 ``sg13g2_buf_1`` (0.398 mW), 852
``sg13g2_buf_2`` (2.160), 323 ``sg13g2_buf_4`` (1.607), 112
``sg13g2_buf_8`` (2.090) and 106 ``sg13g2_buf_16`` (3.567); no inverter.
In 1.0, 1,820 ``sg13g2_buf_8`` alone drew 17.35 mW. The 198 enable driver
buffers are data buffers.

===================  ========  ========  ===========
Unit                 1.0 (mW)  1.1 (mW)  Change (mW)
===================  ========  ========  ===========
gen_lane.u_lane      11.172    6.615     -4.557
u_lag_shifter        8.071     7.578     -0.493
u_compare            7.010     4.457     -2.553
u_peak               5.894     3.772     -2.122
u_interp             5.110     2.363     -2.747
u_window_loader      4.048     1.706     -2.342
u_sts_in             2.425     1.818     -0.607
u_reduce             2.422     1.479     -0.943
u_ipt_in             2.209     1.843     -0.366
SRAM units (four)    8.345     8.249     -0.096
u_seq                0.758     0.641     -0.117
u_bank_ctrl          0.732     0.467     -0.265
u_cdc                0.577     0.759     +0.182
u_apb                0.553     0.284     -0.269
Reset synchronizers  0.032     0.030     -0.002
Top level            0.595     0.594     -0.001
Total                59.952    42.653    -17.299
===================  ========  ========  ===========

A clock cell outside every unit goes to the unit that holds most of the
registers below it, as in ``power_1.0.rst``, so each unit's share of the
clock tree rests on that rule. The lag shifter loads its windows in most
cycles of the workload and kept most of its power.

5. Project scripts
==================

=========================================  ======================================
Script                                     Result in signoff-10
=========================================  ======================================
Floorplan, utilization over the L          46.6%; region density at global placement 40.2%, 43.6% and 43.9%
Core skew with SRAM clock pins             0.478 ns slow, 0.166 ns fast
Clock insertion delay, core_clk            1.819 ns slow, 0.734 ns fast (flow extraction)
Clock insertion delay, pclk                1.227 ns slow, 0.478 ns fast (flow extraction)
Hold-cell area                             0.98% of cell area
Clock gating                               93.6% of flip-flops, 0 ungated banks of 8 bits or more
Scan chains                                8 chains of 883 to 884 flip-flops, flushed with two seeds
Four-state check on the final netlist      pass, no unknown output in 200 cycles
Abstract check                             261 pins on their edges, notch and TopMetal2 clear; faulty abstract rejected (6 failures)
Liberty read-back, setup at slow           within 16.5 ps by class and 23.7 ps by port (``scan_in[7]``); pass
Liberty read-back, hold at fast            within 5.8 ps by class and 7.1 ps by port; faulty view rejected
Power breakdown                            pass, 42.6526 mW against report.json's 42.6526 mW
Pin order                                  259 signal pins written to the integration notes
=========================================  ======================================

The Liberty read-back at slow came within 1.3 ps of its 25 ps tolerance on
``scan_in[7]``, a port-to-register path of the scan chain.

6. Wall time
============

The wall time of each stage of signoff-10, on 8 threads, from the times of
its stage outputs, is given below beside signoff-6's.

=========================  ==========  ==========
Stage                      1.0         1.1
=========================  ==========  ==========
synth                      32 s        45 s
scan, floorplan to grid    7 s         12 s
place                      117 s       135 s
cts                        205 s       782 s
route                      1,347 s     1,593 s
eco                        54 s        23 s
finish                     67 s        80 s
signoff run                1,915 s     1,798 s
views and project scripts  not timed   328 s
total                      62 min      80 min
=========================  ==========  ==========

The tree stage now tries every size of every tree level at the slow
corner (``balance_arrivals``), which took most of its 782 s.

The release run took 16 minutes on 8 threads.

7. Not run or not checked
=========================

* Sizing for power after routing (``repair_timing -recover_power``) was not
  run; the power goal was met without it. The rebuffer chains that setup
  repair leaves are removed at placement and at the tree stage, as in 1.0.
* The clock-power estimate at the tree stage
  (``scripts/estimate_clock_power.tcl``) was not run on this tree, since it
  needs a sign-off workload's activity of the same netlist; sign-off's
  figures above replace it.
* The write data of idle SRAMs and the read address of the window loader
  stay ungated (``clock_gating.rst``).
* The core skew is balanced on placement parasitics only, and routing
  added about 0.16 ns to it.
* Design review case R2-5 has no covering test, because the project has no
  ATPG flow. Five mutants survive, listed with their analysis in design
  review section 5.
* The DRC deck did not check density, and the SRAMs are black boxes to DRC
  and LVS. The typical-corner Liberty view is written but not read back.
  The Liberty views carry no antenna values, which the integration notes
  (section 5) give the chip as a rule.
* Release 1.0 stays buildable from its own checkout of ``bac629d``; it was
  not rebuilt in this release.
