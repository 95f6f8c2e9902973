Run 019: trials of the clock schedule and the scan order, to global route
=========================================================================

Two trials of the clock schedule around the SRAMs and of the scan order by
clock arrival, judged at the tree stage and at global route only, where the
buffer counts and clock arrivals hold and the slack does not (design review
CS-2). Both started from run 016's placed database in a copy of its build
folder, 8 threads, with ``make global_route``; synthesis, floorplan and
placement did not rerun. The second trial's code is that of commit 736283d
but for two bounds of the schedule check that it only reported (the SRAM
window counted from the tree stage's skew aim, and the write lead of
-12 ps). Its hold-buffer classes come from ``scripts/hold_buffers.tcl``
with parasitics estimated from the placement, on the tree stage's database.

Trial 1: SRAM branch as early as the floor
------------------------------------------

The SRAM clock pins went on their own branch from the clock pin, with delay
buffers at its head until the earliest SRAM pin passed a fixed floor of
234 ps at SS; one delay buffer after each write clock gate.

- SRAM pins at 238.2 to 260.5 ps at SS against registers at 267.3 to
  330.5 ps: skew 92.3 ps, over the limit. The latest registers were those
  of the shaper's gated branch, whose tree below the gate is about 180 ps
  deep (up to 330.6 ps, while 95% of all registers are under 304.1 ps).
- The tree stage inserted 1,942 hold buffers against 6,640 in run 016, and
  the scan order brought the clock-gate branch crossings from 1,688 to 177.

So the floor must follow the latest register: the schedule now counts it
from the latest register less the skew aim.

Trial 2: the schedule of commit 736283d
---------------------------------------

=========================  ==========================  ==========================
Group                      SS late, min to max (ps)    FF early, min to max (ps)
=========================  ==========================  ==========================
SRAM pins, as built        193.3 to 215.6              131.9 to 149.0
SRAM pins, scheduled       261.7 to 267.6              170.3 to 174.1
Write registers, built     273.3 to 305.3              155.7 to 179.9
Write registers, sched.    291.4 to 331.1              167.4 to 196.4
Other registers            267.3 to 330.5              156.2 to 206.0
=========================  ==========================  ==========================

The schedule added 3 delay buffers after the write clock gates, 3 at the
head of the SRAM branch and 16 in front of single SRAM buffers. Skew at SS
was 69.4 ps over all three groups, against the aim of 72 ps; the write
registers' earliest early arrival at FF came 6.7 ps before the latest SRAM
pin. The scan order left 191 branch crossings of 1,688 and a link length of
19,932 um against 20,901 um; no link rises more than 22.3 ps in clock
arrival (the end flop's link), against 42.3 ps before.

=============================  ==================  ==================
Figure                         Run 016             Trial 2
=============================  ==================  ==================
Hold endpoints, tree stage     2,395               1,160
Hold buffers, tree stage       6,640               2,092
  SRAM inputs                  3,354               1,398
  scan links                   3,060               444
  register data pins           226                 250
Hold buffers, global route     347                 205
Setup after global route (ps)  -0.98               +0.09 (estimated)
Hold after global route (ps)   +10.0               +10.0 (estimated)
Overflow at global route       0                   0
Wirelength at global route     713,085 um          706,590 um
=============================  ==================  ==================

The SRAM inputs keep about 2.5 buffers a data pin: the SRAM branch leaves
the register tree at the clock pin, so the common path's pessimism credit is
small, and the write registers' own spread (40 ps at SS) puts the earliest
of them before the SRAM pins. That stays as it is: both repairs together
come to about a third of run 016's 7,003.

Not run here: detailed route, the ECOs, extraction and sign-off. The slack
figures above are the flow's estimates and are not sign-off's.
