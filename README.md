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

The design is **not signed off**. The RTL is frozen (commit c546c60) with
the outline (237.60 x 118.80 um die, 28,226.9 um2). Run 8, `make signoff`
from a clean checkout, reached GDS, the hand-off views and a whole sign-off
run in both modes at all corners: 20 checks pass, and four items stay open
in `signoff/pending` (a hold miss of 0.6 ps and a clock slew of 61.4 ps on
one flip-flop, gate-level runs from an all-ones start, and the record).

![layout of run 8](runs/layout-8.png)

## Targets

Figures from run 8 (commit f3682d8, sign-off at commit f6c261a with the
faster-building testbench of a8e0eee; see `runs/full-pass-8.rst`).

| target (requirements) | measured | source |
|---|---|---|
| core clock 914 ps at SS, 0.63 V, 100 C | setup slack +11.5 ps at sign-off | run 8 |
| hold met at FF, 8 ps uncertainty | -0.6 ps on one endpoint of 38,415 (open) | run 8 |
| one block in 11,264/B + 256 cycles (3,072 at B = 4) | 2,844 cycles | testbench workload run, `FIGURE block_cycles` |
| about 50,000 cells | 49,485 after synthesis, B = 4 | run 8 |
| bank read to write at most 9 cycles | 9 in every pass at B = 2 and B = 4 | `scripts/bank_proof.py` |
| starting utilization 46%, 2:1 outline | 45.88%, 237.60 x 118.80 um die | run 8 |
| all pins north in the spine's order | met | `scripts/check_floorplan.py` |
| static IR drop 3% per rail | 2.62% (over the block's own 1.5% share, open) | run 8 |
| SLVT at most 35% of cells | 5.3% of 54,120 | run 8, `scripts/vt_mix.py` |
| 16 scan chains, full scan | 7,035 scan flip-flops in 16 chains, `cfg_clk` on its own; all shift in simulation | run 8, `scripts/scan_shift.py` |
| signals on M1 to M7 | routed on M2 to M7, no router or DRC violation | run 8 |
| port registers within 30 ps of the mean arrival | 29.6 ps | run 8 |
| skew between the trees at `cfg_bridge` (30 ps SS, 15 ps FF) | 21.1 ps and 8.8 ps | run 8, `scripts/clock_skew.tcl` |

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | engine specification, interface specification, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds simulation models of the macros and the clock-gate cell |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench; `tb/unit/` unit tests of the butterfly, the configuration side and the core |
| `flow/` | constraints by mode, OpenROAD-flow-scripts configuration and the project's hooks |
| `scripts/` | bank-mapping proof, floorplan check, IR feed points, CI |
| `signoff/` | sign-off configuration, the locked limits and the list of open items (`signoff/pending`) |
| `runs/` | table of runs and their records |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout and Python 3 with NumPy. `scripts/install.sh`
installs the Debian packages that the build calls directly and checks that
the tools are on the path.

## Test

The test command is

    make ci

which runs `signoff run signoff/cdeq_engine.toml --only lock,design,bench,coverage,mutants`,
RTL lint, the model's checks, the bank-mapping proof, the unit tests, the
four-state reset check, the flow through detailed placement, `signoff run
--early` on the placed database, the floorplan check, the Vt mix, the scan
shift simulation on the placed netlist and the checks' bad inputs. `.ci/run`
installs what is needed and calls it.

Other targets: `make model`, `make proof`, `make unit`, `make synth`,
`make floorplan`, `make place`, `make cts`, `make route`, `make finish`
(each stage is redone only when the content of its inputs changes),
`make views` for the hand-off views, and `make signoff`, which builds to GDS
and the views, runs `signoff run signoff/cdeq_engine.toml` whole and then
the project's own checks on the final layout (four-state, scan shift, Vt
mix, clock-tree skew, floorplan, and the bad inputs of each).

## Status

Closed: the specification, model, RTL and testbench (twelve runs, 99.8% of
lines and 99.3% of branches covered); the bank-mapping proof; RTL freeze
and the outline; a pass from a clean checkout to GDS, the hand-off views and
a whole sign-off run; the project's own checks on the final layout (scan
shift, four-state, Vt mix, inter-tree skew, floorplan), each seen failing on
a bad input.

Open (`signoff/pending`): the all-ones gate-level start, which needs the
bank enables held low in reset (an RTL change); the hold miss and the clock
slew on one long clock leaf, for an ECO on the routed database; the IR share;
the separation pass's ten-cycle z1 path; the record, written once these are
mended; and three mutants that no port-level test can catch (listed in
`doc/verification.rst`).
