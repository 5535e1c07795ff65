Runs
====

Every run of the flow on the full-size ``cdeq_engine``, at 914 ps with the
slow corner (SS), 5% OCV (10% on the macros) and 27 ps of setup uncertainty.
Slack before the clock tree is with ideal clocks and placement parasitics.
Runs 1 to 5 are the trial netlist; the RTL changed before every one of them.

===  ===========  ==========================  ========  ========  =======  ========  =====  ===========  ============
run  commit       stage reached               WNS (ps)  TNS (ps)  hold     overflow  DRC    cells        area (um2)
===  ===========  ==========================  ========  ========  =======  ========  =====  ===========  ============
1    before       macro placement, failed
2    before       floorplan repair, stopped   -504
3    before       detailed placement          -0.3      -0.3                                47,000       7,000
4    before       detailed placement          +33.7     0         -0.8                       47,974       7,026
4g   before       global route (trial)        -9.9      -97.3               none
5    44a9bbb      detailed placement          -37.2     -203.5    -1.1                       52,296       7,363
6    see record   detailed placement          -8.5      -218.9                               51,585       7,327
6    see record   clock tree and repair       +0.6      0         +14.7
6    see record   global route and repair     -0.9      -1.0      +14.8    none                56,957       7,982
6    see record   GDS, sign-off timing        +16.0     0         +2.3     none      0      53,781       7,890
7    5b9f56f      detailed placement          +3.7      0                                                 7,343
7    5b9f56f      clock tree and repair       +1.2      0         +14.8
7    5b9f56f      global route and repair     -0.7      -0.7               none                          7,997
7    5b9f56f      detailed route, stopped                                            1,700
8    f3682d8      detailed placement          -23.4     -260.2                                            7,348
8    f3682d8      clock tree and repair       +0.1      0         +14.8
8    f3682d8      global route and repair     -0.4      -0.4               none                          8,016
8    f3682d8      GDS, sign-off timing        +11.5     0         -0.6     none      0      54,120       7,923
9    f40dbf3      detailed placement          -12.0     -65.7                               54,121       7,647
9    f40dbf3      clock tree and repair       +0.1      0         +14.6                     58,789       8,222
9    f40dbf3      global route and repair     +0.8      0                  none             59,221       8,257
9    f40dbf3      detailed route, ECO         +20.8     0         +3.3               0
9a   fb17b05      GDS, sign-off (failed)      +20.8     0         +2.9     none      23063  56,045       8,165
9b   7518968      GDS, sign-off timing        +20.8     0         +2.9     none      0      56,045       8,165
9c   98337f6      release run, passed         +20.8     0         +2.9     none      0      56,045       8,165
9d   72dd41f      sign-off not started
9e   a952b73      GDS, sign-off passed        +20.8     0         +2.9     none      0      56,045       8,165
9f   a952b73      release run, passed         +20.8     0         +2.9     none      0      56,045       8,165
10a  cf67a91      global placement, stopped
10p  39998c2      detailed placement          -14.7     -27.0                               51,547       7,197
10q  39998c2      detailed placement          -583.1    -74,453                             52,174       7,562
10   8c86e3e      detailed placement          -14.7     -27.0                               51,547       7,197
10   8c86e3e      clock tree and repair       +1.1      0         +14.8                     56,257       7,759
10   8c86e3e      global route and repair     +0.2      0                  none             56,613       7,790
10   8c86e3e      detailed route, cut off
11   9ecf742      detailed placement          -14.7     -27.0                               51,547       7,197
11   9ecf742      clock tree and repair       +1.1      0         +14.8                     56,257       7,759
11   9ecf742      global route and repair     +0.2      0                  none             56,613       7,790
11   9ecf742      detailed route, ECO         +2.3      0         +7.8               0
11   9ecf742      GDS, sign-off passed        +2.3      0         +8.2     none      0      53,437       7,697
11r  9ecf742      release run, passed         +2.3      0         +8.2     none      0      53,437       7,697
12a  see record   clock tree and repair       +25.3     0         +9.3
12b  see record   detailed placement          -30.3     -138.2                              51,541       7,187
12b  see record   clock tree and repair       +24.4     0         +9.7
12b  see record   global route and repair     +23.1     0                  none
12b  see record   detailed route              +37.8     0         +0.1               0
12c  see record   clock tree and repair       +24.5     0         +9.7
12c  see record   global route and repair     +21.7     0                  none
12d  4a92cdb      detailed route, stopped
12   dfb1ef4      detailed placement          -30.3     -138.2                              51,541       7,187
12   dfb1ef4      clock tree and repair       +24.5     0         +9.7
12   dfb1ef4      global route and repair     +20.9     0                  none
12   dfb1ef4      detailed route, ECO         +31.8     0         +4.7               0
12   dfb1ef4      GDS, sign-off failed        +31.8     0         +5.0     none      0      50,928       7,541
13   4e01659      detailed route, ECO         +31.6     0         +4.2               0
13   4e01659      GDS, sign-off passed        +31.6     0         +4.2     none      0      50,928       7,541
13r  4e01659      release run, passed         +31.6     0         +4.2     none      0      50,928       7,541
14a  179c5dc      clock tree and repair       +24.9     0         +9.8
14b  179c5dc      clock tree, stopped
14   500dfb3      detailed placement          -30.3     -138.2                              51,541       7,187
14   500dfb3      clock tree and repair       +24.9     0         +9.8
14   500dfb3      detailed route, ECO         +32.7     0         +4.7               0
14   500dfb3      GDS, sign-off failed        +32.7     0         +4.7     none      0      51,002       7,547
14c  500dfb3      clock tree and repair       +24.9     0         +9.8
14d  244063f      clock tree and repair       +24.9     0         +9.8
14e  39afacd      clock tree and repair       +24.9     0         +9.8
14f  03189ed      clock tree and repair       +24.9     0         +9.7
15   c6767b6      clock tree, stopped
16   bb0815c      detailed placement          -30.3     -138.2                              51,541       7,187
16   bb0815c      clock tree and repair       +24.9     0         +9.7
16   bb0815c      global route and repair     +23.2     0                  none
16   bb0815c      detailed route, ECO         +30.0     0         +3.0               0
16   bb0815c      GDS, sign-off passed        +30.0     0         +3.3     none      0      50,905       7,540
16r  bb0815c      release run, passed         +30.0     0         +3.3     none      0      50,905       7,540
17a  0e7d0c3      clock tree and repair       +24.5     0         +9.8
17b  7a97397      clock tree and repair       +24.4     0         +9.5
17c  d83e12d      clock tree, stopped
17d  9b6a28e      clock tree and repair       +24.9     0         +9.6
17d  9b6a28e      global route and repair     +23.1     0                  none
17   9b6a28e      detailed placement          -30.3     -138.2                              51,541       7,187
17   9b6a28e      clock tree and repair       +24.9     0         +9.6
17   9b6a28e      global route and repair     +23.1     0                  none
17   9b6a28e      detailed route, ECO         +35.8     0         +4.8               0
17   9b6a28e      GDS, sign-off passed        +35.8     0         +3.1     none      0      50,487       7,400
17r  9b6a28e      release run, passed         +35.8     0         +3.1     none      0      50,487       7,400
17e  462e4d9      clock tree and repair       +23.4     0         +9.7
18   462e4d9      detailed route, stopped
17f  1d04a18      clock tree and repair       +24.5     0         +9.6
19a  see record   clock tree, stopped
19b  8b02731      clock tree, stopped
19   1a48510      detailed placement          -31.1     -236.4                              48,677       7,108
19   1a48510      clock tree and repair       -4.1      -10.5
19   1a48510      global route and repair     -10.6     -18.5              none                          7,430
19   1a48510      ECO stage, stopped                              -2.3               0
19   8fefea1      detailed route, ECO         +8.1      0         +1.3               0
19   8fefea1      GDS, sign-off failed        +8.1      0         -0.7     none      0      50,903       7,430
20   f2aa3ac      clock tree and repair       +23.6     0         +9.6
20   f2aa3ac      global route and repair     +13.2                        none
20   f2aa3ac      detailed route, ECO         +25.6     0         +4.6               0
20   f2aa3ac      GDS, sign-off failed        +25.6     0         +4.6     none      0      50,896       7,431
21   a83fe81      detailed route, ECO         +25.6     0         +4.6               0
21   a83fe81      GDS, sign-off passed        +25.6     0         +4.6     none      0      50,896       7,431
21r  a83fe81      release run, passed         +25.6     0         +4.6     none      0      50,896       7,431
22   2dfc3b4      clock tree, stopped
23   86270f8      clock tree and repair       +24.4     0         +9.6
23   86270f8      detailed route, stopped                                  none
24   470a26e      clock tree and repair       +22.0     0         +9.8
24   470a26e      global route and repair     +11.9               +10.0    none
24   470a26e      detailed route, ECO         +30.8     0         +6.0               0
24   470a26e      GDS, sign-off passed        +30.8     0         +6.3     none      0      50,804       7,422
24r  5ff51a7      release run, passed         +30.8     0         +6.3     none      0      50,804       7,422
===  ===========  ==========================  ========  ========  =======  ========  =====  ===========  ============

