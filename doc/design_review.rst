Design review
=============

The architecture was reviewed before design work began, by working
concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans,
and the design's own hazards. A second reading of the plan and the
requirements added the cases R-1 to R-3. The plans of releases 1.1 and 1.2
were read in the same way, which gave CS-1 to CS-5 and SG-1 to SG-5. IF-1
corrects a bound that the interface document stated wrongly. Each finding
that held is listed below with its severity, the fix and the test or run
that covers it. The last column names the bench run (``+test=...``), model
report or flow step, so you can rerun it.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 26 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - rst_n is asserted while a clock gate is closed, for example with two
       requests queued and nothing moving, or with m_axis stalled at beat
       200 of a 1,620 pilot. The gated registers never see the synchronous
       reset, so stale requests or half a pilot come out afterwards.
     - Blocks
     - Every gate enable is the functional enable OR the unit's reset.
     - Bench run ``reset`` (reset at the minimum length with the queue full,
       with m_axis stalled in mid-pilot, in mid-packet and in mid-load);
       gate-level simulation from random starts in sign-off.
   * - DR-2
     - M = 6 ends in a beat with two bins and two undefined lanes. 14 of the
       53 lengths end this way and the mapper cannot tell.
     - Blocks
     - ``m_axis_tkeep`` marks the valid bytes, and the two pad samples are
       zero.
     - Bench run ``format`` at M = 6, 30 and 1,458, and every beat of
       ``sweep``.
   * - DR-3
     - In shift mode at FF, a scan link into a flop whose clock arrives
       30 ps later has about -5 ps of hold slack. The flow never repairs it
       when its timer sees scan_en = 1 at the clock gates, because an ICG
       with SE high passes no edge in OpenSTA.
     - Blocks sign-off
     - The flow's constraints leave scan_en and test_mode free, so chain
       links get hold repair.
     - Sign-off timing in mode shift at FF; scan shift simulation through
       all 16 chains on the routed netlist.
   * - DR-4
     - A twiddle load for 1,620 starts into the store that holds the idle
       600 set, is truncated at word 120, and the next 600 request runs on
       a half-written set. Or a load overwrites the store that the shaper
       is still reading after the last stage.
     - Blocks
     - Loads go only to the store that does not hold the most recently
       completed set. A store is invalid from its first written word until
       a correct tlast, and a binding is released at the pilot's last beat.
     - Bench run ``binding``: load while both stores are bound, load after
       all pilots, back-to-back loads, truncated and oversized loads,
       request for a length never loaded.
   * - DR-5
     - A hand-built trunk of 110 to 140 ps on top of a stock tree of up to
       480 ps gives 420 to 600 ps of insertion, against the 350 ps limit.
       Many small gated branches add skew.
     - Blocks
     - One tree from the pin, clock wires estimated on M5, BUFx12-class
       LVT or SLVT buffers, few large clock gates. A trunk is tried only if
       the measured tree misses.
     - The clock script after every tree build: insertion and skew at every
       sink, SRAM clock pins included, at SS and FF.
   * - DR-6
     - On a doubled grid (M = 1,458) consecutive bins sit two grid entries
       apart, and at M = 1,620 the quarter period (405) is odd, so pairs of
       adjacent twiddles straddle SRAM words.
     - Costs margin
     - The engine fetches one twiddle entry per cycle into a look-ahead
       register set, and the shaper reads one cosine per bin, so no access
       depends on the pairing of entries within a word. The schedule model
       counts the stalls this costs.
     - Schedule model cycle counts for all 53 lengths; bench figures
       ``pilot_cycles_1620`` and ``pilot_cycles_max``.
   * - DR-7
     - A radix-5 pair needs two read slots and two write slots, so the
       read-to-write loop is far longer than the 12 cycles first assumed.
     - Costs margin; blocks any wire stage at LANES = 2
     - The loop is tabulated per radix and LANES value (13 to 15 cycles).
       No wire stage sits inside it.
     - Schedule model loop count; RTL assertion that no stage's last write
       comes more than 16 cycles after its last read, in every bench run.
   * - DR-8
     - At M = 1,620 a radix-4 first stage has legs at stride 405, which is
       odd, so the sequence source cannot fill whole words in a
       butterfly-paired layout, and the SRAM has no write mask.
     - Blocks
     - The DFT runs in place by decimation in frequency. The last stage is
       of radix 2 or 4, so the two samples of a word differ only in the
       last digit, and every other stage pairs two butterflies whose legs
       share words. The fill is in natural order.
     - Schedule model proof of a conflict-free, whole-word schedule for all
       53 lengths, fill and output included; RTL bank assertion; bench run
       ``sweep``.
   * - DR-9
     - 100 to 150 mW in about 0.03 mm2 is 3.6 to 5.4 W/mm2. Scaled from the
       one measured case on this kit, static drop would be 2.9 to 4.4%,
       over the 2.5% limit.
     - Blocks
     - Feed points on the M9 straps at a 40 um pitch, each with a pad-wide
       feed, stated as an integration requirement. M8 and M9 are sized from
       the workload's power.
     - Sign-off static IR on the routed layout with those sources.
   * - DR-10
     - 1,620 is not the slowest length: 1,458 and the lengths with many
       radix-2 factors take longer at some LANES values, and only 1,620 was
       to be measured.
     - Minor
     - The schedule model names the slowest length for each LANES value.
     - Bench figure ``pilot_cycles_max`` over every length.
   * - DR-11
     - South-row macros at R0 or MY put rd_out at the die edge, 42 um from
       the channel mouth.
     - Minor
     - The south row is flipped (MX and R180).
     - The floorplan check in CI (macro orientation and pin sides).
   * - R-1
     - Mode shift held scan_en at 1 by case analysis. Every flop behind a
       clock gate is then unclocked in OpenSTA, so no mode times the scan
       links between gated flops, and a link short of hold at FF would pass
       sign-off.
     - Blocks sign-off
     - Mode shift sets test_mode = 1 and leaves scan_en free, so gated
       clocks propagate and every chain link is timed.
     - Sign-off timing in mode shift (no unclocked register, hold at FF);
       ``signoff run --early`` in CI.
   * - R-2
     - With the plan's decimation-in-time pipeline at LANES = 2, a radix-5
       pair finishes its products two cycles later than assumed and the
       loop reaches 17 cycles, over the limit of 16.
     - Blocks at LANES = 2
     - The butterfly now precedes the multiplier lanes, and the stage
       rounding joins its outputs straight into the slot word registers.
       The loop at LANES = 2 is 15 cycles for radix 5.
     - Schedule model loop count for LANES = 2, 3 and 4; RTL loop
       assertion.
   * - R-3
     - In mid-packet, s_axis_tready stays high one edge too long after the
       reset edge, so a word is accepted while the packet unit is already
       in reset, and is lost.
     - Blocks
     - s_axis_tready and m_axis_tvalid are cleared from the rst_n input
       register, one edge before the units' resets, and rise only after
       the packet unit's reset has ended.
     - Bench run ``reset`` (resets in several cycles of a packet, checking
       that tready is low while the packet unit is in reset, and a word in
       the first cycle that tready allows).
   * - CS-1
     - Release 1.1's plan put each SRAM clock pin ahead of its launching
       register. With the registers at 245.0 to 304.8 ps at SS (run 016),
       the skew limit of 80 ps over every sink, SRAM pins included, bars
       any SRAM pin before about 224.8 ps at SS, about 155 to 165 ps at FF:
       only level with its launching register (162.4 ps at FF), never
       ahead.
     - Blocks the plan's method
     - The clock schedule places both sides within the window: the SRAM
       pins at its early end on a branch of their own, and their
       launching registers (the gated write leaves) at its late end behind
       delay buffers (specification, Clock schedule around the SRAMs).
     - The clock script's schedule check on every tree build, seen to fail
       once by ``tests/clock_schedule_bad.sh``; ``make clock-schedule`` on
       the routed database; the hold-buffer table of the release run.
   * - CS-2
     - Run 015 read hold at +10.0 ps at global route and +1.0 ps at
       sign-off, and m_axis_tready at +17.0 ps in the flow against +3.9 ps
       at sign-off: gaps larger than release 1.1's targets of 6 ps and
       3.5 ps.
     - Costs margin
     - Buffer counts and clock arrivals are judged at the tree stage and
       at global route; hold and setup only on extracted parasitics with
       the port budgets read again. The eco stage's setup repair now
       sources the constraints on the extracted tree, as the hold ECO
       does, and the hold ECO aims at 11 ps.
     - The release run's sign-off slack items.
   * - CS-3
     - The global-route repair (hold from -4.8 to +10.0 ps in run 015)
       adds buffers outside the 6,640 of the tree stage, so a baseline of
       6,656 undercounts, and a tree that defers repair would meet it
       without saving a cell.
     - Costs margin
     - All three repairs are counted, for release 1.0 and 1.1 alike:
       7,003 hold buffers in run 016 (6,640 tree stage, 347 global route,
       16 ECO), halved to at most 3,501.
     - The hold-buffer table, before and after
       (``scripts/hold_buffers.tcl``).
   * - CS-4
     - A DLLx1 lockup latch in a chain would break the chain trace of the
       CI floorplan check and of the view writer, which follow only
       buffers and inverters.
     - Blocks CI
     - No lockup latch is used: the chains are ordered by clock arrival
       after the tree, and every crossing of clock-gate branches runs from
       a later clock to an earlier one or within 12 ps.
     - CI; the views checks (``make views-bad`` cuts a flop from the
       chain list); the scan shift simulation through all 16 chains.
   * - CS-5
     - "Port paths keep their 1.0 figures" named two output figures:
       +53.6 ps (sign-off, run 016) and 41.0 ps (integration note,
       m_axis_tdata).
     - Minor
     - The targets are sign-off's: inputs +19.7 ps and outputs +53.6 ps
       of hold at FF.
     - The release run's sign-off hold items at the ports.
   * - SG-1
     - Release 1.2 adds ``signoff/jute_rsg_1200.limits.toml`` to the locked
       limits. Sign-off's ``lock`` check then fails at the release commits
       of 1.0 (4a4e286) and 1.1 (a04905d), which hold no copy of the new
       file, so ``make release`` at either fails beside the new lock. CI on
       main fails the same way from the change of the lock until the copies
       land.
     - Blocks
     - The locked copies and ``signoff/jute_rsg_1200.toml`` land in the
       first commit of release 1.2. Releases 1.0 and 1.1 are rebuilt in a
       clone with no lock beside it, where ``lock`` does not apply, and the
       README says that their lock was compared when they were released.
     - CI on the first commit of release 1.2; the README's rebuild
       instructions for 1.0 and 1.1.
   * - SG-2
     - ``design.json`` gives ``clk`` a period of 0.889 ns, so every bench
       run, the workload included, runs at 0.889 ns. Sign-off's power check
       wants the main clock within 1% of the power mode's period, 0.833 ns
       for ``jute_rsg_1200``, so power fails on ``period/clk`` and static
       IR cannot run at the 1.2 GHz grade.
     - Blocks the 1.2 GHz grade
     - ``signoff/jute_rsg_1200.toml`` sets ``[power] workload =
       "test=workload +period_ns=0.833"``. The testbench takes its period
       from ``+period_ns``, and the workload's own plusarg replaces the
       period of ``design.json``.
     - Sign-off's power and ir checks of ``jute_rsg_1200``.
   * - SG-3
     - At 0.833 ns every register-to-register path loses 56 ps, so the
       butterfly path from stage2_diff0 to stage3_subtract_sum (+4.5 ps in
       release 1.1) reads about -51.5 ps. Delaying its capture register
       (about 273 ps at SS) by 51.5 ps puts it at about 325 ps, 94 ps after
       the earliest sink (an SRAM clock pin at 231.0 ps), against the
       schedule's 72 ps and the limit of 80 ps. Advancing the launch
       register instead takes the same 51.5 ps from the stage 1 to stage 2
       paths.
     - Costs margin
     - A register moves only inside the schedule's window, and only where
       the neighbouring stage has the slack. The paths are closed first by
       RVT to LVT swaps on the critical cones (about 80 ps on this path),
       then by SLVT within the 28% limit and by sizing.
     - The clock script's schedule check on every tree build; sign-off
       setup at SS in both grades.
   * - SG-4
     - Sign-off adds ``macro_mw`` to the power of each macro's own Liberty
       model, and the kit's SRAM Liberty already charges about 3.2 mW per
       macro at 1.125 GHz. The locked 3.0 mW therefore counted every SRAM
       twice in releases 1.0 and 1.1 (61.77 mW counted for the ten), and
       3.2 mW at 1.2 GHz would repeat it.
     - Minor (static IR pessimistic, power overstated by about 30 mW)
     - Both locked limits files add nothing for the SRAMs. The Liberty
       figure (3.2 mW at 1.125 GHz, 3.4 mW at 1.2 GHz) covers the
       specification's 3 mW per SRAM. Standard-cell power (sign-off's total
       less the ten SRAMs) is compared like for like, against 30.47 mW at
       1.125 GHz in release 1.1, with at most 5% more in release 1.2.
     - Sign-off's power and ir checks at both grades; the README's power
       rows, which state the correction.
   * - SG-5
     - The plan kept release 1.1's scan chains, but a new placement and
       tree change them. Chains are stitched from placement strips and
       reordered by clock arrival after the tree, so the chain file and the
       slice report change, and ``rebuilt`` fails until they are committed
       again.
     - Minor
     - The chain count, the scan ports and the chain balance stay those of
       release 1.1. The chain order and the views are rebuilt, and the
       integration notes say that the chain file changed.
     - ``rebuilt`` at the release; the scan shift simulation through all
       16 chains on the routed netlist.
   * - IF-1
     - Rule 2 of the interface document said that six requests can be
       outstanding. With a set for M = 6 loaded and ``m_axis_tready`` held
       low, ten back-to-back M = 6 requests have the tlast words of
       requests 1 to 7 accepted, and that of request 8 waits until the last
       beat of pilot 1 leaves. Pilot 1 fits wholly in the output register
       and skid buffer of the shaper and pilot 2 in its beat register and
       pipeline, so the engine goes idle and takes pilot 3 while the queue
       holds four more.
     - Minor (documentation)
     - Rule 2 gives seven as the bound and says when a later pilot enters
       the shaper whole while m_axis is stalled: a 6-bin pilot behind two
       beats, or a 6- or 12-bin pilot behind one. The RTL is unchanged.
     - None. The testbench is locked for release 1.2 and does not check the
       bound, so a bench check of it is an open item.

