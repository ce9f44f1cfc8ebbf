.. ----------------------------------------------------------------------------
.. eco_incremental.rst  Record of the incremental ECO trial on signoff-3
.. ----------------------------------------------------------------------------

=====================================
Incremental ECO trial on signoff-3
=====================================

1. Run
======

The ECO stage of commit ``d2e2784`` (``flow/eco.tcl`` and
``flow/extract.tcl``) was run once by hand on the routed database
``5_route.odb`` of run ``signoff-3``, with 6 threads, and then through
``flow/finish.tcl`` and ``signoff run --only routing,antenna,drc,lvs``. The
repair was a real one: the stage's new hold target of 0.03 ns, against the
+0.000 ns that signoff-3's routed block had at the fast corner.

2. Cause of the earlier failure
===============================

The previous ECO stage extracted parasitics in the routing session, then
repaired and rerouted. An incremental route from there left about 348,000
violations, so the stage rerouted every net. The extraction rewrites the
wires of the database in memory and drops the patches that the detailed
router added, so every kept wire had lost its patches. The stage now writes
the database, extracts it in a separate ``openroad`` session
(``flow/extract.tcl``) and reads the SPEF files back, so the routing
session's wires are never touched by extraction.

A first trial also removed rebuffer chains after setup repair. Removing a
buffer merges two routed nets, which the incremental global router refused
(``GRT-0703``, no segment at the pin position). The chains now stay on the
routed block.

3. Result
=========

Each round of the stage legalizes only new and resized cells and destroys the
wires of the nets whose pin lists changed or whose cells were added, resized
or moved. The table below gives the trial's figures, from
``reports/eco_result.rpt``, ``eco_round_*.rpt`` and the router's log.

=========================  ==================  ==================
Figure                     Before (round 1)    After (round 2)
=========================  ==================  ==================
Setup WNS, slow            +0.165 ns           +0.166 ns
Hold WNS, fast             +0.000 ns           +0.046 ns
Hold WNS, slow             +0.044 ns           +0.136 ns
Hold endpoints repaired    77                  none below target
Cells changed or new       n/a                 78
Nets rerouted              n/a                 156 of about 59,400
Router violations          n/a                 1633, 1519, 1518, 5, 0
Antenna nets               n/a                 0
Stage wall time            n/a                 about 9 min
=========================  ==================  ==================

After ``flow/finish.tcl``, the routing, antenna, DRC and LVS checks of
``signoff run`` passed on the result (routing 6 of 6 items, antenna 1 of 1,
DRC 3 of 3 and LVS 10 of 10, both with the SRAMs as black boxes; the DRC
deck did not check density).

4. Not checked
==============

Timing, power and the function checks of ``signoff run`` were not run on
this trial's result. The stage runs as part of the flow in ``signoff-4``.
