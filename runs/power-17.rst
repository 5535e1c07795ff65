Clock network power and macro input hold, run 17
================================================

Run 17 is the sign-off of release 1.4. Release 1.3 (run 16) met every
requirement, but its clock network drew 5.601 mW at TT, a third of the
standard cells' 16.92 mW, and the release's target of no rise over run 13
was missed. Its hold buffers on macro inputs had also risen from 132 after
the tree stage to 316 in the final database, for a reason not traced.
Release 1.4 sizes the tree's buffers to their load and keeps the macro
clocks' input hold clear of the change at global route. The outline, pin
order, RTL and locked limits are those of release 1.3.

Where the clock power went
--------------------------

``make clock-power`` (``scripts/clock_power.tcl``, commit cca7dde) walks
each clock's network from its port through buffers, inverters and clock
gates on a sign-off run's layout, extracted parasitics and workload, and
splits each cell's power by part. Its sum must equal the timer's clock
group, which is sign-off's ``clock_power_mw``. A trunk cell sits above the
clock gates, a branch below a gate without driving registers, and a leaf
drives registers. Delay buffers are the builder's latency balancing, and
dummy loads are the builder's load balancing cells on leaf nets. Switching
power is split over the pins and the wire that a cell drives. Run 16 and
run 17 at TT (mW):

=======================  =============  ======================  =====  =============  ======================  =====
part                     run 16, cells  internal / pins / wire  total  run 17, cells  internal / pins / wire  total
=======================  =============  ======================  =====  =============  ======================  =====
clock pin pads           8              0.010 / 0.005 / 0.004   0.019  8              0.010 / 0.006 / 0.004   0.019
trunk (above the gates)  25             0.389 / 0.102 / 0.079   0.572  25             0.136 / 0.087 / 0.083   0.307
branch (below a gate)    70             0.242 / 0.148 / 0.057   0.455  70             0.111 / 0.109 / 0.059   0.284
leaf (drives registers)  435            2.339 / 0.811 / 0.321   3.517  435            0.770 / 0.811 / 0.321   1.925
delay buffers            24             0.387 / 0.052 / 0.055   0.495  39             0.286 / 0.068 / 0.057   0.414
dummy loads              333            0.125 / 0.000 / 0.000   0.127  333            0.148 / 0.000 / 0.000   0.152
clock gates              40             0.024 / 0.010 / 0.001   0.036  40             0.025 / 0.010 / 0.001   0.037
macro branches           10             0.022 / 0.003 / 0.041   0.066  10             0.022 / 0.003 / 0.053   0.077
macro leaves             10             0.022 / 0.241 / 0.002   0.265  10             0.022 / 0.241 / 0.002   0.265
input port leads         5              0.028 / 0.007 / 0.014   0.049  3              0.017 / 0.003 / 0.008   0.029
all                      960            3.589 / 1.378 / 0.573   5.601  973            1.548 / 1.340 / 0.587   3.507
=======================  =============  ======================  =====  =============  ======================  =====

The same cells by part, with their loads and the worst output slew from
the same reading at TT and at SS (``runs/clock-power-16.txt`` and
``runs/clock-power-17.txt`` give them level by level):

=======================  ======  =====  =======================  ===================  ==========================  ================================
part                     run     cells  sizes                    fanout, mean (most)  pin / wire load, mean (fF)  output slew, worst, TT / SS (ps)
=======================  ======  =====  =======================  ===================  ==========================  ================================
clock pin pads           run 16  8      BUFx4 8                  1.2 (2)              1.7 / 1.0                   29.0 / 41.6
                         run 17  8      BUFx4 8                  1.5 (4)              1.8 / 1.0                   31.0 / 44.9
trunk (above the gates)  run 16  25     BUFx24 25                3.6 (9)              8.3 / 6.0                   27.4 / 35.2
                         run 17  25     BUFx12f 16, BUFx6f 9     3.5 (9)              7.2 / 6.3                   30.5 / 42.2
branch (below a gate)    run 16  70     BUFx24 70                6.2 (16)             16.0 / 5.6                  32.9 / 41.2
                         run 17  70     BUFx12f 70               6.2 (16)             13.4 / 5.7                  37.0 / 51.2
