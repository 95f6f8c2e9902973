Run 010: second pass to GDS, with the fixes of run 008
======================================================

The second full pass, on the RTL of commit 2e56f6b (the frozen RTL with the state encodings
kept through synthesis, the one change after freeze) and the flow of commit 00d7d38, at 8
threads. It carries every fix that run 008's sign-off called for: an ECO stage that keeps the
routed wires, a buffer on every scan port, a slew margin of 10%, M7 straps at a 10 um pitch,
and full setup repair at global route. Sign-off: ``signoff run signoff/jute_rsg.toml -D
variant=pass3 -j 8 --record --out build/signoff/run010``, then ``make -k own-checks
FLOW_VARIANT=pass3``. Views: ``make views FLOW_VARIANT=pass3`` wrote all twelve views in 6 min 46 s.

.. image:: 010_final.png
   :width: 600

How the pass went
-----------------

A first attempt (variant pass2) kept the flow's bound of -300 ps on setup repair at global
route. Its tree stage met setup within 1.3 ps on placement parasitics, but global route then
read -92.5 ps, on a path from the fill writer's bank register through the ready signal to a
fanout of 67 data enables. Detailed routing of that attempt was stopped after its first pass.
The tree of that attempt was routed again globally with full setup repair (variant pass3,
commit 00d7d38), which reached -5.5 ps, TNS -9.3 ps, with no overflow, and went on to GDS.

==========================  ========  ========  =========  ======================================
Stage (flow's constraints)  WNS (ps)  TNS (ns)  Hold (ps)  Notes
==========================  ========  ========  =========  ======================================
Detailed placement          -111.8    -6.15     -12.5      ideal clock; fill word counter leads
Clock tree, after repair    -1.3      -0.001    +7.2       propagated clock
Global route, full repair   -5.5      -0.009    +9.5       0 overflow, M2 47.6%, M3 39.6%
Detailed route (extracted)  -0.7      -0.001    -3.7       0 markers after 7 passes, 54 min
ECO (flavour swaps)         +4.9      0         -3.7       6 cells swapped, 88,271 nets kept
==========================  ========  ========  =========  ======================================

Sign-off
--------

Passed: lock, design, bench, coverage, mutants, gatesim, equiv, size, structure, crossings,
placement, macros, grid, routing, antenna (the kit has no antenna rules), power, ir, drc (the
deck ran on 69 of the die's 345 windows, as sign-off samples them), lvs (traced), corners,
parasitics, sdc, constrained, exceptions and goals. These failed in the run only on rows of
``signoff/pending`` that the run had made stale; the rows are now removed. The run wrote
``runs/signoff.csv``.

=========================  =====================  =====================
Figure                     Run 008                Run 010
=========================  =====================  =====================
Setup at SS, mode func     -1.6 ps                +3.9 ps
Hold at FF, both modes     +2.0 ps                -3.7 ps (6 endpoints)
Setup at SS, mode shift    +6.46 ns               +6.48 ns
Static IR drop, VDD        2.73% (19.1 mV)        2.48% (17.4 mV)
Static IR drop, VSS        1.93% (13.5 mV)        1.81% (12.7 mV)
Power at TT, workload run  92.6 mW                93.2 mW
Max slew (limit 320 ps)    330 ps at FF, 16 pins  504 ps at SS, 26 pins
Clock slew (limit 60 ps)   27.3 ps                64.2 ps at TT, 1 pin
Clock latency / skew       250 / 46.8 ps          241 / 54.1 ps
Scan ports without buffer  18                     0
rtl, registers differing   5,786 of 9,170         408 of 9,424
Placed cells, cell area    86,555, 11,395 um2     88,076, 11,580 um2
Wire length, vias          551,153 um, 835,392    569,521 um, 846,686
=========================  =====================  =====================

Remaining misses, with causes and fixes (``signoff/pending``):

- Hold at FF, -3.7 ps on 6 endpoints in both modes, the worst a scan link. Detailed
  routing moved these paths under the flow's 10 ps hold margin, and the ECO stage only swaps
  flavours for setup. Fix: a hold ECO with buffers and incremental routing.
- Max slew: one AO21x1 of the fill writer's odd word counter drives 17 loads at 504 ps at
  SS. The net is the same from placement on, and the flow's repair never flagged it; why the
  flow's slew and sign-off's differ here is not yet found.
- Clock slew: one register clock pin at 64.2 ps at TT. The project's clock script checks
  slew only against a limit in the constraints, which set none, so it did not see this.
- rtl: 408 registers, from the synthesis naming of narrowed carry rows. Commit 9162338 maps
  the arrays before memory optimization; the rtl check on that synthesis passes its
  registers item (25 of 28,530 points rest on random cycles), but no routed pass uses it yet.

Own checks (``make -k own-checks``): clock insertion 298.4 ps and skew 57.6 ps at SS, 216.3 ps
and 54.8 ps at FF (``excerpts/010_clock.txt``); SLVT share 2.41% of 88,076 cells; all 2,586
sliced registers at their sites (largest displacement 0.000 um); four-state passes on the RTL
and the final netlist; scan shift passes through all 16 chains of the final netlist.
Utilization 57.3% of the core (cells, taps and macros).

Excerpts: ``excerpts/010_grt_congestion.txt``, ``excerpts/010_worst_setup.txt``,
``excerpts/010_worst_hold.txt``, ``excerpts/010_clock.txt``, ``excerpts/010_ir.txt``.

Not checked in this run: the flow's memory mapping of commit 9162338 beyond synthesis.
