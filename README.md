# Rohtang-CDEQ engine

`cdeq_engine` is a dual-polarization frequency-domain chromatic-dispersion
equalizer for a 100G coherent DSP. It takes one overlap-save block of 512
samples on each of four real lanes, transforms both packed complex sequences
with 512-point FFTs on four radix-2 butterfly units, separates and equalizes
the four lane spectra with firmware coefficients, transforms back and sends
out 384 new samples per polarization. It is one flat block in ASAP7 at
1.094 GHz (914 ps) with about 50,000 cells, eight 128x64 data banks and two
256x128 coefficient macros, an AXI4-Lite port on a half-rate configuration
clock, and every pin on the north edge.

Main is not signed off. Its RTL mends two faults at reset entry (release
1.5): the ready and valid outputs are low from the edge at which a reset's
distribution register is asserted, and the AXI slave acts on a transfer in
the cycle after its edge, so a request withdrawn at `cfg_rst_n` is never
carried out. Run 19, `make signoff` at commit 8fefea1, gave SIGNOFF FAIL
with three checks missed: hold by 0.7 ps at FF on four input port paths,
clock slew of 96.6 ps at TT against 60 ps on two butterfly registers, and
the port-register spread of 51.6 ps against 30 ps. The last signed-off
release is 1.4 (run 17, SIGNOFF PASS at commit 9b6a28e), whose RTL still
has both faults. The floorplan starts at 45.21% in the outline frozen at
RTL freeze (237.60 x 118.80 um, 28,226.9 um2), within the 46% target.

## Releases

A release is named by the commit of its design files. Git tags are not
part of what this repository hands over.

| release | design, flow and sign-off files | signed off by | what changed |
|---|---|---|---|
| 1.0 | commit a952b73 | run 9e (release run 9f) | first sign-off |
| 1.1 | commit 9ecf742 | run 11 (release run 11r) | butterfly keeps one set of product rows and four carry-save rows at stage 2 (686 fewer flip-flops, 45.35% starting utilization); placement without routability mode |
| 1.2 | commit 4e01659 | run 13 (release run 13r) | 17 registered copies of the half select; macro clock leads set from each macro's own slacks; scan chains walked in tree order; a pad on `clk`; repair margins from run 11; a clock-pin window of 25 ps each way on every crossing, checked by `make pin-window`; ECO mends setup to +20 ps, slew by faster drivers and late gated branches by faster clock gates |
| 1.3 | commit bb0815c | run 16 (release run 16r) | each macro clock through a branch buffer of its own, taps refused beyond 3 ps of shift on their net; gated branches balanced to 18 ps at the tree stage by clock-gate and leaf flavours; input port leaves led from one level up through BUFx8 SLVT buffers; the core grid 1 um off the macros' north edge |
| 1.4 | commit 9b6a28e | run 17 (release run 17r) | the clock tree's leaves BUFx6f and its upper levels and delay buffers BUFx12f, all SLVT, in place of BUFx24 on every level; late ungated leaves made faster or larger; macro clocks keep 15 ps of input hold above the repair margin for global route |
| 1.5, not signed off | commit 8fefea1 | run 19 failed hold, clock slew and the port-register spread | ready and valid outputs cleared from the reset pin registers; the AXI slave acts on a transfer in the cycle after its edge and drops one taken with `cfg_rst_n` low; the ECO slows an input port's capturing flip-flop where its hold path has nothing left to slow, and fails only on a miss |

The RTL changed five times after the freeze, each for a reason named in
its commit: the bank enables are held low in reset, the separation pass
keeps the nine-cycle bound, the butterfly keeps one set of product rows
(release 1.1), the pass sequencer keeps a registered copy of the half
select for each group of selects (release 1.2, proven equal to release 1.1
at the ports by `make half-select-equivalence`), and the ready and valid
outputs drop from the reset pin registers while the AXI slave acts on a
transfer in the cycle after its edge (release 1.5). Release 1.1 was built and
signed off from a clean checkout of its commit (run 11), and release 1.0's
commit was last built through placement on the same machine. The records
of releases 1.2, 1.3 and 1.4 are `runs/timing-12.rst`, `runs/taps-14.rst`
and `runs/power-17.rst`, and that of run 19 is `runs/reset-19.rst`. The
trials after release 1.4 (commits 462e4d9 and 1d04a18) are named in its
record, and commit 102bd8f set the flow back to release 1.4's.

![layout of run 19 (final database)](runs/layout-19.png)

