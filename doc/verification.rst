Verification
============

The engine is checked against ``model/cdeq_model.py``, a bit-exact model in
plain Python integers that follows the engine specification's word layout,
pass order and roundings. The model itself is checked against floating-point
references, the RTL against the model through the top-level testbench, and
the bank mapping by an exhaustive proof. Changes to the RTL since a release
are proven equal to it at their ports.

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
saturation  5       full-scale input, schedules that saturate every stage, and
                    a tone on the odd residues 17 to 31 of 32 without shifts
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
the load/drain row collision that the specification now rules out. It also
counts the compute writes of a lone half-word. There are none at B = 4 and
1,024 at B = 2, all in the separation pass, which writes each result as one
half of its word.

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
rst_both              both resets together and in each order; then each reset
                      alone at swept cycles against input beats on offer,
                      output beats with ``out_ready`` high and low, AXI writes
                      and reads on offer and responses held, with every ready
                      and valid output of its domain low from the third edge
                      that samples it low until release
rst_transfer          each reset in each cycle of a window write and read, with
                      the outcomes of the interface specification; then
                      ``cfg_rst_n`` alone as a window write, a register write
                      or a window read is withdrawn and its address and data
                      lines move elsewhere, at edges before and after the ready
                      rises, with no response to it, the words at the moved-to
                      address and at the register's window alias unchanged, and
                      the offered word old or wholly new
input_end             two blocks and no more input, both must leave; then,
                      each time from both resets, the third block's input
                      held within its first 64 beats, past them and just
                      before its last beat, the two blocks before it must
                      leave, then the rest
====================  ==============================================================

Every run checks the ready and valid outputs of a domain from the fifth edge
that samples its reset low, and the second part of ``rst_both`` checks them
from the third.

All twelve runs took 5.7 s together in the sign-off of run 24, after a
Verilator build of about 6 minutes on an idle machine (25 under load). Two
bounds are the testbench's own, because the specification gives none: a
block's settings are taken within 128 cycles of its last input beat and
once the block two before it has started to leave, and a block must be out
within 2 x (11,264/B + 256) + 320 cycles of the input ending. The
``backpressure`` run stops ``out_ready`` for 5,000 cycles in each round,
which is enough at B = 4 only; at B = 2 the check would have to grow with B.

Mutants and coverage
--------------------

``signoff`` draws the mutants. The sign-off of run 24 caught 28 of 30 over
all modules (93.3%) and 18 of 20 in control logic (90%), against bars of 26
and 14. Its bench is ``tb/cdeq_engine_tb.sv`` without the clock gate checks
below, because sign-off's bench may not reach inside the design. With them
(``make gate-checks``, in CI), the mutants check alone caught 29 of 30 and
19 of 20 on the bench as it was before block 4 of the ``saturation`` case
was added, and it has not been run on the present bench. The four survivors
in the mutant list of run 24 are the mutants of the first, second and last
items below. The mutant of the third item is caught, and that of the last is
equivalent.

- ``factor_stage`` operation valid reset to 1, and ``butterfly`` stage-1
  valid stuck at 1 under reset, change only clock gate activity. The
  testbench, built with ``tb/clock_gate_watch.sv`` and ``CLOCK_GATE_CHECKS``
  by ``make gate-checks``, compares the enable of every clock gate with the
  table of the specification's Clock gates section in every cycle of every
  run, and both mutants then fail ``rst_transfer``. In sign-off's own mutant
  runs they still survive. The enables and the macro pins are read
  through ``bind`` on the cells, which reads the same in the RTL and in the
  flattened netlist of a mutant. A gate-level netlist has no clock gate cell,
  and its runs say that the checks are not judged.
  ``tests/bad/clock_gate_valid_reset.sh`` shows the ``smoke`` run failing on
  the first of the two.
- ``pass_sequencer`` pass bit 1 inverted on the hold input of the gap-end
  multiplexer still survives ``signoff``, whose own proof stays undecided.
  ``scripts/gap_pass_proof.sh`` (``make gap-proof``, run by ``make
  signoff`` and not by CI) proves it equivalent. A miter of the two
  sequencers shows that their outputs differ only in the controls and the
  exponent of a slot that carries no operation.
  An X-propagation proof of the sequencer with each butterfly pair and its
  factor stages shows that such controls, taken as unknown, never reach a
  result in a cycle in which the write crossbar takes it. Both proofs start
  from zeros and take any inputs. The three run side by side. In run 24
  they passed in 1,051 s for the sequencer and 342 s and 349 s for the pairs,
  beside the rest of the sign-off. ``tests/bad/gap_pass_proof_bad.sh``
  shows both steps failing on a faulty input.