Run 3's cells and area are rounded. Cells and area are standard cells after detailed placement (taps and
buffers included), without the ten macros (5,056 um2). Hold is the flow's
fast-corner figure with ideal clocks. Run 4g is a global route of run 4's
placement in a scratch folder, without repair. The last row of run 6 is
sign-off's own (extracted parasitics, worst of both modes and all corners;
router and DRC deck both clean; cells placed without fill).

Run 6 is the first pass past placement, in its own build folder
(``build/flow-full``); its slack after the tree is with propagated clocks.

Run 7 is the first pass with the slew margin, on the RTL before the last
changes, stopped in detailed routing. Run 8 is ``make signoff`` from a clean
checkout of the frozen RTL; its last row is sign-off's own, as for run 6.

Run 9 is the closure pass of the post-freeze RTL, with the new grid, clock
tree settings and ECO stage, routed once. Its rows after routing are the
ECO stage's own figures (func, extracted). Run 9a is ``make signoff`` on
that routed database, whose ECO stage wrote the database after extraction
and so lost the router's patches (the DRC column counts the router
markers that sign-off then found). Run 9b is ``make signoff`` again from
the same routed database with the ECO stage mended and balancing the
clock trees. Runs 9c to 9f are sign-off runs on the same build: the
release run once the rows were removed, a run that sign-off refused
because it takes the record and the release in separate runs, and
``make signoff`` with the new ``saturation`` block, which signed off.
Run 9f is the release run of release 1.0.

