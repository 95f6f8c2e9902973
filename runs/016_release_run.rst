Run 016: release run
====================

Release 1.0 of ``jute_rsg``. The run has two parts, in one clean clone
with build/ linked to an empty folder, 8 threads throughout:

1. **At commit b1549f8:** ``make release NUM_CORES=8 SIGNOFF_CORES=8``,
   then ``make views``. ``make release`` runs the whole flow from
   synthesis to GDS, the hand-off views and their checks,
   ``signoff run --release`` in both modes, ``make own-checks``, and
   ``make views-checksums``. It took 156 min 38 s: synthesis to GDS
   130 min, of which detailed route took 46 min and the second detailed
   route, after the hold ECO, 30 min; the views 7 min; sign-off 17 min;
   the own checks 3 min. The ``make views`` after it found every view up
   to date.
2. **At commit 4a4e286**, in the same checkout and build: the same two
   commands again, then ``make views-bad`` and ``make excerpts-bad``.
   Commit 4a4e286 changes only how ``make views`` copies the layout (its
   record dates set to zero) and adds the excerpt script, so no flow stage
   reran. The views rebuilt the layout copy and its readback, and
   sign-off, the own checks and the checksums ran again on the same
   database.

Both sign-offs ended the same way::

  PASS  lock         2 of 2 items passed
  PASS  rebuilt      7 of 7 items passed
  PASS  record       16 of 16 items passed
  PASS  rtl          7 of 7 items passed, 934 s
  figures: ... setup_slack_ns=0.003494 hold_slack_ns=0.001044 timed_endpoints=46917 ...
  SIGNOFF PASS jute_rsg: 30 passed; not applicable: frozen, antenna, levels, faults

The report's ``release`` field is true and nothing was open:
``signoff/pending`` is empty. Lock was compared this time, because the
clone stood beside the specification's locked limits.

Not applicable, with sign-off's reasons:

- frozen: the configuration freezes nothing.
- antenna: the kit has no antenna rules.
- levels: no macro is a hardened block with a GDS and no netlist.
- faults: no ``[[fault]]`` is listed.

Reproduction of run 015
-----------------------

Run 015 had built its database in a clone that moved between commits
while it ran (``015_closing_run.rst``). Run 016 built everything in one
command from one commit, and gave the same design:

- The global placement's slice sites and scan chain list are byte for byte
  run 015's.
- The clock tree inserted the same 6,640 hold buffers.
- Global route gave the same wire length, 713,085 um.
- The detailed-routed database ``5_2_route.odb`` is byte for byte run 015's.
- The hold ECO again added 17 cells: 16 hold buffers and one net split.
- The final DEF and the final netlist are byte for byte run 015's.
- The final ``.odb`` files differ in their bytes, but the DEF written from
  them is equal. The flow's GDS differs in 1,968 bytes, which are the
  write dates in its structure records. With those dates set to zero
  (``scripts/gds_dates.py``), run 015's layout and run 016's are byte for
  byte the same.
- Every hand-off view is byte for byte run 015's: the netlist, both SPEF
  files, the abstract, both Liberty files, both SDC files, the slice
  report and sites, and the chain list.

So every sign-off and own-check figure of run 016 equals run 015's. The
``record`` check compared the 14 main figures with ``runs/signoff.csv``,
which run 015 wrote, and found each the same.

.. image:: 015_final.png
   :width: 600

The picture is run 015's layout, which run 016 reproduced.

Sign-off figures
----------------

==============================  =========================  =================================
Figure                          Limit                      Run 016
==============================  =========================  =================================
Setup at SS, mode func          0                          +3.5 ps (m_axis_tready to
                                                           u_shaper/m_axis_tdata[10])
Hold at FF, both modes          0                          +1.0 ps (u_buffer.u_bank_a3
                                                           wd_in[55])
