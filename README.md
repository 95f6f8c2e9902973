# Jute-RSG

Jute-RSG is the uplink DFT-precoded DMRS generator of a 5G handset modem.
For each pilot request it builds a pi/2-BPSK sequence of 6 to 1,620
samples (low-PAPR table or Gold sequence), runs a mixed-radix DFT of that
length between two SRAM buffers, applies a per-bin real gain and streams
the bins on a 128-bit AXI4-Stream. It is hardened as one flat ASAP7 block,
`jute_rsg`, with ten 256x64 SRAMs, and signed off on one layout at two
speed grades: 1.125 GHz and 1.2 GHz.

![Routed layout of run 034](runs/034_final.png)

The routed design of run 034, closed at 1.2 GHz: the twiddle stores and buffer A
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

**Release 1.1 (a04905d) stays the current release.** Release 1.2, one
layout signed off at 1.125 GHz and at 1.2 GHz, is not made. Its three
candidates each miss targets of its plan:

- **Run 026** (`runs/026_release_run.rst`) signed off both grades with
  `--release` and missed the clock skew at SS with the SRAM pins
  (103.6 ps against 80 ps), the clock schedule check, port hold at or above
  release 1.1's, and a bound on the scan links (199.9 um).
- **Run 028** (`runs/028_release_run.rst`) fixed those four and was signed
  off at both grades with `--record`. It missed the hold-buffer bound
  (3,092 against 2,800), the hold aim of +6 ps at FF inside the block
  (+0.9 ps), and the four-state check of the netlist, because the scan
  stitch chose chain ends by cell name and two chains ended at flops that
  no unit reset sets.
- **Run 034** (`runs/034_scan_ends_run.rst`) lays the block out again with
  each chain ending at a register that a unit reset sets, found in the
  netlist. Both grades are signed off with `--record` (SIGNOFF PASS for
  `jute_rsg` and for `jute_rsg_1200`, 29 checks passed each), and the
  four-state check of its netlist passes. It misses two targets of the
  plan: **hold buffers**, 2,844 against at most 2,800, and **hold at FF
  inside the block**, +2.3 ps against the aim of +6 ps.

The Release 1.2 section says what each run changed, met and missed.
`signoff/pending` lists the two misses of run 034. Runs are described in `runs/`.

