.. ----------------------------------------------------------------------------
.. power_1.0.rst  Power of release 1.0 by cell kind and unit
.. ----------------------------------------------------------------------------

===================================
Power of release 1.0, run signoff-6
===================================

1. Run
======

The power of release 1.0 is that of run ``signoff-6`` (commit ``bac629d``).
Sign-off's power check measured the final netlist at the typical corner
(typ 1.20 V 25 C) with the typical extraction, with the activity of the
sign-off workload annotated on every pin (``workload`` suite, seed 1, 72
pairs in 19,115 core_clk cycles, 136.5 us). It wrote one line per instance
in ``power/instances.tsv`` of the run's sign-off folder. Its ``total`` item
in ``report.json`` reads:

.. code-block:: text

   59.95 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C

The tables below were made from that folder (``build/signoff/fpc`` of the
signoff-6 clone, kept at ``/var/cache/fpc-s6-build/signoff/fpc``) by
``scripts/power_breakdown.py`` of commit ``52280c7``, with this command:

.. code-block:: text

   make power-breakdown RUN=/var/cache/fpc-s6-build/signoff/fpc

The script read ``power/instances.tsv``, ``layout/final.v`` and
``report.json``, matched every instance of the netlist to a line of the
table, and ended as follows in 4 s:

.. code-block:: text

   instances.tsv total 59.9525 mW, report.json power_mw 59.9525 mW, difference +0.0000%
   POWER BREAKDOWN PASS

2. Power by kind
================

The power of each kind of cell is given below. Clock buffers and inverters
are those whose input lies on the clock network traced from ``core_clk`` and
``pclk`` through buffers, inverters and clock gates.

===========================  =======  ========  =========  =======  ========  ======
Kind                         Cells    Internal  Switching  Leakage  Total     Share
                                      (mW)      (mW)       (mW)     (mW)
===========================  =======  ========  =========  =======  ========  ======
Scan flip-flops              7,036    20.887    1.458      0.005    22.350    37.3%
Other flip-flops             0        0.000     0.000      0.000    0.000     0.0%
Latches                      2        0.000     0.000      0.000    0.000     0.0%
Clock buffers and inverters  3,105    14.223    7.828      0.002    22.053    36.8%
Clock gates                  107      0.233     0.029      0.000    0.262     0.4%
SRAM macros                  4        7.368     0.007      0.000    7.375     12.3%
Hold cells                   1,505    0.876     0.220      0.001    1.097     1.8%
Data buffers and inverters   9,565    0.507     1.520      0.001    2.028     3.4%
Logic                        32,696   1.850     2.933      0.004    4.787     8.0%
Ties                         6,160
Fill                         99,690
Antenna                      85
Decap                        0
Total                        159,955  45.945    13.994     0.014    59.952    100.0%
===========================  =======  ========  =========  =======  ========  ======

The clock tree and the scan flip-flops draw 74% of the block's power, in
nearly equal parts. The flip-flops' share is almost all internal power
(20.9 of 22.4 mW), which a flip-flop draws on every clock edge that reaches
it, and every flip-flop of the block is a scan flip-flop. The four SRAMs draw
12.3%, 1.72 to 1.96 mW each, and all the logic, buffering and hold cells of
the data paths together 13.2%. The 107 clock gates draw 0.26 mW.

The kinds add up to the groups of ``report.json``. The scan flip-flops equal
``sequential_power_mw`` (22.350 mW), the clock buffers and clock gates
together equal ``clock_power_mw`` (22.316 mW), the SRAMs equal
``macro_power_mw`` (7.375 mW), and hold cells, data buffers, logic, latches
and ties equal ``combinational_power_mw`` (7.912 mW).

3. Clock buffers and inverters
==============================

The clock cells are given by type below.

=============  =====  ========  =========  ========  ======
Cell           Cells  Internal  Switching  Total     Share
                      (mW)      (mW)       (mW)
=============  =====  ========  =========  ========  ======
sg13g2_buf_2   7      0.016     0.000      0.016     0.0%
sg13g2_buf_8   1,820  10.688    6.662      17.351    28.9%
sg13g2_buf_16  658    3.222     1.166      4.389     7.3%
sg13g2_inv_1   350    0.043     0.000      0.043     0.1%
sg13g2_inv_2   103    0.059     0.000      0.059     0.1%
sg13g2_inv_4   162    0.180     0.000      0.180     0.3%
sg13g2_inv_8   5      0.014     0.000      0.014     0.0%
Total          3,105  14.223    7.828      22.053    36.8%
=============  =====  ========  =========  ========  ======

