Run 026: closure at 833 ps and release run of release 1.2
=========================================================

Release 1.2 of ``jute_rsg``: release 1.1's RTL, outline, pins, SRAMs and
grid, closed at 833 ps and signed off at 1.125 GHz and at 1.2 GHz on the one
layout. Everything ran in one clean clone (``/work/rel12``) with build/
linked to an empty folder, 8 threads for the flow. The clone followed main
from commit 6a7c074 to the release commit; since stage keys hash their
inputs' content, each step reran only the stages whose inputs had changed.
Run 024 (``024_period_833_classes.rst``) is the plan that this run follows.

Sequence
--------

1. **6a7c074**, ``make place``: synthesis at 833 ps, floorplan and
   placement (26 min); -125.7 ps and -25.1 ns at placement, before any
   setup repair.
2. **c64e0a2 to fba02b3**, ``make global_route``: the tree stage's schedule
   check failed, with skew at SS of 77.3 ps against the aim of 72 ps (a
   free leaf at 246.6 ps) and the latest SRAM pin 1.1 ps past the window.
3. **dfbd6ac**, ``make global_route``: early leaves delayed; the schedule
   failed again at 76.3 ps, on an SRAM pin that later delay buffers and
   moves had put back under the floor.
4. **a85b741**, ``make global_route``: the schedule passed; tree stage and
   global route (17 min).
5. **a85b741 to b2ffab6**, ``make finish views``: detailed route (54 min,
   0 violations) and the eco stage; the hold ECO stopped (FLW-0950) on
   setup at SS of -5.02 ps on the m_axis_tready paths.
6. **c82faad**, ``make finish views``: flavour moves on the extracted
   wiring in the eco stage; hold ECO and last detailed route; the slew
   stage stopped (FLW-0972) on a BUFx10 of SLVT at 302 ps.
7. **7a760c2**, ``make finish views``: the slew stage passed; finish and
   views. A quick sign-off of timing passed both grades' slack, but the
   clocks check failed on clock-pin slew at TT, 120.3 ps on 22 pins of two
   leaves.
8. **1486e5e**, ``make finish views``: clock leaves split in the hold ECO;
   eco stage, hold ECO (its built-in second attempt passed), last detailed
   route, slew stage, finish and views.
9. **ec36edf**, views committed. ``make release`` with ``--record`` was
   refused ("write it in a run of your own"); then each grade's
   ``signoff run --record``: SIGNOFF PASS for both, 29 passed, record not
   applicable.
10. **6e0c7fa**, ``runs/signoff.csv`` committed: ``make release``, SIGNOFF
    PASS with ``--release`` for both grades, 30 passed each; of the own
    checks, clock-ss and clock-schedule failed and the rest passed.

Closure at each stage
---------------------

The slack is the flow's estimate at SS at 833 ps before the routed
database, and the extraction's after it.

=====================================  ===========  ==========  ==========
Point                                  WNS (ps)     TNS (ns)    Hold (ps)
=====================================  ===========  ==========  ==========
Release 1.1's layout at 833 ps (024)   -51.5        -27.76      +7.9
Placement, before repair               -125.7       -25.14      -11.6
Tree stage, before repair              -209.6       -48.51      -36.4
Tree stage, after the flavour lift     -99.8        -5.65
Tree stage, after repair               -0.5         -0.001      +5.6
Global route, after repair             -0.8         -0.001
Routed, extracted, before the ECOs     -5.0         -0.021      -3.9
After the eco stage                    +5.7         0           -3.9
After the hold ECO                     +5.6         0           +7.2
Sign-off, 1.2 GHz (func)               +5.6         0           +7.9
Sign-off, 1.125 GHz (func)             +61.6        0           +7.9
=====================================  ===========  ==========  ==========

The flavour lift swapped 10,127 RVT cells with less than 20 ps of setup
slack to LVT, in two rounds (10,116 and 11). The tree stage's repair then
needed 48 buffers and 173 resizes (141 of them flavour swaps) to meet
setup, where release 1.1's tree stage had started from -159.2 ps at 889 ps.
At the routed database the eco stage's repair, which judges on wires that
it estimates again, thought the m_axis_tready paths met at +0.7 ps; the
extraction read -4.9 ps on six endpoints, and the hold ECO refused to run
on a setup miss. The flavour moves (``flow/lib/flavour_moves.tcl``) judge
on the extracted parasitics: 21 cells moved one flavour faster and the
worst setup went to +5.7 ps.

Clock tree
----------

=============================  ==========================  ==========================
Group (tree stage estimate)    SS late, min to max (ps)    FF early, min to max (ps)
=============================  ==========================  ==========================
SRAM pins, as built            193.4 to 215.6              131.9 to 149.0
SRAM pins, scheduled           255.5 to 270.9              164.6 to 174.0
Write registers                287.1 to 323.8              165.2 to 196.9
Other registers                260.9 to 314.6              156.9 to 192.6
=============================  ==========================  ==========================

