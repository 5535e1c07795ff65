Closure pass, run 9
===================

Run 9 is the first pass of the RTL after its two post-freeze changes: the
bank enables held low in reset (commit 97b75bd) and the separation pass
within the nine-cycle bound (376ea8d). It also carries the new grid, the
clock-tree settings and the ECO stage (f40dbf3, 6b856b0). The flow to the
routed database ran in a fresh clone of commit f40dbf3 on 8 threads; the
clone was then moved to later commits, whose flow inputs up to routing are
the same, and ``make signoff`` ran the ECO, finish, views, sign-off and the
project's own checks there (runs 9a and 9b).

Synthesis and placement
-----------------------

Synthesis gives 52,156 cells (12,007.7 um2), 2,671 more than run 8: the
partner-product register and adders of butterflies 0 and 2 take about
1,300, and the schedule that reads both words of a pair in every cycle the
rest. In the frozen outline the floorplan starts at 47.08% (45.88% in run
8), one point over the 46% target with its tolerance; the outline stays
frozen and the item is listed in ``signoff/pending``.

::

    scan stitch: 7223 flip-flops in 16 chains, 15 on clk and 1 on cfg_clk, lengths 469 468 468 469 468 468 469 468 468 468 468 468 468 468 468 200

Placement ended at -12.0 ps (TNS -65.7 ps) at SS with ideal clocks, against
-23.4 ps in run 8.

Static IR drop
--------------

Run 8's drop was 2.45% on VDD and 2.62% on VSS, over the 1.5% per rail
that the locked limits now give the block. Its voltage map put the worst
points at the eight data banks along the south edge (14 to 18 mV at the
banks, 5 to 9 mV in the cells between them) and under 4 mV everywhere else.
Each bank is 8.36 um wide, and with the core's M5 straps at 5.4 um a net,
one strap of each net crossed it; on bank 4 the VSS strap lay on the
macro's edge, where pdngen placed no via (PDN-0110 on 44 rails). The sign-off
power also counts each bank at 7.2 mW, the Liberty's 6.0 mW of internal
power and leakage plus the requirements' 1.2 mW that the locked limits add.

The grid was sized from an analysis of the run 8 routed database with the
grid rebuilt and the same feed points, in the project's own OpenROAD
session (its figures are its own and not sign-off's; it read VSS about
twice as high as sign-off did on the unchanged grid, so only the changes
between variants were used):

=====================================================  =========  =========
variant                                                VDD (mV)   VSS (mV)
=====================================================  =========  =========
run 8 grid                                             14.3       33.9
M5 straps every 1.08 um a net over each macro          9.2        28.0
and M7 every 5.4 um a net (twice the feed points)      7.1        16.2
and M7 1.088 um wide                                   6.8        15.1
and M5 every 2.7 um in the core                        4.9        14.9
M5 over macros and M7 every 2.7 um a net (chosen)      6.2        10.2
chosen, and M5 every 2.7 um in the core                3.9        10.1
=====================================================  =========  =========

The south strip is fed only by the chip's M8 straps, VDD at y = 5.4 um and
VSS at 16.2 um, so the VSS current of the banks flows up M7 to the first
VSS crossing; more M7 straps give it more crossings. M5 every 2.7 um helped
VDD only, and would have doubled the via stacks through M2 to M4, so it was
left out.

Clock tree
----------

Run 8's ``clk`` tree was 371 ps deep at SS on average because it nests two
trees: the builder's H-tree of the ungated registers and clock gates, and
below every gate an H-tree of its own (887 flip-flops under each
butterfly's gate). To match the gated branches, it put four delay buffers
(about 140 ps) at the root of the ungated tree. One BUFx24 type was used
throughout, and the sink clusters were bounded by load alone, so a leaf of
``read_xbar``'s gated clock reached 21 flip-flops over 96 um. ``cfg_clk``,
200 flip-flops under three gates, has a short tree and is padded at its
root to meet ``clk`` at ``cfg_bridge``: 8 pads of about 25.6 ps each at SS
in run 8.

Clusters of at most 30 sinks and 20 um, with SLVT clock buffers of three
sizes, were tried on run 8's placement first (insertion at SS from 365 to
320 ps, widest register leaf 45 um) and taken into run 9:

======================================  ====================  ====================
figure                                  run 8                 run 9
======================================  ====================  ====================
clk insertion at SS, mean (min, max)    371.4 (344.5, 409.0)  329.3 (309.6, 355.7)
clk insertion at FF, mean (min, max)    187.3 (171.2, 219.6)  176.9 (162.9, 201.3)
cfg_clk pads                            8                     7
leaves, clock buffers                   282, 1,122            192, 921
widest register leaf                    96.0 um, 21 pins      under 40 um
======================================  ====================  ====================

