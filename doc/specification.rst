Jute-RSG specification
======================

Jute-RSG is the uplink DFT-precoded DMRS generator of the modem. For each
pilot request it builds a pi/2-BPSK sequence of length M, transforms it
with a mixed-radix DFT of length M, applies a real gain to every bin and
streams the bins in natural order. One generator serves two uplink
carriers and two ports, so it must finish four pilots within a 30 kHz
symbol: a pilot of M = 1,620 takes at most 8,000 cycles, from the edge of
the request's first word to that of the pilot's last beat. It is one flat
block, ``jute_rsg``, on one clock, ``clk``, at 1.125 GHz (889 ps), in
ASAP7.

The ports, packets and the rules for requests that meet on one resource
are given in ``doc/interface.rst``. This document defines what the block
computes, bit by bit, and how it is built. The Python model in
``model/`` follows this document and is the reference for every test.

Processing of one pilot
-----------------------

A pilot request passes through the block in five steps, one pilot at a
time:

1. The packet unit checks the request, binds it to a twiddle set and
   queues it.
2. The sequence source writes the M input samples into one of the two
   sample buffers in natural order.
3. The DFT engine runs the stages of the pilot's stage plan. Each stage
   reads one buffer and writes the other, and the last stage always
   writes buffer B.
4. The shaper reads buffer B in bin order, multiplies each bin by its
   gain and packs four bins into each m_axis beat.
5. The binding to the twiddle set is released with the last beat.

The next request starts its sequence fill when the shaper has read the
last bin of the previous one.

Lengths and stage plan
----------------------

The block supports the 53 lengths M = 6 x 2^a x 3^b x 5^c from 6 to 1,620.
Write M = 2^n2 x 3^n3 x 5^n5 with n2 and n3 at least 1. The DFT is split
into S stages of radix 2, 3, 4 or 5, listed as r_0 ... r_{S-1}:

- f4 = floor(n2 / 2) stages of radix 4 and f2 = n2 mod 2 of radix 2.
- If f2 = 1 and f4 >= 1, the first stage is the radix-2 stage and the
  last is a radix-4 stage.
- If f2 = 1 and f4 = 0, the first stage is a radix-3 stage and the last
  is the radix-2 stage.
- If f2 = 0, the first stage is a radix-3 stage and the last is a radix-4
  stage.
- The remaining stages follow the first in this order: all remaining
  radix-3 stages, then the radix-5 stages, then the remaining radix-4
  stages.

Examples: 6 is (3, 2), 12 is (3, 4), 30 is (3, 5, 2), 1,536 is
(2, 3, 4, 4, 4, 4), 1,458 is (3, 3, 3, 3, 3, 3, 2) and 1,620 is
(3, 3, 3, 3, 5, 4). No length needs more than seven stages. The last
stage is always of radix 2 or 4, which the word map below relies on, and
the first is of radix 2 or 3, because the first stage fetches the most
twiddles.

Define N_0 = M, t_s = N_s / r_s and N_{s+1} = t_s, so t_s is the product
of the radices after stage s, and t_{S-1} = 1. A buffer position p in
[0, M) has the digits d_s = floor(p / t_s) mod r_s, so that
p = sum of d_s x t_s.

Sequence source
---------------

The sequence source produces x(n), n = 0 ... M - 1, from one bit b(n) per
sample by pi/2-BPSK mapping, as in 3GPP TS 38.211, Section 5.1.1:

- v = +23170 when b(n) = 0 and -23170 when b(n) = 1 (23170 is 1/sqrt(2)
  in Q1.15).
- For even n, x(n) = (v, v) as (real, imaginary).
- For odd n, x(n) = (-v, v).

For M of 30 and above, b(n) = c(n) of the length-31 Gold sequence of
3GPP TS 38.211, Section 5.2.1, with Nc = 1600 and the 31-bit c_init of
the request:

- x1(0) = 1, x1(1 ... 30) = 0, x2(i) = bit i of c_init.
- x1(n + 31) = x1(n + 3) xor x1(n).
- x2(n + 31) = x2(n + 3) xor x2(n + 2) xor x2(n + 1) xor x2(n).
- c(n) = x1(n + 1600) xor x2(n + 1600).