| Target | Limit | Run 034 at 1.2 GHz | Run 034 at 1.125 GHz | Release 1.1, run 020 (1.125 GHz) |
|---|---|---|---|---|
| Sign-off, func and shift | SIGNOFF PASS | PASS with `--record`, 29 passed | PASS with `--record`, 29 passed | PASS with `--release`, 30 passed |
| Setup at SS, mode func | 0 ps | +2.7 ps (`s_axis_tdata[29]` to the `s_axis_tready` register) | +58.7 ps | +4.5 ps |
| Setup at SS, mode shift (10 ns) | 0 ps | +6.15 ns | the same | +6.48 ns |
| Hold at FF inside the block, both modes | +6 ps | **missed**: +2.3 ps (bank B0 data input) | the same | +7.9 ps |
| Hold at FF at the ports | at or above 1.1's | inputs +24.5 ps (`scan_in[11]`; functional inputs +27.6 ps, `s_axis_tdata[17]`), outputs +57.7 ps (`m_axis_tdata[77]`, sign-off) | the same | inputs +22.0 ps, outputs +56.3 ps |
| Clock insertion / skew at SS, own script (SRAM pins included) | 350 / 80 ps | 309.8 / 59.0 ps (SRAM pins 250.8 to 255.3 ps) | the same | 302.4 / 71.5 ps |
| Clock insertion / skew at FF, own script | 350 / 80 ps | 214.1 / 45.7 ps | the same | 221.7 / 53.3 ps |
| Clock schedule, own check (`make clock-schedule`) | the specification's rules | passes | the same | passes |
| Clock-pin slew at TT, own script | 60 ps | 44.6 ps, 0 of 9,033 pins over | the same | 44.8 ps |
| Clock latency / skew / slew, sign-off clocks check | sign-off's limits | 254 / 53.1 / 35.5 ps; port skew 27.5 ps (limit 41.65) | the same; port skew limit 44.45 ps | 252 / 50.2 / 41.3 ps |
| Static IR drop per rail, at the grade's workload power | 2.5% (17.5 mV) | VDD 1.91%, VSS 1.58% | VDD 1.80%, VSS 1.48% | VDD 2.04%, VSS 1.41% (SRAMs counted twice) |
| Power at TT, workload run | none | 66.82 mW | 62.71 mW | 92.24 mW as recorded; 62.24 mW like for like |
| Standard-cell power (total less the ten SRAMs) | 1.125 GHz: 32.0 mW | 33.01 mW | 30.94 mW | 30.47 mW |
| Placed standard cells | at most 85,000 | 82,988, 11,032 um2 | the same | 80,562, 10,836 um2 |
| Flavour shares of the cells | SLVT at most 28% | LVT 46.6%, RVT 52.1%, SLVT 1.29% | the same | SLVT 1.88% |
| Hold buffers, all three repairs | at most 2,800 | **missed**: 2,844 (2,403 tree stage, 222 global route, 219 in the ECO) | the same | 2,489 |
| Sliced registers | within 2 um of their sites | all 2,586 at their sites | the same | all at their sites |
| Scan shift through 16 chains; four-state check | pass | pass; pass on the RTL and the netlist | the same | pass; pass |
| Longest scan link | bounded in the order | 40.8 um (bound 40 um) | the same | crossed the die |
| Throughput, M = 1,620, from the edge of the request's first word to that of the pilot's last beat | 8,000 cycles | 6,139 cycles | 6,139 cycles | 6,139 cycles |
| Coverage; mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.6% lines, 99.4% branches; 30 of 30, 19 of 20 | the same | the same |
| DRC, routing, LVS | clean | clean | the same | clean |
| Die area | 33,163 um2 (goal) | 33,162.6 um2, 55.6% of the core used | the same | 33,162.6 um2 |

Every run 034 figure is from its sign-off with `--record` and its own
checks at commit ac60cd1 (the flow at df9441e), except the port hold at the
inputs, which is the Liberty check of `make views` in sign-off timing. Run
028's figures are in its record. The power of release 1.1 is restated like
for like in the Release 1.2 section.

## Release 1.2

Runs 026, 028 and 034 close release 1.1's design at 1.2 GHz (833 ps) and sign
one layout off at two speed grades: `jute_rsg` at 1.125 GHz (889 ps)
against the specification's limits, and `jute_rsg_1200` at 1.2 GHz, whose
locked limits differ only in the period (`signoff/jute_rsg_1200.toml`, with
its func constraints `constraints/jute_rsg_1200_func.sdc` and the workload
at 0.833 ns). The RTL, the outline, the pins and their order, the SRAMs
and their places, the power grid, the 16 chains with their ports and
lengths, the clock schedule's rules and scan shift at 100 MHz are release
1.1's. Placement, the clock tree, the chain order, routing, the ECO stages
and the views are new.

Run 026 (`runs/026_release_run.rst`) ended SIGNOFF PASS with `--release`
for both grades, 30 checks passed each, and missed four of the plan's own
targets (below). Run 028 (`runs/028_release_run.rst`) ran in one clean
clone with build/ linked to an empty folder and 8 threads for the flow,
following main from ff2b7ae to 84f0e03; its views are committed at 09e40bb,
and each grade was then signed off with `--record` (SIGNOFF PASS for
`jute_rsg` and for `jute_rsg_1200`, 29 checks passed each). Run 034
(`runs/034_scan_ends_run.rst`) built the layout again with the mended scan
stitch, and each grade was signed off with `--record` at ac60cd1 (SIGNOFF
PASS, 29 checks passed each). No `make release` was run for runs 028 and
034, since each misses targets of its own.

### How 1.2 GHz was closed

This is run 026's closure; runs 028 and 034 kept it and changed what the next
section says. Run 024 (`runs/024_period_833_classes.rst`) timed release 1.1's layout at
833 ps: 1,212 endpoints missed by up to 51.5 ps, most in the butterfly
(422) and the multiplier lanes (360), with a third to a half of the cells
on the worst paths still RVT. The fixes, all in one run:

