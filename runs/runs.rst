.. ----------------------------------------------------------------------------
.. runs.rst  Table of implementation runs
.. ----------------------------------------------------------------------------

==========
Runs table
==========

Each row is one run of the flow. Timing is at the slow corner for setup and
the fast corner for hold, with 5% OCV and 3% setup uncertainty, on estimated
placement parasitics unless the stage is routed. Overflow is that of global
routing, and DRC the router's count.

===========  ========  ============  ========  ========  ========  ========  =====  ===========  ==============================
Run          Commit    Stage         WNS (ns)  TNS (ns)  Hold WNS  Overflow  DRC    Area (um2)   Note
===========  ========  ============  ========  ========  ========  ========  =====  ===========  ==============================
synth-8      1d5ea6e   synthesis     n/a       n/a       n/a       n/a       n/a    825,000      LANES 8, 57,619 cells
synth-6      1d5ea6e   synthesis     n/a       n/a       n/a       n/a       n/a    711,000      LANES 6, 46,783 cells
place-1      b1590f5   placement     -4.24     -400.2    -0.39     n/a       n/a    n/a          no setup repair
place-2      db941fd   placement     -4.70     -286.5    -0.40     n/a       n/a    n/a          compare and peak pipelined
place-3      9a34818   placement     -0.70     -6.1      -0.40     n/a       n/a    798,394      setup repair at placement
ci-1         1f2bad2   placement     -0.77     -6.6      -0.40     n/a       n/a    800,588      outline at 46.4%
place-4      1f2bad2   placement     -0.01     -0.01     -0.37     n/a       n/a    823,219      timing-driven placement
route-1      n/a       clock tree    -0.95     -14.8     0.05      n/a       n/a    n/a          older placement, no timing-driven
route-1      n/a       detail route  -2.07     -125.6    -0.11     0         0      1,136,113    13 antenna nets, ECO stage failed
===========  ========  ============  ========  ========  ========  ========  =====  ===========  ==============================

Run ``route-1`` is the first pass of the back-end stages (clock tree,
global and detailed routing) on a working-tree placement from before
timing-driven placement and the last RTL pipelining (no single commit), with the route scripts as they stood
then. It routed with no overflow and no router violation, and its timing
stands for that older placement only. On its clock tree,
``scripts/measure_clock.py`` read a core skew of 0.484 ns at the slow corner
and 0.379 ns at the fast one over all 6,018 sinks, the SRAM clock pins
included, with placement parasitics, and hold cells at 1.51% of cell area.
The ECO stage that followed did not converge in detailed routing (346,000
violations in its first iteration) and was stopped. A finish pass on the
routed database streamed a GDS, which has not been through the decks. That
pass used a core Metal5 strap grid and tie and scan-enable fanout repair
that are not yet in the committed flow.

The records of the runs that decided something are in this folder:
``synthesis_lanes.rst`` (LANES), ``placement_repair.rst`` (setup repair at
placement) and ``multiplier_comparison.rst`` (lane multiplier).
