.. ----------------------------------------------------------------------------
.. clock_gating.rst  Clock gates on the ungated register banks
.. ----------------------------------------------------------------------------

================================
Clock gates on the ungated banks
================================

1. Design
=========

Release 1.0 clocked 2,376 of its 7,036 flip-flops on every edge of their
clock, although most of them take a new value in well under half of the cycles of
the sign-off workload. Its power run (signoff-6, typical corner) put 22.3 mW
in the flip-flops and 18.0 mW in the clock tree buffers, out of 59.95 mW.
Every such bank of 8 bits or more now sits behind an ``fpc_clock_gate``,
with ``scan_en`` on the test enable as everywhere else.

The enable of each gate is the condition under which the bank can take a new
value, and nothing wider. A pipeline stage is clocked in the cycle after the
stage or port register that it reads was clocked, so its enable is a
registered copy of that gate's enable (the products, for example, are
clocked one cycle after the operand registers, on ``op_valid``). Where a
source register has an asynchronous reset, the reset term ``~rst_n`` is
added, because the reset changes that source without a clock edge. The
delayed enables have no reset, so that they repeat their input across a
reset as well. Three banks whose input is zero without a select (the compare
scale operands, the loader samples, the APB read data) are clocked in the
cycle of a select and the cycle after it. As a result, a gated register holds
in every cycle exactly the value that the ungated register would hold, and
its data activity is unchanged.

2. Banks
========

The table below lists every bank of 8 bits or more that release 1.0 clocked
on every edge. Bits are those of the 1.0 netlist. The new-value fraction is
the share of core_clk cycles (pclk for the APB) after which at least one bit
of the bank differs, counted in the workload bench run on the 1.0 RTL. The
gate duty is the share of cycles with the new gate enabled in the same run on
the new RTL. Two figures separated by a slash are the Ipatov and STS streams.

==========================================  ===============  =====  ============  =============  ===========================================
Bank                                        Unit             Bits   New value     Gate duty      Gated, or the reason not
==========================================  ===============  =====  ============  =============  ===========================================
``product_ii``, ``qq``, ``qi``, ``iq``      lanes            384    0.383         0.385          yes, one cycle after the operand gate
``sum_re``, ``sum_im``                      lanes            204    0.383         0.385          yes, after the products
``group_re``, ``group_im``                  reduce           74     0.384         0.385          yes, after the lane sums
``total_re``, ``total_im``                  reduce           40     0.384         0.385          yes, after the group sums
``high``, ``low``                           peak             44     0.384         0.385          yes, one cycle after the accumulator gate
``high_part``, ``low_part``, ``above``      peak             220    0.384         0.385          yes, after ``high`` and ``low``
``magnitude``                               peak             22     0.381         0.385          yes, after the slope products
stage 1 and ``index_tag_q[0]``              interp           125    0.177         0.178          yes, one cycle after the stage 0 gate
stage 2 and ``index_tag_q[1]``              interp           127    0.177         0.178          yes, after stage 1
``sum3_q``, ``index_tag_q[2]``              interp           40     0.177         0.178          yes, after stage 2
``edge_i``, ``edge_q``, ``edge_index``      interp           23     0.177         0.178          yes, after stage 3
``refined_lag``, ``lag_range``              interp           9      0.033         0.035          yes, one cycle after the result gate
``selected``                                compare          34     0.243         0.363          yes, after tap select, buffer or STS edge
``high``, ``low``                           compare          32     0.242         0.363          yes, after ``selected``
``line``                                    compare          64     0.240         0.363          yes, after ``high`` and ``low``
``magnitude``                               compare          16     0.236         0.363          yes, after ``line``
``scaled_ipt``, ``scaled_sts``              compare          32     0.239         0.366          yes, after magnitudes or amplitudes
``difference``                              compare          16     0.239         0.366          yes, after the scaled magnitudes
``first_operand_ipt``, ``_sts``             compare          17     0.260         0.268          yes, after step, first-path entry or edge
``first_partial_low``, ``_high``            compare          26     0.260         0.268          yes, after the first operands
``scale_operand``, ``scale_amplitude``      compare          32     0.023         0.024          yes, with a select and the cycle after
``scale_partial_low``, ``_high``            compare          56     0.023         0.024          yes, after the scale operands
``scale_select``                            compare          8      0.034         0.035          yes, while it holds a bit
``sample_q``                                window loader    64     0.369/0.249   0.370/0.250    yes, with a read in range and the cycle after
``rounded_q``                               window loader    68     0.377/0.256   0.382/0.325    yes, after samples, pass flag or constants
``tap_q``                                   window loader    32     0.363/0.241   0.385/0.329    yes, after rounding or shift
``tag_q``                                   window loader    36     0.105/0.143   0.419/0.378    yes, while the request or a stage holds a bit
``first_tap_q``, ``lower_q``, ``upper_q``   window loader    58     0.004         0.005          yes, with ``maximum_clear`` and after reset
exponent and rounding constants             window loader    21     0.021         0.186          yes, one cycle after the maximum gate
``prdata_q``, ``pslverr_q``                 APB              33     0.337         0.339          yes, at the start of an access and the cycle
                                                                                                 after
