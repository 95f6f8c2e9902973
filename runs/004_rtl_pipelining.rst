Run 004: pipelining the long RTL paths
======================================

Run 002 showed that the failing paths were all inside the RTL. This round changed the RTL only
and measured each candidate in the flow at the floorplan (ideal wires) and at detailed
placement, at LANES = 2 (flow variants timing2base to timing2j) and LANES = 4 (timing4j).

.. image:: 004_placed_lanes2.png
   :width: 480

The placed design at LANES = 2 (timing2j): north row with the twiddle stores and buffer A,
south row with buffer B, the sliced lane and butterfly columns in the centre band.

Fix
---

- The butterfly takes four stages: operands chosen by radix with the pre-adds, the constant
  networks with the first compression, and the final add with a carry-select split and
  rounding. The radix select is a registered one-hot flag set.
- Configuration registers that fanned out into deep logic (interval, lane select, stage
  settings) are decoded one-hot and held as local copies in the units that use them.
- The fill writer uses separate even and odd word counters and registered banks; the bin
  reader registers its last-digit mark; the twiddle grid settings are held in registers.
- The slot words are registered ahead of the bank requests (one more loop cycle: 13 at
  LANES = 4, 15 for radix 5 at LANES = 2).
- The lanes' first stage compresses 17 rows to 6, the second 6 to 2. The shaper's products
  are carry save, with the final add in the next stage.

Results
-------

=============================  ====================  ====================
Figure                         Before (run 003 RTL)  After
=============================  ====================  ====================
Floorplan WNS, LANES = 2       -163 ps               -18.8 ps
Floorplan failing endpoints    1,383                 7
Placed WNS / TNS, LANES = 2    not placed            -91.1 ps / -8.7 ns
Placed failing endpoints       not placed            318
Placed WNS, LANES = 4          -359 ps (run 002)     -67.9 ps
Hold at FF, placed, LANES = 2  n/a                   -12.6 ps (not repaired)
Standard cells, LANES = 2      77,931                79,896
Flops, LANES = 2               7,733                 8,970
=============================  ====================  ====================

The bench passes all nine runs at LANES = 2, 3 and 4, and the 1,620-point pilot takes 6,139
cycles at LANES = 2. What still misses at placement: the butterfly's pre-add and final-add
stages (-91 and -74 ps), the fill counter (-83 ps), the bin reader's weight product (-84 ps),
the rounding into the slot words (-38 ps), the read slot row (-32 ps) and the lanes' first
stage (-26 ps). The flow maps adders for the full 889 ps, so stages that end in an adder get
slow adder structures; this is addressed in run 005.
