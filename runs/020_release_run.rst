Run 020: release run of release 1.1
====================================

Release 1.1 of ``jute_rsg``: the same RTL and outline as release 1.0, with
the clock schedule around the SRAMs, the scan chains ordered by clock
arrival, the eco stage's setup repair against the extracted tree's port
budgets, and a slew stage after the last detailed route. The run has three
parts, in one clean clone (``/work/rel11``) with build/ linked to an empty
folder, 8 threads throughout:

1. **At commit 7ee47c7** (07:37 to 11:12): ``make signoff NUM_CORES=8
   SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``. It built everything from
   synthesis to GDS and the views, ran sign-off in both modes and wrote
   ``runs/signoff.csv``. Synthesis to the end of the last detailed route
   took 183 min: the tree stage 9 min, global route 11 min, detailed route
   56 min (CI shared the machine for 16 min of it), the hold ECO 46 min
   (below), the last detailed route 39 min. Sign-off ended SIGNOFF FAIL on
   two checks, with 27 passed:

   - ``rebuilt``: 2 of 7, since the committed views under ``release/``
     were still release 1.0's.
   - ``electrical``: 11 of 13. One pin, the input of a buffer that the hold
     ECO had put at the far end of a long scan link
     (``u_engine/zero_delay[10]`` to a flop of the bin reader), read
     325.9 ps of slew at SS against 320 ps, in both modes.

   Every other check passed, and ``make own-checks`` passed on the same
   database.
2. **At commits af6fdd0 and a93697a** (11:15 to 11:34): the slew stage
   (``flow/lib/slew_eco.tcl``) between the last detailed route and the
   finish, then ``make finish views`` in the same checkout. Only the slew
   stage and the finish reran. The stage swapped, on the routed wiring,
   ``u_engine/zero_delay[10]`` from LVT to SLVT (no pin over 300 ps after
   it) and the output buffers of 14 outputs under 57 ps of hold at FF from
   LVT to RVT (the worst output hold in the flow's timing from 53.39 to
   56.93 ps), with setup at SS +4.54 ps and hold at FF +7.95 ps before and
   after, and all 81,185 routed nets kept.
3. **At commit a04905d**, the release commit, which adds the views rebuilt
   in part 2 under ``release/`` and the ``runs/signoff.csv`` of part 1:
   ``make release NUM_CORES=8 SIGNOFF_CORES=8`` in the same checkout, then
   the checks below. No flow stage reran.

Part 3 ended like this::

  PASS  lock         3 of 3 items passed
  PASS  rebuilt      7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS jute_rsg: 30 passed; not applicable: frozen, antenna, levels, faults

The report's ``release`` field is true and nothing was open:
``signoff/pending`` is empty. Lock was compared, because the clone stood
beside the specification's locked limits; ``record`` compared the main
figures with the ``runs/signoff.csv`` of part 1, which the slew stage had
not moved by more than 2%. ``make own-checks`` passed on the same database,
and so did ``make views`` (every view up to date), ``make views-bad``,
``make excerpts-bad`` and ``make hold-buffers-bad`` after it.

Not applicable, with sign-off's reasons: frozen (the configuration freezes
nothing), antenna (the kit has no antenna rules), levels (no macro is a
hardened block) and faults (no ``[[fault]]`` is listed).

The flow stage by stage
-----------------------

