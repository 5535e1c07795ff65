Choice of B
===========

B was set from the first synthesis of the full RTL, by the rule of the
engine specification: the value whose cell count comes nearest 50,000.

=====  =====================  ===================  ====================
B      generic Yosys cells    block interval       limit (cycles)
=====  =====================  ===================  ====================
4      50,673                 2,847 cycles         3,072
2      29,617                 5,663 cycles         5,888
=====  =====================  ===================  ====================

Both counts come from ``tb/unit/run_core_lint.sh`` (``synth -top
cdeq_engine; stat`` after ``chformal -remove``, before technology mapping,
macros as black boxes). The intervals come from ``tb/unit/run_core_smoke.sh``
at each B. The flow's synthesis at B = 4 (run 5) gave 50,065 cells including
3,872 buffers that the flow removes before the floorplan.

B = 4 is nearest, and is the value in ``rtl/cdeq_pkg.sv``. The cost at the
chip was recorded beside the choice because every engine carries its ten
macros. At B = 2 each engine would take one block every 5,663 cycles, so
the DSP would need about twice as many engines, and twice the macros
(5,056 um2 each), to keep the same rate. At B = 4 the DSP keeps its 256
engines.

B = 3 is refused at elaboration by both Verilator and Yosys;
``tb/unit/run_core_lint.sh`` builds it and checks for the message.
