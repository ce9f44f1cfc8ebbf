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

Each clock pin drives the block's own tree, whose root is one
``sg13g2_buf_16`` beside the pin. The insertion delay below is the mean
arrival at the block's registers after an edge at the pin driven by
``sg13g2_buf_4``, on the sign-off extraction of run ``signoff-26`` (release
1.5), read by ``scripts/clock_branches.py`` with each corner in a session of
its own. Run ``signoff-27`` gave the same extraction files but for their date
line. The spread over the ``core_clk`` sinks, SRAM clock pins included,
is the core skew of the README.

============  ====================  ====================  ====================  ==========================
Clock         Slow (ns)             Typical (ns)          Fast (ns)             Release 1.1, slow/typ/fast
============  ====================  ====================  ====================  ==========================
``core_clk``  1.829 (1.565-2.037)   1.156 (0.988-1.307)   0.774 (0.665-0.890)   1.732 / 1.089 / 0.722
``pclk``      1.219 (1.090-1.306)   not read              0.473 (0.428-0.510)   1.168 / 0.722 / 0.467
============  ====================  ====================  ====================  ==========================

The ``pclk`` figures at slow and fast come from ``scripts/measure_clock.py``
on the flow's extraction of the same database.

The SRAM clock pins take the clock as follows, in ns, beside the registers'
mean.

======================  ============  =================  ============  =================  ============  =================
Macro                   ``A_CLK``     ``A_BIST_CLK``     ``A_CLK``     ``A_BIST_CLK``     ``A_CLK``     ``A_BIST_CLK``
                        slow          slow               typical       typical            fast          fast
======================  ============  =================  ============  =================  ============  =================
``u_ipt_ram0``          1.761         1.761              1.129         1.129              0.773         0.773
``u_ipt_ram1``          1.761         1.761              1.129         1.130              0.773         0.773
``u_sts_ram0``          1.967         1.934              1.267         1.246              0.866         0.854
``u_sts_ram1``          1.934         1.934              1.247         1.246              0.854         0.854
Registers, mean         1.828                            1.156                            0.774
======================  ============  =================  ============  =================  ============  =================

The clock pins of the STS macros are not kept on one leaf by the tree, so
``A_BIST_CLK`` of ``u_sts_ram0`` takes the clock 0.033 ns before ``A_CLK``
at slow (0.227 ns after it in release 1.4). The macro's Liberty view times
``A_DOUT`` from ``A_CLK`` only, so a BIST read of that macro launches up to
0.033 ns earlier than timed, which adds to its setup slack and takes from
its hold slack. On the flow's extraction of signoff-27's final database, the
worst slack from ``A_DOUT`` to the read registers is 0.963 ns for setup at
slow and 1.769 ns for hold at fast for ``u_sts_ram0`` (1.134 ns and 1.726 ns
for ``u_sts_ram1``; 1.13 ns and 1.70 ns in release 1.4), so the spread of
its clock pins is covered. The clock pins still do not share one net as the
block specification (section 6.6) describes.

The range in brackets runs from the earliest to the latest sink. Release 1.1
moved the ``core_clk`` insertion delay about 1 ns earlier at slow than release
1.0 (2.713 ns) and moved the ``core_clk`` pin along the south edge to 715.68
um from the west edge of the bounding box, below the centroid of the L and
west of the verdict pins (section 8).

The port budgets of the interface specification count from the mean arrival
at the registers of the pin's clock, not from the edge at the pin. The chip
must therefore time its side of each port from its own clock edge at the
block's clock pin plus the mean insertion delay of that corner, or read the
block's Liberty view, whose arcs start at the clock pin and already contain
the tree. The Liberty views are written with an ideal edge at the clock pins,
so the chip must drive ``core_clk`` and ``pclk`` with a sharp edge. Each
pin drives only its root buffer and presents about 0.019 pF and 0.020 pF
(slow view of release 1.1; 0.181 pF and 0.056 pF in release 1.0).