Run 10 is ``make signoff`` from a clean checkout of the butterfly change
with routability mode off. It was cut off in detailed routing when its
machine was shut down, and its build folder was lost with the machine.
Run 11 is the same command on a new machine from a clean checkout of
commit 9ecf742, which changes only documents against 8c86e3e,
the pass of release 1.1. As for run 9, its rows after routing are the ECO
stage's own figures and its last row is sign-off's own. The whole
``make signoff`` took 2 hours 10 minutes, 96 minutes of them the flow. Run
11r is the release run on run 11's build. Run 10a, the same with
FastRoute's congestion estimate, stopped in global placement with a
floating-point exception in repair_design. Runs 10p and 10q placed the new
netlist in scratch folders at 4 threads, timing-driven and without
routability mode, and without timing-driven mode with FastRoute's
estimate.

Records: ``trial-netlist.rst`` (runs 1 to 5), ``first-pass-6.rst`` (run 6),
``full-pass-8.rst`` (runs 7 and 8), ``closure-9.rst`` (run 9),
``recovery-10.rst`` (runs 10 and 11), ``timing-12.rst`` (runs 12 and 13),
``taps-14.rst`` (runs 14 to 16), ``power-17.rst`` (runs 17 and 18),
``reset-19.rst`` (run 19), ``tree-21.rst`` (runs 20 and 21) and
``butterflies.rst`` (the choice of B).