=====================================  ==========  ==========  ============================
Stage (the flow's timing)              Setup (ps)  Hold (ps)   Notes
=====================================  ==========  ==========  ============================
Tree stage, after repair (estimated)   -0.45       -8.44       2,092 hold buffers
Global route, after repair (est.)      +0.09       +10.0       205 hold buffers, 0 overflow
ECO, flavour swaps (extracted)         -11.82 to   +0.23       45 cells swapped; budgets
                                       +5.05                   from the extracted tree
Hold ECO (extracted)                   +4.43       +8.01       192 hold buffers, 2 splits
Slew stage (extracted)                 +4.54       +7.95       15 flavour swaps
=====================================  ==========  ==========  ============================

The tree stage and global route repeated run 019's second trial exactly
(the same schedule, the same 2,092 and 205 hold buffers, the same wire
length of 706,590 um), since both started from the same placement.

The hold ECO's first attempt ended with four detailed-route markers
against nets it had held, and stopped (FLW-0948); the flow ran it again
with those nets routed anew, as it is written to, and the second attempt
passed in 18 min 40 s. The tree stage's slew guard passed over 38 pins
whose names hold brackets (FLW-0913: it looks the reported names up
without the database's escapes); global route's repair buffered those
nets, and sign-off's slew check passed them.

Clock schedule
--------------

The schedule check (``make clock-schedule``) on the final database with the
flow's extraction, late arrival at SS and early arrival at FF, in ps:

===============  ======================  ======================
Group            SS late, min to max     FF early, min to max
===============  ======================  ======================
SRAM clock pins  231.0 to 236.4          149.5 to 155.9
Write registers  269.2 to 302.0          154.3 to 178.6
Other registers  248.9 to 302.4          145.6 to 189.0
===============  ======================  ======================

Skew over all three groups 71.5 ps at SS (limit 80), the SRAM pins within
18 ps of the window's floor, the write registers' earliest early arrival
1.6 ps before the latest SRAM pin's (rule: at most 12 ps before). The
tree stage had built 3 delay buffers after the write clock gates, 3 at the
head of the SRAM branch and 16 in front of single SRAM buffers.

Hold buffers
------------

``make hold-buffers`` on the final database (``excerpts/020_hold_buffers.txt``),
against ``scripts/hold_buffers.tcl`` on run 016's
(``excerpts/016_hold_buffers.txt``):

================================  ======  ======  ======  ======  ============
Endpoint class                    Tree    GRT     ECO     Total   Run 016
================================  ======  ======  ======  ======  ============
SRAM data                         1,237   66      22      1,325   2,917
SRAM address                      135     2       1       138     384
SRAM enables                      26      2       0       28      80
Scan link within one branch       284     85      118     487     520
Scan link across branches         160     26      23      209     2,867
Register data pin                 118     24      28      170     103
Register data pin from an input   132     0       0       132     132
Output port                       0       0       0       0       0
**Total**                         2,092   205     192     2,489   7,003
================================  ======  ======  ======  ======  ============

2,489 hold buffers, 35.5% of release 1.0's 7,003. The SRAM inputs keep
about 2.5 buffers a data pin: their branch leaves the register tree at the
clock pin, so little of its path is common with the launching registers',
and the write registers' own spread (33 ps at SS) puts the earliest of them
before the SRAM pins. The ECO added more than in 1.0 (192 against 16)
because it aims at 11 ps instead of 6.

Sign-off and own-check figures
------------------------------

==============================  ==================  =================================  =============================
Figure                          Limit               Run 020 (release 1.1)              Run 016 (release 1.0)
==============================  ==================  =================================  =============================
Setup at SS, mode func          0; 1.1: +3.5 ps     +4.5 ps (butterfly, stage 2 to 3)  +3.5 ps (m_axis_tready)
Hold at FF, both modes          0; 1.1: +6 ps       +7.9 ps (u_bank_a0 wd_in[26])      +1.0 ps (u_bank_a3 wd_in[55])
Output hold at FF               1.1: +53.6 ps       +56.3 ps (m_axis_tdata[50])        +53.6 ps
Input hold at FF (views check)  1.1: +19.7 ps       +22.0 ps (s_axis_tvalid)           +19.7 ps (s_axis_tdata[5])
Setup at SS, mode shift         0                   +6.48 ns                           +6.47 ns
Max slew at SS                  320 ps              296 ps                             304 ps
Max capacitance                 23 fF (Liberty)     14.1 fF                            15.3 fF
Clock latency / skew, sign-off  sign-off's          252 / 50.2 ps at SS                249 / 54.4 ps at SS
Clock-pin slew at TT            60 ps               41.3 ps; own script 44.8 ps        39.7 ps; own script 47.7 ps
Insertion / skew at SS, own     350 / 80 ps         302.4 / 71.5 ps                    317.8 / 72.8 ps
Insertion / skew at FF, own     350 / 80 ps         221.7 / 53.3 ps                    235.0 / 70.8 ps
Port skew at SS, mode func      44.5 ps             27.6 ps                            16.9 ps
Static IR drop, VDD             2.5%; aim 2.25%     2.04% (14.3 mV)                    2.21% (15.4 mV)
Static IR drop, VSS             2.5%; aim 2.25%     1.41% (9.9 mV)                     1.57% (11.0 mV)
Power at TT, workload run       1.1: under 92.5 mW  92.24 mW                           92.48 mW
Hold buffers, three repairs     1.1: 3,501          2,489                              7,003
Placed cells                    1.1: 82,000         80,562                             85,080
Cell area                       (reported)          10,836 um2                         11,159 um2
Utilization                     (reported)          55.0% of the core                  56.0%
Die area                        33,163 um2 (goal)   33,162.6 um2                       33,162.6 um2
Wire length, vias               (reported)          574,240 um, 813,596                577,716 um, 839,161
SLVT share                      28% of cells        1.88%                              1.85%
Sliced registers                within 2 um         2,586, largest 0.000 um            2,586, largest 0.000 um
Routing, DRC, LVS (traced)      clean               clean                              clean
Coverage, lines / branches      90% / 90%           99.6% / 99.4%                      99.6% / 99.4%
Mutants, all / control          85% / 70%           30 of 30 / 19 of 20                30 of 30 / 19 of 20
Pilot cycles, M = 1,620         8,000               6,139                              6,139
==============================  ==================  =================================  =============================

Power by kind, run 020 against run 016: combinational 11.69 against
12.17 mW (the hold buffers removed), clock 7.82 against 7.62 mW (the SRAM
branch and the schedule's 22 delay buffers), sequential 10.95 against
10.93 mW, leakage 1.38 mW in both, the SRAMs 61.77 mW in both: 0.25 mW
less in all.

The checksums of the large views (``make views-checksums``) are in the
README's release section.

The excerpts ``excerpts/020_*.txt`` were written by ``make excerpts RUN=020
COMMIT=a04905d`` from this run's build: worst setup and hold paths, global
route congestion, the clock script's reports with the schedule's groups,
and the IR tile map.

.. image:: 020_final.png
   :width: 600

What went unchecked
-------------------

- The drc check ran the deck on sign-off's sampled windows, not the whole
  die.
- LVS is traced. The kit has no LVS deck, so the GDS's metal and vias were
  traced to the cells' pins, and no device was extracted.
- The SRAMs have a typical timing view only, so paths through them are
  estimates, and sign-off puts a 10% derate on them. Their power is the
  specification's 3 mW each.
- Power leaves out glitches.
- Equivalence and the rtl check compare with scan_en and test_mode at 0
  only. The scan path is covered by the scan shift simulation through all
  16 chains.
- The tree stage's slew guard skipped 38 pins (above); its lookup is not
  fixed in this release, since the tree stage is an input of every later
  stage.
