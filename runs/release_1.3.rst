.. ----------------------------------------------------------------------------
.. release_1.3.rst  State of release 1.3, memory test, not signed off
.. ----------------------------------------------------------------------------

==========================================
Release 1.3, memory test: not signed off
==========================================

1. State
========

Release 1.3 adds a memory built-in self-test of the four SRAMs through their
BIST ports (block specification, section 6; interface specification,
sections 4.2 and 10). The specification, model, RTL, macro model, benches,
unit tests, constraints and flow changes have landed. The RTL was frozen at
``52fae58``; START sweeps written for the one surviving mutant then found
two faults of the START and status crossing (design review, R3-1 and R3-2),
and ``fpc_cdc`` was corrected in ``9c8ba34``, from which the RTL is frozen
again.

Release 1.3 is not signed off yet. The clean-clone run ``signoff-18``
(``373cfe5``, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``) gave
``SIGNOFF FAIL fpc (not signed off): 29 passed; failed: clocks``. Its one
miss is the clock slew at the typical corner: 179.5 ps against 150 ps at
four sinks of one ``sg13g2_buf_1`` leaf below the lower Ipatov macro.
Setup, hold, electrical, port skew, gate-level simulation, DRC, LVS, IR,
power, the goals and the fault cases passed. The ECO stage of ``703c037``
grows such leaves, and the clean-clone run ``signoff-19`` of that commit was
running when this record was written. Release 1.2 (run ``signoff-11`` on
``8766600``) stays the signed-off release until a 1.3 run passes.

2. What landed
==============

* Specification section 6 and interface section 10: March C- over six
  backgrounds, the two-step START, REFUSED and ABORTED, the status copy, the
  MEM_FAULT rule, ``A_BIST_EN`` changes only with both ports idle, verdict
  bit 15 ``mem_fault``, MBIST_CONTROL, MBIST_STATUS and MBIST_FAIL0 to
  MBIST_FAIL3 at 0x060 to 0x07C, ID 0x46504302. The model gives
  ``with_mem_fault``.
* RTL: ``fpc_mbist`` (``u_mbist``), ``fpc_mbist_stage`` (one register stage for
  each macro pair), ``fpc_mbist_pattern``, comparator and first-fail record
  in ``fpc_sram`` beside the read register, the START and status crossings
  and the MEM_FAULT copy in ``fpc_cdc``, the registers in ``fpc_apb``, the
  ready hold and idle terms in ``fpc_stream_in`` and ``fpc_seq``. The test
  holds the readies low for 15,374 cycles (6 when refused); 15,360 of them
  are march operations, about 110 us at 140 MHz. It adds about 34,000 um2 of
  cells (48.4% of the L at the floorplan, 46.6% in 1.2).
* Macro model ``tb/fpc_sram_model.sv`` under ``[[macro]]``, with the
  ``A_BIST_EN`` rule check and fault injection by plusarg. Its test,
  ``tests/unit/sram_model``, compares it with the kit's model cycle by cycle
  and catches a planted difference.
* Bench: runs ``mbist`` and ``mbist_fault`` (twelve in all). Every change to
  ``tb/fpc_tb.sv`` is listed by check in ``tb/README.rst`` and section 4.
* ``tests/unit/mbist``: 1,072 runs of the controller against every fault
  class in every macro at random positions; no single fault is missed, and
  two linked inversion pairs are listed as misses.
* Constraints: four new synchroniser lines and one qualified group under
  ``[[crossing]]``; the SDC's existing bound covers every register of
  ``u_cdc``, where all new crossings end. No new exception inside core_clk.
* Flow: eight SRAM clock pins on the tree and in the skew script, the
  utilization guard at 48.4%, leaf clock groups split at the macro channels,
  BIST stage registers moved into their channel after global placement,
  read registers left outside their channel moved to their ``A_DOUT`` pin,
  and the floorplan check of the stage registers with a planted fault.
* Views: each data input is timed with the input slew of the specified
  driver (section 5).
* ``make test-power`` runs sign-off's power group on the fault-free memory
  test run (``signoff/fpc_test_power.toml``). No final database of 1.3
  exists, so it has not run and the test's power is not known.

