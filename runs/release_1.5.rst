.. ----------------------------------------------------------------------------
.. release_1.5.rst  Record of release 1.5 and its runs
.. ----------------------------------------------------------------------------

==========================================
Release 1.5, START after an APB reset
==========================================

1. State
========

Release 1.5 rests on run ``signoff-27``, a clean clone of ``40accb9``
built from an empty build folder (``make signoff THREADS=8
SIGNOFF_ARGS=--record RUN=signoff-27``) with no change during the run. It
gave ``SIGNOFF PASS fpc: 30 passed; not applicable: frozen, rebuilt, levels,
record``, passed every project check of ``make signoff``, and its release
run passed (section 9). It rebuilt signoff-26's final database: the final
DEF and netlist are the same files, the sign-off extractions differ only in
their date lines, and every figure of sign-off's report but the bench's
time is the same. The figures of this record therefore hold for both.

Run ``signoff-26`` gave the same result first. It began as a clean clone of
``b6cd8d2``. While its route stage ran, the clone was fast-forwarded to
``40954cc``, which changes ``flow/eco.tcl`` alone (section 4), so its ECO
stage ran from ``40954cc``. While the ECO stage ran, the clone was
fast-forwarded again to ``f63e875``, which adds the bench sweep of section 3
and documents, so sign-off judged that bench. It was not one commit built
from an empty folder. The release run of section 7 ran on its build.

Release 1.4 (``c25d309``, run ``signoff-24``) passed sign-off and its release
run. Release 1.5 corrects the START handshake after an APB reset (design
review, case R3-4), corrects the specifications, and mends three faults of
the flow that signoff-25 and a trial on its routed block showed.

The RTL changed once after the freeze of 1.4. ``644d951`` changes
``fpc_cdc`` and ``fpc_mbist`` for case R3-4, and the RTL is frozen again
from there.

==========  ========  =================================================
Run         Commit    Outcome
==========  ========  =================================================
signoff-25  644d951   sign-off failed on electrical (one pin at 300.7 fF
                      against 300) and on ``faults`` (the floorplan
                      check); every other check passed
eco-25      e5817f2   trial, signoff-25's routed block through the ECO
                      stage; the resizer stopped with signal 11 in
                      round 2
signoff-26  b6cd8d2,  SIGNOFF PASS, 30 checks; ECO from
            40954cc,  ``40954cc``, sign-off bench from
            f63e875   ``f63e875``
signoff-27  40accb9   SIGNOFF PASS, 30 checks, clean run of one
                      commit; same final database as signoff-26
==========  ========  =================================================

2. What landed
==============

* ``644d951``, RTL. ``fpc_mbist`` sends a level that is high from an
  accepted START request until its acknowledge has fallen again, a
  registered copy of (state not idle) or acknowledge. ``fpc_cdc``
  synchronizes it, holds the closing flag of the START handshake until it is
  low, and takes an answer for a START only while that flag is low. The
  mbist unit bench compares the level with the state in every cycle, and
  fails with the accept term taken out.
* ``3ba700f``, bench. Run ``mbist`` ends with the sweep of section 3.
* ``1611fa2``, specifications (section 5).
* ``e5817f2`` and ``40954cc``, ECO stage (section 4).
* ``b6cd8d2``, place stage (section 4).
* ``f63e875``, design review: case R3-4 and the analysis of mutant 1.

3. START after an APB reset (R3-4)
==================================

``presetn`` resets the pclk side of the START handshake while the core goes
on. In 1.4 the closing flag held only while the request or the synchronized
acknowledge was high. The reset dropped the request while the core still
held the handshake of the earlier START open, with its acknowledge low until
that START's answer. The flag then cleared, a new START sent its request,
and the acknowledge that closed the earlier handshake was taken for a core
reset (ABORTED). Where the earlier START ran a test, the new START took that
test's answer instead of running one of its own.

The core now reports the open handshake as a level of its own, which
crosses to pclk through ``fpc_sync`` and is declared as a synchroniser
crossing. After an APB reset no request goes out, and no answer or
acknowledge is taken for a new START, until that level is seen low. An
answer that lands while the flag is closing belongs to the earlier START.

The sweep at the end of bench run ``mbist`` asserts ``presetn`` for four pclk
cycles at a random point of each half pclk cycle from 0 to 10 cycles after a
first START, refused behind a waiting verdict or running a test, and writes
a second START at the first access after the release, with the block idle or
busy. The 84 cases expect one answer of the second START's own, with its own
ready gap, and never ABORTED. ``+test=mbist_apb_reset`` runs the sweep alone.

