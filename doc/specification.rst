Rohtang-CDEQ engine specification
==================================

The engine equalizes chromatic dispersion on both polarizations of a coherent
receiver, one overlap-save block at a time. A block holds 512 samples of each
real lane (XI, XQ, YI, YQ). The engine packs the four lanes into two complex
sequences, transforms both with 512-point FFTs, separates the four lane
spectra, multiplies each by its lane coefficient, recombines them into X and Y
spectra, transforms those back and sends out the 384 new samples of each
polarization. Every result is bit-exact against the reference model in
``model/``.

The design is one flat level, ``cdeq_engine``, in ASAP7, clocked at 914 ps
(1.094 GHz). It holds B butterfly units, eight 128x64 data banks and two
256x128 coefficient macros.

Sizing
------

B is the package parameter ``BUTTERFLIES`` in ``cdeq_pkg``. Only 2 and 4 are
legal, because the bank mapping places the two words of a quad in one cycle,
and an elaboration check stops any other value. On an idle engine with
``out_ready`` high, the first output beat of a block follows its last input
beat within 11,264/B + 256 core cycles.

===============================================  ===========  ================
work per block                                   operations   cycles at B = 4
===============================================  ===========  ================
two forward transforms, 9 stages of 256 each     4,608        1,152
separation, 256 mirrored pairs of 8 products     2,048        512
two inverse transforms, 9 stages of 256 each     4,608        1,152
pass changes and pipeline drain                               at most 256
===============================================  ===========  ================

B was chosen from the first synthesis as the value whose cell count comes
nearest the 50,000 cells of the requirements. The counts for both values and
the choice are kept in the run records.

Units
-----

================  ==============================================================
unit              function
================  ==============================================================
cdeq_engine       top level, port registers, reset registers
in_packer         input handshake, block framing by ``in_first``, packing,
                  half-word writes into the loading half
bank_ram          wrapper of one ``fakeregfile_128x64`` (x8)
pass_sequencer    pass and stage order, bank, row and twiddle indices, half
                  swap, pipeline valid bits, crossbar selects
read_xbar         eight bank sample ports of the computing half to 2B
                  butterfly inputs, one register stage
butterfly         radix-2 unit with one complex multiplier (xB)
twiddle_rom       octant table of twiddle factors
write_xbar        2B butterfly outputs to the computing half's four banks,
                  with half-word masks, one register stage
coef_store        two ``coef_ram`` wrappers, separation reads and the
                  firmware read-merge-write
coef_ram          wrapper of one ``fakeram_256x128`` (x2)
out_stage         drain of the finished half, overlap drop, round and
                  saturate, output handshake
axi_regs          AXI4-Lite slave and registers on ``cfg_clk``
cfg_bridge        transfers between ``cfg_clk`` and ``clk``, ``clk`` copies
                  of control and schedule
clock_gate        wrapper of ``ICGx1_ASAP7_75t_R``
================  ==============================================================

Number formats
--------------

All samples inside the engine are complex, with 16-bit two's complement real
(I) and imaginary (Q) parts. A sample occupies 32 bits with I in bits 15:0
and Q in bits 31:16. A bank word holds two samples, the low sample in bits
31:0 and the high sample in bits 63:32.

Twiddle factors have 16-bit parts scaled by 2^14, so 1.0 is 16384.
Coefficients have 16-bit parts scaled by 2^13, so 1.0 is 8192 and the range
is -4.0 to just under 4.0.

Two operators are used below. rnd_n(v) rounds an integer v half up by n bits,
floor((v + 2^(n-1)) / 2^n) for n of 1 or more, and v itself for n = 0.
sat_w(v) clamps v to the range of a w-bit two's complement number. Every
intermediate value keeps its full precision; only the operators shown narrow
it.

Packing
-------

Input sample n of each lane is an 8-bit two's complement value. The packer
forms the two sequences

- z1[n] = (XI[n] * 64) + j (YI[n] * 64)
- z2[n] = (XQ[n] * 64) + j (YQ[n] * 64)

and writes sample n of sequence q (q = 0 for z1, 1 for z2) into the word at
location n mod 256 of that sequence, as its low sample for n < 256 and as its
high sample for n of 256 or more. Location l of sequence q therefore starts
the block holding (z[l], z[l+256]).

Word layout and the mirrored pairing
------------------------------------

The forward transforms are decimation in time, in place. A transform of size
L is stored in L/2 words, each holding a mirrored pair of bins (k, L-k) with k
below L/2 in the low sample, and the degenerate pair (0, L/2) in one word.
The low bin of word i of a size-L transform is pm_L(i), defined by

