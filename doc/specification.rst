.. ----------------------------------------------------------------------------
.. specification.rst  Softshell-FPC block specification
.. ----------------------------------------------------------------------------

==========================================================
Softshell-FPC first-path consistency checker specification
==========================================================

1. Design
=========

Softshell-FPC (top module ``fpc``) checks one HRP UWB ranging frame pair at a
time. After each frame it receives the Ipatov preamble channel impulse response
and the STS channel impulse response as two streams of 256 complex taps, each
with the tap number of its first path. It correlates the STS leading edge
against an Ipatov window over 17 integer lags, refines the peak to 1/8 tap,
aligns the Ipatov edge to it and compares the two edges. The result is a 64-bit
verdict for the ranging controller. A set attack flag means that the two first
paths disagree, which is how a distance-reduction attack shows.

The block is hardened flat in IHP SG13G2 as one level. It has two asynchronous
clocks (``core_clk`` at 140 MHz and ``pclk`` at 50 MHz), four 256x32 SRAM
macros holding a ping-pong bank pair for each response, full scan in eight
chains and clock gating on every register bank with a load enable. The ports,
registers and every behaviour seen at them are given in the interface
specification (document "Softshell-FPC interface specification").

Both streams share one time base. Tap n of the Ipatov response and tap n of the
STS response describe the same instant after a fixed offset that software
programs in the ORIGIN register (section 2.8). The integration notes state
this as a requirement on the two accumulators.

2. Check algorithm
==================

The check is defined here to the bit. The reference model implements exactly
this text, and the RTL is compared with the model over the committed cases.
Integer division never occurs. ``>>`` is an arithmetic shift (floor) on signed
values, and ``|x|`` is the absolute value in a width that holds it.

2.1 Responses and windows
-------------------------

Tap n (0 to 255) of a response is ``I = data[15:0]`` and ``Q = data[31:16]``,
both signed 16-bit. A tap number outside 0 to 255, or at or beyond the number
of beats received in a short frame, reads as zero. The first-path index ``fp``
is the 10-bit value sampled with the last beat.

The Ipatov window holds 48 taps and the STS edge holds 32 taps.

====================  ================================  ===========
Array                 Element j                         Range of j
====================  ================================  ===========
Ipatov window ``W``   Ipatov tap ``ipt_fp - 16 + j``    0 to 47
STS edge ``S``        STS tap ``sts_fp - 8 + j``        0 to 31
====================  ================================  ===========

An index that is out of range (``fp`` above 255) still cuts its window by this
rule, and the frame is reported as an input error.

2.2 Block exponent and normalization
------------------------------------

Pass 1 finds the block maximum ``M``, the largest of ``|I|`` and ``|Q|`` over
all 80 taps of both windows (``|-32768| = 32768``). The shared block exponent
``s`` is the smallest value in 0 to 9 with ``M < 2^(s+7)``. A zero ``M`` gives
``s = 0`` and the input error ``zero_max``.

Pass 2 normalizes every I and Q value ``x`` of both windows to 8 bits.

* For ``s = 0``, ``q = x``.
* For ``s > 0``, ``r = (|x| + 2^(s-1)) >> s`` is the magnitude rounded to
  nearest with ties away from zero, and ``q = r`` for ``x >= 0`` and ``q = -r``
  otherwise.
* ``q`` is then saturated to -128 to 127. Only ``r = 128`` with a positive
  sign saturates, to 127.

The normalized arrays are ``w[j] = (wi, wq)`` and ``e[j] = (ei, eq)``.

2.3 Lag sweep
-------------

For each integer lag ``l`` from -8 to +8 the complex correlation is

``C[l] = sum over k = 0 to 31 of w[8 + l + k] * conj(e[k])``

computed exactly, one complex product per tap:

* ``re = wi*ei + wq*eq``
* ``im = wq*ei - wi*eq``

Each product term fits 17 signed bits and each sum 22 signed bits, held in
24-bit accumulators. With ``LANES`` lanes, cycle c of a lag computes the slots
``k = c*LANES`` to ``c*LANES + LANES - 1``, and a slot with ``k >= 32``
multiplies zero operands. The result does not depend on ``LANES``.

2.4 Magnitude
-------------

The magnitude of a complex value (a, b) is taken with ``hi = max(|a|, |b|)``
and ``lo = min(|a|, |b|)`` as the largest of four tangent lines, truncated:

