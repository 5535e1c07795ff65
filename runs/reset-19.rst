Reset entry, run 19
===================

Run 19 is the sign-off of release 1.5. Release 1.4 (run 17) had two faults
at reset entry in its RTL. A write withdrawn by a master at ``cfg_rst_n``
was carried out with the address and data that the lines carried a cycle
later. The ready and valid outputs were cleared by the distribution
register of their reset, so they could still be high at the third edge that
samples the reset low, and a beat transferred there was lost. Release 1.5
mends both in the RTL. The outline, pin order, flow, constraints and locked
limits are those of release 1.4.

Withdrawn write
---------------

The AXI slave raised ``awready`` from the valids that its pin registers had
caught, and then took the whole ready cycle as a transfer. The window
decision came from the earlier address, and the bin, lane, data and strobes
from the pin registers of the ready cycle itself. A master that drops its
valids at ``cfg_rst_n`` and moves its lines, as AXI4 allows, therefore had
a word written that it never addressed. The bench's new withdrawal check
(the second part of the ``rst_transfer`` run) on release 1.4's RTL::

  BENCH FAIL rst_transfer, write to 2648 withdrawn after 1 edges, lines
  moved to 32c4: 32c4 reads dead0002 after a write to 2648 was withdrawn,
  expected 33334444 (cycle 12488)

A first change acted in the ready cycle only while the pin registers still
held both valids and the reset pin register held ``cfg_rst_n`` high. The
same check, which sweeps the withdrawal over six edges, still failed on it
when the master dropped the valids at the edge that ends the ready cycle::

  BENCH FAIL rst_withdraw, write to 000c withdrawn after 2 edges, lines
  moved to 0010: write response with no write outstanding (cycle 935)

A transfer is decided only at that edge, and the pin registers show that
edge's valids one cycle later. The slave now acts in the cycle after the
edge, on the pin registers of that edge, and drops the transfer when
``cfg_rst_n`` is low there (commit 8b02731). Every AXI access takes one
``cfg_clk`` cycle more. A window write or read spans 16 ``clk`` cycles
from the offer to the response, against 14 before, and the workload's
coefficient load before the traffic takes 30.1 us, against 26.3 us.

The bench's clock-gate model then failed every run, because it still
opened the register and request gates in the ready cycle. The
specification's table now opens them in the cycle that begins with the
acceptance, and the model follows it. With that model the read gate failed
in three runs::

  clock gate axi_regs.read_gate open, the specification has it closed
  (cycle 6955)

A window read that completed in the cycle in which the reset pin register
already held ``cfg_rst_n`` low loaded the read response while the reset
kept ``rvalid`` low. The load now waits for the reset pin as ``rvalid``
does (commit 3072272).

Ready and valid outputs at reset entry
--------------------------------------

``in_ready``, ``out_valid``, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are now also
cleared while the pin register holds the reset, so they are low from the
edge at which the distribution register is asserted. The release timing is
unchanged, because the distribution register still holds the reset at the
edge after the pin register releases it. The bench's new entry check (the
second part of the ``rst_both`` run) on release 1.4's RTL::

  BENCH FAIL rst_both, rst_n round 0: in_ready 1 and out_valid 0 at the
  edge after E2 of rst_n (cycle 54497)

On release 1.5's RTL the same check had, at the second edge, ``in_ready``
high in 18 of 20 ``rst_n`` entries and ``out_valid`` in 10, and
``awready``, ``arready``, ``bvalid`` and ``rvalid`` high in 5, 6, 17 and 14
of 80 ``cfg_rst_n`` entries, and every one of them was low from the third.

Checks of the change
--------------------

Sign-off allows twelve bench runs, so both checks run as second parts of
existing runs. The twelve runs, with and without the clock-gate checks,
passed on release 1.5's RTL, and ``rst_both`` and ``rst_transfer`` failed
on release 1.4's with the lines above. The half select proof compares the
engine with release 1.1's RTL at its ports. Release 1.1 gets the two RTL
commits of this change as patches, and the proof passed at B = 4 and 2.
The configuration unit bench passed on Verilator and Icarus, with its three
faulty copies caught. Sign-off's mutants in the function groups caught 28
of 30 and 18 of 20 in a run of ``--only lock,design,bench,coverage,mutants``
at commit 6ba6659, with the four survivors of release 1.4, and coverage was
99.8% of lines and 99.3% of branches.

Run 19
------

Runs 19a and 19b ran ``make views`` on the first change and on commit
8b02731, and were stopped in the tree stage once the bench had shown each
fault above. Run 19 ran ``make views`` from a clean checkout of commit
1a48510, whose RTL is release 1.5's. Synthesis gave 49,677 cells where
release 1.4's RTL gave 49,206 on the same machine. The difference is
spread over the butterflies' adders (AO21 +117, MAJ +21, XNOR +16, OAI21
-81), so ABC mapped the same arithmetic differently, and the layout from
there on is a new one.

Its ECO stage stopped in the shift mode::

  shift, routed: setup 712.9 ps, hold -2.3 ps, 1 slew and 0 capacitance violations
  no cell to swap on the worst min path, slack 0.1 ps
  Error: eco.tcl, 320 eco: misses remain in shift, see 5_4_eco_shift.rpt

