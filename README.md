# Jute-RSG

Jute-RSG is the uplink DFT-precoded DMRS generator of a 5G handset modem.
For each pilot request it builds a pi/2-BPSK sequence of 6 to 1,620
samples (low-PAPR table or Gold sequence), runs a mixed-radix DFT of that
length between two SRAM buffers, applies a per-bin real gain and streams
the bins on a 128-bit AXI4-Stream. It is hardened as one flat ASAP7 block,
`jute_rsg`, at 1.125 GHz with ten 256x64 SRAMs.

LAYOUT_PICTURE

## Targets and results

RESULTS_TABLE

## Status

STATUS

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
