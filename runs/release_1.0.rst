.. ----------------------------------------------------------------------------
.. release_1.0.rst  Record of release 1.0 and its run signoff-6
.. ----------------------------------------------------------------------------

==============================
Release 1.0, run signoff-6
==============================

1. Runs
=======

Release 1.0 of the fpc block rests on two runs of commit ``bac629d``, both on
a clean clone with an empty build folder and 8 threads.

* ``make signoff RUN=signoff-6`` built every stage, ran ``signoff run``,
  wrote the hand-off views and ran their checks and every project script.
  Its verdict line was ``SIGNOFF PASS fpc: 31 passed; not applicable: frozen, rebuilt, levels``, and the make target exited with 0.
* ``signoff run signoff/fpc.toml --release`` then ran on that build. Its
  verdict line was ``SIGNOFF PASS fpc: 31 passed; not applicable: frozen, rebuilt, levels``. It planted all seven faults of the
  project's own checks, the four release faults included, and held the main
  figures to ``runs/signoff.csv`` of run ``signoff-4``.

The final DEF of signoff-6 is byte for byte the one of signoff-4, which ran
the same stage scripts at the same thread count from ``02a7d8f``. The commits
between the two changed only checks, documents and records.

2. Figures
==========

The main figures of the release run are given below. They equal those of
signoff-4 (``runs/signoff_4.rst``), which the record check confirmed within
its 2%.

====================================  ======================================
Figure                                Release run
====================================  ======================================
Setup slack, func, slow               +0.315 ns
Hold slack, fast (func and shift)     +0.034 ns
Setup slack, shift, slow              +15.63 ns
Router violations, DRC, LVS           0, pass, pass (SRAMs as black boxes)
Static IR drop                        0.066%
Power, slow corner                    60.0 mW
Synthesized logic cells               44,761 (at most 96,000)
Placed cells, cell area               60,261, 984,671 um2
Die area (goal <= 2,940,744 um2)      2,940,743 um2
Coverage, lines and branches          99.7%, 98.2%
Mutants caught, all and control       93.3%, 90.0%
====================================  ======================================

Correction (2026-12-24): the power figure is at the typical corner (1.20 V,
25 C) on the sign-off workload, not at the slow corner, as the power script
in signoff-6's run folder shows. The figure is unchanged.

The project's scripts in ``make signoff`` gave the results below.

=========================================  ======================================
Script                                     Result in signoff-6
=========================================  ======================================
Floorplan, utilization over the L          46.4%; region density at global placement 39.0%, 43.4% and 44.4%
Core skew with SRAM clock pins             0.396 ns slow, 0.191 ns fast
Clock insertion delay, core_clk            2.849 ns slow, 1.181 ns fast (flow extraction)
Clock insertion delay, pclk                1.239 ns slow, 0.528 ns fast (flow extraction)
Hold-cell area                             2.50% of cell area
Clock gating                               66.2% of flip-flops, 0 ungated banks of 8 bits or more
Scan chains                                8 chains of 879 to 880 flip-flops, flushed with two seeds
Four-state check on the final netlist      pass, no unknown control output in 200 cycles
Abstract check                             261 pins on their edges, notch and TopMetal2 clear; faulty abstract rejected (6 failures)
Liberty read-back, setup at slow           within 20.4 ps by class and 21.5 ps by port (``scan_in[7]``); pass
Liberty read-back, hold at fast            within 5.7 ps by class and 6.8 ps by port; faulty view rejected
Pin order                                  259 signal pins written to the integration notes
=========================================  ======================================

The Liberty read-back holds the worst slack of each clock and path class,
and every port's slack, to 25 ps of the flat block on sign-off's extraction.
That leaves room for what ``write_timing_model`` leaves out (the slew of the
driver at the data inputs, and the latest clock-to-output path also taken for
hold), while an arc 1% off on a 3 ns clock-to-output delay fails. The clock
ports take an ideal edge on both sides.

3. Faults
=========

The release run planted each fault of ``signoff/fpc.toml`` in a copy of the
project and its build and saw the check fail where it should.

=============================  ========================================================
Fault                          Result
=============================  ========================================================
``floorplan_placed_faults``    caught: FAIL u_sts_ram1/u_macro is R0, not MX
``gating_bypassed_gate``       caught: ungated hold registers, at most 0 allowed
``xcheck_unreset_valid``       caught: vrd_valid=x
``clock_resistive_macro_pin``  caught at release: MEASURE FAIL core_skew_slow_ns
``scan_enable_held_low``       caught at release: SCAN FAIL seed 1: chain 6
``abstract_over_notch``        caught at release: reaches into the notch
``late_output_arc``            caught at release: by more than 25 ps on core_clk register to port
=============================  ========================================================

4. Wall time
============

The wall time of each stage of signoff-6, on 8 threads, is given below.

=========  ==========
Stage      Wall time
=========  ==========
synth      32 s
floorplan  7 s
place      117 s
cts        205 s
route      1,347 s
eco        54 s
finish     67 s
signoff    1,915 s
total      62 min
=========  ==========

The release run took about 14 minutes on 8 threads.

5. Not run or not checked
=========================

Design review case R2-5 has no covering test, because the project has no
ATPG flow. Four mutants survive, with the analysis of design review section
5. The DRC deck did not check density, and the SRAMs are black boxes to DRC
and LVS. The typical-corner Liberty view is written but not read back. The
Liberty views carry no antenna values, which the integration notes (section
5) give the chip as a rule.
