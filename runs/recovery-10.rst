Area recovery and placement, runs 10 and 11
===========================================

Runs 10 and 11 are the pass of release 1.1. Release 1.0 (run 9) started its
floorplan at 47.08% in the outline frozen at RTL freeze, against the
requirements' 46%, and its global placement spent 20 of the flow's 30
minutes to placement in routability iterations that never converged. Both
changes move the placement, so they went into one flow run.

Where the area was
------------------

``make area-by-module`` synthesizes the RTL hierarchically, each unit of
about 200 NAND2 areas or more kept as a module, and
``scripts/area_by_module.py`` sums each unit's standard cells. The
hierarchical netlist is larger than the flat one that the flow uses,
because nothing is optimized across module edges, so its totals serve only
to compare versions:

=======================  ===========  =============  ===========  =============  ===========  =============
unit                     c546c60 um2  c546c60 flops  a952b73 um2  a952b73 flops  39998c2 um2  39998c2 flops
=======================  ===========  =============  ===========  =============  ===========  =============
butterfly x 4            6149.9       3936           6330.8       4106           6076.0       3202
factor_stage x 4         675.1        280            675.1        280            675.1        280
read_xbar                460.0        363            460.0        363            460.0        363
out_stage                416.9        745            416.9        745            416.9        745
cdeq_engine (own logic)  401.1        196            401.1        196            401.1        196
write_xbar               327.9        296            327.9        296            327.9        296
coef_store               257.2        518            257.2        518            257.2        518
pass_sequencer           214.4        266            212.8        267            212.8        267
bank_ram x 8             179.0        520            181.5        520            181.5        520
in_packer                141.5        192            141.5        192            141.5        192
axi_regs                 90.4         149            90.4         149            90.4         149
total                    9313.3       7461           9495.1       7632           9240.3       6728
=======================  ===========  =============  ===========  =============  ===========  =============

Commit c546c60 is the frozen RTL, a952b73 release 1.0 and 39998c2 the
butterfly change below. The ``cfg_bridge`` and the port registers fall
under the keep size and are counted in the top's own logic. Of the 182 um2
of growth since freeze, 181 are in the butterflies (the separation pass's
partner register and adders), and the butterflies hold 54% of the
flip-flops. In the flat flow the figures are:

==========================================  ===========  ===========  ===========
flat synthesis and floorplan                c546c60      a952b73      39998c2
==========================================  ===========  ===========  ===========
cells after synthesis                       49,485       52,146       49,207
flip-flops                                               7,223        6,537
cells at the floorplan, scan swapped (um2)  6,970        7,284        6,832
starting utilization (frozen outline)       45.88%       47.08%       45.35%
==========================================  ===========  ===========  ===========

The frozen RTL's figures are run 8's, whose flip-flop count was not kept,
and the others are runs 9 and 10.

What the butterfly gave up
--------------------------

Two findings in the butterfly, read from the tables above and from run 9e's
sign-off timing, called for the change (commit 39998c2):

- Stage 3 held the product twice, 86 bits for the y1 lane and a copy for
  the y0 lane that the inverse mode cleared and the second separation
  operation swapped. The y1 lane of a separation operation is not a result,
  so one set of rows now serves both lanes, swapped for the second
  separation operation, and the y0 lane gates it off in the inverse mode in
  stage 4. That is 344 flip-flops over the four butterflies.
- Stage 2 registered six carry-save rows of 35 bits, 332 flip-flops a
  butterfly after constant bits, and had the most setup slack of the
  butterfly's stages at sign-off (run 9e, SS)::

      lane 2 to s2_re_rows*    slack 154.8 ps
      lane 0 to s3_y0_*        slack 39.1 ps
      lane 1 to s4_y1_im*      slack 20.8 ps

  It now takes the 6-to-4 level from stage 3 and registers four rows.

Every output of the butterfly keeps its cycle behaviour. The equivalence
proof against release 1.0 (``make butterfly-equivalence``), the locked
testbench, coverage, mutants, the bank-mapping proof, the butterfly unit
test and the gap-end proof pass on the new RTL (see the verification
notes).