``mag(a, b) = max over i of (A[i]*hi + B[i]*lo) >> 10``

====  =====  =====
i     A[i]   B[i]
====  =====  =====
0     1020   128
1     963    361
2     872    545
3     774    677
====  =====  =====

The tangents touch ``sqrt(1 + r^2)`` at ``r = lo/hi`` of 1/8, 3/8, 5/8 and 7/8,
scaled by 1.004. The error against the exact magnitude lies between -0.40% and
+0.44% at every phase, before truncation. The plain ``max + min/2`` of the
first plan read up to 11.8% high at some phases, which could move the best lag
by one for identical responses (see the design review table). The lag
magnitudes ``m[l] = mag(C[l])`` are 24-bit unsigned.

2.5 Best lag
------------

The best lag ``l*`` is the lag with the largest ``m[l]``. The sweep runs from
-8 to +8, and a tie keeps the earlier lag.

2.6 Interpolation
-----------------

One 4-tap, 8-phase kernel ``h[p][t]`` (p = 0 to 7, t = -1 to 2) with fixed
10-bit signed coefficients, scaled by 256, serves both interpolation steps.
It is the cubic convolution kernel with a = -0.5, rounded to integers. Each
phase sums to 256.

=====  =======  ======  ======  ======
p      t = -1   t = 0   t = 1   t = 2
=====  =======  ======  ======  ======
0      0        256     0       0
1      -12      247     23      -2
2      -18      222     58      -6
3      -19      186     100     -11
4      -16      144     144     -16
5      -11      100     186     -19
6      -6       58      222     -18
7      -2       23      247     -12
=====  =======  ======  ======  ======

The value of an array x at the point ``n + p/8`` is
``K(x, n, p) = sum over t of h[p][t] * x[n + t]``, exact and signed. A point
``l* + d/8`` with d from -7 to +7 uses ``n = l*, p = d`` for ``d >= 0`` and
``n = l* - 1, p = 8 + d`` for ``d < 0``.

**Fine lag.** For ``|l*| <= 6`` the 15 candidates ``v[d] = K(m, n, p)`` for
d = -7 to +7 are compared, and the fine offset ``d*`` is the d with the largest
value. A tie keeps the smaller d. For ``|l*| >= 7`` the offset is ``d* = 0``
and the verdict sets ``lag_range``. The refined lag in 1/8 tap is
``L = 8*l* + d*`` (8-bit signed, -64 to +64).

**Fractional shift.** The aligned Ipatov edge ``a[k]``, k = 0 to 31, is the
Ipatov window at the point ``8 + l* + k + d*/8``, taken separately on I and Q:

``a[k] = (K(w, 8 + l* + k + n0, p) + 128) >> 8``

with ``n0 = 0, p = d*`` for ``d* >= 0`` and ``n0 = -1, p = 8 + d*`` otherwise.
Window taps outside 0 to 47 read as zero. They occur only at a zero
coefficient, for ``|l*| >= 7``. Each ``a[k]`` component lies in -160 to 159
(9 bits signed).

2.7 Compare
-----------

The first-path taps are ``P = a[8]`` (Ipatov, aligned) and ``E = e[8]`` (STS).
Their amplitudes are ``amp_ipt = mag(P)`` and ``amp_sts = mag(E)``. A zero
amplitude in either gives the input error ``zero_fp``. Note that the
truncation gives ``mag(x, 0) = |x| - 1`` for small x, so a first-path tap of
(1, 0) already counts as zero.

**Phase.** The product ``z = P * conj(E)`` (``zr = Pi*Ei + Pq*Eq``,
``zi = Pq*Ei - Pi*Eq``, 18 bits signed) is rotated onto the positive real axis
by a 12-iteration CORDIC in vectoring mode. Angles are 16-bit signed binary
angles, where 32768 is pi.

1. If ``zr >= 0``: ``x = zr, y = zi, phi = 0``. If ``zr < 0`` and
   ``zi >= 0``: ``x = zi, y = -zr, phi = 16384``. If ``zr < 0`` and
   ``zi < 0``: ``x = -zi, y = zr, phi = -16384``.
2. For i = 0 to 11: if ``y >= 0``, ``x, y = x + (y >> i), y - (x >> i)`` and
   ``phi = phi + T[i]``; otherwise ``x, y = x - (y >> i), y + (x >> i)`` and
   ``phi = phi - T[i]``. Both updates use the values before the step.
