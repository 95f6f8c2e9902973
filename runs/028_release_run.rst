Run 028: second closure at 833 ps and release run of release 1.2
================================================================

Release 1.2 of ``jute_rsg``: release 1.1's RTL, outline, pins, SRAMs and
grid, closed at 833 ps and signed off at 1.125 GHz and at 1.2 GHz on one
layout. Run 026 (``026_release_run.rst``), the first closure, met 1.2 GHz
and both sign-offs but missed three of the plan's own targets: clock skew
at SS with the SRAM pins (103.6 ps against 80 ps), port hold at FF at or
above release 1.1's, and a bound on the scan links (199.9 um). This run
fixes each at its cause and builds the whole layout again. Everything ran
in one clean clone (``/work/rel13``) with build/ linked to an empty folder
and 8 threads for the flow. The clone followed main from ff2b7ae to the
release commit; stage keys hash their inputs' content, so each step reran
only the stages whose inputs had changed, and no stage ran while its
scripts were being changed.

Causes and fixes
----------------

=================================  ==============================================  ==============================================
Miss in run 026                    Cause, read on run 026's databases              Fix (commit)
=================================  ==============================================  ==============================================
Clock skew at SS, 103.6 ps         Routed, the SRAM branch came 35 to 42 ps        SRAM pins trimmed by the hold ECO on the
                                   earlier than the tree stage's estimate          extracted arrivals, before any clock net
                                   (271.0 to 213.5 ps on one pin), the register    changes: as many BUFx12f (12 ps at SS) in
                                   leaves about 20 ps earlier (314.8 to            front of each early pin's buffer as bring it
                                   294.4 ps). The hold ECO hung the far groups of  within 68 ps of the latest register
                                   two leaves one buffer below the leaf: the       (931105b, c1184a5). Far groups get copies of
                                   write registers of banks B2 and B3 at up to     the leaf buffer at the same depth, at the
                                   317.1 ps.                                       tree stage, before the schedule (931105b).
Leaf of the B2/B3 write registers  The tree stage moved its buffer out of the      A leaf buffer whose registers lie nearer the
40 um from its loads               channel between B2 and B3 to y = 49.6 um;       channel's middle height than its end stands
                                   its loads lie at y = 4 to 14 um.                there (931105b).
Port hold at FF                    The hold ECO aimed at 11 ps at the ports in     Targets of 17 ps from inputs and 57 ps to
                                   its own timing, which read inputs 10.8 ps and   outputs (931105b).
                                   outputs 3.4 ps below the views' check and
                                   sign-off.
Scan link of 199.9 um              Each chain's end flop was the synchronous-      The end flop is taken from the chain's own
                                   reset flop nearest its scan_out port in the     strip (ff2b7ae); the order's last pass moves
                                   whole core, up to 200 um from the rest of its   the flop whose three new links are shortest
                                   chain.                                          (ff2b7ae). The stitch held the end flop's
                                                                                   functional output net (c34c61c).
=================================  ==============================================  ==============================================

Sequence
--------

1. **ff2b7ae**, ``make place``: synthesis, floorplan and placement. The
   first attempt's tree stage stopped with ODB-0372: the scan stitch had
   marked the end flop's QN net do-not-touch (release 1.1's stitch did the
   same for its 16 end flops, which then lay off any failing path), and one
   new end flop sat on a failing path.
2. **c34c61c**, ``make route``: global placement again with the fixed
   stitch, then placement, tree stage, global route and detailed route.
3. **9852d51**, ``make finish views``: eco stage and hold ECO. The ECO's
   first attempt left violations against kept nets (FLW-0948), and its
   built-in retry ended with hold at FF of -5.58 ps (FLW-0950), at SRAM data
   inputs of banks A2 and A3, which the trim had made later than the pass
   had timed them.
4. **820a2e1 and 84f0e03**: the eco stage's recipe gained a second hold pass
   on the first pass's database and extraction, with port targets of 13
   and 55 ps. It ran by hand with the recipe's commands (below), with a
   retry after FLW-0948, and ended at +0.90 ps.
5. **84f0e03**, ``make finish views``: detailed route over the ECO
   (0 violations), slew stage (16 pins left between 300 and 320 ps whose
   drivers are SLVT already), finish and views.