Other candidates were read from the same tables and left alone. The output
stage's six-entry buffer (480 flip-flops) sets the drain rate at the port,
and a smaller one would change ``out_valid``'s cycle behaviour. The
coefficient store's 512 flip-flops are the registers next to the macros and
the registered hop that the architecture gives the coefficient read. A
synthesis setting for area on the ``cfg_clk`` side alone would save little,
since ``axi_regs`` is 90 um2.

Cells added by each stage
-------------------------

``scripts/stage_cells.py`` counts the standard cells of each stage's
database (taps, fill and decap left out):

==========================================================  ===============  ===============  =================
stage                                                       run 9 cells      run 11 cells     run 11 area (um2)
==========================================================  ===============  ===============  =================
synthesis                                                   52,146           49,207           6,630.5
floorplan (synthesis buffers removed, scan flip-flops)      48,093 (-4,053)  45,444 (-3,763)  6,831.5
global placement (port buffers, timing-driven repair)       50,913 (+2,820)  48,347 (+2,903)  7,101.5
repair after placement, detailed placement                  50,945 (+32)     48,371 (+24)     7,104.8
clock tree and repair after it                              55,613 (+4,668)  53,081 (+4,710)  7,666.3
repair at global route                                      56,045 (+432)    53,437 (+356)    7,697.0
detailed route, ECO stage and fill                          56,045           53,437           7,697.0
==========================================================  ===============  ===============  =================

The clock tree step adds the most. Of run 11's 4,710 cells there, 3,803
are hold buffers, against run 9's 3,730, and the rest are the tree. The
butterfly change took about 2,600 cells out of every stage after synthesis, and
the tree and the hold repair stayed as they were. Hold buffers were the
one candidate of the list that this release did not take up: the
floorplan already starts within the target, and a change to the tree
would need its own closure pass.

Global placement
----------------

