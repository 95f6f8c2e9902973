Run 013: trial pass of the closure flow
=======================================

A pass to GDS with the fixes for run 010's misses in place, made to see what they gave
before the closing run: synthesis with constants propagated across kept modules
(``SYNTH_OPT_HIER``), a slew guard after the tree's repair, leaf clusters of at most 35 um,
and soft blockages over the whole channels between facing SRAMs. The flow is that of commit
49f1503 through detailed route (variant pass4, 8 threads). The flavour-swap ECO and the
finish ran by hand with the same scripts, after a later change to ``flow/config.mk`` had made
``make`` rebuild the early stages of the variant. Sign-off ran only the checks that the
fixes touch: ``signoff run signoff/jute_rsg.toml -D variant=pass4 -j 4 --only
parasitics,corners,slack,electrical,clocks,power,ir,rtl,placement,goals --out
build/signoff/run013``. No hold ECO ran.

==========================  ========  ========  =========  ======================================
Stage (flow's constraints)  WNS (ps)  TNS (ns)  Hold (ps)  Notes
==========================  ========  ========  =========  ======================================
Detailed placement          -84.4     -5.18     -11.1      82,658 cells, 17,640 um2, 54%
Clock tree, after repair    -2.0      -0.006    +4.8       5,900 hold buffers; 0 nets over slew
Global route, full repair   -2.3      0         +10.0      0 overflow, M2 46.1%, M3 39.1%
Detailed route (extracted)  -11.5     -0.024    -0.2       0 markers after its passes, 53 min
ECO (flavour swaps)         +4.5      0         -0.2       45 cells swapped, 85,271 nets kept
==========================  ========  ========  =========  ======================================

=========================  =====================  =====================
Figure (sign-off)          Run 010                Run 013
=========================  =====================  =====================
Setup at SS, mode func     +3.9 ps                +4.5 ps
Hold at FF, both modes     -3.7 ps (6 endpoints)  -0.2 ps (1 endpoint, an SRAM wd_in pin)
Max slew (limit 320 ps)    504 ps at SS, 26 pins  335 ps at SS, 32 pins, 362 ps at FF
Clock slew (limit 60 ps)   64.2 ps at TT          passes
rtl                        408 registers differ   passes, 18 of 28,461 points on random cycles
Static IR drop, VDD        2.48% (17.4 mV)        **2.72% (19.0 mV)**
Power at TT, workload run  93.2 mW                92.5 mW
Cell area                  11,580 um2             11,127 um2
=========================  =====================  =====================

What it showed
--------------

The constant net of run 010 is gone. With constants propagated, synthesis folded the word
counters' tied inputs (the odd word counter shrank from 282 to 171 um2, the whole netlist by
3.1%), and the slew guard after the tree found no net to buffer. The rtl check passes its
registers item. The clock-pin slew passes with the bounded clusters.

A new slew miss came from routing. A BUFx24 drives the scan enables of 101 butterfly flops in
one column of 20 um. Global route estimated it under the limit, and the extracted parasitics
gave 335 ps at SS and 362 ps at FF. The fix is in the hold ECO on the routed database, which
now splits any net that is over its limit on the extracted parasitics. Tried by hand on this
database, one buffer for the farther half of the loads cleared the net.

The IR drop got worse, though the channels' middles fell from 12 to 17 mV to about 10 mV. The
worst points were now single clock cells: a BUFx12f tree buffer and a dummy load that the
tree builder had put in the mouth of a channel (19.0 mV at 142.8, 108.8 um), and the SRAM
clock buffers, which sat beside the macros' clock pins at the outer ends of the channels,
where the nearest M8 strap of VDD is 14 um away (15 to 17 mV). The fix moves the tree's cells
out of the channels after the tree is built and puts each SRAM clock buffer at its macro's
middle height (commit cf4ac91).

Not run here: the hold ECO, drc, lvs, routing, antenna, the bench and the other checks that
the changes do not touch, and the project's own checks.