=============================  ==========================  ===================
Bench run ``mbist``            RTL of 1.4 (``c25d309``)    ``644d951``
=============================  ==========================  ===================
Refused first START, idle      14 of 21 read ABORTED       21 of 21 pass
Refused first START, busy      14 of 21 read ABORTED       21 of 21 pass
Test first, idle and busy      34 of 42 take the first     42 of 42 pass
                               test's answer
Whole run                      BENCH FAIL, 62 of 84        BENCH PASS
=============================  ==========================  ===================

The run takes 19.2 s in the sign-off bench, against 3.8 s before, and all
twelve runs take 27.3 s together, within the 40 s that the sign-off command
asks for. At gate level the ``mbist`` run takes about 15 to 20 minutes on each of
the eight netlist and start combinations. On signoff-25's netlist the
gate-level check passed 24 of 24 items in 35 minutes on four jobs. The sweep
has these weaknesses:

* In 16 to 18 of the 84 cases the reset clears the first request before the
  core has seen it, so those cases test a START after an erased one.
* The outcome is judged at the ports. That the new request waited for the
  old handshake to close is not observed directly.
* The status is polled about every three pclk cycles, and the answer is
  watched for 100 reads after it arrives.
* Each case runs once, at one random point of its half cycle, with one seed.
  The case that read REFUSED and ABORTED together in 1.4 did not occur.
* The second START completed at the fifth pclk edge after the release in
  every case. The run prints that edge and does not check it.

The mutants check of signoff-26, with the sweep, caught 26 of 30 in its full
draw and 19 of 20 in its control draw, as signoff-25 did without it. Mutant 1,
the status acknowledge inverted in the load of a status copy, survives again,
since a repeated answer is now ignored while the flag is closing (design
review, section 6).

4. Layout runs
==============

Signoff-25 routed with setup -0.513 ns at the route stage, and the ECO stage
closed it in three rounds (-0.513, -0.394, +0.075 ns) with a core skew of
0.475 ns. Sign-off failed on two items:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ipt_in/place9059/X 300.7 fF (at most 300)
    error floorplan_placed_faults: the command fails without the fault: 57723 passed, 1 failed

The ECO stage had counted no capacitance violation. On the same extraction
``sta::max_capacitance_violation_count`` and ``report_check_types
-violators`` gave none, while ``sta::max_capacitance_check_slack`` read
-0.7 fF. ``e5817f2`` compares every cell output's load with its Liberty
limit itself and buffers those above 97% of it. On signoff-25's final
database that finds exactly this net, with tie cells left out.

The floorplan check found ``u_ipt_bist_stage/op_write_q`` 4.8 um east of
its channel. The place stage had put it 20 um inside the channel's east
margin, and legalization shifted it 25 um from the pile of stage registers
there. Legalizing it again with every other cell locked put it back at the
same spot, since the rows near the margin were full. ``b6cd8d2`` moves
such a register to the nearest free site inside the channel's margins. On
signoff-25's placed database it went to x 712.80 um, and the check passed.

Signoff-25's routed block through the ECO stage of ``e5817f2`` (trial
eco-25) buffered the nets over 97% of their load limit in round 1 and then crashed in round 2:

::

    Signal 11 received
    11# rsz::Resizer::stitchTrees(...)
    12# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
    14# rsz::UnbufferMove::doMove(sta::Path const*, float)

``40954cc`` runs setup repair in the ECO stage with
``-skip_buffer_removal``. Removing a buffer on a routed block also merges
routed nets, which the incremental global router cannot do.

==============================  ==============  ==============  ==============
ECO stage                       signoff-24      signoff-25      signoff-26
==============================  ==============  ==============  ==============
Round 1 (route stage), setup    -0.143 ns       -0.513 ns       -0.948 ns
Round 2, setup                  -0.836 ns       -0.394 ns       -0.869 ns
Round 3, setup                  -0.566 ns       +0.075 ns       +0.062 ns
Last round, setup               +0.075 ns (6)   +0.075 ns (3)   +0.062 ns (3)
Core skew, round 1 / last       0.553 / 0.443   0.614 / 0.475   0.556 / 0.473
Violation buffers               9               11              13
==============================  ==============  ==============  ==============