The schedule added 3 delay buffers at the head of the SRAM branch, 9 in
front of single SRAM buffers, none after the write clock gates and one in
front of an early leaf. Skew at SS was 68.3 ps on estimated parasitics.
Routed and extracted, the SRAM pins came 27 to 42 ps earlier than this
estimate: 213.5 to 228.7 ps at SS, against registers from 243.9 ps to
317.1 ps, which is 103.6 ps of skew (the own check's limit is 80 ps). At FF
the skew is 64.8 ps.

The first finished layout failed sign-off's clock-pin slew at TT: 120.3 ps
on the 20 write registers of ``clkbuf_leaf_8_u_buffer.u_gate_b.gclk``,
whose leaf buffer the tree stage had moved out of the channel between banks
B2 and B3 to 49.6 um, 40 um above its loads, which lie beside two SRAMs over
70 um; and 60.6 ps on two registers of a shaper leaf whose loads spread over
91 um. The hold ECO now splits every leaf whose loads span more than 80 um
(``flow/lib/clock_eco.tcl``): five buffers, three for the write registers
and two for the shaper leaf, before the hold repair.

Scan order: clock-gate branch crossings 1,611 to 233, link length 20,242 to
19,430 um, 64 registers moved off links over 40 um. The longest link is
still 199.9 um: it ends at a chain's end flop, which the order keeps, and
no flop of that chain lies nearer to it. The tree stage's slew guard caught
and buffered that link's pin (``u_shaper/m_axis_tdata[1]``, a bracketed
name that release 1.1's guard passed over).

Sign-off
--------

The release pass (``make release NUM_CORES=8 SIGNOFF_CORES=7
SIGNOFF_JOBS=2`` at 6e0c7fa) ended::

  SIGNOFF PASS jute_rsg: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS jute_rsg_1200: 30 passed; not applicable: frozen, antenna, levels, faults

``lock`` passed 3 of 3, ``rebuilt`` 7 of 7 and ``record`` 16 of 16 in each.
A few of sign-off's lines, the same in both grades unless named::

  setup/func/SS      +0.005641 ns at 1.2 GHz, +0.061641 ns at 1.125 GHz
  output_hold/func/FF 0.054808 ns, u_shaper/m_axis_tdata[61]$_SDFFE_PP0P_/QN to m_axis_tdata[61]
  clocks slew/func/TT 35.011 ps (at most 60), 0 of 9016 pins over
  clocks port_skew/func/SS/clk 0.040153 ns (at most 0.04165 at 1.2 GHz, 0.04445 at 1.125 GHz)
  ir drop/VDD 1.5107 % at 1.125 GHz, 1.6106 % at 1.2 GHz (at most 2.5)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 026, 1.2 GHz
     - Run 026, 1.125 GHz
     - Release 1.1 (run 020)
   * - Setup at SS, func
     - +5.6 ps
     - +61.6 ps
     - +4.5 ps
   * - Hold at FF, both modes
     - +7.9 ps
     - +7.9 ps
     - +7.9 ps
   * - Output hold at FF
     - +54.8 ps
     - +54.8 ps
     - +56.3 ps
   * - Power at TT (SRAMs by their Liberty)
     - 66.70 mW
     - 62.59 mW
     - 62.24 mW
   * - Standard-cell power
     - 32.88 mW
     - 30.82 mW
     - 30.47 mW
   * - IR drop, VDD and VSS
     - 1.61% and 1.59%
     - 1.51% and 1.49%
     - 2.04% and 1.41% (SRAMs counted twice)
   * - Placed cells
     - 82,640
     - 82,640
     - 80,562
   * - Hold buffers
     - 2,532
     - 2,532
     - 2,489
   * - SLVT share
     - 1.21%
     - 1.21%
     - 1.88%

Own checks of ``make release`` on the same database: clock-tt (52.1 ps,
0 pins over 60 ps), clock-ff (218.9 ps insertion, 64.8 ps skew),
clock-shift-ff, vt-share (SLVT 1.21%), slice-report (all 2,586 at their
sites), utilization, four-state on the RTL and the netlist and scan-shift
through the 16 chains passed. clock-ss failed (skew 103.6 ps over 80 ps)
and clock-schedule failed on the same rule, so ``make release`` ended with
an error after sign-off; ``make views-checksums`` was run on its own after
it. The hold-buffer census (``make hold-buffers``,
``excerpts/026_hold_buffers.txt``) counts 2,532: 2,189 at the tree stage,
210 at global route and 133 in the ECO, with 1,339 at SRAM data inputs and
713 on scan links.

After it, on the same database: ``make views-bad`` caught 9 of 9 broken
inputs, ``make excerpts-bad`` 7 of 7 and ``make hold-buffers-bad`` passed
its 3 cases. Not run: the rebuild of releases 1.1 and 1.0 in a clone
without the lock.