From release 1.3 on, each data input of the Liberty views is timed with the
input slew that ``sg13g2_buf_4``, the driver of the port budgets, gives at
that port's extracted load, and the arcs leave out the driver's own delay.
The checks of an input are single values with no slew index, so a chip that
drives an input much harder or softer than ``sg13g2_buf_4`` sees an
input-buffer delay that the view does not follow. Release 1.2's views had an
ideal edge at every input. The read-back then found them up to 24.6 ps
optimistic at the slow corner, on ``vrd_ready``: the 40.5 ps rise slew of the
driver at that port's 8.6 fF makes its input buffer 23.9 ps slower, and the
ideal-edge arc could not show it. With the driver's slews in the views, the
worst input difference on release 1.2's layout fell to 0.7 ps at every
corner. The clock pins keep an ideal edge.

4. Power
========

The supply pins are the block's vertical TopMetal1 straps, 4.0 um wide, in
VDD and VSS pairs 10 um apart on a pitch of 60.48 um, from x = 15.0 um. They
run over the full height of each arm and stop at the notch. The chip's
horizontal TopMetal2 grid crosses them over the whole block, since the block
draws nothing on TopMetal2, and must drop TopVia2 arrays on every crossing of
a VDD strap by its VDD stripe and of a VSS strap by its VSS stripe. The block
has no supply pin on any lower layer.

Static IR drop is held to 3% on each rail for the chip. The block's share is
set at 1%, leaving 2% to the chip's TopMetal2 grid and bumps. The block's own
drop, measured by sign-off with every TopMetal1 strap as a source, was
0.045% (0.53 mV) on the worse rail in run ``signoff-10`` (release 1.1), at
a total power of 42.7 mW at the typical corner (1.20 V, 25 C) on the sign-off
workload. Release 1.0 drew 60.0 mW there, with a drop of 0.066% (0.79 mV,
run ``signoff-4``).

5. Antennas
===========

Each input pin's net carries one ``sg13g2_antennanp`` diode (2.0154 um2 of
diffusion), placed before global routing beside the first gate that the pin
reaches, which is its port buffer or delay cell. An input that drives no gate
(``apb_pwdata[31:16]``) has its diode beside the pin. The diodes protect the
block's inputs whatever the chip routes to them. Hold repair after routing
put delay cells ahead of some port buffers, so in run ``signoff-11`` a diode
lies up to 40.8 um from its first gate (``apb_pwdata[0]``), on the same net.

The abstract states the antenna values of every signal pin, written by
``make views`` from the final database and the kit's cell LEF. The table
below lists them.

==========  ============================  ======================================
Direction   Statement                     Content
==========  ============================  ======================================
Input       ``ANTENNAGATEAREA``           Gate area of every cell input on the
                                          pin's net, oxide model ``OXIDE1``
Input       ``ANTENNADIFFAREA``           The diode and any other diffusion on
                                          the net
Output      ``ANTENNADIFFAREA``           Drain area of the driving cell
Both        ``ANTENNAPARTIALMETALAREA``   Metal area of the pin's net inside the
                                          block, by layer
Both        ``ANTENNAPARTIALCUTAREA``     Via cut area of that net, by cut layer
==========  ============================  ======================================

In run ``signoff-11`` the largest gate area behind an input is 1.45 um2, the
largest drain area of an output driver 1.41 um2, and the largest metal area
of a pin's net inside the block 10.22 um2 on Metal2 (``apb_pwdata[9]``).

The chip's antenna check reads these values with its own wiring to each pin,
so it still checks the ratio of the metal that it routes to the block. The
block's own nets are checked by sign-off (``check_antennas`` on the routed
wires) and are not seen by the chip.

6. Test
=======

Scan shift runs at 25 MHz with ``test_mode`` and ``scan_en`` at 1 and both
clocks driven from one tester source in phase. The eight chains run from
``scan_in[i]`` to ``scan_out[i]``, of 888 or 889 flip-flops each in run ``signoff-11``,
with lockup latches where a chain passes between the two clock trees. The
38 spare flip-flops are chain members. The SRAMs are outside the chains and
are covered by the memory test below.

During capture the tester must pulse only one of ``core_clk`` and ``pclk`` in
each capture cycle. The paths between the two domains are timed in mode func
only as asynchronous crossings, with a maximum-delay bound, and are not timed
for a common capture edge. A capture that pulses both clocks together can
take a launched value in place of the held one and fail a good die. The ATPG
setup must therefore define the two clocks as separate capture clocks that
are never pulsed in the same cycle (design review case R2-5). The block has
no ATPG flow of its own, so this rule is not tested in the block.

Memory test
-----------