leaf (drives registers)  run 16  435    BUFx24 435               15.8 (31)            9.3 / 4.0                   20.7 / 27.4
                         run 17  435    BUFx12f 288, BUFx6f 147  15.8 (31)            9.3 / 4.0                   36.7 / 54.7
delay buffers            run 16  24     BUFx24 24                1.9 (4)              4.2 / 4.3                   17.2 / 23.7
                         run 17  39     BUFx12f 39               1.6 (4)              3.4 / 2.8                   21.2 / 29.7
macro branches           run 16  10     BUFx4 10                 1.0 (1)              0.6 / 7.7                   37.7 / 57.0
                         run 17  10     BUFx4 10                 1.0 (1)              0.6 / 9.8                   43.6 / 67.0
macro leaves             run 16  10     BUFx4 10                 1.8 (2)              45.0 / 0.3                  109.1 / 164.5
                         run 17  10     BUFx4 10                 1.8 (2)              45.0 / 0.3                  109.3 / 164.8
input port leads         run 16  5      BUFx8 5                  1.0 (1)              2.5 / 5.1                   15.6 / 21.9
                         run 17  3      BUFx8 3                  1.0 (1)              2.1 / 5.1                   15.2 / 21.5
=======================  ======  =====  =======================  ===================  ==========================  ================================

The leaves drew 3.52 mW, 63% of the whole, and 2.34 mW of that was the
internal power of 435 BUFx24s. A leaf's net carried 9.3 fF of pins and
4.0 fF of wire on average (31 sinks and 25.8 fF at most), which the
BUFx24 drove at 27 ps of slew at SS, far from the 60 ps that sign-off
allows at TT. The 24 delay buffers, each on a net of 1 to 4 sinks, drew
0.49 mW, more for each cell than a leaf, because they sit above the clock
gates and switch in every cycle.

The tree's buffers
------------------

From the kit's Liberty at 20 ps of input slew, a BUFx6f SLVT drives 25 fF
at 47 ps of slew and 34 ps of delay at SS (32 and 25 ps at TT), against
24 and 28 ps for the BUFx24, for 1.8 fJ a cycle of internal energy at TT
instead of 7.7 fJ, and with 1.30 fF of input capacitance instead of 2.54.
A BUFx12f drives the 5 to 20 fF of the upper levels at 11 to 25 ps of
slew at SS. The
builder now takes ``BUFx6f_ASAP7_75t_SL`` for its leaves and
``BUFx12f_ASAP7_75t_SL`` for the root, the levels above and the delay
buffers (``CTS_ARGS``, commit 0e7d0c3). The cluster size and diameter stay
at 30 registers and 20 um, since the largest leaf load of run 16 is within
what the BUFx6f drives under the slew limit.

The smaller leaves changed the balance of the gated branches. On run 16's
placement (trial 17a) the branch balance left seven ungated leaves of
``clk_regs``, two of them input port leaves, with 22 to 30 registers each,
later than the 18 ps limit at SS and with no clock gate above them to make
faster. A late leaf with no gate now gets
a faster flavour or, where it is SLVT already, the next larger buffer, and
an early leaf already in the slowest flavour the next smaller one (commits
d83e12d and 9b6a28e). In run 17 the first made 12 leaves BUFx12f, and the
second was never needed.

Macro input hold
----------------

All 184 of run 16's added hold buffers on macro inputs came from the
global route stage's repair, and none from detailed route, the ECO or
finish. Replaying that stage's commands on run 16's tree-stage database
gave its log's figures exactly, -7.004 ps worst and -145.451 ps total
before the repair, and the same 241 buffers. The tree stage had moved each
macro clock later by what the ninth least input hold left over the 10 ps
repair margin (33 to 74 ps), so 158 macro inputs sat between 10 and 15 ps.
Global route then read them 13.4 ps worse on average (25 ps at worst):

====================================================  =======  ======  ======
change from the tree stage to global route, 259 pins  mean     least   most
(ps)
====================================================  =======  ======  ======
hold slack                                            -13.39   -25.22  -0.75
launching register's clock (early)                    +6.34    +4.78   +26.85
data path, clock pin to macro pin                     -10.15   -26.29  +1.45
macro's clock (late)                                  +9.60    +4.93   +13.98
====================================================  =======  ======  ======