``read_address_q``, ``element_q``           window loader    27     0.380/0.320   not gated      no: 8 bits a stream, and its input follows
                                                                                                 three sequencer counters, so an exact
                                                                                                 enable costs about what it saves
``data_q``, ``write_data_q``                stream inputs    128    0.999         not gated      no: a port register and its copy, which
                                                                                                 take the pin in every cycle
``fp_index_q``, ``frame_fp_index_q``        stream inputs    40     0.998         not gated      no: a port register and its copy
``frame_beats_q``, ``write_address_q``      stream inputs    34     0.964         not gated      no: they change with every accepted beat
``pwdata_q``, ``paddr_q``                   APB              28     0.337         not gated      no: port registers, which take the pin in
                                                                                                 every cycle, since nothing inside the block
                                                                                                 tells when the pin changes
==========================================  ===============  =====  ============  =============  ===========================================

A gate duty above the new-value fraction comes from loads that repeat the
old value, for example the tags, whose gate stays enabled through pass 2
because the pass flag is set, and the constants, whose gate follows every load of the maximum while
the exponent changes only a few times per pair. The synthesized netlist
(``synth-gating``) has 6,617 of 7,071 flip-flops behind a clock gate
(93.6%), against 4,660 of 7,036 (66.2%) in release 1.0.

3. Memories
===========

The chip enable of each macro (``A_MEN``) is the OR of its bank's write and
read, and the activity of the 1.0 workload shows it asserted only on an
access. The duty of ``A_MEN`` is 0.663 on each Ipatov macro and 0.603 on each
STS macro, the sum of ``A_WEN`` (0.482) and ``A_REN`` (0.181 and 0.121). These
match the access rates: a bank is written with every other frame (256 of 512
cycles, less the 3.6% of cycles without a valid beat), and read 96 or 64
times for every other pair in the two passes. The read register in
``fpc_sram`` is already gated on the registered read enable, with the same
duty as ``A_REN``. The macro clock runs free, but the macro's Liberty charges
no ``A_CLK`` energy while ``A_MEN``, ``A_WEN`` and ``A_REN`` are low, so no
macro clock gate is needed. Nothing was changed here.

One loss remains at the macro pins. ``A_DIN`` of both banks of a stream follows
the stream's write data in every cycle, about 0.5 transitions per pin and
cycle, and the Liberty charges 0.117 pJ for a rising and 0.049 pJ for a
falling ``A_DIN`` transition whether or not the macro is enabled. At the 1.0
activity that is about 0.19 mW per macro, of which about half falls in
cycles in which the macro is not written (estimate from the Liberty and the
activity file, not a power run). Holding the data of the bank that is not
written would save about 0.4 mW for the four macros. It is not done here,
because it changes the macro input paths, whose hold cells are placed at the
pins.

4. Estimated saving
===================

For each gated bank, the estimate below is the flip-flop count times one
minus the gate duty, times the sum of two figures read from the 1.0 power run
(``power/instances.tsv`` of signoff-6). The first is the mean internal power
of the bank's ungated ``sg13g2_sdfrbpq_1`` cells, which were clocked in every
cycle. The second is the leaf clock buffer share, the power of the
``clkbuf_leaf`` buffer that drives each flip-flop divided by its sink count.

================================  =====  ===========  =============  ===========  ========
Banks                             Flops  Gate duty    Flop internal  Leaf share   Saving
================================  =====  ===========  =============  ===========  ========
Lanes, products                   384    0.385        6.75 uW        2.89 uW      2.275 mW
Lanes, sums                       204    0.385        6.77 uW        2.96 uW      1.220 mW
Reduce, group sums                74     0.385        6.63 uW        2.84 uW      0.431 mW
Reduce, totals                    40     0.385        6.30 uW        3.09 uW      0.231 mW
Peak, stage 1                     44     0.385        6.00 uW        2.82 uW      0.239 mW
Peak, stage 2                     220    0.385        6.08 uW        3.04 uW      1.233 mW
Peak, stage 3                     22     0.385        5.95 uW        2.81 uW      0.119 mW
Interp, stage 1                   125    0.178        5.30 uW        3.05 uW      0.858 mW
Interp, stage 2                   127    0.178        5.27 uW        3.19 uW      0.883 mW
Interp, stage 3                   40     0.178        5.39 uW        3.11 uW      0.279 mW
Interp, edge tap                  23     0.178        5.41 uW        2.31 uW      0.146 mW
Interp, refined lag               9      0.035        5.05 uW        2.39 uW      0.065 mW
Compare, magnitude pipeline       146    0.363        5.30 uW        2.57 uW      0.732 mW
Compare, scaled and difference    48     0.366        5.50 uW        2.89 uW      0.256 mW
Compare, first-path product       43     0.268        5.38 uW        2.79 uW      0.257 mW
Compare, ratio and limit product  96     0.025        6.08 uW        3.22 uW      0.870 mW
Window loader, samples            64     0.370/0.250  6.62 uW        2.45 uW      0.401 mW
Window loader, rounding           68     0.382/0.325  6.49 uW        3.06 uW      0.420 mW
Window loader, taps               32     0.385/0.329  6.62 uW        3.10 uW      0.200 mW
Window loader, tags               36     0.400        5.50 uW        2.49 uW      0.172 mW
Window loader, bounds             58     0.005        5.10 uW        2.63 uW      0.446 mW
Window loader, constants          21     0.186        5.47 uW        2.45 uW      0.135 mW
APB read data (pclk)              33     0.339        2.29 uW        not counted  0.050 mW
Total                             1,957                                           11.92 mW
================================  =====  ===========  =============  ===========  ========