3. The phase difference ``dphi`` is ``phi`` wrapped to 16 bits signed.

The twelve angles sum to an odd number, so ``dphi`` is always odd and steps
of about 10 units are typical. The iterations carry no guard bits. The angle
error is at most about 180 units for ``|z|`` near 128 and 7 units near 8192,
which is small against the phase limit.

``T[i] = round(atan(2^-i) * 32768 / pi)``, i = 0 to 11:
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5.
``x`` and ``y`` need 21 bits signed.

**Amplitude ratio.** With RATIO_LO and RATIO_HI as unsigned 8.8 fixed-point
bounds, the ratio passes when
``RATIO_LO * amp_sts <= 256 * amp_ipt <= RATIO_HI * amp_sts``.

**Edge difference.** The cross-scaled sum of absolute magnitude differences is

``sad = sum over k = 0 to 31 of |mag(a[k]) * amp_sts - mag(e[k]) * amp_ipt|``

It passes when ``256 * sad <= SAD_LIMIT * amp_ipt * amp_sts``.

2.8 Position checks
-------------------

The STS first path in Ipatov tap numbers is ``sts_fp + ORIGIN``, where ORIGIN
is a signed 11-bit register. The index difference is
``delta = sts_fp + ORIGIN - ipt_fp`` (12 bits signed).

* ``delta_fail`` is set when ``|delta| > FP_DELTA_MAX``.
* ``lag_fail`` is set when ``|L| > LAG_MAX``.

STS tap n describes the same instant as Ipatov tap ``n + ORIGIN``. Each
window is cut around its own index, so the lag sweep alone cannot see a
response that is shifted as a whole together with its index. These two checks
bound the shift of the STS first path against the Ipatov one. For a consistent
pair ``L`` is close to ``8 * delta``, so LAG_MAX also limits ``delta`` in
effect. A whole response shifted together with its index by up to
FP_DELTA_MAX taps passes by design.

2.9 Verdict
-----------

The input errors are ``ipt_len`` and ``sts_len`` (a frame of other than 256
beats), ``ipt_index`` and ``sts_index`` (``fp`` above 255), ``zero_max`` and
``zero_fp``. The consistency failures are ``phase_fail``
(``|dphi| > PHASE_MAX``, with ``|-32768| = 32768``), ``ratio_fail``,
``sad_fail``, ``lag_range``, ``delta_fail`` and ``lag_fail``.

* ``error`` is the OR of the input errors and ``mem_fault``.
* ``attack`` is the OR of the consistency failures.
* ``pass`` is set only with neither.

``mem_fault`` copies the memory fault flag, so no verdict passes while the
flag is set (section 6.4 gives the resets that lose it).

The consistency flags are computed whatever the input errors. A frame with an
input error never passes, and its attack bit and failure flags may also be
set (an all-zero pair, for example, shows ``phase_fail`` and ``lag_range``).
The ranging controller reads ``error`` first.

The verdict word is laid out as below.

=======  ================  ===============================================
Bits     Field             Content
=======  ================  ===============================================
0        ``pass``          Responses consistent and no input error
1        ``attack``        Any consistency failure
2        ``error``         Any input error
3        ``phase_fail``    ``|dphi| > PHASE_MAX``
4        ``ratio_fail``    Amplitude ratio outside its bounds
5        ``sad_fail``      Edge difference over its limit
6        ``lag_range``     ``|l*| >= 7``
7        ``delta_fail``    ``|delta| > FP_DELTA_MAX``
8        ``lag_fail``      ``|L| > LAG_MAX``
9        ``ipt_len``       Ipatov frame not 256 beats
10       ``sts_len``       STS frame not 256 beats
11       ``ipt_index``     ``ipt_fp > 255``
12       ``sts_index``     ``sts_fp > 255``
13       ``zero_max``      Block maximum is zero
14       ``zero_fp``       A first-path amplitude is zero
15       ``mem_fault``     MEM_FAULT set (section 6.4)
23:16    ``lag``           Refined lag L, signed, 1/8 tap
31:24    ``sequence``      Pair number since the core reset, modulo 256
47:32    ``phase``         ``dphi``, signed binary angle
51:48    ``exponent``      Block exponent s
63:52    ``delta``         ``delta``, signed
=======  ================  ===============================================

The first pair after a core reset has sequence number 0.

2.10 Default thresholds
-----------------------

