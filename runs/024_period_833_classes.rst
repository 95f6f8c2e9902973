Run 024: release 1.1's layout timed at 833 ps
=============================================

Release 1.1's routed database (run 020, commit a04905d) was timed at the
1.2 GHz grade's period before any change, to see which paths stand between
the layout and 833 ps. Two timings were made on the same database and
parasitics (sign-off's SS extraction of run 020):

- ``signoff run signoff/jute_rsg_1200.toml --only timing`` in a checkout
  of a04905d with the 1.2 GHz configuration copied in, 4 threads;
- ``scripts/setup_classes.tcl`` at SS, once with the 1.2 GHz sign-off
  constraints (``constraints/jute_rsg_1200_func.sdc``) and once with the
  flow's constraints at 833 ps, which leave scan_en and test_mode free.

Sign-off's lines::

    FAIL  slack        35 of 36 items passed, 232 s
            fail setup/func/SS: -0.051455 ns (at least 0), u_engine/u_butterfly/stage2_diff0[1][3]$_DFF_P_/QN
            to u_engine/u_butterfly/stage3_subtract_sum[1][46]$_DFF_P_/D; 1212 of 18774 endpoints miss, by 27.72 ns in all
    PASS  electrical   13 of 13 items passed, 231 s
    PASS  clocks       10 of 10 items passed, 372 s
    figures: period_ns=0.833 setup_slack_ns=-0.051455 hold_slack_ns=0.007949

The class script finds the same 1,212 endpoints and a total of -27.76 ns
(``runs/excerpts/024_setup_classes_func.txt``). Hold is +7.9 ps, as at
889 ps, since it does not depend on the period.

Classes at SS, sign-off constraints
-----------------------------------

The flavour columns count the data cells of each class's 20 worst paths.

============================  =========  ========  =========  =====================
Class                         Endpoints  WNS (ps)  TNS (ns)   LVT / RVT / SLVT
============================  =========  ========  =========  =====================
Butterfly stages              422        -51.5     -10.56     152 / 181 / 206
Multiplier lanes              360        -50.9     -9.36      190 / 164 / 195
m_axis_tready                 114        -49.8     -2.31      60 / 80 / 0
Engine control (u_engine)     162        -48.7     -2.66      164 / 38 / 240
Clock gate enables            2          -38.7     -0.07      8 / 9 / 28
Read address                  65         -38.5     -1.51      172 / 149 / 242
Fill writer                   17         -38.4     -0.17      215 / 64 / 170
Sample buffer (bank address)  16         -36.2     -0.24      110 / 98 / 236
West inputs (s_axis_tlast)    1          -35.9     -0.04      5 / 6 / 0
Write address                 46         -33.8     -0.78      214 / 107 / 228
Twiddle fetch                 5          -22.0     -0.07      50 / 29 / 50
Twiddle unfold                2          -8.7      -0.01      17 / 16 / 20
SRAM read                     0          met       0          n/a
SRAM write and address        0          met       0          n/a
East outputs                  0          met       0          n/a
============================  =========  ========  =========  =====================

With the flow's constraints, scan_en adds 631 endpoints at -41.1 ps (the
scan enables of the butterfly's stage 3 registers are the worst) and
test_mode 6 at -13.4 ps (SRAM ce_in), for 1,843 in all
(``runs/excerpts/024_setup_classes_flow.txt``). Sign-off never times
either: mode func holds both low, and mode shift runs at 10 ns.

What the classes say
--------------------

- The butterfly and lane misses are long adder and XNOR paths of about
  800 ps with a third to a half of their cells still RVT, the flavour that
  synthesis left wherever its own model saw slack. Each RVT cell swapped
  to LVT on these cones gains 10 to 20 ps, with no SLVT spent. On this
  database, swapping every RVT cell whose slack was under 20 ps (9,769
  cells, placement parasitics) took WNS from -46.0 to -32.9 ps and TNS from
  -16.1 to -0.54 ns. The rest is for SLVT, sizing and buffering in the
  tree stage's repair.
- m_axis_tready fans out to the 114 output data registers' enables through
  a buffer tree that is half RVT. It is left to the same swap and to
  repair's buffering. No RTL change.
- No SRAM path fails. The SRAM read paths keep their margin at 833 ps.
- scan_en: the flow now times it over two cycles for setup, with hold at
  the same edge, so repair spends nothing on these 631 endpoints. The
  reason and the proof are beside the exception in
  ``constraints/jute_rsg_flow.sdc``. test_mode keeps one cycle, since its 6
  endpoints are cheap to repair.
- Useful skew has no room here: the worst paths would need about 50 ps,
  and the routed skew is already 71.5 ps against the 80 ps limit.

Not checked in this run: hold and every other sign-off check of the 1.2 GHz
configuration, which need a layout made for it.