- pm_2(0) = 0
- pm_2M(2i) = pm_M(i)
- pm_2M(2i+1) = M - pm_M(i) where pm_M(i) is not 0, else M/2

Before stage s (s = 2 to 9) the 2^(10-s) sub-transforms of size M = 2^(s-1)
are interleaved. Sub-transform r occupies locations r + 2^(10-s) i, for i from
0 to M/2 - 1, so a location l holds word i = l >> (10-s) of sub-transform
r = l mod 2^(10-s). After the last stage, location l holds bins
(k, 512-k) with k = pm_512(l), and location 0 holds (0, 256).

Forward pass
------------

The forward pass runs stages 1 to 9. Each stage is run for z1 (q = 0) and then
for z2 (q = 1) before the next stage starts, and each of these 18 stage runs
takes 256/B cycles.

Stage 1 combines x[j] and x[j+256], which already share a word. Each
butterfly takes one word, with e the low sample, o the high sample and the
twiddle W^0, and writes its two results back to the same word (y0 low,
y1 high).

Stage s of 2 to 9 combines pairs of size-M sub-transforms E and O into size
2M. The E word at location e is paired with the O word at location e + d,
where d = 2^(9-s), and every location with bit (9-s) clear is an E location.
These two words form a quad. Let k = pm_M(e >> (10-s)) be the low bin of the
E word (the O word holds the same bins). Butterfly A of the quad takes the two
low samples, butterfly B the two high samples:

==========  =================  =====================================
butterfly   inputs (e, o)      twiddle exponent t (of W_512)
==========  =================  =====================================
A           E.low, O.low       k * 256/M
B           E.high, O.high     (M - k) * 256/M, or 128 where k = 0
==========  =================  =====================================

The results are written back to the same two locations:

==============  ===================  ===================
quad            E location gets      O location gets
==============  ===================  ===================
k not 0         (A.y0, B.y1)         (B.y0, A.y1)
k = 0           (A.y0, A.y1)         (B.y0, B.y1)
==============  ===================  ===================

The forward butterfly with inputs e, o, twiddle W^t = c - j s (below) and the
stage's scheduled shift h computes

- p = o * (c - j s), that is p.re = o.re c + o.im s and p.im = o.im c - o.re s
- u = rnd_14(p.re) + j rnd_14(p.im)
- y0 = sat_16(rnd_h(e + u)) and y1 = sat_16(rnd_h(e - u)), part by part

Separation pass
---------------

After the forward pass, location l of z1 holds Z1(k, 512-k) and location l of
z2 holds Z2(k, 512-k), with k = pm_512(l). Pair l produces four results. Each
result is formed by two operations in the same cycle on a pair of
butterflies (2m, 2m+1): the first operation on the z1 word in butterfly 2m,
the second on the z2 word in butterfly 2m+1. Butterfly 2m+1 passes its
product to butterfly 2m, which adds the two:

======  ========  ===================  =====================  ================
result  output    inputs (a, b)        pre-add p              lanes (1st, 2nd)
======  ========  ===================  =====================  ================
0       X(k)      low, high            a + conj(b)            XI, XQ
1       X(512-k)  high, low            a + conj(b)            XI, XQ
2       Y(k)      low, high            -j (a - conj(b))       YI, YQ
3       Y(512-k)  high, low            -j (a - conj(b))       YI, YQ
======  ========  ===================  =====================  ================

For location 0, b is replaced by a in every row, so each half of the word is
combined with its own conjugate (XI(0) = Re Z1(0)). Results 0 and 2 take bin k from
``coef[0]`` at address k, results 1 and 3 take bin 512-k from ``coef[1]`` at
address (256 - k) mod 256, so bin 256 pairs with bin 0. A coefficient word
holds the four lanes, lane XI in bits 31:0, XQ in 63:32, YI in 95:64 and YQ in
127:96, each with I in its low 16 bits.

With H1 and H2 the coefficients of the two operations and p1, p2 their
pre-adds (17 bits, exact):

- P1 = rnd_14(p1 * H1) and P2 = rnd_14(p2 * H2), each part rounded on its own
- R = P1 + j P2, that is R.re = P1.re - P2.im and R.im = P1.im + P2.re
- the result is sat_16(rnd_h(R)), with h the separation's scheduled shift

X(k, 512-k) is written to location l of z1 and Y(k, 512-k) to location l of
z2. With CONTROL.BYPASS set, the separation pass uses 8192 + j0 for every
coefficient. Window reads and writes still reach the macros.

Inverse pass
------------

The inverse pass is the exact reverse of the forward pass, in place on the
same mirrored pairs, and ends in the packer's layout. It runs stages 9 down to
1, each for X (q = 0) and then Y (q = 1), with the forward stage's locations,
quads and twiddle exponents. Each butterfly takes (a, b), forms