3. Layout runs
==============

Every run below used 8 threads unless it says otherwise. Trials ran on
copies of a clean run's build folder, from the stage named.

====================  ========  ============================================================
Run                   Commit    Result
====================  ========  ============================================================
t13                   c5a0e06   Whole flow and a partial sign-off. Failed port skew (1.06 ns
                                on ``u_ipt_in/data_q[15]``), capacitance (76.8 fF on an
                                ``A_DOUT`` pin) and clock slew (185.5 ps at BIST stage
                                registers), all from nets running round a macro
s12-try, signoff-12   88e14ce,  Clean clones. Global route overflow 4,027 with fenced stages,
                      16446e2   then 57 at the STS channel's mouth with the stage registers
                                stacked in one row; signoff-12 stopped with GRT-0232
t16, t18              16446e2   signoff-12's placement. With 1.2's leaf grouping the macro
                                clock came back on time (t16); with macro-split groups and
                                only outside registers moved, overflow stayed 57 (t18)
t17, t17b             00aa417   Channels of 77.78 um: overflow 0 at Metal3 adjustments of
                                0.50 and 0.40. At 0.50 the hold repair stopped on GRT-0229
signoff-13            00aa417   Clean clone, every stage. ``SIGNOFF FAIL``, 27 passed;
                                failed gatesim (the macro model missed the flattened names
                                and injected no fault), clocks (port skew 0.606 ns, clock
                                slew 153 ps at typical) and electrical (79.1 fF on
                                ``u_ipt_ram0/u_macro/A_DOUT[0]``, 0.691 ns at BIST inputs).
                                Setup +0.028 ns, hold +0.022 ns, DRC, LVS, IR, power and goals
                                passed; ``measure_clock.py`` read 0.918 ns of core skew
t19, t20              0da5c27,  Tree stage on signoff-13's placement. Splitting every root
                      2341677   level at a straddled macro added a sixth level (mean arrival
                                2.333 ns); the lowest level alone kept five (2.046 ns)
signoff-14            0da5c27   Stopped in the ECO stage on an unset variable
t21                   98e3cc2   ECO on signoff-14's routed block: the SRAM pin buffers cleared
                                every slew and load miss; setup -0.155 ns after four rounds
signoff-15, -16, -17  2341677,  signoff-15 stopped on purpose for the ECO fix. signoff-16
                      98e3cc2,  stopped with DRT-0352 (guides marked congested by antenna
                      f18d56b   repair); signoff-17 was stopped when trial t22 showed the
                                same stop in the antenna rounds after detailed routing
signoff-18            373cfe5   Clean clone. ECO in three rounds (9 SRAM pin buffers), setup
                                +0.035 ns, hold +0.050 ns. ``SIGNOFF FAIL``, 29 passed,
                                failed clocks (slew 179.5 ps at typical, 4 of 7,503 pins)
signoff-19            703c037   Clean clone with the leaf resizing of the ECO stage; running
====================  ========  ============================================================

Figures of signoff-18 against release 1.2 (sign-off's ``report.json`` of
each run; the test's power from ``make test-power`` on signoff-18's build):

