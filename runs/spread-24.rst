Port-register spread at every corner, runs 22 to 24
===================================================

Run 21 signed off release 1.5 with a port-register spread of 29.1 ps, where
release 1.4 had left 27.9 ps. Its worst register was
``pass_sequencer.result_row[18]``, late at FF in the shift mode. Runs 22 to
24 lay out the same RTL again with the flow changed so that its own spread
checks read what sign-off reads. All three are ``make signoff
SIGNOFF_ARGS=--record`` in the checkout of runs 19 to 21, so synthesis, the
floorplan and placement were kept by their content keys.

Cause
-----

Sign-off takes a register's arrival at each corner as the midpoint of its
early and late arrival there, and compares it with the mean of all the
clock's registers, at SS, TT and FF in both modes. The flow read less than
that. The tree stage balanced late arrivals at SS only, and the ECO checked
late arrivals at SS in the functional mode only. Read the way sign-off
reads it, run 21's final database gives (``flow/clock_spread.tcl``, shift
mode)::

  clk registers from -22.0 ps (coef_store.word[170]$_DFF_P_/CLK, slow) to +29.1 ps (pass_sequencer.result_row[18]$_DFF_P_/CLK, fast) about the mean
  registers about their clock's mean (ps): clock, corner, earliest, latest
  clk slow -22.0 +28.1
  clk typical -20.8 +27.8
  clk fast -21.3 +29.1

These are sign-off's own figures for run 21 at each corner. The late
registers were the 697 flip-flops on ``clk``'s ungated tree
(``clk_regs``), 14.3 ps after the mean at SS and 17.8 ps at FF on average,
behind a chain of eight of the tree builder's delay buffers. The latest of
them hung on ``clkbuf_2_0__f_clk_regs``, whose leaves the tree stage had
sized up round after round (BUFx6f to BUFx24), which loaded that buffer
further. The ECO's check for late gated branches found no clock gate above
them and reported 31.1 ps at SS without acting.

Fix
---

Commits 2dfc3b4 to 470a26e change the tree stage and the ECO stage:

- Both load SS, TT and FF and read each register's arrival as sign-off
  does (``SPREAD_SETTINGS``, ``flow/clock_spread.tcl``). The ECO runs its
  balance in the shift and in the functional session.
- A register beyond the limit moves with the highest clock cell above it
  whose registers all lie on its side of the mean at every corner, or else
  with the lowest cell whose registers lie more than half the limit on that
  side where the register is beyond it. The chains run through the clock
  gates up to the port.
- The tree stage may take out one of the builder's delay stages above a
  late subtree, and undoes a round that leaves the worst register further
  out.
- A register that the builder hung on a net above the leaves moves to the
  nearest leaf buffer on that net.
- The ECO reports both clocks at every corner and fails above 30 ps.

Run 22 (commit 2dfc3b4) was stopped in the tree stage's repair, and run 23
(commit 86270f8) in detailed routing, because their tree stages ended at
-30.3 and -29.4 ps at SS. Each time the earliest register was one of two
flip-flops that the builder had hung on a butterfly's level-1 net beside
10 and 12 leaf buffers, ``lane[0].butterfly.s2_re_rows[109]`` and
``lane[1].butterfly.s2_re_rows[59]``. No flavour above them could move them
alone. On run 23's tree, moving them to a leaf took the spread from -29.4
to +19.0 ps to -18.4 to +19.2 ps, and commit 470a26e made that a step of
the tree stage.

The ECO's check, seen failing
-----------------------------

The ECO stage was run in its shift session on run 21's final database with
its balance held off (``ECO_PORT_SKEW_PS=100``) and its limit set to the
project's 25 ps (``PORT_SKEW_LIMIT_PS=25``). It stopped::

  Error: eco.tcl, 276 eco: a register lies 29.1 ps from its clock's mean in shift, over the 25 ps limit, see 5_4_eco_shift.rpt

With the balance on (commit 2dfc3b4), the same session made 91 flavour
swaps on clock buffers of the early side, which moved the mean, and
reached 27.8 ps.

Run 24
------

The tree stage of run 24 (commit 470a26e)::

  stray registers: lane[0].butterfly.s2_re_rows[109]$_DFF_P_/CLK from clknet_1_0__leaf_lane[0].butterfly.gated_clk to clkbuf_leaf_0_lane[0].butterfly.gated_clk
  stray registers: lane[1].butterfly.s2_re_rows[59]$_DFF_P_/CLK from clknet_1_0__leaf_lane[1].butterfly.gated_clk to clkbuf_leaf_4_lane[1].butterfly.gated_clk
  branch balance: registers from -23.6 ps (lane[2].butterfly.s1_multiplicand_re[4]$_DFF_P_/CLK, slow) to +36.7 ps (lane[1].factor_stage.factor[10]$_DFF_P_/CLK, slow) about the mean
  branch balance: delaybuf_22_clk BUFx12f_ASAP7_75t_SL removed
  branch balance: delaybuf_6_clk BUFx12f_ASAP7_75t_SL removed
  branch balance: delaybuf_18_clk BUFx12f_ASAP7_75t_SL removed
  ...
  branch balance: registers from -16.6 ps (lane[2].butterfly.s1_multiplicand_re[4]$_DFF_P_/CLK, slow) to +19.0 ps (lane[1].factor_stage.factor[10]$_DFF_P_/CLK, slow) about the mean