## Targets

Figures from run 19 (`make signoff` at commit 8fefea1, not signed off; see
`runs/reset-19.rst`).

| target (requirements) | measured | source |
|---|---|---|
| core clock 914 ps at SS, 0.63 V, 100 C | setup slack +8.1 ps at sign-off | run 19 |
| hold met at FF, 8 ps uncertainty | hold slack -0.7 ps at FF in both modes, 4 input port endpoints: missed, in `signoff/pending` | run 19 |
| one block in 11,264/B + 256 cycles (3,072 at B = 4) | 2,844 cycles | testbench workload run, `FIGURE block_cycles` |
| about 50,000 cells | 49,048 after synthesis, B = 4 | run 19 |
| bank read to write at most 9 cycles | 9 in every pass at B = 2 and B = 4 | `scripts/bank_proof.py` |
| starting utilization 46%, 2:1 outline | 45.21% in the frozen 237.60 x 118.80 um outline | run 19, `scripts/check_floorplan.py` |
| all pins north in the spine's order | met in the layout and the LEF view | run 19, `scripts/check_floorplan.py` |
| static IR drop 3% per rail (1.5% the block's share; 1.20% from release 1.3) | 0.78% VSS, 0.76% VDD | run 19 |
| SLVT at most 35% of cells | 7.1% of 50,903 | run 19, `scripts/vt_mix.py` |
| 16 scan chains, full scan | 6,554 scan flip-flops in 16 chains, `cfg_clk` on its own; each clock's chains shift with the other held | run 19, `scripts/scan_shift.py` |
| signals on M1 to M7 | routed on M2 to M7, no router or DRC violation | run 19 |
| port registers within 30 ps of the mean arrival (25 ps from release 1.3, from the tree stage, no clock gate swapped by the ECO) | 51.6 ps at SS, after six clock-gate swaps by the ECO on four gates: missed, in `signoff/pending` | run 19 |
| clock slew at most 60 ps at TT | 96.6 ps on two butterfly registers: missed, in `signoff/pending` | run 19 |
| skew between the trees at `cfg_bridge` (30 ps SS, 15 ps FF) | 6.9 ps and -5.9 ps | run 19, `scripts/clock_skew.tcl` |
| `cfg_clk` pin within 25 ps of the `clk` pin (integration) | every crossing allows -32.7 to +31.2 ps at FF, wider at TT and SS, in both modes | run 19, `make pin-window` |
| clock network power at TT at most 4.76 mW (release 1.4; run 16: 5.601 mW) | 3.379 mW | run 19, sign-off's `clock_power_mw` |
| standard cells' power at TT at least 0.84 mW below run 16's 16.92 mW, and no higher at SS and FF (release 1.4) | 14.06 mW at TT (-2.86 mW); 12.13 mW at SS (run 16: 15.23) and 18.54 mW at FF (22.56) | run 19, `make power-corners` |
| hold buffers at most 1,312 and at most 200 on macro inputs (release 1.4) | 938, 16 on macro inputs (run 16: 1,312 and 316) | run 19, `make hold-buffers` |
| macro clock taps move their net's other sinks by at most 3 ps at SS (release 1.3) | 1.24 ps at most, 0.52 to 1.45 fF added | run 19, the tree stage's log |
| `make ci` within 20 minutes at 8 threads on the idle machine | 14.0 minutes (839 s), 18 of 18 steps, nothing else running | CI at commit 4821bd7 |

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | engine specification, interface specification, integration notes, verification notes, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds simulation models of the macros and the clock-gate cell |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench and its clock-gate checks; `tb/unit/` unit tests of the butterfly pair, the configuration side and the core |
| `flow/` | constraints by mode, OpenROAD-flow-scripts configuration, the project's hooks and the ECO stage |
| `scripts/` | bank-mapping and gap-end proofs, floorplan, scan shift, skew, power and IR feed-point scripts, CI |
| `signoff/` | sign-off configuration, the locked limits and the list of open items (`signoff/pending`) |
| `runs/` | table of runs, their records and `runs/signoff.csv` |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with `read_slang`, SymbiYosys, OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.
`scripts/install.sh` installs the Debian packages that the build calls
directly and checks that the tools are on the path.

## Test

The test command is

    make ci

It runs the flow to the placed database in the background at 8 threads
while the checks that need no layout run beside it: the lock, RTL lint,
the model's checks, the bank-mapping proof, the unit tests, the four-state
reset check, the butterfly's equivalence with release 1.0, the half select
copies' equivalence with release 1.1, the write mask proof, the testbench
with its clock-gate checks, and `signoff run signoff/cdeq_engine.toml
--only lock,design,bench,coverage,mutants`. On the placed database it then
runs `signoff run --early`, the floorplan check, the Vt mix, the scan shift
simulation and the checks' bad inputs side by side. Every step writes
`build/ci/STEP.log` and runs even after another fails, and CI fails at the
end if any did. `.ci/run` installs what is needed and calls it.

The last CI run, `.ci/run` on a clean checkout of commit f0f85aa with an
empty home folder, passed all 18 steps in 17.6 minutes (1,055 s) on a
15-core machine, with timing sessions of up to 4 threads running beside it
for part of that time. On the idle machine of runs 11 to 17 it took 14.0
minutes (839 s) at commit 4821bd7. Beside sign-off
runs it took 19.8 and 20.1 minutes at release 1.2. On the
machine of runs 9 and 10 CI took 34 to 40 minutes, so the time depends on
the machine. Global placement is the longest step, and nearly all of it
goes to its two timing-driven iterations, whose repair_design runs on one
thread. The step times of earlier CI runs are in `runs/recovery-10.rst`.

Other targets: `make model`, `make proof`, `make gap-proof` (about half an
hour of model checking), `make butterfly-equivalence`,
`make half-select-equivalence`, `make write-mask-proof`, `make gate-checks`,
`make unit`, `make area-by-module`, `make synth`,
`make floorplan`, `make place`, `make cts`, `make route`, `make eco`,
`make finish` (each stage is redone only when the content of its inputs
changes), `make views` for the hand-off views, `make hold-buffers` (the
hold buffers of a flow database by path class), `make pin-window` (the
clock-pin window of a sign-off run), `make ir-map` (a drop map of one rail
from a sign-off run), `make clock-power` (the clock network's power by
part and its buffers level by level, on a sign-off run or, with
`CLOCK_POWER_DB`, on a flow database), and `make signoff`, which
builds to GDS and the views, runs `signoff run signoff/cdeq_engine.toml`
whole with the project's own checks beside it (four-state, scan shift, Vt
mix, inter-tree skew, floorplan with the LEF view, the gap-end proof, the
butterfly and half select equivalences, the write mask proof, power at every
corner, the clock-pin window, and the bad inputs of each).