The reset values of the threshold registers were set with the reference model
(``model/check_model.py``) on 2000 consistent pairs: several complex paths
with a raised-cosine pulse, the STS shifted by up to 0.25 tap and rotated by
up to 5 degrees, first-path SNR of 24 to 36 dB (Ipatov) and 20 to 30 dB (STS),
and 0.1 tap of index jitter. The table gives the limit against the 99th
percentile of the consistent pairs.

==============  ==========  ==============================
Register        Reset       Consistent pairs, 99th pct.
==============  ==========  ==============================
PHASE_MAX       0x0C00      3845
RATIO_LO        0x00C0      203.7 (1st percentile)
RATIO_HI        0x0155      324.9
SAD_LIMIT       0x0800      1805
LAG_MAX         12          8
FP_DELTA_MAX    2           1
==============  ==========  ==============================

At these values 2.4% of the consistent pairs fail, almost all of them where a
nearby path of opposite phase weakens the first-path tap. An early path
injected one tap ahead is detected in 98% of 200 trials, two or more taps
ahead in every trial, and a gain change of two in every trial.

3. Units and check schedule
===========================

3.1 Units
---------

Each unit is one module in one file. The sizing parameter is ``LANES`` (6 to
10, default 6), and a lag takes ``ceil(32/LANES)`` cycles.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_ipt_in``, ``u_sts_in``
     - ``fpc_stream_in``
     - Port registers, beat counting, bank writes, frame meta and errors
   * - ``u_bank_ctrl``
     - ``fpc_bank_ctrl``
     - Bank states, pairing in arrival order, SRAM port multiplexing
   * - ``u_ipt_ram0/1``, ``u_sts_ram0/1``
     - ``fpc_sram``
     - One 256x32 macro each, read data registered at the macro
   * - ``u_window_loader``
     - ``fpc_window_loader``
     - Pass 1 (block maximum, exponent) and pass 2 (normalization)
   * - ``u_lag_shifter``
     - ``fpc_lag_shifter``
     - Ipatov window and STS edge shift registers, lane operand select
   * - ``gen_lane[j].u_lane``
     - ``fpc_lane``
     - Complex multiply against the conjugated STS tap
   * - ``u_reduce``
     - ``fpc_reduce``
     - Adder tree and 24-bit accumulators
   * - ``u_peak``
     - ``fpc_peak``
     - Magnitude, magnitude store, best lag
   * - ``u_interp``
     - ``fpc_interp``
     - Fine lag and fractional shift of the Ipatov edge
   * - ``u_compare``
     - ``fpc_compare``
     - Edge buffer, CORDIC, ratio, edge difference, position checks, verdict port register
   * - ``u_seq``
     - ``fpc_seq``
     - Check state machine and cycle counters
   * - ``u_apb``
     - ``fpc_apb``
     - APB3 register file (pclk)
   * - ``u_cdc``
     - ``fpc_cdc``
     - Configuration and verdict copies between clocks
   * - ``u_core_reset_sync``, ``u_apb_reset_sync``
     - ``fpc_reset_sync``
     - Reset synchronizers with test bypass

The wrappers ``fpc_sram``, ``fpc_clock_gate`` (sg13g2_slgcp_1) and ``fpc_sync``
(two flip-flops) hold every SRAM, clock gate and synchronizer.

3.2 Lane pipeline
-----------------

From the lane operand register to the updated accumulator takes five cycles:
the four products, the complex combine, two adder-tree levels and the
accumulate. The magnitude is pipelined between the accumulator and the
best-lag compare, which closes in one cycle (a 24-bit compare and a select).

3.3 Check schedule
------------------

The check is counted in ``core_clk`` cycles from the later of the two last
beats. The engine works in two halves that overlap across pairs. The front
half runs the two read passes, and the back half the sweep, the fine lag, the
fractional shift and the compare. The next pair's first pass starts as soon as
the current pair's second pass ends, and the banks are released at that point.
The engine occupancy E, the interval between the starts of two checks when
pairs queue, is therefore shorter than the check itself.

A stream needs 256 cycles to fill a bank. With E at or under 256 cycles,
pairs of full frames sent back to back never wait for the engine, the check
latency stays at its single-pair value, and the sustained interval is 256
cycles. A pair of shorter frames can complete while the engine is still busy
and wait behind up to three earlier pairs, held in both banks and the skid
registers. E over 256 would make pairs queue, and the latency would then grow
with every queued pair, so the schedule keeps E at or under 256 for every
value of ``LANES``. The steps for ``LANES = 6``, counted from the start of a
check, are as follows.