- d0 = a + b and d1 = a - b
- y0 = sat_16(rnd_h(d0))
- v = d1 * (c + j s), that is v.re = d1.re c - d1.im s and v.im = d1.im c + d1.re s
- y1 = sat_16(rnd_(14+h)(v)), part by part

Stage 1 takes each word alone, a low and b high, t = 0, and writes (y0, y1)
back. Stages 2 to 9 use the quads of the forward stage:

==============  ===================  ====================  ==================
quad            A takes (a, b)       B takes (a, b)        written back
==============  ===================  ====================  ==================
k not 0         E.low, O.high        O.low, E.high         E: (A.y0, B.y0),
                                                           O: (A.y1, B.y1)
k = 0           E.low, E.high        O.low, O.high         the same
==============  ===================  ====================  ==================

After stage 1, location l of X holds (x[l], x[l+256]) and of Y
(y[l], y[l+256]).

Twiddle table
-------------

The octant table holds c_m = floor(16384 cos(2 pi m / 512) + 0.5) and
s_m = floor(16384 sin(2 pi m / 512) + 0.5) for m from 0 to 64. W^t for t from
0 to 255 is c - j s with

==================  ===========  ===========
t                   c            s
==================  ===========  ===========
0 to 64             c_t          s_t
65 to 128           s_(128-t)    c_(128-t)
129 to 192          -s_(t-128)   c_(t-128)
193 to 255          -c_(256-t)   s_(256-t)
==================  ===========  ===========

``twiddle_rom`` holds the octant table, generated by ``model/cdeq_model.py``.

Scheduled shifts
----------------

SCHEDULE_FWD gives a 2-bit shift for each forward stage s in bits 2s-1:2s-2
and the separation's shift in bits 19:18. SCHEDULE_INV gives a 2-bit shift for
each inverse stage s in bits 2s-1:2s-2. The reset values, 0x0001_1111 and
0x0001_5400, shift five forward and four inverse stages by one, nine in all,
so that with unity coefficients the output equals the overlap-save input at
the same scale. This holds while every stage's result fits 16 bits. Under the
reset values a tone or DC above about a quarter of full scale can saturate the
forward pass, and the schedules must then shift more.

Output
------

The output stage reads the finished half in beats of two samples, n and n+1
for n = 128, 130, ... 510, drops samples 0 to 127 of each block (the
overlap) and forms each 10-bit part as sat_10(rnd_6(v)). A block gives 192
beats.

Bank mapping
------------

A half holds two sequences of 256 locations in four banks of 128 rows. The
word at location l (8 bits) of sequence q lies in

- bank {parity(l[7:1]) xor q, l[0]} of the half (bank 0 to 3)
- row l[7:1]

Banks 0 to 3 form half 0 and banks 4 to 7 half 1.

Cycle order
-----------

Within each stage run, cycle c (from 0) takes these words:

=============================  ===========================================
access                         words in cycle c
=============================  ===========================================
stage 1, forward and inverse   locations B c to B c + B - 1, one a
                               butterfly, butterfly j on B c + j
stages 2 to 9, B = 4           the quads of the E locations of rank 2c and
                               2c + 1, on butterflies (0, 1) and (2, 3)
stages 2 to 9, B = 2           the quad of the E location of rank c
separation, B = 4              pair p = c >> 1; the z1 and z2 words in
                               every cycle; results 0 and 1 on butterfly
                               pairs (0, 1) and (2, 3) respectively in cycle
                               2p, written as the X word; results 2 and 3 on
                               the same pairs respectively in cycle 2p+1,
                               written as the Y word
separation, B = 2              pair p = c >> 2; the z1 and z2 words in
                               every cycle; result r on butterflies (0, 1)
                               in cycle 4p+r, written as one half of its
                               word under the half-word write mask
packer, input beat b           samples n = 2b and n + 1 of z1 and z2,
                               four half-word writes to locations
                               n mod 256 and (n + 1) mod 256
drain, output beat b           samples n = 128 + 2b and n + 1 of both
                               sequences, four word reads
=============================  ===========================================

The rank of an E location is its position among the 128 E locations of the
stage in increasing order. The separation pass counts its cycles c from its
first bank read. Both coefficient macros are read once for each pair, in the
cycle before the pair's first bank read, and the two words are held for all
four of its results. Firmware window accesses take the other cycles, every
second cycle at B = 4 and three of four at B = 2. In every case the words of one cycle lie in
distinct banks, which ``scripts/bank_proof.py`` proves exhaustively for B = 2
and B = 4, and ``read_xbar`` and ``write_xbar`` assert in simulation.

