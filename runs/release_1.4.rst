.. ----------------------------------------------------------------------------
.. release_1.4.rst  Record of release 1.4 and its runs
.. ----------------------------------------------------------------------------

=============================
Release 1.4, clock skew, ECO
=============================

1. State
========

Release 1.4 rests on run ``signoff-24``, which gave ``SIGNOFF PASS fpc:
30 passed; not applicable: frozen, rebuilt, levels, record`` and passed every
project check of ``make signoff``. It started as a clean clone of
``e781e26`` with an empty build folder (``make signoff THREADS=14
SIGNOFF_ARGS=--record``). Its ECO stage stopped at once: the new buffering of
violating nets matched pin names only with escaped brackets and did not find
``u_sts_ram1/u_macro/A_BIST_DIN[2]``. ``c7c6a6b`` corrects that in
``flow/eco.tcl`` alone. The clone was fast-forwarded to ``c7c6a6b`` and
``make signoff`` ran again in the same build folder, with the stages through
routing held by ``make -o``. Their inputs are the same in both commits, and
the route stage's figures equal those of signoff-21 (section 4). The ECO
stage and every later step ran from ``c7c6a6b``. Signoff-24 is therefore not
one commit built from an empty folder, and a clean run of ``c7c6a6b`` has not
been made. The release run of section 9 ran on the same build.

Release 1.3 (``703c037``, run ``signoff-19``) passed sign-off but missed the
core skew target. ``scripts/measure_clock.py`` read 0.610 ns at slow against
0.6 ns, so its release run failed on the fault case
``clock_resistive_macro_pin``, which cannot run while the skew script fails
on the clean block. Release 1.4 takes that miss up at its cause (section 3),
closes case R3-3 of the design review (section 5) and adds the stricter
antenna deck (section 6).

The RTL changed three times after the freeze of 1.3, each time for a reason
named in its commit. The record paths of the memory test were split over two
cycles in ``39dd7cf`` (section 4) and rewritten for Icarus in ``bc25bba``,
and ``fpc_cdc`` was corrected in ``26b6f48`` (section 5).

Every run below is a clean clone with an empty build folder, made with
``make signoff THREADS=8 SIGNOFF_ARGS=--record``, except signoff-24 as
described above.

==========  ========  =================================================
Run         Commit    Outcome
==========  ========  =================================================
signoff-20  26b6f48   stopped in ECO round 5 with RSZ-0074, no final
                      database
signoff-21  f309bf0   sign-off failed on electrical (one net) and on the
                      stale pending row of ``faults``
t27         32a14dd   trial, signoff-21's ECO database through the new
                      ECO stage, not a release
signoff-23  32a14dd   stopped in the tree stage, since its pending row
                      would fail ``faults`` as in signoff-21
signoff-24  e781e26,  SIGNOFF PASS, 30 checks; ECO and later steps from
            c7c6a6b   ``c7c6a6b`` in the same build folder
==========  ========  =================================================

2. What landed
==============

* ``f84a309``, clock tree. The tree stage balances on parasitics from a
  global route with the route stage's layers and adjustments, in place of
  placement estimates, and writes the spread it predicts. The ECO stage
  measures the core_clk spread on the extraction in each round and resizes
  tree buffers there (section 3). Each ECO round writes its 20 worst setup
  endpoints.
* ``c8ef77f``, antenna deck. ``scripts/antenna_strict.py`` derives the
  stricter deck from the kit's deck at run time and lists each gate over a
  ratio of 200, allowing up to 220.
* ``39dd7cf`` and ``bc25bba``, memory test records. Each comparator
  registers a fail flag and the lowest failing bit of each byte and picks the
  lowest failing byte one cycle later. ``bc25bba`` writes the same logic with
  packed vectors so that the unit tests compile under Icarus, and
  ``equiv_make``/``equiv_simple -seq 2`` proved it against ``26b6f48``'s
  ``fpc_sram`` (562 equivalences, none unproven).
* ``2ade63d`` and ``f309bf0``, bench. Run ``mbist`` places a core reset in
  each core_clk cycle of the closing START handshake (section 5).
* ``26b6f48``, ``fpc_cdc``. The first status copy after a core reset carries
  a reset mark, and a START written during the closing handshake is aborted
  when such a copy lands before its answer. Interface specification 10
  (``8ec7897``) states the same.
* ``280d037``, ECO. The rounds go on when the resizer stops with RSZ-0074,
  which ended signoff-20. The round keeps its edits, legalizes and reroutes
  them, and the next round extracts and repairs again.
