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

Sign-off passes. Run 13, `make signoff` from a clean checkout of commit
4e01659, gave SIGNOFF PASS for `cdeq_engine` in both modes at SS, TT and
FF, and every one of the project's own checks passed. The floorplan starts
at 45.28% in the outline frozen at RTL freeze (237.60 x 118.80 um,
28,226.9 um2), within the 46% target, and `signoff/pending` is empty.

## Releases

A release is named by the commit of its design files. Git tags are not
part of what this repository hands over.

| release | design, flow and sign-off files | signed off by | what changed |
|---|---|---|---|
| 1.0 | commit a952b73 | run 9e (release run 9f) | first sign-off |
| 1.1 | commit 9ecf742 | run 11 (release run 11r) | butterfly keeps one set of product rows and four carry-save rows at stage 2 (686 fewer flip-flops, 45.35% starting utilization); placement without routability mode |
| 1.2 | commit 4e01659 | run 13 (release run 13r) | 17 registered copies of the half select; macro clock leads set from each macro's own slacks; scan chains walked in tree order; a pad on `clk`; repair margins from run 11; a clock-pin window of 25 ps each way on every crossing, checked by `make pin-window`; ECO mends setup to +20 ps, slew by faster drivers and late gated branches by faster clock gates |

The RTL changed four times after the freeze, each for a reason named in
its commit: the bank enables are held low in reset, the separation pass
keeps the nine-cycle bound, the butterfly keeps one set of product rows
(release 1.1), and the pass sequencer keeps a registered copy of the half
select for each group of selects (release 1.2, proven equal to release 1.1
at the ports by `make half-select-equivalence`). Release 1.1 was built and
signed off from a clean checkout of its commit (run 11), and release 1.0's
commit was last built through placement on the same machine. The record of release 1.2 is `runs/timing-12.rst`.

![layout of run 13 (final database)](runs/layout-13.png)

## Targets

Figures from run 13 (`make signoff` at commit 4e01659; see
`runs/timing-12.rst`).

| target (requirements) | measured | source |
|---|---|---|
| core clock 914 ps at SS, 0.63 V, 100 C | setup slack +31.6 ps at sign-off | run 13 |
| hold met at FF, 8 ps uncertainty | hold slack +4.2 ps at FF | run 13 |
| one block in 11,264/B + 256 cycles (3,072 at B = 4) | 2,844 cycles | testbench workload run, `FIGURE block_cycles` |
| about 50,000 cells | 49,196 after synthesis, B = 4 | run 13 |
| bank read to write at most 9 cycles | 9 in every pass at B = 2 and B = 4 | `scripts/bank_proof.py` |
| starting utilization 46%, 2:1 outline | 45.28% in the frozen 237.60 x 118.80 um outline | run 13, `scripts/check_floorplan.py` |
| all pins north in the spine's order | met in the layout and the LEF view | run 13, `scripts/check_floorplan.py` |
| static IR drop 3% per rail (1.5% the block's share) | 1.4964% worst rail (10.5 mV, VSS), 0.76% VDD | run 13 |
| SLVT at most 35% of cells | 7.0% of 50,928 | run 13, `scripts/vt_mix.py` |
| 16 scan chains, full scan | 6,554 scan flip-flops in 16 chains, `cfg_clk` on its own; each clock's chains shift with the other held | run 13, `scripts/scan_shift.py` |
| signals on M1 to M7 | routed on M2 to M7, no router or DRC violation | run 13 |
| port registers within 30 ps of the mean arrival | 27.2 ps | run 13 |
| skew between the trees at `cfg_bridge` (30 ps SS, 15 ps FF) | 18.6 ps and 2.9 ps | run 13, `scripts/clock_skew.tcl` |
| `cfg_clk` pin within 25 ps of the `clk` pin (integration) | every crossing allows -35.1 to +32.3 ps at FF, wider at TT and SS, in both modes | run 13, `make pin-window` |
| hold buffers at most 1,900 (release 1.2) | 1,366 (run 11: 4,131) | run 13, `make hold-buffers` |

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

The last CI run, at commit e2c6ff3 on the 15-core AMD EPYC machine of
runs 11 to 13, passed all 18 steps in 19.8 minutes beside the release run
13r, and an earlier one at commit dfb1ef4 in 20.1 minutes at a lower
priority beside run 12's flow. Run 11's CI, on the idle machine, took 16.5 minutes
for 16 steps, within the 20 minutes that the requirements aim at; the two
new steps take about 70 s beside the flow's 15 minutes to placement. On the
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
clock-pin window of a sign-off run), and `make signoff`, which
builds to GDS and the views, runs `signoff run signoff/cdeq_engine.toml`
whole with the project's own checks beside it (four-state, scan shift, Vt
mix, inter-tree skew, floorplan with the LEF view, the gap-end proof, the
butterfly and half select equivalences, the write mask proof, power at every
corner, the clock-pin window, and the bad inputs of each).

## Status

Closed at release 1.2: the specification, model, RTL and testbench (twelve
runs, 99.8% of lines and 99.3% of branches covered, every clock gate
checked against the specification in `make gate-checks`); the bank-mapping
proof at nine cycles in every pass; the gap-end mutant and the write-mask
mutant proven equivalent (`make gap-proof`, `make write-mask-proof`); the
butterfly proven equal to release 1.0's and the half select copies to
release 1.1's at their ports; setup +31.6 ps at SS (run 11: +2.3) and hold
at SS, TT and FF in both modes; 1,366 hold buffers (run 11: 4,131); the
clock-pin window of 25 ps each way at every corner, with the drive and at
ideal pins, and no crossing short of hold in the timing views' own reports;
clock slew; static IR drop within the block's 1.5% share; DRC, LVS and
routing clean; gate-level runs from random and all-ones starts; the
hand-off views and the integration notes; the project's own checks on the
final layout, each seen failing on a bad input; `runs/signoff.csv` (run 13).

Open: the static drop on VSS is 1.4964% against the 1.5% share, at a
BUFx24 delay buffer of the clock tree above bank 4 that also feeds a macro
clock leaf, and the port-register spread is 27.2 ps against 30, met only
after the ECO put faster clock gates on a branch that macro leaves had
made late; the tap search for macro leaves does not weigh the load on its
tap net, which causes both (`runs/timing-12.rst`). The input ports hold
642 of the 1,366 hold buffers, because their minimum input delay is 0 at
the mean clock arrival; clocking the port registers earlier was not tried.
CI took 19.8 and 20.1 minutes beside sign-off and flow runs and has not
been timed on the idle machine at release 1.2. Still open from before: the two clock-gate mutants
are caught by the project's gate checks but survive sign-off's own mutant
runs, whose bench may not reach inside the design; the one-cycle bound on
a window access's wait is stated but not measured; the scan shift check
has no timing and does not exercise capture; sign-off's power counts the
macros twice, so `make power-corners` gives the chip figure.
