.. ----------------------------------------------------------------------------
.. synthesis_lanes.rst  Lane count from the first synthesis
.. ----------------------------------------------------------------------------

===================================
Lane count from the first synthesis
===================================

The first synthesis of the full RTL at ``LANES = 8`` (``flow/synth.tcl``,
hierarchy kept, area script against the slow library) gave 57,619 cells,
53,923 without the ABC buffers, with 6,818 flip-flops and 80 clock gates, in
0.825 mm2 of standard cells. The plan was about 32,000 cells. The largest
modules were compare (0.156 mm2), lag shifter (0.105 mm2), interpolator
(0.074 mm2) and peak (0.065 mm2), and each lane took 2,160 cells.

Each lane step moves the count by about 2,200 cells, so the value nearest the
plan is the smallest one allowed, ``LANES = 6``. The engine smoke bench showed
that it keeps the schedule: check latency 325 cycles, back-to-back worst 380,
occupancy 255 cycles against the 256 that a stream needs to fill a bank, and
a pair interval of 256 cycles. ``LANES`` was set to 6.

The synthesis at ``LANES = 6`` (run ``synth-6``) gave 46,783 cells, with
6,558 flip-flops and 0.909 mm2 including the macros:

.. code-block:: text

   46783 9.09E+05 cells
   Chip area for top module '\fpc': 908827.109400
     of which used for sequential elements: 321268.550400 (35.35%)

The design stays about 45% above the planned 32,000 cells, within the
sign-off size limit of 1.5 times the 64,000 planned in the limits. The
remaining size is in the windows, the magnitude store and the edge logic,
which do not scale with the lane count.