The leaves of the root tree drive clock gates and span up to 107 um with
four pins each; those pins are the gates', not flip-flops'. Repair after
the tree added 3,730 cells and left +0.1 ps setup and +14.6 ps hold in the
flow's view.

Global route
------------

No overflow (21.08% of the resources used). After repair the flow's setup
slack was +0.77 ps with no negative endpoint (run 8: -0.4 ps).

ECO stage
---------

The ECO stage was written and tested on run 8's routed database before
run 9 reached it. Its first form inserted hold buffers and routed the
changed nets again. Read with the flow's own constraints it saw 350 hold
misses that sign-off does not see, because the port delays had been set
before the tree; with the mode's sign-off constraints read after
extraction and ``set ::clock_tree_built 1`` its figures equal sign-off's
(shift +857.8 ps setup and -0.6 ps hold, func +11.5 ps setup). The
incremental route then failed: the router took the global router's guides
of every net and routed them again over the existing wires, 688,275
violations half-way through its first pass. The stage now mends only by
swapping cells between SLVT, LVT and RVT, which share their layout apart
from the implants, so no wire moves. On run 8 it swapped the launching
flip-flop of the one hold miss::

    shift, routed: setup 857.8 ps, hold -0.6 ps, 0 slew and 0 capacitance violations
    out_stage.beat_valid[1]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
    shift, after the eco: setup 857.8 ps, hold 3.4 ps, 0 slew and 0 capacitance violations
    func, routed: setup 11.5 ps, hold 3.4 ps, 0 slew and 0 capacitance violations

Detailed route
--------------

The router left 12,165 violations after its first pass, then 2,256, 1,337,
55 and 4, and none after that, in 1 h 47 min on 8 threads while other work
shared the machine.

ECO and first sign-off (run 9a)
-------------------------------

On the routed database the ECO stage read, with the flow's extraction::

    shift, routed: setup 763.2 ps, hold 3.3 ps, 0 slew and 0 capacitance violations
    func, routed: setup 20.8 ps, hold 3.3 ps, 0 slew and 0 capacitance violations

and had nothing to mend, but it wrote the database after the extraction,
which drops the router's patches. ``make signoff`` (run 9a, commit fb17b05)
then gave::

    SIGNOFF FAIL cdeq_engine (not signed off): 21 passed; failed: gatesim, routing, ir, drc, lvs, slack, clocks, record

The routing check found 23,063 markers, almost all corner spacing on M2 to
M5, with the note that no wire had a patch, and DRC and LVS found ten
wires of the database missing from the GDS. Gatesim, ir, slack, clocks and
record failed only because their ``signoff/pending`` rows had nothing left
under them: all 96 gate-level runs passed, the drop was 0.78% (5.5 mV) on
VSS and 0.76% on VDD, hold +2.9 ps at FF and the worst clock slew 31.6 ps
at TT. The project's inter-tree skew check failed at SS::

    cfg_clk minus clk at cfg_bridge, slow corner: 34.5 ps, limit 30 ps
    cfg_clk minus clk at cfg_bridge, fast corner: 12.3 ps, limit 15 ps

At the tree stage the same figure was -12.5 ps at SS; repair and routing
moved it by 47 ps. All seven ``cfg_clk`` pads in SLVT gave 7.3 and 5.5 ps
on the same layout, in the project's check.

The ECO stage now writes no database itself (``flow/eco_apply.py`` makes
its swaps on the routed database as read) and balances the trees in func by
moving pads to SLVT one at a time::

    trees at cfg_bridge: 34.9 ps slow, 12.6 ps fast
    cfg_clk_pad_0 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_SL
    trees at cfg_bridge: 31.2 ps slow, 11.9 ps fast
    cfg_clk_pad_1 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_SL
    trees at cfg_bridge: 27.3 ps slow, 11.2 ps fast

Sign-off (run 9b)
-----------------

Run 9b is ``make signoff SIGNOFF_ARGS=--record`` at commit 7518968 in the
same clone. Every stage to routing was kept, since its inputs' content had
not changed; the ECO, finish, views, sign-off and the own checks ran
anew. Sign-off::

    SIGNOFF FAIL cdeq_engine (not signed off): 24 passed; failed: gatesim, ir, slack, clocks, record

Every item of those five checks passed as well; each failed only on its
``signoff/pending`` row, which the clone still held, with nothing left
under it. The rows are removed (commit 98337f6). Its ``--record`` wrote
``runs/signoff.csv``, which runs 9c to 9f matched.