Final state at release 1.0
--------------------------

Every finding is closed. The runs are described in ``runs/``:

- Run 016 is the release run: ``make release`` on a clean checkout. It
  runs the flow to GDS, the views, ``signoff run --release`` in both modes
  and ``make own-checks``.
- Run 017 is the CI flow (``make ci``) on a clean clone of commit b1549f8,
  whose model, bench, floorplan and early sign-off inputs are those of the
  release.

The bench runs named below ran inside sign-off's bench check of run 016, on
the RTL, and again on the synthesised netlist in its gate-level check, from
four starting states.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Id
     - Final state
     - Test or run, and result
   * - DR-1
     - Closed
     - Bench run ``reset`` passes (run 016, bench and gate-level checks).
   * - DR-2
     - Closed
     - Bench runs ``format`` and ``sweep`` pass, every beat of every length
       compared with the model (run 016).
   * - DR-3
     - Closed
     - Hold at FF in mode shift +1.0 ps, the same as in mode func,
       after the hold ECO mended the links from the ungated tree into gated
       leaves; the scan shift simulation passes through all 16 chains of the
       final netlist (run 016, sign-off slack and ``make own-checks``).
   * - DR-4
     - Closed
     - Bench run ``binding`` passes (run 016).
   * - DR-5
     - Closed
     - One tree from the pin with the SRAM clock pins on the register tree:
       insertion 317.8 ps and skew 72.8 ps at SS, 235.0 ps and
       70.8 ps at FF, and every clock pin within 60 ps of slew at TT
       (worst 47.7 ps), by the project's clock script with the flow's
       extraction (run 016, ``make own-checks``). Sign-off's clocks check
       passes (latency 249 ps, skew 54.4 ps, clock-pin slew 39.7 ps at
       TT).
   * - DR-6
     - Closed
     - The schedule model's cycle counts for all 53 lengths (``make model``,
       run 017); bench figures ``pilot_cycles_1620`` and
       ``pilot_cycles_max`` both 6,139 cycles, against 8,000 (run 016).
   * - DR-7
     - Closed
     - The schedule model's loop count, 15 cycles for radix 5 at LANES = 2
       (``make model``, run 017); the RTL loop assertion holds in every bench
       run (run 016).
   * - DR-8
     - Closed
     - The schedule model's proof of a conflict-free, whole-word schedule
       for all 53 lengths (``make model``, run 017); the RTL bank assertion
       and bench run ``sweep`` (run 016).
   * - DR-9
     - Closed
     - Static drop with 72 feed points a net at a 40 um pitch on M9: VDD
       2.21% (15.4 mV) and VSS 1.57% (11.0 mV) at 92.5 mW, within 2.5% (run 016,
       sign-off ir).
   * - DR-10
     - Closed
     - Bench figure ``pilot_cycles_max`` over every length: 6,139 cycles,
       the same as at M = 1,620 (run 016).
   * - DR-11
     - Closed
     - The floorplan check (macro orientation and pin sides) passes in CI
       (run 017, ``make check-floorplan``).
   * - R-1
     - Closed
     - Mode shift holds ``test_mode`` at 1 and leaves ``scan_en`` free:
       27,965 endpoints timed in mode shift against 18,952 in mode
       func, no register unclocked, setup at SS in mode shift +6.47
       ns at the 10 ns shift period, and hold at FF +1.0 ps (run 016);
       ``signoff run --early`` passes in CI (run 017).
   * - R-2
     - Closed
     - The schedule model's loop count for LANES = 2, 3 and 4 (``make
       model``, run 017); the RTL loop assertion in every bench run (run
       016).
   * - R-3
     - Closed
     - Bench run ``reset`` passes, with resets in several cycles of a packet
       (run 016).

