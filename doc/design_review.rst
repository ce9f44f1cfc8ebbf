.. ----------------------------------------------------------------------------
.. design_review.rst  Design review findings and their coverage
.. ----------------------------------------------------------------------------

=====================
Design review record
=====================

1. Scope
========

The plan went through two design reviews before design work, and its memory
test (release 1.3) through a third, each of which worked concrete cases
through the requirements and the plan. Each finding
below names the failing case, its severity, the fix in the design and the
test or run that covers it. Section 5 gives the state of each covering test. Bench runs are the runs of ``tb/fpc_tb.sv``
named by their ``+test`` argument. Unit benches are under ``tests/unit``.

2. First review
===============

The findings of the first review are listed below.

=====  ========  ==========================================  =============================================  ==============================================
Id     Severity  Failing case                                Fix                                            Covered by
=====  ========  ==========================================  =============================================  ==============================================
DR-1   high      ``vrd_valid`` and ``vrd_ready`` both        ``vrd_ready`` drives the load enable of the    Bench ``backpressure`` (each verdict exactly
                 registered. With ready held high, a         verdict port register through one mux          once, in order); unit bench ``fpc_compare``
                 verdict taken at cycle 100 is presented
                 again at cycle 101
DR-2   high      A core reset alone in mid-frame leaves a    Frames end at ``last``. The integration notes  Bench ``reset_core`` (sources restart at a
                 fragment that pairs with the next frame,    restrict a core reset alone, and the verdict   frame boundary, sequence restarts at 0); edge
                 and every later verdict compares two        carries a sequence number                      suite short and long frames on each stream
                 different frames
DR-3   high      All taps zero: the tie rule picks lag -8,   A zero block maximum or a zero first-path      Edge suite, three zero-energy pairs (Ipatov,
                 the ratio test passes vacuously and the     amplitude is an input error (``zero_max``,     STS, both) and a first path that normalizes
                 pair passes                                 ``zero_fp``)                                   to zero; bench ``edge``
DR-4   high      The south-west quadrant was to hold about   Only the windows, lanes, tree and peak stay    ``scripts/check_floorplan.py`` (density per
                 0.5 mm2 of logic, 93% density               in the quadrant. The rest moves to the arms,   region at global placement); global route
                                                             each region held to about 60%                  overflow
DR-5   medium    Back-to-back pairs at E = 310 give a        The engine overlaps the next pair's passes     Bench ``workload`` (``FIGURE
                 latency of 364, and 432 at 6 lanes          with the current back half, so E stays at or   check_latency_cycles``); engine smoke bench
                                                             under 256 and pairs never queue                at each LANES
DR-6   medium    Best lag +8: the fine candidates need       For ``|l*| >= 7`` the fraction is 0 and        Edge suite pairs at lags -8, -7, -6, +6, +7,
                 magnitudes at lags 9 and 10 and the shift   ``lag_range`` fails the frame                  +8; bench ``edge``
                 needs taps beyond the window
DR-7   medium    6 or 7 lanes give 36 or 35 slots per lag,   Slots with k >= 32 multiply zero operands      Unit bench ``fpc_reduce`` at LANES 6 to 10;
                 adding products of taps that do not exist                                                  engine smoke bench at LANES 6, 7, 8, 9, 10
DR-8   medium    A macro clock offset of 0.4 ns and 0.25 ns  No macro clock offset. Macro clock pins        Skew measurement over all core sinks at each
                 of flip-flop skew exceed the 0.6 ns skew    count in the skew figure, and macro input      corner (after clock tree synthesis); hold
                 target                                      hold is met with delay cells                   buffer area measurement
DR-9   medium    A strap pitch of 75.6 um misses the         The macro grid places Metal5 straps over the   ``scripts/check_floorplan.py``; sign-off
                 38.8 um span of a macro's VDD! pins at      VDD!, VDDARRAY! and VSS! shapes found by       checks ``macros`` and ``grid``
                 about half the positions                    query
DR-10  medium    Both STS macros in R0: the upper macro's    Each pair faces each other across one shared   ``scripts/check_floorplan.py`` (orientation
                 pin channel is closed by the lower macro    channel opening toward the logic, upper R0,    and channel width); global route congestion
                                                             lower MX
DR-11  medium    A core reset alone returns the shadow       A copy starts when the APB reset ends and      Unit bench ``tb_cdc`` (reset sweeps across
                 thresholds to reset values while APB reads  whenever the core holds no valid set. No       every cycle of a copy); bench ``reset_core``,
                 back the written ones                       check starts before the first copy lands       ``reset_apb``, ``reset_both``