## Status

Closed on main: the specification, model, RTL and testbench (twelve runs,
99.8% of lines and 99.3% of branches covered in run 19, every clock gate
checked against the specification in `make gate-checks`), with the
reset-entry checks of `rst_both` and the withdrawal checks of
`rst_transfer` seen failing on release 1.4's RTL; the bank-mapping proof
at nine cycles in every pass; the gap-end mutant and the write-mask mutant
proven equivalent (`make gap-proof`, `make write-mask-proof`); the
butterfly proven equal to release 1.0's and the half select copies to
release 1.1's with the reset-entry changes at their ports. Run 19 passed
every sign-off check but three, among them DRC, LVS, routing, equivalence,
gate-level runs, power and IR drop, and every one of the project's own
checks on its layout: four-state, scan shift, Vt mix, the trees at
`cfg_bridge`, the floorplan with the LEF view, the proofs, power at every
corner, the clock-pin window and the bad inputs of each.

Open: release 1.5 has no signed-off layout. Run 19 missed hold by 0.7 ps
at FF on four input port paths, clock slew with 96.6 ps at TT on two
butterfly registers, and the port-register spread with 51.6 ps at SS, each
listed in `signoff/pending`. The tree stage's branch balance slowed the
buffer above lane 0's gated butterfly branch three times, down to BUFx4f
RVT, because it read each resized buffer without its wire parasitics. The
fix of trial 17f, which estimates them again in every round, was not taken
onto main, and no second layout was made. The input port leaves of the
register tree arrive about 40 ps after the input delays' reference at FF,
behind the chain of eight delay buffers of release 1.4's record, and
their hold paths have no cell left to slow. The 39 delay buffers drew
0.41 mW in run 17 and were not made smaller. `make clock-power` is not a step of
`make signoff`. Still open from before: the two
clock-gate mutants are caught by the project's gate checks but survive
sign-off's own mutant runs, whose bench may not reach inside the design;
the one-cycle bound on a window access's wait is stated but not measured;
the scan shift check has no timing and does not exercise capture;
sign-off's power counts the macros twice, so `make power-corners` gives
the chip figure.
