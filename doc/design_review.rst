Design review
=============

The plan was reviewed once before design work, by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below was shown with a failing case. The last column
names the test or run that covers it, and a row whose test has not run says
so. A second review of the plan, by reading only, added R19 and R20. R21 was
found by the bank proof after the first full pass, and the separation pass
was redesigned. A review of that change against the requirements and the
specification, by working its cycles at B = 2 and B = 4, added R22 and R23.
R24 to R27 were found in the results of the sign-off of release 1.1 (run 11)
and are fixed in release 1.2.

Release 1.3 changed the clock tree's structure (a branch buffer for each
macro, branch balance by flavour, leads for the input port leaves) and the
grid at the macros' north edges, which mends faults already in the table
(R8, R12, R14, R17). Release 1.4 sized the tree's buffers to their load and
kept the macro clocks' input hold clear of global route. Neither adds a unit
or interface. Release 1.6 is commit 5ff51a7, signed off by run 24 on the
same design and flow files, and the last column gives that run's layout
and sign-off figures. Its RTL is that of
release 1.5, and its flow differs from release 1.5's only in the clock tree
stage and the ECO stage (see the engine specification, section Clocks).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With the separation pass regrouping words into (j, j+256), inverse
       stages 3 to 5 need five distinct non-zero XOR bank codes from two bits,
       so no XOR mapping is conflict-free.
     - serious
     - The inverse pass runs stages 9 down to 1 as the exact reverse of the
       forward pass, in place on the same mirrored pairs, and the separation
       pass is local to a pair. One mapping then serves every pass.
     - ``scripts/bank_proof.py`` over all five passes, the packer and the
       drain at B = 2 and 4, seen failing with ``--mapping bad``; crossbar
       assertions in every bench run; bench blocks against the model
   * - R2
     - The quad rule applied to the degenerate pair k = 0 wrote X(0, 2M) and
       X(M, M), and the separation's pre-add combined the two halves of
       Z(0, 256).
     - moderate
     - The degenerate quad is stated on its own (twiddles 1 and -j, no
       exchange), and each half of Z(0, 256) is combined with its own
       conjugate.
     - ``model/check_model.py`` against a floating-point DFT, with DC and
       single-bin inputs; bench run ``tones``
   * - R3
     - The coefficient macro has no write mask, so a 32-bit write of one lane
       overwrote the other three lanes of the bin; a read-merge-write on the
       single port collides with the separation pass, and a reset between its
       two halves left the response undefined or doubled.
     - serious
     - ``coef_store`` merges under ``s_axi_wstrb`` in slots that the
       separation pass leaves free. The ``clk`` side answers every access
       once, and a reset during an access ends with the response that the
       interface specification states.
     - bench runs ``axi`` (partial strobes with readback, writes at every
       offset of a block) and ``rst_transfer`` (each reset in each cycle of a
       window write and read)
   * - R4
     - ``rst_n`` alone at input beat 100 left every later block 100 beats off,
       with nothing to show it.
     - serious
     - ``in_first`` and ``out_first`` mark block starts. After ``rst_n`` the
       packer drops beats until ``in_first`` and counts them.
     - bench run ``rst_core``: ``rst_n`` at a random beat, then blocks
       checked against the model and DROPPED checked
   * - R5
     - The datapath read control and schedule from the ``cfg_clk``
       registers, so a schedule write at cycle 700 gave one stage two shifts,
       and ``cfg_rst_n`` alone could stop a block.
     - moderate
     - ``clk`` copies of control and schedule are loaded at each half swap and
       cleared only by ``rst_n``.
     - bench runs ``schedule`` (writes in every pass) and ``rst_cfg``
       (blocks still match the model)
   * - R6
     - Clock gates closed during a synchronous reset left their registers
       unreset; in shift mode OpenSTA passes no edge through an ICG whose test
       enable is 1, so gated registers' shift paths went untimed.
     - moderate
     - Gates are held open while their domain's reset is asserted, which adds
       a cycle to the minimum reset length. The flow leaves ``scan_en`` free.
     - ``scripts/four_state.sh`` (no control output unknown after reset) on
       the RTL in CI and on the final netlist of run 24; sign-off slack in
       mode ``shift`` at FF (run 24: hold +6.3 ps)
   * - R7
     - The AXI slave accepted coefficient accesses while the core was in
       reset.
     - moderate
     - ``awready`` and ``arready`` stay low for window addresses until the
       core is active; register accesses go on.
     - bench run ``rst_core`` (window access offered during ``rst_n`` and in
       the first cycle after it)
   * - R8
     - Every macro input needs 50 ps of hold at every corner, and a scan
       flip-flop next to it gives about 30 ps at FF, so about 1,400 macro
       inputs miss hold at zero skew.
     - moderate
     - Each macro's clock pins hang on a leaf buffer of its own, first
       tapped on the register tree about 50 ps (FF) ahead of the registers
       that drive them. The leaf then moves later by what input hold leaves
       over the repair margin past eight pins (``MACRO_HOLD_PINS``), which
       may take hold buffers, and no further than balances setup into and out
       of the macro (see R25).
     - sign-off timing at FF (run 24: hold +6.3 ps, and +11.3 ps at a macro
       input, on bank 7's read address), the hold-buffer count (run 24: 888
       in the final database, 19 of them on macro inputs), and each macro's
       lead and slacks in the tree stage's clock tree report (run 24: leads
       at FF from -14.0 to +29.9 ps, least input hold +10.0 ps at FF after
       repair)
   * - R9
     - The rule for B ignores that every engine carries the macros, and B = 3
       was allowed although the mapping does not serve it.
     - moderate
     - B is limited to 2 and 4 by an elaboration check. The rule stays, and
       the chip-level cost is recorded beside the choice.
     - elaboration stopped at B = 3 in both Verilator and Yosys
       (``tb/unit/run_core_lint.sh``); cell counts of both values in the run
       record of the choice of B
   * - R10
     - ``scan_en`` was held by case analysis in both modes, so its 2.0 ns
       budget applied to nothing and its fan-out went untimed.
     - serious
     - ``scan_en`` is held at 0 in ``func`` only, and is a timed input in
       ``shift``.
     - ``signoff --early`` (sdc and constrained checks) in mode ``shift`` on
       every CI run; slack in mode ``shift`` at SS and FF (run 24: setup
       +0.79 ns at SS, hold +6.3 ps at FF)
   * - R11
     - With about 300 ps of insertion on ``clk`` and 120 ps on ``cfg_clk``, a
       crossing lost 200 ps of setup and missed hold by 75 ps at FF.
     - moderate
     - The ``cfg_clk`` tree is padded at its root to the ``clk`` insertion,
       and the specification limits the skew between the trees. ``clk``
       drives its tree through one pad of the same master, and every
       crossing is timed with the chip's window of 25 ps either way between
       the pins (see R27).
     - ``scripts/clock_skew.tcl`` against the specification's limit (run 24:
       18.1 ps at SS against 30, 2.2 ps at FF against 15), sign-off slack on
       the crossings (run 24: met, with hold +6.3 ps at FF from
       ``cfg_bridge.window_read_data`` to ``axi_regs.s_axi_rdata``), and
       ``make pin-window`` (run 24: passed at SS, TT and FF in both modes)
   * - R12
     - A macro clock pin on a shared register leaf gave 92 ps of clock slew
       against the 60 ps limit.
     - moderate
     - Each macro has a leaf buffer of its own, driven by a branch buffer of
       its own beside its tap net's driver (release 1.3).
     - sign-off clocks check (run 24: worst clock slew 42.0 ps at TT, on a
       butterfly register of lane 1, and no clock pin over 60 ps)
   * - R13
     - The crossbar wire is 150 to 200 um from the farthest bank, not 100.
     - minor
     - The hop is budgeted from 200 um and still closes at about 500 ps.
     - sign-off setup at SS (run 24: +89.8 ps into the read crossbar's
       operand registers and +183.9 ps into the write crossbar's data
       registers, against +30.8 ps for the block)
   * - R14
     - Fed at the M8 crossings, the analysis shows only the block's drop, and
       the chip's grid adds its own.
     - serious
     - No change to the limit. The integration notes state the split and the
       M8 pitch, and the block keeps its own drop well under 3%.
     - sign-off ``ir`` with sources at the stated M8 crossings, judged at the
       block's 1.5% share (run 24: 0.78% on VSS and 0.76% on VDD)
   * - R15
     - Sized before the scan swap, the floorplan would start at 48.8%, not
       46%.
     - moderate
     - The outline is taken at 46% from the cell area with scan flip-flops
       swapped in.
     - ``scripts/check_floorplan.py`` in CI and ``make signoff`` (run 24:
       45.21% at the floorplan, against 46% within one point), figure in
       every run record
   * - R16
     - The coefficient read had no pipeline slot, and an edge macro is over
       110 um from the butterflies.
     - minor
     - The coefficient read is issued ahead and crosses in a registered hop of
       its own.
     - sign-off setup at SS (run 24: +551.0 ps into the registers that end
       the coefficient hop, against +30.8 ps for the block)
   * - R17
     - The port-register window could be read as 5% of the period (45.7 ps)
       or 30 ps.
     - minor
     - Port registers are held to 30 ps of the mean arrival.
     - a goal of 30 ps on sign-off's own port-register skew figure, and the
       sign-off clocks check (run 24: 20.6 ps, at
       ``lane[1].factor_stage.factor[21]`` in mode ``shift`` at SS, and
       19.7 ps at SS in mode ``func``); the ECO stage's own reading at SS,
       TT and FF in both modes, which stops the flow above 30 ps (run 24:
       -18.7 to +20.6 ps)
   * - R18
     - The bank's clock-to-output was read as 0.227 ns.
     - none
     - No change. The Liberty tables give 0.218 ns; 0.227 ns is the library's
       default maximum transition.
     - not applicable
   * - R19
     - The halves swapped only once the other half was drained and completely
       loaded. After a burst of two blocks, or with the input paused partway
       through a block, the finished block before it stayed in its half with
       ``out_valid`` low. A swap for an empty loading half covered only a
       burst that ended on a block boundary.
     - serious
     - A finished block is drained from the computing half as soon as the
       other half is drained, while that half goes on loading; the swap
       follows the end of the load.
     - bench run ``input_end`` (its paused case fails on the design before
       the fix; the burst that ends on a block boundary passed there too)
   * - R20
     - ``cfg_rst_n`` alone returned control and schedule to their reset
       values, and the next half swap loaded those into the ``clk`` copies,
       so every later block ran with the reset schedule.
     - moderate
     - A copy is loaded only from a register written since the last
       ``cfg_rst_n``; the others keep the settings in use.
     - bench runs ``rst_cfg`` and ``rst_cfg_settings`` (both fail on the
       design before the fix); configuration unit test, seen failing on a
       bridge that ignores the record
   * - R21
     - The separation pass read the z1 word of a pair a cycle before the z2
       word, and each butterfly formed both products of a result on its one
       multiplier, so the z1 word was written ten cycles after its read,
       over the nine-cycle bound.
     - serious
     - Both words of a pair are read in every cycle that forms one of its
       results, and the two products of a result are formed in one cycle on
       a pair of butterflies and added in butterfly 2m.
     - ``scripts/bank_proof.py`` (9 cycles in every pass at B = 2 and
       B = 4; fails at 10 on the old schedule kept under tests/bad); all
       bench runs at B = 4 and at B = 2
   * - R22
     - The specification left open how often the coefficient macros are read
       in the separation pass. Read in every cycle that uses them, both
       macros would be busy for all 512 cycles, and a window write accepted
       at the start of the pass would wait over 512 cycles, against the
       interface's statement that neither side waits long.
     - moderate
     - Both macros are read once a pair, in the cycle before its first bank
       read, and the words are held for its four results. Firmware has every
       second cycle at B = 4 and three of four at B = 2, so the window's
       macro read and write each wait at most one cycle.
     - bench run ``axi`` (window accesses during separation passes, read
       back against the model); the one-cycle bound on the wait is stated
       but not measured by any test (open)
   * - R23
     - The cycle-order rows of the separation pass gave butterfly pairs only
       for results 0 and 1, used p without defining it, and did not say
       where the pass's cycles are counted from.
     - minor
     - The rows say "respectively", define p, and count the cycles from the
       pass's first bank read.
     - ``scripts/bank_proof.py``, whose separation table follows the
       specification's rows, and the crossbar assertions of every bench run
   * - R24
     - Run 11's five worst setup paths at SS, +2.3 ps at sign-off, all
       started at ``pass_sequencer.compute_half``, which selected the half
       for every bank port and both read multiplexers, well over a thousand
       select inputs. Of the 91 endpoints under 20 ps at SS, 89 started
       there.
     - moderate
     - ``pass_sequencer`` keeps 17 registered copies of the select, one for
       each bank's write port, each compute and drain read multiplexer and
       the banks' read port selection, each loaded from the same next state
       as the select it replaces. ``cdeq_engine`` selects by the copies.
     - ``make half-select-equivalence`` (``pass_sequencer`` and
       ``cdeq_engine`` equal to release 1.1 at their ports at B = 4 and 2,
       seen failing on a wrong copy), and setup at SS in the sign-off of
       run 24 (+30.8 ps, and at least +89.8 ps at every endpoint whose
       worst path starts at a copy)
   * - R25
     - The macro clock leaves, 50 ps ahead of their launching registers,
       cost setup into the macros (bank 0's write data), while the macros'
       inputs had 61 to 110 ps of hold to spare on run 11's tree.
     - moderate
     - Each macro's lead is set from its own setup in and out at SS and its
       inputs' hold at FF, as in R8.
     - the tree stage's clock tree report of run 24 (each macro's lead at
       SS and FF, and its slacks before and after repair, with setup into
       the macros at least +171.5 ps at SS after repair), and run 24's
       sign-off timing (setup +30.8 ps at SS, hold +6.3 ps at FF)
   * - R26
     - Scan chains stitched by location ran links between clock leaves,
       which held 3,054 of the 3,803 hold buffers on run 11's tree. Links on
       one leaf held none.
     - moderate
     - Once the tree is built, each chain keeps its flip-flops and is walked
       again one leaf at a time, latest leaf first at FF, so that each link
       stays on its leaf or runs to a leaf clocked no later.
     - ``make hold-buffers`` (``scripts/hold_buffers.tcl``) on run 24: 171
       of the 888 hold buffers in its final database sit on scan links. The
       count on its tree was not taken. The scan shift check of run 24's
       final layout, which reads the chains of ``4_scan_chains.txt``, passed
       on all 16 chains.
   * - R27
     - At ideal clock pins, as the timing views read them, the crossing from
       ``cfg_bridge.window_read_data`` to ``axi_regs.s_axi_rdata`` missed
       hold by 9.6 ps at SS (run 11). The block was timed with a BUFx2 on
       each pin, which took 34 ps longer on ``clk``, whose whole tree hung
       on the pin, than on ``cfg_clk`` at SS, and the views lack that
       delay. The chip was asked to time that crossing flat.
     - moderate
     - ``clk`` drives its tree through one pad like ``cfg_clk``, and both
       modes' constraints carry a window of 25 ps either way between the
       pins on every crossing, so the flow repairs the crossings for it. The
       chip need not time any crossing flat.
     - ``make pin-window`` in run 24, at SS, TT and FF in both modes, with
       a BUFx2 on each pin and at ideal pins (passed, and every window
       contains -32.4 to +31.1 ps)
