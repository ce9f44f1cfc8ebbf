.. ----------------------------------------------------------------------------
.. runs.rst  Table of implementation runs
.. ----------------------------------------------------------------------------

==========
Runs table
==========

Each row is one run of the flow. Timing is at the slow corner for setup and
the fast corner for hold, with 5% OCV and 3% setup uncertainty, on estimated
placement parasitics unless the stage is routed. Overflow is that of global
routing, and DRC the router's count. From ``signoff-1`` on, routed figures
come from the flow's extraction, and the sign-off row from ``signoff run``.

===========  ========  ============  ========  ========  ========  ========  =====  ===========  ==================================
Run          Commit    Stage         WNS (ns)  TNS (ns)  Hold WNS  Overflow  DRC    Area (um2)   Note
===========  ========  ============  ========  ========  ========  ========  =====  ===========  ==================================
synth-8      1d5ea6e   synthesis     n/a       n/a       n/a       n/a       n/a    825,000      LANES 8, 57,619 cells
synth-6      1d5ea6e   synthesis     n/a       n/a       n/a       n/a       n/a    711,000      LANES 6, 46,783 cells
place-1      b1590f5   placement     -4.24     -400.2    -0.39     n/a       n/a    n/a          no setup repair
place-2      db941fd   placement     -4.70     -286.5    -0.40     n/a       n/a    n/a          compare and peak pipelined
place-3      9a34818   placement     -0.70     -6.1      -0.40     n/a       n/a    798,394      setup repair at placement
ci-1         1f2bad2   placement     -0.77     -6.6      -0.40     n/a       n/a    800,588      outline at 46.4%
place-4      1f2bad2   placement     -0.01     -0.01     -0.37     n/a       n/a    823,219      timing-driven placement
route-1      n/a       clock tree    -0.95     -14.8     0.05      n/a       n/a    n/a          older placement, no timing-driven
route-1      n/a       detail route  -2.07     -125.6    -0.11     0         0      1,136,113    13 antenna nets, ECO stage failed
signoff-1    37ddf16   placement     0.00      0.00      -0.39     n/a       n/a    n/a          from a clean clone
signoff-1    37ddf16   clock tree    -0.091    -0.23     0.080     n/a       n/a    970,646      cells only
signoff-1    37ddf16   global route  -1.249    -52.3     -0.055    0         n/a    n/a
signoff-1    37ddf16   detail route  -0.348    -1.47     -0.096    0         0      n/a          nominal extraction
signoff-1    37ddf16   ECO           -0.165    -0.30     0.048     0         0      977,626      one round, full reroute
signoff-1    37ddf16   sign-off      -0.313    -0.88     0.034     0         0      977,626      shift hold -1.231, see record
signoff-2    a76a3c3   clock tree    +0.052    0.00      0.080     n/a       n/a    983,617      cells only; clone of 920b0a4
signoff-2    a76a3c3   global route  -0.537    -4.53     0.046     0         n/a    n/a          after repair on global routes
signoff-2    a76a3c3   ECO           +0.016    0.00      0.009     0         0      n/a          corner-scaled extraction
signoff-2    a76a3c3   sign-off      +0.325    0.00      0.016     0         9,665  989,782      patches lost, see record
signoff-3    aa774d8   clock tree    +0.230    0.00      0.080     n/a       n/a    972,205      cells only; clone of 751a083
signoff-3    aa774d8   global route  -0.325    n/a       0.051     0         n/a    n/a          after repair on global routes
signoff-3    aa774d8   detail route  +0.165    0.00      0.000     0         0      n/a          corner-scaled extraction
signoff-3    aa774d8   sign-off      +0.165    0.00      0.002     0         0      976,713      only rtl fails
signoff-4    02a7d8f   clock tree    +0.389    0.00      0.080     n/a       n/a    975,563      cells only; clean clone
signoff-4    02a7d8f   global route  -0.208    -2.16     0.044     0         n/a    n/a          after repair on global routes
signoff-4    02a7d8f   detail route  +0.315    0.00      0.032     0         0      n/a          corner-scaled extraction
signoff-4    02a7d8f   sign-off      +0.315    0.00      0.034     0         0      984,671      SIGNOFF PASS
signoff-6    bac629d   detail route  +0.315    0.00      0.032     0         0      n/a          clean clone; DEF equals signoff-4
signoff-6    bac629d   sign-off      +0.315    0.00      0.034     0         0      984,671      SIGNOFF PASS, 31 checks
release-1.0  bac629d   release       +0.315    0.00      0.034     0         0      984,671      --release on signoff-6's build
signoff-8    62c7449   sign-off      +0.311    0.00      0.068     0         0      940,803      SIGNOFF FAIL: faults; skew 0.617 ns
signoff-9    fb77003   clock tree    +0.133    0.00      0.080     n/a       n/a    n/a          tree sized against sink arrivals
signoff-9    fb77003   global route  -0.575    -9.37     -0.035    0         n/a    n/a
signoff-9    fb77003   detail route  -0.405    -3.12     0.062     0         0      n/a
signoff-9    fb77003   ECO           +0.288    0.00      0.038     0         0      n/a          one round
signoff-9    fb77003   sign-off      +0.288    0.00      0.045     0         0      940,472      SIGNOFF PASS; worst slew 2.42 ns
signoff-9    fb77003   release       +0.288    0.00      0.045     0         0      940,472      --release passed; superseded
signoff-10   fb9dd1c   clock tree    +0.142    0.00      0.080     n/a       n/a    n/a          enable nets buffered at driver
signoff-10   fb9dd1c   global route  -0.621    -11.41    -0.090    0         n/a    n/a
signoff-10   fb9dd1c   detail route  -0.447    -3.31     0.093     0         0      n/a
signoff-10   fb9dd1c   ECO           +0.193    0.00      0.046     0         0      n/a          one round
signoff-10   fb9dd1c   sign-off      +0.193    0.00      0.047     0         0      944,355      SIGNOFF PASS, 30 checks; 42.65 mW
release-1.1  fb9dd1c   release       +0.193    0.00      0.047     0         0      944,355      --release on signoff-10's build
spare-1      n/a       ECO           +0.075    0.00      0.036     0         0      n/a          spares and diodes, tie nets misnamed
spare-1      n/a       sign-off      +0.075    0.00      0.042     0         0      950,031      SIGNOFF FAIL: netlist unreadable
spare-2      2984191   clock tree    +0.124    0.00      0.081     n/a       n/a    n/a          tie nets renamed
spare-2      2984191   global route  -0.775    -15.59    0.016     0         n/a    n/a
spare-2      2984191   detail route  -0.601    -5.16     0.099     0         0      n/a
spare-2      2984191   ECO           +0.075    0.00      0.036     0         0      n/a          one round
spare-2      2984191   sign-off      +0.075    0.00      0.042     0         0      950,031      SIGNOFF FAIL: record only; 41.07 mW
signoff-11   8766600   clock tree    +0.124    0.00      0.081     n/a       n/a    n/a          spares, diodes, antenna values
signoff-11   8766600   global route  -0.775    -15.59    0.016     0         n/a    n/a
signoff-11   8766600   detail route  -0.601    -5.16     0.099     0         0      n/a
signoff-11   8766600   ECO           +0.075    0.00      0.036     0         0      n/a          one round
signoff-11   8766600   sign-off      +0.075    0.00      0.042     0         0      950,031      SIGNOFF PASS, 30 checks; 41.07 mW
release-1.2  8766600   release       +0.075    0.00      0.042     0         0      950,031      --release on signoff-11's build
t13          c5a0e06   clock tree    +0.276    0.00      0.080     n/a       n/a    n/a          memory test RTL, 8 SRAM clock pins
t13          c5a0e06   global route  -0.465    -10.27    -0.292    0         n/a    n/a          before repair; scan hold at slow
t13          c5a0e06   detail route  -0.273    -2.58     0.018     0         0      n/a
t13          c5a0e06   ECO           +0.039    0.00      0.062     0         0      n/a          record path -0.39 before repair
t13          c5a0e06   sign-off      +0.039    0.00      0.057     0         0      995,750      partial; clocks, electrical fail
s12-try      88e14ce   clock tree    +0.366    0.00      0.080     n/a       n/a    992,203      fenced stages, all read registers
s12-try      88e14ce   global route  -6.148    -76.57    -0.144    4,027     n/a    n/a          Ipatov channel congested, stopped
signoff-12   16446e2   clock tree    +0.340    0.00      0.080     n/a       n/a    989,665      stage registers and outside read
                                                                                                  registers moved into channels