The hardware loads x1 with its constant state at n = 1600 and x2 with
A^1600 applied to c_init, where A is the one-step update of x2. A^1600 is
a constant 31 x 31 matrix over GF(2), so the jump takes one cycle. The
generator then advances four chips per cycle.

For M of 24 and below, b(n) comes from the low-PAPR pi/2-BPSK tables of
3GPP TS 38.211, Section 5.2.3 (type 2 sequences for M = 6, 12, 18 and 24,
30 groups each), held in a cell ROM of 30 x (6 + 12 + 18 + 24) = 1,800
bits and addressed by the request's table group u.

.. note::

   The table values of TS 38.211 could not be obtained on the machines
   where this block is built, so the ROM holds a placeholder pattern at
   its full size and format. The pattern comes from
   ``model/make_table_rom.py`` and is not the standard's. Replacing it is
   an open item: the generator's table is the only input to change, and
   the model and ROM follow from it.

Placeholder rule: bit n of group u for length M is bit 31 of the 32-bit
value ((u x 1,800 + offset(M) + n + 1) x 2654435761) mod 2^32, where
offset(M) is 0, 6, 18 and 36 for M = 6, 12, 18 and 24.

DFT
---

The engine computes the forward DFT, X(k) = sum over n of x(n)
exp(-2 pi i n k / M), by decimation in frequency, in place. Stage s reads
the buffer as array A_s and writes A_{s+1}, with A_0 = x in natural
order. For every h in [0, M / N_s) and q in [0, t_s), stage s forms a
butterfly on the r = r_s inputs

    a_j = A_s[h N_s + j t_s + q],  j = 0 ... r - 1

and writes its r outputs to the same positions:

    A_{s+1}[h N_s + k t_s + q] = round_s(twiddle(b_k, e_k)),  k = 0 ... r - 1

with b_k the butterfly output and e_k = (k x q x M / N_s) mod M the
twiddle exponent. After the last stage, bin k is at position
P(k) = sum of k_s x t_s, where k_s are the digits of k with k_0 the least
significant (k = k_0 + r_0 (k_1 + r_1 (k_2 + ...))). The shaper reads
the bins through this map.

Fixed-point rules
~~~~~~~~~~~~~~~~~

All values are integers. rhe(v, n) divides v by 2^n and rounds half to
even: with f = floor(v / 2^n) and rem = v - f 2^n, the result is f + 1
when rem > 2^(n-1), or when rem = 2^(n-1) and f is odd, and f otherwise.
rhe(v, 0) = v. sat16 clamps to [-32768, 32767].

Butterfly
    The constants are C(m) = (cr(m), -si(m)), with cr(m) and si(m) equal to
    32768 cos(2 pi m / r) and 32768 sin(2 pi m / r) rounded to the nearest
    integer:

    =====  =========================================================
    Radix  cr(1 ... r-1) and si(1 ... r-1)
    =====  =========================================================
    2      cr = -32768; si = 0
    3      cr = -16384, -16384; si = 28378, -28378
    4      cr = 0, -32768, 0; si = 32768, 0, -32768
    5      cr = 10126, -26510, -26510, 10126; si = 31164, 19261,
           -19261, -31164
    =====  =========================================================

    cr(0) = 32768 and si(0) = 0. Output k is
    b_k = rhe(sum over j of a_j x C(j k mod r), 15), each part rounded
    separately, using the complex product
    (x + iy)(c + id) = (xc - yd) + i(xd + yc). For radix 2 and 4 the sum is
    a multiple of 2^15 and the rounding is exact. b_k fits in 19 bits.
    Any factorisation is allowed (for example sums and differences of
    legs j and r - j) as long as the exact sum is the same.

Twiddle product
    When e_k = 0, and always for k = 0, p_k = b_k. Otherwise the twiddle
    W = (wr, wi) of exponent e_k comes from the twiddle store (below), and
    p_k = (rhe(re(b_k) wr - im(b_k) wi, 15), rhe(re(b_k) wi + im(b_k) wr, 15)).
    p_k fits in 21 bits.

Stage rounding
    Each part of the stored output is sat16(rhe(p_k, shift_s)), where
    shift_s in 0 ... 3 is the request's shift field for stage s.

Twiddle store and unfold
------------------------