Runs 12a to 12c ran the flow's stages by hand from scratch folders with
the hooks of release 1.2 as they were being written (12a on run 11's
placement, 12b and 12c on the half select RTL), and run 12d, ``make
signoff`` at commit 4a92cdb, was stopped in detailed routing once 12b had
shown two faults. Run 12 is ``make signoff`` from a clean checkout of
commit dfb1ef4; sign-off failed one goal, the port-register spread. Run 13
is the same command at commit 4e01659, the pass of release 1.2, and run 13r
its release run. Runs 12 and 13 have the same inputs up to the ECO stage,
and their tree stage gave 12c's figures exactly; global route differs from
12c's by the wider slew margin. ``runs/timing-12.rst`` is their record.

Runs 14a and 14c to 14f ran the flow's tree stage (``do-cts``) of the
commit named in scratch folders at 4 threads, 14a on run 13's placement and
the others on 14b's, which gave the same arrivals. Their rows are the tree
stage's own figures after repair. Run 14b, ``make cts`` from a clean
checkout, was stopped in the tree stage. Run 14 is ``make signoff`` from a
clean checkout of commit 500dfb3; its final netlist gave each macro branch
buffer and its output net one name, so every check that reads the netlist
failed. Run 15, at commit c6767b6, was stopped in the tree stage once run
14 showed that fault. Run 16 is ``make signoff SIGNOFF_ARGS=--record`` from
a clean checkout of commit bb0815c, the pass of release 1.3, and run 16r
its release run. The whole ``make signoff`` took 1 hour 56 minutes, 88
minutes of them the flow. ``runs/taps-14.rst`` is their record.

Runs 17a to 17f ran the flow's tree stage (``do-cts``) of the commit named
in scratch folders at 4 threads on run 16's placement, 17d the global
route stage as well, and 17c was stopped in its tree stage. Run 17 is
``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
9b6a28e, the pass of release 1.4, and run 17r its release run. Its
placement was identical to run 16's, and its tree stage and global route
gave 17d's figures. The whole ``make signoff`` took 1 hour 42 minutes,
80 minutes of them the flow. Run 18, the same command at commit 462e4d9,
was stopped in detailed routing once trial 17e had shown its tree stage.
``runs/power-17.rst`` is their record.

Runs 19a and 19b ran ``make views`` from clean checkouts, 19a on a first
version of the reset-entry change that never reached main, and both were
stopped in the tree stage once the testbench had shown a fault in that RTL.
Run 19 ran ``make views`` from a clean checkout of commit 1a48510 and
stopped in its ECO stage. ``make signoff SIGNOFF_ARGS=--record`` then ran
in the same checkout at commit 8fefea1, which changes only the ECO stage,
so the stages up to detailed routing were kept by their content keys.
The tree stage's and global route's rows are their repair's final
figures, with 280 and 174 endpoints still under the 25 ps setup margin.
The ECO row before the change is the shift mode's at FF.
``runs/reset-19.rst`` is their record.

Run 20 is ``make signoff SIGNOFF_ARGS=--record`` in run 19's checkout at
commit f2aa3ac, which changes the tree stage, so synthesis, the floorplan
and placement were kept by their content keys. Its tree stage's row is the
stage's report after repair, and its global route's row is the repair's
final setup figure. Sign-off failed only on pending rows of checks that
now passed and on the port-register goal. Run 21 ran ``make eco`` and then
the same command in the same checkout at commit 9ae7c22, whose ECO stage
slows early gated branches, with the pending list of commit a83fe81 in
place before its sign-off step began. It is the pass of release 1.5, and
run 21r its release run. ``runs/tree-21.rst`` is their record.

Runs 22 to 24 are ``make signoff SIGNOFF_ARGS=--record`` in run 19's
checkout with the tree stage and the ECO stage reading the registers'
spread at SS, TT and FF, so synthesis, the floorplan and placement were
kept by their content keys. Run 22 (commit 2dfc3b4) was stopped in its tree
stage's repair and run 23 (commit 86270f8) in detailed routing, because
their tree stages left a register 30.3 and 29.4 ps early at SS. Run 24
(commit 470a26e) is the pass of release 1.6, and run 24r its release run.
The rows of the tree stage are its report after repair, and the global
route's row is its repair's final setup and hold figures.
``runs/spread-24.rst`` is their record.