=====  ========  ==========================================  =============================================  ==============================================

3. Second review
================

The second review found the cases below. Each held for the plan.

=====  ========  ==========================================  =============================================  ==============================================
Id     Severity  Failing case                                Fix                                            Covered by
=====  ========  ==========================================  =============================================  ==============================================
R2-1   high      The STS response is the Ipatov response     Both streams share one time base with a        Attack suite (shift of 20 taps with its index,
                 20 taps earlier with its index moved too.   programmable ORIGIN. ``delta_fail`` bounds     residual lag of 3 taps, ORIGIN matching and
                 Each window is cut at its own index, so     the index difference and ``lag_fail`` the      not); bench ``attack``
                 the sweep sees lag 0 and the pair passes    refined lag
R2-2   high      A core reset between the Ipatov and the     The integration notes permit a core reset      Bench ``reset_core`` (reset between the two
                 STS frame of one ranging frame loses the    alone only with both streams idle and equal    responses of a pair)
                 Ipatov frame, and every later verdict       frame counts. The offset that follows a
                 compares frames of different ranging        violation is stated
                 frames
R2-3   medium    ``max + min/2`` reads up to 11.8% high,     Four tangent lines, error within -0.40% and    ``model/check_model.py`` (magnitude error over
                 so identical responses with a phase step    +0.44%                                         all phases, best lag of the phase-step case);
                 of 26.6 degrees per tap pick lag -1                                                        unit bench ``fpc_peak``
R2-4   medium    The two verdict words, or two threshold     A read of VERDICT_LO takes a snapshot of the   Unit bench ``tb_cdc`` (snapshot reads racing
                 registers, change between two APB           rest. Thresholds are staged and sent only by   verdict arrivals, COMMIT during a copy);
                 accesses, and software sees a mixture       COMMIT                                         bench ``apb``
R2-5   medium    A capture pulse on both clocks lets a       The integration notes require each capture     Not testable in the block: there is no ATPG
                 pclk register launch into a core register   cycle to pulse only one clock, and the ATPG    flow in the project. The rule stands in the
                 on one edge, untimed in either mode         setup to define them as separate clocks        integration notes and the interface
                                                                                                            specification
R2-6   medium    ``presetn`` falls on the edge at which the  The transfer set has no reset and changes      Unit bench ``tb_cdc`` (``presetn`` asserted in
                 core loads the shadow, so the core takes    only while no copy is in flight. The reset     each cycle of a copy; the shadow is always one
                 a mixture of old and reset values           values follow after release                    whole set)
=====  ========  ==========================================  =============================================  ==============================================

4. Review of the memory test
============================

Section 6 of the block specification was reviewed before its design work,
against the requirements, the plan, the built RTL and the macro's data. Each
case below holds for the design as built.

=====  ========  ==========================================  =============================================  ==============================================
Id     Severity  Failing case                                Fix                                            Covered by
=====  ========  ==========================================  =============================================  ==============================================
DR-12  high      START is judged idle in one cycle on state  Two-step accept. START first holds both        Bench ``mbist`` (START at every offset from -4
                 that lags the pins, while the registered    readies low and blocks check start, and six    to +4 cycles around a first beat on each
                 readies stay high one more cycle. A first   cycles later idle is judged over port and      stream, every verdict checked against the
                 beat taken beside the decision is lost or   skid registers, frame state, banks, engine     model); the macro model's ``A_BIST_EN`` rule
                 written beside the rise of ``A_BIST_EN``    and ``vrd_valid``. Otherwise REFUSED           check in every run
DR-13  high      A core reset before the pclk side drops     START has its own request line. The core's     Bench ``mbist`` (core reset in each cycle of
                 its request leaves the request high at      acknowledge and its request synchronizer       the START handshake: readies rise on time,
                 release, and a test nobody asked for runs   reset to 1, so a request high across a core    status reads ABORTED, no test runs)
                 for 110 us                                  reset is answered and never run
DR-14  high      A routine core reset clears MEM_FAULT, and  Only a passing test clears MEM_FAULT. The      Bench ``mbist_fault`` (pairs after the failed
                 verdicts from a faulty macro pass again     pclk side's copy travels with the first        test and after a core reset carry
                                                             configuration copy after a core reset          ``mem_fault``, ``pass`` clear, ``error`` set;
                                                                                                            a second, passing test clears it)
