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
unit tests, constraints and flow changes have landed. Release 1.3 is not
signed off: the clean-clone run ``signoff-12`` stopped in global routing, so
no ``make signoff`` and no release run of 1.3 exists yet. Release 1.2 (run
``signoff-11`` on ``8766600``) stays the signed-off release, and every figure
of the README's target table is still 1.2's.

The RTL of 1.3 has not changed since ``52fae58``, where the START abort rule
went in. It is declared frozen again from there in the README, subject to a
layout change forcing an RTL change.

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

3. Runs
=======

Sign-off parts on the RTL of ``88e14ce`` (bench, coverage and mutants on
the sources alone) gave ``SIGNOFF PARTIAL ... 4 passed``: design 14 of 14,
bench 16 of 16, coverage 99.64% of lines and 98.19% of branches, mutants 26
of 30 (86.7%) and 19 of 20 (95%). CI on ``16446e2`` passed every step but
the two unit benches that ``a0d2375`` then updated.

====================  ========  ============================================================
Run                   Commit    Result
====================  ========  ============================================================
t13                   c5a0e06   Whole flow and a partial sign-off (15 checks passed). Setup
                                +0.039 ns, hold +0.057 ns, crossings, routing, slack, sdc
                                pass. Failed: port skew 1.06 ns on ``u_ipt_in/data_q[15]``
                                (its leaf sat in the Ipatov channel and the net went round
                                the lower macro), capacitance 76.8 fF on
                                ``u_ipt_ram1/u_macro/A_DOUT[19]`` (read register on the far
                                side of the macro), clock slew 185.5 ps at three BIST stage
                                registers. The ECO found the first-fail record's 32-deep
                                priority chain 0.39 ns short
t14, t15              29938ba,  Stopped when newer RTL or flow made them moot
                      398b7aa
t16                   16446e2   signoff-12's placement, tree with 1.2's leaf grouping: see below
s12-try               88e14ce   Clean clone, BIST stages fenced whole in the channel and every
                                read register at its pin. Global route overflow 4,027 around
                                the Ipatov macros; stopped
signoff-12            16446e2   Clean clone. Clock tree +0.340 ns setup, 416 hold cells
                                (0.69%). Global route overflow 57 at the STS channel's
                                mouth, setup -4.79 ns and hold -3.40 ns at slow on global
                                routes; the incremental route after repair stopped with
                                GRT-0232 (congestion too high)
====================  ========  ============================================================

In signoff-12 the worst hold path ends at ``u_ipt_ram1/u_macro``, whose
clock arrives at 5.0 ns with a 2.0 ns slew: its leaf (a ``sg13g2_buf_2``
that drives both clock pins of the macro, 0.371 pF) hangs behind a branch
buffer driving 0.300 pF. The leaf groups now stay inside or outside a
channel, but the tree levels above them do not, so the branch net reaches
the channel the long way round the macros. The same kind of detour gave
t13's port skew.

Trial ``t16`` separated the two effects. It built the clock tree on
signoff-12's placed database with the leaf grouping of release 1.2 (no split
at the channels). Its tree stage gave +0.398 ns setup and +0.080 ns hold,
global routing overflowed by 48, and on global routes the worst hold was
-0.515 ns at a lane register, in the range that the route stage's repair
has always closed. The 3 ns late macro clock therefore came from the
channel-split leaf groups, and the overflow from the registers moved into
the channels, which t13 (neither change, overflow 0) did not have. Layout pictures of 1.3 are not final; the placed database
of signoff-12 is drawn in ``runs/fpc_place_1.3.png``.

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
its section 6 gives the one new mutant survivor.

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

* Clock tree: drop the channel split of the leaf groups (t16), or extend
  it to whole subtrees with a buffer at each channel's mouth, so that no
  clock net runs round a macro. Then fix t13's two sinks across a macro
  another way, for example by keeping registers out of the rows just
  outside a macro's far edge.
* Placement: move fewer cells into the channels, or keep the moved stage
  registers away from the channel's mouth, until global routing has no
  overflow; t13 placed by global placement alone routed with none, but
  left three stage registers and 23 read registers outside their channels.
* Then repeat the clean-clone ``make signoff`` and the release run.
* The test's power at typical (``make test-power``) and every 1.3 figure
  of the README wait for that run.
* The surviving mutant of the status copy needs a directed run.
* Not run: the stricter antenna deck, ``repair_timing -recover_power``,
  an ATPG flow (R2-5).