* ``32a14dd``, ECO. Each round first buffers every net that has a slew or
  capacitance violation on the extraction, with an ``sg13g2_buf_8`` beside
  its driver. ``repair_design`` sees new nets on the routed block only
  through wire load models and left the net of signoff-21 as it was.

3. Clock skew
=============

3.1 The miss of 1.3
-------------------

On signoff-19's build ``scripts/clock_branches.py`` put the routed spread
over all 6,869 sinks at 0.610 ns, against 0.363 ns on the tree stage's
database with placement estimates. Placement estimates give every clock net
the platform's mean clock wire of 2.49 ohm/um, about twice the resistance of
the Metal4 and Metal5 that the long upper nets take once routed. The top
tree levels therefore read slow at the tree stage, by 0.042 ns on average at
level 3 and 0.063 ns at level 4. The balance saw the west arm late and slowed
the other branches with small buffers to meet it, so the west arm came early
once routed and the far east late. Global-route estimates of the same block
put each stage within about 0.05 ns of the extraction.

3.2 Changes
-----------

``flow/clock.tcl`` runs a global route with the route stage's layers and
adjustments before the balance, and the balance reads its parasitics from it.
The predicted spread goes to ``reports/cts_levels.rpt``.

While the spread on the extraction exceeds 0.50 ns at slow, each ECO round
finds the window of 0.44 ns that leaves the fewest sinks outside and tries
each tree, branch and leaf buffer at each size, from the root down. A buffer
changes size only where its cone reaches outside the window and another size
brings its earliest and latest sinks closer to it by more than 5 ps, within a
slew of 0.20 ns. Hold repair in the same round sees the new arrivals.

3.3 Runs
--------

Trial t24 took signoff-19's placement through the new clock flow. The tree
stage predicted 0.345 ns on global routes, the routed block read 0.509 ns,
and four resized buffers took it to 0.415 ns (``measure_clock.py``, MEASURE
PASS).

The spread at slow through the flow of signoff-20 and signoff-21 is below.
ECO round lines come from ``reports/eco_result.rpt``, where each round is
measured on the extraction before its repair.

=============================================  ==========  ==========  ===================
Point in the flow                              signoff-20  signoff-21  signoff-24
=============================================  ==========  ==========  ===================
Tree stage, predicted on global routes         0.354 ns    0.374 ns    0.374 ns
Route stage, ECO round 1                       0.514 ns    0.553 ns    0.553 ns
Clock tuning in round 1, predicted             0.442 ns    0.430 ns    0.430 ns
ECO round 2, after tuning                      0.471 ns    0.422 ns    0.447 ns
Last ECO round                                 0.470 ns    0.422 ns    0.443 ns
Final database, ``measure_clock.py``, slow     none        0.422 ns    0.443 ns
Final database, ``measure_clock.py``, fast     none        0.185 ns    0.183 ns
=============================================  ==========  ==========  ===================

Clock tuning resized four buffers in round 1 of both runs and none later.
Hold at fast read +0.024 ns before tuning in signoff-21 and +0.055 ns from
round 2 on. ``measure_clock.py`` on signoff-21's final database gave MEASURE
PASS, with a mean ``core_clk`` arrival of 1.890 ns at slow and 0.761 ns at
fast and hold cells at 1.13% of cell area (702 cells).

The spread still grows between the tree stage and the routed block, by 0.160
ns in signoff-20 and 0.179 ns in signoff-21, against an aim of 0.1 ns. Tuning
on the extraction takes 0.04 to 0.13 ns off it.

``scripts/clock_branches.py`` on signoff-21's build gives the arrivals by
level-2 branch at slow, routed and on the tree stage's global-route estimate
(mean, earliest and latest, in ns). Over the same 6,995 sinks the estimate
spreads 0.415 ns, where the tree stage's own report predicted 0.374 ns. The
difference between the two estimates was not traced.