Final state at release 1.1
--------------------------

Release 1.1 changes no RTL, so the bench, model and floorplan results above
stand; sign-off's bench, gate-level, coverage and mutant checks passed again
in run 020, the release run of 1.1. The findings whose figures moved, and
the findings of the release 1.1 plan:

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Id
     - Final state
     - Test or run, and result
   * - DR-3
     - Closed
     - Hold at FF in mode shift +7.9 ps, the same as in mode func; the
       scan chains are ordered by clock arrival after the tree, and the
       scan shift simulation passes through all 16 chains of the final
       netlist (run 020, sign-off slack and ``make own-checks``).
   * - DR-5
     - Closed
     - One tree from the pin, the SRAM clock pins on a branch of their own:
       insertion 302.4 ps and skew 71.5 ps at SS, 221.7 ps and 53.3 ps at
       FF, SRAM pins included, and every clock pin within 60 ps of slew at
       TT (worst 44.8 ps), by the project's clock script with the flow's
       extraction (run 020, ``make own-checks``). Sign-off's clocks check
       passes (252 / 50.2 / 41.3 ps).
   * - DR-9
     - Closed
     - Static drop VDD 2.04% (14.3 mV), VSS 1.41% (9.9 mV) at 92.2 mW, within 2.5% (run 020, sign-off ir).
   * - CS-1
     - Closed
     - The schedule check passes on every tree build and on the final
       database (SRAM pins 231.0 to 236.4 ps at SS, skew 71.5 ps over all
       sinks), and ``tests/clock_schedule_bad.sh`` sees it fail a tree
       with one SRAM pin on the latest register leaf (run 020,
       ``make clock-schedule``). SRAM inputs hold 1,491 hold buffers
       against 3,381 in release 1.0.
   * - CS-2
     - Closed
     - Sign-off reads setup at SS +4.5 ps (a butterfly path, stage2_diff0 to stage3_subtract_sum) and hold at FF +7.9 ps; the
       flow's last figures on the extracted final routing were +4.54 ps
       and +7.95 ps (run 020).
   * - CS-3
     - Closed
     - All three repairs counted: 2,489 hold buffers in run 020 (2,092
       tree stage, 205 global route, 192 ECO) against 7,003 in run 016,
       35.5% (``make hold-buffers``).
   * - CS-4
     - Closed
     - No lockup latch; the floorplan check passes in CI (run 021), the
       views' chain trace equals the flow's list and ``make views-bad``
       catches a cut chain list, and the scan shift simulation passes
       through all 16 chains (run 020).
   * - CS-5
     - Closed
     - Sign-off's hold at FF at the outputs +56.3 ps against 1.0's
       +53.6 ps; at the inputs +22.0 ps against +19.7 ps (run 020).

