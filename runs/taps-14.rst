Macro clock taps, branch balance and the static drop, runs 14 to 16
==================================================================

Run 16 is the sign-off of release 1.3. Release 1.2 (run 13) met every
target, but two of them only just. The static drop on VSS was 1.4964%
against the block's 1.5% share, and the port-register spread was 27.2 ps
against 30 ps, reached only because the ECO had swapped five clock gates on
the routed database. Both came from the tree stage and its floorplan. The
search for the macros' clock taps hung each macro's leaf buffer, with the
long wire to it, straight on a tree net without counting the load, and the
VSS hot spot sat in a row whose rails the grid did not reach.

Macro clock taps
----------------

In run 13 the leaf of bank 4 hung on ``delaynet_0_clk``, 43 um from the
net's driver, a BUFx24 delay buffer at (169.9, 37.8 um) that also drove
three clock gates. Run 12 had hung three leaves on ``delaynet_11_clk``,
which made bank 2's read branch 36 ps late. Each macro's leaf is now driven
by a branch buffer of its own (``macro_clock_branch_*``, BUFx4 LVT), placed
beside the driver of its tap net, so the tap net carries one buffer input
and a short wire and the long wire hangs on the branch (commit 179c5dc).
For each candidate the search reads the load that the branch adds and the
largest change of arrival at the net's other sinks at SS, and it refuses a
tap that moves them by more than 3 ps (``MACRO_TAP_SHIFT_PS``). The clock
pad's own net is no longer a candidate (commit 500dfb3).

The tree stage's report of run 16 (``4_clock_tree.rpt``, placement
estimates):

======================  =========================  ==========  =========  =============  =================  =================
macro                   tap net                    load added  shift, SS  lead, SS / FF  setup in, SS,      input hold, FF,
                                                   (fF)        (ps)       (ps)           after repair (ps)  after repair (ps)
======================  =========================  ==========  =========  =============  =================  =================
``bank_0.regfile``      ``clknet_leaf_8_clk``      0.52        0.17       11.4 / 16.2    196.0              13.0
``bank_1.regfile``      ``delaynet_17_clk``        0.67        0.22       19.0 / 26.4    195.6              14.1
``bank_2.regfile``      ``clknet_leaf_0_clk``      0.53        0.17       7.2 / 14.0     229.7              11.5
``bank_3.regfile``      ``clknet_leaf_8_clk``      0.52        0.17       14.4 / 18.9    197.9              12.2
``bank_4.regfile``      ``clknet_leaf_0_clk``      0.55        0.21       -25.1 / -3.7   257.6              10.2
``bank_5.regfile``      ``delaynet_0_clk``         0.52        0.17       -35.8 / -10.3  343.6              9.8
``bank_6.regfile``      ``delaynet_2_clk``         0.52        0.17       -19.2 / 0.2    337.2              13.2
``bank_7.regfile``      ``delaynet_1_clk``         0.52        0.17       -52.5 / -19.1  370.4              10.1
``coef_store.coef[0]``  ``delaynet_9_clk``         0.52        0.17       -17.7 / -5.6   240.4              11.7
``coef_store.coef[1]``  ``clknet_1_1_0_clk_regs``  0.52        0.17       -57.8 / -27.5  231.6              11.1
======================  =========================  ==========  =========  =============  =================  =================

Every tap adds about half a femtofarad and moves its net's other sinks by
0.22 ps at most. A negative lead is a macro clocked after its launching
registers, which its input hold allowed. The branch is a stage of its own,
so the taps lie one level higher in the tree than run 13's. No macro needed
a branch from a net that moved other sinks by more than the limit.

Port-register spread
--------------------

Sign-off holds the registers on port paths to 30 ps of the mean ``clk``
arrival at every corner, and its goal ``port_skew_ns`` is the largest such
distance in either mode. In the shift mode every register is on a port
path. In the functional mode the 187 port registers include the first and
last register of each scan chain. The chains are walked from the latest
clock leaf to the earliest, so their ends sit on the extreme leaves. Run
13's 27.2 ps was the last register of chain 10, in lane 3's butterfly,
27.2 ps early at SS.