DR-15  medium    ``presetn`` after a failed test returns     The core sends its whole test status after     Benches ``mbist`` and ``mbist_fault`` (APB
                 the status registers to reset values while  every configuration copy it loads, and one     reset after DONE, status and records read back)
                 verdicts still carry ``mem_fault``          follows every release of ``presetn``
DR-16  medium    Runs planned by scenario leave mutants of   One first-fail record for each macro. Faults   Sign-off mutants at release with ``u_mbist``
                 the new logic uncaught                      that need several backgrounds and both         in the draw; unit bench ``tests/unit/mbist``
                                                             orders. Verdicts after a failed test checked   (every fault class in every macro)
=====  ========  ==========================================  =============================================  ==============================================

Three more cases were found after the RTL freeze of ``52fae58``. The START
sweeps written to catch the mutant of section 6 found R3-1 and R3-2. Both broke
section 6.3 of the block specification and were fixed in ``fpc_cdc`` in
``9c8ba34``. R3-3 was recorded with that fix and stayed open in release 1.3.

=====  ========  ==========================================  =============================================  ==============================================
Id     Severity  Failing case                                Fix                                            Covered by
=====  ========  ==========================================  =============================================  ==============================================
R3-1   medium    A COMMIT's status copy that lands just      DONE, PASS and REFUSED load only from the      Bench ``mbist`` (START in each pclk cycle after
                 after a START write restores the old        answer of a running test, or from any copy     a COMMIT)
                 outcome, and REFUSED reads beside RUNNING   while no test runs. MEM_FAULT loads from
                                                             every copy
