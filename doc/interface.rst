.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and observable behaviour
.. ----------------------------------------------------------------------------

=======================================
Softshell-FPC interface specification
=======================================

1. Ports
========

Every port is registered at the block edge, with no logic between the pin and
its register, except ``vrd_ready``. It drives the load enable of the verdict
output register through one multiplexer, so that a controller that holds
ready high takes each verdict exactly once. The ports are listed below.

===================  =====  =====  ===========  ==========================================
Port                 Dir    Width  Clock        Function
===================  =====  =====  ===========  ==========================================
``core_clk``         in     1                   Core clock, 140 MHz
``core_rst_n``       in     1      async        Core reset, active low
``ipt_valid``        in     1      core_clk     Ipatov beat valid
``ipt_ready``        out    1      core_clk     Ipatov beat accepted when valid
``ipt_data``         in     32     core_clk     Ipatov tap, I in [15:0], Q in [31:16]
``ipt_last``         in     1      core_clk     Last beat of the Ipatov frame
``ipt_fp_index``     in     10     core_clk     Ipatov first-path tap, sampled with last
``sts_valid``        in     1      core_clk     STS beat valid
``sts_ready``        out    1      core_clk     STS beat accepted when valid
``sts_data``         in     32     core_clk     STS tap, I in [15:0], Q in [31:16]
``sts_last``         in     1      core_clk     Last beat of the STS frame
``sts_fp_index``     in     10     core_clk     STS first-path tap, sampled with last
``vrd_valid``        out    1      core_clk     Verdict valid
``vrd_ready``        in     1      core_clk     Verdict taken when valid
``vrd_data``         out    64     core_clk     Verdict word
``pclk``             in     1                   APB clock, 50 MHz, asynchronous to core_clk
``presetn``          in     1      async        APB reset, active low
``apb_psel``         in     1      pclk         APB select
``apb_penable``      in     1      pclk         APB enable
``apb_pwrite``       in     1      pclk         APB write
``apb_paddr``        in     12     pclk         APB byte address
``apb_pwdata``       in     32     pclk         APB write data
``apb_prdata``       out    32     pclk         APB read data
``apb_pready``       out    1      pclk         APB ready
``apb_pslverr``      out    1      pclk         APB error response
``test_mode``        in     1      static       Test mode, bypasses the reset synchronizers
``scan_en``          in     1      static       Scan shift enable, test enable of clock gates
``scan_in``          in     8      core_clk     Scan chain inputs
``scan_out``         out    8      core_clk     Scan chain outputs
===================  =====  =====  ===========  ==========================================

The behaviour is specified at the rated frequencies, core_clk 140 MHz and
pclk 50 MHz, in any phase. In functional operation ``test_mode`` and
``scan_en`` are held at 0. In the RTL the scan outputs are tied low. The
chains are stitched during layout.

2. Tap streams
==============

2.1 Beats and frames
--------------------

A beat is transferred on a rising edge of ``core_clk`` at which valid and
ready are both high. A frame ends with the beat that carries ``last``, and the
first-path index is sampled with that beat. A well-formed frame has exactly
256 beats, and beat n carries tap n.

* Beats past the 256th are accepted and dropped.
* The taps that a short frame does not deliver read as zero.
* A frame of other than 256 beats sets the length error of its stream in the
  verdict, and such a frame never passes.
* An index above 255 sets the index error of its stream.

Data, last and index bits are ignored while valid is low, and may be X.
Valid may fall again before its beat is taken.

2.2 Banks and ready
-------------------

Each stream writes its frames into two SRAM banks in turn, starting with bank
0 after a core reset. A bank is occupied from the first beat of a frame until
the check that reads it has finished its second read pass. Ready is low only
when the next bank of that stream is still occupied. Because ready is a
register, it can stay high for one cycle after the beat that carries
``last`` even when the next bank is occupied. The block then holds that one
beat and writes it as the first beat of the next frame once the bank frees.

Ipatov frame k pairs with STS frame k, in arrival order. The interface carries
no frame tag. A check starts when both frames of the oldest pair are
complete, the engine is idle, and the core holds a valid configuration
(section 8).

2.3 Check timing
----------------

The check latency is counted in ``core_clk`` cycles from the later of the two
last beats of a pair to the cycle in which ``vrd_valid`` rises for it. It is
M - N + 1 cycles, where rising edge N transfers the later last beat and rising
edge M raises ``vrd_valid``. It is at most 400 cycles when ``vrd_ready`` is
high and every pair since the block last held no pair completed at least 512
cycles after the pair before. A pair that completes sooner can wait for the
engine behind up to three earlier pairs, for a latency of up to 977 cycles at
``LANES = 6``, and full pairs sent back to back behind it regain at least
256 - E cycles each. With both streams sending back-to-back and ``vrd_ready``
high, the block accepts a frame pair every 512 cycles or faster. With
``LANES = 6`` and ``vrd_ready`` high, the latency of a pair of full frames
that finds the engine free is exactly 324 cycles, or 307 + l* when
``|l*| >= 7``, whose fine-lag step is skipped. The derivation is in the block
specification (section 3).