Output hold at FF               0                          +53.6 ps
Setup at SS, mode shift         0                          +6.47 ns
Max slew, capacitance           320 ps, Liberty's          304 ps at SS; 15.3 fF of 23.0
Clock latency / skew            (sign-off clocks check)    249 / 54.4 ps at SS
Clock-pin slew at TT            60 ps                      39.7 ps, 0 of 9,016 pins over
Port skew at SS, mode func      44.5 ps                    16.9 ps
Static IR drop, VDD / VSS       2.5%                       2.21% (15.4 mV) / 1.57% (11.0 mV)
Power at TT, workload run       none                       92.5 mW (macros 61.8 mW)
Routing, DRC, LVS (traced)      clean                      clean
Placed cells, cell area         100,000 cells              85,080, 11,159 um2
Utilization                     (reported)                 56.0% of the core
Die area                        33,163 um2 (goal)          33,162.6 um2
Wire length, vias               (reported)                 577,716 um, 839,161
Timed endpoints                 (reported)                 46,917 (18,952 func, 27,965 shift)
Coverage, lines / branches      90% / 90%                  99.6% / 99.4%
Mutants, all / control          85% / 70%                  30 of 30 / 19 of 20
Pilot cycles, M = 1,620         8,000                      6,139
==============================  =========================  =================================

The excerpts ``excerpts/016_*.txt`` were written by ``make excerpts RUN=016
COMMIT=4a4e286`` from this run's build: worst setup and hold paths, global
route congestion, the clock script's reports and the IR tile map.

Own checks
----------

``make own-checks`` passed on the same database, in both parts:

=================================  ==============================  ==========================
Check                              Limit                           Run 016
=================================  ==============================  ==========================
Clock insertion / skew, SS         350 / 80 ps                     317.8 / 72.8 ps
Clock insertion / skew, FF         350 / 80 ps                     235.0 / 70.8 ps (both modes)
Clock-pin slew, TT                 60 ps                           47.7 ps
SLVT share                         28% of cells                    1.85% of 85,080
Sliced registers                   within 2 um of their sites      2,586, largest 0.000 um
Four-state reset check             no unknown control output       passes, RTL and netlist
Scan shift through 16 chains       passes                          passes, all 16 chains
=================================  ==============================  ==========================

Views
-----

``make views`` checks, in run 016:

- Abstract readback: 233 signal pins compared with the layout, the
  database and the interface document; VDD and VSS each have 24 pin
  shapes on M9 holding the 72 feed points; obstructions on M1 to M9.
  Passes.
- Liberty against flat timing: 566 arcs at each corner, worst difference
  1.20 ps at SS and 0.82 ps at FF, none over the tolerance of 1 ps or 1%,
  none unmatched.
- Slice displacement: 2,586 registers, none missing, none over 2 um,
  largest 0.000 um.
- Chain list: 16 chains of 9,016 flops traced in the database, equal to
  the flow's list.

``make views-bad`` and ``make excerpts-bad`` ran after the second part, and
each broken input failed as it must. ``make views-bad`` caught 9 of 9:

- a moved pin, a wider block and a missing layout in the readback;
- an eased setup arc and a missing model in the Liberty check;
- a dropped flop in the chain list;
- missing sites in the slice report;
- a cut layout for ``scripts/gds_dates.py``;
- a missing database for ``make views``.

``make excerpts-bad`` caught 5 of 5.

``make views-checksums`` gave the same sums for the netlist and both SPEF
files in both parts. The layout's sum changed between the parts:

- In the first part, the layout copy still carried its write dates.
- In the second, those dates are zero, and the sum is the one in the
  README's release section.
- Run 015's layout, with its dates set to zero the same way, has that
  same sum.

What went unchecked
-------------------

- The drc check ran the deck on 69 of the die's 345 windows, as sign-off
  samples them.
- LVS is traced. The kit has no LVS deck, so the GDS's metal and vias were
  traced to the cells' pins, and no device was extracted.
- The SRAMs have a typical timing view only, so paths through them are
  estimates. Their power is the specification's 3 mW each.
- Power leaves out glitches.
- The rtl check rests 18 of 28,461 compare points on random cycles, not a
  proof: the same points as in run 015.
- Equivalence and the rtl check compare with scan_en and test_mode at 0
  only. The scan path is covered by the scan shift simulation.
- Run 015's picture stands for this run; no new picture was drawn, since
  the layouts are the same.