Pipeline
--------

Every word written by a butterfly depends only on bank reads at most nine
cycles earlier, in every pass, counted from the edge at which the bank
samples the read address to the edge at which it samples the write. In the
separation pass both words of a pair are read in every cycle that forms one
of its results, so a result never waits for a word read in an earlier
cycle. A word written by the separation pass is read again only in cycles
before its write.

=======  ==================================================================
cycle    stage
=======  ==================================================================
1        bank read, data registered next to the bank
2        read crossbar hop, registered at the butterfly
3 to 7   butterfly, five register stages
8        write crossbar hop, registered next to the bank
9        bank write
=======  ==================================================================

In the separation pass, butterfly 2m+1 passes its product, in carry-save
form, from its third register stage straight to a register of butterfly 2m
at the fourth stage, with no logic between the two. Butterfly 2m adds it to
its own product in its fifth stage, ahead of the shift and saturation, so
the pair's result leaves in cycle 7 like every other.

A stage run of one sequence lasts at least 64 cycles, so the next stage of
the same sequence never reads a word that is still in the pipeline. Only the
ends of the three passes wait for the pipeline to drain. The coefficient
read is issued ahead of the operations that use it, registered next to its
macro and carried to the butterflies in a registered hop of its own, outside
the nine cycles.

Halves and flow control
-----------------------

One half computes while the other drains the previous block through its read
ports and loads the next block through its write ports. The halves swap when
the computing half has finished, and the other half has been drained and
completely loaded. A sample is loaded only after the drain has read the
sample that it replaces. Samples 0 to 127 are never drained, so the first 64
beats of a block load freely, and the packer then follows the drain.

When the computing half has finished while the other half has been drained
but not yet completely loaded, or not loaded at all, the drain starts on the
computing half at once. The packer meanwhile goes on loading the other half,
which is already drained, so it does not follow the drain. The halves swap
when that load ends, the next block starts computing, and the drain carries
on in the half that has then become the loading half. Every accepted block
is therefore output without further input, and a block whose input pauses
delays only its own computation.

The packer's write and the drain's read also never meet on one bank row in one
cycle, because the bank's read of a row that is written in the same cycle is
undefined. This can happen in the first 128 beats of a block, whose low halves
share words with the drain's samples 256 and above, and the drain then waits a
cycle. With ``out_ready`` held low the engine stops and loses nothing.

Clocks
------

==========  =========  ===================  ===================================
clock       port       period               domain
==========  =========  ===================  ===================================
clk         clk        914 ps               datapath, banks, coefficient
                                            macros, sample ports
cfg_clk     cfg_clk    1,828 ps             AXI4-Lite slave and registers
==========  =========  ===================  ===================================

``cfg_clk`` is ``clk`` divided by two at the spine, with its rising edges on
alternate rising edges of ``clk``. The two clocks are synchronous, and every
transfer between them is a timed path. ``cfg_bridge`` carries coefficient
accesses by a four-phase handshake, so the logic never depends on which
``clk`` edge a ``cfg_clk`` edge falls on.

The chip may bring the ``cfg_clk`` pin up to 25 ps before or after the
``clk`` pin. Both modes' constraints add this window to the clocks' own
uncertainty (27 ps setup, 8 ps hold) on every crossing in both directions,
so a crossing is timed with 52 ps of setup and 33 ps of hold uncertainty.
The flow repairs the crossings against these figures, and sign-off checks
them.

Each clock pin drives its tree through pad buffers of one master
(``BUFx4_ASAP7_75t_L``). ``clk`` has one, so that both pins present the same
load to the chip's driver. ``cfg_clk`` is balanced first and takes the
number of pads that best brings its insertion at the ``cfg_bridge``
registers to that of ``clk`` at both corners. The two trees are balanced
there to within 15 ps at FF and 30 ps at SS (mean ``cfg_clk`` arrival
against mean ``clk`` arrival, either sign), measured by
``scripts/clock_skew.tcl``.

Data crosses both ways, so either sign of skew costs hold. At FF, a crossing
with no cell between its flip-flops has about 30 ps of clock-to-output, less
5% derate, the clocks' own 8 ps of hold uncertainty and 5 ps of hold time,
about 15 ps of margin. The window's 25 ps exceed that margin, so such a
crossing misses hold at FF, and crossings take hold buffers where the window
needs them. At SS the same sum gives about 39 ps, which covers the window.
Setup does not bind, because each crossing has a whole ``clk`` period
against its 52 ps of uncertainty.

