First pass past placement, run 6
================================

Run 6 took the full-size design through scan stitching, the clock trees,
repair at both corners and global routing, in ``build/flow-full`` with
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

Not done in this run
--------------------

Detailed routing was still running when this record was written, and the
whole sign-off run, the scan shift simulation and the four-state simulation
of the final netlist have not run.