The block tests its four SRAMs itself, at 140 MHz in mode func, through the
macros' BIST ports (block specification, section 6). Software writes 1 to
MBIST_CONTROL.START and polls MBIST_STATUS until RUNNING falls. The test
takes 15,360 operation cycles, and the readies stay low for 15,374 cycles,
about 110 us at 140 MHz. The ranging controller must stop both streams
between frames and take the last verdict before it writes START, otherwise
the START is refused and nothing else changes. On a tester the same sequence
runs over the APB port with both clocks at their functional rates.

A failed test sets MEM_FAULT, and every later verdict then carries
``mem_fault`` with ``error`` set and ``pass`` clear. A core reset does not
clear it, and only a passing test does. The first-fail records in
MBIST_FAIL0 to MBIST_FAIL3 give the word, bit, background and march element
of each macro's first failure.

``A_BIST_EN`` is held low while ``test_mode`` is high, so scan patterns never
reach the BIST port. The test draws 30.8 mW at the typical corner, against
42.4 mW for the check workload (run ``signoff-19``). ``make test-power`` ran
sign-off's power group on the final netlist and parasitics of that run with
the activity of the bench's fault-free memory test, over the 15,374 cycles
from the fall of the readies to their rise (47,063 to 156,834 ns of run
``mbist``). Glitch power is not counted.

7. Spare cells
==============

The block holds 456 spare cells for metal-only changes, placed with the
logic and densest beside the control units. The specification's floorplan
section gives the plan. The table below gives the spares by kind and region
in the final database of run ``signoff-11``.

======  ======================  ==============  ==============  ===================  =====
Kind    Cell                    North-west arm  South-east arm  South-west quadrant  Total
======  ======================  ==============  ==============  ===================  =====
inv     ``sg13g2_inv_2``        17              26              33                   76
buf     ``sg13g2_buf_2``        8               15              15                   38
nand2   ``sg13g2_nand2_2``      16              27              33                   76
nor2    ``sg13g2_nor2_2``       18              26              32                   76
and2    ``sg13g2_and2_2``       8               13              17                   38
or2     ``sg13g2_or2_2``        8               14              16                   38
mux2    ``sg13g2_mux2_2``       9               13              16                   38
xor2    ``sg13g2_xor2_1``       8               13              17                   38
dff     ``sg13g2_sdfrbpq_1``    8               14              16                   38
All                             100             161             195                  456
======  ======================  ==============  ==============  ===================  =====

Within 30 um of a cell of each control unit lie 52 spares (``u_seq``), 22
(``u_apb``), 44 (``u_cdc``), 18 (``u_bank_ctrl``) and 228 (``u_compare``).
100 ``sg13g2_tielo`` and 5 ``sg13g2_tiehi`` cells tie them, with at most
eight inputs each.

Gate inputs are tied low through shared tie cells, and gate outputs are open.
The spare flip-flops are ``core_clk`` sinks and scan-chain members, with D
tied low and reset tied high. No metal-only change has been made yet. The
procedure for one (incremental global route, reconnection of the spares,
routing of the touched nets only, and a new sign-off) will be written when a
change calls for it.

8. SRAM views
=============

The block contains four instances of the kit's single-port SRAM
``RM_IHPSG13_1P_256x32_c2_bm_bist`` (``sg13g2_sram``). The chip's flow must
read that macro's LEF, GDS, Liberty at the slow, typical and fast corners, and
Verilog model from the kit, and its netlist for LVS. The block's GDS holds the
SRAM cells by reference only, so the chip's GDS merge must include the kit's
SRAM GDS. The block's own LVS treats the SRAMs as black boxes.

9. Pin order
============

The pins of each edge are listed below in order along the edge, west to east
on the south and notch south edges and south to north on the west and notch
west edges. The edges are defined in the interface specification (section 9).
The position is the centre of the pin along its edge, in um from the
lower-left corner of the bounding box.

.. pin-order start: generated by make pin-order (scripts/pin_order.py), do not edit

The table is generated by ``make pin-order`` from the final database of
run signoff-27.