The tree builder balances gated branches only coarsely. On run 13's
placement with the new taps (trial 14a) every ``clk`` register lay within
-22.4 to +25.6 ps of the mean at SS. The late ones sat below the clock
gates of lane 2's butterfly, lane 1's factor stage and the output stage and
on the input port registers' leaves, and the early ones below lane 3's
butterfly gate. The tree stage now balances the branches to 18 ps at SS
(``CTS_PORT_SKEW_PS``) by threshold voltage alone (commit 500dfb3). A late
branch gets a faster flavour of its clock gate, and an early one a slower
gate or, where the gate is already the slowest, slower leaf buffers. In
run 16 that took 6 clock gates from RVT to LVT and 11 leaf buffers of lane
3's butterfly from SLVT to LVT, 8 of them on to RVT (see Clock tree). The
input port leaves are led from one level higher (see Input ports).

================================================  ==============  ==============
``clk`` registers about the mean (ps)             run 13          run 16
================================================  ==============  ==============
tree stage before repair, SS, placement estimate  -23.7 to +34.6  -16.1 to +19.0
tree stage before repair, FF, placement estimate  -16.7 to +25.1  -11.9 to +18.6
ECO, latest over the mean, SS, routed             +37.5           +20.3
ECO clock gate swaps                              6, on 5 gates   0
sign-off goal ``port_skew_ns``                    27.2            23.0
================================================  ==============  ==============

The ECO's own log line in run 16 (``5_4_eco_func.rpt``)::

    trees at cfg_bridge: 17.6 ps slow, -2.6 ps fast
    latest clk register 20.3 ps over the mean at the slow corner
    func, routed: setup 30.0 ps, hold 3.0 ps, 0 slew and 0 capacitance violations
    nothing to mend

Sign-off's port-register check, the worst ``clk`` register in each mode
and corner:

=====  ======  ==========================================================  ======================================================
mode   corner  run 13, worst register                                      run 16, worst register
=====  ======  ==========================================================  ======================================================
func   SS      27.2 ps, ``lane[3].butterfly.s3_y1_left_im[0]$_SDFF_PN0_``  21.4 ps, ``lane[3].butterfly.s1_addend_im[4]$_DFF_P_``
       TT      23.6 ps, ``out_ready_pin$_SDFF_PP0_``                       18.8 ps, ``read_xbar.read_row[23]$_DFF_P_``
       FF      24.0 ps, ``out_ready_pin$_SDFF_PP0_``                       18.8 ps, ``read_xbar.read_row[23]$_DFF_P_``
shift  SS      27.2 ps, ``lane[3].butterfly.s3_y1_left_im[0]$_SDFF_PN0_``  23.0 ps, ``lane[3].butterfly.s2_re_rows[119]$_DFF_P_``
       TT      23.6 ps, ``out_ready_pin$_SDFF_PP0_``                       20.0 ps, ``pass_sequencer.write_half[7]$_DFF_P_``
       FF      24.0 ps, ``out_ready_pin$_SDFF_PP0_``                       20.1 ps, ``pass_sequencer.write_half[7]$_DFF_P_``
=====  ======  ==========================================================  ======================================================

Static drop
-----------

The worst VSS point of run 13 lay in the first row above the column of
banks 6 and 7. The core grid kept 2 um from every macro edge, so its M5
straps over that column began at y = 38.3 um, above the row's VSS rail at
37.8 um. That rail reached the grid only at the M5 straps at x = 155.8 and
182.8 um, beside the column, and the BUFx24 at x = 169.9 um drew its
current along 13 um of M1 and M2 rail. The rows above every other macro
column had the same gap, with less current in them. The core grid now keeps
1 um from a macro's north edge (commit 179c5dc), and its VSS straps over
the column start at 37.8 um. The tap change also took bank 4's leaf and its
43 um of wire off ``delaybuf_0_clk``.

Sign-off's static drop at the workload's power (an estimate, because the
macros' power rests on their typical view and the requirements' figures),
with the worst instance of each rail and the current that sign-off gives
it:

====  ======  ==================  ===================================  ===============  ===========
rail  run     worst drop          worst instance                       at (um)          its current
====  ======  ==================  ===================================  ===============  ===========
VDD   run 13  0.7601% (5.32 mV)   ``macro_clock_leaf_bank_2_regfile``  (89.72, 34.29)   41.7 uA
      run 16  0.7617% (5.33 mV)   ``macro_clock_leaf_bank_2_regfile``  (89.72, 34.29)   41.7 uA
VSS   run 13  1.4964% (10.50 mV)  ``delaybuf_0_clk``                   (169.88, 37.80)  43.6 uA
      run 16  0.7959% (5.57 mV)   ``macro_clock_leaf_bank_2_regfile``  (89.72, 34.02)   41.7 uA
====  ======  ==================  ===================================  ===============  ===========

