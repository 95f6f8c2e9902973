Run 005: placed timing within the bar at LANES = 2
==================================================

A second RTL round on the paths left by run 004, measured at detailed placement in the flow
(variant timing2k, commit e4786a6, 4 threads; the same RTL at 4 threads again, timing2o, gave
an identical netlist and the same slack).

.. image:: 005_placed_lanes2.png
   :width: 480

Fix
---

- The butterfly registers the partial sum of its zero output apart from leg 4, and combines
  its spread terms in carry-save form before leg 4 joins, so a chain of three adders became
  one add.
- The two-step word counter of the fill writer forms every reachable next value directly from
  its registers, so only two carry chains and a select lie in series.
- The bin reader keeps registered copies of the digit steps beside its digit counters.
- Stage rounding adds a 16-bit increment to the truncated value and decides saturation on the
  truncated value (checked exhaustively against the previous module).

Setting ABC's delay target below the period (660 ps, variant timing2l) left the netlist
byte-identical, so the flow settings were not changed.

Results
-------

==============================  ==================  ==================
Figure (SS, placed, LANES = 2)  Run 004 (timing2j)  Run 005 (timing2k)
==============================  ==================  ==================
Setup WNS                       -91.1 ps            -37.1 ps
Setup TNS                       -8.67 ns            -0.80 ns
Failing endpoints               338                 65
Hold, before the clock tree     -12.6 ps            -12.5 ps
Placed standard cells           88,806              86,185
Standard-cell area              11,190 um2          10,988 um2
Design area and utilization     n/a                 18,010 um2, 55%
==============================  ==================  ==================

The remaining misses are the fill writer's odd row (-37.1 ps), the rounding pick into the
slot words (-33 ps), the read slot row (-23.5 ps) and the lane pick (-17 ps); see
``excerpts/005_place_worst_paths.txt``. The bench passes its nine runs, and the 1,620-point
pilot still takes 6,139 cycles.

Not checked in this run: the clock tree, routing, hold repair and the fast corner.

The displacement report on this placement failed: 30 of the 2,599 sliced registers were up to
108.3 um from their sites, all named ``u_engine/u_butterfly/gen_pre_add[*].$22.left[*]``. Their
sites were (0, 0), because the slicing script cut every name at its first ``$`` and so gave
the 16 bits of each register one key. The script now strips only the flop suffix; on this
run's database before global placement it then placed all 2,586 registers with no site left
at (0, 0). A new placement has not been measured yet.
