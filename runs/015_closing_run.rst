Run 015: closing run
====================

``make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` on a clean clone, with
build/ linked to an empty folder. The clone was taken at commit 79bf3d3 and ran synthesis to
detailed route there and at the commits that followed while it ran: cf4ac91 changes only the
clock tree stage's script, and cccc6f3, 3dd79ff and eb91170 change only the stages after
detailed route. Each stage reruns when the content of its inputs changes, so every result
comes from the committed files of eb91170, and only the stages whose inputs changed ran again.

The first ECO attempt, at cccc6f3, ended in the hold ECO with four markers against a net it
held as special (commit 3dd79ff makes the stage retry with such nets released). A retry
started by hand with that net released was superseded: ``make signoff`` at 3dd79ff ran the
ECO stage again from its start, whose first attempt passed, then finish and sign-off. That
sign-off (run 015a below) passed every check but routing and drc, which found four
corner-spacing markers on M3 and M4 beside the hold ECO's nets that the router had not
reported, and the four pending rows that it found stale. Commit eb91170 adds a detailed
route over the finished wiring with every net free (``flow/lib/route_clean.tcl``), which
cleared them, and removes the rows. ``make signoff`` at eb91170 ran that stage, finish,
sign-off and the own checks.

.. image:: 015_final.png
   :width: 600

Stages
------

==========================  ========  ========  =========  ======================================
Stage (flow's constraints)  WNS (ps)  TNS (ns)  Hold (ps)  Notes
==========================  ========  ========  =========  ======================================
Detailed placement          -84.0     -5.25     -10.8      82,658 cells, 17,640 um2, 54%
Clock tree, after repair    -1.2      -0.004    -4.8       6,640 hold buffers; 6 tree cells moved
Global route, full repair   -4.1      -0.012    +10.0      0 overflow, M2 46.4%, M3 39.4%
Detailed route (extracted)  -7.3      -0.042    +1.1       0 markers after 4 passes, 50 min
ECO (flavour swaps)         +1.4      0         +1.1       21 cells swapped, 85,686 nets kept
Hold and slew ECO           +4.1      0         +1.1       1 net split, 16 hold buffers, 10 min
Detailed route, all nets    n/a       n/a       n/a        0 markers after 3 passes, 25 min
==========================  ========  ========  =========  ======================================

Sign-off
--------

The final sign-off ended in these lines::

  PASS  electrical   13 of 13 items passed, 142 s
  PASS  slack        36 of 36 items passed, 143 s
  PASS  clocks       10 of 10 items passed, 306 s
  PASS  routing      6 of 6 items passed, 492 s
  PASS  ir           2 of 2 items passed, 611 s
  PASS  drc          3 of 3 items passed, 679 s
  PASS  rtl          7 of 7 items passed, 852 s
  figures: ... setup_slack_ns=0.003494 hold_slack_ns=0.001044 timed_endpoints=46917 ...
  SIGNOFF PASS jute_rsg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable because the clone had no shared lock beside it; the project's
``signoff/jute_rsg.limits.toml`` is the locked file, and ``signoff lock`` in the working
checkout reported LOCK PASS. The run wrote ``runs/signoff.csv``.

=========================  =====================  =====================  =====================
Figure                     Run 010                Run 015a               Run 015
=========================  =====================  =====================  =====================
Setup at SS, mode func     +3.9 ps                +3.7 ps                +3.5 ps
Hold at FF, both modes     -3.7 ps (6 endpoints)  +1.1 ps                +1.0 ps
Setup at SS, mode shift    +6.48 ns               +6.47 ns               +6.47 ns
Max slew (limit 320 ps)    504 ps at SS           passes                 304 ps at SS
Clock slew (limit 60 ps)   64.2 ps at TT          passes                 39.7 ps at TT
Clock latency / skew       241 / 54.1 ps          249 / 54.3 ps          249 / 54.4 ps
rtl, registers             408 differ             pass                   pass
Static IR drop, VDD        2.48% (17.4 mV)        2.21% (15.4 mV)        2.21% (15.4 mV)
Static IR drop, VSS        1.81% (12.7 mV)        1.57% (11.0 mV)        1.57% (11.0 mV)
Routing, drc               clean                  4 corner-spacing       clean
Power at TT, workload run  93.2 mW                92.5 mW                92.5 mW
Placed cells, cell area    88,076, 11,580 um2     85,080, 11,159 um2     85,080, 11,159 um2
Wire length, vias          569,521 um, 846,686    577,716 um, 839,176    577,716 um, 839,161
=========================  =====================  =====================  =====================

Classes of run 010's misses
---------------------------

**rtl check.** Run 010 had 408 of 9,424 registers differing, because synthesis had
narrowed the butterfly's carry rows by their constant bits and renamed the flops by their
place in the narrowed word. Synthesis now maps the RTL's arrays to flip-flops before any
memory optimization (commit 9162338). In run 015 the rtl check passes: every register's next state, clock and reset are proved
equal to the RTL but 18 of 28,461 compare points, which rest on 64 random runs of 20,000
cycles (listed under What went unchecked).

**Max slew.** Run 010's 504 ps at SS came from one AO21x1 of the fill writer's odd word
counter, driving 17 loads 110 um away. The flow's repair never saw it because timing analysis
held the net constant: the word counter is a kept module, its split and advance_single
inputs are tied at the parent, and the logic behind them evaluated to a constant 0
(``report_disabled_edges`` lists the AO21's arcs as constant). repair_design passes over such
nets, and ``report_check_types`` in the same session still showed 492 to 504 ps. Synthesis now
propagates constants across the kept boundaries (``SYNTH_OPT_HIER``), which removed that logic
(the odd word counter from 282 to 171 um2, the netlist by 3.1%). After the tree's repair, any
net still over its limit gets a buffer beside its driver, and the stage fails if one stays
over (none in run 015). A second kind came up in run 013: a BUFx24 on the scan enables of 101
flops, under the limit on global-route estimates and at 335 ps once extracted. The hold ECO
on the routed database now splits every net over its limit on the extracted parasitics (one
net in run 015). Run 015: 0 pins over at every corner and mode, the worst 304 ps at SS (u_engine/place17688/A).

**Clock-pin slew.** Run 010 had one register clock pin at 64.2 ps at TT: the tree builder
had chosen clusters of 20 sinks within 50 um, and one bank register 70 um from its leaf
buffer. The clusters are now bounded to 20 sinks within 35 um. The clock script checks every
clock pin's slew at TT against 60 ps whether or not the constraints set a limit (``make
clock-tt``); on run 010's database it fails as it must (64.2 ps), and its bad-input test
catches a 1 ps limit and a starved leaf. Run 015: 39.7 ps at TT at sign-off (u_buffer.bank_wdata[65]), and 47.7 ps at TT (0 of 9,033 pins over) by the
clock script.

**Hold at FF.** Run 010's six misses of -3.7 ps were scan links from the ungated register tree
into gated leaves that the tree clocked about 35 ps later, and SRAM data inputs. The chain
order follows placement, not the clock-gate branches, so such links are spread over every
chain. Reordering the chains by branch would change every chain list and the scan-shift test,
and was not done. The misses are mended where they are: the hold ECO repairs hold at FF to
6 ps (8 ps on port paths) on the extracted parasitics with delay buffers, places only those,
keeps every sliced register at its site and checks that no other cell moved, and routes only
the nets whose pins changed. In run 015 detailed routing left hold at +1.1 ps, and the hold ECO added 16 BUFx2 and took
the endpoints under its aim from 18 to 2, keeping setup at +4.1 ps on its own view. The
worst endpoint, an SRAM data input (u_buffer.u_bank_a3 wd_in[55]), stayed at +1.0 ps at
sign-off in both modes, short of the 6 ps aim; the ECO reported it with FLW-0954. The ports
keep at least 19.7 ps at FF (inputs) and 53.6 ps (outputs).

**Setup margin.** The worst path of run 010 ran from m_axis_tready through a BUFx24 of
fanout 65. Run 015's worst setup path is the same (+3.5 ps at SS), so it was left as it is: no RTL
change was made, and the hold ECO did not make it negative.

**IR drop.** Run 010 dropped 17.4 mV (2.48%) on VDD in the channels between facing SRAMs,
worst at a BUFx12f tree buffer. Soft blockages now cover the whole channels, the tree's cells
that land in a channel move out beyond its end, and each SRAM clock buffer sits at its
macro's middle height, away from the channel's outer end where the nearest M8 strap of VDD is
14 um away (run 013 showed both effects). Run 015: VDD 2.21% (15.4 mV) and VSS 1.57% (11.0 mV), both worst at an SRAM clock buffer in
the middle of a channel (143.6, 21.9 um), within the 2.25% aimed at. The tile map is in
``excerpts/015_ir.txt``.

Own checks
----------

``make own-checks`` on the same database (``excerpts/015_clock.txt``):

=================================  ==============================  ==========================
Check                              Limit                           Run 015
=================================  ==============================  ==========================
Clock insertion / skew, SS         350 / 80 ps                     317.8 / 72.8 ps
Clock insertion / skew, FF         350 / 80 ps                     235.0 / 70.8 ps (both modes)
Clock-pin slew, TT                 60 ps                           47.7 ps
SLVT share                         28% of cells                    1.85% of 85,080
Sliced registers                   within 2 um of their sites      2,586, largest 0.000 um
Utilization                        (reported)                      56.0% of the core
Four-state reset check             no unknown control output       passes, RTL and netlist
Scan shift through 16 chains       passes                          passes, all 16 chains
=================================  ==============================  ==========================

The skew grew from 57.6 ps in run 010 to 72.8 ps at SS because the SRAM clock buffers now
sit at the macros' middle height, about 20 um of wire from the pins, which makes the macros
the latest sinks (287.9 to 317.8 ps at SS against 245.0 to 304.8 ps for the flops).

What went unchecked
-------------------

- The drc check ran the deck on 69 of the die's 345 windows, as sign-off samples them.
- LVS is traced: the kit has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins and no device was extracted. The kit has no antenna rules.
- The SRAMs have a typical timing view only, so paths through them are estimates, and their
  power is the specification's 3 mW each. Power leaves out glitches.
- The rtl check rests 18 of 28,461 compare points on 64 random runs of 20,000 cycles instead
  of a proof: bit 0 of the lengths held in the packet unit, its queue and the engine, bit 0
  of every 16-bit sample in the fill writer's request words, and two engine address bits.
  These are registers whose logic synthesis may have simplified with a property of the
  reachable states (every valid length is even); that was not proven here.
- Equivalence and the rtl check compare with scan_en and test_mode at 0 only. The scan path
  is covered by the scan shift simulation through all 16 chains.
- The hand-off views were not committed and are not compared by sign-off (``rebuilt`` is
  N/A).
