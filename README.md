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

Sign-off passes. Run 11, `make signoff` from a clean checkout of commit
9ecf742, gave SIGNOFF PASS for `cdeq_engine` in both modes at SS, TT and
FF, and every one of the project's own checks passed. The floorplan starts
at 45.35% in the outline frozen at RTL freeze (237.60 x 118.80 um,
28,226.9 um2), within the 46% target, and `signoff/pending` is empty. The
RTL changed three times after the freeze, each for a reason named in its
commit: the bank enables are held low in reset, the separation pass keeps
the nine-cycle bound, and the butterfly keeps one set of product rows and
registers four carry-save rows at stage 2, which gave back the area that
the second change took.

Release 1.1 is tagged `v1.1`, on the commit that adds these notes. Its
design, tests, flow and sign-off files are those of commit 9ecf742, where
the release run (run 11r, `signoff run signoff/cdeq_engine.toml --release`)
gave SIGNOFF PASS under the release bars, with 29 checks passed and the
recorded figures in `runs/signoff.csv` matched. Release 1.0 stays tagged
`v1.0` (commit e404e8b, design of commit a952b73), and its checkout still
builds through placement and its floorplan check on run 11's machine.

![layout of run 11 (final database)](runs/layout-11.png)

## Targets

Figures from run 11 (`make signoff` at commit 9ecf742; see
`runs/recovery-10.rst`).

| target (requirements) | measured | source |
|---|---|---|
| core clock 914 ps at SS, 0.63 V, 100 C | setup slack +2.3 ps at sign-off | run 11 |
| hold met at FF, 8 ps uncertainty | hold slack +8.2 ps at FF | run 11 |
| one block in 11,264/B + 256 cycles (3,072 at B = 4) | 2,844 cycles | testbench workload run, `FIGURE block_cycles` |
| about 50,000 cells | 49,207 after synthesis, B = 4 | run 11 |
| bank read to write at most 9 cycles | 9 in every pass at B = 2 and B = 4 | `scripts/bank_proof.py` |
| starting utilization 46%, 2:1 outline | 45.35% in the frozen 237.60 x 118.80 um outline | run 11, `scripts/check_floorplan.py` |
| all pins north in the spine's order | met in the layout and the LEF view | run 11, `scripts/check_floorplan.py` |
| static IR drop 3% per rail (1.5% the block's share) | 0.81% worst rail (5.7 mV, VSS), 0.72% VDD | run 11 |
| SLVT at most 35% of cells | 5.9% of 53,437 | run 11, `scripts/vt_mix.py` |
| 16 scan chains, full scan | 6,537 scan flip-flops in 16 chains, `cfg_clk` on its own; each clock's chains shift with the other held | run 11, `scripts/scan_shift.py` |
| signals on M1 to M7 | routed on M2 to M7, no router or DRC violation | run 11 |
| port registers within 30 ps of the mean arrival | 23.7 ps | run 11 |
| skew between the trees at `cfg_bridge` (30 ps SS, 15 ps FF) | 8.6 ps and 4.0 ps | run 11, `scripts/clock_skew.tcl` |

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
reset check, the butterfly's equivalence with release 1.0, the testbench
with its clock-gate checks, and `signoff run signoff/cdeq_engine.toml
--only lock,design,bench,coverage,mutants`. On the placed database it then
runs `signoff run --early`, the floorplan check, the Vt mix, the scan shift
simulation and the checks' bad inputs side by side. Every step writes
`build/ci/STEP.log` and runs even after another fails, and CI fails at the
end if any did. `.ci/run` installs what is needed and calls it.

The last CI run, at commit 9219fc3 on an idle 15-core AMD EPYC machine,
passed all 16 steps in 16.5 minutes, within the 20 minutes that the
requirements aim at. The flow to placement took 15 of them. On the machine
of runs 9 and 10 the same CI took 34 to 40 minutes, so the time depends on
the machine. Global placement is the longest step, and nearly all of it
goes to its two timing-driven iterations, whose repair_design runs on one
thread. Without them (run 10q) the repair after placement takes 19.5
minutes instead and timing is lost. The step times of the last four CI runs
are in `runs/recovery-10.rst`.

Other targets: `make model`, `make proof`, `make gap-proof` (about half an
hour of model checking), `make butterfly-equivalence`, `make gate-checks`,
`make unit`, `make area-by-module`, `make synth`,
`make floorplan`, `make place`, `make cts`, `make route`, `make eco`,
`make finish` (each stage is redone only when the content of its inputs
changes), `make views` for the hand-off views, and `make signoff`, which
builds to GDS and the views, runs `signoff run signoff/cdeq_engine.toml`
whole with the project's own checks beside it (four-state, scan shift, Vt
mix, inter-tree skew, floorplan with the LEF view, the gap-end proof, the
butterfly equivalence, power at every corner, and the bad inputs of each).

## Status

Closed: the specification, model, RTL and testbench (twelve runs, 99.8% of
lines and 99.3% of branches covered, every clock gate checked against the
specification in `make gate-checks`); the bank-mapping proof at nine cycles
in every pass; the gap-end mutant proven equivalent (`make gap-proof`);
the butterfly proven equal to release 1.0's at its ports
(`make butterfly-equivalence`); the starting utilization, 45.35% in the
frozen outline (run 11); setup and hold at SS, TT and FF in both modes; clock slew; static IR drop
within the block's 1.5% share; DRC, LVS and routing clean; gate-level runs
from random and all-ones starts; the hand-off views (GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF, SDCs, pin-order file) and the integration
notes; the project's own checks on the final layout, each seen failing on a
bad input; the `prefix_adder` mutant that no case reached before, caught
by block 4 of the `saturation` case; `runs/signoff.csv` (run 11).

Open: the setup margin at SS is 2.3 ps (run 9e had 20.8), on the fan-out
of the pass sequencer's `compute_half` register to bank 0 and the read
crossbar; the timing views' own reports, at ideal clock pins, show
the `cfg_bridge` to `axi_regs` read-data crossing short of hold by up to
9.6 ps, which sign-off with its pin drive passes by 13 ps or more, so the
chip must time that crossing flat (integration notes, Clocks); CI meets its 20 minutes on run 11's machine but took 34 to 40 on
the machine of runs 9 and 10; the two clock-gate mutants are caught by the
project's gate checks but survive sign-off's own mutant runs, whose bench
may not reach inside the design; the one-cycle bound on a window access's
wait is stated but not measured; the scan shift check has no timing and
does not exercise capture.
