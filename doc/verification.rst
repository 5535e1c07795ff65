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
backpressure (x2)     random gaps on ``in_valid`` and random ``out_ready``
axi                   every register, unmapped and read-only addresses,
                      partial-strobe coefficient writes with readback at many
                      offsets within a block, including separation passes
schedule              schedule and CONTROL writes in mid-block, saturation
tones                 DC, single bins and degenerate pairs
rst_core              ``rst_n`` alone at a random beat for its minimum length,
                      framing and DROPPED after it, window access held off
                      during it, accesses in the first cycle after it
rst_cfg               ``cfg_rst_n`` alone in mid-traffic, blocks still matching,
                      held AXI responses cleared by it
rst_both              both resets together and in each order
rst_transfer          each reset in each cycle of a window write and read, with
                      the outcomes of the interface specification
====================  ==============================================================

All eleven runs take about 3 s after a 3-minute build.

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

Line and branch coverage of all runs together passed the 90% bars in the
last run of the coverage check.

Unit tests
----------

``tb/unit/run_butterfly.sh`` checks the butterfly against a reference of the
specification's formulas in every mode, ``tb/unit/run_config.sh`` sweeps each
reset over every cycle of a window read and write, and
``tb/unit/run_core_smoke.sh`` runs every case at B = 4 and B = 2. Each is
seen failing on a kept faulty variant under ``tests/bad/``.

Not yet written
---------------

The scan shift simulation through all sixteen chains and the four-state
Icarus simulation of the control outputs after reset wait for the stitched
netlist.