The tree builder is given its buffers by level. Its leaves, which drive
clusters of up to 30 registers within 20 um, are ``BUFx6f_ASAP7_75t_SL``.
The largest leaf loads read about 25 fF in run 16, which a BUFx6f drives
at 47 ps of slew at SS and 32 ps at TT, for a quarter of a BUFx24's internal
energy. The root, the upper levels, the balancing delay buffers and the
levels of the gated trees that drive registers directly are
``BUFx12f_ASAP7_75t_SL``, which drive 5 to 20 fF. Left to choose, the
builder had put a BUFx24 on every level, and the clock network then drew a
third of the standard cells' power. In LVT the gated branches could not be
brought within the tree stage's limit below, so the tree stays SLVT.

Every macro input needs 50 ps of hold at every corner, more than a scan
flip-flop next to it gives at FF, so each macro is clocked ahead of the
registers that launch into it. Each macro has a leaf buffer of its own
beside its clock pins, driven by a branch buffer of its own that stands
beside the driver of its tap net on the ``clk`` tree. The tap net then
carries one buffer input and a short wire (about 0.5 fF), and the wire to
the macro hangs on the branch. A tap is refused if it moves the arrival at
any other sink of its net by more than 3 ps at SS
(``MACRO_TAP_SHIFT_PS``), and the clock pad's own net is never a tap.

Once ``cfg_clk`` is balanced, the branch is tapped about 50 ps (FF) ahead
of the macro's launching registers. The macro's setup into its inputs and
out of its clock pins is then measured at SS, and the hold of each input at
FF. The branch moves later by what the inputs' hold leaves over the hold
repair margin and a further 15 ps (``MACRO_HOLD_ALLOWANCE_PS``, see Repair
margins), counted past the eight least inputs
(``MACRO_HOLD_PINS``), which may take hold buffers of their own before the
clock is moved earlier for them. It never moves past that limit, and no
further than balances setup into and out of the macro. The tree stage
reports each macro's tap net, the load added and the largest shift it
caused, and each macro's lead at SS and FF with its slacks before and after
repair (``4_clock_tree.rpt``).

Registers on port paths must lie within 30 ps of the mean ``clk`` arrival
at every corner. In the functional mode these are the sample port registers
and the first and last register of each scan chain. In the shift mode
``scan_en`` puts every register on a port path, so the flow holds every
register of ``clk`` to its limits in both modes. A register's arrival at a
corner is taken as sign-off takes it, the midpoint of its early and late
arrival there, and the mean is that of all registers of the clock. The tree
stage and the ECO stage load SS, TT and FF for this (``SPREAD_SETTINGS``),
where the other stages load SS and FF.

The tree builder can hang a register on a net above the leaves, beside
the leaf buffers that drive its neighbours, so that it arrives a whole
level early. The tree stage moves each such register of ``clk`` to the
nearest leaf buffer on its net, where that net drives two or more leaf
buffers.

The tree builder balances branches only coarsely, so the tree stage brings
every ``clk`` register to within 18 ps of the mean at every corner
(``CTS_PORT_SKEW_PS``), estimated from placement. A register beyond that
moves with the highest clock cell above it whose registers all lie on its
side of the mean at every corner or, where none of those can move, with the
lowest cell above it whose registers lie more than half the limit on that
side on average at each corner where the register is beyond the limit. Clock gates change only
flavour. A late buffer gets a faster flavour or, where it is
already SLVT, loses one stage if it is a delay stage (a buffer that drives
one other buffer and nothing else), or else becomes the next larger buffer.
An early buffer gets a slower flavour or, where it is already RVT, the next
smaller buffer. The clock pads, the macro clock buffers and the input port
leads are left alone. Parasitics are estimated again before each round,
because a cell of another size drops the estimate of its nets. A cell moves
at most once a round and never in the same round as a cell above or below
it. A slowed cell whose loads then exceed 70 ps of slew at SS
(``CTS_BRANCH_SLEW_PS``) is put back and left alone, to keep the clock slew
limit once routed. A round that leaves the worst register further from the
mean is undone and ends the balance, as does the fifth round. The stage
reports each clock's earliest and latest register at each corner
(``4_clock_tree.rpt``).

The ECO stage balances the routed database in its shift session and again
in its functional session, with a limit of 25 ps at every corner
(``ECO_PORT_SKEW_PS``) and flavour swaps only. A register beyond the limit
gets the next flavour of the cell chosen as in the tree stage. Where no
such cell has a flavour left, the cells whose registers all lie on the
other side of the mean move towards it, those with the most registers
first, which shifts the mean. A swap is kept only where the worst register
comes closer to the mean and, for a slowed cell, its loads stay under 80 ps
of slew at SS (``ECO_CLOCK_SLEW_PS``). The stage then reports both clocks'
earliest and latest register at every corner, and fails where one lies more
than 30 ps from its mean (``PORT_SKEW_LIMIT_PS``).

