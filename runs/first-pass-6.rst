First pass past placement, run 6
================================

Run 6 took the full-size design through scan stitching, the clock trees,
repair at both corners, routing and GDS, in ``build/flow-full`` with
``make cts``, ``make route`` and ``make finish`` (6 threads, then 8). Its
netlist is the RTL as synthesized before the last butterfly change of
commit 99cae0d (the rounding constants folded into the product), so the
run's database is one RTL revision older than the committed RTL; the next
run starts from synthesis.

Scan
----

``flow/scan_stitch.tcl`` stitches after global placement. The ``clk``
flip-flops are cut into five columns of equal count, each into three regions,
and each region is walked as a serpentine; the ``cfg_clk`` flip-flops form
chain 15::

    scan stitch: 7034 flip-flops in 16 chains, 15 on clk and 1 on cfg_clk, lengths 456 456 456 456 456 456 456 456 455 456 456 455 456 456 455 197
    constraints (3_func): clean
    constraints (3_shift): clean

Every link runs from QN to SI, so a bit leaves ``scan_out`` inverted once per
flip-flop of its chain: unchanged after the 456-flop chains, inverted after
the 455- and 197-flop chains. The chain order is written to
``3_scan_chains.txt`` for the shift simulation, which is not written yet.

Clock trees
-----------

The 18 macro clock pins are taken off ``clk`` before
``clock_tree_synthesis``. Afterwards each macro gets a BUFx4 leaf of its own,
tapped where its FF arrival is closest to 50 ps before the mean of the
registers that launch into it. ``cfg_clk`` is then padded at its root until
the two trees' means at the ``cfg_bridge`` registers meet at both corners.

=========  =========  ================  =========  ================
clock      SS mean    SS min / max      FF mean    FF min / max
=========  =========  ================  =========  ================
clk        366.3 ps   338.3 / 394.1     184.5 ps   168.1 / 209.7
cfg_clk    375.6 ps   365.7 / 384.7     192.7 ps   190.1 / 195.0
=========  =========  ================  =========  ================

::

    clock balance: 8 pad buffers on cfg_clk, a pad adds 25.6 ps slow and 13.3 ps fast
    cfg_bridge registers, clk mean less cfg_clk mean (ps): corner, before padding, after 8 pads
    slow 176.9 -10.7
    fast 92.5 -8.6

Both are within the specification's limit (30 ps at SS, 15 ps at FF);
``scripts/clock_skew.tcl`` read +13.2 ps and +8.8 ps with its own placement
estimates. The bank leaves arrive 40.0 to 52.3 ps ahead of their launching
registers at FF; the coefficient macros 70.6 and 65.6 ps, because the nearest
taps at the core's edges were 15 to 20 ps earlier than wanted.

A first tree run (6a) was stopped: with the clock gates early on the built
tree, the flow's constraints timed ``scan_en`` into every SE pin and gate at
914 ps, and repair chased ``coef_store.coef[0].word_gate.latch_gate/SE`` at
-143.8 ps. That setup belongs to the shift mode (5 ns), so the flow SDC sets
a setup false path from ``scan_en``; hold on it, and every shift path, is
still repaired, and the sign-off SDCs time it in ``shift``.

Repair and global route
-----------------------

::

    [INFO RSZ-0046] Found 2414 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3037 hold buffers.
    worst slack max 0.6
    worst slack min 14.7

Global routing had no overflow on any layer (M2 28.8%, M3 29.6%, M4 22.8% of
capacity). Repair with global-route parasitics fixed 66 setup endpoints (the
first ``lane[3].butterfly.s4_*`` at -32.3 ps) with 68 resizes and added 382
hold buffers, ending at -0.9 ps of setup and +14.8 ps of hold, with 56,957
standard cells (7,982 um2).

The platform adds its decap cells to the fill list, and the flow places fill
after detailed routing, where a decap's M1 obstruction is not seen by the
router; the flow now passes the filler cells alone.

Detailed routing and sign-off
-----------------------------

Detailed routing on M2 to M7 ended with no violations after 7 iterations
(49.5 minutes, 399,242 um of wire). The whole sign-off run
(``build/signoff-full``, with a copy of the configuration whose files name
``build/flow-full``) gave SIGNOFF FAIL, 20 checks passed and 9 failed.

=====================  ==========================================================
check                  result
=====================  ==========================================================
slack                  setup +16.0 ps (func, SS), hold +2.3 ps (func, FF)
clocks                 pass: skew 52 ps, clock slew 41 ps, port skew 29.3 ps
drc, lvs, routing      pass, no router or deck violation
equiv                  pass against the synthesized netlist
rtl                    fail: 144 of 7,620 registers differ from the RTL
gatesim                fail in low result bits on both netlists
power, ir              not run, because the workload fails on the netlist
electrical             fail: 68 pins over the 0.32 ns slew limit at SS
grid                   fail: 36 supply pins of dont_touch clock buffers on no net
structure              fail: s_axi_bresp[0] and s_axi_rresp[0] constant, address
                       bits 1:0 unread
crossings              fail: 1,606 crossings with no scheme
record                 fail: no row in ``runs/signoff.csv``
=====================  ==========================================================

The rtl and gatesim failures, and so power and ir, come from the older
butterfly in this netlist. The grid failure came from marking the new clock
buffers dont_touch before ``global_connect`` (ODB-0383); the hook now connects
them first. The structure items are by design (the slave answers OKAY or
SLVERR only, and register addresses ignore bits 1:0) and are now listed under
``[[allow]]``, and the crossings are between synchronous clocks, now declared
with ``related_clocks``. Sign-off's mean clock arrivals were clk 315 ps and
cfg_clk 348 ps at SS, 190 and 205 ps at FF, so its view of the two trees
differs from the flow's placement estimate by about 40 ps at SS; that is read
again on the next pass. Each open check stands in ``signoff/pending``.

Not done in this run
--------------------

The scan shift simulation and the four-state run on the final netlist have
not run, and no RTL freeze is declared.
