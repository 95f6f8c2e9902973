# Jute-RSG

Jute-RSG is the uplink DFT-precoded DMRS generator of a 5G handset modem.
For each pilot request it builds a pi/2-BPSK sequence of 6 to 1,620
samples (low-PAPR table or Gold sequence), runs a mixed-radix DFT of that
length between two SRAM buffers, applies a per-bin real gain and streams
the bins on a 128-bit AXI4-Stream. It is hardened as one flat ASAP7 block,
`jute_rsg`, at 1.125 GHz with ten 256x64 SRAMs.

![Routed layout of release 1.1, run 020](runs/020_final.png)

The routed design of release 1.1 (run 020): the twiddle stores and buffer A
along the north edge, buffer B along the south edge, both in facing pairs
with the channels between them kept free of logic, the engine with its
sliced lane and butterfly registers in the centre band, the s_axis pins on
the west edge and the m_axis pins on the east edge.

## RTL freeze and outline

The RTL is frozen at commit e4786a6. The outline comes from its netlist and
is fixed in `flow/outline.mk`: a 3:2 die of 222.912 x 148.770 um,
**die area 33,162.6 um2**, with the core at 53.9% utilization (standard
cells with every flop as its scan flop, and macros, over the core). One RTL
change came after freeze, with its reason: commit 2e56f6b keeps the state
encodings through synthesis for the rtl check (see the specification's
RTL freeze section and run 008).

## Targets and results

The block is **signed off and released as 1.1**. The release run, run 020,
ended SIGNOFF PASS with `--release` in both modes: 30 checks passed,
nothing was open, and frozen, antenna, levels and faults were not
applicable. `signoff/pending` is empty. The project's own checks passed on
the same database (`make own-checks`). Release 1.1 changes no RTL and keeps
the outline of 1.0; the Release 1.1 section says what changed. Runs are
described in `runs/`.