R3-2   medium    A START written up to seven pclk cycles     The closing flag rises with the answer and     Bench ``mbist`` (START in each pclk cycle after
                 after the previous START's answer reads     holds until request and acknowledge are low.   another START)
                 ABORTED with no core reset: the answered    A new request waits for it
                 handshake's acknowledge is taken for a
                 core reset
R3-3   medium    A core reset in the closing handshake of    The first status copy after a core reset       Bench ``mbist`` (core reset in each core_clk
                 R3-2, after a new START is written,         carries a reset mark. A START written in the   cycle of the closing handshake after a second
                 raises an acknowledge that is already       closing handshake is aborted when such a copy  START, with that START also written inside
                 high. The pclk side cannot see it, and the  lands before its answer                        the reset, and STARTs after such a reset)
                 new START runs after the reset and reads
                 DONE, where section 6.2 asks for ABORTED
R3-4   medium    A START written after an APB reset, while   The core sends a level that is high from an    Bench ``mbist`` (APB reset at each half pclk
                 the core still holds the handshake of the   accepted request until its acknowledge falls.  cycle after a refused START and after a
                 START before the reset open, reads ABORTED  After an APB reset the closing flag holds      running one, then a START with the block idle
                 with no core reset, or takes the running    until that level is low, and an answer that    and busy; ``+test=mbist_apb_reset`` runs it
                 test's answer: the closing flag fell with   lands while it is high no longer answers the   alone)
                 request and acknowledge both low            new START
=====  ========  ==========================================  =============================================  ==============================================

In release 1.3 no bench run placed a core reset in the closing handshake.
Bench run ``mbist`` has done so since ``2ade63d``, refined in ``f309bf0``.
With that bench, 66 of 98 cases on the RTL of 1.3 run a test and read DONE
and PASS where ABORTED is required. With the ``fpc_cdc`` change of
``26b6f48`` all 98 cases pass and none runs a test. After a reset the run
takes ABORTED or REFUSED for up to one measured handshake after the release,
so a moderate over-reach of the abort would pass. A planted ``fpc_cdc`` fault
that aborted every START written in that tail, up to delay 17, passed it. Section 6.3 of the block specification now states the rule,
and the RTL is frozen again from ``26b6f48``.

R3-4 was found after release 1.4. Its sweep at the end of bench run
``mbist`` misses 62 of 84 cases on the RTL of 1.4: 28 STARTs after a refused
one read ABORTED, and 34 after a running test take that test's answer. With
the change of ``644d951`` all 84 pass. Section 6.3 of the block
specification describes the open-handshake level, and the RTL is frozen
again from ``644d951``.

5. State of the covering tests
==============================

Each covering test or run named above exists and has been run, except for
R2-5. The table below gives where each one runs and its last result. CI is
``scripts/ci.sh``, whose sign-off step runs the bench, coverage and mutants.

======  =============================================  ===============================  ==========================
Id      Covering test or run                           Where it runs                    Last result
======  =============================================  ===============================  ==========================
DR-1    Bench ``backpressure``; unit bench             CI (sign-off bench, unit_arith)  pass
        ``fpc_compare``
DR-2    Bench ``reset_core``; edge suite               CI (sign-off bench)              pass
DR-3    Edge suite zero-energy pairs; bench ``edge``   CI (sign-off bench)              pass
DR-4    ``scripts/check_floorplan.py``; global route   CI (flow); ``make signoff``      pass; overflow 0 in
        overflow                                                                        signoff-1
DR-5    Bench ``workload``; engine smoke bench at      CI (sign-off bench, engine at    pass at every LANES
        LANES 6 to 10                                  6); by hand at 7 to 10
DR-6    Edge suite lags -8 to +8; bench ``edge``       CI (sign-off bench)              pass
DR-7    Unit bench ``fpc_reduce`` at LANES 6 to 10;    CI (unit_arith); engine by hand  pass
        engine smoke bench at LANES 6 to 10            at 7 to 10
DR-8    ``scripts/measure_clock.py``: skew over all    ``make signoff``                 0.610 ns slow (limit 0.6,
        core sinks, hold-cell area                                                      missed), 0.201 ns fast,
                                                                                        0.97% (signoff-19)
DR-9    ``scripts/check_floorplan.py``; sign-off       CI (flow); ``make signoff``      pass in signoff-10
        checks ``macros`` and ``grid``
DR-10   ``scripts/check_floorplan.py``; global route   CI (flow); ``make signoff``      pass; overflow 0 in
        overflow                                                                        signoff-1
DR-11   Unit bench ``tb_cdc``; bench ``reset_core``,   CI (unit_infra, sign-off bench)  pass
        ``reset_apb``, ``reset_both``
R2-1    Attack suite; bench ``attack``                 CI (sign-off bench)              pass
R2-2    Bench ``reset_core``                           CI (sign-off bench)              pass
R2-3    ``model/check_model.py``; unit bench           CI (model, unit_arith)           pass
        ``fpc_peak``
R2-4    Unit bench ``tb_cdc``; bench ``apb``           CI (unit_infra, sign-off bench)  pass
R2-5    None                                           not run                          open: no ATPG flow
R2-6    Unit bench ``tb_cdc``                          CI (unit_infra)                  pass
DR-12   Bench ``mbist`` (offset sweep); macro model's  CI (sign-off bench)              pass
        ``A_BIST_EN`` rule check in every run
DR-13   Bench ``mbist`` (core resets around START)     CI (sign-off bench)              pass
DR-14   Bench ``mbist_fault``                          CI (sign-off bench)              pass
DR-15   Benches ``mbist`` and ``mbist_fault``          CI (sign-off bench)              pass
DR-16   Sign-off mutants; unit bench                   CI (sign-off mutants,            27 of 30 and 19 of 20
        ``tests/unit/mbist``                           unit_mbist)                      caught; unit bench pass
R3-1    Bench ``mbist`` (START after a COMMIT)         CI (sign-off bench)              pass
R3-2    Bench ``mbist`` (START after a START)          CI (sign-off bench)              pass
R3-3    Bench ``mbist`` (core resets in the closing    CI (sign-off bench)              pass on ``26b6f48``, 66 of
        handshake)                                                                      98 missed on 1.3's RTL
R3-4    Bench ``mbist`` (START after an APB reset)     CI (sign-off bench)              pass on ``644d951``, 62 of
                                                                                        84 missed on 1.4's RTL
======  =============================================  ===============================  ==========================

The engine smoke bench at LANES 7 to 10 is not part of CI. It was run by
hand on commit ``34e8f1e`` and passed at every lane count.

6. Surviving mutants
====================

The mutants check of ``signoff run`` caught 28 of 30 mutants in its full
draw and 18 of 20 in its control draw in release 1.0 (run ``signoff-3``,
with the same survivors in a bench run on ``02a7d8f``). The clock gates of
release 1.1 added mutants of their enables to the draw, which then caught
27 of 30 and 18 of 20 (runs ``signoff-8`` to ``signoff-10``); the fifth
row below is the new survivor. Numbers are those of the release 1.1 draw,
in which the two control survivors of 1.0 (105 and 107) are 106 and 108. The first four survivors were analysed against the RTL and
the interface specification. No bench written from the specification can
tell any of them from the design, so no test was added, and each stays
listed here with its reason. The analysis used exhaustive searches of the
reachable states of the logic involved and, for the first row, a directed
bench on a hand-edited copy of the RTL. Neither is part of the repository.

======  ========================================  ==================================================
Number  Mutant                                    Reason it survives
======  ========================================  ==================================================
15      ``u_cdc.u_config_request_sync.stage1_q``  Not equivalent. After a core reset released while a
        loses its reset                           configuration copy is in flight, the copy lands one
                                                  core_clk cycle earlier, or the same set is loaded
                                                  again. The interface specification allows either
                                                  committed set for the first check after such a
                                                  reset and gives no cycle count for the crossing,
                                                  so a bench from the specification accepts both.
19      ``overflow_next`` of ``u_ipt_in`` with    Equivalent. Inside a frame the mutated
        ``in_frame_q & overflow_q`` inverted      ``overflow_q`` equals bit 0 of the beat count, and
                                                  the frame-length error is the same in every
                                                  reachable state (515 states searched from reset).
                                                  ``overflow_q`` is redundant in the design, since
                                                  the count saturates at 256.
106     ``penable_q`` stuck at 1 in               Equivalent for an APB3 master. It differs only when
        ``skip_q & penable_q`` of ``u_apb``       a setup phase lasts more than one cycle, which APB3
                                                  does not allow and the interface does not define.
108     ``u_seq.pair_release`` loses its reset    Equivalent under the reset rules. Every register
                                                  that reads it is held in reset until its first
                                                  load of 0. It differs only for a core reset pulse
                                                  with no core_clk edge, which the interface forbids.
5       ``u_window_loader.constant_load_q``       Equivalent in function. The stuck enable clocks
        stuck at 1                                the rounding and tap registers in every cycle,
                                                  which is the ungated behaviour of release 1.0; it
                                                  costs power only. The top-level bench is locked
                                                  for release 1.1 and checks no enable, so no test
                                                  was added; sign-off's prover did not decide it.
======  ========================================  ==================================================

Release 1.3 put the memory test's logic into the draw, whose numbers below
are those of the 1.3 draw. Bench runs on ``88e14ce`` caught 26 of 30 and 19
of 20. Survivors 6, 18, 28 and 110 are mutants 5, 15, 19 and 106 of the table
above under their new numbers. Two mutants of the comparator's lowest-bit
search survived the first choice of faults in ``mbist_fault``, and the faults
were moved (to a stuck-at 1 at bit 25 in ``u_sts_ram0`` and the transition
fault at bit 31 in ``u_sts_ram1``) so that both are caught. One new mutant
survived the draw on ``88e14ce`` and is analysed below. The START sweeps that
were then added to ``mbist`` catch it (the mutants check on the corrected
``fpc_cdc`` caught 27 of 30 and 19 of 20), and they found cases R3-1 and R3-2
of section 4.

======  ========================================  ==================================================
Number  Mutant                                    Reason it survived
======  ========================================  ==================================================
1       ``u_cdc.status_acknowledge_q`` inverted   Not equivalent. The pclk side takes a test status
        in ``status_load``                        copy one pclk cycle later and takes it again in
                                                  each cycle while the request stays high, with the
                                                  same held values. It differs at the ports only
                                                  when a START write, which clears DONE, PASS and
                                                  REFUSED, falls into those two or three cycles
                                                  after a status copy lands: the status then shows
                                                  the old DONE beside RUNNING. The START sweeps of
                                                  ``mbist`` now place a START there and catch it.
======  ========================================  ==================================================

Mutant 1 survives again since the START handshake change of ``644d951``
(case R3-4). A repeated answer now lands while the closing flag is high and
is ignored, and a repeated copy without an answer loads nothing while
RUNNING is high, so the START write no longer exposes it. What remains is a
status copy taken one pclk cycle later, which lies within the crossing's own
variation of one cycle with the clock phase. The specification gives no
cycle count for the copy, so no bench written from it can tell the mutant
from the design, and it stays listed. In the draw on ``644d951`` the Ipatov
overflow survivor is number 25.

The edge suite has frames of 200 and 300 beats as its only wrong lengths. Frames
of 1, 255, 257 and 511 beats are natural boundary cases that it lacks; none of
the survivors above would be caught by them.