Run 9's global placement took 1,189 s of the 1,591 s of its placement
steps, with eight routability iterations, each reverted::

    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.1954
    [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.
    ...
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Global route of the same placement found no overflow at 21% use. OpenROAD's
own estimate was dumped on run 9's placement (``gui::dump_heatmap RUDY``)
and compared, gcell by gcell, with a global route of the same database:

- Each gcell's estimate is the tracks that the router takes as blocked (the
  banks' M2 to M4 obstruction, the grid, the 25% layer adjustment) plus
  half of each net's bounding-box wire spread over its box, over all tracks
  of M2 to M7. Its total wire demand (686,000 track-gcells) equals the
  router's (678,000), only placed elsewhere.
- 302 of the 432 gcells in its top 0.5% lie on the banks' pin edges, where
  it reads 1.29 to 1.40 and the router 0.59 to 0.91, of which 0.02 to 0.20
  is wire. Nets with a bank pin make 87% of its wire there: read data 31 to
  34 um tall and under 1 um wide, because the soft blockages keep the
  flip-flops out of the channels, and the write data, masks and addresses.
- 89% of those gcells hold no movable cell, so inflation cannot lower them.
  With routability off the estimate is 1.1947, and after seven iterations
  1.1923.

.. image:: estimate-9.png

Global placement alone was then rerun from run 9's database at 4 threads,
without timing-driven mode:

===  ===================================  ==========  ===============================  =======  ========================
run  change                               iterations  result                           time     global route
===  ===================================  ==========  ===============================  =======  ========================
E1   as the flow                          7           reverted, best 1.1701            125 s    no overflow, 18.9%
E2   ``-routability_use_grt``             5           target met, 1.0044, no revert    136 s    no overflow, 19.1%
E3   routability mode off                 0                                            47 s     no overflow, 19.1%
E4   channel soft blockages removed       8           reverted, best 1.1644            98 s     no overflow, 18.7%
E5   density 0.50                         8           reverted, best 1.1357            109 s
===  ===================================  ==========  ===============================  =======  ========================

FastRoute's estimate (E2) sees the channels and was taken into the flow
(commit cf67a91). In the full flow (run 10a), with timing-driven mode, it
met its target in three iterations, and then repair_design stopped the
second timing-driven iteration with a floating-point exception::

    [INFO GPL-0090] Routability finished. Target routing congestion achieved succesfully.
    [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
    ...
    25# rsz::RepairDesign::repairDesign(double, double, double, bool, bool, int&, int&, int&, int&, int&) in /usr/local/bin/openroad.bin
    26# rsz::Resizer::findResizeSlacks(bool) in /usr/local/bin/openroad.bin
    27# gpl::TimingBase::executeTimingDriven(bool) in /usr/local/bin/openroad.bin
    Command terminated by signal 8

Routability mode is therefore off (commit 8c86e3e), and global route is the
congestion check. Run 10p placed the new netlist that way at 4 threads
(-14.7 ps, TNS -27.0 ps after detailed placement, in a scratch folder).
Run 10q also left timing-driven mode off, with FastRoute's estimate. Its
global placement took 172 s and met the congestion target in four
iterations, but nothing had buffered the high-fanout nets: the repair after
placement then took 19.5 minutes, and detailed placement ended at
-583 ps (TNS -74.5 ns). Timing-driven placement stays.

Run 10 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
8c86e3e on 8 threads. Its placement steps took 1,372 s against run 9's
1,591 s:

=============================================  ===========  ===========  ===========
placement step                                 run 9        run 10       run 11
=============================================  ===========  ===========  ===========
global placement without I/O, I/O placement    64 s         65 s         31 s
global placement                               1,190 s      860 s        417 s
repair after placement                         160 s        180 s        93 s
detailed placement                             177 s        233 s        105 s
func and shift checks                          about 65 s   32 s         23 s
slack after detailed placement (SS, ideal)     -12.0 ps     -14.7 ps     -14.7 ps
TNS                                            -65.7 ps     -27.0 ps     -27.0 ps
=============================================  ===========  ===========  ===========

Run 11 ran on a faster machine (see below), so only runs 9 and 10 compare
in time.

The placer's own command took 699 s of run 10's 860 s; the rest is port
buffering, the scan stitch and reports. Without timing-driven mode the
same placement takes about a minute (E3, 10q), so nearly all of the 699 s
go to its two timing-driven iterations, mostly to repair_design, which ran
on one thread (load average 2.4 with 8 threads given). The
new netlist's placement reads the same in the placer's estimate as run 9's
(top 0.5% 1.294 against 1.290), and a global route of it finds no overflow
at 19.4% use (19.8% for run 9); the fullest gcell, at the pin edge of
bank 2, is exactly full:

.. image:: estimate-10.png

.. image:: router-10.png

Routing and sign-off, run 11
----------------------------

Run 10 was cut off in its first iteration of detailed routing (16,998
violations) when its machine was shut down, and its build folder went with
the machine. Run 11 is the same command from a clean checkout of commit
9ecf742 on a new machine, at the same 8 threads. Its stages up to global
route repeat run 10's figures exactly: -14.7 ps (TNS -27.0 ps) after
detailed placement, +1.1 ps and +14.8 ps of hold after the tree with 3,803
hold buffers, and no overflow at 20.45% use after global route.

Detailed routing took 55 minutes and ended clean::

    [INFO DRT-0199]   Number of violations = 16998.
    [INFO DRT-0199]   Number of violations = 2246.
    [INFO DRT-0199]   Number of violations = 1664.
    [INFO DRT-0199]   Number of violations = 48.
    ...
    [INFO DRT-0199]   Number of violations = 0.

On the extracted routed database the ECO stage found setup missed, and
its threshold-voltage swaps on 14 cells (16 swaps) of the worst paths
brought it back::

    func, routed: setup -41.3 ps, hold 7.8 ps, 0 slew and 0 capacitance violations
    func, after the eco: setup 2.3 ps, hold 7.8 ps, 0 slew and 0 capacitance violations
    shift, routed: setup 908.7 ps, hold 7.8 ps, 0 slew and 0 capacitance violations

Sign-off (``signoff run --record``, 8 cores) passed::

    SIGNOFF PASS cdeq_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: layout-11.png

=====================================  ================  ================
figure (sign-off)                      run 9e            run 11
=====================================  ================  ================
setup slack, SS                        +20.8 ps          +2.3 ps
hold slack, FF                         +2.9 ps           +8.2 ps
cells after synthesis                  52,146            49,207
flip-flops                             7,223             6,537
placed cells (taps left out)           56,045            53,437
standard-cell area                     8,164.8 um2       7,697.0 um2
wire length                            416,658 um        404,381 um
power, TT workload                     86.18 mW          84.97 mW
timed endpoints                        39,361            35,931
=====================================  ================  ================

The five worst setup paths at SS, all in mode ``func``, start at the pass
sequencer's ``compute_half`` register, whose fan-out passes an inverter and
three buffers on the way to the write data of bank 0 and to the read
crossbar.
The tool's lines::

    Startpoint: pass_sequencer.compute_half$_SDFFE_PP0P_
    Endpoint: bank_0.regfile (rising edge-triggered flip-flop clocked by clk)
        1.0377   data arrival time
        0.0023   slack (MET)
    Startpoint: pass_sequencer.compute_half$_SDFFE_PP0P_
    Endpoint: read_xbar.b[1]$_DFF_P_
        1.0818   data arrival time
        0.0025   slack (MET)
    Startpoint: pass_sequencer.compute_half$_SDFFE_PP0P_
    Endpoint: read_xbar.a[66]$_DFF_P_
        1.0879   data arrival time
        0.0028   slack (MET)
    Startpoint: pass_sequencer.compute_half$_SDFFE_PP0P_
    Endpoint: bank_0.regfile (rising edge-triggered flip-flop clocked by clk)
        1.0370   data arrival time
        0.0031   slack (MET)
    Startpoint: pass_sequencer.compute_half$_SDFFE_PP0P_
    Endpoint: bank_0.regfile (rising edge-triggered flip-flop clocked by clk)
        1.0366   data arrival time
        0.0035   slack (MET)

The worst of them in full::

     36   44.9115    0.1616    0.1024    0.4191 ^ pass_sequencer.compute_half$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L)
     23   28.5283    0.1319    0.1214    0.5405 v _57580_/Y (INVx4_ASAP7_75t_R)
     36   48.9822    0.0879    0.0807    0.6212 v place7070/Y (BUFx6f_ASAP7_75t_L)
     32   30.3234    0.1048    0.1025    0.7237 v place7066/Y (BUFx3_ASAP7_75t_L)
     27   26.4255    0.0931    0.0999    0.8235 v place7065/Y (BUFx3_ASAP7_75t_L)
      6    9.6030    0.0541    0.0970    0.9206 v _64140_/Y (AND2x2_ASAP7_75t_L)
      1   11.6137    0.1944    0.1051    1.0257 ^ _64186_/Y (AOI21x1_ASAP7_75t_R)
                     0.1474    0.0120    1.0377 ^ bank_0.regfile/wdata_in[14] (fakeregfile_128x64)

The macro's clock arrives 114 ps earlier than the register's (203 ps
against 317 ps), through its own short leaf. The path runs into the macro,
whose timing view is typical only, so sign-off marks its slack as an
estimate. Run 9e's worst path (+20.8 ps) ended in a butterfly's stage 4.
Why the ``compute_half`` paths came out worse in run 11 was not analysed,
and the margin is listed under Status in the README.

The five worst hold paths at FF, the same in both modes::

    Startpoint: out_stage.out_data[66]$_DFFE_PP_
    Endpoint: out_stage.out_data[26]$_DFFE_PP_
        0.2042   data arrival time
        0.0082   slack (MET)
    Startpoint: coef_store.word[151]$_DFF_P_
    Endpoint: bank_7.read_data[4]$_DFF_P_
        0.2032   data arrival time
        0.0084   slack (MET)
    Startpoint: in_valid (input port clocked by clk)
    Endpoint: in_valid_pin$_SDFF_PP0_
        0.2282   data arrival time
        0.0087   slack (MET)
    Startpoint: in_data_pin[56]$_DFF_P_
    Endpoint: in_packer.first_sample[118]$_DFF_P_
        0.2239   data arrival time
        0.0097   slack (MET)
    Startpoint: in_data_pin[42]$_DFF_P_
    Endpoint: in_packer.first_sample[104]$_DFF_P_
        0.2264   data arrival time
        0.0104   slack (MET)

The 8 ps of hold uncertainty is already in these slacks.

Every own check of ``make signoff`` passed on run 11's layout: four-state,
scan shift (16 chains of 6,537 flip-flops), Vt mix (SLVT 5.9%), the skew
between the trees (8.6 ps at SS, -4.0 ps at FF), the floorplan with the LEF
view, the gap-end proof, the butterfly equivalence, power at every corner
and the bad inputs of each. The whole ``make signoff`` took 2 hours 10
minutes: the flow to GDS and the views 96 minutes (detailed routing 55),
sign-off 24 with the own checks beside it (the gap-end proof 15), and the
power and bad-input checks after it 9.

The release run (run 11r, ``signoff run signoff/cdeq_engine.toml --release``
on the same build and commit, after the record run had written
``runs/signoff.csv``) passed, with the record's 19 figures compared::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cdeq_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Weaknesses found in reading the results: the setup margin above, and the
timing views' own reports, which time the block at ideal clock pins. There
the crossing from ``cfg_bridge.window_read_data`` to
``axi_regs.s_axi_rdata`` misses hold by 9.6 ps at SS, 2.1 ps at TT and
0.8 ps at FF, where sign-off, with a BUFx2 on each pin, passes it. The
integration notes ask the chip to time that crossing flat.

Tried and dropped
-----------------

- FastRoute's estimate in the placer (``-routability_use_grt``, commit
  cf67a91): met its target in three iterations, then crashed the second
  timing-driven iteration (run 10a). Dropped for routability mode off.
