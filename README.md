# Jute-RSG

Jute-RSG is the uplink DFT-precoded DMRS generator of a 5G handset modem.
For each pilot request it builds a pi/2-BPSK sequence of 6 to 1,620
samples (low-PAPR table or Gold sequence), runs a mixed-radix DFT of that
length between two SRAM buffers, applies a per-bin real gain and streams
the bins on a 128-bit AXI4-Stream. It is hardened as one flat ASAP7 block,
`jute_rsg`, at 1.125 GHz with ten 256x64 SRAMs.

![Routed layout, run 010](runs/010_final.png)

The routed design (run 010): the twiddle stores and buffer A along the
north edge, buffer B along the south edge, both in facing pairs, the engine
with its sliced lane and butterfly registers in the centre band, the
s_axis pins on the west edge and the m_axis pins on the east edge.

## RTL freeze and outline

The RTL is frozen at commit e4786a6. The outline comes from its netlist and
is fixed in `flow/outline.mk`: a 3:2 die of 222.912 x 148.770 um,
**die area 33,162.6 um2**, with the core at 53.9% utilization (standard
cells with every flop as its scan flop, and macros, over the core). One RTL
change came after freeze, with its reason: commit 2e56f6b keeps the state
encodings through synthesis for the rtl check (see the specification's
RTL freeze section and run 008).

## Targets and results

The block is **not signed off**. The last full `signoff run` (run 010)
ended SIGNOFF FAIL: its misses are listed in `signoff/pending`, and the
other checks failed only on pending rows that the run itself made stale,
which are now removed. Each figure names the run that gave it; runs are
described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, mode func | 0 ps | +3.9 ps | run 010 |
| Hold at FF, both modes | 0 ps | **-3.7 ps**, 6 of 18,803 endpoints | run 010 |
| Setup at SS, mode shift (10 ns) | 0 ps | +6.48 ns | run 010 |
| Clock insertion / skew, SS | 350 / 80 ps | 298.4 / 57.6 ps (own script, flow's extraction) | run 010 |
| Clock insertion / skew, FF | 350 / 80 ps | 216.3 / 54.8 ps | run 010 |
| Clock latency / skew, sign-off clocks check | sign-off's limits | 241 / 54.1 ps, both items pass | run 010 |
| Clock slew, sign-off | 60 ps | **64.2 ps** at TT on 1 of 9,042 pins | run 010 |
| Static IR drop per rail | 2.5% (17.5 mV) | VDD 2.48% (17.4 mV), VSS 1.81% (12.7 mV) | run 010 |
| Power at TT, workload run | (estimate 100 to 150 mW) | 93.2 mW | run 010 |
| DRC, routing, LVS (traced) | clean | clean | run 010 |
| Max slew | 320 ps | **504 ps** at SS on 26 pins of one net | run 010 |
| Scan ports buffered | every port | every port | run 010 |
| RTL against final netlist (rtl check) | every register | **408 of 9,424** differ (fixed in the flow at 9162338, synthesis only) | run 010 |
| SLVT share | 28% of cells | 2.41% | run 010 |
| Sliced registers | within 2 um of their sites | all 2,586, on the routed database | run 010 |
| Scan shift through 16 chains | passes | passes on the final netlist | run 010 |
| Four-state reset check | no unknown control output | passes on RTL and final netlist | run 010 |
| Throughput, M = 1,620 | 8,000 cycles | 6,139 cycles (the slowest length at LANES = 2) | bench `workload` |
| Size | about 50,000 placed cells (estimate) | 88,076 placed standard cells, 11,580 um2 | run 010 |
| Die area | 3:2 at 54% | 33,162.6 um2, 57.3% of the core used after routing | run 010 |
| Read-to-write loop | 16 cycles | 15 cycles (radix 5, LANES = 2) | `make model` |
| Coverage | 90% lines and branches | 99.6% lines, 99.3% branches | CI |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (the survivor is unreachable) | CI |

Figures in bold miss their limit; each stands in `signoff/pending` with
its cause. Run 008, the first pass, is in `runs/` with its own figures.

## Status

Closed: the specification, interface and review table; the bit-exact model
and the schedule proof for all 53 lengths; the RTL of every unit at full size
with ten SRAMs; the self-checking testbench (nine runs, bit-exact against the
model); constraints for modes func and shift; the flow from synthesis to GDS
with the designed floorplan, power grid, scan chains, register slicing, one
clock tree with the SRAM clock pins on the register tree, a routed-database
ECO stage and the whole sign-off in both modes; CI.

Open: the misses in `signoff/pending` (hold at FF by 3.7 ps, one net's
slew, one clock pin's slew, and the rtl check, whose fix in synthesis has
not had a routed pass yet); the cell count, 1.8 times the estimate; the
low-PAPR table contents (below).

The flow at the head of the repository differs from run 010 in one step:
synthesis maps the RTL's arrays to flip-flops first (commit 9162338), which
the rtl check needs. `make` from a clean checkout therefore builds a netlist
0.44% larger in cell area than run 010's; run 010 itself is rebuilt by the
flow of commit 00d7d38.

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
| `make finish` | Everything to GDS: clock tree, global and detailed route, ECO, fill, final database |
| `make own-checks` | The project's own checks on the final database (clock, Vt share, slicing, utilization, four-state, scan shift) |
| `make signoff` | `make finish`, then `signoff run` in every mode and corner, then `make own-checks` |
| `make views` | Hand-off views from the final database (`doc/integration.rst`) |
| `make final_picture` | A picture of the routed layout |
| `make ci` | What CI runs: model, bench, mutants, coverage, global placement, early sign-off, floorplan check |

The test command is `make ci`, which `.ci/run` calls.

Each flow stage reruns when the content of its inputs changes, not their
dates. A stage saves its database in `build/flow/results/asap7/jute_rsg/lanes2/`.

Tools that the project needs: the installed `signoff` command (the
project's sign-off; only SIGNOFF PASS signs the block off), OpenROAD and the
OpenROAD flow scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and jq.

## Documents

- `doc/specification.rst`: what the block computes, its units, schedule,
  floorplan, clocking and the RTL freeze.
- `doc/interface.rst`: ports, packets, error codes and the rules for
  requests that meet on one resource.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/integration.rst`: what the top level must provide.
- `runs/`: the run table and the records of the runs that decided something.
- `signoff/pending`: every sign-off miss with its figure and cause.
