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

Run ``ci-1`` moved the outline to the 46% starting size (46.4% over the L,
a 1693 um bounding core) and read -0.77 ns, now from the line comparisons of
``u_peak`` and the interpolator's 26x8 product (-0.59 ns). Both paths cross
their modules, and placement had been run without timing. Run ``place-4``
made global placement timing driven, on the same floorplan database, and
setup repair then had almost nothing left to do:

.. code-block:: text

    final |  0 |  17 |  5 |  0 |  4 | +0.0% |  0.050 | -128.0 |  0.0 | 0 | u_interp/after1_q[24]$_DFF_P_/D
    worst slack max -0.01

===========  ==========  ==========
Run          WNS (ns)    TNS (ns)
===========  ==========  ==========
ci-1         -0.77       -6.6
place-4      -0.01       -0.01
===========  ==========  ==========

That meets the aim of the trial netlist, placed timing within 5% of the
period (-0.36 ns). The floorplan check passed on the same database (56,582
checks, chains of 882 to 883 flops).
