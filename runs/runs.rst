Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) for setup and at the fast corner for hold, with the flow's constraints, scan
flops, clock gates, 5% derates and 27 ps uncertainty. Before the clock tree, clocks are ideal.
From run 008 on, the slack is sign-off's (``signoff run``, mode func, extracted parasitics).

====  =======  ======  ===================  ========  ========  =========  ========  =====  ====================
Run   Commit   LANES   Stage reached        WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC    Area
====  =======  ======  ===================  ========  ========  =========  ========  =====  ====================
001   0db21b2  2 to 4  Synthesis            n/a       n/a       n/a        n/a       n/a    See run 001
002   0db21b2  4       Detailed placement   -357.5    -391.2    -12.1      7 edges   n/a    228.5 x 152.6 um
003   f06612e  2       Global placement     -233.4    -266.5    n/a        n/a       n/a    219.3 x 146.3 um
004   7b6a2b5  2       Detailed placement   -91.1     -8.7      -12.6      n/a       n/a    16,938 um2 synth
005   e4786a6  2       Detailed placement   -37.1     -0.8      -12.5      n/a       n/a    18,010 um2, 55%
006   de94cbe  2       Global placement     n/a       n/a       n/a        n/a       n/a    222.9 x 148.8 um
007   975853c  2       Global route         -291.3    -380.4    +3.6       0         n/a    18,685 um2, 59%
008   2a2143a  2       GDS, sign-off        -1.6      -0.002    +2.0       0         0      33,162.6 um2 die
009   2a2143a  2       CI: global place     n/a       n/a       n/a        n/a       n/a    33,162.6 um2 die
010   00d7d38  2       GDS, sign-off        +3.9      0         -3.7       0         0      33,162.6 um2 die
011   9162338  2       CI: global place     n/a       n/a       n/a        n/a       n/a    33,162.6 um2 die
012   bb0e570  2       CI: global place     n/a       n/a       n/a        n/a       n/a    33,162.6 um2 die
013   49f1503  2       GDS, part sign-off   +4.5      0         -0.2       0         0      33,162.6 um2 die
014   cccc6f3  2       CI: global place     n/a       n/a       n/a        n/a       n/a    33,162.6 um2 die
015   eb91170  2       GDS, sign-off        +3.5      0         +1.0       0         0      33,162.6 um2 die
016   4a4e286  2       GDS, release         +3.5      0         +1.0       0         0      33,162.6 um2 die
017   b1549f8  2       CI: global place     n/a       n/a       n/a        n/a       n/a    33,162.6 um2 die
018   5e26e07  2       CI: global place     n/a       n/a       n/a        n/a       n/a    33,162.6 um2 die
019   736283d  2       Global route         +0.1      0         +10.0      0         n/a    33,162.6 um2 die
020   a04905d  2       GDS, release         +4.5      0         +7.9       0         0      33,162.6 um2 die
021   7ee47c7  2       CI: global place     n/a       n/a       n/a        n/a       n/a    33,162.6 um2 die
022   a04905d  2       CI: global place     n/a       n/a       n/a        n/a       n/a    33,162.6 um2 die
023   cc788f2  2       CI: global place     n/a       n/a       n/a        n/a       n/a    33,162.6 um2 die
024   a04905d  2       Timing at 833 ps     -51.5     -27.7     +7.9       n/a       n/a    33,162.6 um2 die
025   31a52df  2       CI: global place     n/a       n/a       n/a        n/a       n/a    33,162.6 um2 die
026   6e0c7fa  2       GDS, release         +5.6      0         +7.9       0         0      33,162.6 um2 die
027   6e0c7fa  2       CI: global place     n/a       n/a       n/a        n/a       n/a    33,162.6 um2 die
028   09e40bb  2       GDS, sign-off        +5.2      0         +0.9       0         0      33,162.6 um2 die
029   931105b  2       CI: global place     n/a       n/a       n/a        n/a       n/a    33,162.6 um2 die
030   9852d51  2       CI: global place     n/a       n/a       n/a        n/a       n/a    33,162.6 um2 die
031   84f0e03  2       CI: global place     n/a       n/a       n/a        n/a       n/a    33,162.6 um2 die
032   dafcf53  2       CI: global place     n/a       n/a       n/a        n/a       n/a    33,162.6 um2 die
033   3f1409e  2       CI: global place     n/a       n/a       n/a        n/a       n/a    33,162.6 um2 die
034   ac60cd1  2       GDS, sign-off        +2.7      0         +2.3       0         0      33,162.6 um2 die
035   f0870d7  2       CI: global place     n/a       n/a       n/a        n/a       n/a    33,162.6 um2 die
036   95afe12  2       CI: global place     n/a       n/a       n/a        n/a       n/a    33,162.6 um2 die
====  =======  ======  ===================  ========  ========  =========  ========  =====  ====================