=================================  ====================  ====================
figure                             run 8                 run 9b
=================================  ====================  ====================
setup slack, func, SS              +11.5 ps              +20.8 ps
hold slack, func and shift, FF     -0.6 ps               +2.9 ps
setup slack, shift, SS             +858 ps               +771 ps
clock slew (TT), clock skew        61.4 ps, 52.8 ps      31.6 ps, 52.6 ps
port-register skew                 29.6 ps (goal 30)     29.3 ps
clock arrival at SS, clk/cfg_clk   323.0 / 348.2 ps      281.5 / 308.7 ps
clock arrival at FF, clk/cfg_clk   195.7 / 204.6 ps      179.9 / 190.6 ps
trees at cfg_bridge, SS / FF       21.1 / 8.8 ps         27.4 / 10.7 ps
static IR drop, worst rail         2.62% (18.3 mV)       0.79% (5.5 mV)
power (workload, TT)               85.6 mW               86.2 mW
gate-level runs                    72 of 96              96 of 96
cells                              49,485 / 54,120       52,146 / 56,045
cell area, utilization             7,923 um2, 49.9%      8,165 um2, 50.8%
wire length, M7                    400 mm, 1.8 mm        417 mm, 1.2 mm
router markers, DRC                0, 0                  0, 0
coverage, lines and branches       99.8%, 99.3%          99.8%, 99.3%
mutants, all and control           29/30, 18/20          28/30, 18/20
SLVT share                         5.3%                  7.3%
=================================  ====================  ====================

Cells are synthesized and placed (without fill, decap or tap). The clock
arrivals are sign-off's means at the registers in func. The two mutant
survivors of sign-off's run are the ``factor_stage`` operation valid reset
to 1 and a ``prefix_adder`` generate term in butterfly 3; the first is
caught by the clock-gate checks, which sign-off's bench may not hold
because they reach inside the design (``make gate-checks``), and the
second is a listed weakness (see the verification notes).

Own checks on the final layout, all passed in run 9b: four-state; scan
shift of 16 chains of 7,223 flip-flops, each clock's chains with the other
held; Vt mix (SLVT 7.3%, LVT 18.8%, RVT 73.8% of 56,045 cells); inter-tree
skew 27.4 ps at SS and 10.7 ps at FF; the floorplan with the LEF view, but
for the listed starting utilization; power at every corner (engine 30.0,
31.8 and 37.9 mW at SS, TT and FF with the requirements' macro power, of
which 16.4, 18.2 and 24.3 mW are cells); and the bad inputs of each. The
gap-end proof failed to start in ``make signoff``, because patch writes
through no symbolic link and the build folder is one (fixed in commit
893e95f), and was then run on its own on the same build: the mutant is equivalent
(sequencer miter 1,517 s, each butterfly pair about 660 s), and both faulty
inputs fail it.

Sign-off and release (runs 9c to 9f)
------------------------------------

The later runs use the same build, and each stage to GDS was kept because
its inputs' content had not changed.

Run 9c is ``signoff run signoff/cdeq_engine.toml --release`` at commit
98337f6, with the pending rows removed::

    SIGNOFF PASS cdeq_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 9d, ``make signoff SIGNOFF_ARGS="--release --record"`` at commit
72dd41f, stopped at the command line, because sign-off takes the record
and the release in separate runs::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Its own checks ran to the end, and all ten passed, the gap-end proof among
them.

Commit a952b73 adds block 4 to the ``saturation`` case, which gives
butterfly 3 the carry that the ``prefix_adder`` survivor drops (see the
verification notes). Run 9e is ``make signoff SIGNOFF_ARGS=--record`` at
that commit::

    PASS  mutants      2 of 2 items passed, 2535 s
      all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
      control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    SIGNOFF PASS cdeq_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of ``runs/signoff.csv`` came out as in run 9b, and the file
did not change. The own checks passed again, the floorplan check with its
listed utilization, and the gap-end proof in 1,976 s.
Three survivors are left. The ``factor_stage`` operation valid reset to 1
(all) and the ``butterfly`` stage-1 valid stuck at 1 in reset (control)
change only clock gate activity, and ``make gate-checks`` catches both. The
``pass_sequencer`` gap-end mutant (control) is the one that ``make
gap-proof`` proves equivalent.

Run 9f is the release run at commit a952b73 on the same build, which
compares the figures with the record of run 9b::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cdeq_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutants and their survivors are those of run 9e. Release 1.0 is that
commit, with the floorplan's starting utilization still listed in
``signoff/pending``.

.. image:: layout-9.png
