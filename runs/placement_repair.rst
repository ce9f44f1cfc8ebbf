.. ----------------------------------------------------------------------------
.. placement_repair.rst  Setup repair at placement
.. ----------------------------------------------------------------------------

=========================
Setup repair at placement
=========================

Run ``place-2`` placed the design after the compare and peak units had been
pipelined, and still read -4.70 ns at the slow corner. The worst paths were
inside ``u_peak`` and ``u_interp``, and their standalone synthesis had shown
at most 5.1 ns. The placed path showed why:

.. code-block:: text

   0.59    1.47 v u_peak/fanout233/X (sg13g2_buf_1)
   0.78    2.25 v u_peak/fanout230/X (sg13g2_buf_1)
   0.62    2.87 v u_peak/fanout229/X (sg13g2_buf_1)
   ...
   11.13   data arrival time    -4.70 slack (VIOLATED)

Placement ran only the electrical repair, which splits high-fanout nets with
the smallest buffer. The fanout trees of ``buf_1`` cells added 2.5 to 4 ns on
every wide select. ``flow/place.tcl`` now runs ``repair_timing -setup`` after
``repair_design``, which resized 402 cells and added 106 buffers (0.2% of
area):

.. code-block:: text

       0* |  0 |   0 |   0 | 0 |  0 | +0.0% | -4.607 | ...
    final |  6 | 402 | 106 | 0 | 76 | +0.2% | -2.506 | ... | u_ipt_in/write_data_q[21]$_DFF_P_/SCD

The -2.506 ns of the repair log is a scan path from a lockup latch, timed
without its bound because the SDC had been read before the chains were
stitched. Read again after stitching, as the flow now does, that path has
4.69 ns of slack, and the placed WNS is -0.70 ns (run ``place-3``):

===========  ==========  ==========
Run          WNS (ns)    TNS (ns)
===========  ==========  ==========
place-2      -4.70       -286.5
place-3      -0.70       -6.1
===========  ==========  ==========

The remaining paths are the third magnitude stage of ``u_peak`` (-0.70 ns)
and the interpolator's product stage (-0.19 ns).