- Global placement without timing-driven mode (run 10q): 172 s in place of
  about 700, but the repair after placement took 19.5 minutes and detailed
  placement ended at -583 ps. Dropped.
- Density 0.50 and the channel soft blockages removed (E4, E5): the
  estimate stayed above its target and reverted. Not taken.
- Fewer hold buffers by a different tree: not tried in this release, since
  the floorplan already starts within the target.

CI time
-------

CI runs the flow to placement at 8 threads, and beside it the checks that
need no layout. Every CI run below ran in a fresh clone with an empty
HOME. The first two ran on the machine of runs 9 and 10, beside other
work: release 1.0's last CI run (commit a952b73) beside
a release run, and commit 9ecf742's (16 of 16 steps passed in 39.7
minutes) at the lowest priority beside run 10's detailed route on 8
threads. The third and fourth ran on run 11's machine, a 15-core AMD
EPYC: commit 511c30c at the lowest priority beside run 11's placement and
clock tree (16 of 16 steps passed in 17.7 minutes from the clone to the
end), and commit 9219fc3 on the idle machine after run 11 (16 of 16 passed
in 16.5 minutes). Their steps took, in seconds:

========================================  ===========  ===========  ===========  ===========
step                                      a952b73      9ecf742      511c30c      9219fc3
========================================  ===========  ===========  ===========  ===========
flow to placement                         2,146        2,181        956          891
testbench with clock-gate checks          749          952          347          318
sign-off function checks and mutants      700          902          377          336
unit tests                                115          120          68           63
butterfly equivalence                                  145          70           70
model checks                              48           44           28           28
early sign-off on the placed database     146          138          71           66
floorplan check                           77           71           34           33
scan shift simulation                     209          191          101          95
bad inputs                                281          198          107          95
========================================  ===========  ===========  ===========  ===========

On the first machine, run 10's flow to placement, the same command with
one 4-thread placement beside it, took about 30 minutes: synthesis 3.7,
the floorplan with its checks 3.6 and placement 22.9. CI came to about 34
minutes at best there. Turning routability mode off saved 5.5 of run 9's
20 minutes of global placement. What remains is the single-threaded
repair_design of the two timing-driven iterations, which run 10q showed
cannot simply be dropped, synthesis on one thread, and the repair and
detailed placement after it. On run 11's machine the same steps took
synthesis 2.3 minutes, the floorplan with its checks 2.3 and placement
11.1 (global placement 6.9), and CI ends within the 20 minutes that the
requirements aim at. Most of that gain is the faster machine, so on a
machine like the first one CI would still take over half an hour. The bad
inputs of the scan shift now run side by side, and those of the four-state
and Vt-mix checks run before placement ends.