``make ir-map`` draws a rail's drop from a sign-off run
(``scripts/ir_map.py``). The VSS maps of runs 13 and 16, both at full
colour at 1.5%, with a square round the worst instance:

.. image:: ir-vss-13.png

.. image:: ir-vss-16.png

Input ports
-----------

The input port registers sat on six leaves of their own, 5 to 17 ps after
the mean at SS, while their minimum input delay is 0 at the mean. Three
ways of clocking them earlier were tried at the tree stage on the same
placement:

=====  =======  =================================  =============================================================
trial  commit   lead                               outcome at the tree stage (SS, placement estimates)
=====  =======  =================================  =============================================================
14d    244063f  leaf buffer hung on its            leaves 28 to 36 ps earlier, but each moved the net's other
                grandparent net directly           sinks by 4.5 to 6.1 ps, over the 3 ps allowed: all six undone
14e    39afacd  lead buffer, BUFx4 LVT, beside     all six kept, but each leaf came 6 to 18 ps later: with the
                the grandparent's driver           long wire to the leaf the lead was slower than the level it
                                                   skipped, and the latest register moved to +27.7 ps
14f    03189ed  lead buffer, BUFx8 SLVT, kept      five kept, 5 to 11 ps earlier, 0.5 to 0.6 ps of shift on the
                only where the leaf comes earlier  net; one undone
=====  =======  =================================  =============================================================

The third is in the flow (``INPUT_PORT_LEAD``). At the tree stage it
lowered the input ports' hold buffers from 631 to 586 and the whole
stage's from 1,145 to 1,071, and left the tree's spread at SS at -16.1 to
+19.0 ps about the mean (14c: -16.4 to +19.3 ps). The leaves of run 16
(mean arrival about the ``clk`` mean at SS, ps):

===========================  ====================  ======  =====  =======
leaf net                     input port registers  before  after  outcome
===========================  ====================  ======  =====  =======
``clknet_leaf_7_clk_regs``   22 of 23              +17.2   +6.6   kept
``clknet_leaf_6_clk_regs``   30 of 31              +12.6   +5.9   kept
``clknet_leaf_8_clk_regs``   12 of 13              +5.2    +0.1   kept
``clknet_leaf_17_clk_regs``  25 of 28              +12.6   +4.3   kept
``clknet_leaf_15_clk_regs``  30 of 30              +7.8    +0.5   kept
``clknet_leaf_16_clk_regs``  30 of 30              +8.1    +8.2   undone
===========================  ====================  ======  =====  =======

Hold buffers by path class (``make hold-buffers``):

========================  =====  ======  =======  ======  ======
path class                mode   run 13  run 14c  run 16  run 16
                                 final   tree     tree    final
========================  =====  ======  =======  ======  ======
scan stitch link          shift  210     165      164     205
scan enable               shift  7       5        5       6
input port                both   642     631      586     588
register to register      both   154     57       27      33
clk and cfg_clk crossing  both   163     156      157     164
macro input               both   190     131      132     316
total                            1,366   1,145    1,071   1,312
========================  =====  ======  =======  ======  ======

Clock tree
----------

Cells of each tree, counted from the clock port through buffers and clock
gates in the final database:

=======  ===================  ======  ======  =================================
clock    master               run 13  run 16  role
=======  ===================  ======  ======  =================================
clk      BUFx24_ASAP7_75t_SL  526     512     tree buffers
         BUFx24_ASAP7_75t_L   0       8       lane 3 butterfly leaves, slowed
         BUFx24_ASAP7_75t_R   0       6       the same, slowed twice
         BUFx4_ASAP7_75t_L    11      21      pad, macro leaves, macro branches
         BUFx8_ASAP7_75t_SL   0       5       input port leads
         ICGx1_ASAP7_75t_R    32      31      clock gates
         ICGx1_ASAP7_75t_L    4       6       clock gates, faster
         ICGx1_ASAP7_75t_SL   1       0
cfg_clk  BUFx24_ASAP7_75t_SL  31      31      tree buffers
         BUFx4_ASAP7_75t_L    7       7       root pads
         ICGx1_ASAP7_75t_R    3       3       clock gates
=======  ===================  ======  ======  =================================

Insertion from the clock pin to the registers, the mean at sign-off in ps
(a BUFx2 on each pin, extracted parasitics):

=======  =====================  =====================
clock    run 13, SS / TT / FF   run 16, SS / TT / FF
=======  =====================  =====================
clk      281.4 / 217.5 / 184.1  281.2 / 217.6 / 184.2
cfg_clk  317.1 / 237.6 / 192.8  317.0 / 237.6 / 192.9
=======  =====================  =====================