A twiddle set for length M lies on the grid G = M when 4 divides M, and
G = 2M otherwise, so that G / 4 is an integer. It holds the entries
T(i) = (c_i, s_i), i = 0 ... I with I = floor(G / 8), which cover the
first octant. Entries 2w and 2w + 1 share SRAM word w, entry 2w in bits
[31:0]; in each entry the cosine is in bits [15:0] and the sine in bits
[31:16].

The cosine and sine of the grid angle 2 pi g / G are unfolded from the
octant by swaps and sign changes, as the sine ROM example in the
reference chapter folds a quarter sine table over the four quadrants
(Concurrent Code: Practice, Example 11.3, Sine calculator with integers
and ROM-type memory). Here the table covers an octant, so the fold uses
one more level of symmetry, cos(pi/2 - x) = sin(x):

1. Q = floor(g / (G / 4)) and g' = g - Q G / 4.
2. If 2 g' <= G / 4, (c, s) = T(g'). Otherwise (c, s) = (s_j, c_j) with
   j = G / 4 - g'.
3. (cos, sin) = (c, s), (-s, c), (-c, -s) or (s, -c) for Q = 0, 1, 2, 3.

Negation here wraps in 16 bits (the negation of -32768 is -32768). The
twiddle of exponent e is W = (cos, -sin) at g = e G / M, where -sin also
wraps in 16 bits. The shaper uses
cos at g = k G / M for bin k.

Shaper and output
-----------------

Bin k is read from position P(k) of buffer B, and its gain is

    gain_k = sat16(c0 + rhe(c1 x cos_k, 15))

with c0 and c1 from the request (Q2.14) and cos_k the unfolded cosine of
2 pi k / M. Each part of the output sample is sat16(rhe(X x gain_k, 14)).
Four bins form a beat as ``doc/interface.rst`` describes.

Sample buffers
--------------

Each of buffers A and B has four banks, and each bank is one
``fakeram_256x64`` macro of 256 words of 64 bits behind the wrapper
``sram_256x64``. A word holds two samples, even position in bits
[31:0]. The macro has no write mask, so every write writes a whole word.

Word map
~~~~~~~~

Position p is held in word half d_{S-1} mod 2. The word digits are
d_0 ... d_{S-2} and e = floor(d_{S-1} / 2), which is 0 when the last
radix is 2. Then:

- bank = (d_0 + ... + d_{S-2} + e) mod 4.
- For M up to 1,536, let z be the first stage of radix 3. The row is the
  mixed-radix number formed by the word digits other than d_z, most
  significant first (d_0 first, e last). It is below 256 because M / 6 is
  at most 256.
- For M = 1,620, let z3 be the first radix-3 stage and z5 the radix-5
  stage. The row is 4 x R + L, where R is the mixed-radix number of the
  word digits other than d_z3 and d_z5, and L is the number of pairs
  (a, b), a in [0, 3) and b in [0, 5), with (a + b) mod 4 equal to
  (d_z3 + d_z5) mod 4 that come before (d_z3, d_z5) when pairs are ordered by b, then by a
  (b most significant). The largest row is 215.

The map places the r words of every butterfly pair (below) of a stage
other than the last in r different banks for r up to 4, and puts at
most two in one bank for r = 5. The model checks that no two positions
share a bank and row, for every length.

Stage order of buffers
~~~~~~~~~~~~~~~~~~~~~~

Stage s writes buffer B when S - 1 - s is even and buffer A otherwise, so
the sequence source fills A when S is odd and B when S is even.

Schedule
--------

Butterfly pairs
~~~~~~~~~~~~~~~

The engine reads and writes whole words by processing butterflies in
pairs. In a stage other than the last, t_s is even, and the butterflies
(h, q) and (h, q + 1) for even q form a pair: leg j of both lies in one
word, with the first butterfly in the even half. The pair reads r words,
one per leg, and writes r words at the same bank and row of the other
buffer. Pairs run with q in the outer loop, in steps of 2, and h in the
inner loop, so all pairs of one q share their twiddles.

In the last stage (t = 1, radix 2 or 4), butterfly h reads the words of
positions rh to rh + r - 1, one word for radix 2 and two for radix 4, and
butterflies h and h + 1 (h even) form a pair. When M / r is odd, the last
pair has one butterfly. This stage has no twiddles.

Slots
~~~~~