signoff-12   16446e2   global route  -4.786    -98.10    -2.119    57        n/a    n/a          GRT-0232 after repair; stopped
t16          16446e2   clock tree    +0.398    0.00      0.080     n/a       n/a    n/a          signoff-12 placement, 1.2 leaf groups
t16          16446e2   global route  n/a       n/a       -0.515    48        n/a    n/a          hold at slow, before repair
t18          16446e2   clock tree    +0.413    0.00      0.080     n/a       n/a    989,643      signoff-12's placement, outside
                                                                                                  registers moved, groups split at
                                                                                                  macros
t18          16446e2   global route  n/a       n/a       n/a       57        n/a    n/a          70 um channels, Metal3 at 0.50
t17          00aa417   clock tree    +0.071    0.00      0.080     n/a       n/a    989,434      77.78 um channels
t17          00aa417   global route  -0.801    -14.36    -0.040    0         n/a    n/a          Metal3 at 0.50; hold repair
                                                                                                  stopped on GRT-0229
t17b         00aa417   global route  -0.918    -17.07    -0.070    0         n/a    n/a          Metal3 at 0.40, stopped
signoff-13   00aa417   clock tree    +0.071    0.00      0.080     n/a       n/a    989,434      clean clone, same as t17
signoff-13   00aa417   global route  -0.918    -17.07    -0.070    0         n/a    n/a          -0.333 and +0.095 after repair
signoff-13   00aa417   detail route  -0.251    -0.7      0.012     0         0      n/a
signoff-13   00aa417   ECO           +0.028    0.00      0.051     0         0      997,737      three rounds
signoff-13   00aa417   sign-off      n/a       n/a       n/a       0         0      n/a          clocks, electrical fail; see
                                                                                                  release_1.3.rst
