# Jute-RSG

Jute-RSG is the uplink DFT-precoded DMRS generator of a 5G handset modem.
For each pilot request it builds a pi/2-BPSK sequence of 6 to 1,620
samples (low-PAPR table or Gold sequence), runs a mixed-radix DFT of that
length between two SRAM buffers, applies a per-bin real gain and streams
the bins on a 128-bit AXI4-Stream. It is hardened as one flat ASAP7 block,
`jute_rsg`, at 1.125 GHz with ten 256x64 SRAMs.

![Routed layout, run 015, which run 016 reproduced](runs/015_final.png)

The routed design of run 015, which the release run, run 016, rebuilt
exactly: the twiddle stores and buffer A along the north edge, buffer B
along the south edge, both in facing pairs with the channels between them
kept free of logic, the engine with its sliced lane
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

The block is **signed off and released as 1.0**. The release run, run 016,
ended SIGNOFF PASS with `--release` in both modes: 30 checks passed,
nothing was open, and frozen, antenna, levels and faults were not
applicable. `signoff/pending` is empty. The project's own checks passed
on the same database (`make own-checks`). Run 016 rebuilt run 015's
design exactly, so each figure below is the same in both runs.
Runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, mode func | 0 ps | +3.5 ps (m_axis_tready to the m_axis data registers) | run 016 |
| Hold at FF, both modes | 0 ps | +1.0 ps (an SRAM data input); ports at least +19.7 ps | run 016 |
| Setup at SS, mode shift (10 ns) | 0 ps | +6.47 ns | run 016 |
| Clock insertion / skew, SS | 350 / 80 ps | 317.8 / 72.8 ps (own script, flow's extraction) | run 016 |
| Clock insertion / skew, FF | 350 / 80 ps | 235.0 / 70.8 ps | run 016 |
| Clock-pin slew at TT, own script | 60 ps | 47.7 ps, 0 of 9,033 pins over | run 016 |
| Clock latency / skew / slew, sign-off clocks check | sign-off's limits | 249 / 54.4 ps, clock-pin slew 39.7 ps at TT, all items pass | run 016 |
| Static IR drop per rail | 2.5% (17.5 mV), aim 2.25% | VDD 2.21% (15.4 mV), VSS 1.57% (11.0 mV) | run 016 |
| Power at TT, workload run | (estimate 100 to 150 mW) | 92.5 mW | run 016 |
| DRC, routing, LVS (traced) | clean | clean (drc on sign-off's 69 sampled windows) | run 016 |
| Max slew, capacitance | 320 ps, Liberty's | 304 ps worst at SS; capacitance within limits | run 016 |
| RTL against final netlist (rtl check) | every register | passes: every register proved but 18 of 28,461 points, which rest on random cycles | run 016 |
| Die area | 33,163 um2 (goal) | 33,162.6 um2, 56.0% of the core used after routing | run 016 |
| SLVT share | 28% of cells | 1.85% of 85,080 cells | run 016 |
| Sliced registers | within 2 um of their sites | all 2,586 at their sites (largest 0.000 um) | run 016 |
| Scan shift through 16 chains | passes | passes through all 16 chains of the final netlist | run 016 |
| Four-state reset check | no unknown control output | passes on the RTL and the final netlist | run 016 |
| Throughput, M = 1,620 | 8,000 cycles | 6,139 cycles (the slowest length at LANES = 2) | run 016, bench `workload` |
| Size | about 50,000 placed cells (estimate) | 85,080 placed standard cells, 11,159 um2 | run 016 |
| Read-to-write loop | 16 cycles | 15 cycles (radix 5, LANES = 2) | `make model` |
| Coverage | 90% lines and branches | 99.6% lines, 99.4% branches | run 016 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (the survivor holds split_pair at 0 in the fill writer; see Release 1.0, Open) | run 016 |

Run 016 is the release run, `make release` on a clean checkout of commit
b1549f8, with the views and sign-off run again at 4a4e286; its record is
`runs/016_release_run.rst`. Run 015, the closing run at commit eb91170,
first gave these figures (`runs/015_closing_run.rst`).

## Release 1.0

**Release commit: 4a4e286.** The release run is **run 016**
(`runs/016_release_run.rst`), on a clean clone with build/ linked to an
empty folder and 8 threads:

1. At commit b1549f8, `make release NUM_CORES=8 SIGNOFF_CORES=8` built
   everything from synthesis to GDS. It then built the views, ran
   `signoff run --release` and `make own-checks`, and printed the
   checksums, in 157 min. `make views` after it found every view up to
   date.
2. Commit 4a4e286 changes only how `make views` copies the layout (its
   record dates set to zero, so that its checksum repeats) and adds the
   excerpt script. At 4a4e286, in the same checkout, `make release` reran
   the layout copy and its readback, sign-off, the own checks and the
   checksums; no flow stage reran. `make views`, `make views-bad` and
   `make excerpts-bad` followed.

Results:

- Both sign-offs ended **SIGNOFF PASS** with `--release`, in modes func and
  shift: 30 checks passed, nothing was open, and frozen, antenna, levels
  and faults were not applicable.
  - `lock` compared the specification's locked limits.
  - `rebuilt` found each committed view under `release/` equal to the one
    just built, 7 of 7.
  - `record` found the main figures equal to `runs/signoff.csv`, which
    run 015 wrote, 16 of 16.
- Every own check and every check of `make views` passed.
  - `make views-bad` caught all 9 broken inputs.
  - `make excerpts-bad` caught all 5.
- The figures of the Targets table are run 016's. They equal run 015's
  because the release run rebuilt the same design. The routed database
  after detailed route, the final DEF and netlist and every view are the
  same, and so is the GDS once its record dates are set to zero.
- CI (`.ci/run`) passed on clean clones of b1549f8 (run 017, 893 s) and
  of 5e26e07, the commit that records the release (run 018, 843 s).

### Views and checksums

`make views` builds every view in `build/views/` from the signed-off
database, and `doc/integration.rst` says how the top level uses each one.
The small text views are committed under `release/`, and sign-off compares
them. The large views are not committed. Their SHA-256 checksums from run
016 (`make views-checksums`) are below. Both parasitics files are the same
extraction, since the kit has one set of extraction rules.

| View | File in `build/views/` | SHA-256 |
|---|---|---|
| Layout (dates set to zero) | `jute_rsg.gds` | `f329522fff1478a281adb60208d408bafcfd33b105915f9930a83e9de169fe17` |
| Netlist | `jute_rsg.v` | `f6e9074fd42be27ee48f7806344e4f69dd8ff1e123adb009451ea58d007a8a8d` |
| Parasitics, SS | `jute_rsg_ss.spef` | `d1436fa752b91289437b88ca669910acbe3dfb88d8b4b395c986a441bea490e2` |
| Parasitics, FF | `jute_rsg_ff.spef` | `d1436fa752b91289437b88ca669910acbe3dfb88d8b4b395c986a441bea490e2` |

| View | Committed file |
|---|---|
| Abstract: pins, obstructions over M1 to M7 and the M8 and M9 straps, VDD and VSS feeds on M9 | `release/jute_rsg.lef` |
| Timing model at SS (0.63 V, 100 C) and at FF (0.77 V, 0 C) | `release/jute_rsg_ss.lib`, `release/jute_rsg_ff.lib` |
| Constraints of modes func and shift | `release/jute_rsg_func.sdc`, `release/jute_rsg_shift.sdc` |
| Slice displacement: 2,586 registers, largest 0.000 um, none over 2 um | `release/jute_rsg_slice_displacement.rpt` |
| Scan chains: 16 chains, 9,016 flops | `release/jute_rsg_scan_chains.txt` |

The view checks of run 016:

- The abstract reads back against the GDS, the database and the interface
  document.
- The Liberty arcs lie within 1.20 ps of flat timing at SS and 0.82 ps at
  FF, over 566 arcs each, against a tolerance of 1 ps or 1%.
- The chain list traced in the database equals the flow's.

### Closed and open

Closed:

- The specification, interface and review table.
- The bit-exact model and the schedule proof for all 53 lengths.
- The RTL of every unit at full size, with ten SRAMs.
- The self-checking testbench: nine runs, bit-exact against the model.
- Constraints for modes func and shift.
- The flow from synthesis to GDS, with:
  - the designed floorplan and power grid;
  - scan chains and register slicing;
  - one clock tree, with the SRAM clock pins on the register tree;
  - ECO stages on the routed database for setup, hold and slew.
- Sign-off with the release bars, in both modes.
- The hand-off views, checked and committed, and the integration note.
- Every finding of `doc/design_review.rst`, with its test or run.
- CI.

Open:

- **Low-PAPR table ROM.** The low-PAPR tables of 3GPP TS 38.211,
  Section 5.2.3, could not be obtained on the machines where this block is
  built.
  - The table ROM keeps its full size and format: 30 groups for M = 6, 12,
    18 and 24.
  - It holds a placeholder pattern from `model/make_table_rom.py`, not the
    standard's values.
  - Pilots of those lengths that use the table are therefore not those of
    the standard. Loading the standard's values changes the ROM's logic
    and needs a new routed pass.
- **Cell count.** 85,080 placed standard cells, against the estimate of
  about 50,000 (the specification's ceiling is 100,000).
  - Synthesis alone gives 69,442 logic cells, buffers and ties aside
    (sign-off's size check). The estimate undercounted how finely ASAP7
    maps the logic when the stock adder map is left out for speed.
  - The clock tree stage's hold repair adds 6,640 buffers.
  - The die area still meets its goal.
- **Hold margin inside the block.** +1.0 ps at FF, at an SRAM data input
  whose timing view is typical only. That is short of the hold ECO's 6 ps
  aim. Flat timing at the top level can read hold inside a block some
  picoseconds worse than the block alone, so the top level must time the
  block flat at FF (`doc/integration.rst`, Known gaps). The ports keep at
  least +19.7 ps.
- **Surviving control mutant.** One survives: `!split_pair` held at 1 in
  the fill writer's `sequence_ready`. That mutant differs only when the
  two words of a fill pair fall in one bank. The schedule model's fill
  puts them in different banks for all 53 lengths at LANES = 2, 3 and 4
  (0 clashes, `make model`), so no test can reach it. This rests on the
  model; no proof was made on the RTL.
- **Near-copies found by `duplicates`.** Two are left as they are:
  - The real and imaginary compression trees of the multiplier lanes. The
    RTL is frozen and signed off, and a change there needs a routed pass
    of its own.
  - About 40 lines of stimulus shared by the four-state bench and the main
    bench. The benches are kept apart so that the four-state check, which
    runs under Icarus, does not depend on the main Verilator bench.
- **The word counter's two unused outputs** stay in the RTL. Synthesis
  already removes their logic (`SYNTH_OPT_HIER`). The release run rebuilt
  the signed-off design unchanged, so no routed run came with the change.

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
| `make excerpts RUN= COMMIT=` | The report excerpts of a finished run for `runs/excerpts/`; `make excerpts-bad` runs the script on broken inputs |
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
- `doc/integration.rst`: what the top level must provide, and how it uses
  each view.
- `release/`: the committed hand-off views of release 1.0.
- `runs/`: the run table and the records of the runs that decided something.
- `signoff/pending`: every sign-off miss with its figure and cause.