Each pair has two read slots, A and B, in consecutive cycles, and the
same two write slots later. In a stage other than the last, slot A
carries legs 0 to 3 and slot B leg 4 (radix 5 only). In the last stage,
slot A carries the words of butterfly h and slot B those of h + 1. The
word map guarantees at most one access per bank in each slot.

Pairs start at intervals of max(2, ceil(2 (r - 1) / LANES)) cycles, the
time the LANES multiplier lanes need for the pair's products. The rule
applies to the last stage too, although it has no products. The next
stage's first read is issued no earlier than the cycle after the last
write of the stage before.

Twiddle fetch
~~~~~~~~~~~~~

The twiddle store gives one entry per cycle. The pair of q needs the
twiddles of exponents e_k for q and q + 1, k = 1 ... r - 1, which is
2 (r - 1) entries, and all pairs of that q use them. The engine fetches
the next q's set while the current q's pairs run, into a second register
set. The twiddles travel down the pipeline with their pair, so a register
set is free again once the last pair of its q has started. A pair cannot
start before its set has arrived, so the first stage,
where each q has one pair, runs at one pair per 2 (r_0 - 1) cycles.

Pipeline and the read-to-write loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles count from the pair's slot A read (cycle 0). Stages of the
pipeline at LANES = 4:

=====  ====================================================================
Cycle  Work
=====  ====================================================================
0      Address and enable registers beside each macro hold slot A
1      Macro access, bank multiplexer, read register; slot B address held
2      Slot A words registered as the operands of both butterflies
3-5    Butterfly of the first butterfly: operands chosen by radix and
       pre-adds, constant networks with the first compression, final add
       and rounding (leg 4 comes from the slot B read register)
4-6    Butterfly of the second
6-8    Multiplier lanes, first butterfly (Booth partial products,
       compression, final add and product rounding)
7-9    Multiplier lanes, second butterfly
9      Stage shift, rounding and saturation of the first butterfly
10     The same for the second butterfly, joined into the slot words
11     Bank requests of slot A from the slot word registers
12     Slot A write
13     Slot B write
=====  ====================================================================

The loop from a pair's last read to its last write is 13 cycles here,
counting both. At LANES = 2 a radix-4 pair needs three cycles of the
lanes and a radix-5 pair four, so the last product finishes later:

=====  ====================  ====================  ====================
Radix  LANES = 2             LANES = 3             LANES = 4
=====  ====================  ====================  ====================
2, 3   13                    13                    13
4      14                    13                    13
5      15                    14                    13
=====  ====================  ====================  ====================

No length reaches the architectural limit of 16 cycles. Products and
legs that need no product move through delay registers of the same
length, so every output of a pair arrives at the same stage. The model
counts the loop for each radix and LANES value, and an RTL assertion
checks that no stage's last write comes more than 16 cycles after its
last read.

Fill and output
~~~~~~~~~~~~~~~

The sequence source writes two words (four samples) per cycle in natural
order. The word map never puts the two words of one cycle in one bank,
because the fill always starts on an even word and the second word adds
an odd amount to the bank (the schedule model checks every length). The
fill writer would still hold the second word for a cycle if they met. The shaper reads one bin per cycle and one cosine per cycle,
so a beat takes four cycles.

Units
-----

=====================  ==================================================================
Unit                   Contents
=====================  ==================================================================
``packet_unit``        s_axis input stage with a registered ready, header parse, field
                       checks, request queue of four, twiddle load writer, the stores'
                       lengths and valid flags, binding, status
``sequence_source``    Gold generator with the 1,600-chip jump, table ROM, pi/2-BPSK
                       mapper, four samples per cycle to the engine
``twiddle_store``      Two twiddle macros, their write port, and the read port with the
                       unfold (fixed latency of three cycles)
``sample_buffer``      Buffers A and B, four macros each, with bank address, enable and
                       write registers beside each macro
``dft_engine``         Stage planner, address generator and word map, fill writer, twiddle
                       fetch, read crossbar, ``butterfly``, ``multiplier_lane`` x LANES,
                       stage rounding, write-combine, and the bin reader, which reads the
                       bins in natural order and fetches each bin's cosine
``shaper_output``      Gain, output multiply, packing and the m_axis output register
``reset_sync``         rst_n input register and one distribution register per unit
``clock_gate``         Wrapper of the integrated clock-gating cell
``sram_256x64``        Wrapper of ``fakeram_256x64``
=====================  ==================================================================