==========================  =====  ===================  ===================
Branch                      Sinks  Routed               Tree stage
==========================  =====  ===================  ===================
clktree_3_0 / clktree_2_0   280    1.877  1.755  2.043  1.890  1.757  2.026
clktree_3_0 / clktree_2_1   212    1.890  1.813  2.046  1.868  1.791  2.023
clktree_3_0 / clktree_2_2   320    1.896  1.686  2.026  1.916  1.712  2.020
clktree_3_0 / clktree_2_3   439    1.875  1.739  2.018  1.892  1.759  1.990
clktree_3_1 / clktree_2_4   608    1.906  1.764  2.035  1.891  1.739  1.998
clktree_3_1 / clktree_2_5   572    1.911  1.746  2.069  1.917  1.760  2.058
clktree_3_1 / clktree_2_6   612    1.908  1.739  2.033  1.926  1.741  2.044
clktree_3_1 / clktree_2_7   528    1.909  1.692  2.064  1.912  1.690  2.019
clktree_3_2 / clktree_2_10  574    1.836  1.675  1.986  1.876  1.676  1.964
clktree_3_2 / clktree_2_11  459    1.895  1.717  2.049  1.883  1.699  1.985
clktree_3_2 / clktree_2_8   650    1.851  1.675  1.945  1.831  1.651  1.911
clktree_3_2 / clktree_2_9   580    1.890  1.737  1.996  1.839  1.679  1.936
clktree_3_3 / clktree_2_12  549    1.908  1.774  2.097  1.825  1.669  1.967
clktree_3_3 / clktree_2_13  529    1.920  1.728  2.066  1.832  1.653  1.942
clktree_3_3 / clktree_2_14  83     1.862  1.681  1.985  1.844  1.643  1.931
All sinks                   6995   1.890  1.675  2.097  1.876  1.643  2.058
==========================  =====  ===================  ===================

Every branch mean now lies within 0.09 ns of its estimate, against up to
0.23 ns in signoff-19. The branches below ``clktree_3_3`` still arrive later
than estimated, by 0.018 to 0.088 ns.

4. Record paths and setup
=========================

In signoff-19 both ECO repair rounds began at ``u_sts_ram1/record_q[8]``.
Trial t25 registered the whole 32-bit mismatch in the compare cycle and
still read -0.28 ns on ``u_sts_ram0/record_q[9]`` and -0.14 ns on
``record_q[8]`` at the route stage. With the byte summary of ``39dd7cf`` no
record path is among the 20 worst setup endpoints at the route stage, in
trial t26 (the byte summary before the ``fpc_cdc`` fix), signoff-20 and
signoff-21 (``reports/eco_round_1_endpoints.rpt``).

=============================  ============  ============  ===================
Setup at slow                  signoff-20    signoff-21    signoff-24
=============================  ============  ============  ===================
ECO round 1 (route stage)      -0.138 ns     -0.143 ns     -0.143 ns
ECO round 2                    -0.340 ns     -0.917 ns     -0.836 ns
ECO round 3                    -1.029 ns     -0.252 ns     -0.566 ns
ECO round 4                    -0.553 ns     +0.151 ns     -0.370 ns
ECO round 5                    +0.077 ns     +0.151 ns     +0.075 ns
ECO round 6                    none          none          +0.075 ns
Sign-off, func                 none          +0.151 ns     +0.075 ns
=============================  ============  ============  ===================

The worst endpoint at signoff-21's route stage was
``gen_lane[1].u_lane/sum_im[14]``. The deep negative rounds of both runs fall
on the clock gate enables of ``u_seq/u_front_gate``. Signoff-20 reached
+0.077 ns in round 5, and the resizer then stopped with RSZ-0074 in that round's repair, so the run ended
without a final database. ``280d037`` lets the rounds go on past it.

The ten worst setup paths and the worst hold path of the release run, as
``scripts/path_excerpts.py build/signoff-release --setup-count 10`` lists
them from its reports, are below. Its reports hold five paths of each path
group, so setup paths 6 to 10 are the worst of the ``asynchronous`` group,
the reset recovery checks. No record path is among them, and the three
largest stage delays of each path follow.