Run 003 is the CI flow (``.ci/run``) on a clean clone: model, bench, mutants (30 of 30 and
19 of 20 caught), coverage, synthesis, floorplan, global placement, ``signoff run --early``
(placement, exceptions, constrained and sdc pass) and the floorplan check (13 of 13, and 4 of
4 broken inputs caught), in 1,309 s.

Run 006 is the CI flow on a clean clone of the final commit of this round: everything of run
003 passes again, in 1,133 s. The slice displacement report on its globally placed database
shows every one of the 2,586 sliced registers at its site (0 over 2 um), which confirms the
slicing fix of run 005. Its 16 chains hold 565 or 566 flops each.

Run 008 is the first pass to GDS and the whole sign-off in both modes (``008_first_gds.rst``).

Run 009 is the CI flow on a clean clone of commit 2a2143a, with the outline fixed in
``flow/outline.mk``: everything of run 006 passes again, in 1,058 s, while run 008's detailed
route shared the machine.

Run 010 is the second pass to GDS, with every fix that run 008 called for
(``010_second_gds.rst``). Setup is met at SS; hold misses by 3.7 ps at FF on 6 endpoints.

Run 011 is the CI flow on a clean clone of commit 9162338, the first with the memory
mapping in synthesis: everything of run 009 passes again, in 1,062 s (the floorplan check:
54.3% at the floorplan, 16 chains of 564 to 565 flops over 9,039 flops), while run 010's
detailed route shared the machine.

Run 012 is the CI flow on a clean clone of commit bb0e570, which records run 010: everything
of run 011 passes again, in 990 s, with the machine otherwise idle.

Run 013 is a trial pass of the fixes for run 010's misses, with sign-off of the checks they
touch (``013_trial_pass.rst``). It showed a new slew miss after routing and a worse IR drop at
clock cells in the SRAM channels, both fixed for run 015.

Run 014 is the CI flow on a clean clone of commit cccc6f3, the first with the hold ECO and
with the output buffers placed at their pins: everything of run 012 passes again, in 1,184 s
(the floorplan check: 52.5% at the floorplan, 16 chains of 563 to 564 flops over 9,016
flops), while run 015's hold ECO shared the machine.

Run 015 is the closing run, ``make signoff`` on a clean checkout (``015_closing_run.rst``). It
ended SIGNOFF PASS in both modes, and every own check passed on its database.

Run 016 is the release run (``016_release_run.rst``): ``make release`` on a clean clone of
commit b1549f8, then the views, sign-off and own checks again at 4a4e286 in the same
checkout. Both sign-offs ended SIGNOFF PASS with ``--release``. It rebuilt run 015's design
exactly: the same routed database after detailed route, final DEF, netlist and views.

Run 017 is the CI flow on a clean clone of commit b1549f8: everything of run 014 passes
again, in 893 s (the floorplan check: 52.5% at the floorplan, 16 chains of 563 to 564 flops
over 9,016 flops), while run 016's synthesis and placement shared the machine.

Run 018 is the CI flow on a clean clone of commit 5e26e07, which records release 1.0:
everything of run 017 passes again, in 843 s, with the machine otherwise idle.

Run 019 is two trials of the clock schedule around the SRAMs and of the scan order by clock
arrival, from run 016's placed database to global route (``019_clock_schedule_trial.rst``).
Its slack is the flow's estimate at global route, not sign-off's. The second trial, the
schedule of commit 736283d, brought the tree stage's hold buffers from 6,640 to 2,092 and
global route's from 347 to 205, at a skew of 69.4 ps at SS on estimated parasitics.

Run 020 is the release run of release 1.1 (``020_release_run.rst``): ``make signoff
--record`` on a clean clone of commit 7ee47c7, the slew stage and the finish again at
a93697a, and ``make release`` at a04905d, in the same checkout. The last sign-off ended
SIGNOFF PASS with ``--release`` in both modes, with 2,489 hold buffers against run 016's
7,003 and 80,562 placed cells.

