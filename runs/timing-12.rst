Setup margin, hold buffers and the clock-pin window, runs 12 and 13
===================================================================

Run 13 is the sign-off of release 1.2. Release 1.1 (run 11) signed off with
+2.3 ps of setup at SS, and only after the ECO had swapped threshold
voltages on a routed database at -41.3 ps. Its tree stage added 3,803 hold
buffers and global route 328 more, and its timing views, read at ideal
clock pins, missed hold on the ``cfg_bridge`` to ``axi_regs`` read-data
crossing by 9.6 ps at SS. Each of the three had one cause, and each was
fixed where it arose.

Setup and the half select
-------------------------

All five worst setup paths of run 11 (func, SS) started at
``pass_sequencer.compute_half``::

    36   44.9115  0.1616  0.1024  0.4191 ^ pass_sequencer.compute_half$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L)
    23   28.5283  0.1319  0.1214  0.5405 v _57580_/Y (INVx4_ASAP7_75t_R)
    36   48.9822  0.0879  0.0807  0.6212 v place7070/Y (BUFx6f_ASAP7_75t_L)
    32   30.3234  0.1048  0.1025  0.7237 v place7066/Y (BUFx3_ASAP7_75t_L)
    27   26.4255  0.0931  0.0999  0.8235 v place7065/Y (BUFx3_ASAP7_75t_L)
    ...
                                0.0023   slack (MET)    bank_0.regfile/wdata_in[14]

Of the 91 endpoints under 20 ps at SS, 89 started there. The bit selected
the half for every bank's enable, row, data and mask and for both read
muxes, so one flip-flop drove well over a thousand select inputs. The
pass sequencer now keeps 17 registered copies loaded from the same next
state (commit f1b875d), and synthesis keeps each of them.

The same paths ended at the macros, whose clocks the tree stage pulled
50 ps (FF) ahead of their launching registers for their input hold. On run
11's tree the macros' input hold had 61 to 110 ps to spare at that lead
(``macro slacks before repair`` below is the same measure on run 13's tree),
while their setup in had as little as 29.5 ps before repair. The tree stage
now sets each lead from the macro's own slacks (commit 4a92cdb).

Hold buffers
------------

``scripts/hold_buffers.tcl`` classes each hold buffer by the ends of the
path it serves. On run 11's tree (its database before repair, rebuilt from
run 11's placement, which gave run 11's tree-stage database bit for bit),
the repair was run at three margins:

=============================  =====  ==========  ==========  ==========  ==============
path class                     mode   15 ps       10 ps       0 ps        run 11 final
                                      (as built)
=============================  =====  ==========  ==========  ==========  ==============
scan stitch link               shift  3,054       1,443       680         3,343
scan enable                    shift  4           1           1           4
input port                     both   650         190         132         650
register to register           both   71          23          3           108
clk and cfg_clk crossing       both   24          10          1           26
macro input                    both   0           0           0           0
total                                 3,803       1,667       817         4,131
=============================  =====  ==========  ==========  ==========  ==============

A buffer is classed by the first rule that matches its path: an SI pin or a
``scan_in`` or ``scan_out`` port (scan stitch), ``scan_en`` or an SE pin
(scan enable), any other input port, an output port, a macro pin, registers
of both clocks, and otherwise register to register. The last column is run
11's final database, with the 328 buffers that global route's repair added.
Scan paths are timed only in the shift mode, the rest in both.

The scan stitch links were the cause: the stitch after global placement
orders a chain by location, and a link from one clock leaf to another pays
that pair's skew. Of 6,521 links on run 11's tree before repair, 3,414 stayed on one
leaf, and none of those was under 13.6 ps of hold slack before repair. The
3,107 links between leaves held all 668 negative ones. The chains are now
walked again after the tree, leaf by leaf with the latest leaf first, so
each link stays on its leaf or runs to an earlier one. The 15 ps margin,
against the 7 ps that routing took off run 11's repaired hold, cost 2,986
of the 3,803 buffers by itself.

Runs 12 and 13 (``make hold-buffers`` on run 12's tree-stage and final
databases; run 13's stages up to global route gave the same figures, and
its final netlist holds the same 1,366 hold buffers):

=============================  =====  ==========  ==========  ==============
path class                     mode   run 11      runs 12,    runs 12,
                                      final       13 tree     13 final