The long last wires into the macro pins are faster in the global route
estimate, and the macro clocks arrive later there than their launching
registers' clocks. The coefficient memories took 102 of the buffers, on
their write data from ``cfg_bridge``, and bank 7 took 40. The macros'
leaves and branches were neither resized nor moved. The tree stage now
keeps 15 ps over the repair margin on macro inputs
(``MACRO_HOLD_ALLOWANCE_PS``, commit d83e12d). The taps and leads of run 17
(``4_clock_tree.rpt``, placement estimates):

======================  ========================  ==========  =========  =============  =================  =================
macro                   tap net                   load added  shift, SS  lead, SS / FF  setup in, SS,      input hold, FF,
                                                  (fF)        (ps)       (ps)           after repair (ps)  after repair (ps)
======================  ========================  ==========  =========  =============  =================  =================
``bank_0.regfile``      ``clk_padded_0``          0.57        0.88       15.1 / 17.6    189.0              12.4
``bank_1.regfile``      ``clk_padded_0``          0.52        0.81       29.3 / 26.7    169.8              18.0
``bank_2.regfile``      ``clknet_1_0__leaf_clk``  0.52        0.31       36.0 / 30.8    197.0              24.4
``bank_3.regfile``      ``delaynet_26_clk``       0.52        0.28       28.5 / 24.8    177.0              23.6
``bank_4.regfile``      ``delaynet_26_clk``       0.52        0.27       7.5 / 11.9     222.7              19.4
``bank_5.regfile``      ``delaynet_11_clk``       0.64        0.35       -10.1 / 2.4    326.7              18.4
``bank_6.regfile``      ``clknet_leaf_7_clk``     0.71        0.67       -11.6 / 3.9    335.4              13.5
``bank_7.regfile``      ``delaynet_3_clk``        0.52        0.28       -13.3 / 2.6    341.4              19.1
``coef_store.coef[0]``  ``delaynet_27_clk``       0.53        0.29       -9.5 / -5.0    237.7              22.7
``coef_store.coef[1]``  ``delaynet_5_clk``        0.85        0.59       -43.9 / -23.3  218.5              11.5
======================  ========================  ==========  =========  =============  =================  =================

Every tap adds 0.52 to 0.85 fF and moves its net's other sinks by 0.88 ps
at most, within the 3 ps allowed. Banks 0 and 1 tap the clock pad's output
net, the earliest net of the tree, and still lead their registers by less
than the 50 ps first aimed at (16.6 and 25.8 ps at FF before the move).

Hold buffers by path class (``make hold-buffers``), after the tree stage
and in the final database:

===========================  =====  ======  ======  ======
path class                   run 16         run 17
---------------------------  -------------  --------------
                             tree   final   tree    final
===========================  =====  ======  ======  ======
scan stitch link (shift)     164    205     106     134
scan enable (shift)          5      6       5       8
input port                   586    588     551     552
register to register         27     33      25      34
clk and cfg_clk crossing     157    164     136     143
macro input                  132    316     17      38
total                        1,071  1,312   840     909
===========================  =====  ======  ======  ======

Global route added 69 hold buffers in run 17 (241 in run 16), 21 of them
on macro inputs, and the ECO and later stages added none.

Port-register spread
--------------------

The target was met in run 16 by 2.0 ps and is missed in run 17. Sign-off
read the latest ``clk`` register, ``pass_sequencer.slot_index[28]$_DFF_P_``
on an ungated leaf of ``clk_regs``, 27.9 ps after the mean at SS, against
25 ps, and the ECO swapped the clock gate of bank 1's read branch to SLVT,
which did not move that register. The specification's 30 ps holds.

==================================================  ==============  ==============
``clk`` registers about the mean (ps)               run 16          run 17
==================================================  ==============  ==============
tree stage, branch balance's last reading, SS       -17.6 to +17.5  -17.7 to +18.0
tree stage report before repair, SS                 -16.1 to +19.0  -17.6 to +20.8
ECO, latest over the mean, SS, routed               +20.3           +27.2
ECO clock gate swaps                                0               1
sign-off goal ``port_skew_ns``                      23.0            27.9
==================================================  ==============  ==============