========  ===============  ================  ==========  ============================================  ================================================
Path      Corner           Group             Slack (ns)  Startpoint                                    Endpoint
========  ===============  ================  ==========  ============================================  ================================================
Setup 1   slow_1p08V_125C  ``core_clk``      +0.0749     ``u_core_reset_sync/stage2_q$_DFF_PN0_``      ``u_seq/u_front_gate/u_cell_clone_40``
Setup 2   slow_1p08V_125C  ``core_clk``      +0.0860     ``u_core_reset_sync/stage2_q$_DFF_PN0_``      ``u_seq/u_front_gate/u_cell_clone_41``
Setup 3   slow_1p08V_125C  ``core_clk``      +0.0910     ``u_core_reset_sync/stage2_q$_DFF_PN0_``      ``u_seq/u_front_gate/u_cell_clone_43``
Setup 4   slow_1p08V_125C  ``core_clk``      +0.1182     ``gen_lane[1].u_lane/product_iq[1]$_DFF_P_``  ``gen_lane[1].u_lane/sum_im[14]$_DFF_P_``
Setup 5   slow_1p08V_125C  ``core_clk``      +0.1213     ``u_core_reset_sync/stage2_q$_DFF_PN0_``      ``u_seq/u_front_gate/u_cell``
Setup 6   slow_1p08V_125C  ``asynchronous``  +1.2625     ``u_core_reset_sync/stage2_q$_DFF_PN0_``      ``u_ipt_bist_stage/op_clear_q$_DFF_PN0_``
Setup 7   slow_1p08V_125C  ``asynchronous``  +1.3991     ``u_core_reset_sync/stage2_q$_DFF_PN0_``      ``u_sts_in/count_q[3]$_DFF_PN0_``
Setup 8   slow_1p08V_125C  ``asynchronous``  +1.4713     ``u_core_reset_sync/stage2_q$_DFF_PN0_``      ``u_seq/load_sts_beats[3]$_DFF_PN0_``
Setup 9   slow_1p08V_125C  ``asynchronous``  +1.4766     ``u_core_reset_sync/stage2_q$_DFF_PN0_``      ``u_window_loader/read_address_q[13]$_DFF_PN0_``
Setup 10  slow_1p08V_125C  ``asynchronous``  +1.4766     ``u_core_reset_sync/stage2_q$_DFF_PN0_``      ``u_window_loader/read_address_q[11]$_DFF_PN0_``
Hold 1    fast_1p32V_m40C  ``core_clk``      +0.0578     ``ipt_last``                                  ``u_ipt_in/last_q$_DFF_PN0_``
========  ===============  ================  ==========  ============================================  ================================================

========  ==============================================  ====================  ==========
Path      Stage                                           Cell                  Delay (ns)
========  ==============================================  ====================  ==========
Setup 1   ``fanout18465/X``                               ``sg13g2_buf_1``      0.7520
Setup 1   ``u_core_reset_sync/_7_/Y``                     ``sg13g2_nand2_2``    0.6675
Setup 1   ``fanout18466/X``                               ``sg13g2_buf_1``      0.6180
Setup 2   ``fanout18465/X``                               ``sg13g2_buf_1``      0.7520
Setup 2   ``u_core_reset_sync/_7_/Y``                     ``sg13g2_nand2_2``    0.6675
Setup 2   ``fanout18466/X``                               ``sg13g2_buf_1``      0.6180
Setup 3   ``fanout18465/X``                               ``sg13g2_buf_1``      0.7520
Setup 3   ``u_core_reset_sync/_7_/Y``                     ``sg13g2_nand2_2``    0.6675
Setup 3   ``fanout18466/X``                               ``sg13g2_buf_1``      0.6180
Setup 4   ``gen_lane[1].u_lane/_3657_/X``                 ``sg13g2_xor2_1``     1.6157
Setup 4   ``gen_lane[1].u_lane/_3630_/Y``                 ``sg13g2_nand2_2``    0.4782
Setup 4   ``gen_lane[1].u_lane/product_iq[1]$_DFF_P_/Q``  ``sg13g2_sdfrbpq_1``  0.4646
Setup 5   ``fanout18465/X``                               ``sg13g2_buf_1``      0.7520
Setup 5   ``u_core_reset_sync/_7_/Y``                     ``sg13g2_nand2_2``    0.6675
Setup 5   ``fanout18466/X``                               ``sg13g2_buf_1``      0.6180
Setup 6   ``place7269/X``                                 ``sg13g2_buf_1``      0.9849
Setup 6   ``fanout18517/X``                               ``sg13g2_buf_1``      0.5641
Setup 6   ``u_ipt_bist_stage/wire15536/X``                ``sg13g2_buf_8``      0.5586
Setup 7   ``place7318/X``                                 ``sg13g2_buf_2``      0.5723
Setup 7   ``fanout18517/X``                               ``sg13g2_buf_1``      0.5641
Setup 7   ``fanout18473/X``                               ``sg13g2_buf_1``      0.5477
Setup 8   ``place7318/X``                                 ``sg13g2_buf_2``      0.5723
Setup 8   ``fanout18517/X``                               ``sg13g2_buf_1``      0.5641
Setup 8   ``fanout18473/X``                               ``sg13g2_buf_1``      0.5477
Setup 9   ``place7370/X``                                 ``sg13g2_buf_1``      0.7174
Setup 9   ``fanout18516/X``                               ``sg13g2_buf_1``      0.5990
Setup 9   ``place7375/X``                                 ``sg13g2_buf_1``      0.5639
Setup 10  ``place7370/X``                                 ``sg13g2_buf_1``      0.7174
Setup 10  ``fanout18516/X``                               ``sg13g2_buf_1``      0.5990
Setup 10  ``place7375/X``                                 ``sg13g2_buf_1``      0.5639
Hold 1    ``input15349/X``                                ``sg13g2_buf_4``      0.0589
Hold 1    ``u_ipt_in/last_q$_DFF_PN0_/D``                 ``sg13g2_sdfrbpq_1``  0.0142
Hold 1    ``ipt_last``                                    input port            0.0028
========  ==============================================  ====================  ==========

