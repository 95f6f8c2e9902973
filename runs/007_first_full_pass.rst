Run 007: first pass through the clock tree and global route
===========================================================

The first pass beyond placement used the RTL of commit 975853c at LANES = 2, from before the
pipelining of runs 004 and 005, with the clock tree, global route and detailed route stages
of commit de94cbe, at 8 threads. Its purpose was to give every stage a figure, so its slack is
that of the older RTL.

Results
-------

==========================  ==========  ==========  =========  ==================
Stage                       WNS (ps)    TNS (ns)    Hold (ps)  Area, utilization
==========================  ==========  ==========  =========  ==================
Detailed placement          -240.6      -288.0      -12.6      18,062 um2, 57%
Clock tree, before repair   -418.2      -368.3      -66.5      n/a
Clock tree, after repair    -255.1      -280.2      +3.6       18,646 um2, 59%
Global route                -291.3      -380.4      +3.6       18,685 um2, 59%
==========================  ==========  ==========  =========  ==================

Global route had no overflow (M2 42%, M3 37% used). The tree has 570 BUFx12f buffers on up to
10 levels, with the SRAM clock pins taken off the tree builder's macro tree and hung on the
register tree. Measured by ``scripts/clock_report.tcl`` with placement parasitics
(``excerpts/007_clock.txt``):

======  ===============  ==========  ===========================
Corner  Insertion        Skew        SRAM clock pins
======  ===============  ==========  ===========================
SS      319.4 ps (350)   58.4 ps     293 to 310 ps
FF      231.5 ps (350)   56.6 ps     203 to 219 ps
======  ===============  ==========  ===========================

Diagnosis
---------

- The tree builder put the seven clock gates on a separate shallow branch, clocked at 117 to
  179 ps at SS while the registers sit at 261 to 319 ps, so every gate-enable path loses about
  145 ps. The worst path (stage count into the enable of buffer B's gate) also holds 925 ps of
  logic, which the RTL of run 005 no longer has; the branch needs balancing in the next pass.
- A double-width rule on the upper tree levels is illegal on this kit (the M4 and M5 width
  table jumps from 0.024 um to 0.12 um) and left about 1,100 rect-only markers after the
  second pass of detailed routing. The rule was changed to double spacing at default width.
- The second detailed route started at 24,105 markers after pass 0, with no rect-only marker.

Not reached: the end of detailed routing, GDS, IR drop, DRC and LVS, and the whole sign-off.
This pass must be repeated on the current RTL.
