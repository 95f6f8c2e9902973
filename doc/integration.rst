Jute-RSG integration
====================

Jute-RSG is delivered to the modem's top level as one hard block,
``jute_rsg``, of 222.912 x 148.770 um in ASAP7. This note is for run 034,
the third candidate of release 1.2, whose views are under ``release/``.
Release 1.1, the current release, has its own note at commit a04905d, and
the earlier candidates, runs 026 and 028, at commits 6e0c7fa and 3f1409e.
The block holds ten SRAMs and 82,988 placed standard cells, runs on the
single clock ``clk`` at 1.125 GHz or 1.2 GHz, and takes one supply pair, VDD and VSS, from the parent's M9
feeds. Its ports
and their behaviour are defined in the Jute-RSG interface, section Ports.
This note gives what you need to place, feed, clock and time the block at
the top level.

Views
-----

``make views`` builds every view from the final database of the flow into
``build/views/``, and checks them. ``FLOW_VARIANT`` selects the flow's
result and ``VIEWS_DIR`` another output folder. ``make views-checksums``
prints the SHA-256 sums of the layout, netlist and parasitics.

==================  ===============================================  =========
View                File in ``build/views/``                         Committed
==================  ===============================================  =========
Layout              ``jute_rsg.gds``                                 no
Abstract            ``jute_rsg.lef``                                 yes
Timing, slow        ``jute_rsg_ss.lib`` (SS, 0.63 V, 100 C)          yes
Timing, fast        ``jute_rsg_ff.lib`` (FF, 0.77 V, 0 C)            yes
Netlist             ``jute_rsg.v``                                   no
Parasitics          ``jute_rsg_ss.spef``, ``jute_rsg_ff.spef``       no
Constraints         ``jute_rsg_func.sdc``, ``jute_rsg_shift.sdc``    yes
1.2 GHz func        ``jute_rsg_1200_func.sdc``                       yes
Register slicing    ``slice_registers.tcl``,                         no
                    ``jute_rsg_slice_sites.txt``
Slice displacement  ``jute_rsg_slice_displacement.rpt``              yes
Scan chains         ``jute_rsg_scan_chains.txt``                     yes
==================  ===============================================  =========

The committed copies are kept under ``release/`` with the same names.
They are those of the signed-off run, and sign-off compares them with the
ones just built. The text views carry no dates, so a rebuild from the same
database gives the same files. The layout is the
flow's GDS as signed off, with only the dates of its library and
structure records set to zero (``scripts/gds_dates.py``), so that every
build of the same database gives the same checksum.

The views are checked as they are built, and ``make views`` fails when a
check fails:

- ``checks/lef_readback.log``: the abstract is read back against the GDS,
  the database, the port table of the interface and the feed points of the
  sign-off configuration (names, directions, layers, edges, size, supply
  pins).
- ``checks/liberty_ss.rpt`` and ``checks/liberty_ff.rpt``: every arc of
  each timing model against flat timing of the block at that corner, with
  the final parasitics and the same constraints, within 1 ps or 1%,
  whichever is larger.
- The slice displacement report fails when a sliced register lies more
  than 2 um from its scripted site.
- The chain list is traced in the database from each ``scan_out`` back to
  its ``scan_in``, and must equal the flow's own list.

``make views-bad`` runs these checks on broken inputs (a moved pin, a wider
block, an eased setup arc, a shortened chain list and missing files), each
of which must fail.

Speed grades
~~~~~~~~~~~~

One layout serves two speed grades, signed off by ``signoff/jute_rsg.toml``
at 1.125 GHz (889 ps) and by ``signoff/jute_rsg_1200.toml`` at 1.2 GHz
(833 ps). The layout, abstract, netlist, parasitics, both Liberty views,
the shift constraints and the scan chain list are the same for both. Only
the functional constraints differ:

============  ==========================  ===============================
Grade         Functional constraints      Port budgets outside the block
============  ==========================  ===============================
1.125 GHz     ``jute_rsg_func.sdc``       355 ps west, 400 ps east
1.2 GHz       ``jute_rsg_1200_func.sdc``  355 ps west, 400 ps east
============  ==========================  ===============================

At 1.2 GHz the budgets are unchanged, so the block keeps 56 ps less of
each period inside it. A west input then leaves 451 ps and an east output
406 ps to the block.

Both parasitics files are the same extraction, because the kit has one set
of extraction rules. The SRAM has a typical timing view only, so its
timing inside both Liberty views is an estimate.

Placement and keep-outs
-----------------------

The block stands at R0 with its origin at the lower-left corner. Its pins
lie on three edges:

=========  =====  =========================================================
Edge       Layer  Pins
=========  =====  =========================================================
West       M4     ``rst_n``, ``s_axis_*``, ``stat_*``
East       M4     ``m_axis_*``
South      M5     ``clk`` at the south-west corner, ``scan_en``,
                  ``test_mode`` and ``scan_in`` in the west half,
                  ``scan_out`` in the east half
