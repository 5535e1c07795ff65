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

Main is release 1.6, commit 5ff51a7, signed off by run 24 (`make signoff`
at commit 470a26e, which has the same design and flow files, SIGNOFF
PASS). It has release 1.5's RTL, whose ready and valid
outputs are low from the edge at which a reset's distribution register is
asserted and whose AXI slave acts on a transfer in the cycle after its
edge. Release 1.6 changes only the clock tree stage and the ECO stage,
which now read every register's clock arrival at SS, TT and FF in both
modes as sign-off does, and which keep every register within 20.6 ps of
the mean. The floorplan starts at 45.21% in the outline frozen at RTL
freeze (237.60 x 118.80 um, 28,226.9 um2), within the 46% target.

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
| 1.5 | commit a83fe81 | run 21 (release run 21r) | ready and valid outputs cleared from the reset pin registers; the AXI slave acts on a transfer in the cycle after its edge and drops one taken with `cfg_rst_n` low; the tree stage estimates parasitics in every round of its branch balance and keeps a slowed clock cell only under 70 ps of slew at SS; the core's input ports repaired for 10 ps more hold from the tree stage on; the ECO slows the lowest clock cell above an early gated branch, and an input port's capturing flip-flop where its hold path has nothing left to slow |
| 1.6 | commit 5ff51a7 | run 24 at commit 470a26e (release run 24r) | the tree stage and the ECO read registers' clock arrivals at SS, TT and FF as sign-off does, the ECO in both modes; a register moves with the highest clock cell whose registers all lie on its side of the mean; the tree stage moves registers hung above the leaves to a leaf and may take out the builder's delay stages; the ECO fails above 30 ps |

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
and `runs/power-17.rst`. Release 1.5's are `runs/reset-19.rst`, for the
RTL change and run 19, whose layout missed sign-off, and `runs/tree-21.rst`,
for the flow changes and runs 20 and 21. Release 1.6's is
`runs/spread-24.rst`, for runs 22 to 24. The trials after release 1.4
(commits 462e4d9 and 1d04a18) are named in release 1.4's record, and commit
102bd8f set the flow back to release 1.4's. The flow's ECO is a stage of
`make`, so no script or patch is tied to one layout. Release 1.5's branch
steps of that stage, which the layout of release 1.6 no longer needs, are
kept in `eco/release-1.5/branch_steps.tcl` outside the build and CI, and
run inside `flow/eco.tcl` at commit a83fe81.

![layout of run 24 (final database)](runs/layout-24.png)

## Targets

Figures from run 24 (`make signoff` at commit 470a26e, SIGNOFF PASS; see
`runs/spread-24.rst`).