t19          0da5c27   clock tree    +0.078    0.00      0.080     n/a       n/a    n/a          every root level split at macros,
                                                                                                  six levels
t20          2341677   clock tree    +0.023    0.00      0.080     n/a       n/a    n/a          lowest root level split, five
t21          98e3cc2   ECO           -0.155    n/a       0.055     0         0      n/a          signoff-14's route, four rounds
t22          373cfe5   ECO           -0.577    n/a       0.055     0         0      n/a          signoff-16's tree; stopped in
                                                                                                  round 2 (6 threads)
signoff-18   373cfe5   clock tree    +0.208    0.00      0.080     n/a       n/a    991,677      clean clone
signoff-18   373cfe5   global route  -0.477    -11.21    -0.002    0         n/a    n/a          -0.323 and +0.084 after repair
signoff-18   373cfe5   detail route  -0.643    -1.82     0.050     0         0      n/a
signoff-18   373cfe5   ECO           +0.035    0.00      0.050     0         0      998,156      three rounds, 9 SRAM pin buffers
signoff-18   373cfe5   sign-off      +0.035    0.00      0.050     0         0      998,156      29 passed; clock slew fails; 42.42 mW
signoff-19   703c037   clock tree    +0.208    0.00      0.080     n/a       n/a    991,677      clean clone
signoff-19   703c037   global route  -0.477    -11.12    -0.002    0         n/a    n/a          -0.323 and +0.084 after repair
signoff-19   703c037   detail route  -0.419    -1.10     0.032     0         0      n/a
signoff-19   703c037   ECO           +0.025    0.00      0.055     0         0      998,424      two rounds, 2 clock leaves grown
signoff-19   703c037   sign-off      +0.025    0.00      0.054     0         0      998,424      SIGNOFF PASS, 30 checks; 42.44 mW
release-1.3  703c037   release       +0.025    0.00      0.054     0         0      998,424      --release: 30 passed, faults fail
                                                                                                  (skew script fails unfaulted)
t24          n/a       ECO           +0.006    n/a       0.055     n/a       n/a    n/a          signoff-19's placement; skew 0.509
                                                                                                  routed, 0.415 after tuning
