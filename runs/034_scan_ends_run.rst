Run 034: layout with chain ends set by a unit reset
===================================================

Run 028's netlist failed the four-state check: ``scan_out[0]`` and
``scan_out[2]`` stayed unknown after a functional reset. The stitch took as
a chain's end the flop nearest ``scan_out`` whose instance name matched
``$_SDFF_`` or ``$_SDFFE_``, and synthesis gives those names to any flop
with a constant on one side of its input multiplexer, whatever selects it.
Chains 0 and 2 ended at ``u_packet/load_store`` and
``u_engine/u_butterfly/stage1_later_operand[128]``, whose reset waits for
their enable. Commit dafcf53 dropped that one name and kept the cause: 152
flops with no unit reset in the RTL still carry the names (the shaper's
lanes, ``real7``, ``imag7`` and ``gain4``, the engine's ``fill_radix`` and
``stride``, the twiddle fetch's ``first_base``).

This run lays the block out again from synthesis with the mended stitch,
in the main checkout with build/ linked to an empty folder and 8 threads
for the flow. Global placement ran at 24dec39; the tree stage stopped at
its slew guard, and everything from the tree stage on ran at 0f3cbe6.

Causes and fixes
----------------

=================================  ==============================================  ==============================================
Miss                               Cause                                           Fix (commit)
=================================  ==============================================  ==============================================
Four-state check of run 028's      Chain ends chosen by cell name                  ``flow/scripts/scan_ends.tcl`` finds the
netlist                                                                            registers that a unit reset of ``reset_sync``
                                                                                   sets, with the timer's logic simulation on
                                                                                   the netlist (24dec39)
Tree stage stopped at its slew     Chain 13's new first register,                  The order starts from the cell that drives
guard (FLW-0915), 356 ps at        ``u_shaper/gain4[2]``, stood 227 um from        the old first SI and takes the latest
``u_shaper/gain4[2]/SI``           ``scan_in[13]`` and about 90 um from the        register within 40 um of it, else the
                                   repair buffers on the old first link; the       nearest (0f3cbe6)
                                   order bounded every link but the one from
                                   ``scan_in``
=================================  ==============================================  ==============================================

The stitch at global placement::

  scan_stitch: 738 of 9009 registers are set by the unit reset registers (u_reset.rst_buffer$_DFF_P_, u_reset.rst_engine$_DFF_P_, u_reset.rst_packet$_DFF_P_, u_reset.rst_sequence$_DFF_P_, u_reset.rst_shaper$_DFF_P_, u_reset.rst_twiddle$_DFF_P_); 5 more are constant without them and are not taken
  scan_stitch: each chain ends at a register set by a unit reset in its own strip, 15 of 16 without a trade with a neighbour
  scan_stitch: 16 chains of 563 to 564 flops, link length 20366 um in all, longest 98.7 um

``make scan-ends-bad`` on that database passed: the 218 registers that the
RTL leaves without a unit reset are outside the set, every chain ends in
it, and with ``u_engine/fill_radix[0]$_SDFF_PN1_`` put on each ``scan_out``
pin the stitch's choice passed it over in 16 of 16 chains. With dafcf53's
rule put in place of the choice, the same test failed in 16 of 16 chains.
``make four-state-place`` passed on the netlist of global placement: 212
cycles checked, none with an unknown control output.

The tree stage's scan order::

  scan order: links that rise in clock arrival 4483 -> 4617, largest rise 35.3 -> 26.6 ps (window 12.0 ps)
  scan order: clock-gate branch crossings 1607 -> 216, link length 19223 -> 17477 um, 0 buffers removed
  scan order: longest link from a scan_in driver 146.1 um, 12 chains started at the nearest register
  scan order: longest link 97.7 -> 40.8 um (bound 40.0 um, 52 registers moved off longer links)

The first link of 12 chains is still longer than 40 um, because their
strips lie east of the ``scan_in`` pins and no register of those chains is
within 40 um of the driver. The guard found no slew miss after the order.

Closure at each stage
---------------------

The slack is the flow's estimate at SS at 833 ps before the routed
database, and the extraction's after it.

=====================================  ===========  ==========  ==========
Point                                  WNS (ps)     TNS (ns)    Hold (ps)
=====================================  ===========  ==========  ==========
Tree stage, before repair              -199.3       -49.00      -52.4
Tree stage, after the flavour lift     -117.3       -6.91
Tree stage, after repair               -0.6         -0.001      +6.5
Global route, after repair             -1.0
Routed, extracted, before the ECOs     +1.6                     +3.3
After the eco stage                    +6.2         0           +3.3
After the hold ECO                     +3.6         0           +2.3
=====================================  ===========  ==========  ==========

The flavour lift swapped 10,387 RVT cells to LVT (10,372, 12 and 3 in three
rounds). The tree stage's schedule added 4 delay buffers at the head of the
SRAM branch, 11 in front of single SRAM buffers and 2 in front of early
leaves, and one copy of a shaper leaf buffer; its check passed:

=============================  ==========================  ==========================
Group (tree stage estimate)    SS late, min to max (ps)    FF early, min to max (ps)
=============================  ==========================  ==========================
SRAM pins, scheduled           270.2 to 285.6              173.4 to 182.8
Write registers                297.9 to 339.2              171.2 to 204.5
Other registers                271.6 to 319.8              159.4 to 194.9
=============================  ==========================  ==========================

Hold ECO
--------

Before the ECO, hold at FF read +3.30 ps on the extraction, with 147
endpoints under the pass's 11 ps target (run 028: -2.53 ps). The SRAM
trim put 15 BUFx12f in front of the SRAM buffers (two for banks A1 to A3
and both twiddle stores, one for the others), as in run 028, the
repair added 219 hold buffers, and one buffer split a net of 84 loads for
its slew. The pass's first detailed route left violations
against two held nets (FLW-0948), and its built-in retry, with those nets
routed again, ended with no violation:

=============================  ===========  ===========  ===========  ============
Pass                           Buffers      Hold at FF   From inputs  To outputs
=============================  ===========  ===========  ===========  ============
Before                                      +3.30 ps     5.13 ps      49.48 ps
After (targets 11/17/57)       219 + 15     +2.32 ps     13.88 ps     57.04 ps
=============================  ===========  ===========  ===========  ============

Hold stayed above zero, so the second pass did not run. 49 endpoints stay
under the 11 ps target. The detailed route after the ECO then stopped
with DRT-1231 at ``u_engine/second_held[72]/SE``, on a scan-enable net
that the ECO had not touched, beside a decap cell. Its recipe now runs
again with that net's wiring removed (df9441e), and the second attempt
ended with 0 violations. The slew stage swapped 2 drivers; setup at SS
stayed +3.61 ps and hold at FF +2.31 ps in the flow's timing.

Hold buffers
------------

``make hold-buffers`` on the final database (``excerpts/034_hold_buffers.txt``):
2,844 hold buffers, 2,403 at the tree stage, 222 at global route and 219
in the ECO, against the plan's bound of 2,800 (run 028: 3,092, with 2,295,
331 and 466):

