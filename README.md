# Jute-RSG

Jute-RSG is the uplink DFT-precoded DMRS generator of a 5G handset modem.
For each pilot request it builds a pi/2-BPSK sequence of 6 to 1,620
samples (low-PAPR table or Gold sequence), runs a mixed-radix DFT of that
length between two SRAM buffers, applies a per-bin real gain and streams
the bins on a 128-bit AXI4-Stream. It is hardened as one flat ASAP7 block,
`jute_rsg`, at 1.125 GHz with ten 256x64 SRAMs.

![Routed layout, run 015](runs/015_final.png)

The routed design (run 015): the twiddle stores and buffer A along the
north edge, buffer B along the south edge, both in facing pairs with the
channels between them kept free of logic, the engine with its sliced lane
and butterfly registers in the centre band, the s_axis pins on the west
edge and the m_axis pins on the east edge.

## RTL freeze and outline

The RTL is frozen at commit e4786a6. The outline comes from its netlist and
is fixed in `flow/outline.mk`: a 3:2 die of 222.912 x 148.770 um,
**die area 33,162.6 um2**, with the core at 53.9% utilization (standard
cells with every flop as its scan flop, and macros, over the core). One RTL
change came after freeze, with its reason: commit 2e56f6b keeps the state
encodings through synthesis for the rtl check (see the specification's
RTL freeze section and run 008).

## Targets and results

The block is **signed off**: the closing run, run 015, ended SIGNOFF PASS
in both modes, with 27 checks passed and the rest not applicable (lock,
frozen, antenna, rebuilt, levels, faults, record), and `signoff/pending` is
empty. The project's own checks passed on the same database
(`make own-checks`). Each figure names the run that gave it; runs are
described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, mode func | 0 ps | +3.5 ps (m_axis_tready to the m_axis data registers) | run 015 |
| Hold at FF, both modes | 0 ps | +1.0 ps (an SRAM data input); ports at least +19.7 ps | run 015 |
| Setup at SS, mode shift (10 ns) | 0 ps | +6.47 ns | run 015 |
| Clock insertion / skew, SS | 350 / 80 ps | 317.8 / 72.8 ps (own script, flow's extraction) | run 015 |
| Clock insertion / skew, FF | 350 / 80 ps | 235.0 / 70.8 ps | run 015 |
| Clock-pin slew at TT, own script | 60 ps | 47.7 ps, 0 of 9,033 pins over | run 015 |
| Clock latency / skew / slew, sign-off clocks check | sign-off's limits | 249 / 54.4 ps, clock-pin slew 39.7 ps at TT, all items pass | run 015 |
| Static IR drop per rail | 2.5% (17.5 mV), aim 2.25% | VDD 2.21% (15.4 mV), VSS 1.57% (11.0 mV) | run 015 |
| Power at TT, workload run | (estimate 100 to 150 mW) | 92.5 mW | run 015 |
| DRC, routing, LVS (traced) | clean | clean (drc on sign-off's 69 sampled windows) | run 015 |
| Max slew, capacitance | 320 ps, Liberty's | 304 ps worst at SS; capacitance within limits | run 015 |
| RTL against final netlist (rtl check) | every register | passes: every register proved but 18 of 28,461 points, which rest on random cycles | run 015 |
| Die area | 33,163 um2 (goal) | 33,162.6 um2, 56.0% of the core used after routing | run 015 |
| SLVT share | 28% of cells | 1.85% of 85,080 cells | run 015 |
| Sliced registers | within 2 um of their sites | all 2,586 at their sites (largest 0.000 um) | run 015 |
| Scan shift through 16 chains | passes | passes through all 16 chains of the final netlist | run 015 |
| Four-state reset check | no unknown control output | passes on the RTL and the final netlist | run 015 |
| Throughput, M = 1,620 | 8,000 cycles | 6,139 cycles (the slowest length at LANES = 2) | run 015, bench `workload` |
| Size | about 50,000 placed cells (estimate) | 85,080 placed standard cells, 11,159 um2 | run 015 |
| Read-to-write loop | 16 cycles | 15 cycles (radix 5, LANES = 2) | `make model` |
| Coverage | 90% lines and branches | 99.6% lines, 99.4% branches | run 015 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (the survivor, a stuck split_pair in the fill writer, is unreachable) | run 015 |

Run 015 is the closing run at commit eb91170, `make signoff` on a clean
checkout; its record is `runs/015_closing_run.rst`.

## Status

Closed: the specification, interface and review table; the bit-exact model
and the schedule proof for all 53 lengths; the RTL of every unit at full size
with ten SRAMs; the self-checking testbench (nine runs, bit-exact against the
model); constraints for modes func and shift; the flow from synthesis to GDS
with the designed floorplan, power grid, scan chains, register slicing, one
clock tree with the SRAM clock pins on the register tree, ECO stages on the
routed database for setup, hold and slew, and the whole sign-off in both
modes; CI.

Open:

- Nothing in `signoff/pending`. Hold at FF keeps only +1.0 ps inside the block (an SRAM data input, whose timing view is typical only), short of the hold ECO's 6 ps aim; the ports keep at least +19.7 ps.
- The cell count, 85,080 placed cells, against the estimate of about 50,000.
- The low-PAPR table contents (below).
- Release 1.0: the small hand-off views are committed under `release/`
  and sign-off's `rebuilt` check compares them with the ones `make views`
  builds; `make release` (sign-off with `--release`) has not yet run from a
  clean checkout.
- `duplicates` finds the real and imaginary compression trees of the
  multiplier lanes and about 40 lines of stimulus shared by the four-state
  bench and the main bench. Neither is refactored: the RTL is frozen, and a
  change there needs a routed pass of its own; the benches are kept apart so
  that the four-state check, which runs under Icarus, does not depend on
  the main Verilator bench.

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
| `make finish` | Everything to GDS: clock tree, global and detailed route, the routed-database ECOs, fill, final database |
| `make own-checks` | The project's own checks on the final database (clock insertion, skew and pin slew, Vt share, slicing, utilization, four-state, scan shift) |
| `make signoff` | `make finish` and `make views`, then `signoff run` in every mode and corner, then `make own-checks`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make release` | `make signoff SIGNOFF_FLAGS=--release` (the release bars: nothing may be open), then `make views-checksums` |
| `make views` | Hand-off views from the final database and their checks (`doc/integration.rst`); `make views-checksums` prints the checksums of the large views, `make views-bad` runs the checks on broken inputs |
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