6. **09e40bb**, the views committed: own checks and hold-buffer census,
   then each grade's ``signoff run --record`` (below).

Closure at each stage
---------------------

The slack is the flow's estimate at SS at 833 ps before the routed
database, and the extraction's after it.

=====================================  ===========  ==========  ==========
Point                                  WNS (ps)     TNS (ns)    Hold (ps)
=====================================  ===========  ==========  ==========
Placement, before repair               -124.7       -26.04      -11.5
Tree stage, before repair              -207.6       -52.15      -39.0
Tree stage, after the flavour lift     -118.4       -7.19
Tree stage, after repair               -1.2         -0.003      +5.5
Global route, after repair             -1.6
Routed, extracted, before the ECOs     -12.5        -0.013      -2.5
After the eco stage                    +5.2         0           -2.5
After the hold ECO, first pass         +5.2         0           -5.6
After the hold ECO, second pass        +5.2         0           +0.9
=====================================  ===========  ==========  ==========

The flavour lift swapped 10,741 RVT cells to LVT (10,735, 3 and 3 in three
rounds). The eco stage moved 13 cells one flavour faster on the extracted
wiring and swapped 19 in all.

Clock tree and SRAM trim
------------------------

Tree stage, on estimated parasitics (``flow/lib/post_cts.tcl``): the leaf
buffer of the B2/B3 write registers went to the channel's middle height
(y = 21.4 um), three copies of leaf buffers took the far groups of two
leaves (4 and 8 registers of that leaf, 3 of a shaper leaf), the schedule
added 3 delay buffers at the head of the SRAM branch, 11 in front of single
SRAM buffers and 2 in front of early leaves, and its check passed:

=============================  ==========================  ==========================
Group (tree stage estimate)    SS late, min to max (ps)    FF early, min to max (ps)
=============================  ==========================  ==========================
SRAM pins, scheduled           255.4 to 270.8              164.5 to 173.9
Write registers                285.6 to 322.9              163.7 to 193.5
Other registers                257.9 to 313.7              151.3 to 193.1
=============================  ==========================  ==========================

Hold ECO, first pass, on the extraction of the routed database: the latest
register at SS was at 309.5 ps and the SRAM pins at 222.3 to 238.4 ps, so
the trim put two BUFx12f in front of the buffers of banks A1, A2, A3 and
both twiddle stores, and one in front of the others (15 in all). The leaf
split found nothing to split.

The clock schedule check (``scripts/clock_schedule_check.tcl``) on the first
pass's database and extraction::

  sram  SS late  247.4  250.2  252.9   FF early  160.3  162.6  165.7
  write SS late  269.9  283.5  309.1   FF early  155.1  166.4  186.3
  flop  SS late  241.6  269.6  294.2   FF early  142.3  159.8  184.1
  clock_schedule_check: PASS

So one BUFx12f with its wire added about 14.5 ps at SS (222.3 to 251.2 ps
on bank A3 with two), against the 12 ps that the trim counts.

Hold ECO
--------

=============================  ===========  ===========  ===========  ============
Pass                           Buffers      Hold at FF   From inputs  To outputs
=============================  ===========  ===========  ===========  ============
Before                                      -2.53 ps     -2.53 ps     55.38 ps
First pass (targets 11/17/57)  237 + 15     -5.58 ps     8.80 ps      57.36 ps
Second pass (11/13/55)         229          +0.90 ps     11.76 ps     57.37 ps
=============================  ===========  ===========  ===========  ============

Hold at FF is the flow's figure on the stage's own extraction; the first
pass's 15 BUFx12f are the SRAM trim. Each pass's first detailed route left
violations against nets that it had kept (FLW-0948), and each ran once more
with those nets routed again, as the eco stage's recipe provides. The
second pass's worst endpoints are data inputs of bank A3 (+0.90 ps at
``wd_in[49]``): its repair, on estimated wires for the nets that it
changes, aimed at 11 ps.

The second pass ran by hand with the recipe's own commands (``make -f`` on a
file that includes the Makefile and calls its ``hold_second_pass``), since
the recipe's first two steps had already run at the same inputs; the stage's
stamp was then set, and ``make finish views`` went on from the detailed
route after the ECO.