=========================================  =====================  =====================
Figure                                     1.2 (signoff-11)       1.3 (signoff-18)
=========================================  =====================  =====================
Placed cells, fill aside                   59,900                 62,619
Cell area                                  950,031 um2            998,156 um2
Utilization over the L at synthesis        46.6%                  48.5%
Die area (goal <= 2,940,744 um2)           2,940,743 um2          2,940,743 um2
Power, typical, sign-off workload          41.07 mW               42.42 mW
Power, typical, memory test                none                   30.82 mW
Memory test time                           none                   15,374 cycles, 110 us
Clock power (sign-off's group)             10.14 mW               10.93 mW
Setup slack, func, slow                    +0.075 ns              +0.035 ns
Hold slack, fast (func and shift)          +0.042 ns              +0.050 ns
Setup slack, shift, slow                   +16.76 ns              +16.19 ns
Mean core_clk arrival, slow / typ / fast   1.802 / 1.132 /        1.822 / 1.137 /
                                           0.751 ns               0.747 ns
Mean pclk arrival, slow / typ / fast       1.204 / 0.743 /        1.106 / 0.684 /
                                           0.477 ns               0.444 ns
Core skew, slow (sign-off)                 0.443 ns               0.573 ns
Port skew (sign-off)                       within 0.5 ns          0.244 ns
Clock slew, worst (sign-off)               149 ps                 179.5 ps (miss)
Hold cells at the tree stage               527, 0.91%             479, 0.79%
Static IR drop                             0.053%                 0.039%
Wire length                                2.660e+06 um           3.029e+06 um
Router violations, DRC, LVS                0, pass, pass          0, pass, pass
Coverage, lines and branches               99.7%, 98.2%           99.64%, 98.20%
Mutants, all and control                   90.0%, 90.0%           90.0%, 95.0%
=========================================  =====================  =====================

Sign-off parts on the sources of ``88e14ce`` gave bench 16 of 16, coverage
99.64% of lines and 98.19% of branches, and mutants 26 of 30 and 19 of 20.
After the fix of ``fpc_cdc`` (section 4) the mutants check caught 27 of 30
and 19 of 20. CI passed on ``373cfe5`` in 17.6 minutes on 2 threads.

4. Bench changes and review items
=================================

``tb/fpc_tb.sv`` keeps every 1.2 check. The expected ID is 0x46504302, the
random unmapped addresses skip the six new offsets, verdicts expected while
MEM_FAULT is set carry bit 15 and bit 2 with bit 0 clear, and the no-progress
timer restarts when a pair reaches an idle engine after a test. The new
checks (ready low times, answer bits, records from a reference march,
ABORTED after every core reset that meets a START, status after an APB
reset, quiet readies after each answer) are listed in ``tb/README.rst``.
The design review record (section 4) maps DR-12 to DR-16 to these runs, and
its section 6 gives the one new mutant survivor. Two START sweeps in
``mbist`` (a START in each pclk cycle after a COMMIT and after another START)
were written to catch it. On the frozen RTL they failed: a COMMIT's status
copy restored the old outcome beside RUNNING (R3-1), and a START in the tail
of the previous handshake read ABORTED with no core reset (R3-2). With
``fpc_cdc`` corrected both pass and the mutant is caught. A core reset in
that tail after a new START is still not seen, as the design review says.
The macro model now also finds its faults in a flattened netlist, whose
macro names read ``u_u_ipt_ram0.u_macro``; in signoff-13 gate-level
simulation of ``mbist_fault`` injected no fault for that reason.

5. Views and the 1.2 read-back margin
=====================================

The slow read-back of 1.2 came within 0.4 ps of its 25 ps tolerance on
``vrd_ready``. The cause is the input slew. The views were written with an
ideal edge at each input, while the read-back drives the port with
``sg13g2_buf_4``, whose 40.5 ps rise slew at the port's 8.6 fF makes the
input buffer 23.9 ps slower; the view's single-valued checks could not show
it. ``flow/views.tcl`` now gives each data input that slew as an input
transition, in a single-scene mode without a driving cell. On 1.2's layout
the worst input difference then fell to 0.7 ps at every corner (slow 24.6 to
-0.3 ps on ``vrd_ready``, typical hold 13.9 to 0.4 ps, fast 7.5 to 0.3 ps),
and the planted late arc still fails. The tolerance is unchanged.

6. What is left
===============

* Run ``signoff-19`` of ``703c037`` and, if it passes, the release run on
  its build, the record figures (``runs/signoff.csv``) and the README's
  target table for 1.3.
* The core reset in the closing START handshake of design review case R3-2
  is not seen by the pclk side, and no bench run places one there.
* The record paths of the STS macros' comparators bind setup after routing
  (the ECO stage needed three rounds in signoff-18, and more on other
  layouts): each comparator and record spans the 416 um macro edge.
* Not run: the stricter antenna deck, ``repair_timing -recover_power``, an
  ATPG flow (R2-5).