3. Verdict port
===============

``vrd_valid`` rises with a new verdict and stays high, with ``vrd_data``
unchanged, until a rising edge at which ``vrd_ready`` is high. The next
verdict can be presented in the cycle right after that edge. Every verdict is
delivered exactly once and in pair order. The layout of ``vrd_data`` is given
in the block specification (section 2.9). A verdict that is not taken holds
the check engine, and that backpressure reaches the streams through the
banks: up to three further pairs are accepted while one verdict waits.

4. APB registers
================

4.1 Access timing
-----------------

The APB3 slave inserts one wait state: ``apb_pready`` is low in the first
access cycle and high in the second. ``apb_prdata``, ``apb_pready`` and
``apb_pslverr`` are registered. A write takes effect at the end of the second
access cycle. An access to an unmapped address, or a write to a read-only
register, completes with ``apb_pslverr`` high and has no effect. A read with
an error returns 0. Register bits above a field's width read as 0 and ignore
writes.

4.2 Register map
----------------

The registers are listed below, with their reset values.

======  ===============  ====  ==========  =============================================
Offset  Name             Type  Reset       Content
======  ===============  ====  ==========  =============================================
0x000   ID               RO    0x46504302  Block identifier and version
0x004   CONTROL          WO    0           Bit 0 COMMIT: write 1 to send the threshold set
0x008   STATUS           RO    0           Bit 0 COPY_BUSY, bit 1 CORE_CONFIGURED, bit 2
                                           VERDICT_NEW, bits 31:16 VERDICT_COUNT
0x010   PHASE_MAX        RW    0x0C00      Phase limit, binary angle, 16 bits unsigned
0x014   RATIO_LO         RW    0x00C0      Lower amplitude ratio bound, unsigned 8.8
0x018   RATIO_HI         RW    0x0155      Upper amplitude ratio bound, unsigned 8.8
0x01C   SAD_LIMIT        RW    0x0800      Edge difference limit, unsigned 8.8
0x020   FP_DELTA_MAX     RW    0x002       Index difference limit, taps, 10 bits
0x024   LAG_MAX          RW    0x0C        Refined lag limit, 1/8 tap, 8 bits
0x028   ORIGIN           RW    0x000       STS to Ipatov tap offset, 11 bits signed
0x040   VERDICT_LO       RO    0           Newest verdict, bits 31:0; a read takes a snapshot
0x044   VERDICT_HI       RO    0           Snapshot, verdict bits 63:32
0x048   SAD              RO    0           Snapshot, edge difference, 25 bits
0x04C   AMPLITUDE        RO    0           Snapshot, amp_ipt in 15:0, amp_sts in 31:16
0x050   PEAK             RO    0           Snapshot, best lag magnitude m[l*], 24 bits
0x060   MBIST_CONTROL    WO    0           Bit 0 START: write 1 to run the memory test
0x064   MBIST_STATUS     RO    0           Memory test status (section 10)
0x070   MBIST_FAIL0      RO    0           First failure in ``u_ipt_ram0``
0x074   MBIST_FAIL1      RO    0           First failure in ``u_ipt_ram1``
0x078   MBIST_FAIL2      RO    0           First failure in ``u_sts_ram0``
0x07C   MBIST_FAIL3      RO    0           First failure in ``u_sts_ram1``
======  ===============  ====  ==========  =============================================

CONTROL and MBIST_CONTROL read as 0. The ID's low byte is the version of the
register map, 2 since the memory test registers were added. The STATUS bits
are as follows.

* COPY_BUSY is high while a configuration copy is in flight or waiting.
* CORE_CONFIGURED is high while the core side holds a valid configuration.
  It is a synchronized view and lags the core by a few cycles.
* VERDICT_NEW is set when a verdict arrives in the pclk domain and cleared
  by a read of VERDICT_LO.
* VERDICT_COUNT counts the verdicts that have arrived since the APB reset,
  modulo 65536.

4.3 Metrics snapshot
--------------------

Each verdict that the check engine produces is copied, with its metrics, to
the pclk domain. A read of VERDICT_LO returns bits 31:0 of the newest copied
verdict and, in the same cycle, copies that verdict's upper word and metrics
into the snapshot that VERDICT_HI, SAD, AMPLITUDE and PEAK return. A verdict
that arrives between the two reads therefore never mixes with the one whose
low word was read. A verdict that arrives in the cycle of the VERDICT_LO read
is either wholly in the snapshot or wholly absent from it.

