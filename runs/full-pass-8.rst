Full pass from a clean checkout, run 8
======================================

Run 8 is ``make signoff`` in a fresh clone of commit f3682d8, the frozen
RTL (c546c60) with the frozen outline, on 8 threads. Its flow inputs
(``rtl/``, ``flow/``, ``scripts/``, ``signoff/``) equal those of commit
f6c261a, to which the clone was moved before the sign-off step so that the
whole run took the twelve-run testbench. Run 7, on the RTL before the
drain-ahead and copy-record changes, was stopped in detailed routing to
free its cores for this run.

Placement and scan
------------------

The netlist asks for the same outline as run 5, so the frozen one stands
(45.88% at the floorplan). After the 20% slew margin and 10% capacitance
margin in repair, placement ended at -23.4 ps (TNS -260.2 ps) at SS with
ideal clocks::

    scan stitch: 7035 flip-flops in 16 chains, 15 on clk and 1 on cfg_clk, lengths 456 456 455 456 456 455 456 456 455 456 456 455 456 456 455 200

The copy-record flags add three ``cfg_clk`` flip-flops, so chain 15 is 200
long and a bit leaves it unchanged.

Clock trees
-----------

=========  =========  ================  =========  ================
clock      SS mean    SS min / max      FF mean    FF min / max
=========  =========  ================  =========  ================
clk        371.4 ps   344.5 / 409.0     187.3 ps   171.2 / 219.6
cfg_clk    377.5 ps   367.4 / 385.1     193.4 ps   192.2 / 195.1
=========  =========  ================  =========  ================

::

    clock balance: 8 pad buffers on cfg_clk, a pad adds 25.6 ps slow and 13.3 ps fast
    cfg_bridge registers, clk mean less cfg_clk mean (ps): corner, before padding, after 8 pads
    slow 180.2 -5.8
    fast 95.1 -5.5

The bank leaves arrive 42.0 to 59.4 ps ahead of their launching registers at
FF, the coefficient macros 58.2 and 68.2 ps. Repair after the tree added
3,968 cells and left +0.1 ps setup and +14.8 ps hold in the flow's view.

Global route
------------

No overflow on any layer (19.2% of the resources used, M7 at 0.5%). Repair
found 7 slew violations (13 buffers) and 80 setup endpoints, and ended at
-0.4 ps.

Detailed route and finish
-------------------------

The router left 17,896 violations after its first pass and none after its
later optimization passes (2,542 after the next, 1,787 after the third),
1 h 32 min on 8 threads while other runs shared the machine; the whole flow
step took 2 h 40 min. Antenna check: no net or pin violation. The flow's
final report, on its own extraction at SS, gives +11.5 ps setup and no
negative slack; ``report_clock_min_period`` reads 902.5 ps for ``clk``.

The hand-off views were written by ``make views`` (LEF, DEF, GDS, netlist,
SPEF, both SDCs, and a Liberty view for each corner in a session of its
own). Without the ports' driving cell, the fast view's own report shows
four ``cfg_clk`` hold paths into ``axi_regs.s_axi_rdata`` registers up to
2.8 ps short; the chip's drive on the address inputs adds to them, and
sign-off judges the block with its driving cell.

.. image:: layout-8.png

Own checks on the final layout
------------------------------

===============  ==============================================================
check            result
===============  ==============================================================
scan shift       16 chains of 7,035 flip-flops shift with their listed length
                 and inversion (976 cycles, 259 s)
four-state       no control output unknown after the resets, 535 cycles
Vt mix           SLVT 5.3% of 54,120 standard cells (LVT 20.4%, RVT 74.4%)
utilization      49.5%: 7,923 um2 of cells without taps and fill, 5,056 um2
                 of macros, over the 26,211 um2 core
inter-tree skew  ``cfg_clk`` less ``clk`` at the ``cfg_bridge`` registers:
                 21.1 ps at SS (limit 30), 8.8 ps at FF (limit 15)
===============  ==============================================================

Sign-off
--------

``signoff run signoff/cdeq_engine.toml`` ran whole, in modes ``func`` and
``shift`` at SS, TT and FF, in 35 minutes::

    SIGNOFF FAIL cdeq_engine (not signed off): 20 passed; failed: rtl, grid, power, ir, slack, clocks, electrical; open: gatesim, record

Five of the failed checks (rtl, grid, power, ir, electrical) passed their
items and failed only because ``signoff/pending`` still held run 6's rows
for them; those rows are removed. The netlist now matches the RTL, the
supply pins of the clock leaves and pad buffers are on the grid, and no pin
is over its slew limit after the 20% margin. What stays open:

=========  ===================================================================
check      miss and cause
=========  ===================================================================
gatesim    the 24 runs from all ones fail: before the core reset reaches the
           bank port registers, a bank sees a read and a write of one row at
           the first edge, and its model stops. The random starts pass.
slack      hold -0.6 ps at FF on one endpoint, the SI pin of
           ``read_xbar.b[105]``
clocks     61.4 ps of clock slew at TT on ``read_xbar.b[105]/CLK``, at the
           far end of a leaf whose 22 sinks span 91 um
record     no ``runs/signoff.csv`` yet
=========  ===================================================================

Figures:

=================================  ===========================
setup slack, func, SS              +11.5 ps
hold slack, func and shift, FF     -0.6 ps (one endpoint)
setup slack, shift, SS             +858 ps
clock skew, clock slew             52.8 ps, 61.4 ps
port-register skew                 29.6 ps (goal 30)
clock arrival at SS, clk/cfg_clk   323.0 / 348.2 ps
clock arrival at FF, clk/cfg_clk   195.7 / 204.6 ps
power (workload)                   85.6 mW, 68.0 mW of it macros
static IR drop                     2.62% (18.3 mV)
cells                              49,485 synthesized, 54,120 placed
cell area, utilization             7,923 um2, 49.9%
wire length                        400 mm, none on M1, 1.8 mm on M7
DRC                                0 (the deck on 58 of 288 windows)
coverage                           99.8% of lines, 99.3% of branches
mutants                            96.7%, control 90.0%
=================================  ===========================

The IR drop meets the 3% limit but not the 1.5% share that the integration
notes leave to the block. The hold miss and the slew share one cause, the
long leaf, which the next pass mends by an ECO on the routed database; the
gatesim miss needs an RTL change in ``bank_ram``.

``make signoff`` ended with 7 steps passed and 1 failed, the sign-off step,
for the verdict above; its step runner's pattern also required the verdict
word to end the line, which would have failed an OPEN verdict too (fixed in
commit ec25753). Its own checks on the final layout (four-state, scan shift,
Vt mix, clock skew at both corners, floorplan, and every bad input, the
scan shift's among them) all passed. They were also run by hand on the same
layout while sign-off ran, with the results above.