- ``prefix_adder`` generate term stuck at 0 at bit 19 of level 0, in the
  imaginary y0 adder of butterfly 3, came with the reworked butterflies.
  When both operands of the final adder have bit 18 set and exactly one of
  them has bit 19 set, it drops the carry into bit 20, and the forward sum
  changes sign and saturates. Butterfly 3 takes butterfly B of the odd-rank
  quads, and none of the first four ``saturation`` blocks or the other cases
  gives it such a sum. Block 4 of ``saturation`` is made for it. Its tone
  lies on the odd residues 17 to 31 of 32 alone and no stage shifts, so
  stage 4 leaves bin 15 of those residues' sub-transforms clamped at
  -32768 - j32768. In stage 5 butterfly 3 adds each of them, as O.high, to
  a zero E.high at twiddle 240, eight times in each sequence. With the
  mutant on, sign-off's mutated netlist fails the ``schedule`` run at beat 0
  of that block, and it passes the other eleven runs. The clean design
  passes all twelve.
- ``write_xbar.port[0].half_enable[0]`` stuck at 1 on the compute side of
  bank 4's write mask (draw all, number 6) is equivalent at B = 4. There
  every compute write lands both half-words of a word in one cycle, and the
  crossbar loads its half enables with its write enable, so the mask of a
  compute write is all ones and the mutant changes no bank write.
  ``scripts/write_mask_proof.sh`` (``make write-mask-proof``, in CI and
  ``make signoff``) proves this by k-induction in SymbiYosys on
  ``cdeq_engine`` at B = 4, from a start of zeros. The sequencer, the write
  crossbar and the bank port selection are kept, with the crossbar's four
  clock gates as load enables. The modules around them are cut out, and
  what they drove is free in every cycle. Each of the eight banks, whenever
  it writes from the compute port, must write a whole word, and a cover
  shows compute writes to banks 4 to 7 reached.
  ``tests/bad/write_mask_proof_bad.sh`` shows the proof failing on a
  sequencer that writes a lone half-word in stage 1. In run 24 the
  induction closed at k = 2 in 2 s, and the cover reached compute writes
  to banks 4 to 7 by step 13. At B = 2 the mutant would not be equivalent, since the bank proof
  counts 1,024 half-word compute writes there, so the script runs at B = 4
  only. The testbench was not changed for this mutant.

Line and branch coverage of all runs together was 99.8% (1,076 of 1,078
lines) and 99.3% (448 of 451 branches) in the sign-off of run 24, against
bars of 90%. Five points in constant functions are not counted.

Gate-level runs of sign-off start from three random states and from all
ones, on the synthesized and the final netlist. All 96 passed in run 24.
``bank_ram`` holds the macro enables low while reset is asserted. Otherwise
a run from all ones would stop at the first edge, where a bank sees a read
and a write of one row before the core reset reaches its port registers.

Butterfly equivalence
---------------------

The butterfly was changed after release 1.0 to save registers: stage 2
registers four carry-save rows instead of six, and stage 3 keeps one set of
product rows for both lanes. Its ports keep their cycle behaviour, so
``scripts/butterfly_equivalence.sh`` (``make butterfly-equivalence``, in CI
and ``make signoff``) proves the butterfly equal to its version at commit
a952b73 (release 1.0). Both copies stand in one miter with the same inputs,
``reset``, ``scan_en`` and the partner inputs included, for
``TAKES_PRODUCT`` = 1 and 0. The clock gates stay in the model and become
load enables of the flip-flops behind them. Because the data registers
have no reset, both copies start from zeros. SymbiYosys with ``abc pdr``
proves that ``y_valid``, ``y0``, ``y1`` and ``product_valid`` are equal in
every cycle, and ``product`` in every cycle in which ``product_valid`` is
high. The partner adds the product only in those cycles, and after an
inverse operation the new ``product`` is not cleared as it was. In run 24
the proofs passed in 46 s (``TAKES_PRODUCT`` = 1) and 48 s (0), beside the
rest of the sign-off. ``tests/bad/butterfly_equivalence_bad.sh`` shows
both proofs failing at ``y0`` in cycle 5 when the inverse lane adds a
product row.

Half select equivalence
-----------------------

``pass_sequencer`` keeps 17 registered copies of the half select, each loaded
from the same next state as ``compute_half`` or as
``compute_half ^ ~drain_ahead``:

======================  ======  ===================================================
copy                    count   selects
======================  ======  ===================================================
``write_half[i]``       8       whether bank i writes from the compute side
``compute_read_half``   4       bank m or 4 + m for compute read data m
``drain_read_half``     4       bank m or 4 + m for drain read data m
``drain_port_half``     1       the half whose banks the drain reads
======================  ======  ===================================================