Each verdict is copied when it is presented on the vrd port, before it is
taken. A verdict presented less than 8 core_clk cycles before ``core_rst_n``
is asserted may never arrive. Of the verdicts presented while ``presetn`` is
asserted, only the newest is sure to arrive.

5. Configuration copy
=====================

The threshold registers (PHASE_MAX to ORIGIN) are a staging set. Writing them
changes nothing in the core. A write of 1 to CONTROL.COMMIT captures all seven
into the transfer set and copies it to the core's shadow registers by a
request and acknowledge handshake. A copy is also started when the APB reset
ends, carrying the reset values, and whenever the core side reports that it
holds no valid configuration, which it does from a core reset until the first
copy lands.

* The transfer set has no reset and changes only while no copy is in flight.
  An APB reset in the middle of a copy therefore cannot mix old and reset
  values in the core.
* A COMMIT during a copy is held, and a second copy starts, with the staging
  set as it is then, once the first is acknowledged.
* A check takes the shadow values at its start and keeps them to its end. A
  copy that lands on the same edge as a check starts is not used by that
  check.
* No check starts until the first copy after a core reset has landed.

6. Resets
=========

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain. Both clocks must run during a reset and
whenever ``core_clk`` runs.

==============  ===================  ===============================================
Reset           Minimum length       Effect of this reset alone
==============  ===================  ===============================================
``core_rst_n``  4 core_clk cycles    Banks emptied, frames in progress dropped,
                                     engine idle, verdict withdrawn
                                     (``vrd_valid`` low), ``ipt_ready`` and
                                     ``sts_ready`` low, shadow configuration
                                     invalid, sequence number back to 0. APB
                                     registers and metrics keep their values
``presetn``     4 pclk cycles        APB registers and snapshot to reset values,
                                     ``apb_pready`` low. The core keeps its shadow
                                     configuration and goes on checking. After
                                     release the reset values are copied to the core
==============  ===================  ===============================================

The lengths clear both synchronizer stages with margin. The ready outputs,
``vrd_valid`` and ``apb_pready`` are low from the asserting edge of their
reset until the third rising edge of their clock after its release, so the
first transfer can complete at the fourth rising edge. No transfer is accepted in that
time. A beat or APB access presented in the first cycle after the release is
held by the source and completes once ready rises. An APB access whose setup
phase falls inside that time is completed normally, with its wait states
extended. An access in its access phase when ``presetn`` is asserted also
completes after the release, and its write takes effect then.

A core reset alone in the middle of a frame loses that frame and every frame
held in the banks. Since the streams carry no frame tag, the integration
notes require that ``core_rst_n`` is asserted together with the resets of
both accumulators, or only while both streams are between frames and have
delivered equal numbers of frames since the last common reset. A reset that
breaks this rule leaves the pairing offset by the difference, which the
verdict's sequence number and the accumulators' own frame counts expose.

7. Order where requests meet
============================

The outcomes below hold whenever two requests meet on one register or
resource.

=============================================  ===============================================
Requests                                       Outcome
=============================================  ===============================================
APB write to a threshold during a copy         Lands in the staging set at once. The copy in
                                               flight carries the older transfer set
COMMIT during a copy                           Held. A second copy follows the first
presetn during a copy                          The core loads either the whole old transfer
                                               set or nothing. The reset values follow after
                                               release
core_rst_n during a copy                       The shadow becomes invalid. The core requests
                                               the transfer set again after release
Copy landing as a check starts                 The check keeps the older shadow values
VERDICT_LO read as a verdict arrives           The snapshot holds one whole verdict
Both streams and the engine on one bank        Cannot occur. A stream writes only a free
                                               bank and the engine reads only a full one
Verdict stalled while frames arrive            Up to three more pairs are accepted, then each
                                               stream's ready falls when its next bank is
                                               occupied
=============================================  ===============================================

8. Test
=======

With ``test_mode`` high, the reset synchronizers are bypassed so that the
reset ports control every flip-flop directly. With ``scan_en`` high, every
clock gate is open and the eight chains shift from ``scan_in`` to
``scan_out``. In scan shift both clocks are driven from one tester source at
25 MHz, in phase. The SRAMs are not in the chains; the memory test of
section 10 covers them, and ``A_BIST_EN`` is held low while ``test_mode`` is
high. A capture pulse must pulse
only one of ``core_clk`` and ``pclk``, because paths between the two domains
are not timed for a common capture edge.

9. Pin placement
================