| Target | Limit | Release 1.1, run 020 | Release 1.0, run 016 |
|---|---|---|---|
| Setup at SS, mode func | 0 ps; 1.1: no worse than 1.0 | +4.5 ps (a butterfly path, stage2_diff0 to stage3_subtract_sum) | +3.5 ps (m_axis_tready to the m_axis data registers) |
| Hold at FF inside the block, both modes | 0 ps; 1.1: +6 ps | +7.9 ps | +1.0 ps (an SRAM data input) |
| Hold at FF at the ports | 1.1: 1.0's figures | inputs +22.0 ps (Liberty check of `make views`, sign-off timing), outputs +56.3 ps (sign-off) | inputs +19.7 ps, outputs +53.6 ps |
| Setup at SS, mode shift (10 ns) | 0 ps | +6.48 ns | +6.47 ns |
| Clock insertion / skew, SS, own script (SRAM pins included) | 350 / 80 ps | 302.4 / 71.5 ps (SRAM pins 231.0 to 236.4 ps) | 317.8 / 72.8 ps |
| Clock insertion / skew, FF | 350 / 80 ps | 221.7 / 53.3 ps | 235.0 / 70.8 ps |
| Clock-pin slew at TT, own script | 60 ps | 44.8 ps, 0 of 9,033 pins over | 47.7 ps |
| Clock latency / skew / slew, sign-off clocks check | sign-off's limits | 252 / 50.2 / 41.3 ps | 249 / 54.4 / 39.7 ps |
| Clock schedule, own check (`make clock-schedule`) | the specification's rules | passes: skew 71.5 ps at SS over all groups; write registers' earliest 1.6 ps before the latest SRAM pin at FF (rule: 12 ps) | (no schedule) |
| Hold buffers, all three repairs | 1.1: half of 1.0's 7,003 | 2,489 (2,092 tree stage, 205 global route, 192 ECO), 35.5% | 7,003 (6,640 tree stage, 347 global route, 16 ECO) |
| Static IR drop per rail | 2.5% (17.5 mV); aim 2.25% | VDD 2.04% (14.3 mV), VSS 1.41% (9.9 mV) | VDD 2.21% (15.4 mV), VSS 1.57% (11.0 mV) |
| Power at TT, workload run | 1.1: under 92.5 mW | 92.24 mW: 0.25 mW less (combinational -0.47 mW with the hold buffers removed, clock +0.21 mW for the SRAM branch and the schedule's delay buffers) | 92.5 mW |
| DRC, routing, LVS (traced) | clean | clean | clean |
| Max slew, capacitance | 320 ps, Liberty's | 296 ps worst at SS; capacitance within limits | 304 ps at SS; within limits |
| RTL against final netlist (rtl check) | every register | passes: 9,378 of 9,397 registers' next states proved, the rest over 64 random runs of 20,000 cycles | passes, 18 of 28,461 points on random cycles |
| Die area | 33,163 um2 (goal) | 33,162.6 um2, 55.0% of the core used | 33,162.6 um2, 56.0% |
| Placed standard cells | about 50,000 (estimate); 1.1: at most 82,000 | 80,562, 10,836 um2 | 85,080, 11,159 um2 |
| SLVT share | 28% of cells | 1.88% | 1.85% |
| Sliced registers | within 2 um of their sites | all 2,586 at their sites | all 2,586 at their sites |
| Scan shift through 16 chains | passes | passes | passes |
| Four-state reset check | no unknown control output | passes | passes |
| Throughput, M = 1,620 | 8,000 cycles | 6,139 cycles | 6,139 cycles |
| Coverage | 90% lines and branches | 99.6% lines, 99.4% branches | 99.6% lines, 99.4% branches |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |

## Release 1.1

**Release commit: a04905d.** Release 1.1 recovers area and power from
release 1.0 and restores a hold margin that a top level can accept, with
no RTL change and on the same outline. The release run is **run 020**
(`runs/020_release_run.rst`), on one clean clone with build/ linked to an
empty folder and 8 threads throughout:

1. At commit 7ee47c7, `make signoff NUM_CORES=8 SIGNOFF_CORES=8
   SIGNOFF_FLAGS=--record` built everything from synthesis to GDS and the
   views, and renewed `runs/signoff.csv`. Sign-off failed two checks:
   `rebuilt`, since the committed views were still 1.0's, and
   `electrical`, with one pin at 325.9 ps of slew at SS on a long scan
   link.
2. Commits af6fdd0 and a93697a add the slew stage after the last detailed
   route (below). In the same checkout, `make finish views` reran that stage
   and the finish; no earlier stage reran.
3. At the release commit, which adds the new views under `release/` and the
   renewed `runs/signoff.csv`, `make release NUM_CORES=8 SIGNOFF_CORES=8`
   ran sign-off with `--release`, the own checks and the checksums; no
   flow stage reran.

Results:

- The last sign-off ended **SIGNOFF PASS** with `--release` in modes func
  and shift: 30 checks passed, nothing was open, and frozen, antenna,
  levels and faults were not applicable. `lock` compared the locked limits
  and testbench, `rebuilt` found the 7 committed views equal to the ones
  built, and `record` found the main figures within 2% of
  `runs/signoff.csv`.
- Every own check passed, with the clock schedule check on the final
  database and its test on a broken tree. `make views` found every view up
  to date; `make views-bad` (9 broken inputs), `make excerpts-bad` (6) and
  `make hold-buffers-bad` (2) caught each broken input.
- CI (`.ci/run`) passed on clean clones of 7ee47c7 (run 021, 940 s), of
  the release commit a04905d (run 022, 1,128 s) and of cc788f2, the commit
  that records the release (run 023, 1,089 s).

What changed from 1.0:

- **Clock schedule around the SRAMs** (specification, Clock schedule
  around the SRAMs). The SRAM clock pins have a branch of their own from
  the clock pin and come early in the 80 ps skew window; the sample
  buffers' write registers come late, behind delay buffers after their
  clock gates. The tree stage checks the schedule on every build and fails
  when a rule is broken.
- **Scan chains ordered by clock arrival** after the tree
  (`flow/lib/scan_order.tcl`): each chain keeps its flops, ends and ports,
  but no link rises more than 12 ps in clock arrival. No lockup latch.
- **Setup repair against sign-off's port budgets:** the eco stage's flavour
  swaps read the constraints on the extracted tree, as the hold ECO does,
  and the hold ECO aims at 11 ps.
- **Slew stage** after the last detailed route (`flow/lib/slew_eco.tcl`):
  flavour swaps, on the routed wiring, of the driver of any pin over 300 ps
  (one scan flop, LVT to SLVT) and of the output buffers of outputs under
  57 ps of hold at FF (14 buffers, LVT to RVT).
- **Hold-buffer census** (`scripts/hold_buffers.tcl`, `make hold-buffers`).

Hold buffers by repair and endpoint class at FF (`runs/excerpts/016_hold_buffers.txt`
and `runs/excerpts/020_hold_buffers.txt`):

| Endpoint class | Release 1.0 (run 016) | Release 1.1 (run 020): tree / global route / ECO | Release 1.1 total |
|---|---|---|---|
| SRAM data inputs | 2,917 | 1,237 / 66 / 22 | 1,325 |
| SRAM address inputs | 384 | 135 / 2 / 1 | 138 |
| SRAM enables | 80 | 26 / 2 / 0 | 28 |
| Scan links within one clock-gate branch | 520 | 284 / 85 / 118 | 487 |
| Scan links across branches | 2,867 | 160 / 26 / 23 | 209 |
| Register data pins | 103 | 118 / 24 / 28 | 170 |
| Register data pins fed from an input | 132 | 132 / 0 / 0 | 132 |
| Output ports | 0 | 0 / 0 / 0 | 0 |
| **All hold buffers** | **7,003** (6,640 / 347 / 16) | 2,092 / 205 / 192 | **2,489, 35.5% of 7,003** |

The clock arrivals at FF of each class's launching and capturing registers
are in both tables.

### Views and checksums of release 1.1

`make views` builds every view in `build/views/` from the signed-off
database, and `doc/integration.rst` says how the top level uses each one.
The small text views are committed under `release/`, and sign-off compares
them (`rebuilt`, 7 of 7 in run 020). The large views are not committed;
their SHA-256 checksums from run 020 (`make views-checksums`):

| View | File in `build/views/` | SHA-256 |
|---|---|---|
| Layout (dates set to zero) | `jute_rsg.gds` | `58b6d4fd4c4b8a41a5fe194952afd35ed3c84e963b18bcc63db7dbeafa710093` |
| Netlist | `jute_rsg.v` | `63fca5305b630974e22df250ddc3629fe05433af072921c1b53d68a1baab71d6` |
| Parasitics, SS | `jute_rsg_ss.spef` | `1842ab485ef051209973edb463afb50cad8fcedc1b057f7d4d27aa5659536ee0` |
| Parasitics, FF | `jute_rsg_ff.spef` | `1842ab485ef051209973edb463afb50cad8fcedc1b057f7d4d27aa5659536ee0` |

| View | Committed file |
|---|---|
| Abstract: pins, obstructions over M1 to M7 and the M8 and M9 straps, VDD and VSS feeds on M9 (unchanged from 1.0) | `release/jute_rsg.lef` |
| Timing model at SS (0.63 V, 100 C) and at FF (0.77 V, 0 C) | `release/jute_rsg_ss.lib`, `release/jute_rsg_ff.lib` |
| Constraints of modes func and shift | `release/jute_rsg_func.sdc`, `release/jute_rsg_shift.sdc` |
| Slice displacement: 2,586 registers, largest 0.000 um (unchanged from 1.0) | `release/jute_rsg_slice_displacement.rpt` |
| Scan chains: 16 chains, 9,016 flops, in the order of release 1.1 | `release/jute_rsg_scan_chains.txt` |

### Closed and open in release 1.1

Closed:

- The hold-buffer census of release 1.0 by repair and endpoint class, and
  of release 1.1 (`runs/excerpts/016_hold_buffers.txt`,
  `runs/excerpts/020_hold_buffers.txt`).
- The clock schedule around the SRAMs, written into the specification,
  checked on every tree build, and seen to fail on a broken tree
  (`tests/clock_schedule_bad.sh`).
- The scan order by clock arrival, with the chain list view, the chain
  traces and the scan shift test following it; no lockup latch.
- Every target of release 1.1, in the table above: hold at FF +7.9 ps
  inside the block, the ports at or above 1.0's figures, setup at SS
  +4.5 ps (a butterfly path, stage2_diff0 to stage3_subtract_sum), 2,489 hold buffers (35.5% of 7,003), 80,562 placed cells,
  92.2 mW.
- The design review's CS-1 to CS-5, each with its test or run
  (`doc/design_review.rst`).
- The flat-timing caveat of release 1.0's integration note: hold inside
  the block is at least 6 ps at FF again.

Open, carried from release 1.0:

- **Low-PAPR table ROM.** The low-PAPR tables of 3GPP TS 38.211,
  Section 5.2.3, could not be obtained on the machines where this block is
  built. The table ROM keeps its full size and format (30 groups for
  M = 6, 12, 18 and 24) but holds a placeholder pattern from
  `model/make_table_rom.py`, so pilots of those lengths that use the table
  are not those of the standard. Loading the standard's values changes the
  ROM's logic and needs a new routed pass.
- **Cell count against the estimate.** 80,562 placed standard cells,
  against the early estimate of about 50,000 (the specification's ceiling
  is 100,000, and release 1.1's target of 82,000 is met). Synthesis alone
  gives 69,442 logic cells, buffers and ties aside.
- **Surviving control mutant.** `!split_pair` held at 1 in the fill
  writer's `sequence_ready` survives. It differs only when the two words
  of a fill pair fall in one bank, which the schedule model's fill never
  does for any of the 53 lengths at LANES = 2, 3 and 4 (0 clashes,
  `make model`). This rests on the model; no proof was made on the RTL.
- **The word counter's two unused outputs** stay in the RTL. Synthesis
  removes their logic (`SYNTH_OPT_HIER`), and no RTL change came in 1.1.
- **Near-copies found by `duplicates`** that stay:
  - the real and imaginary compression trees of the multiplier lanes, and
    about 40 lines of stimulus shared by the four-state bench and the main
    bench, for 1.0's reasons (frozen, signed-off RTL; benches kept apart
    so that the Icarus four-state check does not depend on the Verilator
    bench);
  - in release 1.1's flow scripts, the three delay-buffer procedures of
    `flow/lib/post_cts.tcl`, the clock-gate branch walk shared by
    `flow/lib/scan_order.tcl` and `scripts/hold_buffers.tcl`, the
    per-corner SPEF reading of `flow/lib/eco.tcl` and
    `flow/lib/hold_eco.tcl`, and the chain file header of the two scan
    scripts. Each is in an input of a flow stage that release 1.1 was
    built with, and a change there reruns that stage and all after it.

Weaknesses found in release 1.1 and left as they are:

- The tree stage's slew guard looks pins up by the names that the timing
  report prints, without the database's escapes, and passed over 38 pins
  whose names hold brackets in run 020 (warnings FLW-0913). Global route's
  repair buffered those nets and sign-off's slew check passed them.
- The scan order can make a link long: run 020's longest crossed the die
  and needed the slew stage's flavour swap. The order does not bound a
  link's length.
- The SRAM inputs keep 1,491 hold buffers. Their clock branch leaves the
  register tree at the pin, which leaves little common path with the
  launching registers, and the write registers spread over 33 ps at SS.
- The power target is met by a small step: 92.24 mW against 92.48 mW.
  Combinational power fell by 0.47 mW with the hold buffers, and clock
  power rose by 0.21 mW with the SRAM branch and the schedule's 22 delay
  buffers.
- The hold ECO's first attempt in run 020 stopped on four markers against
  held nets, and the flow's second attempt, with those nets routed anew,
  passed. A build without that second attempt would stop there.

No `tool:` rows: the locked limits were not found to misstate the
requirements, and `signoff/pending` is empty.

## Release 1.0

**Release commit: 4a4e286.** The release run is **run 016**
(`runs/016_release_run.rst`): `make release` on a clean clone of b1549f8,
then the views, sign-off and own checks again at 4a4e286 in the same
checkout. Both sign-offs ended SIGNOFF PASS with `--release` in both modes
(30 checks passed), and run 016 rebuilt run 015's design exactly. Its
figures stand in the right-hand column of the Targets table.

Release 1.0 stays buildable. In a clean clone, with build/ linked to an
empty folder:

    git checkout 4a4e286
    make release NUM_CORES=8 SIGNOFF_CORES=8

rebuilds it, signs it off against its own `runs/signoff.csv` and prints the
checksums of its large views, which were:

| View | SHA-256 (release 1.0, run 016) |
|---|---|
| Layout (dates set to zero) | `f329522fff1478a281adb60208d408bafcfd33b105915f9930a83e9de169fe17` |
| Netlist | `f6e9074fd42be27ee48f7806344e4f69dd8ff1e123adb009451ea58d007a8a8d` |
| Parasitics, SS and FF | `d1436fa752b91289437b88ca669910acbe3dfb88d8b4b395c986a441bea490e2` |

Its open item on hold is closed by release 1.1: +1.0 ps at FF at an SRAM
data input, short of 6 ps, for which 1.0's integration note asked the top
level to time the block flat at FF.

## Using the repository

| Command | What it does |
|---|---|
| `make model` | Model self-test against a floating-point FFT, and the schedule proof |
| `make sim` | The nine testbench runs under Verilator |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | Synthesis, floorplan, global and detailed placement |
| `make finish` | Everything to GDS: clock tree with the clock schedule and the scan order, global and detailed route, the routed-database ECOs, the slew stage, fill, final database |
| `make own-checks` | The project's own checks on the final database (clock insertion, skew and pin slew, the clock schedule around the SRAMs with its test on a broken tree, Vt share, slicing, utilization, four-state, scan shift) |
| `make hold-buffers HOLD_TITLE=` | The hold buffers of the final database by repair and endpoint class, with their clock arrivals at FF (`build/own/hold_buffers.txt`); `make hold-buffers-bad` runs the script on broken inputs |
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
- `release/`: the committed hand-off views of release 1.1 (release 1.0's stand at commit 4a4e286).
- `runs/`: the run table and the records of the runs that decided something.
- `signoff/pending`: every sign-off miss with its figure and cause.