Signoff-26 placed the stage register that signoff-25 had left out of its
channel at x 712.80 um (``place.tcl: 1 BIST stage registers returned to
their channels after legalization``), and the floorplan check passed 57,723
items. Its route stage read -0.948 ns, and the ECO stage closed it in three
rounds with 13 violation buffers, 7 of them for loads over 97% of their
limit in round 1. Electrical passed 19 of 19 items, and every project check
of ``make signoff`` passed: views and their fault cases, Liberty read-back
(17.8 ps at slow, 10.7 ps at typical, 5.7 ps at fast), spares, gating
(93.2%), the four-state check, the scan flush (953 to 954 flops in eight
chains) and ``measure_clock.py`` (0.473 ns at slow, 0.209 ns at fast,
MEASURE PASS). The gate-level check was the last to end, 2,700 s into the
sign-off run on eight jobs. ``runs/signoff.csv``, the pictures and the pin order table come
from this run.

``make antenna-strict`` on signoff-26's GDS passed with no violation in 15.8
minutes. Six gate shapes near x 220 um, y 806 um read a ratio of 202.7 in
Ant.b on Metal3 to TopMetal2, and the two by x 843 um read 200.1 as in 1.4,
38 items allowed under the bound of 220.

5. Specification corrections
============================

``1611fa2`` corrects the interface specification and the block
specification where they said something false or nothing. The latency is
counted as M - N + 1 cycles, is 307 + l* when ``|l*| >= 7`` (the fine lag is
skipped), and is bounded by 400 cycles only for pairs 512 cycles apart. A
short pair can wait up to 254 cycles (578 in all at ``LANES = 6``). The
stream inputs ignore last while valid is low, and valid may fall before its
beat is taken. Verdict copies, an APB access caught by ``presetn``, the rated
clocks, ABORTED after a core reset (5 core_clk plus 3 pclk cycles) and the
START after an APB reset are stated. Block specification 2.9 and 6.4 agree
on MEM_FAULT, whose two windows are given in cycles. The windows, 18
core_clk cycles after a failed test's last operation and 11 pclk cycles
after a ``presetn`` release, were counted from the RTL's status copy and
synchronizers, with one cycle for a metastable first stage. They were not
simulated. The ``LANES`` default reads 6, and the back-to-back column of
section 3.3 gives the latency after a wait, the check latency plus E - 1.
Section 8 corrects the last two statements: a pair can wait behind three
earlier pairs, and the 400-cycle bound needs the spacing since the block
last held no pair.

6. Figures, 1.4 against 1.5
===========================

Figures of 1.4 come from signoff-24, those of 1.5 from the ``report.json``
and ``measure_clock.py`` output of signoff-26.

========================================  =====================  =====================
Figure                                    1.4 (signoff-24)       1.5 (signoff-26)
========================================  =====================  =====================
Core skew with SRAM clock pins, slow      0.443 ns               0.473 ns
Core skew with SRAM clock pins, fast      0.183 ns               0.209 ns
Mean core_clk arrival, slow (sign-off)    1.796 ns               1.741 ns
Clock slew, worst, typical (sign-off)     117.6 ps               127.6 ps
Setup, func, slow, route stage            -0.143 ns              -0.948 ns
Setup, func, slow, sign-off               +0.075 ns              +0.062 ns
Hold, fast, func and shift (sign-off)     +0.058 ns              +0.064 ns
Power, typical, sign-off workload         43.59 mW               44.19 mW
Cell area                                 1,010,597 um2          1,011,365 um2
Placed cells                              62,757                 62,701
Hold-cell area (project script)           702 cells, 1.13%       636 cells, 1.03%
ECO rounds                                six                    three
Mutants caught, full and control draw     27 of 30, 19 of 20     26 of 30, 19 of 20
========================================  =====================  =====================