===================================================  ======
Step                                                 Cycles
===================================================  ======
Pass 1, block maximum over 48 + 32 taps              48
Gap and pass 2, normalize and fill the windows       57
Lag sweep, 17 lags x 6 cycles, pipeline and compare  111
Fine lag, 15 candidates, skipped for ``|l*| >= 7``   27
Fractional shift of the Ipatov edge, I and Q         38
Compare and verdict                                  39
===================================================  ======

The figures for each lane count are given below. The check latency, E and
the pair interval are measured by the engine smoke bench
(``tests/unit/engine``), and the check latency holds for ``|l*| <= 6``. With
the fine-lag step skipped it is 307 + l* at ``LANES = 6`` and 273 + l* at
``LANES = 10``.

The worst case after a wait follows from L, the check latency, and E. A check
frees its banks at the end of pass 2, L - 109 cycles before its verdict, and
the verdicts of queued pairs follow each other E cycles apart. Ready rises two
cycles after the banks are freed, so the last beat of a frame whose first beat
waits in the skid registers is taken three cycles after at the earliest, and
a one-beat frame that follows it at once is held in the skid registers one
cycle later. That pair waits for the check in progress and for the pairs in
both banks, so its verdict comes 3E after that of the check in progress, for a
latency of (L - 109) + 3E - 4 + 1 = L + 3E - 112 cycles. The figures for
``LANES = 6`` and 10 were also measured at the ports; the others are
derived.

=====  ==============  ======================  ===========  =============
LANES  Check latency   Worst case after waits  Occupancy E  Pair interval
=====  ==============  ======================  ===========  =============
6      324             977                     255          256
7      307             909                     238          256
8-10   290             841                     221          256
=====  ==============  ======================  ===========  =============

``LANES`` is set to 6, the value that brings the placed design nearest its
planned size (section 7).

4. Clocks, resets and test
==========================

The two clocks and their modes are as follows.

==============  ========  ===========  ==========  =================  ================
Clock           Port      Mode func    Mode shift  Setup uncertainty  Hold uncertainty
==============  ========  ===========  ==========  =================  ================
``core_clk``    core_clk  7.14 ns      40 ns       3% of the period   50 ps
``pclk``        pclk      20 ns        40 ns       3% of the period   50 ps
==============  ========  ===========  ==========  =================  ================

The clocks are asynchronous in mode func. In mode shift both come from one
tester source, in phase, and ``test_mode`` and ``scan_en`` are held at 1. Mode
func holds both at 0.

Every crossing between the clocks is a request and acknowledge handshake
through ``fpc_sync``, with held data that is loaded only after the
synchronized request. Each such path carries a maximum-delay bound in the
constraints. Each reset is asserted asynchronously and released through its
own ``fpc_reset_sync``, which ``test_mode`` bypasses. The reset behaviour and
minimum lengths are given in the interface specification (section 6).

Clock gates (``fpc_clock_gate``, test enable on ``scan_en``) are placed on
every register bank of 8 bits or more with a load enable. Narrower registers
(state machines, flags and counters of up to 5 bits) hold through their
next-state logic, because a clock gate (sg13g2_slgcp_1, 30.8 um2) with its own
enable timing is larger than the hold logic of so few bits. Full scan uses eight chains of scan
flip-flops, stitched by placement after global placement, with lengths within
5% of each other. A chain changes clock domain only through a lockup latch and
never ends on the first stage of a synchronizer. The SRAMs are not in the
chains. The memory test of section 6 covers them.

5. Floorplan
============

The outline is an L: the bounding rectangle less its north-east quarter, where
the STS accumulator sits. The data flows from the two arms into the
south-west quadrant and out through the south edge.

===================  ======================================================================
Region               Contents
===================  ======================================================================
North-west arm       Ipatov banks at the north end, Ipatov input registers at the west
                     edge, the Ipatov side of the window loader in the south half
South-east arm       STS banks at the east end, STS input registers along the notch's inner
                     edges, the STS side of the window loader, interpolator, edge buffer and
                     compare toward the south edge
South-west quadrant  Lag shifter windows, lanes, reduction tree and peak
South edge           ``core_clk`` below the centroid of the L (from release 1.1), verdict
                     pins beside the compare unit, then resets, test, APB and ``pclk``
===================  ======================================================================