The clock network's power at TT at the workload's activity is sign-off's
``clock_power_mw``: 5.57 mW in run 13 and 5.60 mW in run 16.
The target was no rise, and it is missed by 0.031 mW (0.6%). From sign-off's
instance power, the ten macro branches draw 0.066 mW and the five input
port leads 0.049 mW, while the tree's own buffers fell from 5.250 to
5.167 mW (slower flavours on lane 3's leaves, and the long macro wires
moved off them to the branches). No attempt to lower the clock power
was made in this release, so the item stands in ``signoff/pending``
(``clock-power``).

Trials
------

===  =======  ============================  ================================================================
run  commit   what ran                      result
===  =======  ============================  ================================================================
14a  179c5dc  tree stage on run 13's        taps add 0.52 to 0.67 fF and move their nets by 0.22 ps at most;
              placement                     ``clk`` registers -22.4 to +25.6 ps about the mean at SS
14b  179c5dc  ``make cts``, clean checkout  stopped in the tree stage once its tap trials gave 14a's
                                            arrivals; the VSS straps over the bank columns start at 37.78 um
14   500dfb3  ``make signoff                SIGNOFF FAIL: each branch buffer and its output net had one
              SIGNOFF_ARGS=--record``,      name, which a Verilog netlist cannot hold, so gate simulation,
              clean checkout                equivalence and six other checks failed, and four own steps;
                                            timing passed (setup +32.7 ps, hold +4.7 ps, port-register
                                            spread 23.6 ps, no ECO swap)
14c  500dfb3  tree stage on 14b's           -16.4 to +19.3 ps at SS after the branch balance; 1,145 hold
              placement                     buffers at the tree stage, 631 of them on input ports
14d  244063f  input leaves hung on          all six undone, 4.5 to 6.1 ps of shift on the net
              their grandparent net
14e  39afacd  input leads, BUFx4 LVT        leaves 6 to 18 ps later; +27.7 ps at SS; 1,124 hold buffers
14f  03189ed  input leads, BUFx8 SLVT       five kept; -16.1 to +19.0 ps at SS; 1,071 hold buffers, 586 on
                                            input ports
15   c6767b6  ``make signoff``, clean       stopped in the tree stage once run 14 showed the netlist
              checkout                      fault
16   bb0815c  ``make signoff                SIGNOFF PASS (28 passed), all 15 steps passed; setup
              SIGNOFF_ARGS=--record``,      +30.0 ps, hold +3.3 ps, port-register spread 23.0 ps
              clean checkout
16r  bb0815c  release run (``--release``)   SIGNOFF PASS (29 passed); the 19 recorded
              on run 16's build             figures of ``runs/signoff.csv`` matched
===  =======  ============================  ================================================================

Every trial started from a commit on main. Runs 14a and 14c to 14f ran
the flow's tree stage (``do-cts``) in scratch folders at 4 threads, on
the placement named, and run 14c's tree stage gave the same figures as
run 14's at 8 threads. Run 14b's placement gave the tap trials the same
arrivals as run 13's placement gave 14a. The trial commits 244063f and
39afacd stay in the history, and commit 03189ed replaced their code.

Before and after
----------------

