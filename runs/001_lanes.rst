Run 001: cell count for each LANES value
========================================

Synthesis of the full RTL with the flow's settings (LVT and RVT mapping, SLVT barred in
synthesis, hierarchical synthesis, DFFHQx4 barred), one run for each value of LANES. The counts
come from Yosys ``stat`` on ``1_2_yosys.v`` and exclude the ten fakeram_256x64 macros.

=====  ===========  =======  ===============  =====  ===================
LANES  synth_cells  buffers  without buffers  flops  area with macros
=====  ===========  =======  ===============  =====  ===================
4      88,024       6,833    81,191           8,625  17,800.9 um2
3      85,771       7,008    78,763           8,190  17,395.6 um2
2      77,931       6,294    71,637           7,733  16,399.6 um2
=====  ===========  =======  ===============  =====  ===================

At LANES = 4 the detailed placement held 98,633 standard cells (17,379 buffers, 8,620 scan
flops) and 5,626 tap cells. Every value lies above the estimate of about 50,000 placed cells.
Each multiplier lane costs about 5,300 cells, and the butterfly, the twiddle fetch and the
bank address and write paths take most of the rest.

Decision: LANES = 2, the value nearest 50,000 cells. Its schedule still meets the throughput
limit (the workload run measured 6,133 cycles for M = 1,620, the slowest length at this value,
against 8,000), and its read-to-write loop for radix 5 is 14 cycles against the limit of 16.

Not checked here: timing (see run 002), and the count after the clock tree and hold repair.