Each pair of macros faces each other across one shared channel of 60 to 80 um
that opens toward the logic, the upper macro in R0 (pins south) and the lower
in MX (pins north). The read registers, bank multiplexer and input hold cells
sit in that channel. A partial placement blockage caps the density in the
square of about 150 um at the inside corner of the L, where the notch narrows
the block, and every region is held to about 60% density at global placement.

Signals route on Metal1 to Metal5. The grid has Metal1 rails, horizontal
Metal5 straps over the core and across the macros, and vertical TopMetal1
straps that are the block's supply pins. TopMetal2 belongs to the chip. The
macro grid finds each macro's VDD!, VDDARRAY! and VSS! shapes and places a
Metal5 strap over each, because the VDD! pins span only the 38.8 um at the
macro's pin edge. Static IR drop is held to 3% on each rail.

5.1 Outline
-----------

The outline is sized from the synthesized netlist after scan replacement at a
starting utilization of 46%, taken as standard-cell area plus macro area over
the core area of the L. The L's core is the bounding square of side ``2h``
less its north-east quarter, so its area is ``3h^2``. The half side ``h`` is
rounded to a step of 30.24 um, which is a whole number of sites (0.48 um) and
of rows (3.78 um), so that the inside corner of the L falls on the placement
grid. The figures below come from run ``signoff-1`` (runs table).

========================================  ==================
Quantity                                  Value
========================================  ==================
Standard-cell area after scan             800,588 um2
Macro area, four SRAMs                    197,954 um2
Core area of the L at 46%                 2,170,743 um2
Half side ``h``, exact                    850.6 um
Half side ``h``, on the 30.24 um step     846.72 um (28 steps)
Bounding core                             1693.44 x 1693.44 um
Core area of the L                        2,150,804 um2
Starting utilization                      46.4%
Core margin, x and y                      10.08 um, 11.34 um
Bounding die                              1713.60 x 1716.12 um
Inside corner of the core                 (856.80, 858.06) um
Inside corner of the die                  (866.88, 869.40) um
========================================  ==================

The outline is fixed at RTL freeze (section 7). The floorplan stage keeps it
and stops if a netlist moves the utilization by more than two points.

5.2 Measured size
-----------------

The block was planned at about 32,000 placed cells. At ``LANES = 6`` it is
about twice that, because every flip-flop of the kit carries a reset pin and
takes a tie cell where the RTL has none, scan replaces every flip-flop, and
the clock trees, port buffers, hold delay cells and repair buffers add to the
synthesized netlist. The table below gives the size measured by ``signoff
run`` in run ``signoff-4``.

========================================  ==================
Quantity                                  Value
========================================  ==================
Synthesized cells                         46,951
Synthesized logic cells, buffers and      44,761
ties aside
Registers                                 7,036
Placed cells, fill aside                  60,261
Standard-cell area, placed                984,671 um2
Macro area, four SRAMs                    197,954 um2
Utilization of the L core, placed         55.0%
========================================  ==================

5.3 Spare cells
---------------

From release 1.2 the block carries spare cells, so that a functional fix
after tape-out can be made in the metal layers alone. They are about 1% of
the 44,761 synthesized logic cells, in 38 groups of the twelve cells below.

=========  ======================  ==========  ======
Kind       Cell                    Per group   Total
=========  ======================  ==========  ======
nand2      ``sg13g2_nand2_2``      2           76
nor2       ``sg13g2_nor2_2``       2           76
inv        ``sg13g2_inv_2``        2           76
and2       ``sg13g2_and2_2``       1           38
or2        ``sg13g2_or2_2``        1           38
buf        ``sg13g2_buf_2``        1           38
mux2       ``sg13g2_mux2_2``       1           38
xor2       ``sg13g2_xor2_1``       1           38
dff        ``sg13g2_sdfrbpq_1``    1           38
Total                              12          456
=========  ======================  ==========  ======

The spares are inserted after global placement and named
``spare_<kind>_<n>``. The core's bounding square is cut into 12 x 12 tiles,
and each tile receives spares in proportion to its logic cells, where a cell
of ``u_seq``, ``u_apb``, ``u_cdc``, ``u_bank_ctrl`` or ``u_compare`` counts
three times. Within a tile the spares sit on logic cells taken at even steps
of that weight, so they follow the logic and lie densest beside the control
units. No logic is placed in the SRAM halos, so no spare lands there either.
The kinds repeat in the order of the group over the tiles, and every tile
with twelve or more spares holds each kind.