Hold buffers
------------

``make hold-buffers`` on the final database
(``excerpts/028_hold_buffers.txt``): 3,092 hold buffers, 2,295 at the tree
stage, 331 at global route and 466 in the two ECO passes, against the
plan's bound of 2,800 (run 026: 2,532, with 2,189, 210 and 133). By class:

=================================  ======  =====  =====  =======
Group (the census's summary)       Tree    GRT    ECO    Total
=================================  ======  =====  =====  =======
SRAM data inputs                   1,368   74     217    1,659
SRAM address inputs                124     1      22     147
SRAM enables                       34      5      6      45
Register data pins                 104     91     20     215
Register data pins from an input   142     3      40     185
Scan links across branches         209     38     43     290
Scan links within one branch       314     119    117    550
Output ports                       0       0      1      1
All                                2,295   331    466    3,092
=================================  ======  =====  =====  =======

The ECO passes added 217 at the SRAM data inputs: the trim moved the SRAM
pins 14 to 29 ps later at SS, which the first pass did not see (its trunk
nets kept their extracted parasitics without the new buffers' pins), and 40
on the input paths for their higher target. The tree stage and global route
added 227 more than in run 026 on the same schedule and placement method.
The bound is missed; the next closure should place the SRAM pins at the tree
stage where the routed branch lands, so that the ECO adds no SRAM delay.

Own checks
----------

``make own-checks`` and ``make hold-buffers`` on the final database, at
09e40bb (flow at 84f0e03):

==============================  ==========================================  ======
Check                           Result                                      Verdict
==============================  ==========================================  ======
clock-ss                        insertion 309.0 ps, skew 67.5 ps (flops     PASS
                                241.5 to 309.0, SRAM pins 249.1 to 252.9)
clock-ff                        insertion 215.5 ps, skew 50.9 ps            PASS
clock-tt                        clock-pin slew 53.5 ps, 0 of 9,033 over 60  PASS
clock-shift-ff                  as clock-ff                                 PASS
clock-schedule                  routed database and extraction; and its     PASS
                                test on the tree stage's database
vt-share                        LVT 46.9%, RVT 51.7%, SLVT 1.40% of 83,257  PASS
slice-report                    2,586 registers at their sites              PASS
utilization                     55.7% of the core                           PASS
four-state                      RTL passes; the netlist fails: scan_out[0]  FAIL
                                and scan_out[2] unknown after reset
scan-shift                      16 chains, 9,016 flops                      PASS
==============================  ==========================================  ======

The four-state failure: chains 0 and 2 end at ``u_packet/load_store`` and
``u_engine/u_butterfly/stage1_later_operand[128]``, ``$_SDFFCE_`` flops whose
synchronous reset acts only while their enable is high. The stitch took every
``$_SDFF*`` name as a flop with a reset; it now takes ``$_SDFF_`` and
``$_SDFFE_`` only (dafcf53, after this run).

Scan order at the tree stage::

  scan_stitch: 16 chains of 563 to 564 flops, link length 20326 um in all, longest 79.9 um
  scan order: links that rise in clock arrival 4544 -> 4575, largest rise 36.6 -> 27.8 ps (window 12.0 ps)
  scan order: clock-gate branch crossings 1605 -> 211, link length 19203 -> 18073 um, 0 buffers removed
  scan order: longest link 80.1 -> 40.8 um (bound 40.0 um, 67 registers moved off longer links)

Views: ``make views`` built every view and its checks passed; the Liberty
check reads the input hold margin at FF at +24.1 ps (``scan_in[5]``),
+26.6 ps at the functional inputs (``s_axis_tlast``), and 45.0 ps at the
outputs (``m_axis_tdata[40]``). Checksums: GDS ``7b2fade8...12eb02``, netlist
``513a728f...86867e``, SPEF ``18dcce9b...d37e`` (README).

Sign-off
--------

At 09e40bb, which adds the views, each grade's ``signoff run --record``
(``make signoff-jute_rsg_1200`` and ``make signoff-jute_rsg`` with
``SIGNOFF_FLAGS=--record SIGNOFF_CORES=7``, side by side) ended::

  SIGNOFF PASS jute_rsg_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS jute_rsg: 29 passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` found the 7 committed views of each grade equal to the ones
built, and ``record`` wrote the figures to ``runs/signoff.csv``. A few of
sign-off's lines, the same in both grades unless named::

  setup/func/SS      0.005178 ns at 1.2 GHz, 0.061178 ns at 1.125 GHz, u_engine/u_butterfly/stage1_operand[0]$_DFF_P_/QN to u_engine/u_butterfly/stage2_zero_partial[0][17]$_DFF_P_/D
  hold/func/FF       0.000945 ns, u_buffer.bank_wdata[241]$_DFF_P_/QN to u_buffer.u_bank_a3/u_macro/wd_in[49]
  output_hold/func/FF 0.057486 ns, u_shaper/m_axis_tdata[40]$_SDFFE_PP0P_/QN to m_axis_tdata[40]
  clocks port_skew/func/SS/clk 0.036362 ns (at most 0.04165 at 1.2 GHz, 0.04445 at 1.125 GHz)
  clocks slew/func/TT 53.497 ps (at most 60), 0 of 9016 pins over
  drop/VDD 1.9331 % at 1.2 GHz, 1.8131 % at 1.125 GHz (at most 2.5), at clock_sram_delay_9 (143.64, 21.87)
  drop/VSS 1.8354 % at 1.2 GHz, 1.7206 % at 1.125 GHz, at clkbuf_4_6_0_clk_regs (65.07, 104.22)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 028, 1.2 GHz
     - Run 028, 1.125 GHz
     - Run 026, 1.2 / 1.125 GHz
     - Release 1.1 (run 020)
   * - Setup at SS, func
     - +5.2 ps
     - +61.2 ps
     - +5.6 / +61.6 ps
     - +4.5 ps
   * - Hold at FF, both modes
     - +0.9 ps
     - +0.9 ps
     - +7.9 ps
     - +7.9 ps
   * - Output hold at FF (sign-off)
     - +57.5 ps
     - +57.5 ps
     - +54.8 ps
     - +56.3 ps
   * - Input hold at FF (views' Liberty check)
     - +24.1 ps
     - +24.1 ps
     - +18.7 ps
     - +22.0 ps
   * - Clock skew at SS with the SRAM pins (own script)
     - 67.5 ps
     - 67.5 ps
     - 103.6 ps
     - 71.5 ps
   * - Power at TT; standard cells
     - 67.01; 33.19 mW
     - 62.88; 31.11 mW
     - 66.70; 32.88 / 62.59; 30.82 mW
     - 62.24; 30.47 mW (like for like)
   * - IR drop, VDD and VSS
     - 1.93% and 1.84%
     - 1.81% and 1.72%
     - 1.61 / 1.51% (VDD)
     - 2.04% (SRAMs counted twice)
   * - Placed cells
     - 83,257
     - 83,257
     - 82,640
     - 80,562
   * - Hold buffers
     - 3,092
     - 3,092
     - 2,532
     - 2,489
   * - SLVT share
     - 1.40%
     - 1.40%
     - 1.21%
     - 1.88%
   * - Longest scan link
     - 40.8 um
     - 40.8 um
     - 199.9 um
     - crossed the die

The sign-off verdicts pass, but run 028 misses three of the plan's own
targets: hold buffers (3,092 against 2,800), hold at FF inside the block
(+0.9 ps against the aim of +6 ps) and the four-state check of the netlist.
So no ``make release`` was run, and release 1.1 stays the current release.
After the record runs, on the same database at 09e40bb: ``make views-bad``
caught 9 of 9 broken inputs, ``make excerpts-bad`` 7 of 7 and ``make
hold-buffers-bad`` passed its 3 cases. Not run for run 028: the rebuild of
releases 1.1 and 1.0 in a clone without the lock. The excerpts are
``excerpts/028_*.txt`` (``make excerpts RUN=028 COMMIT=09e40bb``; the
1.2 GHz setup path and the hold-buffer census copied from their reports),
and the picture is ``028_final.png``.

CI (``.ci/run`` on clean clones, ``make ci``) passed at 931105b (906 s),
9852d51 (1,056 s), 84f0e03 (1,367 s) and dafcf53 (1,257 s), runs 029 to 032,
each while run 028 shared the machine.