Most of the gap between the balance's last reading and the report that
follows it comes from a fault in the balance. In run 17 the balance made 12 late ungated leaves BUFx12f.
``replace_cell`` to a cell of another size drops the parasitic estimate of
the nets at its pins, and the balance estimated parasitics only once,
before its first round, so it read each resized leaf with bare pins. On
trial 17e's database a leaf of lane 2's butterfly read its register at
275.7 ps at SS straight after a resize, and at 307.8 ps once the
parasitics were estimated again (back at its own size, 286.4 and
317.9 ps). Flavour swaps keep the footprint, and their readings were
right. The balance therefore stopped on leaves that only looked balanced,
and the routed layout spread them further. Balancing to 13 ps (trial 17e,
which also slowed the buffer above an early gated leaf) made it worse on
the late side for the same reason, and run 18 at that commit was stopped.
Trial 17f estimates the parasitics again in every round. Its readings then
agreed with the report (-17.8 to +27.7 ps at SS in both), and they show
what the stale ones hid. The late side is four ungated leaves of
``clk_regs`` (``clkbuf_leaf_10``, ``_11``, ``_26`` and ``_27``), which the
balance made BUFx24 without bringing them under +27.7 ps. Their lateness
lies above the leaves. The whole register tree ``clk_regs`` hangs behind a
chain of eight of the builder's delay buffers (``delaybuf_28_clk`` to
``delaybuf_35_clk``, BUFx12f), which its latency balancing put there and
which the balance does not change. Taking one of them out at the tree
stage is the next trial. Release 1.4 keeps run
17's balance, and the item stands in ``signoff/pending``
(``port-spread``).

Trials
------

===  =======  ===========================  =============================================================
run  commit   what ran                     result
===  =======  ===========================  =============================================================
17a  0e7d0c3  tree stage on run 16's       clock network 3.47 mW (the tree stage's reading, run 16:
              placement: BUFx6f leaves,    5.65 mW); ``clk`` registers -19.0 to +23.3 ps about the mean
              BUFx12f upper levels, SLVT   at SS, seven ungated leaves late; 902 hold buffers, 60 on
                                           macro inputs
17b  7a97397  the same in LVT              3.17 mW; -25.5 to +20.3 ps, the early branches already in
                                           the slowest flavour; 954 hold buffers; dropped
17c  d83e12d  SLVT again, late ungated     stopped in the tree stage, whose branch balance had
              leaves made larger, macro    given 17d's figures
              hold allowance
17d  9b6a28e  17c and the smaller early    3.55 mW; -17.7 to +18.0 ps; 840 hold buffers, 17 on macro
              leaf, tree stage and         inputs, and 909 (38) after global route, no overflow
              global route
17   9b6a28e  ``make signoff               SIGNOFF PASS (28 passed), all 15 steps passed; clock network
              SIGNOFF_ARGS=--record``,     3.507 mW; port-register spread 27.9 ps, and the ECO swapped
              clean checkout               one clock gate
17r  9b6a28e  release run (``--release``)  SIGNOFF PASS (29 passed), the recorded figures matched
              on run 17's build
17e  462e4d9  tree stage, branches         the balance read -15.9 to +15.0 ps, but the tree stage's
              balanced to 13 ps, early     report -13.1 to +23.4 ps; 857 hold buffers
              gated leaves slowed from
              the buffer above
18   462e4d9  ``make signoff               stopped in detailed routing once 17e had shown its late side;
              SIGNOFF_ARGS=--record``,     its tree stage gave 17e's figures
              clean checkout
17f  1d04a18  tree stage, parasitics       -17.8 to +27.7 ps at SS in the balance's own reading and in
              estimated again in every     the report alike; the late ungated leaves made BUFx24 and
              round of the balance         still late; 3.61 mW
===  =======  ===========================  =============================================================

