.. ----------------------------------------------------------------------------
.. signoff_1.rst  First whole sign-off run of the fpc block
.. ----------------------------------------------------------------------------

=====================================
First whole sign-off run (signoff-1)
=====================================

1. Run
======

Run ``signoff-1`` is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a
clean clone of commit ``37ddf16``, with an empty build folder. It went through
every stage to GDS in about 55 minutes and then ran ``signoff run`` whole, in
both modes and at all corners, in about 30 minutes. The project's own scripts
that follow ``signoff run`` in the make target did not run, because the make
process was stopped while ``signoff run`` went on.

The stages gave the figures below. Timing up to the clock tree is on
placement parasitics, at global route on global-route parasitics, and after
routing on the flow's own extraction at nominal capacitance.

===============  ============  ============  ==========================================
Stage            Setup, slow   Hold, fast    Other
===============  ============  ============  ==========================================
Placement        0.00 ns       -0.39 ns      hold not yet repaired
Clock tree       -0.091 ns     +0.080 ns     190 SRAM input delay cells, 873 hold cells
Global route     -1.249 ns     -0.055 ns     overflow 0
Detailed route   -0.348 ns     -0.096 ns     0 violations, 0 antenna nets after 3 rounds
ECO              -0.165 ns     +0.048 ns     377 hold cells, full reroute, 0 violations
===============  ============  ============  ==========================================

2. Verdict
==========

The tool's summary line and its result for each check are below. Every
``FAIL`` apart from the ones listed in section 3 reads "nothing fails under
the pending row: remove the row", so that check passed and its pending row
was stale.

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    FAIL  size         2 of 3 items passed
    OPEN  structure    3 of 6 items passed
    FAIL  equiv        6 of 7 items passed
    FAIL  placement    3 of 4 items passed
    FAIL  grid         7 of 8 items passed
    OPEN  crossings    3 of 5 items passed
    FAIL  antenna      1 of 2 items passed
    FAIL  routing      6 of 7 items passed
    OPEN  electrical   14 of 19 items passed
    FAIL  parasitics   3 of 4 items passed
    FAIL  corners      12 of 13 items passed
    OPEN  slack        32 of 36 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        14 of 14 items passed
    FAIL  macros       7 of 8 items passed
    FAIL  lvs          10 of 11 items passed
    FAIL  power        4 of 5 items passed
    FAIL  clocks       16 of 17 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    FAIL  gatesim      20 of 21 items passed
    FAIL  ir           2 of 3 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  rtl          5 of 6 items passed
    FAIL  drc          3 of 4 items passed
    FAIL  goals        2 of 3 items passed
    FAIL  record       0 of 1 items passed
    SIGNOFF FAIL fpc (not signed off): 8 passed; failed: gatesim, size, equiv,
    placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
    parasitics, clocks, goals, record; open: rtl, structure, crossings, slack,
    electrical

DRC and LVS passed on the GDS with the SRAMs as black boxes. The record
check failed because ``runs/signoff.csv`` did not exist before this run,
which wrote it.

3. Misses and their fixes
=========================

Five checks found real misses. Each fix landed before the next run.

==========  ==============================================  ==========================================
Check       Miss (tool's line, shortened)                   Fix
==========  ==============================================  ==========================================
structure   2 latches, 1 constant output (``vrd_data[15]``)  Listed under ``[[allow]]`` with reasons:
            and 16 unread inputs (``apb_pwdata[31:16]``)    lockup latches, a reserved verdict bit,
            not listed                                      and registers of 16 bits or fewer
crossings   the synchronizer entry ``u_cdc.*`` also took    The synchronizer entry names the five
            the held data words, and the qualified entry    request, acknowledge and flag registers
            then matched nothing
electrical  7 SRAM address pins over the 0.5952 ns slew     Placement buffers every port. The ECO
            limit (worst 1.105 ns); 107 ports wired         stage repairs in rounds on corner-scaled
            straight to logic                               extraction until no slew miss is left
slack       setup -0.313 ns at the slow corner in three     Rebuffer chains removed after every
            interpolator and lane paths; hold -1.231 ns     setup repair; ECO in rounds on
            in mode shift on 95 crossing data pins          corner-scaled extraction; in mode shift
                                                            the functional crossings lose their hold
                                                            relation, as in func
rtl         176 of 7,243 registers' next states differ,     Synthesis maps register arrays word by
            all in the STS edge shift register              word before its memory passes
==========  ==============================================  ==========================================

The setup miss and the worst path were the same in the flow's extraction
once its capacitance was scaled by 1.12 for the slow corner (-0.313 ns at
``u_interp/after1_q[5]``), so the ECO stage now judges on that view. The
worst path carried a chain of 38 ``buf_1`` rebuffer cells (3.3 ns) that
setup repair had strung on it at the clock tree stage.

The rtl check compares register by register. Synthesis had widened the 32
words of 16 bits of ``u_lag_shifter.edge_q`` into 2 words of 256 bits, so
``edge_q[1][0]`` of the netlist was bit 0 of word 16 of the RTL. The
separate equivalence check (synthesized against final netlist) passed.

4. Other figures
================

The run's main figures, from the tool's report, are listed below.

==================================  ==============
Figure                              Value
==================================  ==============
Synthesized cells                   47,032
Placed cells                        59,842
Cell area                           977,626 um2
Power (default workload)            59.6 mW
Static IR drop, worst rail          0.057%
Clock latency, core_clk, slow       2.65 ns
Router violations, DRC violations   0, 0
Mutants caught (all, control)       93.3%, 90.0%
Coverage (lines, branches)          99.7%, 98.2%
==================================  ==============

5. Not run or not checked
=========================

The project's own scripts (floorplan, clock gating, four-state, scan shift
and clock measurement) did not run after ``signoff run`` in this pass. The
tool notes that density was not checked by the DRC deck, that the SRAMs are
black boxes in DRC and LVS, and that activity for power comes from a run
without cell delays.
