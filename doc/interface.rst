Rohtang-CDEQ engine interface
==============================

This is what is seen at the engine's ports and registers. The arithmetic and
the block's content are given in the engine specification; everything here is
observable without looking inside.

Ports
-----

Every input is sampled by a register next to its pin, and every output is
driven by one. The exceptions are ``out_ready``, ``s_axi_bready`` and
``s_axi_rready``, which also drive the load enable of the output registers
they answer, because a beat or response must change in the cycle after it is
taken, and the scan ports, which connect to the chains and clock gates
directly.

==================  =====  ======  =========  =========================================
port                dir    width   clock      function
==================  =====  ======  =========  =========================================
clk                 in     1                  core clock, 914 ps
cfg_clk             in     1                  configuration clock, clk divided by two
rst_n               in     1       clk        core reset, synchronous, active low
cfg_rst_n           in     1       cfg_clk    configuration reset, synchronous, active low
in_valid            in     1       clk        input beat valid
in_ready            out    1       clk        engine takes the beat
in_first            in     1       clk        beat 0 of a block
in_data             in     64      clk        two samples of each lane
out_valid           out    1       clk        output beat valid
out_ready           in     1       clk        receiver takes the beat
out_first           out    1       clk        first beat of a block
out_data            out    80      clk        two samples of each polarization
s_axi_awaddr        in     14      cfg_clk    write address
s_axi_awvalid       in     1       cfg_clk
s_axi_awready       out    1       cfg_clk
s_axi_wdata         in     32      cfg_clk
s_axi_wstrb         in     4       cfg_clk    byte strobes
s_axi_wvalid        in     1       cfg_clk
s_axi_wready        out    1       cfg_clk
s_axi_bresp         out    2       cfg_clk
s_axi_bvalid        out    1       cfg_clk
s_axi_bready        in     1       cfg_clk
s_axi_araddr        in     14      cfg_clk    read address
s_axi_arvalid       in     1       cfg_clk
s_axi_arready       out    1       cfg_clk
s_axi_rdata         out    32      cfg_clk
s_axi_rresp         out    2       cfg_clk
s_axi_rvalid        out    1       cfg_clk
s_axi_rready        in     1       cfg_clk
scan_en             in     1       both       scan shift enable, 0 in functional use
scan_in             in     16      both       scan chain inputs
scan_out            out    16      both       scan chain outputs
==================  =====  ======  =========  =========================================

The scan ports are present in the RTL, where ``scan_out`` is tied low. The
chains are stitched in the layout.

Sample streams
--------------

Both streams use a valid/ready handshake. A beat is transferred at a rising
``clk`` edge at which valid and ready are both high. Valid, first and data
must stay stable from the cycle valid rises until the beat is transferred.

``in_data`` carries input samples n and n+1 of a block, with n even:

======  ===============  ======  ===============
bits    content          bits    content
======  ===============  ======  ===============
7:0     XI[n]            39:32   XI[n+1]
15:8    XQ[n]            47:40   XQ[n+1]
23:16   YI[n]            55:48   YI[n+1]
31:24   YQ[n]            63:56   YQ[n+1]
======  ===============  ======  ===============

A block is 256 beats. ``in_first`` is high on beat 0 (samples 0 and 1) and
low on the others. A beat with ``in_first`` in the middle of a block starts a
new block, drops the partial one, and counts one frame error. Beats that
arrive while the packer waits for ``in_first`` (after ``rst_n``, or after
the last beat of a block when the next beat lacks ``in_first``) are taken and
dropped, and counted in DROPPED_BEATS.

``out_data`` carries output samples n and n+1 of a block, n = 128 to 510,
each part 10 bits two's complement:

======  ===============  ======  ===============
bits    content          bits    content
======  ===============  ======  ===============
9:0     XI[n]            49:40   XI[n+1]
19:10   XQ[n]            59:50   XQ[n+1]
29:20   YI[n]            69:60   YI[n+1]
39:30   YQ[n]            79:70   YQ[n+1]
======  ===============  ======  ===============

XI and XQ are the real and imaginary parts of the X polarization's output, YI
and YQ of the Y polarization's. A block gives 192 beats, and ``out_first`` is
high on the first. Blocks leave in the order they arrived. ``in_ready`` falls
when both halves are busy, also while the packer waits for ``in_first``, and
while the loading half's drain has not yet read the samples that the next beat
would replace. ``out_valid`` holds with ``out_ready`` low for as long as the
receiver wants, and the engine then stops taking input once its halves are
full, losing nothing.

Throughput
----------

With ``out_ready`` high and input offered without gaps, one block leaves every
11,264/B + 256 cycles or fewer (3,072 at B = 4). The testbench measures the
longest interval between the first output beats of successive blocks.

Registers
---------

The AXI4-Lite slave decodes ``s_axi_awaddr`` and ``s_axi_araddr`` as byte
addresses of 32-bit registers; bits 1:0 are ignored.

=========  ==============  ======  ============  ==============================
address    name            access  reset         content
=========  ==============  ======  ============  ==============================
0x0000     ID              RO      0xCDE0_01BB   [31:16] 0xCDE0, [15:8] version
                                                 1, [7:0] BB = B
0x0004     CONTROL         RW      0x0000_0000   [0] BYPASS: unity coefficients
0x0008     STATUS          RO                    [0] CORE_ACTIVE, [1] BUSY
0x000C     SCHEDULE_FWD    RW      0x0001_1111   forward stage shifts, [19:18]
                                                 separation shift
0x0010     SCHEDULE_INV    RW      0x0001_5400   inverse stage shifts
0x0014     BLOCKS_OUT      RO      0             blocks sent, wraps
0x0018     DROPPED         RO      0             [15:0] DROPPED_BEATS,
                                                 [31:16] FRAME_ERRORS,
                                                 both saturate
