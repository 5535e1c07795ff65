Verification
============

The engine is checked against ``model/cdeq_model.py``, a bit-exact model in
plain Python integers that follows the engine specification's word layout,
pass order and roundings. The model itself is checked against floating-point
references, the RTL against the model through the top-level testbench, and
the bank mapping by an exhaustive proof.

Model
-----

``model/check_model.py`` compares the forward pass with NumPy's FFT (random,
DC, Nyquist and single-bin inputs, which exercise the degenerate quads), the
separation with the textbook lane split, and whole blocks with a
floating-point overlap-save reference. Each tolerance follows from the
roundings. ``model/check_bad_inputs.sh`` shows that the checks reject a
corrupted twiddle table, two broken model variants, a bad bank mapping, a
too-long pipeline and the missing load/drain interlock.

``model/make_cases.py`` writes the vectors in ``tests/cases/`` with fixed
seeds:

==========  ======  ============================================================
case        blocks  content
==========  ======  ============================================================
smoke       2       random full-range input, dispersion-like coefficients
workload    8       the same kind, for the sustained run
bypass      2       CONTROL.BYPASS set
tones       4       DC, single bins and Nyquist on different lanes
saturation  4       full-scale input, schedules that saturate every stage
schedule    4       a different schedule for each block
==========  ======  ============================================================

Bank-mapping proof
------------------

``scripts/bank_proof.py`` tracks every word through the forward pass, the
separation, the inverse pass, the packer and the drain, at B = 2 and B = 4,
in the specification's cycle order. It checks that no two reads or writes of
one cycle share a bank, that each cycle reads exactly the words that the
butterflies need, that no read meets a write of the same row, and that no
word is read before its write from the previous stage has landed. It found
the load/drain row collision that the specification now rules out.

Testbench
---------

``tb/cdeq_engine_tb.sv`` was written from the interface specification alone.
It compares every output beat with the model's vectors and runs as follows.

====================  ==============================================================
run                   what it covers
====================  ==============================================================
smoke                 two blocks, and the block interval
workload              eight blocks without gaps; prints ``block_cycles`` and
                      ``butterflies`` and gives the activity for power
backpressure          two rounds of random gaps on ``in_valid`` and random
                      ``out_ready``
axi                   every register, unmapped and read-only addresses,
                      partial-strobe coefficient writes with readback at many
                      offsets within a block, including separation passes
schedule              schedule and CONTROL writes in mid-block, saturation
tones                 DC, single bins and degenerate pairs
rst_core              ``rst_n`` alone at a random beat for its minimum length,
                      framing and DROPPED after it, window access held off
                      during it, accesses in the first cycle after it
rst_cfg               ``cfg_rst_n`` alone in mid-traffic, blocks still matching
                      with the settings kept from before it, held AXI
                      responses cleared by it
rst_cfg_settings      two ``cfg_rst_n`` pulses alone, then one register
                      written at a time, each taking effect alone from the
                      next block; then, from both resets for each of
                      CONTROL, SCHEDULE_FWD and SCHEDULE_INV, a write to
                      byte 3 alone after ``cfg_rst_n`` alone leaves the kept
                      copy in use, and a write to a field byte replaces it
rst_both              both resets together and in each order
rst_transfer          each reset in each cycle of a window write and read, with
                      the outcomes of the interface specification
input_end             two blocks and no more input, both must leave; then,
                      each time from both resets, the third block's input
                      held within its first 64 beats, past them and just
                      before its last beat, the two blocks before it must
                      leave, then the rest
====================  ==============================================================

All twelve runs take about 10 s after a Verilator build of 6 minutes on an idle machine (25 under load). Two
bounds are the testbench's own, because the specification gives none: a
block's settings are taken within 128 cycles of its last input beat and
once the block two before it has started to leave, and a block must be out
within 2 x (11,264/B + 256) + 320 cycles of the input ending. The
``backpressure`` run stops ``out_ready`` for 5,000 cycles in each round,
which is enough at B = 4 only; at B = 2 the check would have to grow with B.

Mutants and coverage
--------------------

``signoff`` draws the mutants. The last run caught 29 of 30 over all modules
and 18 of 20 in control logic. Three survive, and no test at the ports can
catch them:

- ``factor_stage`` operation valid reset to 1, and ``butterfly`` stage-1 valid
  stuck at 1 under reset. The butterflies' valid chain drives only their clock
  gates and ``y_valid``, which feeds an assertion alone; the write crossbar
  takes its enables from the sequencer. The mutants change only clock-gate
  activity.
- ``pass_sequencer`` pass bit 1 inverted on the hold input of the gap-end
  multiplexer. The register is wrong only on odd gap counts, when nothing
  reads it, and is right again when the pass change is decided.

Line and branch coverage of all runs together was 99.8% and 99.3% in the
sign-off run of run 8, against bars of 90%. Two points in constant functions
are not counted.

Gate-level runs of sign-off start from three random states and from all
ones. Run 8's random starts pass; every run from all ones stops at the
first edge, where a bank sees a read and a write of one row before the core
reset has reached its port registers (listed in ``signoff/pending``).

Unit tests
----------

``tb/unit/run_butterfly.sh`` checks a pair of butterflies, wired as
``cdeq_engine`` wires butterflies 2m and 2m+1, against a reference of the
specification's formulas in every mode, with each separation result formed
from both products in one cycle, and checks ``y_valid`` at latency 5 and
``product_valid`` at latency 3 in every cycle. It then runs each
``tests/bad/butterfly_*.patch`` variant, which must fail. ``tb/unit/run_config.sh`` sweeps each
reset over every cycle of a window read and write, and
``tb/unit/run_core_smoke.sh`` runs every case at B = 4 and B = 2. Each is
seen failing on a kept faulty variant under ``tests/bad/``.

Checks of the layout netlist
----------------------------

``scripts/scan_shift.py`` writes the netlist of a layout database and
simulates it in Icarus with the platform's cell models and the project's
macro models, with ``scan_en`` held at 1. The clock of each chain is traced
in the netlist from the clock pins back through buffers, inverters and
clock gates to ``clk`` or ``cfg_clk``. A chain that mixes the two clocks,
or whose clock differs from the stitch listing (``3_scan_chains.txt``),
fails. Each clock shifts pseudo-random streams through its own chains in two
halves while the other clock is held low, and the other clock shifts its
chains in between. Each ``scan_out`` must carry its stream after exactly
the listed chain length, counted in edges of the chain's own clock and
inverted once per flip-flop, since the scan flip-flop has only QN. The bits
loaded before the other clock's shift must come out unchanged, and
``scan_out`` must not move while its clock is held. The check fails on a
missing file, an unparsed listing line, a cell without a model, a simulator
error and a time-out, and ``tests/bad/scan_shift_*`` show it failing on a
cut link, on two swapped SI pins, on a ``cfg_clk`` flip-flop stitched into a
``clk`` chain and on each of those inputs. The kit models only RVT cells, so
the LVT and SLVT cells take the RVT model under their own names. The timing
part of the models is left out, and the scan flip-flops get 10 ps on QN so
that a zero-delay clock through gates and buffers cannot race the data. The
check has these limits:

- It has no timing. Hold on the shift paths is judged by sign-off in mode
  ``shift``.
- Only the shift path is exercised. A flip-flop whose SE input is stuck at 1
  would pass, and the capture path is not checked.
- The per-flip-flop inversion is taken from the chain length, not checked
  link by link.

``scripts/four_state.sh --netlist`` runs the four-state reset check on a
layout netlist as well as on the RTL.