The worst hold paths ran from ``in_data[40]``, ``[32]`` and ``[1]`` to
their pin registers, through three RVT hold buffers and the port's input
buffer, which the ECO had already made RVT. Their leaf
(``clkbuf_leaf_4_clk_regs``) clocks the registers about 40 ps after the
reference register of the input delays at FF. The ECO stage was then given
one more move and a plain stop rule (commits 4c2fa69, c620e35 and
8fefea1). A hold path whose cells are all in the slowest flavour gets its
capturing flip-flop one flavour slower, which lowers the hold requirement
of ``in_data_pin[40]`` by 1.2 ps at FF. The stage now fails on a hold miss
and reports hold under its 3 ps target. Its worst slacks are read from the
worst path found, because the timer's own worst setup read -2,436 ps after
the flip-flop swaps while no path had negative slack. ``make signoff
SIGNOFF_ARGS=--record`` was then run in the same checkout at commit
8fefea1. The stages up to detailed routing were kept by their content keys,
and the ECO stage and everything after it ran again.

The ECO stage ended at setup +8.1 ps and hold +1.3 ps in the functional
mode, without a cell to swap on either worst path. Sign-off failed three
checks::

  FAIL  slack        34 of 36 items passed, 410 s
          fail hold/func/FF: -0.000676 ns (at least 0), in_data[40] to in_data_pin[40]$_DFF_P_/D; 4 of 14573 endpoints miss, by 0.002105 ns in all
  FAIL  clocks       13 of 16 items passed, 1118 s
          fail port_skew/func/SS/clk: 0.051573 ns (at most 0.0457), lane[0].butterfly.s1_real_negative[3]$_DFF_P_/CLK at 0.3146, mean 0.263; 2 of 187 port registers over
          fail slew/func/TT: 96.592 ps (at most 60), lane[0].butterfly.s2_re_rows[109]$_DFF_P_/CLK; 2 of 6554 pins over
  FAIL  goals        2 of 3 items passed, 0 s
          fail port_skew_ns: 0.051573 (at most 0.03)
  SIGNOFF FAIL cdeq_engine (not signed off): 25 passed; failed: slack, clocks, goals

The slew and the late butterfly registers have one cause. The tree stage's
branch balance slowed the buffer above lane 0's gated butterfly branch three
times, from BUFx12f LVT to RVT, then to BUFx6f and to BUFx4f RVT::

  branch balance: clkbuf_1_0__f_lane[0].butterfly.gated_clk BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R
  branch balance: clkbuf_1_0__f_lane[0].butterfly.gated_clk BUFx12f_ASAP7_75t_R -> BUFx6f_ASAP7_75t_R
  branch balance: clkbuf_1_0__f_lane[0].butterfly.gated_clk BUFx6f_ASAP7_75t_R -> BUFx4f_ASAP7_75t_R

A cell of another size loses its nets' parasitic estimate, so each round
read the resized buffer without its wire and found the branch still early.
This is the fault that trial 17f mended, with the parasitics estimated
again in every round, and that main did not take. On the final database
with sign-off's SS parasitics, that buffer gives its registers 146.6 ps of
slew at SS as built, 119.7 ps as LVT and 103.7 ps as SLVT, and SLVT also
takes hold to -1.7 ps. A flavour swap by the ECO therefore cannot meet the
limit, and the buffer needs its size back from the tree stage. The input port hold
misses come from the register tree's late port leaves, as in the
port-register spread of release 1.4. The three misses stand in
``signoff/pending``. No second layout of release 1.5 was made in this
session.

===================================  ====================  ===========================
figure                               run 17 (release 1.4)  run 19 (release 1.5 RTL)
===================================  ====================  ===========================
sign-off verdict                     PASS                  FAIL (slack, clocks, goals)
cells after synthesis (sign-off)     49,196                49,048
starting utilization                 45.28%                45.21%
setup slack, SS                      +35.8 ps              +8.1 ps
hold slack, FF                       +3.1 ps               -0.7 ps (4 endpoints)
port-register spread, SS             27.9 ps               51.6 ps
clock slew, TT                       42.6 ps               96.6 ps
clock network power, TT              3.507 mW              3.379 mW
hold buffers (macro inputs)          909 (38)              938 (16)
clk insertion, SS / TT / FF          257.2 / 193.2 /       263.0 / 197.7 / 162.3 ps
                                     158.8 ps
``cfg_clk`` insertion, SS / TT / FF  285.2 / 212.0 /       289.3 / 215.1 / 172.6 ps
                                     170.1 ps
trees at ``cfg_bridge``, SS / FF     11.9 / -2.6 ps        6.9 / -5.9 ps
static drop, worst rail              0.79%                 0.78%
SLVT share                           7.1%                  7.1%
cells, area after the ECO            50,487, 7,400.1 um2   50,903, 7,430.3 um2
line and branch coverage             99.8%, 99.3%          99.8%, 99.3%
mutants caught, all and control      28 of 30, 18 of 20    28 of 30, 18 of 20
===================================  ====================  ===========================

Every other sign-off check passed, among them DRC, LVS, routing,
equivalence, gate-level runs, IR drop and power. The project's own checks
on run 19's layout all passed, so ``make signoff`` ended with 14 of its 15
steps passed and sign-off itself failed: four-state (539 ``clk`` cycles),
scan shift of all 16 chains, Vt mix (SLVT 7.1%), the trees at
``cfg_bridge`` (6.9 ps at SS, -5.9 ps at FF), the floorplan with the LEF
view (45.21%), the gap-end proof, the butterfly and half select
equivalences, the write mask proof, power at every corner (cells 12.13,
14.06 and 18.54 mW at SS, TT and FF), the clock-pin window (-30.4 to
+31.2 ps at FF) and the bad inputs of each. ``make hold-buffers`` counted
938 hold buffers, 545 of them on input ports and 16 on macro inputs, and
``make clock-power`` gave 3.379 mW at TT, equal to sign-off's.

What was not done: the tree stage's fix of trial 17f was not taken onto
main and no new layout was run, so release 1.5 has no signed-off layout.
The integration notes now give run 19's figures, with its port slacks and
timing views measured again.