=============================  =====  ==========  ==========  ==============
scan stitch link               shift  3,343       173         210
scan enable                    shift  4           5           7
input port                     both   650         629         642
register to register           both   108         127         154
clk and cfg_clk crossing       both   26          156         163
macro input                    both   0           98          190
total                                 4,131       1,188       1,366
=============================  =====  ==========  ==========  ==============

The chains in tree order took the scan links from 3,343 buffers to 210.
The other classes did not fall: what the 10 ps margin saved on them went to
the window of 25 ps on the crossings, 137 buffers more than run 11 had
there, and to the later macro clocks, 190 on the pins that take their own. The input ports are now the
largest class. Their minimum input delay is 0 at the mean clock arrival,
while the port registers' clocks arrive late in the tree and the capture
side carries the late derate, so an input needs about 40 ps of delay at FF
(run 11's tree: ``in_data[5]`` at -37.9 ps before repair, its register
clocked at 215.6 ps against a launch at 174.0 ps). Clocking the port
registers earlier would trade that against the 30 ps port-register window
of the specification and was not tried.

Clock-pin window
----------------

The constraints now carry the window that the chip may leave between the
two clock pins, 25 ps either way, as inter-clock uncertainty on every
crossing (commit a33e320), and ``make pin-window`` reads each sign-off run
for the window that its crossings allow. The pad on ``clk`` (commit 4a92cdb)
gives both pins the same load, so the BUFx2 that sign-off puts on each pin
delays them alike, and the windows at ideal pins, as the timing views see
them, now lie within 4 ps of those with the drive. Windows of ``cfg_clk``
less ``clk`` in ps, the same in both modes:

======  ======================  ======================  ======================  ======================
corner  run 11, BUFx2           run 11, ideal pins      run 13, BUFx2           run 13, ideal pins
======  ======================  ======================  ======================  ======================
SS      -37.8 to +25.2          -76.8 to -9.6           -125.0 to +55.4         -121.4 to +56.7
TT      -26.4 to +18.8          -49.4 to -2.1           -73.1 to +41.0          -70.6 to +41.9
FF      -14.1 to +13.3          -29.4 to -0.8           -35.1 to +32.3          -33.2 to +32.5
======  ======================  ======================  ======================  ======================

Run 11's windows were read by the same script from run 11's layout with
the new constraints. At ideal pins they did not contain zero. Run 13's hold
the required -25 to +25 ps at every corner, and the timing views' own
reports (``make views``) show no path short of hold at any corner.

The late tree branch of run 12
------------------------------

Run 12 failed one locked goal, ``port_skew_ns`` 36.0 ps against 30. In the
shift mode ``scan_en`` reaches every register, so every register counts as
a port register, and bank 2's read-data registers arrived 36 ps after the
mean at SS. Their tree net ``delaynet_11_clk`` also fed three macro leaves
(banks 6 and 7 and coefficient macro 0), whose taps had loaded its buffer to
39 fF::

     6   39.3   32.8   25.8 1111.4 ^ delaybuf_11_clk/Y (BUFx24_ASAP7_75t_SL)
     1    2.0   34.5   40.1 1151.4 ^ bank_2.read_gate.latch_gate/GCLK (ICGx1_ASAP7_75t_R)

The ECO's functional pass now swaps the clock gate above any register more
than 25 ps (``ECO_PORT_SKEW_PS``) after the mean at SS to a faster flavour,
two steps at most (commit 4e01659). In run 13 it read 37.5 ps, swapped five
gates, one of them twice, and left 24.9 ps, and sign-off read 27.2 ps. The
tap search does not yet weigh the load that a leaf puts on its tap net,
which is the cause. The same taps put a BUFx24, ``delaybuf_0_clk``, under
load at (169.9, 37.8 um), just above bank 4, where the static drop on VSS
reads 1.4964% against the block's 1.5% share (run 11: 0.81% at a leaf
buffer 5 um away).

Trials
------

=====  =========  ==========================================================  ====================================================
run    commit     what ran                                                    result
=====  =========  ==========================================================  ====================================================
12a    (hooks)    run 11's placement, the new tree stage with leads taken     tree: +25.3 ps setup, +9.3 ps hold, 1,129 hold
                  before cfg_clk was balanced                                 buffers (run 11: +1.1 ps, 3,803)