==================================================  =================================  =================================
figure                                              run 13 (4e01659)                   run 16 (bb0815c)
==================================================  =================================  =================================
setup, func SS / TT / FF (ps)                       +31.6 / +193.1 / +264.6            +30.0 / +195.9 / +260.7
setup, shift SS / TT / FF (ps)                      +708.2 / +1306.9 / +1641.2         +745.9 / +1328.6 / +1650.8
hold, both modes, SS / TT / FF (ps)                 +27.4 / +14.9 / +4.2               +24.3 / +14.3 / +3.3
hold buffers in the final database                  1,366                              1,312
cells after synthesis / flip-flops                  49,196 / 6,554                     49,196 / 6,554
placed cells / cell area (um2)                      50,928 / 7,541.0                   50,905 / 7,540.0
starting utilization (frozen outline)               45.28%                             45.28%
SLVT share of cells                                 7.0%                               7.0%
power, TT workload (sign-off)                       84.85 mW                           84.91 mW
clock network power, TT workload (sign-off)         5.57 mW                            5.60 mW
engine power SS / TT / FF (``make power-corners``)  28.81 / 30.46 / 36.10 mW           28.83 / 30.52 / 36.16 mW
static drop, VSS / VDD                              1.4964% / 0.76%                    0.7959% / 0.76%
port-register spread (sign-off goal)                27.2 ps                            23.0 ps
cfg_clk less clk at cfg_bridge, SS / FF             18.6 / -2.9 ps                     17.4 / -3.5 ps
clock insertion, clk, SS / TT / FF (ps)             281.4 / 217.5 / 184.1              281.2 / 217.6 / 184.2
clock insertion, cfg_clk, SS / TT / FF (ps)         317.1 / 237.6 / 192.8              317.0 / 237.6 / 192.9
clock slew at TT, worst                             32.2 ps                            33.8 ps
pin window at FF, BUFx2 / ideal pins (ps)           -35.1 to +32.3 / -33.2 to +32.5    -38.2 to +31.1 / -36.3 to +31.5
pin window at TT (ps)                               -73.1 to +41.0 / -70.6 to +41.9    -75.0 to +39.3 / -72.5 to +40.3
pin window at SS (ps)                               -125.0 to +55.4 / -121.4 to +56.7  -127.1 to +52.1 / -123.4 to +53.5
global route                                        no overflow, 20.62%                no overflow, 20.68%
routed wire length / router and DRC violations      408,656 um / 0, 0                  410,252 um / 0, 0
ECO swaps, func / shift                             7 / 1                              0 / 1
==================================================  =================================  =================================

The power and drop figures rest on the macros' typical view and the
requirements' macro power, so they are estimates, as in run 13.

CI (``.ci/run`` on a clean checkout of commit 937a78f, with an empty home
folder and nothing else running on the 15-core machine) passed all 18 steps
in 829 s, 13.8 minutes. At release 1.2 it was timed only beside other runs,
at 19.8 and 20.1 minutes.

Worst paths of run 16
---------------------

Sign-off, func, SS, the five worst setup paths::

    0.0300  pass_sequencer.index[2]$_SDFF_PP0_ -> read_xbar.read_row[7]$_DFF_P_
    0.0324  pass_sequencer.index[2]$_SDFF_PP0_ -> read_xbar.read_row[12]$_DFF_P_
    0.0340  lane[3].butterfly.s3_re_carry_row[1]$_DFF_P_ -> lane[3].butterfly.s4_y1_re[20]$_DFF_P_
    0.0359  read_xbar.a[32]$_DFF_P_ -> lane[1].butterfly.s1_multiplicand_re[15]$_DFF_P_
    0.0402  lane[2].butterfly.s4_y0_im[2]$_DFF_P_ -> lane[2].butterfly.y0[24]$_DFF_P_

and FF, the five worst hold paths in the functional mode::

    0.0033  in_valid -> in_valid_pin$_SDFF_PP0_
    0.0039  out_stage.entry[4].data[66]$_DFF_P_ -> out_stage.out_data[66]$_DFFE_PP_
    0.0046  out_stage.entry[4].data[17]$_DFF_P_ -> out_stage.out_data[17]$_DFFE_PP_
    0.0046  out_stage.entry[4].data[7]$_DFF_P_ -> out_stage.out_data[7]$_DFFE_PP_
    0.0047  out_stage.entry[4].data[47]$_DFF_P_ -> out_stage.out_data[47]$_DFFE_PP_

The worst setup path is the pass sequencer's index into the read
crossbar's row select, 30.0 ps at SS against run 13's +31.6 ps on a
crossbar to butterfly path. The worst hold paths are the input port
``in_valid`` into its port register and the output stage's entry to
output register links, and no crossing between the clocks is among them.

Not done
--------

- The clock network's power at TT is 5.601 mW against run 13's 5.570 mW,
  0.031 mW over the target of no rise (see Clock tree). Nothing was tried
  to lower it; a smaller branch buffer and fewer leads are the obvious
  trials. It stands in ``signoff/pending``.
- Hold buffers on macro inputs rose from 190 to 316 in the final
  database (132 after the tree stage). The ECO and global route stages
  added them; their cause was not traced.
- The tree stage balances the branches on placement estimates. The
  early side lost about 7 ps to extraction (lane 3's butterfly at -16.1 ps
  in the tree stage, -23.0 ps at sign-off at SS), so the 25 ps target is
  met by 2.0 ps.
- The tree stage's own drop reading feeds every M7 strap and uses the
  timer's default activity. It reads 3.3% at logic cells and does not
  show the clock hot spot, so only sign-off's reading judged the drop.
- The macro tap search takes about 20 tries of 10 to 20 s each, which
  made the tree stage 13 minutes long at 8 threads.