The tree is built of ``sg13g2_buf_8``, which alone draws 28.9% of the block's
power, and ``sg13g2_buf_16``. No ``sg13g2_buf_4`` lies on a clock net. By
instance name, counted on the same netlist apart from the script, the tree
buffers (``clkbuf*``) are 2,248 cells drawing 18.03 mW, the delay buffers
of the tree builder's latency balancing (``delaybuf*``, all
``sg13g2_buf_16``) 107 cells drawing 2.69 mW, and the dummy loads
(``clkload*``, output unconnected) 750 cells drawing 1.34 mW. Every clock
inverter is a dummy load, and 123 dummy loads are ``sg13g2_buf_8``.

4. Power by unit
================

The power of each top-level unit is given below. The six lanes are counted
together as ``gen_lane.u_lane``. A clock cell outside every unit goes to the
unit that holds most of the registers (flip-flops, latches and SRAMs) below
it, and a dummy load to the unit of the registers on the net it loads. Fill
cells are counted apart.

=================  =======  ========  =========  ========  ======
Unit               Cells    Internal  Switching  Total     Share
                            (mW)      (mW)       (mW)
=================  =======  ========  =========  ========  ======
gen_lane.u_lane    13,828   7.641     3.528      11.172    18.6%
u_lag_shifter      6,022    6.038     2.031      8.071     13.5%
u_compare          12,689   5.278     1.729      7.010     11.7%
u_peak             8,529    4.172     1.720      5.894     9.8%
u_interp           7,064    3.871     1.237      5.110     8.5%
u_window_loader    2,521    3.096     0.952      4.048     6.8%
u_sts_in           606      1.860     0.565      2.425     4.0%
u_reduce           1,890    1.732     0.689      2.422     4.0%
u_ipt_ram0         289      2.205     0.082      2.288     3.8%
u_ipt_ram1         283      2.173     0.052      2.226     3.7%
u_ipt_in           578      1.750     0.459      2.209     3.7%
u_sts_ram1         278      1.887     0.030      1.917     3.2%
u_sts_ram0         264      1.882     0.032      1.914     3.2%
u_seq              978      0.613     0.144      0.758     1.3%
u_bank_ctrl        524      0.547     0.185      0.732     1.2%
u_cdc              1,526    0.418     0.159      0.577     1.0%
u_apb              896      0.446     0.106      0.553     0.9%
u_core_reset_sync  9        0.024     0.004      0.028     0.0%
u_apb_reset_sync   7        0.004     0.000      0.004     0.0%
Top level          1,484    0.306     0.289      0.595     1.0%
Fill and decap     99,690   0.000     0.000      0.000     0.0%
Total              159,955  45.945    13.994     59.952    100.0%
=================  =======  ========  =========  ========  ======

The lanes lead with 11.2 mW, followed by the lag shifter and the comparator.
u_lag_shifter draws more than u_compare with half as many cells. Each SRAM
unit is mostly its macro. The top level keeps 1,215 port, fanout and
repair buffers, 179 hold cells, the antenna cells, three ties and the two
scan lockup latches.

5. Limits and checks
====================

Only the typical corner and the sign-off workload were measured. Sign-off
gives no power at slow or fast and no peak power.

Of the 3,105 clock cells, 3,074 (21.38 mW) are named outside every unit and
take their unit from the registers below them, so the clock power of each
unit rests on that rule. For 135 of them (2.21 mW), among them the root
buffers and delay chains, no unit holds more than half of those registers,
and they go to the unit with the most.

The script tells the kinds apart by cell name and reads no Liberty file. The
traced clock network reaches the clock pin of every one of the 7,042
flip-flops, latches and SRAMs, which the script checks. The 99,690 fill
cells are in ``instances.tsv`` but not in ``final.v``, because they have no
signal pin, and the block has no decap cell. The ties draw 0.0004 mW of
leakage, and the antenna cells a slightly negative internal power, shown
as zero. The two lockup latches sit on gated clocks (the skid clock of
u_ipt_in and the transfer clock of u_cdc) and draw under 1 nW each in this
workload.

``make check-power-bad RUN=/var/cache/fpc-s6-build/signoff/fpc`` made a
copy of the folder with line 2071 of ``instances.tsv`` cut inside its third
column, and the script failed on it with ``POWER FAIL instances.tsv line
2071: unparsed``. Copies with a missing file, a renamed column, an instance
dropped from either file, ``power_mw`` moved by 0.25% and one flip-flop moved
off the clock network each failed by hand with their own ``POWER FAIL``
line. ``make signoff`` with the breakdown in its chain was not run.
