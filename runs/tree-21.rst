Tree stage and early branches, runs 20 and 21
=============================================

Runs 20 and 21 lay out release 1.5 again, whose RTL is that of run 19.
Run 19 missed three sign-off checks (see ``runs/reset-19.rst``), and each
came from the tree stage: the clock slew and the port-register spread at
lane 0's butterfly registers, and hold at FF on four input port paths. Both
runs are ``make signoff SIGNOFF_ARGS=--record`` in run 19's checkout, so
synthesis, the floorplan and placement were kept by their content keys and
are run 19's.

Branch balance
--------------

The tree stage's branch balance read every round's arrivals without a new
parasitic estimate. A buffer of another size drops its nets' estimate, so
its registers read early, and the balance shrank lane 0's branch buffer
from BUFx12f to BUFx4f RVT over three rounds. The same round could also
speed up a clock gate for one late register and slow it again for an early
one below it, as it did to ``lane[1].butterfly.pipeline_gate``.

Commit f2aa3ac estimates the parasitics at the start of every round, leaves
a cell that a round has sped up alone for the rest of that round, and puts
back a slowed cell whose loads then see more than 70 ps of slew at SS (about
47 ps at TT before routing, against the 60 ps limit). In run 20 the guard
refused the branch buffer's step to BUFx6f::

  branch balance: clkbuf_1_0__f_lane[0].butterfly.gated_clk BUFx6f_ASAP7_75t_R -> BUFx12f_ASAP7_75t_R, back for 106.1 ps of slew at its loads
  branch balance: registers from -32.4 to +26.4 ps about the mean at the slow corner

Run 19's balance had ended at -28.5 to +33.4 ps on its bare readings, and
its tree report gave the latest ``clk`` register 73.2 ps after the mean at
SS, where run 20's gives 26.4 ps.

Input port hold
---------------

Run 19's input port paths were repaired to the 10 ps hold margin at
global route and missed hold by 0.7 ps at FF once routed, so they lost up
to 10.7 ps to the routed wires. The same commit repairs the core's input
ports (``rst_n``, ``in_valid``, ``in_first``, ``in_data`` and
``out_ready``) from the tree stage on with their minimum input delay 10 ps
below sign-off's, which the later stages take from the tree stage's
constraints. Sign-off's constraints are unchanged. The input ports took 594
hold buffers, against 545 in run 19, and the worst of them at FF in run 20
was ``scan_in[0]`` to ``in_data_pin[28]`` at +7.7 ps in the shift mode.
The extra delay costs setup where an input feeds logic before a register.
The sample inputs' worst setup slack at SS fell from 89.3 ps in run 19 to
46.2 ps in run 21, on ``out_ready`` to ``out_stage.credits[2]`` behind two
RVT hold buffers.

Run 20
------

Run 20 met every limit and failed only on its pending list and on one goal::

  FAIL  slack        36 of 37 items passed, 520 s
          fail pending/hold/*/FF: nothing fails under the pending row cdeq_engine:slack:hold/*/FF: remove the row
  FAIL  clocks       16 of 18 items passed, 811 s
  OPEN  goals        2 of 3 items passed, 0 s
          fail port_skew_ns: 0.031228 (at most 0.03) [open: ...]

The goal's register was ``lane[0].butterfly.s2_re_rows[109]``, 31.2 ps
before the mean at SS. It hangs on lane 0's branch buffer, which the tree
stage had left at BUFx12f RVT, because the guard above refused a smaller
one.

Early branches in the ECO
-------------------------

The ECO stage already made a late gated branch's clock gate faster.
Commit 9ae7c22 adds the other side in the functional mode. A register more
than 25 ps before the mean at SS gets the next slower flavour of the lowest
clock cell above it that has one. The swap is undone when that cell's loads
pass 80 ps of slew at SS or the latest register moves past the limit. In
run 21 it slowed the buffer under each of the two early butterfly gates
twice::

  earliest clk register 33.9 ps under the mean at the slow corner
  clkbuf_0_lane[0].butterfly.gated_clk BUFx12f_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_L
  clkbuf_0_lane[1].butterfly.gated_clk BUFx12f_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_L
  earliest clk register 29.8 ps under the mean at the slow corner
  clkbuf_0_lane[0].butterfly.gated_clk BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R
  earliest clk register 25.2 ps under the mean at the slow corner
  clkbuf_0_lane[1].butterfly.gated_clk BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R
  earliest clk register 23.7 ps under the mean at the slow corner
  func, routed: setup 25.6 ps, hold 0.6 ps, 0 slew and 0 capacitance violations
  lane[0].butterfly.partner.rows[12]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
  func, after the eco: setup 25.6 ps, hold 4.6 ps, 0 slew and 0 capacitance violations

The later lane 1 clock cut hold on a scan path from lane 0 into lane 1,
which the stage's own hold step mended with an RVT capture flip-flop.
``make eco`` ran first on its own, and ``make signoff`` then reran only the
stages after it. The pending rows of the three checks that now pass and of
the goal were removed (commit a83fe81) before the sign-off step started.

Run 21
------

::

  PASS  slack        36 of 36 items passed, 338 s
  PASS  clocks       16 of 16 items passed, 619 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS cdeq_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The port-register goal is met with 1 ps to spare. Its worst register is now
on the late side, ``pass_sequencer.result_row[18]`` at 29.1 ps after the
mean at FF in the shift mode, and ``pass_sequencer.slot_stage[30]`` sets the
functional mode's 26.9 ps at SS.

===================================  ======================  ======================
figure                               run 19                  run 21
===================================  ======================  ======================
sign-off verdict                     FAIL                    PASS (28 passed)
setup slack, SS                      +8.1 ps                 +25.6 ps
hold slack, FF                       -0.7 ps (4 endpoints)   +4.6 ps
port-register spread                 51.6 ps                 29.1 ps
clock slew, TT                       96.6 ps                 49.4 ps
clock network power, TT              3.379 mW                3.422 mW
hold buffers (input ports, macros)   938 (545, 16)           950 (594, 18)
clk insertion, SS / TT / FF          263.0 / 197.7 /         265.9 / 199.1 /
                                     162.3 ps                163.0 ps
trees at ``cfg_bridge``, SS / FF     6.9 / -5.9 ps           14.6 / -2.5 ps
static drop, VSS / VDD               0.78% / 0.76%           0.78% / 0.76%
SLVT share                           7.1%                    7.0%
cells, area after the ECO            50,903, 7,430.3 um2     50,896, 7,431.4 um2
===================================  ======================  ======================

Every project check on run 21's layout passed, so ``make signoff`` passed
15 of 15 steps: four-state, scan shift of all 16 chains, Vt mix (SLVT
7.0%), the trees at ``cfg_bridge``, the floorplan with the LEF view
(45.21%), the gap-end proof, the butterfly and half select equivalences,
the write mask proof, power at every corner (cells 12.17, 14.09 and 18.59 mW
at SS, TT and FF), the clock-pin window (-32.7 to +29.6 ps at FF with a
BUFx2 on each pin) and the bad inputs of each. Run 21r, ``signoff run
signoff/cdeq_engine.toml --release`` in the same checkout, passed 29
checks, and its record check found run 21's figures in
``runs/signoff.csv``::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS cdeq_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What stays open: the port-register spread misses the project's own 25 ps
target, and the ECO now swaps clock buffers as well as clock gates. The
balance's slew guard and the ECO's early-branch step were each seen acting
in these runs, but no run was made with either one left out.
