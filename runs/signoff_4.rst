.. ----------------------------------------------------------------------------
.. signoff_4.rst  Record of run signoff-4
.. ----------------------------------------------------------------------------

==================
Run signoff-4
==================

1. Run
======

``make signoff SIGNOFF_ARGS=--record RUN=signoff-4`` ran with ``THREADS=8``
from a clean clone of commit ``02a7d8f``, with an empty build folder, every
stage made by that commit. Its verdict line:

.. code-block:: text

   SIGNOFF PASS fpc: 30 passed; not applicable: frozen, rebuilt, levels, record

The record check was not applicable because this run wrote
``runs/signoff.csv``. The die-area goal of the frozen outline was judged and
passed (goals 3 of 3). The three release faults were not planted, since the
run was not a release.

2. Causes and fixes since signoff-3
===================================

``rtl``. signoff-3's report said ``32 of 7216 registers' next states differ
from the RTL``. The synthesis log showed two causes. ``opt_dff`` removed
``round_down_q[8]``, which holds bit 8 of 2^(s-1) - 1 and is 0 in every
state, and ``opt_merge`` merged ``round_up_q[8]`` into ``round_down_q[7]``,
which has the same next state, so the register lost its name. The RTL now
holds ``round_down_q`` in 8 bits (a post-freeze change, ``0fb5400``), and
``flow/synth.tcl`` keeps the rounding-constant registers apart. The check
then passed on the synthesized netlist (``rtl  7 of 7 items passed, 102 s``)
and, in this run, on the final one (``rtl  7 of 7 items passed, 562 s``).

Hold margin. signoff-3 signed off at +0.002 ns of hold at the fast corner,
after a drop of 0.050 ns from the global-route estimate to the routed
extraction. Hold is now repaired on global routes with a margin of 0.10 ns,
and the ECO stage stops only at 0.03 ns or more on the routed extraction and
otherwise repairs with 0.05 ns. In this run the repair on global routes
reached +0.044 ns only, held back by setup paths that the global-route
estimate reads about 0.5 ns too slow. The routed extraction read +0.032 ns,
which met the ECO target, and sign-off read +0.034 ns. Sign-off has read
hold at the fast corner 2 ps above the flow's extraction in both runs that
compare them, so the ECO target of 0.03 ns is the sign-off margin that the
flow now holds.

ECO stage. It extracts in a session of its own and reroutes only the nets
that a repair touched (``runs/eco_incremental.rst``). In this run it found
the routed block within its targets and changed nothing.

3. Figures
==========

The main figures of ``signoff run`` in this run are listed below.

====================================  ====================  ====================
Figure                                signoff-3             signoff-4
====================================  ====================  ====================
Verdict                               FAIL (rtl)            PASS
Setup slack, func, slow               +0.165 ns             +0.315 ns
Hold slack, fast                      +0.002 ns             +0.034 ns
Setup slack, shift, slow              +15.33 ns             +15.63 ns
Router violations, DRC                0, 0                  0, 0
Static IR drop                        0.048%                0.066%
Power, slow corner                    59.1 mW               60.0 mW
Synthesized cells (logic cells)       46,854 (44,669)       46,951 (44,761)
Placed cells                          59,907                60,261
Cell area                             976,713 um2           984,671 um2
Die area (goal <= 2,940,744 um2)      2,940,743 um2         2,940,743 um2
Mean core_clk arrival, slow           2.678 ns              2.713 ns
Coverage, lines and branches          99.7%, 98.2%          99.7%, 98.2%
Mutants caught, all and control       93.3%, 90.0%          93.3%, 90.0%
====================================  ====================  ====================

Correction (2026-12-24): the power figures are those of sign-off's power
check, which runs at the typical corner (1.20 V, 25 C) on the sign-off
workload, not at the slow corner. The figures are unchanged.

The project's own scripts ran in the same ``make signoff`` and passed.

=========================================  ======================================
Script                                     Result in signoff-4
=========================================  ======================================
Floorplan, utilization over the L          46.4% at the floorplan
Region density at global placement         39.0% north-west arm, 43.4% south-east
                                           arm, 44.4% south-west quadrant
Core skew with SRAM clock pins             0.396 ns slow, 0.191 ns fast
Hold-cell area                             2.50% of cell area (1,507 cells)
Clock gating                               4,660 of 7,036 flip-flops gated,
                                           0 ungated banks of 8 bits or more
Scan chains                                8 chains of 879 to 880 flip-flops,
                                           flushed with two seeds
Four-state check on the final netlist      pass, no unknown control output
Views and abstract check                   written; 261 pins, notch and
                                           TopMetal2 clear; bad abstract rejected
Pin order                                  259 signal pins written
=========================================  ======================================

The Liberty read-back and the insertion delays were added after this run's
commit and were run by hand on its build: ``make check-liberty`` passed,
with setup at slow within 19.1 ps of the flat block on the worst path of each
class and 21.5 ps on any port (``scan_in[7]``), hold at fast within 5.7 ps,
and the faulty view rejected at -113.7 ps on ``vrd_data[51]``. The mean
arrival by ``scripts/measure_clock.py`` on the flow's extraction was
2.849 ns slow and 1.181 ns fast for ``core_clk``, 1.239 ns and 0.528 ns for
``pclk``.

4. Stage times
==============

The wall time of each stage, on 8 threads, is given below.

=========  ==========
Stage      Wall time
=========  ==========
synth      34 s
floorplan  8 s
place      118 s
cts        212 s
route      1,422 s
eco        63 s
finish     83 s
signoff    1,670 s
total      60 min
=========  ==========

5. Not run or not checked
=========================

The release faults (clock measurement, scan shift, abstract and Liberty
view) and ``signoff run --release`` were not run here. The DRC deck did not
check density. The SRAMs are black boxes to DRC and LVS. Test R2-5 has no
covering test (no ATPG flow).