The sum is 11.9 mW. It is an estimate on the 1.0 layout and activity, not a
power run on a new layout. It is high in two respects. The internal power of
a busy bank includes a part that follows its data, which gating leaves
unchanged, and counting only the 5.1 uW of the nearly static bounds for
every flip-flop gives 10.8 mW. The new gates and delayed enables also add
power of their own: 44 clock gates at about 2.5 uW and 35 flip-flops at
about 9 uW with their leaf share, together about 0.4 mW. The leaf share of
the APB bank was not counted, because the pclk tree ends in ``clkbuf_*_f``
buffers that the count did not cover. The estimate therefore puts the gated
design at about 48.5 to 49.5 mW on the sign-off workload, below the 50 mW
goal of release 1.1. The clock tree is being redesigned at the same time, and
only a power run on the new layout will give the figure.

5. Runs and results
===================

The runs below were made on commit ``b828bfb``, with at most 4 threads.
The project's own fault of the gating check (``gating_bad``, skid registers
moved off their gate) was also applied to this netlist, and the check failed
on it as it should.

===============================================  ==========================================================
Run                                              Result
===============================================  ==========================================================
``python3 model/check_model.py``                 9 of 9 checks passed
``bash tests/unit/run.sh``                       all passed (lane, reduce at LANES 6 to 10, peak, compare)
``bash tests/unit/infra/run.sh``                 all passed
``bash tests/unit/engine/run.sh 6``              9 of 9 runs pass, latency 324, pair interval 256
``bash tests/unit/engine/run.sh 8 10``           18 of 18 runs pass (by hand, not part of CI)
``signoff run ... --only lock,design,bench,``    SIGNOFF PARTIAL, every check run passed. Bench 14 of 14
``coverage,mutants`` (``gating-1``)              items, check latency 324, pair interval 256. Lines
                                                 99.743%, branches 98.194%. Mutants 27 of 30 (90%) and
                                                 18 of 20 in control logic (90%)
``make synth`` (``synth-gating``)                47,145 cells, 7,071 flip-flops, 151 clock gates and
                                                 930,999.6 um2 (1.0 build: 46,955, 7,036, 107 and
                                                 924,954.7 um2)
``scripts/check_gating.py --min-width 8``        PASS, 0 ungated hold registers, 93.6% of flip-flops gated
===============================================  ==========================================================

The unit benches were extended, and none was weakened. A shared checker
(``tests/unit/tb_register_check.sv``) compares each gated register in every
cycle with the value that an ungated register would hold, in the lane,
reduce, peak and compare benches and, for the interpolator, window loader
and APB read data, in the engine bench. The lane and peak benches now hold
their inputs between loads, the peak bench loads partial sums, the compare
bench shifts the STS edge in tap by tap and resets the unit while idle and
in the middle of a check, and the reduce bench checks that the accumulators
change only after ``acc_load``. In each bench the checks were seen to fail
on hand-made faults of the gating (an enable one cycle early, a missing
reset term, a missing source of a stage).

In addition, a comparison by hand, which is not part of the repository, ran
the 1.0 RTL beside the new RTL in all ten bench runs from a start of zeros
and compared 151 registers and all outputs in every cycle. No register
differed in any cycle.

6. Open items
=============

The mutants figure fell from 28 of 30 in release 1.0 to 27 of 30, and the
control figure stayed at 18 of 20. The draw now contains mutants of the new
enables, and one of them survives: ``u_window_loader.constant_load_q stuck
at 1`` clocks the rounding and tap registers in every cycle, which is exactly
the ungated behaviour, so no bench can tell it from the design. The prover
did not decide it. The four other survivors are those of release 1.0
(``u_cdc.u_config_request_sync`` stage 1 without reset, ``overflow_next``,
and in the control draw ``penable_q`` in ``start`` and ``pair_release``
without reset). Of the other new mutants, the reset term of the first-path
operand gate stuck at 0 was proved equivalent, and a lost reset of
``first_tap_q`` and ``rounded_load_q`` stuck at 1 were set aside by
sign-off's own rules. A mutant that removes a load from a gate changes no
output either when the stale value is never read, and only the register
checks of the unit benches, which sign-off does not run, catch it.

The write data at the idle macros (section 3) and the read address of the
window loader (section 2) are left ungated. The saving is an estimate, and
gate-level simulation, equivalence, timing and power were not run, since
they need the full flow on a new layout.