- The flow's constraints and synthesis use 833 ps, and every
  period-dependent check is looser at 889 ps.
- **RVT to LVT on the critical cones** before the tree stage's repair
  (`flow/lib/vt_lift.tcl`): 10,127 cells with less than 20 ps of setup
  slack took their LVT twins, which took the tree stage from -209.6 ps to
  -99.8 ps with no SLVT spent. Repair on every failing endpoint then met
  setup there within 0.5 ps, and global route within 0.8 ps.
- **scan_en is quasi-static in the flow**: two cycles for setup with hold at
  the launch edge, with the reason and the proof in
  `constraints/jute_rsg_flow.sdc` and the specification. Sign-off times
  scan_en in mode shift at 10 ns only; at one cycle of 833 ps its 631 scan
  enables would have read -41 ps.
- **Flavour moves on the extracted wiring** (`flow/lib/flavour_moves.tcl`)
  in the eco stage and the slew stage. The eco stage's repair judged the
  m_axis_tready paths met on wires that it estimated again, while the
  extraction read -4.9 ps; 21 moves took them to +5.7 ps.
- **Clock leaves split in the hold ECO** (`flow/lib/clock_eco.tcl`): a leaf
  of the write registers stood 40 um from its loads after the tree stage
  moved it out of an SRAM channel, at 120 ps of clock-pin slew at TT.
- **Clock schedule at the tree stage**: a delay stage for leaves before the
  window's floor, a second pass over the SRAM pins, and a span of 20 ps
  after the floor for the latest SRAM pin (18 ps before).
- SLVT stayed at 1.21% of the cells; sizing and placement were the stock
  repair's. No useful skew was used, since the routed skew left no room.
- The slew stage leaves a pin between its 300 ps aim and the library's
  320 ps when its driver is already SLVT (10 pins in run 026).

All three closures (runs 026, 028 and 034) reached 1.2 GHz, so
`signoff/pending` has no row for `jute_rsg_1200`.

### Second closure: run 028

Run 028 (`runs/028_release_run.rst`) fixes run 026's three misses at their
causes and builds the whole layout again, in one clean clone with build/
linked to an empty folder and 8 threads for the flow:

- **SRAM clock pins trimmed on the extraction.** Routed, run 026's SRAM
  branch came 35 to 42 ps earlier than the tree stage's estimate and the
  register leaves about 20 ps earlier. The hold ECO now reads the extracted
  arrivals before any clock net changes and puts as many BUFx12f in front
  of each early SRAM buffer as bring its pin within 68 ps of the latest
  register (`flow/lib/clock_eco.tcl`): 15 buffers in run 028.
- **Leaves stay near their registers.** A leaf buffer in an SRAM channel
  whose registers lie nearer the channel's middle height than its end
  stands there, not 40 um away beyond the channel's end; far groups of a
  leaf's registers get copies of the leaf buffer at the same depth at the
  tree stage, before the schedule measures (3 copies), so the hold ECO has
  none to split.
- **Port hold targets** of the hold ECO: 17 ps from inputs and 57 ps to
  outputs in its own timing (11 ps before), from run 026's offsets to the
  views' check and to sign-off.
- **Scan chains end in their own strip.** Each chain's end flop is taken
  from its own placement strip, nearest its scan_out port, and the order's
  last pass moves the flop whose three new links are
  shortest. The stitch now holds only the net from the scan_out buffer to
  the port: it had held the end flop's functional output net, which stopped
  the tree stage's repair once an end flop sat on a failing path.
- **A second hold pass.** The first pass times the nets that its new cells
  change on wires estimated from the placement; the SRAM trim's trunk net
  kept its extracted parasitics without the new buffer's pin, so the pass
  saw the trim as free at the SRAM inputs, and extracted, eight SRAM data
  inputs read -5.58 ps at FF. When hold stays under zero, the eco stage now
  runs the same script again on the first pass's routed database and
  extraction (`hold2/`), with port targets of 13 and 55 ps. It took hold
  from -5.58 to +0.90 ps in the flow's timing, short of its 11 ps aim at
  the data inputs of bank A3.

