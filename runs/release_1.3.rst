.. ----------------------------------------------------------------------------
.. release_1.3.rst  Record of release 1.3 and its run signoff-19
.. ----------------------------------------------------------------------------

====================================
Release 1.3, memory test, signoff-19
====================================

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

Release 1.3 rests on the clean-clone run ``signoff-19`` of ``703c037``
(``make signoff THREADS=8 SIGNOFF_ARGS=--record``, empty build folder). Its
verdict line was ``SIGNOFF PASS fpc: 30 passed; not applicable: frozen,
rebuilt, levels, record``, and the record check wrote ``runs/signoff.csv``.
The release run on its build failed only on the fault case that needs the
project's skew script to pass on the clean block (section 7). The run before it,
``signoff-18`` of ``373cfe5``, passed every check but the clock slew at the
typical corner (179.5 ps against 150 ps at four sinks of one
``sg13g2_buf_1`` leaf). The ECO stage of ``703c037`` grows such leaves, and
signoff-19's worst clock slew is 131.3 ps.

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
  test run (``signoff/fpc_test_power.toml``) and needs a final database. It
  ran after ``make signoff`` on the builds of signoff-18 and signoff-19. On
  signoff-19's build the test draws 30.82 mW at the typical corner, over the
  first passing test of run ``mbist`` from 47,063 to 156,834 ns (15,374
  cycles). Section 3 gives the figure of both runs.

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
signoff-19            703c037   Clean clone with the leaf resizing of the ECO stage. ECO in two
                                rounds (7 SRAM pin buffers, 2 leaves grown), setup +0.025 ns,
                                hold +0.054 ns. ``SIGNOFF PASS``, 30 passed
====================  ========  ============================================================

Figures of release 1.3 (signoff-19) and of signoff-18 against release 1.2,
from sign-off's ``report.json`` of each run. The test's power comes from
``make test-power``'s power group on each run's build.

=========================================  =====================  =====================  =====================
Figure                                     1.2 (signoff-11)       1.3 (signoff-19)       signoff-18
=========================================  =====================  =====================  =====================
Placed cells, fill aside                   59,900                 62,665                 62,619
Cell area                                  950,031 um2            998,424 um2            998,156 um2
Utilization over the L at synthesis        46.6%                  48.5%                  48.5%
Die area (goal <= 2,940,744 um2)           2,940,743 um2          2,940,743 um2          2,940,743 um2
Power, typical, sign-off workload          41.07 mW               42.44 mW               42.42 mW
Power, typical, memory test                none                   30.82 mW               30.82 mW
Memory test time                           none                   15,374 cycles, 110 us  same
Clock power (sign-off's group)             10.14 mW               10.94 mW               10.93 mW
Setup slack, func, slow                    +0.075 ns              +0.025 ns              +0.035 ns
Hold slack, fast (func and shift)          +0.042 ns              +0.054 ns              +0.050 ns
Setup slack, shift, slow                   +16.76 ns              +16.21 ns              +16.19 ns
Mean core_clk arrival, slow                1.802 ns               1.823 ns               1.822 ns
Mean core_clk arrival, typ / fast          1.132 / 0.751 ns       1.138 / 0.748 ns       1.137 / 0.747 ns
Mean pclk arrival, slow / typ / fast       1.204 / 0.743 /        1.107 / 0.684 /        1.106 / 0.684 /
                                           0.477 ns               0.444 ns               0.444 ns
Core skew, slow (sign-off)                 0.443 ns               0.581 ns               0.573 ns
Port skew (sign-off)                       within 0.5 ns          0.226 ns               0.244 ns
Clock slew, worst (sign-off)               149 ps                 131.3 ps               179.5 ps (miss)
Hold cells at the tree stage               527, 0.91%             479, 0.79%             479, 0.79%
Static IR drop                             0.053%                 0.040%                 0.039%
Wire length                                2.660e+06 um           3.031e+06 um           3.029e+06 um
Router violations, DRC, LVS                0, pass, pass          0, pass, pass          0, pass, pass
Coverage, lines and branches               99.7%, 98.2%           99.64%, 98.20%         same
Mutants, all and control                   90.0%, 90.0%           90.0%, 95.0%           same
=========================================  =====================  =====================  =====================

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

6. Project scripts
==================

``make signoff`` in signoff-19 ran every project script after sign-off.
All passed but the skew measurement.

=========================================  ======================================
Script                                     Result in signoff-19
=========================================  ======================================
Floorplan, utilization over the L          48.5%; region density at global placement 41.6%, 46.5% and 46.3%
Spare cells, placed and final databases    456 as planned, 100 low and 5 high tie cells; pass on both
Core skew with SRAM clock pins             0.610 ns slow (target 0.6 ns, missed), 0.201 ns fast
Clock insertion delay, core_clk            1.914 ns slow, 0.758 ns fast (flow extraction)
Clock insertion delay, pclk                1.162 ns slow, 0.454 ns fast (flow extraction)
Hold-cell area                             593 cells, 0.97% of cell area
Clock gating                               93.2% of flip-flops, 0 ungated banks of 8 bits or more
Scan chains                                8 chains of 937 to 938 flip-flops, flushed
Four-state check on the final netlist      pass, no unknown output in 200 cycles
Antenna values of the abstract             259 signal pins; pass
Abstract check                             261 pins on their edges; faulty abstract rejected (9 failures)
Liberty read-back                          setup at slow within 18.0 ps, typical within 10.7 ps, hold at fast within 5.8 ps; pass
Power breakdown                            pass against ``report.json``
Pin order                                  259 pins written to the integration notes
=========================================  ======================================

The core skew missed its 0.6 ns target in all three layouts of 1.3 that
routed: 0.918 ns in signoff-13, 0.602 ns in signoff-18 and 0.610 ns in
signoff-19. The fixes between them (root groups split at a straddled
macro, then clock leaves grown in the ECO stage) removed the clock nets
that ran round the macros, and the rest is the spread of a tree over the
larger L: the latest sinks are STS input registers beside the notch
(2.225 ns) and the earliest a lane register (1.615 ns), and the routed
skew reads about 0.25 ns above the tree stage's estimate. The target stays
open with its best figure, 0.602 ns. Sign-off's own skew figure is 0.581
ns and its port skew 0.226 ns, both within their limits.

7. Release run, wall time and what was not run
==============================================

``signoff run signoff/fpc.toml --release -j 6`` on signoff-19's build (its
own output folder) gave ``SIGNOFF FAIL fpc (not signed off): 30 passed;
failed: faults; not applicable: frozen, rebuilt, levels``. Goals (5 of 5)
and the record (19 of 19 figures against ``runs/signoff.csv``) passed. Seven
of the eight fault cases were caught; the eighth,
``clock_resistive_macro_pin``, could not run, because the skew script fails
on the clean block before its fault is planted (section 6). That item is
listed in ``signoff/pending`` with the three layouts' figures. CI passed on
``7271351`` in 16.2 minutes on 4 threads.

``make signoff`` of signoff-19 took 115 minutes, with the ECO stage in
two rounds, on 8 threads, part of it beside other runs.

Left open or not run:

* Core skew, section 6.
* A core reset in the closing START handshake of design review case R3-2
  is not seen by the pclk side, and no bench run places one there.
* The record paths of the STS macros' comparators bind setup after routing:
  each comparator and record spans the 416 um macro edge, and the ECO stage
  needed two to four rounds on the layouts of 1.3.
* Not run: the stricter antenna deck, ``repair_timing -recover_power``, an
  ATPG flow (R2-5).