The sample input ports' minimum input delay is 0 at the mean ``clk``
arrival, so an input port register clocked late needs hold buffers on its
port bit. Before the branches are balanced, each leaf whose sinks are at
least 80% input port registers is driven from one level higher in the tree
through a lead buffer (``BUFx8_ASAP7_75t_SL``) placed beside the driver of
that net (``INPUT_PORT_LEAD``). A lead is kept only where it brings the
leaf's registers earlier at every corner, keeps them within the 18 ps limit
at every corner, and moves the other sinks of its net by 3 ps at most at SS.

Clock gates
-----------

A gate passes the edge that ends a cycle to its registers when it is open in
that cycle. ``scan_en`` opens every gate. Every gate except
``cfg_bridge.request_gate`` is also open in every cycle in which its domain's
reset acts. That gate stays closed while ``cfg_rst_n`` acts, because the
``clk`` side completes a write that it has taken and reads the request
registers until then.

The cycles of an operation are numbered as in the table of the Pipeline
section, so that cycle n ends n edges after the edge at which the bank
samples the operation's read address. A drain beat's cycles are numbered in
the same way from the edge at which the banks sample its read. A pass gives
each of the B butterflies, ``lane[0]`` to ``lane[B-1]``, one operation in
every cycle in which it reads the banks. An operation, beat or access in
flight is dropped when the core reset acts.

==========================================  ==========================  ========================================
instance                                    registers                   open in
==========================================  ==========================  ========================================
``bank_i.read_gate``                        read data of bank i,        cycle 1 of every read of bank i, by an
                                            i = 0 to 7                  operation or a drain beat
``read_xbar.operand_gate``                  operands of all             cycle 2 of every operation
                                            butterflies
``lane[j].factor_stage.factor_gate``        twiddle factor and factor   cycle 1 of every forward and inverse
                                            of butterfly j              operation, cycle 2 of every operation
``lane[j].butterfly.pipeline_gate``         register stages and         cycles 3 to 7 of every operation
                                            results of butterfly j,
                                            partner flag at even j
``lane[j].butterfly.partner.partner_gate``  partner product of          cycle 6 of every separation operation
                                            butterfly j, at even j
``write_xbar.port[m].data_gate``            row, data and mask of       cycle 8 of every operation that writes
                                            bank port m                 bank m of the computing half
``coef_store.coef[i].word_gate``            word fetched from           the cycle after every edge at which
                                            ``coef[i]``                 ``coef[i]`` samples a read
``coef_store.hop_gate``                     coefficient words to the    cycle 1 of the first operation of every
                                            butterflies                 separation pair
``cfg_bridge.read_gate``                    read word of a window       the second cycle after the edge at
                                            read                        which a coefficient macro samples the
                                                                        read of a window read
``cfg_bridge.copy_gate``                    ``clk`` copies of CONTROL,  the cycle of every half swap, which
                                            SCHEDULE_FWD and            ends one edge before the bank samples
                                            SCHEDULE_INV                the first read of the block it starts
``in_packer.first_gate``                    first packing stage         the cycle after the transfer of every
                                                                        input beat that the packer keeps
``in_packer.second_gate``                   second packing stage        the second cycle after that transfer
``out_stage.hop_gate``                      drained samples             cycle 2 of every drain beat
``out_stage.entry[e].entry_gate``           output buffer entry e,      cycle 3 of drain beat n where n mod 6
                                            e = 0 to 5                  = e, counting beats from 0 after the
                                                                        core reset
``axi_regs.register_gate``                  CONTROL, SCHEDULE_FWD,      every ``cfg_clk`` cycle that begins
                                            SCHEDULE_INV and their      with the acceptance of a write to an
                                            write records               address of the register map
``axi_regs.read_gate``                      ``s_axi_rdata`` and         every ``cfg_clk`` cycle at whose end a
                                            ``s_axi_rresp``             read response is loaded and
                                                                        ``s_axi_rvalid`` rises
``cfg_bridge.request_gate``                 write flag, bin, lane,      every ``cfg_clk`` cycle that begins
                                            data and strobe of a        with the acceptance of a window access
                                            window access
==========================================  ==========================  ========================================

The packer keeps every beat but those that it drops while it waits for
``in_first``. The last three gates are on ``cfg_clk``, all others on
``clk``.

Resets
------