Every input of a spare gate is tied low through shared tie cells
(``spare_tie_lo_<n>``, at most eight inputs each), its output is left open,
and the gate is ``dont_touch``. The spare flip-flops are clock sinks of
``core_clk`` and members of the scan chains, so a metal-only change can use
one as a register of the main domain without a new clock branch and without
losing its test. Their D is tied low and their reset high through
``spare_tie_hi_<n>``. They are not ``dont_touch``, because the clock tree
builder and the timing repair must be free to treat them as any other sink.
A change in the ``pclk`` domain takes its clock from a nearby ``pclk`` leaf
net in metal. ``make check-spares`` reports the spares by kind and region and
fails if one is missing, loaded or has a floating input.

6. Memory test
==============

The memory test checks the four SRAM macros through their BIST ports, at
140 MHz in mode func. One controller, ``u_mbist`` (``fpc_mbist``), tests all
four in parallel. Software starts it through MBIST_CONTROL and reads the result
in MBIST_STATUS and MBIST_FAIL0 to MBIST_FAIL3 (interface specification,
section 10). Macro i of the status and fail registers is ``u_ipt_ram0``,
``u_ipt_ram1``, ``u_sts_ram0`` and ``u_sts_ram1`` for i = 0 to 3.

6.1 Algorithm
-------------

The test runs March C- once for each of six data backgrounds, one operation a
cycle, over all 256 words of every macro.

=======  =========  ================  ==========
Element  Order      Operations        Cycles
=======  =========  ================  ==========
0        up         w0                256
1        up         r0, w1            512
2        up         r1, w0            512
3        down       r0, w1            512
4        down       r1, w0            512
5        up         r0                256
=======  =========  ================  ==========

Up runs from word 0 to 255 and down from 255 to 0. Both operations of an
element act on one word before the next word. The backgrounds are taken in the
order 0x00000000, 0x55555555, 0x33333333, 0x0F0F0F0F, 0x00FF00FF and
0x0000FFFF (background 0 to 5). Writing 0 writes the background and writing 1
writes its inverse. A read of 0 or 1 expects the same word. The test detects
stuck-at, transition and address decoder faults, and coupling faults between
words and between the bits of one word. The six backgrounds give every pair
of bits in a word both equal and opposite values. A test takes 15,360
operation cycles, about 110 us.

A read is compared one cycle after the macro's clock edge, from the wrapper's
read register, because the macro's clock-to-output leaves no time for a
compare in the same cycle. In that cycle each byte of the compare is searched
for its lowest failing bit, and a byte fail flag and that bit are registered
for each of the four bytes, with the read's address, background and element.
One cycle later the lowest failing byte gives the lowest failing bit of the
word. A fail therefore lands on the third edge after the read's edge. Each
macro keeps a fail flag and a first-fail record: the word address, the
lowest failing bit, the background and the element of the first read that
differed. Later failures change neither. The flags and records are cleared,
and a byte summary still in its register is dropped, when a test starts and
by a core reset.

6.2 Start
---------

A write of 1 to MBIST_CONTROL.START on the pclk side raises a START request of
its own, which crosses to the core through ``fpc_sync`` by a four-phase level
handshake outside the configuration copy. A START written while RUNNING is
high has no effect. A START that meets a core reset anywhere from its write
to its answer, including one written while the core is in reset, ends as
ABORTED and runs no test.

The core takes a START request only while it holds a valid configuration, no
status copy is in flight and no test runs. It accepts the request in two
steps, because its view of a frame lags the pins by two to three cycles.

1. The core drives ``ipt_ready`` and ``sts_ready`` low and blocks the start of
   a check. Beats already on their way still land in their banks.
2. Six cycles later it judges the block idle. The block is idle when no beat
   waits in a port or skid register, neither stream input is inside a frame,
   all four banks are free, no check runs and ``vrd_valid`` is low. If the
   block is idle the test runs. Otherwise the readies are released, the START
   is refused and nothing else changes.

While the test runs, both readies and ``vrd_valid`` stay low and no check
starts. A configuration copy may complete. When the test ends, every bank is
empty and both stream inputs are between frames, and the readies rise again.
The readies fall in the second cycle after the core sees the START request.
They stay low for 15,374 cycles when the test runs and for 6 cycles when it
is refused.

The ranging controller must stop both streams between frames, and take the
last verdict, before it starts the test. A source that holds a beat with
valid high while the test runs is served once the readies rise.