t25          n/a       detail route  -0.28     n/a       n/a       n/a       n/a    n/a          32-bit mismatch register; record
                                                                                                  paths -0.28 and -0.14
t26          n/a       detail route  -0.138    n/a       n/a       n/a       n/a    n/a          byte summary, before cdc fix; no
                                                                                                  record path in 20 worst; skew 0.514
signoff-20   26b6f48   detail route  -0.138    n/a       0.035     n/a       n/a    n/a          clean clone; skew 0.514, 0.470
                                                                                                  after tuning of 4 buffers
signoff-20   26b6f48   ECO           +0.077    n/a       0.060     0         0      n/a          round 5; stopped with RSZ-0074,
                                                                                                  no final database
signoff-21   f309bf0   detail route  -0.143    n/a       0.024     n/a       n/a    n/a          clean clone; skew 0.553, 0.422
                                                                                                  after tuning of 4 buffers
signoff-21   f309bf0   ECO           +0.151    n/a       0.055     0         0      n/a          five rounds; one net left at
                                                                                                  2.79 ns slew
signoff-21   f309bf0   sign-off      +0.151    n/a       0.059     0         0      1,010,465    28 passed; electrical, faults
                                                                                                  (stale pending row) fail
t27          32a14dd   ECO           +0.149    n/a       0.055     0         0      n/a          signoff-21's ECO database; 1
                                                                                                  violation buffer, slew 0
signoff-23   32a14dd   clock tree    n/a       n/a       n/a       n/a       n/a    n/a          stopped: its pending row would
                                                                                                  fail faults
signoff-24   e781e26   detail route  -0.143    n/a       0.024     n/a       n/a    n/a          clean clone; as signoff-21
signoff-24   c7c6a6b   ECO           +0.075    n/a       0.054     0         0      n/a          six rounds, 9 violation buffers;
                                                                                                  skew 0.443; after fast-forward
signoff-24   c7c6a6b   sign-off      +0.075    n/a       0.058     0         0      1,010,597    SIGNOFF PASS, 30 checks; 43.59 mW
signoff-25   644d951   detail route  -0.513    n/a       0.061     n/a       n/a    n/a          clean clone; skew 0.614
signoff-25   644d951   ECO           +0.075    n/a       0.064     0         0      n/a          three rounds; skew 0.475
signoff-25   644d951   sign-off      +0.075    n/a       0.062     0         0      1,012,628    28 passed; electrical (300.7 fF),
                                                                                                  faults (floorplan check) fail
eco-25       e5817f2   ECO           -0.407    n/a       0.061     n/a       n/a    n/a          signoff-25's routed block; round 2
                                                                                                  crashed with signal 11
signoff-26   b6cd8d2   detail route  -0.948    n/a       0.063     n/a       n/a    n/a          clean clone; skew 0.556
signoff-26   40954cc   ECO           +0.062    n/a       0.058     0         0      n/a          three rounds; skew 0.473
signoff-26   f63e875   sign-off      +0.062    n/a       0.064     0         0      1,011,365    SIGNOFF PASS, 30 checks; 44.19 mW
signoff-27   40accb9   detail route  -0.948    n/a       0.063     n/a       n/a    n/a          clean clone, no change during the
                                                                                                  run; as signoff-26
signoff-27   40accb9   ECO           +0.062    n/a       0.058     0         0      n/a          three rounds; final DEF and netlist
                                                                                                  identical to signoff-26's
signoff-27   40accb9   sign-off      +0.062    n/a       0.064     0         0      1,011,365    SIGNOFF PASS, 30 checks; 44.19 mW
===========  ========  ============  ========  ========  ========  ========  =====  ===========  ==================================

Runs ``spare-1`` and ``spare-2`` are trials of release 1.2 on a copy of
signoff-10's build folder up to the power grid, which 1.2 does not change.
spare-1 had the spares of an uncommitted ``flow/spares.tcl`` whose tie nets
bore their cells' names; spare-2 has the flow of ``2984191``. Both, and run
``signoff-11`` with the release run of 1.2, are recorded in
``release_1.2.rst``.

