.. ----------------------------------------------------------------------------
.. clock_tree_1.1.rst  Record of the clock-tree redesign for release 1.1
.. ----------------------------------------------------------------------------

=====================================
Clock-tree redesign for release 1.1
=====================================

1. Cause
========

Release 1.0 spent 22.3 mW of its 59.95 mW (typical corner, sign-off
workload, ``runs/power_1.0.rst``) in 3,105 clock buffers and inverters and
107 clock gates. The stock tree builder put its root at the centre of the L,
800 um from the ``core_clk`` pin on the south edge, buffered every wire at
100 um with ``sg13g2_buf_8``, built a tree of its own behind each clock gate
(up to 194 leaf buffers behind the window gate), balanced those gated trees
with chains of ``sg13g2_buf_16`` delay buffers at the root, and hung 750
dummy loads on the leaves. The mean ``core_clk`` arrival was 2.71 ns at the
slow corner.

2. Structure
============

``flow/clock_tree.tcl`` builds the tree in ``flow/clock.tcl`` without the
stock builder. Every register sees the same structure:

* A leaf buffer drives up to eight sinks (the kit's fanout limit). Sinks are
  split along the longer side of their box until each cluster holds eight or
  fewer within 200 um, so clusters follow the register spacing of each
  region. SRAM clock pins join the clusters of the registers beside them.
* Above each leaf sits either a copy of its bank's clock gate or, for
  ungated registers, a branch buffer. Each gate is copied so that every copy
  drives two leaves within 100 um next to its registers. ``sg13g2_slgcp_1``
  is weak, and a copy with one light load has about the delay of a branch
  buffer.
* A four-way root tree is built bottom-up over the gate copies and branch
  buffers, so every sink has the same depth. Its top is driven by an
  ``sg13g2_buf_16`` at the clock pin. ``core_clk`` moved along the south edge
  to x = 715.7 um, below the centroid of the L, so the trunk runs 560 um
  north without a repeater (repeaters would stand every 600 um, where a
  ``buf_16`` stage reaches 0.15 ns of slew at the slow corner).
* Each level is then sized for balance. Every buffer of a level takes the
  smallest size whose stage delay, from its input to the mean arrival at its
  loads, stays within the level's target (the 90th percentile of the level at
  a reference size; for branch buffers, the median delay of the clock gates)
  and whose slew stays within 0.2 ns at the slow corner.
* The enable and test-enable nets of the gate copies are buffered to the
  fanout limit by the same clustering. Case analysis holds the test enable,
  so the timing repair would leave it unbuffered (trial ``t1`` had 297 slew
  violations there).

3. Trials at the tree stage
===========================

Each idea was judged on release 1.0's placement (run ``signoff-6``) at the
tree stage, on placement parasitics. Latency and skew are the mean arrival
and the spread over the ``core_clk`` sinks, SRAM clock pins included
(``scripts/measure_clock.py``). Clock power is the typical-corner power of
the clock buffers and gates with signoff-6's workload activity
(``scripts/estimate_clock_power.tcl``), in which gate copies take the
activity of their original gate. Power was not estimated this way for the
first four trials.

The table lists the trials in order.