6.3 Result and status copy
--------------------------

When a test ends, the core sets DONE, sets PASS if no macro failed, and
latches the four fail flags. A refused START sets REFUSED and clears DONE and
PASS. The fail flags and records then keep the values of the last test that
ran to its end. The START acknowledge rises only after the result has reached
the pclk side.

The core sends its whole test status (DONE, PASS, REFUSED, MEM_FAULT, the four
fail flags and the four first-fail records) to the pclk side when a test ends
or a START is refused, and again after every configuration copy that it loads.
A status copy that falls due while a test runs is sent when it ends. Since a
configuration copy follows every release of ``presetn``, the status survives a
pclk reset alone.

On the pclk side, RUNNING is high from the START write until the answer
arrives. The START write clears DONE, PASS, REFUSED and ABORTED. The core's
acknowledge and its request synchronizer reset to 1, so a core reset raises
the acknowledge. ABORTED is set when the pclk side sees the acknowledge high
while a START is unanswered, other than at the tail of the previous
handshake. A core reset during that tail only prolongs an acknowledge that is
already high. A START written during the tail is therefore also aborted when
the first status copy after a core reset arrives before its answer. That copy
always arrives before the core can take the request.

An APB reset drops the request while the core may still hold the handshake
of an earlier START open, with its acknowledge low until that START's answer.
The core therefore also sends a level that is high from an accepted request
until its acknowledge falls again. After an APB reset the pclk side raises no
request, and takes no answer or acknowledge for a new START, until it sees
that level low. An answer that arrives in that time belongs to the earlier
START.

6.4 Memory fault flag
---------------------

A failed test sets MEM_FAULT and a passing test clears it. Nothing else
clears it, because a core reset is a routine recovery step that says nothing
about the memories. While MEM_FAULT is set, every verdict sets bit 15
(``mem_fault``), clears ``pass`` and sets ``error``.

The pclk side keeps a copy of MEM_FAULT, taken from each status copy. That
copy travels with every configuration copy. A core that has lost its
configuration through a core reset sets MEM_FAULT from the first copy it
loads, and no check starts before that copy has landed. A copy never clears
the flag.

Two windows of a core reset lose the flag, at the rated clocks. The first is
a core reset less than 18 core_clk cycles after the last operation of a
failed test, before its status has reached the pclk side, and its START then
reads ABORTED. The second is a core reset while ``presetn`` is asserted or
less than 11 pclk cycles after its release, while the pclk copy is still at
its reset value of 0.

6.5 Resets and modes
--------------------

================  ===================================================
Event             Effect on the memory test
================  ===================================================
``core_rst_n``    Ends a running test. The fail flags, records, DONE,
                  PASS and REFUSED clear, MEM_FAULT is restored from
                  the pclk copy, and the status reads ABORTED once the
                  START handshake completes. A START request found
                  high after the reset is answered and never run
``presetn``       The test runs on. The status registers return to
                  their reset values until the next status copy
Test mode         ``A_BIST_EN`` is held low
================  ===================================================

6.6 BIST port
-------------

The wrapper drives ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``,
``A_BIST_REN``, ``A_BIST_ADDR`` and ``A_BIST_DIN``, ties ``A_BIST_BM`` to all
ones and connects ``A_BIST_CLK`` to the net of ``A_CLK``. The macro's Liberty
view times ``A_DOUT`` only from ``A_CLK``, so a BIST read is timed correctly
only while both clock pins share one net. The read register and its clock gate
capture BIST reads as well as functional ones.

``A_BIST_EN`` has no timing arc. It changes only while both ports of its macro
are idle, with one idle clock edge before and after the change. A core reset
clears the BIST port's enables at once and ``A_BIST_EN`` two edges later.

The controller drives one register stage for each macro pair, placed in that
pair's channel. Each macro's comparator, byte summary register and record
sit beside its read register. Only the search within a byte shares the
compare's cycle, and only the choice among four bytes crosses the macro's
edge in the next. Only the fail flags and records travel back to the
controller, so no path of the test crosses the die within one cycle. The
controller's registers are clock gated while no test runs, and are scan
flip-flops in the eight chains.

7. RTL freeze
=============

The RTL is frozen from the commit that declares it in the README. After
freeze, an RTL change needs a reason from a report, a review finding or a
failing test, and its commit names that reason. The outline of section 5.1
does not change with the RTL.