Run ``route-1`` is the first pass of the back-end stages on a working-tree
placement from before timing-driven placement and the last RTL pipelining
(no single commit). Its ECO stage did not converge and was stopped.

Runs ``signoff-2`` and ``signoff-3`` took the fixes of signoff-1; their
record, with the commits behind each stage, is ``signoff_2.rst``. Run
``signoff-4`` is the first ``make signoff`` from a clean clone of one commit
that signed off; its record is ``signoff_4.rst``. Run ``signoff-5`` was
stopped during sign-off when a release preview found a fault that its
commit could not plant; the fix went into ``bac629d``. Run ``signoff-6`` and
the release run of 1.0 are recorded in ``release_1.0.rst``.

Run ``signoff-1`` is the first run of ``make signoff`` from a clean clone,
through every stage to GDS and a whole ``signoff run``. Its record, with the
tool's lines and the fixes that followed, is ``signoff_1.rst``. A second
clone run on commit ``18d8898`` was stopped during routing to take those
fixes.

Run ``signoff-8`` was the first clean-clone run of release 1.1. It failed
on the core skew and on the floorplan check's rule for the moved clock pin;
``clock_tree_1.1.rst`` (section 5) records the fix. Run ``signoff-9`` signed off
and passed a release run, but left a 2.42 ns slew on a clock-gate enable
net; run ``signoff-10`` buffered those nets and is release 1.1. Both, and
the release run of 1.1, are recorded in ``release_1.1.rst``, with the power
of both releases by kind and unit.

The records of the runs that decided something are in this folder:
``synthesis_lanes.rst`` (LANES), ``placement_repair.rst`` (setup repair at
placement), ``multiplier_comparison.rst`` (lane multiplier) and
``signoff_1.rst`` (first whole sign-off run) and ``signoff_2.rst`` (the two
runs after it). The power of release 1.0 by cell kind and unit, from the
sign-off folder of ``signoff-6``, is in ``power_1.0.rst``.

Runs ``t13`` to ``t16`` and ``s12-try`` are trials of release 1.3. t13 ran
the first memory test RTL through the whole flow and a partial sign-off,
which found the record's priority chain, a register clocked from a leaf
across a macro and a read register on the far side of its macro. t14 and
t15 were stopped once newer RTL or flow made them moot. s12-try was the
first clean-clone run of ``make signoff`` for 1.3; it fenced each BIST stage
whole in its channel and moved every read register to its pin, and global
routing overflowed around the Ipatov macros, so it was stopped. Run
``signoff-12`` moved only the stage registers and the read registers left
outside their channel; its global route still overflowed at the STS
channel's mouth and its clock reached ``u_ipt_ram1`` 3 ns late, and the
incremental route after repair stopped with GRT-0232. All are recorded in
``release_1.3.rst``.

Trials ``t24`` to ``t27`` and runs ``signoff-20`` and ``signoff-21`` belong
to release 1.4. t24 took signoff-19's placement through the clock flow of
``f84a309`` and t25 and t26 tried two forms of the memory test's record
paths at the route stage. signoff-20 stopped in ECO
round 5 on RSZ-0074, and signoff-21 failed sign-off on one net's slew. t27
reran signoff-21's ECO database through the ECO stage of ``32a14dd``.
signoff-24 began as a clean clone of ``e781e26``. Its ECO stage stopped on a
pin name, and after a fast-forward to ``c7c6a6b`` the ECO stage and all later
steps ran again in the same build folder. All are recorded in
``release_1.4.rst``.

Runs ``signoff-25`` and ``signoff-26`` belong to release 1.5. signoff-25 was
a clean clone of ``644d951``, the START handshake change. Its sign-off failed
on one net 0.7 fF over its capacitance limit and on the project's floorplan
check, and an ECO stage on its routed block with ``e5817f2`` stopped in the
resizer with signal 11. signoff-26 began as a clean clone of ``b6cd8d2``. The
clone was fast-forwarded to ``40954cc``, which changes ``flow/eco.tcl``
alone, while its route stage ran, and to ``f63e875``, which adds the bench
sweep, before its sign-off began. signoff-27 is a clean clone of
``40accb9`` run from an empty build folder with no change during the run;
it rebuilt signoff-26's final database. All are recorded in
``release_1.5.rst``.
