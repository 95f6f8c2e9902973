Run 002: first placement at full size
=====================================

The full RTL at LANES = 4 ran through synthesis, floorplan, scan replacement, register
slicing, global placement with scan stitching, timing repair and detailed placement, with the
flow's constraints (both scan inputs free), at 8 threads.

.. image:: 002_placed_lanes4.png
   :width: 600

Results
-------

========================  ==================================
Figure                    Value
========================  ==================================
Die                       228.5 x 152.6 um (3:2)
Utilization               53.9% at floorplan, 57.2% placed
Standard cells            98,631 (17,393 buffers from repair)
Setup at SS, WNS / TNS    -357.5 ps / -391.2 ns, 2,600 endpoints
Hold at FF                -12.1 ps (no hold repair yet)
Global route estimate     25.6% of capacity, 7 overflowing edges
Run time                  20.5 min to detailed placement
========================  ==================================

The worst path runs from the engine's stage radix register through the butterfly's radix
select, pre-adds and adder tree into its first pipeline register, 1,192 ps against 834 ps
required::

  Startpoint: u_engine/stage_radix[0]$_DFFE_PP_
  Endpoint: u_engine/u_butterfly/stage1_b2_carry[0][56]$_SDFF_PN0_
     14   13.7   34.7   32.2  368.2 ^ u_engine/u_butterfly/place33116/Y (BUFx6f_ASAP7_75t_L)
      2    1.5   15.6   34.4  610.8 v u_engine/u_butterfly/_19077_/Y (MAJx2_ASAP7_75t_L)
      2    1.8   15.9   28.2  639.0 v u_engine/u_butterfly/_19078_/Y (MAJx2_ASAP7_75t_SL)
      3    5.9   31.7   39.6  678.6 v u_engine/u_butterfly/_19079_/Y (MAJx2_ASAP7_75t_SL)
  -358.66 (VIOLATED)

Diagnosis
---------

Grouped by start and end register, the failing paths fall into a few causes in the RTL, none
in the flow:

==========================================================  ========  =========
Path group                                                  Worst ps  Endpoints
==========================================================  ========  =========
Stage radix through the butterfly's first stage             -358.7    515
Planner radix into the bank address and write registers     -259.0    522
Pair interval into the write data and combine registers     -239.4    about 700
Butterfly stage 1 to stage 2 (carry chain of the final add) -203.1    117
Bin reader into the twiddle unfold                          -159.9    12
Lane operand select into the lanes' first stage             -107.4    593
Shaper gain into its product stage                          -94.6     9
==========================================================  ========  =========

High-fanout configuration registers drive deep logic directly, and the butterfly's first stage
holds the radix select, the pre-adds as ripple adders and five levels of compression in one
cycle. The congestion estimate shows its overflow at the lane slice columns near x = 130 um.

Fix
---

Pipelining in the RTL: decoded and replicated configuration registers, a rebalanced butterfly,
and registered bank addresses ahead of the request registers (run 003). LANES = 2 was chosen
for the next runs (run 001).