5. Bench changes and review items
=================================

Bench run ``mbist`` places a core reset of minimum length in each core_clk
cycle of the closing START handshake after a second START is written, and
again with that START written inside the reset. Each such START must answer
ABORTED alone. ``f309bf0`` judges an ABORTED after a reset that has ended
apart from the strict REFUSED window and starts the tail sweep at the first
pclk edge after the release. With the committed bench, 66 of the 98 cases
miss on the RTL of 1.3. The figure of 67 in ``2ade63d`` came from a reduced
development build. All twelve bench runs pass on ``bc25bba``.

============  ==========================  ======================================  ========================================
Item          Change                      Test                                    Result
============  ==========================  ======================================  ========================================
R3-3          ``26b6f48``, ``fpc_cdc``    Bench ``mbist``, core resets in the     66 of 98 cases miss on the RTL of 1.3,
                                          closing handshake (``f309bf0``)         all pass on ``bc25bba``
Record paths  ``39dd7cf``, ``bc25bba``    Unit bench ``tests/unit/mbist``,        Same results, test window of 15,374
                                          ``mbist``, ``mbist_fault``, equiv       cycles, gating 93.2%, 562 equivalences
Both                                      Sign-off bench, coverage and mutants    pass in signoff-21 (16 of 16, 3 of 3,
                                                                                  2 of 2)
============  ==========================  ======================================  ========================================

The bench has these weaknesses:

* After a reset the run takes ABORTED or REFUSED up to one measured tail
  after the release. That window would let a moderate over-reach pass. A
  planted ``fpc_cdc`` fault that aborted every START written in the tail, up
  to delay 17, passed the run.
* The run uses one seed.
* No fault is first found in the last reads of the march, so a failure that
  lands after DONE and PASS are latched would go unseen. The search covered
  2,905 single faults with the reference march.

6. Antenna deck
===============

``make antenna-strict`` on signoff-19's GDS passed with no item in 11.3
minutes. On signoff-21's GDS it passed with no violation in 10.4 minutes. Two
gates at x 62.045 um, y 273.180 and 274.905 um, read a ratio of 200.1 in
Ant.b on Metal4, Metal5, TopMetal1 and TopMetal2, eight items allowed under
the bound of 220. On signoff-24's GDS it gave the same result: no
violation, the same two gate shapes at a ratio of 200.1 and eight items
allowed. They lie by the west edge and were left as they are, within the
allowance of 220.

7. Sign-off of signoff-21
=========================

Sign-off of signoff-21 gave

::

    SIGNOFF FAIL fpc (not signed off): 28 passed; failed: electrical, faults; not applicable: frozen, rebuilt, levels, record

Electrical failed on slew at slow in func and shift. Two pins of one net were
over, ``gen_lane[1].u_lane/sum_im[16]$_DFF_P_/D`` at 2.791 ns and
``gen_lane[1].u_lane/_3654_/Y`` at 2.788 ns, against 2.507 ns. The
extraction gives the net 0.186 pF although its pins are 98 um apart. ECO
round 5 ended with these two slew pins left and "repair changed no cell".

Faults passed its four fault cases and failed on ``signoff/pending``
itself: "nothing fails under the pending row fpc:faults: remove the row".
The row covers the release-only case ``clock_resistive_macro_pin``, which a
run without ``--release`` does not plant. Every other check passed,
including lvs, drc (density not checked, SRAMs as black boxes), routing,
antenna, slack, clocks, power (43.602 mW), ir, bench, coverage, mutants and
gatesim. The project checks that ``make signoff`` runs after sign-off all passed:
the abstract and Liberty views with their fault cases, the spares (456), the
gating check (93.2%), the four-state check, the scan flush (eight chains of
953 to 954 flops) and ``measure_clock.py`` (MEASURE PASS, section 3.3).