Final state at release 1.2
--------------------------

Release 1.2 changes neither the RTL nor the testbench. Runs 026 and 028
are its two closures; each misses targets of its own (the README's Release
1.2 section), which leaves release 1.1 the current release. Run 028 fixed
run 026's clock skew, port hold and scan link, and missed the hold-buffer
bound, the hold aim of +6 ps and the four-state check of the netlist.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Id
     - Final state
     - Test or run, and result
   * - SG-1
     - Closed
     - CI passed on clones of 31a52df, four commits after the lock copies
       of 5d6b465 (run 025), and of 6e0c7fa, the record commit of run 026
       (run 027); the README gives the rebuild of 1.0 and 1.1 in a clone with
       no lock beside it. That rebuild was not run.
   * - SG-2
     - Closed
     - Sign-off of ``jute_rsg_1200`` in run 026: power and ir passed with the
       workload at 0.833 ns, 66.70 mW, IR 1.61% (VDD) and 1.59% (VSS).
   * - SG-3
     - Closed
     - The schedule check passed at the tree stage of runs 026 and 028, and
       on run 028's routed database (67.5 ps at SS, 50.9 ps at FF, SRAM pins
       included); sign-off setup at SS in run 028: +5.2 ps (butterfly, stage1_operand to stage2_zero_partial) at 1.2 GHz and
       +61.2 ps at 1.125 GHz. No useful skew was used. Run 026's routed
       skew of 103.6 ps at SS is closed by run 028's SRAM trim.
   * - SG-4
     - Closed
     - Sign-off power and ir at both grades in run 026 with no ``macro_mw``:
       SRAMs 31.77 mW at 1.125 GHz and 33.82 mW at 1.2 GHz; standard cells
       30.82 mW against release 1.1s 30.47 mW like for like.
   * - SG-5
     - Closed
     - ``rebuilt`` 7 of 7 in both grades at the release pass of run 026 and
       7 of 7 each in the record runs of runs 028 and 034; scan shift through all 16 chains on
       the routed netlist passed in both; the integration note says the
       chain list changed. Run 028's chains 0 and 2 ended at flops that no
       unit reset sets, which the four-state check caught. The stitch now
       finds the chain ends from the unit resets in the netlist, and run
       034's netlist passes the check (``make four-state``), as does the
       netlist of global placement in CI (``make four-state-place``).
   * - IF-1
     - Open
     - Rule 2 of the interface document gives the bound of seven. No bench
       run checks it, because the testbench is locked for release 1.2.