The route stage of signoff-26 reads 0.8 ns worse than that of signoff-24.
Its seven failing endpoints in ECO round 1 all lie in ``gen_lane[1].u_lane``
(``sum_im[14]`` at -0.95 ns, the same endpoint as signoff-21's worst), and
repair closed them. The power rise of 0.6 mW was not broken down.

7. Release run and what was not run
===================================

The release run ``signoff run signoff/fpc.toml --release -j 7 --out
build/signoff-release`` on signoff-26's build gave ``SIGNOFF PASS fpc: 31
passed; not applicable: frozen, rebuilt, levels``. Goals passed 5 of 5, the
record 19 of 19 figures, and ``faults`` 8 of 8, with
``clock_resistive_macro_pin`` among them. It was started once ``make
signoff`` had finished, beside a CI run, and took about 42 minutes, most of
it in the gate-level check (2,126 s).

The ten worst setup paths and the worst hold path of the release run, as
``scripts/path_excerpts.py build/signoff-release --setup-count 10`` lists
them, are below. Setup paths 6 to 10 are the worst of the ``asynchronous``
group, the reset recovery checks. No record path of the memory test is
among them, and the three largest stage delays of each path follow.

========  ===============  ================  ==========  =======================================================  ================================================
Path      Corner           Group             Slack (ns)  Startpoint                                               Endpoint
========  ===============  ================  ==========  =======================================================  ================================================
Setup 1   slow_1p08V_125C  ``core_clk``      +0.0623     ``u_bank_ctrl/pair_bank_q$_DFFE_PN0P_``                  ``u_seq/u_front_gate/u_cell_clone_44``
Setup 2   slow_1p08V_125C  ``core_clk``      +0.0637     ``u_bank_ctrl/pair_bank_q$_DFFE_PN0P_``                  ``u_seq/u_front_gate/u_cell_clone_45``
Setup 3   slow_1p08V_125C  ``core_clk``      +0.0759     ``u_lag_shifter/gen_lane[1].sts_operand_q[14]$_DFF_P_``  ``gen_lane[1].u_lane/product_iq[15]$_DFF_P_``
Setup 4   slow_1p08V_125C  ``core_clk``      +0.1200     ``u_bank_ctrl/pair_bank_q$_DFFE_PN0P_``                  ``u_seq/u_front_gate/u_cell_clone_49``
Setup 5   slow_1p08V_125C  ``core_clk``      +0.1483     ``u_peak/low[4]$_DFF_P_``                                ``u_peak/low_part[1][28]$_DFF_P_``
Setup 6   slow_1p08V_125C  ``asynchronous``  +1.2018     ``u_core_reset_sync/stage2_q$_DFF_PN0_``                 ``u_ipt_bist_stage/op_write_q$_DFF_PN0_``
Setup 7   slow_1p08V_125C  ``asynchronous``  +1.2435     ``u_core_reset_sync/stage2_q$_DFF_PN0_``                 ``u_window_loader/read_enable_q[1]$_DFF_PN0_``
Setup 8   slow_1p08V_125C  ``asynchronous``  +1.2438     ``u_core_reset_sync/stage2_q$_DFF_PN0_``                 ``u_window_loader/read_address_q[8]$_DFF_PN0_``
Setup 9   slow_1p08V_125C  ``asynchronous``  +1.2523     ``u_core_reset_sync/stage2_q$_DFF_PN0_``                 ``u_window_loader/read_address_q[11]$_DFF_PN0_``
Setup 10  slow_1p08V_125C  ``asynchronous``  +1.2523     ``u_core_reset_sync/stage2_q$_DFF_PN0_``                 ``u_window_loader/read_address_q[9]$_DFF_PN0_``
Hold 1    fast_1p32V_m40C  ``core_clk``      +0.0638     ``sts_last``                                             ``u_sts_in/last_q$_DFF_PN0_``
========  ===============  ================  ==========  =======================================================  ================================================

========  =========================================================  ====================  ==========
Path      Stage                                                      Cell                  Delay (ns)
========  =========================================================  ====================  ==========
Setup 1   ``u_bank_ctrl/pair_bank_q$_DFFE_PN0P_/Q``                  ``sg13g2_sdfrbpq_2``  0.8404
Setup 1   ``fanout18602/X``                                          ``sg13g2_buf_2``      0.7483
Setup 1   ``u_bank_ctrl/place9095/X``                                ``sg13g2_buf_1``      0.6617
Setup 2   ``u_bank_ctrl/pair_bank_q$_DFFE_PN0P_/Q``                  ``sg13g2_sdfrbpq_2``  0.8404
Setup 2   ``fanout18602/X``                                          ``sg13g2_buf_2``      0.7483
Setup 2   ``u_bank_ctrl/place9095/X``                                ``sg13g2_buf_1``      0.6617
Setup 3   ``gen_lane[1].u_lane/_4068_/Y``                            ``sg13g2_a21oi_1``    0.7559
Setup 3   ``fanout15713/X``                                          ``sg13g2_buf_1``      0.7549
Setup 3   ``u_lag_shifter/gen_lane[1].sts_operand_q[14]$_DFF_P_/Q``  ``sg13g2_sdfrbpq_1``  0.7048
Setup 4   ``u_bank_ctrl/pair_bank_q$_DFFE_PN0P_/Q``                  ``sg13g2_sdfrbpq_2``  0.8404
Setup 4   ``fanout18602/X``                                          ``sg13g2_buf_2``      0.7483
Setup 4   ``u_bank_ctrl/place9095/X``                                ``sg13g2_buf_1``      0.6617
Setup 5   ``u_peak/_06076_/Y``                                       ``sg13g2_xnor2_1``    0.4214
Setup 5   ``u_peak/low[4]$_DFF_P_/Q``                                ``sg13g2_sdfrbpq_1``  0.3982
Setup 5   ``u_peak/_06082_/Y``                                       ``sg13g2_nand3_1``    0.3656
Setup 6   ``place7500/X``                                            ``sg13g2_buf_1``      1.2479
Setup 6   ``place7507/X``                                            ``sg13g2_buf_1``      0.6281
Setup 6   ``place7510/X``                                            ``sg13g2_buf_4``      0.5783
Setup 7   ``place7500/X``                                            ``sg13g2_buf_1``      1.2479
Setup 7   ``place7507/X``                                            ``sg13g2_buf_1``      0.6281
Setup 7   ``place7510/X``                                            ``sg13g2_buf_4``      0.5783
Setup 8   ``place7500/X``                                            ``sg13g2_buf_1``      1.2479
Setup 8   ``place7507/X``                                            ``sg13g2_buf_1``      0.6281
Setup 8   ``place7510/X``                                            ``sg13g2_buf_4``      0.5783
Setup 9   ``place7500/X``                                            ``sg13g2_buf_1``      1.2479
Setup 9   ``place7507/X``                                            ``sg13g2_buf_1``      0.6281
Setup 9   ``place7510/X``                                            ``sg13g2_buf_4``      0.5783
Setup 10  ``place7500/X``                                            ``sg13g2_buf_1``      1.2479
Setup 10  ``place7507/X``                                            ``sg13g2_buf_1``      0.6281
Setup 10  ``place7510/X``                                            ``sg13g2_buf_4``      0.5783
Hold 1    ``input15522/X``                                           ``sg13g2_buf_4``      0.0591
Hold 1    ``u_sts_in/last_q$_DFF_PN0_/D``                            ``sg13g2_sdfrbpq_1``  0.0089
Hold 1    ``sts_last``                                               input port            0.0042
========  =========================================================  ====================  ==========

Left open or not run (section 9 closes the first three items of the first
list of this release):

* The reason why the timer's violation count missed the 300.7 fF pin was
  not found; the ECO stage's own load check stands in.
* ``repair_timing -recover_power`` and ATPG (R2-5) were not run.
* The MEM_FAULT windows of block specification 6.4 were not simulated.

8. Latency after waits, corrected after the release
===================================================

The RTL and the layout are unchanged. The sentences of release 1.5 on a pair
that waits for the engine were wrong: a pair can wait behind up to three
earlier pairs, not for at most E - 1 cycles, and the 400-cycle bound holds
only when every pair since the block last held no pair kept the 512-cycle
spacing. Interface specification 2.3 and block specification 3.3 now say
so; 3.3 derives the worst case as L + 3E - 112 cycles from the time at which
a check frees its banks, and its table gives 977, 909 and 841 cycles.

The figures were checked with a probe bench that is not committed: the
engine smoke bench's harness (``tests/unit/engine``, Verilator, RTL of
``644d951``, configuration of workload pair 0, first-path index 0 on both
streams, ``vrd_ready`` high) sending back-to-back pairs of the beat counts
below (Ipatov/STS). Latencies are M - N + 1 cycles.