0x2000 to  COEF            RW      none          coefficient window
0x3FFC
=========  ==============  ======  ============  ==============================

Unused bits read 0 and ignore writes. A write to a read-only register is
ignored and answered OKAY. An address outside this map is answered SLVERR,
with read data 0.

STATUS.CORE_ACTIVE is 0 while ``rst_n`` is asserted and for two ``clk`` cycles
after it ends. STATUS.BUSY is 1 from the first beat of a block that the packer
keeps until the drain has read the last samples of every block held. The last
output beats may still wait at ``out_data`` after it falls. BLOCKS_OUT counts
a block once its last beat has been transferred. BLOCKS_OUT and DROPPED belong
to the ``clk`` domain and are cleared by ``rst_n``, not by ``cfg_rst_n``.

Schedule fields: SCHEDULE_FWD bits 2s-1:2s-2 give the right shift (0 to 3)
of forward stage s, for s from 1 to 9, and bits 19:18 the separation's.
SCHEDULE_INV bits 2s-1:2s-2 give that of inverse stage s.

Coefficient window: the word at 0x2000 + 16 k + 4 g holds lane g
(0 XI, 1 XQ, 2 YI, 3 YQ) of bin k, k from 0 to 511, with the I part in bits
15:0 and the Q part in bits 31:16, both scaled by 2^13. ``s_axi_wstrb``
selects the bytes written; the other bytes of the word and the other lanes
of the bin keep their values. The macros are not reset, and read back
whatever they held until written.

AXI behaviour
-------------

- A write is accepted when both ``awvalid`` and ``wvalid`` are high; the
  slave then raises ``awready`` and ``wready`` together for one cycle. One
  write and one read may be outstanding at a time, each until its response
  is taken.
- Register accesses are answered in the cycle after acceptance or later.
- Coefficient window accesses go through ``cfg_bridge`` to the ``clk`` side,
  which answers each exactly once. A write is a read-merge-write of the
  128-bit macro word in two free slots. The window takes one access at a time.
  A window read and a window write that both wait for it are accepted write
  first, unless the write still waits for the response to the previous write.
- A reset acts from the second edge of its clock at which its pin is low
  (pin register, then distribution register). From then until it is
  released, ``cfg_rst_n`` keeps every ready output low and every response
  invalid.
- While STATUS.CORE_ACTIVE is 0, ``awready`` and ``arready`` stay low for
  window addresses; register accesses go on. The ready registers follow
  CORE_ACTIVE at ``cfg_clk`` edges, so a window access can still be accepted
  in the ``cfg_clk`` cycle in which the core reset begins. It then ends as an
  access cut by the reset.
- ``s_axi_wstrb`` applies to CONTROL and both schedule registers as well as
  to the window.

Where requests meet
-------------------

- Window access against the separation pass: firmware slots are the cycles
  in which the separation pass does not read the coefficient macros, so the
  pass never waits, the window's macro read and write each wait at most one
  cycle for a slot, and nothing is lost. A coefficient written while a
  separation pass runs is used by that pass for a bin whose read comes after
  the macro's write edge, and by the next block otherwise. To change a
  whole coefficient set atomically, firmware writes it while STATUS.BUSY is
  0, or accepts one mixed block.
- Schedule or CONTROL write in mid-block: the ``clk`` copies are loaded at
  the half swap that starts a block's computation, from the register values
  at that edge. A write answered before that swap applies to that block; a
  later one applies from the next block. No block ever sees two values.
- ``cfg_rst_n`` against the ``clk`` copies: a copy is loaded only from a
  register written since the last ``cfg_rst_n``. A write counts when its
  strobe covers a byte that holds a field of the register (byte 0 of
  CONTROL, bytes 0 to 2 of SCHEDULE_FWD and SCHEDULE_INV). ``rst_n`` does
  not clear this record. After ``cfg_rst_n`` alone, an unwritten register
  reads its reset value while the engine keeps the copy that it had before
  the reset, and a write answered before the reset but not yet taken by a
  swap is lost. Firmware that wants the reset values in use writes them.
- Load against drain: the packer writes a sample only in a cycle after the
  drain has read the sample it replaces. Where a load write and a drain read
  would meet on one bank row in one cycle, the drain waits a cycle. Both can
  otherwise run every cycle.
- Window read and write of one address: the access accepted first completes
  first. The window takes one access at a time. A window read and a window
  write that both wait for it are accepted write first, unless the write still
  waits for the response to the previous write.
- ``rst_n`` during a window access: a write is answered OKAY if the macro's
  write edge came before the core reset acted, and the word then holds the new
  value; otherwise SLVERR, and the word holds its old value. This covers an
  access that was accepted but not yet taken by the ``clk`` side. A window
  read is answered SLVERR with data 0 when the core reset clears the ``clk``
  side (at the third ``clk`` edge that samples ``rst_n`` low) after the read's
  acceptance and before the ``cfg_clk`` edge at which ``rvalid`` is set.
- ``cfg_rst_n`` during a window access: the ``clk`` side completes a write
  that it has taken, and no response is given. After the reset the word holds
  either its old value or the whole new one, never a mixture.
- The first cycle after either reset: a transfer offered then is taken in
  the normal way, once the ready output rises; ready outputs rise no earlier
  than the cycle after the reset has been sampled high at the pin register.

Resets
------

``rst_n`` must be held low for at least 8 ``clk`` cycles and ``cfg_rst_n``
for at least 4 ``cfg_clk`` cycles. The resets may be asserted in any
order, alone or together, at any time.
