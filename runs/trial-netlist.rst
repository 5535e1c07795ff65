Trial netlist, runs 1 to 5
==========================

The full-size RTL was taken through synthesis, floorplan and placement with
``make place`` on 8 threads. A run takes about 20 minutes: synthesis 4,
floorplan 4, the two mode checks 2, placement 10. The figures below are from
``build/flow/reports`` and ``build/flow/logs`` of each run.

Runs 1 and 2
------------

Run 1 stopped three times in the project's macro placement script: the
coefficient macros are named ``coef_store.coef\[0\].ram.macro``, which the
query did not match; the east macro was snapped past the core edge
(MPL-0034); the mirrored bank of a pair was snapped onto its partner
(MPL-0041). The query now takes both name forms and a pair's second macro
takes its partner's edge exactly. ``check_power_grid`` then failed on
unplaced cells (PSM-0069) and now runs with ``-floorplanning`` at the
floorplan.

Run 2 looped in the flow's floorplan repair::

    bank_0.regfile/wmask_in[32]  slack -504 ps  (one AOI21x1 drives 32 mask pins, 160 fF)

The repair's moves (unbuffer, size up, swap, Vt swap) include no buffering,
and it ran 1,600 passes without progress. The outline script now removes the
synthesis buffers first (3,817), which the timing-driven placer would remove
anyway, and ``REMOVE_ABC_BUFFERS = 1`` skips that repair. ``repair_design``
at placement then buffers the mask nets. The outline is sized after the
removal.

Runs 3 to 5
-----------

========================  ===========  ===========  ===========
figure                    run 3        run 4        run 5
========================  ===========  ===========  ===========
scan flip-flops           6,530        6,542        6,998
WNS at global placement   +4.2 ps      +43.6 ps     -31.5 ps
WNS at detailed placement -0.3 ps      +33.7 ps     -37.2 ps
TNS at detailed placement -0.3 ps      0            -203.5 ps
utilization, floorplan    45.9%        45.97%       45.94%
========================  ===========  ===========  ===========

Run 5 is on the RTL of commit 44a9bbb. Its outline (``flow/cdeq_engine.outline``):

================================  ===================
cell area after buffer removal    6,475.8 um2
scan swap                         +510.2 um2
macros                            5,056.1 um2
core                              228.96 x 114.48 um
die                               237.60 x 118.80 um
utilization at the floorplan      45.94%
================================  ===================

Vt mix after detailed placement: LVT 21.0%, RVT 74.7%, SLVT 4.3%.

The worst paths of run 5, all within the 5% goal (-46 ps)::

    -37.2 ps  pass_sequencer.slot_stage[4] -> lane[2].factor_stage.cosine_q[4]   21 levels, 893 ps
    -29 to -1 ps  the other cosine_q and sine_q bits of lanes 2 and 3
    -12 to -10 ps  lane[2].butterfly.y0[17], y0[23], y0[24]

The twiddle exponent is formed from the slot counter and enters the
combinational twiddle table in the same cycle. Registering the exponent a
cycle earlier is the fix for the next RTL change. In run 4 the worst path
was the butterfly's shift select (``s4_shift``, fan-out 125 through two
buffers) into ``y0``, and in run 3 the 32-bit ``out_stage.blocks_out``
counter, a 20-level ripple; both were changed in the RTL before run 5.

A global route of run 4's placement, without repair, had no overflow on any
layer (M2 27.7%, M3 27.4%, M4 19.9% of capacity) and -9.9 ps of WNS with
global-route parasitics.

What the picture shows
----------------------

.. image:: trial-placement.png

The four bank pairs stand along the south edge with the channels between
them hatched (soft blockages), and the coefficient macros at the west and
east edges. The output stage was placed at the south-east corner beside
bank 7, about 70 um below its output pins, and the packer west of center
near the banks rather than under the input pins. Both follow the banks,
which they reach every cycle, and the pin side is pipelined, so this is
accepted for now and watched at global routing.

Not checked in these runs
-------------------------

The scan chains are not stitched (every scan input is open, the only
exemption of the unconstrained-endpoint check), and nothing after placement
has run: clock trees, routing, extraction and sign-off timing.
