# Jute-RSG

Jute-RSG is the uplink DFT-precoded DMRS generator of a 5G handset modem.
For each pilot request it builds a pi/2-BPSK sequence of 6 to 1,620
samples (low-PAPR table or Gold sequence), runs a mixed-radix DFT of that
length between two SRAM buffers, applies a per-bin real gain and streams
the bins on a 128-bit AXI4-Stream. It is hardened as one flat ASAP7 block,
`jute_rsg`, at 1.125 GHz with ten 256x64 SRAMs.

![Placed layout at LANES = 2](runs/005_placed_lanes2.png)

The placed design (run 005): the twiddle stores and buffer A along the north
edge, buffer B along the south edge, both in facing pairs, and the engine with
its sliced lane and butterfly registers in the centre band.

## Targets and results

Figures come from commit e4786a6 unless the run column says otherwise. The
block is **not signed off**: no routed database of the current RTL exists yet,
so every sign-off figure that needs one is still open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 889 ps (1.125 GHz) at SS | placed WNS -37.1 ps, TNS -0.80 ns, ideal clock | run 005 |
| Throughput, M = 1,620 | 8,000 cycles | 6,139 cycles (the slowest length at LANES = 2) | bench `workload` |
| Size | about 50,000 placed cells (estimate) | 86,185 placed standard cells | run 005 |
| LANES | 2 to 4 | 2 (nearest the size estimate) | run 001 |
| Read-to-write loop | 16 cycles | 15 cycles (radix 5, LANES = 2) | `make model` |
| Outline | 3:2 at 54% | 222.9 x 148.8 um die, 54.0% at the floorplan; not frozen | run 005 |
| Setup / hold uncertainty | 27 / 8 ps | in the SDC; `signoff --early` sdc passes | run 003 |
| Port budgets | 355 ps west, 400 ps east | in the SDC from the mean clock arrival; `--early` passes | run 003 |
| Clock insertion / skew | 350 / 80 ps | 319.4 / 58.4 ps at SS, 231.5 / 56.6 ps at FF, placement parasitics, on the RTL of 975853c | run 007 |
| Layers | signals M1 to M7, power M8 and M9 | floorplan check passes | run 003 |
| Static IR drop | 2.5% per rail | not measured | open |
| SLVT share | 28% of cells | 0.0% after placement | run 005 |
| Sliced registers | 2 um from their sites | all 2,586 at their sites after global placement; not yet measured after routing | run 006 |
| Coverage | 90% lines and branches | passes (sign-off coverage check) | CI |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (the survivor is unreachable) | CI |

## Status

Closed: the specification, interface and review table; the bit-exact model
and the schedule proof for all 53 lengths; the RTL of every unit at full size
with ten SRAMs; the self-checking testbench (nine runs, bit-exact against the
model); constraints for modes func and shift; the flow through detailed
placement with the designed floorplan, power grid, scan chains and register
slicing; CI (`make ci`, 19 minutes from a clean checkout, run 006).

Open: the clock tree, routing, GDS and the full sign-off of the current RTL;
the cell count, 1.7 times the estimate; the low-PAPR table contents (below). RTL
freeze has not been declared, so the outline is not frozen yet.

The low-PAPR tables of 3GPP TS 38.211, Section 5.2.3, could not be obtained on
the machines where this block is built. The table ROM keeps its full size and
format (30 groups for M = 6, 12, 18 and 24), but it holds a placeholder
pattern from `model/make_table_rom.py`, not the standard's values.

## Using the repository

| Command | What it does |
|---|---|
| `make model` | Model self-test against a floating-point FFT, and the schedule proof |
| `make sim` | The nine testbench runs under Verilator |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | Synthesis, floorplan, global and detailed placement |
| `make ci` | What CI runs: model, bench, global placement, early sign-off, floorplan check |
| `make signoff` | The full sign-off |

The test command is `make ci`, which `.ci/run` calls.

Tools that the project needs: the installed `signoff` command (the
project's sign-off), OpenROAD and the OpenROAD flow scripts with the ASAP7
platform (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, Python 3 with numpy, and jq.

## Documents

- `doc/specification.rst`: what the block computes, its units, schedule,
  floorplan and clocking.
- `doc/interface.rst`: ports, packets, error codes and the rules for
  requests that meet on one resource.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/integration.rst`: what the top level must provide.
- `runs/`: the run table and the records of the runs that decided something.