| target (requirements) | measured | source |
|---|---|---|
| core clock 914 ps at SS, 0.63 V, 100 C | setup slack +30.8 ps at sign-off | run 24 |
| hold met at FF, 8 ps uncertainty | hold slack +6.3 ps at FF in both modes | run 24 |
| one block in 11,264/B + 256 cycles (3,072 at B = 4) | 2,844 cycles | testbench workload run, `FIGURE block_cycles` |
| about 50,000 cells | 49,048 after synthesis, B = 4 | run 24 |
| bank read to write at most 9 cycles | 9 in every pass at B = 2 and B = 4 | `scripts/bank_proof.py` |
| starting utilization 46%, 2:1 outline | 45.21% in the frozen 237.60 x 118.80 um outline | run 24, `scripts/check_floorplan.py` |
| all pins north in the spine's order | met in the layout and the LEF view | run 24, `scripts/check_floorplan.py` |
| static IR drop 3% per rail (1.5% the block's share; 1.20% from release 1.3) | 0.78% VSS, 0.76% VDD | run 24 |
| SLVT at most 35% of cells | 6.9% of 50,804 | run 24, `scripts/vt_mix.py` |
| 16 scan chains, full scan | 6,554 scan flip-flops in 16 chains, `cfg_clk` on its own; each clock's chains shift with the other held | run 24, `scripts/scan_shift.py` |
| signals on M1 to M7 | routed on M2 to M7, no router or DRC violation | run 24 |
| port registers within 30 ps of the mean arrival (25 ps from release 1.3, from the tree stage, no clock gate swapped by the ECO) | 20.6 ps at SS in the shift mode and 19.7 ps at SS in the functional mode, with no clock cell swapped by the ECO | run 24 |
| clock slew at most 60 ps at TT | 42.0 ps | run 24 |
| skew between the trees at `cfg_bridge` (30 ps SS, 15 ps FF) | 18.1 ps and 2.2 ps | run 24, `scripts/clock_skew.tcl` |
| `cfg_clk` pin within 25 ps of the `clk` pin (integration) | every crossing allows -34.6 to +31.3 ps at FF with a BUFx2 on each pin and -32.4 to +31.1 ps at ideal pins, wider at TT and SS, in both modes | run 24, `make pin-window` |
| clock network power at TT at most 4.76 mW (release 1.4; run 16: 5.601 mW) | 3.256 mW | run 24, sign-off's `clock_power_mw` |
| standard cells' power at TT at least 0.84 mW below run 16's 16.92 mW, and no higher at SS and FF (release 1.4) | 13.93 mW at TT (-2.99 mW); 12.01 mW at SS (run 16: 15.23) and 18.35 mW at FF (22.56) | run 24, `make power-corners` |
| hold buffers at most 1,312 and at most 200 on macro inputs (release 1.4) | 888, 19 on macro inputs (run 16: 1,312 and 316) | run 24, `make hold-buffers` |
| macro clock taps move their net's other sinks by at most 3 ps at SS (release 1.3) | 1.24 ps at most, 0.52 to 1.45 fF added | run 24's tree stage |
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

The last CI run, `.ci/run` on a clean checkout of commit 6a6b21e with an
empty home folder, passed all 18 steps in 23.3 minutes (1,400 s) on a
15-core machine, for most of it beside the release run 24r at 8 threads. At commit
beae355, beside the detailed routing of run 24, it took 23.5 minutes
(1,409 s), and at commit 1edc0f9, with no other run beside it, 18.9
minutes (1,134 s). On the idle machine of runs 11
to 17 it took 14.0 minutes (839 s) at commit 4821bd7. Beside sign-off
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
99.8% of lines and 99.3% of branches covered in run 24, every clock gate
checked against the specification in `make gate-checks`), with the
reset-entry checks of `rst_both` and the withdrawal checks of
`rst_transfer` seen failing on release 1.4's RTL; the bank-mapping proof
at nine cycles in every pass; the gap-end mutant and the write-mask mutant
proven equivalent (`make gap-proof`, `make write-mask-proof`); the
butterfly proven equal to release 1.0's and the half select copies to
release 1.1's with the reset-entry changes at their ports. Run 24 passed
every sign-off check, among them DRC, LVS, routing, equivalence, gate-level
runs, timing, clocks, power and IR drop, and every one of the project's own
checks on its layout: four-state, scan shift, Vt mix, the trees at
`cfg_bridge`, the floorplan with the LEF view, the proofs, power at every
corner, the clock-pin window and the bad inputs of each. The
port-register spread of 20.6 ps meets the project's own 25 ps, and the
ECO swapped no cell.

Open: the input port leaves of the register tree still arrive after the
input delays' reference at FF, so the input ports take 559 of the 888 hold
buffers, and `out_ready` keeps 83.6 ps of setup slack at SS. The 31 delay
buffers that the tree stage leaves draw 0.34 mW at TT (run 24,
`runs/clock-power-24.txt`) and were not made smaller. No layout was made
with only some of the tree stage's changes of release 1.6, so their shares
in the result are not known apart, and the ECO's spread balance was seen
acting only on run 21's database. The flow's spread readings equal
sign-off's in run 24, but no check compares them. `make clock-power` is
not a step of `make signoff`.
Still open from before: the two clock-gate mutants are caught by the
project's gate checks but survive sign-off's own mutant runs, whose bench
may not reach inside the design; the one-cycle bound on a window access's
wait is stated but not measured; the scan shift check has no timing and
does not exercise capture; sign-off's power counts the macros twice, so
`make power-corners` gives the chip figure.