===========  =====  ====================  ======  =============
Edge         Order  Port                  Layer   Position (um)
===========  =====  ====================  ======  =============
south        1      ``core_clk``          Metal2  715.68
south        2      ``vrd_valid``         Metal2  869.76
south        3      ``vrd_ready``         Metal2  875.52
south        4      ``vrd_data[0]``       Metal2  881.76
south        5      ``vrd_data[1]``       Metal2  887.52
south        6      ``vrd_data[2]``       Metal2  893.28
south        7      ``vrd_data[3]``       Metal2  899.52
south        8      ``vrd_data[4]``       Metal2  905.28
south        9      ``vrd_data[5]``       Metal2  911.04
south        10     ``vrd_data[6]``       Metal2  916.80
south        11     ``vrd_data[7]``       Metal2  923.04
south        12     ``vrd_data[8]``       Metal2  928.80
south        13     ``vrd_data[9]``       Metal2  934.56
south        14     ``vrd_data[10]``      Metal2  940.80
south        15     ``vrd_data[11]``      Metal2  946.56
south        16     ``vrd_data[12]``      Metal2  952.32
south        17     ``vrd_data[13]``      Metal2  958.56
south        18     ``vrd_data[14]``      Metal2  964.32
south        19     ``vrd_data[15]``      Metal2  970.08
south        20     ``vrd_data[16]``      Metal2  976.32
south        21     ``vrd_data[17]``      Metal2  982.08
south        22     ``vrd_data[18]``      Metal2  987.84
south        23     ``vrd_data[19]``      Metal2  994.08
south        24     ``vrd_data[20]``      Metal2  999.84
south        25     ``vrd_data[21]``      Metal2  1005.60
south        26     ``vrd_data[22]``      Metal2  1011.36
south        27     ``vrd_data[23]``      Metal2  1017.60
south        28     ``vrd_data[24]``      Metal2  1023.36
south        29     ``vrd_data[25]``      Metal2  1029.12
south        30     ``vrd_data[26]``      Metal2  1035.36
south        31     ``vrd_data[27]``      Metal2  1041.12
south        32     ``vrd_data[28]``      Metal2  1046.88
south        33     ``vrd_data[29]``      Metal2  1053.12
south        34     ``vrd_data[30]``      Metal2  1058.88
south        35     ``vrd_data[31]``      Metal2  1064.64
south        36     ``vrd_data[32]``      Metal2  1070.88
south        37     ``vrd_data[33]``      Metal2  1076.64
south        38     ``vrd_data[34]``      Metal2  1082.40
south        39     ``vrd_data[35]``      Metal2  1088.16
south        40     ``vrd_data[36]``      Metal2  1094.40
south        41     ``vrd_data[37]``      Metal2  1100.16
south        42     ``vrd_data[38]``      Metal2  1105.92
south        43     ``vrd_data[39]``      Metal2  1112.16
south        44     ``vrd_data[40]``      Metal2  1117.92
south        45     ``vrd_data[41]``      Metal2  1123.68
south        46     ``vrd_data[42]``      Metal2  1129.92
south        47     ``vrd_data[43]``      Metal2  1135.68
south        48     ``vrd_data[44]``      Metal2  1141.44
south        49     ``vrd_data[45]``      Metal2  1147.68
south        50     ``vrd_data[46]``      Metal2  1153.44
south        51     ``vrd_data[47]``      Metal2  1159.20
south        52     ``vrd_data[48]``      Metal2  1165.44
south        53     ``vrd_data[49]``      Metal2  1171.20
south        54     ``vrd_data[50]``      Metal2  1176.96
south        55     ``vrd_data[51]``      Metal2  1182.72
south        56     ``vrd_data[52]``      Metal2  1188.96
south        57     ``vrd_data[53]``      Metal2  1194.72
south        58     ``vrd_data[54]``      Metal2  1200.48
south        59     ``vrd_data[55]``      Metal2  1206.72
south        60     ``vrd_data[56]``      Metal2  1212.48
south        61     ``vrd_data[57]``      Metal2  1218.24
south        62     ``vrd_data[58]``      Metal2  1224.48
south        63     ``vrd_data[59]``      Metal2  1230.24
south        64     ``vrd_data[60]``      Metal2  1236.00
south        65     ``vrd_data[61]``      Metal2  1242.24
south        66     ``vrd_data[62]``      Metal2  1248.00
south        67     ``vrd_data[63]``      Metal2  1253.76
south        68     ``core_rst_n``        Metal2  1280.64
south        69     ``test_mode``         Metal2  1287.84
south        70     ``scan_en``           Metal2  1295.04
south        71     ``scan_in[0]``        Metal2  1302.72
south        72     ``scan_in[1]``        Metal2  1309.92
south        73     ``scan_in[2]``        Metal2  1317.12
south        74     ``scan_in[3]``        Metal2  1324.80
south        75     ``scan_in[4]``        Metal2  1332.00
south        76     ``scan_in[5]``        Metal2  1339.20
south        77     ``scan_in[6]``        Metal2  1346.88
south        78     ``scan_in[7]``        Metal2  1354.08
south        79     ``scan_out[0]``       Metal2  1361.76
south        80     ``scan_out[1]``       Metal2  1368.96
south        81     ``scan_out[2]``       Metal2  1376.16
south        82     ``scan_out[3]``       Metal2  1383.84
south        83     ``scan_out[4]``       Metal2  1391.04
south        84     ``scan_out[5]``       Metal2  1398.24
south        85     ``scan_out[6]``       Metal2  1405.92
south        86     ``scan_out[7]``       Metal2  1413.12
south        87     ``pclk``              Metal2  1428.48
south        88     ``presetn``           Metal2  1431.36
south        89     ``apb_psel``          Metal2  1434.72
south        90     ``apb_penable``       Metal2  1437.60
south        91     ``apb_pwrite``        Metal2  1440.48
south        92     ``apb_paddr[0]``      Metal2  1443.84
south        93     ``apb_paddr[1]``      Metal2  1446.72
south        94     ``apb_paddr[2]``      Metal2  1450.08
south        95     ``apb_paddr[3]``      Metal2  1452.96
south        96     ``apb_paddr[4]``      Metal2  1456.32
south        97     ``apb_paddr[5]``      Metal2  1459.20
south        98     ``apb_paddr[6]``      Metal2  1462.56
south        99     ``apb_paddr[7]``      Metal2  1465.44
south        100    ``apb_paddr[8]``      Metal2  1468.32
south        101    ``apb_paddr[9]``      Metal2  1471.68
south        102    ``apb_paddr[10]``     Metal2  1474.56
south        103    ``apb_paddr[11]``     Metal2  1477.92
south        104    ``apb_pwdata[0]``     Metal2  1480.80
south        105    ``apb_pwdata[1]``     Metal2  1484.16
south        106    ``apb_pwdata[2]``     Metal2  1487.04
south        107    ``apb_pwdata[3]``     Metal2  1490.40
south        108    ``apb_pwdata[4]``     Metal2  1493.28
south        109    ``apb_pwdata[5]``     Metal2  1496.16
south        110    ``apb_pwdata[6]``     Metal2  1499.52
south        111    ``apb_pwdata[7]``     Metal2  1502.40
south        112    ``apb_pwdata[8]``     Metal2  1505.76
south        113    ``apb_pwdata[9]``     Metal2  1508.64
south        114    ``apb_pwdata[10]``    Metal2  1512.00
south        115    ``apb_pwdata[11]``    Metal2  1514.88
south        116    ``apb_pwdata[12]``    Metal2  1518.24
south        117    ``apb_pwdata[13]``    Metal2  1521.12
south        118    ``apb_pwdata[14]``    Metal2  1524.00
south        119    ``apb_pwdata[15]``    Metal2  1527.36
south        120    ``apb_pwdata[16]``    Metal2  1530.24
south        121    ``apb_pwdata[17]``    Metal2  1533.60
south        122    ``apb_pwdata[18]``    Metal2  1536.48
south        123    ``apb_pwdata[19]``    Metal2  1539.84
south        124    ``apb_pwdata[20]``    Metal2  1542.72
south        125    ``apb_pwdata[21]``    Metal2  1546.08
south        126    ``apb_pwdata[22]``    Metal2  1548.96
south        127    ``apb_pwdata[23]``    Metal2  1551.84
south        128    ``apb_pwdata[24]``    Metal2  1555.20
south        129    ``apb_pwdata[25]``    Metal2  1558.08
south        130    ``apb_pwdata[26]``    Metal2  1561.44
south        131    ``apb_pwdata[27]``    Metal2  1564.32
south        132    ``apb_pwdata[28]``    Metal2  1567.68
south        133    ``apb_pwdata[29]``    Metal2  1570.56
south        134    ``apb_pwdata[30]``    Metal2  1573.92
south        135    ``apb_pwdata[31]``    Metal2  1576.80
south        136    ``apb_prdata[0]``     Metal2  1579.68
south        137    ``apb_prdata[1]``     Metal2  1583.04
south        138    ``apb_prdata[2]``     Metal2  1585.92
south        139    ``apb_prdata[3]``     Metal2  1589.28
south        140    ``apb_prdata[4]``     Metal2  1592.16
south        141    ``apb_prdata[5]``     Metal2  1595.52
south        142    ``apb_prdata[6]``     Metal2  1598.40
south        143    ``apb_prdata[7]``     Metal2  1601.76
south        144    ``apb_prdata[8]``     Metal2  1604.64
south        145    ``apb_prdata[9]``     Metal2  1607.52
south        146    ``apb_prdata[10]``    Metal2  1610.88
south        147    ``apb_prdata[11]``    Metal2  1613.76
south        148    ``apb_prdata[12]``    Metal2  1617.12
south        149    ``apb_prdata[13]``    Metal2  1620.00
south        150    ``apb_prdata[14]``    Metal2  1623.36
south        151    ``apb_prdata[15]``    Metal2  1626.24
south        152    ``apb_prdata[16]``    Metal2  1629.60
south        153    ``apb_prdata[17]``    Metal2  1632.48
south        154    ``apb_prdata[18]``    Metal2  1635.36
south        155    ``apb_prdata[19]``    Metal2  1638.72
south        156    ``apb_prdata[20]``    Metal2  1641.60
south        157    ``apb_prdata[21]``    Metal2  1644.96
south        158    ``apb_prdata[22]``    Metal2  1647.84
south        159    ``apb_prdata[23]``    Metal2  1651.20
south        160    ``apb_prdata[24]``    Metal2  1654.08
south        161    ``apb_prdata[25]``    Metal2  1657.44
south        162    ``apb_prdata[26]``    Metal2  1660.32
south        163    ``apb_prdata[27]``    Metal2  1663.20
south        164    ``apb_prdata[28]``    Metal2  1666.56
south        165    ``apb_prdata[29]``    Metal2  1669.44
south        166    ``apb_prdata[30]``    Metal2  1672.80
south        167    ``apb_prdata[31]``    Metal2  1675.68
south        168    ``apb_pready``        Metal2  1679.04
south        169    ``apb_pslverr``       Metal2  1681.92
west         1      ``ipt_valid``         Metal3  965.16
west         2      ``ipt_ready``         Metal3  979.44
west         3      ``ipt_last``          Metal3  994.14
west         4      ``ipt_fp_index[0]``   Metal3  1008.42
west         5      ``ipt_fp_index[1]``   Metal3  1022.70
west         6      ``ipt_fp_index[2]``   Metal3  1036.98
west         7      ``ipt_fp_index[3]``   Metal3  1051.68
west         8      ``ipt_fp_index[4]``   Metal3  1065.96
west         9      ``ipt_fp_index[5]``   Metal3  1080.24
west         10     ``ipt_fp_index[6]``   Metal3  1094.52
west         11     ``ipt_fp_index[7]``   Metal3  1108.80
west         12     ``ipt_fp_index[8]``   Metal3  1123.50
west         13     ``ipt_fp_index[9]``   Metal3  1137.78
west         14     ``ipt_data[0]``       Metal3  1152.06
west         15     ``ipt_data[1]``       Metal3  1166.34
west         16     ``ipt_data[2]``       Metal3  1180.62
west         17     ``ipt_data[3]``       Metal3  1195.32
west         18     ``ipt_data[4]``       Metal3  1209.60
west         19     ``ipt_data[5]``       Metal3  1223.88
west         20     ``ipt_data[6]``       Metal3  1238.16
west         21     ``ipt_data[7]``       Metal3  1252.86
west         22     ``ipt_data[8]``       Metal3  1267.14
west         23     ``ipt_data[9]``       Metal3  1281.42
west         24     ``ipt_data[10]``      Metal3  1295.70
west         25     ``ipt_data[11]``      Metal3  1309.98
west         26     ``ipt_data[12]``      Metal3  1324.68
west         27     ``ipt_data[13]``      Metal3  1338.96
west         28     ``ipt_data[14]``      Metal3  1353.24
west         29     ``ipt_data[15]``      Metal3  1367.52
west         30     ``ipt_data[16]``      Metal3  1382.22
west         31     ``ipt_data[17]``      Metal3  1396.50
west         32     ``ipt_data[18]``      Metal3  1410.78
west         33     ``ipt_data[19]``      Metal3  1425.06
west         34     ``ipt_data[20]``      Metal3  1439.34
west         35     ``ipt_data[21]``      Metal3  1454.04
west         36     ``ipt_data[22]``      Metal3  1468.32
west         37     ``ipt_data[23]``      Metal3  1482.60
west         38     ``ipt_data[24]``      Metal3  1496.88
west         39     ``ipt_data[25]``      Metal3  1511.16
west         40     ``ipt_data[26]``      Metal3  1525.86
west         41     ``ipt_data[27]``      Metal3  1540.14
west         42     ``ipt_data[28]``      Metal3  1554.42
west         43     ``ipt_data[29]``      Metal3  1568.70
west         44     ``ipt_data[30]``      Metal3  1583.40
west         45     ``ipt_data[31]``      Metal3  1597.68
notch west   1      ``sts_valid``         Metal3  1035.72
notch west   2      ``sts_ready``         Metal3  1051.26
notch west   3      ``sts_last``          Metal3  1066.38
notch west   4      ``sts_fp_index[0]``   Metal3  1081.92
notch west   5      ``sts_fp_index[1]``   Metal3  1097.46
notch west   6      ``sts_fp_index[2]``   Metal3  1112.58
notch west   7      ``sts_fp_index[3]``   Metal3  1128.12
notch west   8      ``sts_fp_index[4]``   Metal3  1143.24
notch west   9      ``sts_fp_index[5]``   Metal3  1158.78
notch west   10     ``sts_fp_index[6]``   Metal3  1174.32
notch west   11     ``sts_fp_index[7]``   Metal3  1189.44
notch west   12     ``sts_fp_index[8]``   Metal3  1204.98
notch west   13     ``sts_fp_index[9]``   Metal3  1220.52
notch south  1      ``sts_data[0]``       Metal2  1036.80
notch south  2      ``sts_data[1]``       Metal2  1056.48
notch south  3      ``sts_data[2]``       Metal2  1076.64
notch south  4      ``sts_data[3]``       Metal2  1096.32
notch south  5      ``sts_data[4]``       Metal2  1116.48
notch south  6      ``sts_data[5]``       Metal2  1136.16
notch south  7      ``sts_data[6]``       Metal2  1156.32
notch south  8      ``sts_data[7]``       Metal2  1176.00
notch south  9      ``sts_data[8]``       Metal2  1196.16
notch south  10     ``sts_data[9]``       Metal2  1215.84
notch south  11     ``sts_data[10]``      Metal2  1235.52
notch south  12     ``sts_data[11]``      Metal2  1255.68
notch south  13     ``sts_data[12]``      Metal2  1275.36
notch south  14     ``sts_data[13]``      Metal2  1295.52
notch south  15     ``sts_data[14]``      Metal2  1315.20
notch south  16     ``sts_data[15]``      Metal2  1335.36
notch south  17     ``sts_data[16]``      Metal2  1355.04
notch south  18     ``sts_data[17]``      Metal2  1375.20
notch south  19     ``sts_data[18]``      Metal2  1394.88
notch south  20     ``sts_data[19]``      Metal2  1415.04
notch south  21     ``sts_data[20]``      Metal2  1434.72
notch south  22     ``sts_data[21]``      Metal2  1454.40
notch south  23     ``sts_data[22]``      Metal2  1474.56
notch south  24     ``sts_data[23]``      Metal2  1494.24
notch south  25     ``sts_data[24]``      Metal2  1514.40
notch south  26     ``sts_data[25]``      Metal2  1534.08
notch south  27     ``sts_data[26]``      Metal2  1554.24
notch south  28     ``sts_data[27]``      Metal2  1573.92
notch south  29     ``sts_data[28]``      Metal2  1594.08
notch south  30     ``sts_data[29]``      Metal2  1613.76
notch south  31     ``sts_data[30]``      Metal2  1633.44
notch south  32     ``sts_data[31]``      Metal2  1653.60
===========  =====  ====================  ======  =============

.. pin-order end