=========  =====  =========================================================

The abstract obstructs M1 to M7 over the whole outline, so your signals
must route around the block. M8 and M9 carry the block's own mesh, and the
abstract obstructs its straps there, so you can cross the block on M8 and
M9 only between them. Keep your cells 2 um clear of the west, east and
south edges, as the block keeps its own cells clear of its SRAM pins, so
that every pin can be reached.

Clock
-----

``clk`` is driven from the transmit clock spine. The block's constraints
assume a driver no stronger than BUFx8_ASAP7_75t_L. One tree inside the
block reaches every register and SRAM. The SRAM clock pins hang on a
branch of their own from the pin and come early in the block's skew
window, and the sample buffers' write registers come late in it (the
Jute-RSG specification, section Clock schedule around the SRAMs). The
pin drives the SRAM branch's first buffer beside the register tree's. The Liberty views give its
insertion, from the pin and without the driver, as the clock-tree paths
of ``clk``: ``min_clock_tree_path`` is the earliest register and
``max_clock_tree_path`` the latest. The Figures table gives both, with the
mean over the registers, at SS and FF.

Balance your tree so that the mean arrival at the block's registers
equals the arrival at your own registers that exchange data with it. The
port budgets below count from that mean. The block's mean is about 70 ps
shorter at FF than at SS, so check your balance at both corners.

Port budgets
------------

Each budget is the part of the period left outside the block. It counts
from the mean clock arrival at the block's registers, and it is the same
for inputs and outputs of an edge.

======================  ===========================  ===========================
Ports                   Setup budget outside         Hold (minimum port delay)
======================  ===========================  ===========================
West (func)             355 ps of 889 or 833 ps      0 ps
East (func)             400 ps of 889 or 833 ps      0 ps
Scan ports (shift)      3.0 ns of 10 ns              0 ps
======================  ===========================  ===========================

Inputs are assumed to be driven by BUFx4_ASAP7_75t_R. East outputs are
assumed to see 10 fF, every other output 5 fF. The constraint views name
the register nearest the mean arrival at SS and FF together as the
``-reference_pin`` of every port delay, so you can read them without the
sign-off scripts. The setup uncertainty is 27 ps and the hold uncertainty
8 ps.

Timing with the Liberty views
-----------------------------

The Liberty views come from ``write_timing_model``, each in a session with
only its own corner loaded and from constraints without
``set_driving_cell``, because the tool counts the clock port's driver into
every arc. The arcs are nominal. They contain neither the 5% derates nor
the uncertainty of the block's constraints, which you apply at the top
level. Note the following where you rely on them:

- A cell derate of the top level scales the clock-to-output arcs, but not
  the setup and hold arcs of the inputs. Add the block's own derate share
  (Figures) to your margins at the inputs, or time those paths flat.
- Each output has one delay table, the latest path. A hold check at the
  top level that reads it is optimistic by up to the amount in the Figures
  table. Time hold into the top level's registers flat.
- The output tables leave out the wire from each output buffer to its
  pin, which the flow keeps to a few microns (see Known gaps).

Flat timing at the top level reads the netlist view and the parasitics of
the corner, the latter with ``read_spef -path`` and the instance name. With
data that changes at the block's mean clock arrival, and no delay of its
own, the block's ports keep the hold margins of the Figures table. Your
launch clock may therefore arrive that much later than the block's mean,
plus your own clock-to-output and wire delay, before hold fails at a
block input. Flat timing at a parent can read hold inside a block 4 to
6 ps worse than the block alone. While the hold slack inside the block at
FF (Figures) is under 6 ps, time the block flat at FF when you close hold
at the top level.

Power
-----

The block has one supply pair on an M8 and M9 mesh of 1.6 um straps at a
20 um pitch. You feed it at points on its M9 straps, 40 um apart, each
with a feed as wide as a pad (16 um). The abstract gives exactly these
feeds as the pins of VDD and VSS: 24 shapes of 1.6 x 16 um on M9 for each
net, on the VDD straps at x = 15.54 + 40 n um and the VSS straps at x =
5.54 + 40 n um, centred at y = 13.17 + 40 m um. Sign-off of the block uses
the same points as its sources (``signoff/jute_rsg.toml``, table power).