Trial t27 took signoff-21's ECO database through the ECO stage of
``32a14dd``. Round 1 buffered that one net, and round 2 read setup +0.149
ns, hold +0.055 ns, slew 0, capacitance 0 and skew 0.422 ns.

Signoff-24 gave ``SIGNOFF PASS fpc: 30 passed; not applicable: frozen,
rebuilt, levels, record``. Its ECO stage began from the same routed block as
signoff-21 and buffered the gen_lane[1] net, an STS data input, the net of
``ipt_op_valid`` and one more in round 1, and five more nets over the next
rounds. Round 6 read setup +0.075 ns, hold +0.054 ns and no slew or
capacitance violation. Electrical passed 19 of 19 items, and every project
check of ``make signoff`` passed: views and their fault cases, Liberty
read-back, spares, gating (93.2%), the four-state check, the scan flush
(953 to 954 flops in eight chains) and ``measure_clock.py`` (0.443 ns at
slow, 0.183 ns at fast, MEASURE PASS). ``runs/signoff.csv`` and the pictures
come from this run.

8. Figures, 1.3 against 1.4
===========================

Figures of 1.3 come from signoff-19, those of 1.4 from the ``report.json``
and ``measure_clock.py`` output of signoff-21 and signoff-24.

========================================  =========================  ==================  ===================
Figure                                    1.3 (signoff-19)           signoff-21          signoff-24
========================================  =========================  ==================  ===================
Core skew with SRAM clock pins, slow      0.610 ns (missed)          0.422 ns            0.443 ns
Core skew with SRAM clock pins, fast      0.201 ns                   0.185 ns            0.183 ns
Insertion delay, core_clk, slow / fast    1.914 / 0.758 ns           1.890 / 0.761 ns    1.885 / 0.758 ns
Mean core_clk arrival, slow (sign-off)    1.823 ns                   1.800 ns            1.796 ns
Clock slew, worst, typical (sign-off)     131.3 ps                   117.6 ps            117.6 ps
Setup, func, slow, route stage            -0.419 ns                  -0.143 ns           -0.143 ns
Setup, func, slow, sign-off               +0.025 ns                  +0.151 ns           +0.075 ns
Hold, fast, func and shift (sign-off)     +0.054 ns                  +0.059 ns           +0.058 ns
Power, typical, sign-off workload         42.44 mW                   43.60 mW            43.59 mW
Power, typical, memory test               30.82 mW                   not run             32.54 mW
Cell area                                 998,424 um2                1,010,465 um2       1,010,597 um2
Hold-cell area (project script)           593 cells, 0.97%           702 cells, 1.13%    702 cells, 1.13%
ECO rounds                                two                        five                six
========================================  =========================  ==================  ===================

9. Release run and what was not run
===================================

The release run ``signoff run signoff/fpc.toml --release -j 8 --out
build/signoff-release`` on signoff-24's build gave ``SIGNOFF PASS fpc: 31
passed; not applicable: frozen, rebuilt, levels``. Goals passed 5 of 5, the
record 19 of 19 figures, and ``faults`` 8 of 8, with
``clock_resistive_macro_pin`` caught by ``measure_clock.py``. It was started
while ``make signoff`` ran its project checks, after the views had been
written, and took about 20 minutes. ``make test-power`` on the same build
gave 32.54 mW at typical over the test's 109,771 ns (15,374 cycles), against
30.82 mW in 1.3; the macros draw 15.17 mW of it.

Signoff-24 took about 31 minutes from the empty build folder to its stop at
the start of the ECO stage, and about 64 minutes from the ECO stage through
the project checks of ``make signoff``, on 14 threads beside other runs.

Left open or not run:

* Own clock branches from the root for the far end were not built. Routed,
  the level-3 buffers of signoff-19 took the clock within 0.018 ns of each
  other, and the far end's lateness lay below its level-3 buffer, where the
  balance chose small cells to meet a west arm that placement estimates put
  late. With global-route estimates and tuning, signoff-21 and trial t24 met
  the target without separate branches.
* The tree stage has no skew target that leaves the growth to the routed
  block as margin. The balance minimizes the spread, and the spread grew
  from 0.374 to 0.553 ns in signoff-21 and from 0.354 to 0.514 ns in
  signoff-20, against an aim of 0.1 ns.
* ``repair_timing -recover_power`` was not run.
* No ATPG flow exists (R2-5).
