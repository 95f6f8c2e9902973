Run 008: first pass to GDS and the whole sign-off
=================================================

The first pass of the frozen RTL (commit e4786a6, LANES = 2) through every stage: synthesis,
floorplan with the outline of ``flow/outline.mk``, placement with scan and register slicing,
clock tree, global and detailed route, the routed-database ECO, fill, GDS, then ``signoff
run`` in both modes and ``make own-checks``. Flow of commit 2a2143a at 8 threads (variant
lanes2), except the ECO stage: its first version lost wires (below), and the figures here
come from the fixed version of commit 2a677a3, run again on the same routed database, with
the finish stage run again after it. Sign-off: ``signoff run signoff/jute_rsg.toml -j 8
--out build/signoff/full008``.

.. image:: 008_final_lanes2.png
   :width: 600

Stages
------

==========================  ========  ========  =========  ======================================
Stage (flow's constraints)  WNS (ps)  TNS (ns)  Hold (ps)  Notes
==========================  ========  ========  =========  ======================================
Detailed placement          -61.1     -1.46     -12.5      17,970 um2, 55%; ideal clock
Clock tree, before repair   -212.9    -21.4     -54.4      propagated clock
Clock tree, after repair    -14.6     -0.01     +9.1       the -14.6 ps path is scan_en to a gate
Global route                -52.3     -15.2     +10.0      0 overflow; scan_en paths lead
Detailed route (extracted)  -29.4     -0.93     -3.0       0 markers after 7 passes, 54 min
ECO (flavour swaps)         -1.6      -0.002    -3.0       197 cells swapped, no wire changed
==========================  ========  ========  =========  ======================================

The flow's constraints leave ``scan_en`` free with the functional input budget, so its fanout
to 9,049 scan-enable pins leads the slack before the ECO; sign-off holds it at 0 in mode func.
Global route used 45.4% of M2 and 38.8% of M3 with the new reserve on those layers (run 007:
42.2% and 36.9% with the platform's flat 0.25), and detailed routing began at 20,588 markers
after its first pass (run 007: 24,105) and ended at 0 (``excerpts/008_grt_congestion.txt``).

Sign-off
--------

Passed: lock, design, bench, coverage, mutants, gatesim (nine runs on the synthesized and on
the final netlist from four starts each), equiv, size, structure, crossings, placement,
macros, grid, routing, antenna (the kit has no antenna rules), power, drc, lvs (traced, since
the kit has no LVS deck), corners, parasitics, clocks, sdc, constrained, exceptions and goals.
Those checks failed only on their own rows in ``signoff/pending``, which the run had still
listed as not run.

Missed:

=============  ============================================================================
Check          Figure and cause
=============  ============================================================================
slack          setup -1.6 ps at SS, 1 of 18,817 endpoints (butterfly result to lane 0's
               first stage); every cell on the path was already at its fastest flavour
electrical     slew at FF: 16 pins at up to 329.6 ps against 320 ps, all on one net where a
               BUFx24 from placement repair drives 158 loads
electrical     port_buffers: 18 scan ports meet a flop directly (the scan ports had no load
               at the floorplan, and repair removed some of the output buffers)
ir             VDD 2.73% (19.1 mV) against 2.5%, in the 10 um channels between facing SRAMs,
               where the 20 um pitch of M7 left only VSS straps (``excerpts/008_ir.txt``)
rtl            5,786 of 9,170 registers differ from the RTL: synthesis re-encoded the engine's
               state register into six bits, which the check cannot map
record         ``runs/signoff.csv`` not yet written
=============  ============================================================================

Figures: power 92.6 mW at TT over the workload run; wire length 551,153 um; 835,392 vias;
86,555 placed cells (11,395 um2); die 222.912 x 148.770 um (33,162.6 um2), 56.7% utilization
by the project's script; hold at FF +2.0 ps in both modes; setup at SS in mode shift +6.46 ns.
Clock latency 250 ps and skew 46.8 ps by sign-off; by ``scripts/clock_report.tcl`` on the
flow's extraction, insertion 298.5 ps and skew 50.8 ps at SS, 208.9 ps and 41.5 ps at FF
(``excerpts/008_clock.txt``). Worst paths: ``excerpts/008_worst_setup.txt`` and
``excerpts/008_worst_hold.txt``.

Own checks (``make -k own-checks``): clock insertion and skew pass at SS and FF, SLVT share
1.43% of 86,555 cells, every sliced register within 2 um of its site (0 over, 0 missing),
four-state passes on the RTL and on the final netlist, and the scan shift passes through all
16 chains of the final netlist.

The first ECO
-------------

The first version of the ECO stage wrote the database of its analysis session. The global
route that the resizer needs in that session had dropped the detailed wires of the 508 nets on
swapped cells, and extraction had dropped the router's patches. Sign-off of that database
(``build/signoff/full``, not kept) showed 508 opens, 23,725 V1 enclosure markers and 6,317
corner-spacing markers on M2 to M4, 22 shapes missing from the GDS, and a setup slack of
+5.5 ps that the missing wires flattered. The stage now applies the same swaps to a fresh
copy of the routed database and fails if any routed net loses its wire; it kept 86,773 of
86,773.

Fixes for the next pass
-----------------------

Each miss above has a fix in commits 2e56f6b and 2a677a3, measured in run 010: the state
encodings kept through synthesis (an RTL change after freeze, for the rtl check), a buffer on
every scan port with a do-not-touch net to it, a slew margin of 10%, and M7 straps at a 10 um
pitch.