The block is an L-shaped hard macro, its bounding box less the north-east
quarter. That quarter, the notch, is left to the chip, which places the STS
accumulator there. The edges that carry pins are listed below, in um from the
lower-left corner of the bounding box.

============  =====  ==========  =====================
Edge          Faces  Line        Extent
============  =====  ==========  =====================
south         south  y = 0       x = 0 to 1713.60
west          west   x = 0       y = 0 to 1716.12
notch west    east   x = 866.88  y = 869.40 to 1716.12
notch south   north  y = 869.40  x = 866.88 to 1713.60
============  =====  ==========  =====================

The pins of each port group lie on one edge and one layer, as listed below.
Each signal pin is 0.2 um wide and reaches 1 um into the block from its edge.
The order of the pins along each edge is given in the integration notes
(section 8).

=====================  ===========  =========  ==============================================
Group                  Edge         Layer      Ports
=====================  ===========  =========  ==============================================
Ipatov stream          west         Metal3     ``ipt_valid``, ``ipt_ready``, ``ipt_last``,
                                               ``ipt_fp_index``, ``ipt_data``
STS data               notch south  Metal2     ``sts_data``
STS control            notch west   Metal3     ``sts_valid``, ``sts_ready``, ``sts_last``,
                                               ``sts_fp_index``
Verdict                south        Metal2     ``vrd_valid``, ``vrd_ready``, ``vrd_data``
Clock, reset and test  south        Metal2     ``core_clk``, ``core_rst_n``, ``test_mode``,
                                               ``scan_en``, ``scan_in``, ``scan_out``
APB                    south        Metal2     ``pclk``, ``presetn``, ``apb_psel``,
                                               ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
                                               ``apb_pwdata``, ``apb_prdata``, ``apb_pready``,
                                               ``apb_pslverr``
Supply                 straps       TopMetal1  ``VDD``, ``VSS``
=====================  ===========  =========  ==============================================

On the south edge ``core_clk`` lies furthest west, below the centroid of the
L, so that the core clock tree's trunk runs straight north from the pin (from
release 1.1; release 1.0 had it east of the verdict pins). The verdict pins
follow, then the reset and test pins, then the APB pins with ``pclk``. The supply pins are the vertical TopMetal1
straps of the power grid, which run over the whole L and stop at the notch.
The abstract has no pin and no obstruction in the notch on any layer, and no
shape at all on TopMetal2, which is free for the chip over the whole block.

10. Memory test
===============

Software starts the memory test by writing 1 to MBIST_CONTROL.START, and polls
MBIST_STATUS until RUNNING is low. The algorithm, the two-step start and the
memory fault rules are given in the block specification (section 6). A test
takes 15,360 operation cycles, about 110 us at 140 MHz, during which
``ipt_ready``, ``sts_ready`` and ``vrd_valid`` stay low. Before the START,
both streams must be stopped between frames and the last verdict taken,
otherwise the START is refused.

MBIST_STATUS holds the following bits. Bits that are not listed read as 0.

====  ===========  ========================================================
Bit   Name         Meaning
====  ===========  ========================================================
0     RUNNING      A START is in flight or its test runs
1     DONE         The last START ran a test to its end
2     PASS         That test found no failure
3     REFUSED      The last START was refused, as the block was not idle
4     ABORTED      The last START ended without an answer, by a core reset
5     MEM_FAULT    Memory fault flag, set by a failed test and cleared only
                   by a passing one; a core reset keeps it
11:8  FAIL         Fail flag of macro 3 to 0, from the last completed test
====  ===========  ========================================================

MBIST_FAIL0 to MBIST_FAIL3 hold the first failure in each macro.

=======  ===========  =====================================================
Bits     Field        Content
=======  ===========  =====================================================
7:0      ADDRESS      Word address
12:8     BIT          Lowest bit that differed
18:16    BACKGROUND   Data background, 0 to 5
22:20    ELEMENT      March element, 0 to 5
31       VALID        The macro failed (the same as its FAIL bit)
=======  ===========  =====================================================

A START written while RUNNING is high has no effect. The START write clears
DONE, PASS, REFUSED and ABORTED and sets RUNNING. The answer of the core sets
DONE, PASS and FAIL or REFUSED and clears RUNNING. A core reset anywhere from
the START write to its answer, including a START written during a core reset,
sets ABORTED and clears RUNNING, and no test runs for that START. A START
written less than 5 core_clk cycles plus 3 pclk cycles after ``core_rst_n`` is
released can also end ABORTED. After an APB reset, a START waits until the
core has closed the handshake of any START written before the reset, and then
gets its own answer. The FAIL bits and records keep the values of the last
test that ran to its end since the last core reset. After an APB reset the
status reads its reset values until the core's next status copy, which follows
the configuration copy that the APB reset starts.
