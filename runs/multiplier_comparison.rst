.. ----------------------------------------------------------------------------
.. multiplier_comparison.rst  Lane multiplier comparison record
.. ----------------------------------------------------------------------------

=============================
Lane multiplier comparison
=============================

1. Method
=========

Each lane holds four signed 8x8 multipliers, the largest repeated logic in the
block. The default form is the plain signed product, which yosys maps to an
array of partial products and one adder. The alternative builds each product
from 4x4 sub-products and packs the non-overlapping ones into one adder row,
following Sections 3 and 5 of "Multipliers: comparison of Fourier
transformation based method and Synopsys design technique".

That paper treats unsigned operands. For signed operands the upper nibble of
each operand is taken as a signed 4-bit value and the lower nibble as an
unsigned one, so that

``a*b = 256*(ah*bh) + al*bl + 16*(al*bh + ah*bl)``

The product ``ah*bh`` is signed 8 bits and ``al*bl`` unsigned 8 bits, so the
two fill the upper and lower byte of one 16-bit row without overlap. The two
cross terms are signed 9-bit rows, sign-extended and placed at an offset of 4.
Three rows and two adders remain, against eight partial-product rows for the
plain form. Three forms of the 4x4 blocks were built, as truth tables (the
paper's monolithic blocks), as constant tables and as 4x4 signed products.

``tests/unit/multiplier/compare.sh`` writes all four lanes into
``build/unit-arith/multiplier`` with ``subproduct.py`` and checks every lane
exhaustively: each of the four multipliers of the lane is driven alone with
all 65,536 operand pairs and compared with the exact product. Each lane is
then synthesized behind an operand register with the block's synthesis recipe
(read_slang, synth with the Kogge-Stone carry map, abc with the area script
against the slow 1.08 V, 125 C library) and timed with OpenSTA at 7.14 ns
with 3% setup uncertainty and a 5% late derate. Stage 1 is the path from the
operand register to the product registers, stage 2 the conjugate sums.

2. Results
==========

All four lanes are bit-exact. The figures below are for one lane without its
operand register.

==========  =====  ==========  ============  ============
Lane        Cells  Area (um2)  Stage 1 (ns)  Stage 2 (ns)
==========  =====  ==========  ============  ============
plain       2160   25443       3.851         3.398
table       2970   32060       3.706         3.366
constant    2846   30989       3.638         3.216
operator    2051   24253       4.405         3.613
==========  =====  ==========  ============  ============

3. Decision
===========

The comparison does not show the sub-product lane to be faster. Its best
form (constant tables) leads the plain product by 0.21 ns in stage 1, 3.638
against 3.851 ns, but stage 2 is the same adder in all four lanes and still
varies by up to 0.4 ns between the four syntheses, so the lead lies within
the spread of the synthesis itself. Both forms leave about 3 ns of slack in
stage 1, so the lane is not the block's critical path, and the sub-product
lane costs 22% more area, about 44,000 um2 over eight lanes. The plain
product therefore stays in ``rtl/fpc_lane.sv`` as hand-written RTL.
``compare.sh`` fails when that file differs from the plain form that it
builds.

4. Not checked
==============

The figures are from synthesis only, with ideal clocks and no wire load. No
placed or routed comparison was made, and the fast corner was not timed.