===================================================  =====  =================================
Pairs sent from an idle block                        LANES  Latencies
===================================================  =====  =================================
256/256, 1/1, 1/1, 256/256                           6      324, 578, 832, 468
2/2, 33/1, 3/3, 1/1, 1/1, 256/256                    6      324, 546, 722, 976, 723, 469
2/2, 33/1, 2/2, 1/1, 1/1, 256/256                    6      324, 546, 723, 977, 723, 469
2/2, 33/1, 2/2, 1/1, 1/1, 256/256                    7      307, 512, 672, 909, 672, 418
2/2, 33/1, 2/2, 1/1, 1/1, 256/256                    8      290, 478, 621, 841, 621, 367
2/2, 33/1, 2/2, 1/1, 1/1, 256/256                    10     290, 478, 621, 841, 621, 367
===================================================  =====  =================================

In the 977-cycle case the first check starts at edge N + 3, releases its
banks at edge N + 108 and raises its verdict at N + 323 (L - 109 cycles
after the release); the third pair's last beat is taken at release + 3 and
the fourth pair's one beat at release + 4, into the skid registers; the
verdicts of the queued pairs are 255 cycles apart. With a first-path index
of 10 or more the one-beat frames skip the fine lag, and the same inputs
give 25 cycles less per queued check. No bench asserts these figures; the
workload run still asserts only the 324-cycle single-pair figure.

