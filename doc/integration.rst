.. ----------------------------------------------------------------------------
.. integration.rst  Integration notes for the fpc block
.. ----------------------------------------------------------------------------

==================================
Softshell-FPC integration notes
==================================

1. Placement in the chip
========================

The block is an L-shaped hard macro. Its bounding rectangle less the
north-east quarter is the block, and the STS accumulator sits in that quarter.
The STS stream pins lie on the two inner edges of the notch, the Ipatov stream
pins on the west edge, and the verdict, APB, clock, reset and test pins on the
south edge. The block's supply pins are vertical TopMetal1 straps. TopMetal2
is free for the chip, and the chip must not route over the block on Metal1 to
Metal5.

2. Stream sources
=================

Both accumulators must deliver their responses on one time base, so that tap n
of the Ipatov response and tap n of the STS response describe the same
instant after the fixed offset that software writes to ORIGIN. The block
compares first-path positions on that base, so an error in the origin reads as
a distance error.

Ipatov frame k pairs with STS frame k in arrival order. The interface carries
no tag, so ``core_rst_n`` must be asserted together with the resets of both
accumulators, or only while both streams are between frames and have
delivered equal numbers of frames since the last common reset. A reset between
the Ipatov and the STS frame of one ranging frame breaks that rule: the
Ipatov frame is lost, and every later verdict compares responses from
different ranging frames until the next common reset. The verdict's sequence
number lets the ranging controller check the pairing against its own count.

3. Clocks and resets
====================

``pclk`` must run whenever ``core_clk`` runs, because the core takes its
configuration from the pclk domain after every core reset and starts no check
before that copy lands. Each reset must stay low for at least four cycles of
its own clock, with that clock running. The interface specification gives
what each reset does alone.

4. Test
=======

Scan shift runs at 25 MHz with ``test_mode`` and ``scan_en`` at 1 and both
clocks driven from one tester source in phase. The eight chains run from
``scan_in[i]`` to ``scan_out[i]``. The SRAMs are outside the chains.

During capture the tester must pulse only one of ``core_clk`` and ``pclk`` in
each capture cycle. The paths between the two domains are timed in mode func
only as asynchronous crossings, with a maximum-delay bound, and are not timed
for a common capture edge. A capture that pulses both clocks together can
take a launched value in place of the held one and fail a good die. The ATPG
setup must therefore define the two clocks as separate capture clocks that
are never pulsed in the same cycle.