Both resets are synchronous and active low. Each is registered next to its
pin and distributed from there, so a reset acts one cycle after the pin is
sampled low. Clock gates are held open while their domain's reset is
asserted, except ``cfg_bridge.request_gate`` (see Clock gates).

The ready and valid outputs (``in_ready``, ``out_valid``, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``)
are also cleared while the pin register holds the reset asserted. They are
therefore low from the edge at which the distribution register is asserted,
and no transfer is taken at the edge at which the reset clears the logic
behind the port. The AXI slave acts on a transfer in the cycle after the
edge at which it was taken, from the pin registers of that edge, and drops it
when ``cfg_rst_n`` is low at that edge. A master in reset drops its valids
and may then move the address, data and strobes, so the ready cycle alone
never counts as a transfer.

==========  =======  ==========================  ===============================
reset       clock    minimum length              clears
==========  =======  ==========================  ===============================
rst_n       clk      8 ``clk`` cycles            packer, sequencer, both halves'
                                                 state, output stage, the
                                                 ``clk`` copies of control and
                                                 schedule, status counters
cfg_rst_n   cfg_clk  4 ``cfg_clk`` cycles        AXI slave, registers, the
                                                 bridge's request side
==========  =======  ==========================  ===============================

The minimum lengths cover the pin register, the reset distribution register,
the cycle in which an asserted reset opens the clock gates, and the
bridge's handshake.

A reset of one domain alone:

- ``rst_n`` alone drops the block in flight and the blocks held in the
  banks. ``in_ready`` and ``out_valid`` stay low while it is asserted. After
  it, the packer drops beats until one with ``in_first``, counting them in
  DROPPED_BEATS. AXI register accesses go on; coefficient window accesses are
  not accepted until the core is out of reset, and an access already accepted
  ends as the interface specification states.
- ``cfg_rst_n`` alone returns the registers to their reset values but
  changes nothing in the ``clk`` domain. At a half swap, the ``clk`` copy of
  CONTROL, SCHEDULE_FWD or SCHEDULE_INV is loaded only from a register that
  has been written since the last ``cfg_rst_n``. Every block after such a
  reset is therefore computed with the settings in effect before it, until
  firmware writes a register again. A coefficient write already passed to
  the ``clk`` side completes there, and its response is dropped.

Modes
-----

======  ===============================  =====================================
mode    clocks                           case analysis
======  ===============================  =====================================
func    clk 914 ps, cfg_clk 1,828 ps     scan_en = 0
shift   clk and cfg_clk, 5 ns, in phase  none: scan_en is a timed input
======  ===============================  =====================================

Synthesis may use LVT, RVT and SLVT cells, with SLVT at most 35% of the
standard cells (``scripts/vt_mix.py``).

Every flip-flop is a scan flip-flop on one of 16 chains, with the
``cfg_clk`` flip-flops on chains of their own. The chains are stitched by
location after placement. Once the clock tree is built, each chain keeps its
flip-flops but is walked again one clock leaf at a time, latest leaf first
at FF (``flow/scan_restitch.tcl``), so that a link stays on one leaf or runs
to a leaf clocked no later and needs no hold buffer for the skew between
leaves. Clock gates take their test enable from ``scan_en``.

Floorplan
---------

The outline is a 2:1 rectangle with the long edge north, facing the spine,
sized at 46% starting utilization: standard cells with the scan flip-flops
swapped in, plus the ten macros, over the core. It was fixed at RTL freeze
from the synthesized netlist of the frozen RTL (run 8):

=====================================  ==================
cell area after buffer removal         6,457.0 um2
scan swap (SDFH against DFFHQN)        +512.9 um2
macros (8 x 280.9 + 2 x 1,404.5)       5,056.1 um2
core                                   228.96 x 114.48 um
starting utilization                   45.88%
die, with the core margins             237.60 x 118.80 um
die area                               28,226.9 um2
=====================================  ==================

Scan, the clock trees and repair add 8 to 24% of cell area on ASAP7, so
routing starts near 55%. The separation pass was redesigned after RTL
freeze and added 5% of cells (52,156 synthesized in run 9), so the frozen
outline started at 47.08%. The butterfly then gave up 686 flip-flops
(commit 39998c2): stage 3 keeps one set of product rows for both lanes, and
stage 2 takes one more carry-save level. The frozen outline now starts at
45.28% (6,813 um2 of cells, runs 16 and 17). ``flow/outline.tcl`` still sizes a core
at 46% from each run's netlist and reports it in ``2_outline.txt``, but the
die and core are taken from ``flow/cdeq_engine.outline``.

RTL freeze
----------

The RTL is frozen as of commit c546c60, and the outline with commit f3682d8.
From then on a change to ``rtl/`` needs a reason from a report, a review or
a failing test, named in its commit.