=================================  ======  =====  =====  =======
Group (the census's summary)       Tree    GRT    ECO    Total
=================================  ======  =====  =====  =======
SRAM data inputs                   1,497   0      16     1,513
SRAM address inputs                136     0      0      136
SRAM enables                       43      0      0      43
Register data pins                 109     66     5      180
Register data pins from an input   140     0      15     155
Scan links across branches         195     38     19     252
Scan links within one branch       283     118    117    518
Output ports                       0       0      47     47
All                                2,403   222    219    2,844
=================================  ======  =====  =====  =======

The ECO added 16 buffers at SRAM data inputs against run 028's 217,
since hold was above zero before it, but the tree stage added 108 more
than in run 028. The bound is missed by 44.

Own checks
----------

``make own-checks`` and ``make hold-buffers`` on the final database, with
the flow at df9441e:

==============================  ==========================================  ======
Check                           Result                                      Verdict
==============================  ==========================================  ======
clock-ss                        insertion 309.8 ps, skew 59.0 ps (flops     PASS
                                252.6 to 309.8, SRAM pins 250.8 to 255.3)
clock-ff                        insertion 214.1 ps, skew 45.7 ps            PASS
clock-tt                        clock-pin slew 44.6 ps, 0 of 9,033 over 60  PASS
clock-shift-ff                  as clock-ff                                 PASS
clock-schedule                  routed database and extraction; and its     PASS
                                test on the tree stage's database
vt-share                        LVT 46.6%, RVT 52.1%, SLVT 1.29% of 82,988  PASS
slice-report                    2,586 registers at their sites              PASS
utilization                     55.6% of the core                           PASS
four-state                      RTL and netlist: 212 cycles checked, none   PASS
                                with an unknown control output
scan-shift                      16 chains, 9,016 flops                      PASS
==============================  ==========================================  ======

The clock schedule check on the routed database and extraction::

  clock schedule:   sram  SS late  250.8  252.6  255.3   FF early  157.7  160.8  162.9
  clock schedule:   write SS late  278.6  290.9  309.8   FF early  159.7  170.2  185.2
  clock schedule:   flop  SS late  252.6  272.7  300.9   FF early  146.2  161.8  183.3
  clock_schedule_check: PASS

Views: ``make views`` built every view and its checks passed (Liberty arcs
within 1.30 ps at SS and 0.92 ps at FF over 566 arcs each). The Liberty
check reads the input hold margin at FF at +24.5 ps (``scan_in[11]``),
+27.6 ps at the functional inputs (``s_axis_tdata[17]``), and 45.1 ps at
the outputs (``m_axis_tdata[77]``). Checksums: GDS ``c57703ca...4eda26``, netlist
``ca37214e...82ecfc``, SPEF ``788da88e...17b17`` (README).

Sign-off
--------

At ac60cd1, which adds the views, each grade's ``signoff run --record``
(``make signoff-jute_rsg_1200`` and ``make signoff-jute_rsg`` with
``SIGNOFF_FLAGS=--record SIGNOFF_CORES=7``, side by side) ended::

  SIGNOFF PASS jute_rsg_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS jute_rsg: 29 passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` found the 7 committed views of each grade equal to the ones
built, and ``record`` wrote the figures to ``runs/signoff.csv``. A few of
sign-off's lines, the same in both grades unless named::

  setup/func/SS       0.002651 ns at 1.2 GHz, 0.058651 ns at 1.125 GHz, s_axis_tdata[29] to u_packet/s_axis_tready$_SDFF_PP0_/D
  hold/func/FF        0.002311 ns, u_buffer.bank_wdata[301]$_DFF_P_/QN to u_buffer.u_bank_b0/u_macro/wd_in[45]
  output_hold/func/FF 0.057714 ns, u_shaper/m_axis_tdata[77]$_SDFFE_PP0P_/QN to m_axis_tdata[77]
  setup/shift/SS      6.1529 ns, scan_en to u_engine/u_round_gate.u_icg/SE
  clocks port_skew/func/SS/clk 0.027518 ns (at most 0.04165 at 1.2 GHz, 0.04445 at 1.125 GHz)
  clocks slew/func/TT 35.525 ps (at most 60), 0 of 9016 pins over
  drop/VDD 1.9149 % at 1.2 GHz, 1.796 % at 1.125 GHz (at most 2.5), at clock_sram_delay_9 (143.64, 21.87)
  drop/VSS 1.5759 % at 1.2 GHz, 1.4773 % at 1.125 GHz, at clkbuf_4_6_0_clk_regs (65.016, 104.22)

The worst setup path at 1.2 GHz is now an input path: ``s_axis_tdata[29]``
to the ``s_axis_tready`` register, against the west budget of 355 ps
(``excerpts/034_worst_setup_1200.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 034, 1.2 GHz
     - Run 034, 1.125 GHz
     - Run 028, 1.2 / 1.125 GHz
   * - Setup at SS, func
     - +2.7 ps
     - +58.7 ps
     - +5.2 / +61.2 ps
   * - Hold at FF, both modes
     - +2.3 ps
     - +2.3 ps
     - +0.9 ps
   * - Output hold at FF (sign-off)
     - +57.7 ps
     - +57.7 ps
     - +57.5 ps
   * - Input hold at FF (views' Liberty check)
     - +24.5 ps
     - +24.5 ps
     - +24.1 ps
   * - Clock skew at SS with the SRAM pins (own script)
     - 59.0 ps
     - 59.0 ps
     - 67.5 ps
   * - Power at TT; standard cells
     - 66.82; 33.01 mW
     - 62.71; 30.94 mW
     - 67.01; 33.19 / 62.88; 31.11 mW
   * - IR drop, VDD and VSS
     - 1.91% and 1.58%
     - 1.80% and 1.48%
     - 1.93 and 1.84% / 1.81 and 1.72%
   * - Placed cells
     - 82,988
     - 82,988
     - 83,257
   * - Hold buffers
     - 2,844
     - 2,844
     - 3,092
   * - SLVT share
     - 1.29%
     - 1.29%
     - 1.40%
   * - Longest scan link, register to register
     - 40.8 um
     - 40.8 um
     - 40.8 um
   * - Four-state check of the netlist
     - passes
     - passes
     - fails (``scan_out[0]``, ``scan_out[2]``)

The sign-off verdicts pass and the four-state check of the netlist passes,
so ``signoff/pending`` no longer lists it. Run 034 misses two of release
1.2's own targets: hold buffers (2,844 against 2,800) and hold at FF
inside the block (+2.3 ps against the aim of +6 ps), both listed in
``signoff/pending``. So no ``make release`` was run, and release 1.1 stays
the current release.

After the record runs, on the same database: ``make views-bad`` caught 9
of 9 broken inputs, ``make excerpts-bad`` 7 of 7 and ``make
hold-buffers-bad`` passed its 3 cases. Not run for run 034: the rebuild of
releases 1.1 and 1.0 in a clone without the lock. The checkout was the main one, not a fresh
clone: global placement ran at 24dec39, the tree stage and everything
after it at 0f3cbe6 and df9441e, and no stage ran while a script of its
own was changed. The excerpts are ``excerpts/034_*.txt`` (``make excerpts
RUN=034 COMMIT=ac60cd1``; the 1.2 GHz setup path and the hold-buffer
census copied from their reports), and the picture is ``034_final.png``.
CI (``.ci/run`` on a clean clone, ``make ci``) passed at f0870d7 in
1,224 s (run 035), with ``scan-ends-bad`` and ``four-state-place``.