9. Clean run signoff-27 and readings on its build
=================================================

signoff-27 was cloned from ``40accb9`` into an empty folder with an empty
build folder and run as ``make signoff THREADS=8 SIGNOFF_ARGS=--record
RUN=signoff-27``; nothing in the clone changed while it ran. It took 2 h 2
min, the ECO stage included, and ended with ``SIGNOFF PASS fpc: 30 passed;
not applicable: frozen, rebuilt, levels, record`` and every project check
of ``make signoff`` passing. Its place, clock tree and ECO databases, the
final DEF and the final netlist equal those of signoff-26 byte for byte, as
do the route and ECO reports. The GDS files differ in their time stamps,
and the sign-off extractions in their date lines only. Of the figures in
sign-off's report only the bench's time differs (21.8 s against 30.0 s).
``runs/signoff.csv`` and both pictures were written again with the same
content; the pin order table of the integration notes now names
signoff-27.

The release run ``signoff run signoff/fpc.toml --release -j 7 --out
build/signoff-release`` on signoff-27's build, started once ``make
signoff`` had finished, gave ``SIGNOFF PASS fpc: 31 passed; not applicable:
frozen, rebuilt, levels`` in about 41 minutes (gate-level check 2,150 s).
Goals passed 5 of 5, the record 19 of 19 figures and ``faults`` 8 of 8, and
the mutants check named the same five survivors as in signoff-26. The ten
worst setup paths and the worst hold path that ``scripts/path_excerpts.py``
lists for it are those of section 7, line for line.

The readings below were made beside the run:

* ``make test-power`` on signoff-26's build, whose final database
  signoff-27 rebuilt: 33.03 mW at typical over the memory test's 109,771 ns
  (the same window as in 1.4, where it was 32.54 mW); the macros draw
  15.17 mW and the clock tree 11.00 mW. It took 42 minutes, since the
  gate-level ``mbist`` run now ends with the sweep of section 3.
* The read registers of the four macros, in an OpenROAD session on the
  flow's extraction of signoff-27's final database (``6_final_slow.spef``
  and ``6_final_fast.spef``), reporting the worst path through ``A_DOUT``:

  ==============  ==============  =============
  Macro           Setup, slow     Hold, fast
  ==============  ==============  =============
  ``u_ipt_ram0``  0.240 ns        1.743 ns
  ``u_ipt_ram1``  1.186 ns        1.713 ns
  ``u_sts_ram0``  0.963 ns        1.769 ns
  ``u_sts_ram1``  1.134 ns        1.726 ns
  ==============  ==============  =============

  ``A_BIST_CLK`` of ``u_sts_ram0`` takes the clock 0.033 ns before
  ``A_CLK`` at slow and 0.012 ns before it at fast, so a BIST read has
  0.033 ns more setup slack and 0.012 ns less hold slack than timed. The
  least slack, ``u_ipt_ram0`` at 0.240 ns, runs through two ``sg13g2_buf_4``
  that the flow put on a long read data net; both clock pins of that macro
  take the clock at the same time.
* The kit's density deck alone (``run_drc.py --density_only
  --density_thr=4``) on signoff-27's GDS, whose SRAM cells are merged, in
  387 s: 14 rules fail, all of them minimums. The block carries no fill: Activ 25.4% (minimum 35%),
  Metal1 20.2%, Metal2 9.1%, Metal3 11.9%, Metal4 8.2%, Metal5 7.7% (each
  minimum 35%), TopMetal1 9.8% and TopMetal2 0% (minimum 25%), and 8 to 16
  windows of 800 x 800 um are under 25% on Activ and on Metal1 to Metal5. GatPoly reads 16.8%
  against its 15% minimum, and no maximum is exceeded. The chip's fill
  must bring every layer to its minimum. The same run on signoff-26's GDS
  gave the same densities.