Clock gating
~~~~~~~~~~~~

Every clock gate is a ``clock_gate`` instance of an ICG cell with SE tied
to ``scan_en`` and ENA = (functional enable) OR (the unit's reset). The
reset term makes every synchronous reset reach gated registers even when
their unit is idle. Gates are few and large: the multiplier lanes, the
butterfly, the stage rounding, each buffer's address and write registers,
the shaper and the request queue.

Reset
~~~~~

rst_n is sampled by the first register of ``reset_sync``, whose output is
registered once more in each unit's distribution register. A unit is in
reset in the cycles in which its distribution register is set, which
begins at the edge after the reset edge. Every control register has a
synchronous reset from its unit's reset. Data registers have no reset,
and every data register whose value reaches an output is qualified by a
valid bit that is reset. ``s_axis_tready`` and ``m_axis_tvalid`` are
also cleared directly from the rst_n input register, at the same edge at
which the units' resets are set, so that neither port transfers at an
edge at which the logic behind it is in reset. No flop has
an asynchronous reset, because the kit's scan flops have none.

The minimum reset length is four cycles of rst_n low. One cycle of unit
reset clears every control register, valid bit and handshake, and the
clock gates pass clock during it. Four cycles give margin for the input
register and distribution stage.

The SRAM chip enables are held low while a unit is in reset and while
``test_mode`` is high.

Scan
~~~~

Every flop is replaced by a scan flop and stitched into 16 chains of
equal length (within one flop) after global placement, by the project's
own script: each chain takes one strip of the core, in placement order,
and ends at the register of its own strip nearest its ``scan_out`` port
among those that a functional reset sets (a strip without one trades a
flop with a neighbour, so that lengths stay equal). So ``scan_out`` is
known from the end of a functional reset. A register counts as set by the
reset when, with the six unit reset registers of ``reset_sync`` at their
asserted values and ``scan_en`` and ``test_mode`` low, the logic in front
of its D input gives a constant that it does not give without them, and
every clock gate in front of it is enabled. The script finds this with
the timer's logic simulation on the netlist, not from cell names, because
synthesis names a register ``$_SDFF_`` whenever a constant stands on one
side of its input multiplexer, whatever selects it. After the clock tree,
``flow/lib/scan_order.tcl`` orders each chain again by clock arrival. A chain keeps its flops, its end flop and its ports, so
lengths stay as they were. The first flop is the one with the latest
clock arrival within 40 um of the cell that drives the chain from
``scan_in``, or the nearest one where none lies that close, because no
later step shortens that link. From there on, the next flop is the
nearest one whose early clock arrival at FF is within 12 ps of the latest
arrival still left, with 10 um added to the distance of a flop on another
clock-gate branch. So no link launches from a flop whose clock arrives
more than 12 ps before its successor's, but for the long links below. At equal arrivals a scan link's
hold at FF has about 30 ps to spare (about 35 ps of clock to QN and wire,
an SI hold time of about -3 ps, and 8 ps of uncertainty), which covers a
step of 12 ps and the derates' pessimism without buffers. A chain leaves a
clock-gate branch only where placement gives no nearer flop on it. No lockup latch
is used. Nearest-first ordering strands a few flops until a chain's end, so
each flop on a link longer than 40 um is then moved to the place in its
chain where both its new links are within 40 um and keep the 12 ps step.
A link still longer then gets the flop from elsewhere in the chain for which
the longest of the three links that the move makes is shortest, whatever
the step, in up to three passes. The bound is 40 um; the script reports
every link over it and the longest. The order after the clock tree is ``scan_chains_cts.txt``
beside the database; the one of global placement stays as
``scan_chains.txt``, which the floorplan check reads. Scan ports stand in
the RTL, with ``scan_out`` tied low there. The kit's scan flops have only
an inverted output, so each chain inverts at every flop, which the scan
test accounts for.

Parameters and naming
~~~~~~~~~~~~~~~~~~~~~

``LANES`` (2 to 4) is the only parameter of the top level. The pipeline
registers of the multiplier lanes and the butterfly have regular names
(``stage1_*``, ``stage2_*`` and so on, inside ``gen_lane[i].u_lane`` and
``u_butterfly``), so that the slicing script finds them by query.

Floorplan
---------

The die is a 3:2 rectangle, wider than tall, with data flowing from west
to east. Its size follows from the synthesized netlist: the standard-cell
area, with every flop counted as its scan flop, plus 7,022.4 um2 for the
ten macros, divided by the starting utilization of 54%. The outline is
fixed at RTL freeze in ``flow/outline.mk``: the frozen netlist (commit
e4786a6, LANES = 2) has 10,647.3 um2 of cells with every flop as its scan
flop, so the core is 221.832 x 147.690 um (53.9% after snapping to rows and
sites) and the die, with a margin of two rows, is 222.912 x 148.770 um,
33,162.6 um2.

=====================  ==============================================================
Region                 Contents
=====================  ==============================================================
North row              Twiddle stores, then buffer A banks 0 to 3, in facing pairs
South row              Buffer B banks 0 to 3 in facing pairs, under the A banks
West band              Packet unit and sequence source, beside the s_axis pins
Centre band            Engine: address generation, crossbars, butterfly and lanes
East band              Bin reader, shaper and the m_axis output registers
=====================  ==============================================================

The macros stand upright, so that their M4 pins keep a vertical edge.
In each facing pair the left macro is mirrored (MY) so that its pins face
east, the right one is at R0, and the 10 um channel between them holds
the bank's address, enable and write registers. The south row is flipped
(R180 and MX), so that rd_out, at the low end of each macro, faces the
centre band. Macros sit flush with the core edge, because rows shorter
than 14 um beside a macro would get no tap cells. A 2 um halo keeps cells
off the macro pins, and soft blockages cover the channel mouths.

The pipeline registers of the multiplier lanes and the butterfly are
placed by ``flow/scripts/slice_registers.tcl`` before global placement,
in bit-ordered columns in the centre band: the butterfly west of the
lanes, each lane a strip with its stages from west to east and bit 0 at
the bottom. They are fixed there, and the routed database must keep each
within 2 um of its scripted site.

Pins are placed by edge: ``clk`` on the south edge 1 um from the
south-west corner, ``rst_n``, s_axis and the status outputs on the west
edge, m_axis on the east edge, the scan inputs, ``scan_en`` and
``test_mode`` on the south edge west of buffer B, and ``scan_out`` on the
south edge east of it.

Clock
-----

``clk`` is the only clock. One tree is built from the pin by the tree
builder, with the clock wires estimated on M5 and BUFx12-class LVT or
SLVT buffers. The SRAM clock pins are taken off the tree builder's macro
tree and given a branch of their own from the pin (below). The farthest
sinks, the north-east registers and bank A3, lie about 365 um (Manhattan)
from the pin, so the insertion limit of 350 ps binds before the skew limit
of 80 ps. Each clock gate adds one ICG level of about 30 ps. The project's
clock script measures insertion and skew at every flop, clock gate and SRAM
clock pin, at SS and at FF, after every tree build.

Clock schedule around the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The skew limit of 80 ps covers every register and every SRAM clock pin at
SS and at FF, and the schedule places three groups inside it:

=============  ==================================================================
Group          Members and place in the window
=============  ==================================================================
``sram``       The ten SRAM clock pins: early, on a branch of their own from
               the clock pin (``sram_clock_root`` beside the pin, one trunk
               buffer a row, one buffer beside each macro at its middle height)
``write``      The registers that launch into the eight sample-buffer SRAMs
               (``u_buffer.bank_we``, ``bank_addr``, ``bank_wdata``, clocked by
               ``u_gate_a`` and ``u_gate_b``): late, behind delay buffers after
               the two clock gates
``flop``       Every other register, as the tree builder balances them
=============  ==================================================================

The schedule follows from the SRAM's input timing:

- **Hold at an SRAM input, FF.** The fakeram view asks 50 ps of hold, and
  the constraints add 8 ps of hold uncertainty. The launching scan flop
  gives about 38 ps from clock to QN at FF (early derate), and the
  inverter and wire to the pin about 7 ps. So the hold slack at the pin is
  the launching register's early clock arrival less the SRAM pin's late
  arrival, less 13 ps, plus the common path's pessimism credit. Every
  picosecond by which the SRAM pin comes after its launching register less
  13 ps must be made up by hold buffers, about 13 ps a BUFx2 at FF. In
  release 1.0 the SRAM pins came about 64 ps after their launching
  registers (late against early arrival at FF, 219.2 against 155.6 ps on
  average over the SRAM data inputs' hold buffers), and the tree stage put
  3,354 hold buffers on SRAM inputs (``scripts/hold_buffers.tcl``, run
  016).
- **Setup at an SRAM input, SS.** The write-data paths run from a register
  straight to the pin and had 363 ps of setup slack at SS in release 1.0,
  so an SRAM pin moved earlier and its launching register moved later cost
  setup nothing that binds there. The address and enable paths were not
  measured apart; release 1.1's sign-off meets setup on every path. The read paths (``rd_out`` into registers)
  gain what the SRAM pin moves earlier.
- **Skew.** With the registers at 245.0 to 304.8 ps at SS (release 1.0,
  extracted), no SRAM pin may come before 224.8 ps at SS. That is only
  level with the launching registers, never the 13 ps ahead of them that
  hold asks. So the write registers are moved to the late end of the
  window and the SRAM pins to its early end.

The clock script (``flow/lib/post_cts.tcl`` with
``flow/lib/clock_schedule.tcl``) builds the schedule on the tree stage's
estimated parasitics, in steps of one BUFx12f (about 13 ps at SS), and
checks it on every tree build; the stage fails if a rule is broken. The
late arrival at SS and the early arrival at FF are read with the
constraints' derates. The rules and their values:

=======================  =====================================================
Rule                     Value
=======================  =====================================================
Write registers          Delay stages after each write clock gate (at most 4)
                         while the gate's latest register, one stage later,
                         stays before the latest register of group ``flop``
Window floor             The latest register of ``flop`` or ``write`` less the
                         skew aim of 72 ps at SS: 8 ps under the limit, for
                         the change from the tree stage's estimate to the
                         routed extraction
SRAM pins                Delay stages at the head of the SRAM branch while
                         the latest SRAM pin is before the floor, then in
                         front of each macro's buffer while its own pin is
                         (at most 3); every SRAM pin within 20 ps after the
                         floor at SS
Early leaves             A delay stage in front of each leaf buffer with a
                         register before the floor, unless its latest
                         register would then pass the latest of all
Skew                     At most 72 ps at SS and FF over all three groups at
                         the tree stage; at most 80 ps on the routed database
Write lead               The write registers' earliest early arrival at FF at
                         most 12 ps before the latest SRAM pin's
=======================  =====================================================

Two steps keep the schedule on the routed database:

- **Leaves near their registers (tree stage).** A leaf buffer in an SRAM
  channel whose registers lie nearer the channel's middle height than its
  end stands at the middle height, beside the SRAM clock buffers, instead of
  beyond the channel's end. A leaf whose registers lie more than 80 um apart
  (half-perimeter) gets, for each group of registers beyond a 12 um gap in x
  but the nearest, a copy of its buffer fed from its own input net, so that
  every register keeps the leaf's depth (``flow/lib/clock_eco.tcl``).
- **SRAM pins trimmed on the extraction (hold ECO).** Routed and extracted,
  the SRAM branch comes earlier against the registers than the tree stage's
  estimate (run 026: 27 to 42 ps earlier, the registers about 20 ps
  earlier). Before its hold repair, the hold ECO reads the extracted
  arrivals once and gives each SRAM pin more than 68 ps before the latest
  register at SS as many delay buffers (BUFx12f, 12 ps each at SS, 8 ps at
  FF) in front of its own buffer as bring it within 68 ps, at most four, and
  fewer where the write lead at FF would break.

``scripts/clock_schedule_check.tcl`` measures the same rules on a
database with a built tree, and ``tests/clock_schedule_bad.sh`` shows it
failing a tree with one SRAM clock pin hung back on the latest register
leaf, as release 1.0 hung them (``make clock-schedule``).

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, an M5
grid over the M4 supply pins of each SRAM, and an M8 and M9 mesh of 1.6 um
straps at a 20 um pitch. ASAP7 routes M6 and M8 in the same direction, so
M7 straps join the two. They have a 10 um pitch, so that each 10 um
channel between facing SRAMs holds a strap of each net: at a 20 um pitch
(run 008) the channels had only VSS straps on M7 and VDD dropped 2.73%. Signals use M1 to M7
only. The parent feeds the mesh at points on its M9 straps, 40 um apart,
each with a pad-wide feed, and sign-off uses exactly those points as the
sources. The static IR-drop limit is 2.5% of 0.7 V (17.5 mV) per rail, at
each speed grade's own workload power. The SRAMs' power comes from their
Liberty view, about 3.2 mW each at 1.125 GHz and 3.4 mW at 1.2 GHz, which
covers the 3 mW per SRAM of the requirements. Releases 1.0 and 1.1 added
3 mW per SRAM on top of it, so their power and IR figures counted the SRAMs
twice.

Timing budgets
--------------

The block has two speed grades on one layout: 1.125 GHz (889 ps) and
1.2 GHz (833 ps), each with 27 ps of setup uncertainty and the same port
budgets. The flow closes at 833 ps, and every check that depends on the
period is looser at 889 ps. Port budgets count from the mean clock arrival
at the block's registers, so at 833 ps a west input leaves
833 - 27 - 355 = 451 ps inside the block, and an east output leaves
833 - 27 - 400 = 406 ps for clock-to-output, the output buffer and the
wire to the pin (507 ps and 462 ps at 889 ps). The m_axis output registers must therefore sit at the
east edge and on the mean of the clock tree. Timing is signed off at SS
(0.63 V, 100 C) for setup and at FF for hold, with 5% derates on cells
and nets, 10% on the SRAMs (whose Liberty has a typical view only), and
parasitics extracted from the routed layout.

The flow's constraints leave scan_en and test_mode free, so that repair
sees the scan paths. scan_en is timed there over two cycles for setup,
with hold at the launch edge. It only changes while the chains shift at
10 ns, and functional operation holds it low, so sign-off times its paths
in mode shift (7 ns after the 3 ns budget) and mode func not at all. Two
cycles of 833 ps are stricter than mode shift. At one cycle its 631 scan
enables would have read -41 ps on release 1.1's layout, and repair would
have spent SLVT on paths that no mode needs fast.

Before the tree stage's repair, every RVT cell whose setup slack is under
20 ps is swapped to its LVT twin (``flow/lib/vt_lift.tcl``). Synthesis
leaves RVT wherever its own delay model saw slack, and on release 1.1's
layout at 833 ps a third of the cells on the worst paths were RVT.
Repair then brings in SLVT where a path still needs it, within 28% of the
cells. On the routed database, the eco stage and the slew stage move every
cell of a path under their setup margin (5 ps and 3 ps) one flavour faster
on the extracted parasitics (``flow/lib/flavour_moves.tcl``). The flavours
share their footprint, so no wire changes. Repair itself cannot do this
last step, because it estimates the wires of the nets that it touches
again from the placement, which read the m_axis_tready paths of the first
833 ps layout 5.6 ps better than their extraction.

Hold at the ports is kept at release 1.1's level or above: +22.0 ps at the
inputs in the views' Liberty check and +56.3 ps at the outputs at
sign-off. The hold ECO aims at 17 ps on paths from inputs and 57 ps on
paths to outputs in its own timing, which read 10.8 ps and 3.4 ps below
those checks on run 026's database; every other endpoint it takes to 11 ps.
The hold ECO times the nets that its new cells change on wires estimated
from the placement. When hold at FF is still under zero after it, the eco
stage runs it a second time on its own routed database and extraction,
with port targets of 13 ps and 55 ps, since that pass reads every net it
does not change as extracted (run 028: -5.58 ps after the first pass,
+0.90 ps after the second).

RTL freeze
----------

The RTL is frozen at commit e4786a6. The outline of ``flow/outline.mk``
comes from its netlist. After freeze an RTL change needs a reason from a
report, a review finding or a failing test, and the record in ``runs/`` of
the run that follows names that reason and the change.

Changes after freeze:

=======  =================================================================
Commit   Change and reason
=======  =================================================================
2e56f6b  ``fsm_encoding = "none"`` on the state registers of the engine,
         the stage planner and the packet unit, so that synthesis keeps
         their encoding. Reason: sign-off's rtl check on run 008 could not
         map the engine's state after synthesis had re-encoded it in six
         bits, and 5,786 registers differed from the RTL. No function
         changes; the outline stays.
=======  =================================================================
