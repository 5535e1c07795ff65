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

The design is **not signed off**. The full RTL passes its testbench,
mutants and coverage, and is placed on its floorplan; a first pass has reached
GDS and a whole sign-off run (SIGNOFF FAIL, 9 of 29 checks open, most from
a netlist one RTL revision old). A second pass from synthesis comes next.

![placement of run 5](runs/trial-placement.png)

## Targets

| target (requirements) | measured | source |
|---|---|---|
| core clock 914 ps at SS, 0.63 V, 100 C | worst setup slack -37.2 ps after placement, ideal clocks; +16.0 ps at sign-off on run 6, whose netlist is one RTL revision old | runs 5 and 6 |
| one block in 11,264/B + 256 cycles (3,072 at B = 4) | 2,847 cycles | testbench workload run, `FIGURE block_cycles` |
| about 50,000 cells | 50,065 after synthesis, B = 4 | run 5 |
| bank read to write at most 9 cycles | 9 in forward and inverse passes, 10 for the z1 word of the separation pass (open) | `scripts/bank_proof.py` |
| starting utilization 46%, 2:1 outline | 45.94%, 237.60 x 118.80 um die | run 5 |
| all pins north in the spine's order | met | `scripts/check_floorplan.py`, run 5 |
| hold met at FF, 8 ps uncertainty | +2.3 ps at sign-off | run 6 |
| static IR drop 3% per rail | not measured yet | |
| SLVT at most 35% of cells | 4.3% after placement | run 5 |
| 16 scan chains, full scan | 7,034 scan flip-flops in 16 chains, `cfg_clk` on its own; shift simulation not written | run 6 |
| signals on M1 to M7 | routed on M2 to M7, no router or DRC violation | run 6 |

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

Closed: the specification, model, RTL and testbench; the bank-mapping proof
over all five passes; the trial placement within 5% of the period.

Open (`signoff/pending` and the run records): a pass from synthesis on the
committed RTL, slew repair, the scan shift simulation, the separation pass's ten-cycle z1 path,
and three mutants that no port-level test can catch (listed in
`doc/verification.rst`). The figures above come from commit 44a9bbb (run 5) and from run 6, whose
netlist is one butterfly revision older than commit 99cae0d.
