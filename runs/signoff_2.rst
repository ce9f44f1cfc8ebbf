.. ----------------------------------------------------------------------------
.. signoff_2.rst  Second and third whole sign-off runs of the fpc block
.. ----------------------------------------------------------------------------

=================================================
Second and third sign-off runs (signoff-2, -3)
=================================================

1. Runs
=======

Both runs are ``make signoff SIGNOFF_ARGS=--record`` from a clean clone with
an empty build folder. Where a stage failed or a fix landed during the run,
the clone was updated to the commit named below and make redid the stages
whose scripts had changed, and only those.

=========  ==========================  ========  =================================================
Run        Clone                       Threads   Later commits and the stages they redid
=========  ==========================  ========  =================================================
signoff-2  ``920b0a4``                 8         ``a76a3c3``: clock tree onward
signoff-3  ``751a083`` (interpolator   6         ``17c8ef7``: routing onward; ``aa774d8``: ECO,
           change)                               finish and ``signoff run``
=========  ==========================  ========  =================================================

The stage figures are below. Setup is at the slow corner and hold at the
fast one. After routing the figures come from the flow's extraction with the
capacitance scaled by 1.12 (slow) and 0.88 (fast), as sign-off scales it.

=================  ==============  ==============  ==============  ==============
Stage              signoff-2       signoff-2       signoff-3       signoff-3
                   setup (ns)      hold (ns)       setup (ns)      hold (ns)
=================  ==============  ==============  ==============  ==============
Placement          +0.02           -0.39           -0.14           -0.38
Clock tree         +0.052          +0.080          +0.230          +0.080
Global route       -0.596          -0.036          -1.711          -0.135
Repair on global   -0.537          +0.046          -0.325          +0.051
routes
Detailed route     +0.328          -0.020          +0.165          0.000
ECO                +0.016          +0.009          no change       no change
Sign-off           +0.325          +0.016          see section 3   see section 3
=================  ==============  ==============  ==============  ==============

The repair on global routes is what closed setup. Global-route parasitics
read 0.8 to 1.9 ns worse than the routed block, so setup repaired to about
-0.3 to -0.5 ns there came out positive after detailed routing. In
signoff-2 the ECO stage repaired one hold miss of 0.020 ns and rerouted
every net. In signoff-3 the routed block met timing, and the ECO stage left
it unchanged.

2. signoff-2
============

The tool's summary line is below.

::

    SIGNOFF FAIL fpc (not signed off): 26 passed; failed: rtl, routing, drc;
    not applicable: frozen, rebuilt, levels, faults, record

Slack, electrical, crossings, structure, clocks, LVS, IR drop, gate-level
simulation, equivalence and every other check passed. Three failed.

* routing and drc: 8,647 Metal2, 840 Metal3 and 173 Metal4 min-area
  violations (46,542 M2.d shapes in the DRC deck), with the tool's note that
  no wire had a patch. The ECO stage had saved its database after an
  extraction, which drops the router's patches. Five Metal2 spacing
  violations (three M2.b in the deck) sat in the same stage's wires. Fixed
  in ``8d4d189`` and ``aa774d8``.
* rtl: 32 of 7,243 registers' next states differ from the RTL, all of them
  bits 8 to 15 of both components of ``u_window_loader.rounded_q[0]`` and
  ``[1]``. The cause is not settled. Synthesis removed ``round_up_q[8]`` and
  ``round_down_q[8]``, and the differing bits are the ones that a carry out
  of bit 8 of the rounding add reaches. ``round_down_q[8]`` is 0 in every
  reachable state. ``round_up_q[8]`` is set at block exponent 9, and the
  edge case with a -32768 tap (s = 9) passes in the gate-level bench. The equivalence check of the
  synthesized against the final netlist passed, and so did the gate-level
  bench. The same 32 registers differ when the check runs on the
  synthesized netlist alone. Mapping the register arrays word by word ahead
  of synthesis (``96fc058``) cleared the STS edge register's 144 misses of
  signoff-1 but not these.

The project's scripts after ``signoff run`` gave the figures below. The
four-state check failed on the scan outputs, which are not control outputs
after layout, and the check was corrected in ``7bc272a``.

::

    floorplan utilization over the L: 46.5%
    north-west arm density at global placement: 38.7%
    south-east arm density at global placement: 43.0%
    south-west quadrant density at global placement: 45.4%
    FIGURE clock_gating_pct 66.4
    FIGURE ungated_hold_registers 0
    FIGURE scan_chain_length_min 882
    FIGURE scan_chain_length_max 883
    SCAN PASS
    FIGURE core_skew_slow_ns 0.531
    FIGURE core_skew_fast_ns 0.219
    FIGURE hold_cell_share_pct 2.53
    MEASURE PASS

3. signoff-3
============

The tool's summary line is below.

::

    SIGNOFF FAIL fpc (not signed off): 28 passed; failed: rtl;
    not applicable: frozen, rebuilt, levels, faults, record

Every check passed but rtl, which found the same 32 registers of
``u_window_loader.rounded_q`` as in signoff-2 (32 of 7,216). DRC and LVS
passed with the SRAMs as black boxes, and the routing check found no
violation. The main figures from the tool's report are these.

==================================  ==============================
Figure                              Value
==================================  ==============================
Setup slack, func, slow             +0.165 ns
Hold slack, func and shift, fast    +0.002 ns
Hold slack, shift, slow             +0.073 ns
Setup slack, shift, slow            +15.33 ns
Cell area                           976,713 um2
Placed cells, synthesized cells     59,907, 46,854
Power (default workload)            59.1 mW
Static IR drop, worst rail          0.048% (0.57 mV)
Clock latency, core_clk, slow       2.68 ns
Clock slew at typical               140 ps
Router and DRC violations           0, 0
Mutants caught (all, control)       93.3%, 90.0%
Coverage (lines, branches)          99.7%, 98.2%
==================================  ==============================

The project's scripts after ``signoff run`` gave the figures below. The
four-state check failed on the scan outputs with the old testbench, as in
signoff-2. The corrected testbench of ``7bc272a`` was run by hand on the same
final netlist (``scripts/run_xcheck.sh build/fpc/6_final.v``) and printed
``XCHECK PASS 200 cycles, no unknown output``.

::

    floorplan utilization over the L: 46.3%
    north-west arm density at global placement: 38.8%
    south-east arm density at global placement: 43.3%
    south-west quadrant density at global placement: 44.7%
    FIGURE clock_gating_pct 66.2
    FIGURE ungated_hold_registers 0
    FIGURE scan_chain_length_min 879
    FIGURE scan_chain_length_max 880
    SCAN PASS
    FIGURE core_skew_slow_ns 0.466
    FIGURE core_skew_fast_ns 0.184
    FIGURE hold_cell_share_pct 1.98
    MEASURE PASS

4. Not run or not checked
=========================

Neither run rebuilt from a single commit: the table in section 1 gives the
commits behind each stage. The hold margin at the fast corner is 2 ps. The
DRC deck did not check density. The hand-off views were written once by ``make
views`` on signoff-3's database after the run, and no check has read them. ``runs/signoff.csv`` holds signoff-3's figures.