The static IR-drop limit of 2.5% per rail (17.5 mV at 0.7 V) is shared
between the block and the top level, since their drops add. The block's
drop is measured at each grade's own workload power, with each SRAM's
power from its Liberty view (about 3.2 mW at 1.125 GHz and 3.4 mW at
1.2 GHz, which covers the specification's 3 mW). Releases 1.0 and 1.1 added
3 mW per SRAM on top of the Liberty figure, so their power and IR figures
counted the SRAMs twice. What the
block leaves to the top level's grid is in the Figures table. If your
grid drops more than that, feed the block at a finer pitch.

Reset
-----

``rst_n`` is synchronous and active low, so you must drive it from a
register or a reset synchronizer on ``clk``. It must stay low for at least
four ``clk`` cycles. The behaviour around reset, and the first cycle in
which a transfer can take place, are given in the Jute-RSG interface,
section Reset. SRAM contents survive a reset, but a twiddle set must be
loaded again after every reset.

Test
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``. To shift,
hold ``test_mode`` and ``scan_en`` high and clock ``clk`` at up to
100 MHz. ``test_mode`` also holds the SRAM enables off. In functional
operation both must be held low. The kit's scan flop has only an
inverted output, so a chain inverts its data once for every flop in it.
``jute_rsg_scan_chains.txt`` lists each chain's flops in shift order and
states for each chain whether ``scan_out`` is inverted (Figures). Since
release 1.1 each chain is ordered by clock arrival after the clock tree.
Run 034 rebuilt the placement and the tree, so its chain list differs
from release 1.1's: the 16 chains, their ports and their lengths are the
same, but each chain's end register and the order of its flops are new.
Read the list of the views that you integrate. Every chain ends at a
register that a functional reset sets, so ``scan_out`` is known from the
end of a functional reset.

Figures
-------

The figures come from the check reports of ``make views`` and from the
sign-off of run 034 (with ``--record``), whose layout serves both speed
grades. Release 1.1's
figures (run 020) are in the README's Targets table.

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Figure
     - Limit
     - Run 034
   * - Clock arrival at SS: earliest, mean and latest register (nominal)
     - 350 ps, latest
     - 217.8, 242.6 and 283.6 ps
   * - Clock arrival at FF: earliest, mean and latest register (nominal)
     - 350 ps, latest
     - 149.4, 170.5 and 199.2 ps
   * - Derate share that the input arcs leave out, SS and FF
     - none
     - up to 29.9 and 18.8 ps
   * - Output tables above the flat minimum delay, SS and FF
     - none
     - up to 27.1 and 14.2 ps
   * - Liberty arcs against flat timing, worst difference, SS and FF
     - 1 ps or 1%
     - 1.30 ps and 0.92 ps, over 566 arcs each
   * - Hold margin at the functional inputs, SS and FF
     - 0 ps
     - 79.1 ps (``m_axis_tready``) and 27.6 ps (``s_axis_tdata``)
   * - Hold margin at the functional outputs, SS and FF
     - 0 ps
     - 89.2 and 45.1 ps (``m_axis_tdata``)
   * - Hold margin at the scan ports in mode func, inputs and outputs, FF
     - 0 ps
     - 24.5 and 49.3 ps
   * - Hold slack inside the block, FF
     - 0 ps; 6 ps aim
     - +2.3 ps (the aim is missed)
   * - Setup slack at SS, 1.125 GHz and 1.2 GHz
     - 0 ps
     - +58.7 ps and +2.7 ps (``s_axis_tdata[29]`` to the ``s_axis_tready``
       register)
   * - Static IR drop, VDD and VSS, 1.125 GHz
     - 2.5% (17.5 mV)
     - 1.80% (12.6 mV) and 1.48% (10.3 mV)
   * - Static IR drop, VDD and VSS, 1.2 GHz
     - 2.5% (17.5 mV)
     - 1.91% (13.4 mV) and 1.58% (11.0 mV)
   * - Power at TT, workload run, 1.125 GHz and 1.2 GHz
     - none
     - 62.71 mW and 66.82 mW
   * - Scan chains: flops and output
     - 16 chains
     - 0 to 7: 564, not inverted; 8 to 15: 563, inverted; every
       ``scan_out`` known after a functional reset (four-state check of the
       netlist)
   * - Sliced registers more than 2 um from their sites
     - 0
     - 0 of 2,586 (largest 0.000 um)

Known gaps
----------

- ``write_timing_model`` leaves out the wire from each output buffer to
  its pin. The flow places every output buffer at its pin, so that wire
  is a few microns and the output arcs stay within the Liberty check's
  tolerance.
- The Liberty arcs hold no derate and no uncertainty, and each output has
  one delay table, so hold across the boundary must be timed flat.
- The Liberty views cover mode func only, where ``scan_en`` and
  ``test_mode`` are held low and have no arcs. Mode shift is timed flat
  with the netlist, the parasitics and ``jute_rsg_shift.sdc``.
- The SRAM has a typical view only, so its timing and power are
  estimates, and sign-off puts a 10% derate on it.
- The hold slack inside the block at FF is under 6 ps (Figures), so the
  block must be timed flat at FF when you close hold at the top level.