Run 028's hold buffers (3,092: 2,295 at the tree stage, 331 at global
route, 466 in the two ECO passes) exceeded the bound of 2,800, most of the
ECO's at SRAM data inputs after the trim and on the port paths. Its scan
stitch chose chain ends by cell name, and two chains ended at flops that
no unit reset sets, which the four-state check of the netlist caught.

### Third candidate: run 034

Run 034 (`runs/034_scan_ends_run.rst`) mends run 028's four-state miss at
its cause and builds the layout again from synthesis, in the main
checkout with build/ linked to an empty folder and 8 threads for the flow:

- **Chain ends set by a unit reset.** The stitch at global placement
  takes as each chain's end the register of its strip nearest `scan_out`
  among those that a unit reset register of `reset_sync` sets
  (`flow/scripts/scan_ends.tcl`). They are found with the timer's logic
  simulation on the netlist: 738 of 9,009 registers. Cell names play no
  part. `make scan-ends-bad` and `make four-state-place` check this in CI.
- **The first link of each chain** starts within 40 um of the cell that
  drives it from `scan_in`, or at the nearest register where none is that
  close (`flow/lib/scan_order.tcl`). The order had no bound on that link,
  and the tree stage's slew guard stopped on a 227 um link once the new
  ends changed the chains' members.
- **Detailed route after the ECO** runs again with a net's wiring removed
  when the router stops at a pin without an access point (DRT-1231), as it
  did at an SE pin beside a decap cell.

Both grades ended SIGNOFF PASS with `--record`, 29 checks passed each,
and the four-state check passes on the RTL and on the netlist. Routed,
hold at FF read +3.3 ps before the hold ECO (run 028: -2.5 ps), so the ECO
added 219 hold buffers in one pass and the second pass did not run. The
census gives 2,844 hold buffers (2,403 at the tree stage, 222 at global
route, 219 in the ECO), 44 over the bound of 2,800, and hold at FF inside
the block is +2.3 ps at a data input of bank B0, under the aim of +6 ps.
Both stand in `signoff/pending`. The worst setup path at 1.2 GHz moved to
the west input `s_axis_tdata[29]` (+2.7 ps).


### Power of both grades, SRAMs corrected

Sign-off adds the limits file's `macro_mw` to each macro's own Liberty
power, and the kit's SRAM Liberty already charges about 3.2 mW per macro at
1.125 GHz. Releases 1.0 and 1.1 therefore counted each SRAM twice: 61.77 mW
for the ten SRAMs in release 1.1, of which 30 mW were the locked 3 mW per
SRAM. The corrected limits add nothing, and the Liberty figure covers the
specification's 3 mW. Release 1.1's power, like for like, is 62.24 mW, of
which 30.47 mW are the standard cells.

| Power at TT, workload run (sign-off) | Run 034 at 1.2 GHz | Run 034 at 1.125 GHz | Release 1.1, like for like |
|---|---|---|---|
| Total | 66.82 mW | 62.71 mW | 62.24 mW |
| SRAMs (ten, Liberty) | 33.82 mW | 31.77 mW | 31.77 mW |
| Standard cells (total less SRAMs) | 33.01 mW | 30.94 mW | 30.47 mW |
| of which clock | 8.41 mW | 7.88 mW | 7.82 mW |
| of which sequential | 11.66 mW | 10.93 mW | 10.95 mW |
| of which combinational | 12.93 mW | 12.12 mW | 11.69 mW |
| Leakage (SRAMs included) | 1.39 mW | 1.39 mW | 1.38 mW |

The 1.125 GHz grade meets its 32.0 mW (30.94 mW, 1.5% over release 1.1's
30.47 mW like for like). Run 028 had 62.88 mW at 1.125 GHz, of which
31.11 mW were standard cells, and run 026 62.59 mW and 30.82 mW. The 1.2 GHz grade's workload runs at
0.833 ns (`[power] workload` of its configuration), and its IR drop is
checked at that power.

### Missed and open in release 1.2

Run 026's misses, each measured on its database by the project's own
scripts, were closed by run 028 and stay closed in run 034:

- **Clock skew at SS with the SRAM pins**: 103.6 ps against 80 ps in run
  026 (`make clock-ss`), with the clock schedule check failing on the same
  rule. Run 034: 59.0 ps at SS and 45.7 ps at FF, and the schedule check
  passes.
- **Port hold at FF below release 1.1's** in run 026: inputs +18.7 ps
  (`scan_in[11]`) against +22.0 ps, outputs +54.8 ps against +56.3 ps.
  Run 034: inputs +24.5 ps (`scan_in[11]`; functional +27.6 ps at
  `s_axis_tdata[17]`), outputs +57.7 ps (`m_axis_tdata[77]`, sign-off).
- **Scan link length**: 199.9 um in run 026. Run 034: 40.8 um between
  registers (bound 40 um; `scan order:` lines of the tree stage's log).

Run 028's four-state miss is closed by run 034: each chain ends at a
register that a unit reset sets, and `make four-state` passes on the RTL
and on the netlist (212 cycles checked, none with an unknown control
output).

Missed by run 034, and open (`signoff/pending`):

- **Hold buffers: 2,844 against at most 2,800** (2,403 at the tree stage,
  222 at global route, 219 in the ECO; run 028: 3,092). 1,513 of them are
  at SRAM data inputs, 1,497 of those from the tree stage, and 770 on scan
  links. The ECO added 16 at SRAM data inputs, against run 028's 217.
- **Hold at FF inside the block: +2.3 ps against the aim of +6 ps**
  (sign-off's limit is 0), at `u_buffer.u_bank_b0/u_macro/wd_in[45]`. The
  hold ECO aimed at 11 ps and left 49 endpoints under that target.
- **The link from `scan_in` to a chain's first register** is not bounded
  where no register of the chain lies within 40 um of its driver: the
  longest is 146.1 um in run 034, in 12 chains whose strips lie east of
  the `scan_in` pins. Sign-off's slew check passes it.

The next closure should schedule the SRAM pins at the tree stage where the
routed branch lands (the routed offsets of runs 026, 028 and 034 are in
their records), so that the tree stage needs fewer hold buffers at the
SRAM data inputs and the hold ECO adds no SRAM delay.

Closed in release 1.2, beside the closure above:

- The tree stage's slew guard, the hold ECO's and the slew stage's find
  pins with bracketed instance names (`flow/lib/slew_violators.tcl`); a
  violation line that does not parse or a pin that is not found stops the
  stage. `make slew-guard-bad` (in CI) shows the lookup find 72,563
  bracketed pins on a placed database, 71,843 of which the release 1.1
  lookup missed, and the guard stop on both broken inputs.
- The run excerpts and the hold-buffer census print paths relative to the
  repository, and each bad-input test has a case that fails on an absolute
  path (`make excerpts-bad`, 7 cases; `make hold-buffers-bad`, 3).
- Rule 2 of `doc/interface.rst` gives the bound of seven outstanding
  requests, with the M = 6 case (design review IF-1). The RTL is unchanged.
  The testbench is locked, so no bench run checks this bound: it is open.
- The design review's SG-1 to SG-5, each with its test or run
  (`doc/design_review.rst`).
- CI passes again with the corrected lock (run 025).

Open, carried from release 1.1: the low-PAPR ROM placeholder, the cell
count against the early estimate (82,988 now), the surviving control
mutant, the word counter's unused outputs, and the `duplicates` rows listed
there. `duplicates` finds these pairs in release 1.2's changes: the clock
buffer insertion of `flow/lib/clock_eco.tcl` and the schedule's buffer
procedure in `flow/lib/post_cts.tcl` (the same shape), the leaf copy of
`clock_eco_split_leaves` and `clock_eco_buffer` in `flow/lib/clock_eco.tcl`
(the same lines, with another input net), the clock-sink loop that
`flow/lib/clock_eco.tcl` shares with `flow/lib/clock_schedule.tcl`, the
absolute-path cases of the two bad-input tests (the same shape), and the
`fail` and `env_or` procedures that `scripts/setup_classes.tcl` shares with
`scripts/hold_buffers.tcl` (marked boilerplate). They are left as they are:
`flow/lib/clock_eco.tcl` is an input of the tree stage that run 034 was
built with.

No `tool:` rows: the locked limits were not found to misstate the
requirements. `signoff/pending` holds the two misses of run 034 above.

### Views and checksums of run 034

The views under `release/` are run 034's (commit ac60cd1); sign-off
compares them for both grades (`rebuilt`, 7 of 7 each). Only the functional
constraints differ between the grades: `release/jute_rsg_func.sdc` at
889 ps and `release/jute_rsg_1200_func.sdc` at 833 ps. The chain list is
new: the 16 chains, their ports and lengths are release 1.1's, but their
end registers and the order of the flops are not. The abstract and the
slice report are unchanged. Run 026's views stand at commit ec36edf and
run 028's at 3f1409e.

| View | File in `build/views/` | SHA-256 (run 034) |
|---|---|---|
| Layout (dates set to zero) | `jute_rsg.gds` | `c57703ca58b5d5563fdb74683145a57a701e67d6af8b52840dc12a850e4eda26` |
| Netlist | `jute_rsg.v` | `ca37214eef787057ecfd85212219d37947b96dcf754d5b957118b099af82ecfc` |
| Parasitics, SS and FF (one extraction) | `jute_rsg_ss.spef`, `jute_rsg_ff.spef` | `788da88e3982d54111643199d3199d64747fb90cde3c88d5568ff4ee317d7b17` |

### Rebuilding releases 1.1 and 1.0

Releases 1.1 (a04905d) and 1.0 (4a4e286) predate today's lock, which holds
the 1.2 GHz grade's limits and the corrected SRAM power. Rebuild them in a
clean clone with build/ linked to an empty folder and **no lock folder
beside the clone** (the folder of locked limits that `signoff lock`
compares with), so that `lock` is not applicable:

    git checkout a04905d
    make release NUM_CORES=8 SIGNOFF_CORES=8

Their lock was compared when they were released (runs 020 and 016). Beside
today's lock their `lock` check fails, because they hold no copy of the new
files.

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
empty folder and no folder of locked limits beside the clone:

    git checkout 4a4e286
    make release NUM_CORES=8 SIGNOFF_CORES=8

rebuilds it, signs it off against its own `runs/signoff.csv` and prints the
checksums of its large views. Its lock was compared when it was released
(run 016). Beside today's lock, which holds the 1.2 GHz grade's limits and
the corrected SRAM power, its `lock` check fails, because release 1.0 has no
copy of those files; with no lock beside it, `lock` is not applicable. The
checksums were:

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
| `make signoff` | `make finish` and `make views`, then `signoff run` of both speed grades (`signoff/jute_rsg.toml` at 1.125 GHz, `signoff/jute_rsg_1200.toml` at 1.2 GHz) in every mode and corner, then `make own-checks`; `SIGNOFF_JOBS=2` runs the two grades side by side, and `SIGNOFF_FLAGS=--record` renews their rows of `runs/signoff.csv` |
| `make release` | `make signoff SIGNOFF_FLAGS=--release` (the release bars: nothing may be open), then `make views-checksums` |
| `make views` | Hand-off views from the final database and their checks (`doc/integration.rst`); `make views-checksums` prints the checksums of the large views, `make views-bad` runs the checks on broken inputs |
| `make excerpts RUN= COMMIT=` | The report excerpts of a finished run for `runs/excerpts/`; `make excerpts-bad` runs the script on broken inputs |
| `make final_picture` | A picture of the routed layout |
| `make ci` | What CI runs: model, bench, mutants, coverage, global placement, early sign-off, floorplan check, the slew guard's test (`make slew-guard-bad`), the chain ends of global placement with the stitch's choice on a bad input (`make scan-ends-bad`), and the four-state check of the netlist stitched there (`make four-state-place`) |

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
- `release/`: the committed hand-off views of run 034, release 1.2's third candidate (release 1.1's stand at commit a04905d, release 1.0's at 4a4e286).
- `runs/`: the run table and the records of the runs that decided something.
- `signoff/pending`: every sign-off miss with its figure and cause.