``scripts/half_select_equivalence.sh`` (``make half-select-equivalence``, in
CI and ``make signoff``) proves ``pass_sequencer`` and ``cdeq_engine`` equal
to release 1.1 (commit 9ecf742) at their ports, at B = 4 and B = 2. The
release's sequencer is patched to bring out the selects that its
``cdeq_engine`` formed (``tests/proof/half_select_release_ports.patch``),
and the release gets the reset-entry changes of commits 8b02731 and 3072272,
taken from the repository's history, which alter the ports at reset entry.
Yosys ``equiv_simple -seq 1`` proves every signal named alike in both
designs, each copy against the select it replaces among them, equal given
that all were equal a cycle before, which is an induction from any common
start. The macros, clock gate cells and butterflies are cut to ports that
both designs share, and the script stops unless the butterfly's and the
clock gate wrapper's files are the same in both. It fails unless all 17
copies are among the signals proven. ``tests/bad/half_select_equivalence_bad.sh`` shows it
failing on a drain port copy that resets to the other half and on bank 5
writing by the drain port copy. In run 24 it passed at both values of B. At
B = 4 it proved 632 bits of ``pass_sequencer`` in 3 s and 9,859 of
``cdeq_engine`` in 22 s, and at B = 2 434 bits in 1 s and 8,367 in 12 s.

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
or whose clock differs from the chain listing, fails. On the final layout
the listing is ``4_scan_chains.txt``, which ``flow/scan_restitch.tcl``
writes after the clock tree. CI's check on the placed database reads the
stitch's own ``3_scan_chains.txt``. Each clock shifts pseudo-random streams
through its own chains in two halves while the other clock is held low, and
the other clock shifts its chains in between. Each ``scan_out`` must carry its stream after exactly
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
that a zero-delay clock through gates and buffers cannot race the data. On
run 24's final layout all 16 chains shifted with their listed lengths and
inversions and held their bits while the other clock shifted. The check has
these limits:

- It has no timing. Hold on the shift paths is judged by sign-off in mode
  ``shift``.
- Only the shift path is exercised. A flip-flop whose SE input is stuck at 1
  would pass, and the capture path is not checked.
- The per-flip-flop inversion is taken from the chain length, not checked
  link by link.

``scripts/four_state.sh --netlist`` runs the four-state reset check on a
layout netlist as well as on the RTL. On run 24's final netlist it checked
539 ``clk`` cycles and found no control output unknown after the resets.

Clock-pin window
----------------

``scripts/pin_window.tcl`` (``make pin-window``, run by ``make signoff``
after the sign-off, not in CI) checks the window of 25 ps either way between
the two clock pins that the engine specification gives in its section
Clocks. For each mode and each of SS, TT and FF, it reads the sign-off run's
final layout, the corner's parasitics and the sign-off's Liberty list, with
the mode's constraints. It times the worst crossing each way for setup and
hold, with the sign-off's BUFx2 driving the clock pins and again at ideal
pins in a session of its own, as the timing views see them. Adding back the
25 ps that the constraints carry, it reports the window of ``cfg_clk`` less
``clk`` that every crossing allows, and fails unless that window holds -25
to +25 ps. It also fails when the constraints carry another window, when a
clock pin is driven otherwise than stated, when an input is missing or
empty, and when a crossing has no finite slack.
``tests/bad/pin_window_bad.sh`` (in ``make checks-bad``) shows it failing
on a missing SPEF, on constraints with another window and on a crossing
that misses. In run 24 it passed at SS, TT and FF in both modes, and every
window contained -32.4 to +31.1 ps. The integration notes give the windows
in their section Clocks.


Clock network power
-------------------

``scripts/clock_power.tcl`` (``make clock-power``, not in CI or ``make
signoff``) walks each clock's network from its port through buffers,
inverters and clock gates on a sign-off run's final layout, with the
corner's extracted parasitics, the functional mode's clocks and the
workload's activity, and gives each cell's power, load and output slew by
part of the tree. ``scripts/clock_power_table.py`` sums them by part and by
level. The walk must account for the timer's whole clock group to within
1%, and the check fails when the clock group draws nothing or an input is
missing. With ``CLOCK_POWER_DB`` it reads a flow database with the
placement estimate instead, which is how the tree stage's trials were
compared. ``tests/bad/clock_power_no_clocks.sh`` (in ``make checks-bad``)
shows it failing on a mode without its clocks. On the files of run 24 it
gave 3.256 mW at TT, equal to sign-off's ``clock_power_mw``
(``runs/clock-power-24.txt``).

Port-register spread in the flow
--------------------------------

The tree stage and the ECO stage read each register's ``clk`` arrival at
SS, TT and FF as sign-off reads it (``flow/clock_spread.tcl``), and balance
the registers about their mean as the engine specification describes under
Clocks. The ECO stage then reports the earliest and latest register of each
clock at each corner in its shift and functional sessions, and stops the
flow where one lies more than 30 ps from its mean. On run 21's final
database, with the balance held off and the limit set to 25 ps, the shift
session read ``pass_sequencer.result_row[18]`` 29.1 ps late at FF and
stopped, and its figures at each corner equalled sign-off's own for run 21.
In run 24 both sessions read -18.7 to +20.6 ps for ``clk`` and left the
clock tree as it was. The readings are not compared with sign-off's in any
automatic check, so a change in how sign-off reads the spread would show
only at sign-off.