The routed database read -18.7 to +20.6 ps about the mean in both of the
ECO's sessions, within its 25 ps, so the ECO swapped no cell at all::

  clk registers from -18.7 ps (lane[2].butterfly.s1_multiplicand_re[4]$_DFF_P_/CLK, slow) to +20.6 ps (lane[1].factor_stage.factor[21]$_DFF_P_/CLK, slow) about the mean
  registers about their clock's mean (ps): clock, corner, earliest, latest
  clk slow -18.7 +20.6
  clk typical -16.7 +17.5
  clk fast -15.9 +17.1
  func, routed: setup 30.8 ps, hold 6.0 ps, 0 slew and 0 capacitance violations
  nothing to mend

Sign-off read the same 20.6 ps::

  PASS  clocks       16 of 16 items passed, 998 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS cdeq_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  port_skew/shift/SS/clk 0.020647 ns (at most 0.25), lane[1].factor_stage.factor[21]$_DFF_P_/CLK at 0.2796, mean 0.259; 0 of 6354 port registers over
  port_skew/func/SS/clk 0.019718 ns (at most 0.0457), lane[1].factor_stage.factor[23]$_DFF_P_/CLK at 0.2787, mean 0.259; 0 of 188 port registers over

The late side is now ``lane[1].factor_stage``'s gated branch, whose leaf
above the clock gate the tree stage had sized up to BUFx12f. The project's
25 ps target is met at every corner in both modes, so the pending row goes.

=====================================  ======================  ======================
figure                                 run 21                  run 24
=====================================  ======================  ======================
sign-off verdict                       PASS (28 passed)        PASS (28 passed)
port-register spread, worst            29.1 ps (shift, FF)     20.6 ps (shift, SS)
port-register spread, functional       26.9 ps (SS)            19.7 ps (SS)
spread at the tree stage, estimate     -32.4 to +26.4 ps (SS)  -16.6 to +19.0 ps
cells swapped by the ECO               5 (4 clock cells)       none
setup slack, SS                        +25.6 ps                +30.8 ps
hold slack, FF                         +4.6 ps                 +6.3 ps
clock slew, TT                         49.4 ps                 42.0 ps
clk insertion, SS / TT / FF            265.9 / 199.1 /         259.0 / 194.3 /
                                       163.0 ps                159.3 ps
clock network power, TT                3.422 mW                3.256 mW
delay buffers, their power at TT       34, 0.361 mW            31, 0.335 mW
hold buffers (input ports, macros)     950 (594, 18)           888 (559, 19)
setup slack of ``out_ready``, SS       +46.2 ps                +83.6 ps
trees at ``cfg_bridge``, SS / FF       14.6 / -2.5 ps          18.1 / 2.2 ps
static drop, VSS / VDD                 0.78% / 0.76%           0.78% / 0.76%
SLVT share                             7.0%                    6.9%
cells, area after the ECO              50,896, 7,431.4 um2     50,804, 7,421.6 um2
=====================================  ======================  ======================

Every project check on run 24's layout passed, and ``make signoff`` passed
15 of 15 steps: four-state, scan shift of all 16 chains, Vt mix (SLVT
6.9%), the trees at ``cfg_bridge``, the floorplan with the LEF view
(45.21%), the gap-end proof, the butterfly and half select equivalences,
the write mask proof, power at every corner (cells 12.01, 13.93 and 18.35
mW at SS, TT and FF), the clock-pin window (-34.6 to +31.3 ps at FF with a
BUFx2 on each pin) and the bad inputs of each. The whole command took
2 hours 21 minutes, 103 minutes of them the flow from the tree stage on.

Run 24r, ``signoff run signoff/cdeq_engine.toml --release`` in the same
checkout at commit 5ff51a7, which empties the pending list and records run
24's figures in ``runs/signoff.csv``, passed 29 checks, and its record
check found run 24's figures there::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS cdeq_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What was not done: no layout was made with only one of the changes, so
the share of the stray registers, the delay stages taken out and the
corner readings in the result is not measured apart. The ECO's balance and
its second choice of cell did not act in run 24, and were seen acting only
on run 21's database. The flow's readings are compared with sign-off's by
hand in this record, not by a check.