The data banks stand along the south edge, half 0 (banks 0 to 3) west of the
center and half 1 east of it, as back-to-back pairs. Every pin of a bank is on
its left edge, so the west bank of a pair is placed as drawn (R0) and the east
bank mirrored (MY), and each faces an open channel. The coefficient macros
stand at the west and east edges with their pins facing inward (coef[0]
mirrored). The butterflies sit above the center of the bank row, where both
halves and both sides of the mirrored pairing are equally far. The channels
between macros carry soft placement blockages. All pins are on the north edge
in the order of ``flow/cdeq_engine.pins``: the input bus in the west third,
bit-interleaved by lane, the AXI, clock, reset and scan pins in the center,
the output bus in the east third.

Crossbar budget
---------------

A crossbar hop runs from a register next to a bank to one at a butterfly, or
back, in one cycle. The farthest bank channel is about 200 um from the
butterflies, about 150 ps with repeaters at SS. With the register's
clock-to-output (about 60 ps), setup (about 70 ps), the 8:1 selection
(about 150 ps), 27 ps of uncertainty and 5% OCV, the hop needs about 500 ps
of the 914 ps period. The bank read into the register next to it needs the
macro's 218 ps clock-to-output with its 10% derate, 240 ps. The coefficient
read crosses in a registered hop of its own from a macro at an edge, at most
about 110 um.

Repair margins
--------------

Extraction of the routed layout reads timing and slew worse than the
estimates of placement and global route, so the flow repairs to margins
over the limits. The ECO stage mends what is left on the routed layout.

======================  ======  ================================================
margin                  value   reason
======================  ======  ================================================
hold, after the tree    10 ps   Run 11 repaired hold to 15 ps after the tree
and at global route             and was routed at 7.8 ps, so about 7 ps is lost
                                to extraction, and the ECO mends the rest.
                                Those 15 ps had cost 2,986 of run 11's 3,803
                                hold buffers.
input port hold, from   10 ps   Run 19's input port paths were repaired to
the tree stage          more    the 10 ps margin at global route and missed
                                hold by 0.7 ps at FF once routed. Their
                                minimum input delay is 10 ps lower in the
                                flow (``FLOW_INPUT_HOLD_PS``) than at sign-off.
setup, after the tree   25 ps   Run 11 lost 27 ps of setup from the global
and at global route             route estimate to extraction (-14.7 ps before
                                the repair there, -41.3 ps routed).
macro input hold,       25 ps   Global route read macro input hold 13.4 ps
at the tree stage               worse than the tree stage on average (25 ps at
                                worst) in run 16, and added 184 hold buffers
                                on macro inputs there. The macro clocks keep
                                15 ps over the hold margin.
slew, at placement      20%     Run 6 read 68 pins over the Liberty limit after
                                extraction, where the repair at global route
                                had seen 2.
slew, at global route   35%     Run 12b routed a ``cfg_bridge`` register's
                                buffered fan-out of 113 loads at 329 ps against
                                the 320 ps limit, 28% over what the repair at
                                global route had judged at 20%.
======================  ======  ================================================

The ECO stage times the extracted layout in each mode and swaps cells
between threshold-voltage flavours, which share their layout, so no wire
moves. In the functional mode, if the two trees at ``cfg_bridge`` are
outside the limits given under Clocks, it first moves ``cfg_clk`` pads to
SLVT, one at a time, while that brings the trees closer. It then takes the driver of each net over its slew limit to
a faster flavour where hold allows, and swaps cells on the worst paths until
hold is 3 ps or more (``ECO_HOLD_MARGIN_PS``) and setup 20 ps or more
(``ECO_SETUP_TARGET_PS``), keeping 40 ps of setup slack on any cell that it
slows down. The walk along a worst path skips top-level ports. Where every
cell of a hold path is already in the slowest flavour, as on an input port
behind its hold buffers, the capturing flip-flop goes to a slower flavour,
whose hold requirement is about 1 ps lower. The stage fails on a setup or
hold miss, and reports hold that is met but under 3 ps.

Power grid
----------

The grid uses M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and M7
straps of 0.544 um with each net every 2.7 um, which are the block's supply pins.
Over each macro, M5 straps of each net every 1.08 um join the macro's M4
pins. The core grid keeps 2 um from a macro's west, south and east edges
and 1 um from its north edge, so that the M5 straps over a macro column
reach the rails of the first row above it. With 2 um on the north edge that
row's rails met the grid only at the ends of the column, up to 14 um away.
The integration notes give the chip's M8 straps that feed them, and the
split of the 3% static-drop limit between the block and the chip.