12b    (hooks)    half select RTL, new tree stage, routed                     placed -30.3 ps (ideal clocks); tree +24.4 ps,
                                                                              1,404 hold buffers; global route +23.1 ps, 333
                                                                              more, no overflow (20.68%); routed 0 violations;
                                                                              setup +37.8 ps, hold +0.1 ps, 30 pins over the
                                                                              slew limit on one net, and the ECO stopped on a
                                                                              port in the shift mode's worst hold path
12c    (hooks)    12b's placement, leads held short of the hold limit         tree +24.5 ps, 1,188 hold buffers; global route
                                                                              +21.7 ps, 174 more, no overflow (20.62%)
12d    4a92cdb    ``make signoff``, clean checkout                            stopped in detailed route once 12b showed the
                                                                              slew and ECO faults
12     dfb1ef4    ``make signoff SIGNOFF_ARGS=--record``, clean checkout      SIGNOFF FAIL on the goal port_skew_ns (36.0 ps,
                                                                              at most 30); every other check and the 14
                                                                              other steps passed; setup +31.8 ps, hold +5.0 ps
13     4e01659    ``make signoff SIGNOFF_ARGS=--record``, clean checkout      SIGNOFF PASS (28 passed), all 15 steps
                                                                              passed; setup +31.6 ps, hold +4.2 ps
13r    4e01659    release run (``--release``) on run 13's build               SIGNOFF PASS (29 passed), the 19 recorded figures
                                                                              of ``runs/signoff.csv`` matched
=====  =========  ==========================================================  ====================================================