Run 021 is the CI flow on a clean clone of commit 7ee47c7, the first with the clock schedule,
the scan order and the eco stage's budgets from the extracted tree: everything of run 018
passes again, in 940 s (the floorplan check: 16 chains of 563 to 564 flops over 9,016 flops,
as the chains are stitched at global placement), while run 020's synthesis and placement
shared the machine.

Run 022 is the CI flow on a clean clone of commit a04905d, the release commit of release 1.1:
everything of run 021 passes again, in 1,128 s, while run 020's last sign-off shared the
machine.

Run 023 is the CI flow on a clean clone of commit cc788f2, which records release 1.1:
everything of run 022 passes again, in 1,089 s, with the machine otherwise idle.

Run 024 times release 1.1's routed database (run 020) at the 1.2 GHz grade's 833 ps, with
sign-off's timing and ``scripts/setup_classes.tcl`` (``024_period_833_classes.rst``). Its row
gives sign-off's slack at 833 ps. 1,212 endpoints miss, most of them in the butterfly and the
multiplier lanes, and a third to a half of the cells on the worst paths are RVT.

Run 025 is the CI flow on a clean clone of commit 31a52df, the first with the corrected lock
and the 1.2 GHz configuration, the flow at 833 ps and the slew guard's test: everything of
run 023 passes, with ``slew-guard-bad`` added, in 1,051 s, while run 026's global placement
shared the machine.

Run 026 is the closure at 833 ps and the release run of release 1.2's candidate
(``026_release_run.rst``), in one clean clone that followed main from 6a7c074 to 6e0c7fa.
Its row gives sign-off's setup at 1.2 GHz; at 1.125 GHz it is +61.6 ps. Both grades ended
SIGNOFF PASS with ``--release``. The own checks of clock skew at SS and of the clock schedule
failed, so release 1.1 stays the current release.

Run 027 is the CI flow on a clean clone of commit 6e0c7fa, the record commit of run 026:
everything of run 025 passes again, in 968 s, while run 026's own checks and bad-input tests
shared the machine.

Run 028 is the second closure at 833 ps (``028_release_run.rst``), in one clean clone that
followed main from ff2b7ae to 84f0e03, with its views committed at 09e40bb and each grade
signed off with ``--record`` there (SIGNOFF PASS for `jute_rsg` and for `jute_rsg_1200`, 29 checks passed each). Its row gives sign-off's setup at 1.2 GHz;
at 1.125 GHz it is +61.2 ps. It closes run 026's clock skew (67.5 ps at SS), port hold and
scan link (40.8 um), and misses the hold-buffer bound (3,092 against 2,800), the hold aim of
+6 ps and the four-state check of the netlist, so release 1.1 stays the current release.

Runs 029 to 031 are the CI flow on clean clones of 931105b, 9852d51 and 84f0e03, while run
028 shared the machine: everything of run 027 passes, in 906 s, 1,056 s and 1,367 s. Run 032
is the CI flow on a clean clone of dafcf53, the stitch's fix after run 028: everything of run 031
passes again, in 1,257 s, while run 028's sign-off shared the machine.

Run 033 is the CI flow of the landing of 3f1409e, run 028's record: everything of run 032
passes again, in 1,131 s.

Run 034 is the layout with chain ends set by a unit reset (``034_scan_ends_run.rst``), built
in the main checkout from synthesis with the stitch of 24dec39 and the flow of df9441e, its
views committed at ac60cd1 and each grade signed off with ``--record`` there (SIGNOFF PASS
for `jute_rsg` and for `jute_rsg_1200`, 29 checks passed each). Its row gives sign-off's
setup at 1.2 GHz; at 1.125 GHz it is +58.7 ps. The four-state check of its netlist passes.
It misses the hold-buffer bound (2,844 against 2,800) and the hold aim of +6 ps (+2.3 ps),
so release 1.1 stays the current release.

Run 035 is the CI flow on a clean clone of f0870d7, with the chain-end test and the
four-state check of the netlist of global placement added: everything passes, in 1,224 s,
while run 034's tree stage shared the machine.

Run 036 is the CI flow on a clean clone of 95afe12, run 034's record: everything of run 035
passes again, in 1,550 s.
