Integration notes
=================

Jute-RSG is delivered as one hard block for the top level of the modem.
This page lists what the top level must provide and what it receives.

Views
-----

``make views`` builds every hand-off view from the routed database:

=================  ==================================================
View               File
=================  ==================================================
Layout             ``build/views/jute_rsg.gds``
Abstract           ``build/views/jute_rsg.lef``
Timing, slow       ``build/views/jute_rsg_ss.lib`` (SS, 0.63 V, 100 C)
Timing, fast       ``build/views/jute_rsg_ff.lib`` (FF, 0.77 V, 25 C)
Netlist            ``build/views/jute_rsg.v``
Parasitics         ``build/views/jute_rsg_ss.spef``, ``jute_rsg_ff.spef``
Constraints        ``constraints/jute_rsg_func.sdc``, ``jute_rsg_shift.sdc``
Slice sites        ``build/views/slice_sites.txt`` and the displacement report
=================  ==================================================

Each Liberty view is written in an OpenROAD session with only its own
corner loaded. With both corners loaded, the fast view would receive the
slow clock-to-output delays and hide hold misses at the top.

Clock
-----

``clk`` enters on the south edge at the south-west corner and must be
driven from the transmit clock spine by a buffer no stronger than
BUFx8_ASAP7_75t_L. The port budgets (355 ps on the west edge, 400 ps on
the east edge, 3.0 ns for scan ports in shift) count from the mean clock
arrival at the block's registers. The top level must therefore balance
its own tree to the block's insertion delay, which the Liberty views
contain.

Power
-----

The block has one supply pair, VDD and VSS, on an M8 and M9 mesh. The
top level must feed the mesh from its M9 straps at points on a pitch of
40 um or less, each with a feed as wide as a bump pad (16 um). The static
IR-drop limit of 2.5% per rail is shared between the levels, since their
drops add, so the top level's own grid drop must be counted against it.
Sign-off of the block uses exactly these feed points as its sources. With
them, run 010 measured 2.48% (17.4 mV) on VDD and 1.81% on VSS at 93.2 mW,
so the block leaves almost nothing of the 2.5% to the top level: a top-level
grid that adds drop needs a finer feed pitch than 40 um.

Test
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Hold
``test_mode`` high and ``scan_en`` high to shift at up to 100 MHz. The
kit's scan flops have only an inverted output, so the data at
``scan_out[i]`` is inverted once for every flop of chain i; the chain
lengths are listed in ``build/views/scan_chains.txt``. In functional
operation both ``scan_en`` and ``test_mode`` must be held low.