===============================================  ========  ============  ==============  =========
Tree                                             Cells     Latency slow  Skew slow/fast  Power
===============================================  ========  ============  ==============  =========
1.0 stock tree (signoff-6's tree stage)          3,212     3.051 ns      0.439/0.282     22.62 mW
Own leaves and gate copies, stock root tree      1,864     2.266 ns      0.552/0.266
Own eight-way root tree, sized by slew           1,795     2.069 ns      0.663/0.380
Stock root tree, pin moved                       2,025     2.068 ns      0.693/0.469     10.77 mW
Own eight-way root tree, pin moved               1,965     1.898 ns      0.752/0.468      9.58 mW
Same, levels sized for balance                   1,965     1.909 ns      0.770/0.480      9.92 mW
Gate copy drives two leaves                      2,122     1.794 ns      0.580/0.452     10.41 mW
Gate copy drives one leaf                        2,570     1.820 ns      0.548/0.345     12.34 mW
Two leaves, four-way root tree (chosen)          2,275     1.887 ns      0.525/0.234     12.27 mW
===============================================  ========  ============  ==============  =========

The stock root tree costs 0.74 ns before its own root, because its root
stands at the centre of the L. Its binary levels also spread their leaves by
0.31 ns. Most of the remaining spread came from two places. A gate copy with
one to four loads varied its delay by 0.2 ns, so copies now drive two leaves.
The eight-way root levels have long nets whose near and far loads differ by
up to 0.3 ns, which four-way levels halve. The chosen tree gives up 2 mW
against the eight-way one for half the fast-corner skew, which sets the hold
repair.

4. Result on the design's own placement
=======================================

On commit ``8ac67c5`` (its own placement, with the pin moved), the tree
stage gave these figures.

============================  ===========  ============
Figure                        1.0          1.1
============================  ===========  ============
Clock cells, gates included   3,212        2,293
Clock power (estimate)        22.62 mW     12.45 mW
Mean core_clk arrival, slow   3.051 ns     1.870 ns
Mean core_clk arrival, fast   1.485 ns     0.939 ns
Core skew, slow / fast        0.439 /      0.524 /
                              0.282 ns     0.240 ns
Hold cells after the tree     1.84%        0.74%
============================  ===========  ============

The whole-block estimate on that database is 52.3 mW, which counts the pins
of cells that sign-off's activity does not name (repair and hold buffers)
at the timer's default activity. Sign-off's own figures are in
``runs/release_1.1.rst``.

5. Arrival balance
==================

Run ``signoff-8`` (commit ``62c7449``, a clean clone, 7 threads) built the
tree of section 4 with the clock gates of the RTL and ended
``SIGNOFF FAIL``: the core skew at the slow corner on the sign-off
extraction was 0.617 ns, over the 0.6 ns target, while the power goal
(41.73 mW) and the latency goal (1.701 ns) were met. Its floorplan check also
failed on the moved clock pin, which the check then learnt.

The tree stage of the same commit, run again on its own placement in this
session, gave the arrivals at the slow corner below, on placement
parasitics, at the end of the stage. The spread added up level by level:
each level was sized to a stage-delay target of its own, so a branch that
came early or late from the levels above stayed so.

=====================  =======================
Input of level         Arrival spread, slow
=====================  =======================
Top tree buffer        0.338 ns (one buffer)
Tree level 3           0.582 to 0.647 ns
Tree level 2           0.807 to 0.978 ns
Tree level 1           0.988 to 1.258 ns
Tree level 0           1.166 to 1.505 ns
Gates and branches     1.310 to 1.718 ns
Leaves                 1.414 to 1.944 ns
Sinks                  1.536 to 2.195 ns
=====================  =======================

The levels are now sized from the top down against the arrivals at the
registers and SRAM clock pins below each buffer (``balance_arrivals`` in
``flow/clock_tree.tcl``). Three ways of predicting a buffer's arrival at
each size were tried on that placement, each through the tree and its
balance only (no timing repair), and measured by
``scripts/measure_clock.py`` on placement parasitics:

===================================================  ==========  ==========  =============
Prediction                                           Skew slow   Mean slow   Leaf sizes
===================================================  ==========  ==========  =============
Input arrival plus the buffer's own stage delay      0.331 ns    1.892 ns    1,039 buf_8
Sink arrivals with the whole level at one size       0.426 ns    1.950 ns    683 buf_8
Input arrival as the tree stands plus the delay      0.318 ns    1.929 ns    14 buf_8,
from the input to the sinks; leaves twice (chosen)                           771 buf_2
===================================================  ==========  ==========  =============

The first way ignored the gates below a buffer and, at the leaves, the load
that a larger leaf puts on its gate copy, so it sized most leaves to
``buf_8``. The second read each size with the parent loaded by the whole
level at that size, which the final mix of sizes does not give. The chosen
way gave 0.226 ns of skew at the fast corner and a mean ``core_clk`` arrival
of 0.978 ns there. What is left of the spread is mostly the clock gate
copies, whose delay runs from 0.14 to 0.32 ns with their wire and leaves
and which come in one size only.