Every trial started from a commit on main. Runs 17a to 17f ran the
flow's tree stage (``do-cts``) on run 16's placement in scratch folders at
4 threads, and 17d the global route stage as well. Run 17's
placement was identical to run 16's, byte for byte, and its tree stage and
global route gave 17d's figures exactly at 8 threads. The clock powers of
the trials are the tree-stage reading (``make clock-power
CLOCK_POWER_DB=...``: placement estimate, run 16's workload), which read
run 16's own tree stage at 5.646 mW against sign-off's 5.601 mW.

Before and after
----------------

===========================================================  =========================================================================  =========================================================================
figure                                                       run 16 (bb0815c)                                                           run 17 (9b6a28e)
===========================================================  =========================================================================  =========================================================================
setup, func SS / TT / FF (ps)                                +30.0 / +195.9 / +260.7                                                    +35.8 / +201.9 / +269.2
setup, shift SS / TT / FF (ps)                               +745.9 / +1328.6 / +1650.8                                                 +734.5 / +1327.3 / +1661.8
hold, func SS / TT / FF (ps)                                 +24.3 / +14.3 / +3.3                                                       +24.8 / +15.8 / +3.1
hold, shift SS / TT / FF (ps)                                +24.3 / +14.3 / +3.3                                                       +24.8 / +15.8 / +3.1
hold buffers, total / on macro inputs                        1,312 / 316                                                                909 / 38
cells after synthesis / flip-flops                           49,196 / 6,554                                                             49,196 / 6,554
placed cells / cell area (um2)                               50,905 / 7,540.0                                                           50,487 / 7,400.1
starting utilization (frozen outline)                        45.28%                                                                     45.28%
SLVT share of cells                                          7.0%                                                                       7.1%
clock network power, TT workload (sign-off)                  5.601 mW                                                                   3.507 mW
power, TT workload (sign-off)                                84.91 mW                                                                   82.81 mW
standard cells' power SS / TT / FF (``make power-corners``)  15.23 / 16.92 / 22.56 mW                                                   12.71 / 14.83 / 19.56 mW
engine power SS / TT / FF (``make power-corners``)           28.83 / 30.52 / 36.16 mW                                                   26.31 / 28.43 / 33.16 mW
static drop, VSS / VDD                                       0.79586% / 0.76171%                                                        0.79214% / 0.75657%
worst drop instance, VSS / VDD                               ``macro_clock_leaf_bank_2_regfile`` / ``macro_clock_leaf_bank_2_regfile``  ``macro_clock_leaf_bank_2_regfile`` / ``macro_clock_leaf_bank_2_regfile``
port-register spread (sign-off goal)                         23.0 ps                                                                    27.9 ps
cfg_clk less clk at cfg_bridge, SS / FF                      17.4 / -3.5 ps                                                             11.9 / -2.6 ps
clock insertion, clk, SS / TT / FF (ps)                      281.2 / 217.6 / 184.2                                                      257.2 / 193.2 / 158.8
clock insertion, cfg_clk, SS / TT / FF (ps)                  317.0 / 237.6 / 192.9                                                      285.2 / 212.0 / 170.1
clock slew at TT, worst                                      33.8 ps                                                                    42.6 ps
pin window at SS, func / shift (ps)                          -127.1 to +52.1 / -127.1 to +52.1                                          -84.1 to +66.7 / -84.1 to +66.7
pin window at TT, func / shift (ps)                          -75.0 to +39.3 / -75.0 to +39.3                                            -54.0 to +43.6 / -54.0 to +43.6
pin window at FF, func / shift (ps)                          -38.2 to +31.1 / -38.2 to +31.1                                            -32.0 to +28.1 / -32.0 to +28.1
global route                                                 no overflow, 20.68%                                                        no overflow, 20.61%
routed wire length / router and DRC violations               410,252 um / 0, 0                                                          408,143 um / 0, 0
ECO swaps, func / shift                                      0 / 1                                                                      1 / 2
===========================================================  =========================================================================  =========================================================================

The power and drop figures rest on the macros' typical view and the
requirements' macro power, so they are estimates, as in run 16. The
standard cells' power is ``make power-corners``' figure for the cells
alone, and the engine's adds the requirements' macro power. Over 256
engines, run 17's cells save 0.53 W at TT against run 16.

CI (``.ci/run`` on a clean checkout of commit 4821bd7, with an empty home
folder and nothing else running on the 15-core machine) passed all 18 steps
in 839 s, 14.0 minutes (run 16's release: 13.8 minutes).

Worst paths of run 17
---------------------

Sign-off, func, SS, the five worst setup paths::

    0.0358  read_xbar.a[33]$_DFF_P_ -> lane[1].butterfly.s1_multiplicand_re[15]$_DFF_P_
    0.0363  pass_sequencer.slot_stage[5]$_DFF_P_ -> lane[0].factor_stage.cosine_q[4]$_DFF_P_
    0.0376  lane[3].butterfly.s3_im_sum_row[0]$_DFF_P_ -> lane[3].butterfly.s4_y1_im[20]$_DFF_P_
    0.0395  lane[0].butterfly.partner.rows[25]$_DFF_P_ -> lane[0].butterfly.y0[5]$_DFF_P_
    0.0398  pass_sequencer.index[2]$_SDFF_PP0_ -> read_xbar.read_row[7]$_DFF_P_

and FF, the five worst hold paths in the functional mode (the shift mode
gave the same five)::

    0.0031  lane[3].butterfly.s3_im_sum_row[0]$_DFF_P_ -> scan_out[9]
    0.0045  in_data[41] -> in_data_pin[41]$_DFF_P_
    0.0047  in_valid -> in_valid_pin$_SDFF_PP0_
    0.0048  in_data[49] -> in_data_pin[49]$_DFF_P_
    0.0048  out_stage.entry[4].data[18]$_DFF_P_ -> out_stage.out_data[18]$_DFFE_PP_

Setup at SS rose from +30.0 to +35.8 ps. The worst hold path is a scan
chain's last register into its output port, 3.1 ps at FF, and the sample
input ports follow. No crossing between the clocks is among them.

Sign-off's port-register check, the worst ``clk`` register in each mode
and corner, was ``pass_sequencer.slot_index[28]$_DFF_P_`` on an ungated
leaf of ``clk_regs`` at every corner: 27.9 ps late at SS, 27.0 ps at TT and
27.8 ps at FF, in both modes. The ECO's own lines (``5_4_eco_func.rpt``)::

    trees at cfg_bridge: 11.2 ps slow, -1.6 ps fast
    latest clk register 27.2 ps over the mean at the slow corner
    bank_1.read_gate.latch_gate ICGx1_ASAP7_75t_L -> ICGx1_ASAP7_75t_SL
    latest clk register 27.2 ps over the mean at the slow corner
    func, routed: setup 35.8 ps, hold 4.8 ps, 0 slew and 0 capacitance violations
    nothing to mend

Not done
--------

- The port-register spread is 27.9 ps against the 25 ps target, and the
  ECO swapped one clock gate (see Port-register spread). Trial 17f mended
  the balance's reading at the tree stage only, and showed the late side
  behind the register tree's chain of delay buffers, where nothing was
  tried. It stands in ``signoff/pending``.
- The 39 delay buffers are the builder's tree buffer, BUFx12f, and draw
  0.41 mW, the most of any part for each cell. The builder takes no
  buffer of its own for them, and nothing smaller was tried.
- The 333 dummy loads draw 0.15 mW and add their input capacitance to the
  leaf nets. The builder's option to leave them out was not tried.
- The tree stage's clock power reading uses run 16's workload, whose
  activity names a new tree's cells only where their names match run 16's,
  so the others take what their inputs propagate. It read run 16's tree stage 0.045 mW over sign-off.
- The tree stays in SLVT. LVT saved another 0.3 mW at the tree stage
  (trial 17b), but the gated branches could not then be balanced.
- The input port leaves are late in the new tree (+11 to +22 ps at the
  tree stage before their leads), and three of the six leads were undone.
  The input ports still take 552 hold buffers.
- The integration notes' port slacks and timing view figures and the scan
  port slacks were not read again for run 17.
- ``make clock-power`` is not part of ``make signoff``. Its figures in this
  record were run by hand on runs 16 and 17.