Runs 12a to 12c ran the flow's own stages from a scratch copy of the hooks,
so their commit is the working state between the commits named. In 12a the
macro slacks were read before ``cfg_clk`` was padded, so the crossings into
the coefficient macros looked 85 ps short of hold and the coefficient
leads too short; the leads are now taken after the padding. In 12b the
leads overshot the hold limit by up to 27 ps on coefficient macro 1, which
the repair paid with 293 buffers on macro pins; 12c caps the tap at the
limit (98 buffers). 12b's routed slew and the ECO's stop on a port led to
commit dfb1ef4 (a 35% slew margin at global route, the ECO's port skip).
Run 12's failure led to commit 4e01659.

Before and after
----------------

==================================================  ====================  ====================
figure                                              run 11 (9ecf742)      run 13 (4e01659)
==================================================  ====================  ====================
setup, func SS / TT / FF (ps)                       +2.3 / +200.0 /       +31.6 / +193.1 /
                                                    +280.2                +264.6
setup, shift SS / TT / FF (ps)                      +908.9 / +1,488.7 /   +708.2 / +1,306.9 /
                                                    +1,747.2              +1,641.2
hold, both modes, SS / TT / FF (ps)                 +18.0 / +14.5 / +8.2  +27.4 / +14.9 / +4.2
hold buffers in the final database                  4,131                 1,366
cells after synthesis / flip-flops                  49,207 / 6,537        49,196 / 6,554
placed cells / cell area (um2)                      53,437 / 7,697.0      50,928 / 7,541.0
starting utilization (frozen outline)               45.35%                45.28%
SLVT share of cells                                 5.9%                  7.0%
power, TT workload (sign-off)                       84.97 mW              84.85 mW
engine power SS / TT / FF (``make power-corners``)  28.84 / 30.59 /       28.81 / 30.46 /
                                                    36.30 mW              36.10 mW
static IR drop, VSS / VDD                           0.81% / 0.72%         1.50% / 0.76%
port-register spread (sign-off)                     23.7 ps               27.2 ps
cfg_clk less clk at cfg_bridge, SS / FF             8.6 / -4.0 ps         18.6 / -2.9 ps
clock insertion, clk, SS / TT / FF (ps)             279.0 / 212.2 /       281.4 / 217.5 /
                                                    178.1                 184.1
clock insertion, cfg_clk, SS / TT / FF (ps)         291.9 / 218.9 /       317.1 / 237.6 /
                                                    178.0                 192.8
clock slew at TT, worst                             37.9 ps               32.2 ps
global route                                        no overflow, 20.45%   no overflow, 20.62%
routed wire length / router and DRC violations      404,381 um / 0, 0     408,656 um / 0, 0
ECO swaps, func / shift                             16 / 0                7 / 1
==================================================  ====================  ====================

Run 13's power and IR figures, like run 11's, rest on the macros' typical
view and the requirements' macro power, so they are estimates. The tree
stage's report (``4_clock_tree.rpt``) of run 13, insertion at placement
estimates and each macro's lead over its launching registers:

::

    clk slow 318.2 294.5 352.8        clk fast 177.3 160.6 202.4
    cfg_clk slow 341.2 338.2 345.8    cfg_clk fast 181.2 175.2 190.2

    macro                        lead SS  lead FF  setup in  setup out  input hold
                                                   (SS, after repair)   (FF)
    bank_0.regfile                  15.1     13.8     189.7      598.6       13.1
    bank_1.regfile                  29.5     23.3     177.2      614.3       20.1
    bank_2.regfile                  29.6     22.9     220.9      623.1       22.7
    bank_3.regfile                  27.9     21.7     179.5      561.9       19.1
    bank_4.regfile                  -3.9      3.9     248.2      559.7       14.7
    bank_5.regfile                 -22.2     -6.2     332.2      552.5        9.7
    bank_6.regfile                 -27.0    -12.9     361.9      534.9       10.6
    bank_7.regfile                 -30.0    -15.1     366.9      530.2       10.2
    coef_store.coef[0]             -13.7    -12.8     241.1      533.0       10.5
    coef_store.coef[1]             -12.6     -8.9     195.2      571.3       14.5

Run 11's leads were 55 to 75 ps at SS and 39 to 51 ps at FF on the banks,
and 103 to 107 ps and 60 to 62 ps on the coefficient macros. A negative
lead is a macro clocked after its launching registers. The macros' setup
into their inputs, 29.5 ps at the least on run 11's tree before repair, is
now 177 ps or more.

Worst paths of run 13
---------------------

Sign-off of run 13, func, SS, the five worst setup paths (the two worst run
from the read crossbar into a butterfly's stage-1 multiplicand)::

    0.0316  read_xbar.a[96]$_DFF_P_ -> lane[3].butterfly.s1_multiplicand_re[15]$_DFF_P_
    0.0360  read_xbar.b[32]$_DFF_P_ -> lane[1].butterfly.s1_multiplicand_re[15]$_DFF_P_
    0.0374  lane[3].butterfly.s3_re_carry_row[1]$_DFF_P_ -> lane[3].butterfly.s4_y1_re[20]$_DFF_P_
    0.0405  lane[2].butterfly.partner.rows[0]$_DFF_P_ -> lane[2].butterfly.y0[1]$_DFF_P_
    0.0413  pass_sequencer.slot_stage[29]$_DFF_P_ -> pass_sequencer.result_bank[13]$_DFF_P_

and FF, the five worst hold paths, the same in both modes::

    0.0042  in_first -> in_first_pin$_DFF_P_
    0.0046  lane[2].butterfly.partner.rows[50]$_DFF_P_ -> read_xbar.b[113]$_DFF_P_
    0.0057  write_xbar.port[2].data[48]$_DFF_P_ -> bank_6.regfile
    0.0060  in_valid -> in_valid_pin$_SDFF_PP0_
    0.0061  out_stage.entry[4].data[66]$_DFF_P_ -> out_stage.out_data[66]$_DFFE_PP_

The worst setup path is logic, 19 cells after the crossbar register, 14 of
them a chain of majority gates, and no longer a select fan-out. The worst
hold path runs from the input port ``in_first`` to its port register (see
Hold buffers), and the second is a scan link into the ``SI`` pin of
``read_xbar.b[113]``. The path into bank 6, whose clock the tree stage moved
12.9 ps after its launching registers at FF, is third. No crossing between
the clocks is among the five.

Not done
--------

- The tap search for the macro leaves does not weigh the load on its tap
  net. In run 13 it made a late branch that the ECO mended with faster clock
  gates, and a loaded BUFx24 that holds the VSS drop at 1.4964% against
  1.5%. Both are met, by 2.8 ps and 0.0036%.
- The input ports hold 642 of the 1,366 hold buffers (see Hold buffers).
  Clocking the port registers earlier was not tried.
- The routed setup margin came out at +31.6 ps, more than the 25 ps the
  repair aimed at, so the setup margin may be larger than needed; a
  smaller one was not tried.
- Runs 12a to 12c were run by hand from scratch folders with the flow's
  own stages and are not reproducible from one commit. Run 12d was stopped
  on purpose.
- During run 12's flow step the checkout was moved to a later commit for
  about 30 s and back; the files that changed in between were documents,
  one help string and a make target, and the flow's stages kept their keys.
