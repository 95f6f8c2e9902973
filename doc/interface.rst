Jute-RSG interface
==================

Jute-RSG takes configuration and twiddle packets on a 32-bit AXI4-Stream
input and returns each requested pilot as a 128-bit AXI4-Stream of
frequency-domain samples in natural bin order. Everything runs on the
single clock ``clk``. This document gives what is visible at the ports,
which is enough to verify the block without its source. The arithmetic
that produces each sample is defined in the specification
(``doc/specification.rst``), and the Python model in ``model/`` computes
it bit-exactly.

Ports
-----

======================  ====  =====  ======  ===========================================
Port                    Dir   Width  Edge    Function
======================  ====  =====  ======  ===========================================
``clk``                 in    1      south   Clock, 1.125 GHz, south-west corner
``rst_n``               in    1      west    Synchronous reset, active low
``s_axis_tdata``        in    32     west    Packet data
``s_axis_tvalid``       in    1      west    Packet data valid
``s_axis_tlast``        in    1      west    Last word of a packet
``s_axis_tready``       out   1      west    Block accepts a word
``m_axis_tdata``        out   128    east    Four samples of one beat
``m_axis_tkeep``        out   16     east    Byte enables, one per byte of tdata
``m_axis_tvalid``       out   1      east    Beat valid
``m_axis_tlast``        out   1      east    Last beat of a pilot
``m_axis_tuser``        out   8      east    Request tag of the pilot
``m_axis_tready``       in    1      east    Mapper accepts a beat
``stat_idle``           out   1      west    Nothing queued, running or in flight
``stat_error``          out   1      west    One-cycle pulse: a packet was dropped
``stat_error_code``     out   3      west    Reason for the drop, valid with stat_error
``stat_set_valid``      out   2      west    Twiddle set valid, one bit per store
``scan_en``             in    1      south   Scan shift enable
``test_mode``           in    1      south   Test mode: SRAM enables held off
``scan_in``             in    16     south   Scan chain inputs
``scan_out``            out   16     south   Scan chain outputs
======================  ====  =====  ======  ===========================================

Both streams follow AXI4-Stream: a word or beat is transferred at a rising
edge of ``clk`` at which tvalid and tready are both high. Every functional
input is captured in a register and every output is driven from a
register, so no combinational path runs from any input port to any output
port. The two test inputs act directly: ``test_mode`` holds the SRAM
enables off, and ``scan_en`` drives the scan enables of the flops and
clock gates.

``scan_out`` is held low in the RTL. Scan chains are stitched after
placement and connect ``scan_in[i]`` to ``scan_out[i]`` in mode ``shift``
(``scan_en`` = 1, ``test_mode`` = 1). Each chain ends at a register that
a functional reset sets, so ``scan_out`` is known from the end of a
functional reset. In functional operation both ``scan_en`` and
``test_mode`` must be low.

Data formats
------------

A sample is a complex number with 16-bit two's-complement real and
imaginary parts in Q1.15. In any 32-bit sample field the real part is in
bits [15:0] and the imaginary part in bits [31:16].

Input packets
-------------

The first word of every packet is a header. Bits [31:28] give the packet
type. A packet ends at the word with ``s_axis_tlast`` high.

Pilot request (type 1, four words)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  ========  ==================================================================
Word  Bits      Field
====  ========  ==================================================================
0     [31:28]   Packet type, 4'h1
0     [27:20]   Request tag, returned on ``m_axis_tuser``
0     [19:11]   Reserved, ignored
0     [10:0]    Pilot length M
1     [30:0]    Gold sequence initial value c_init (M of 30 and above)
1     [31]      Reserved, ignored
2     [15:0]    Stage shifts, two bits per stage, stage 0 in bits [1:0]
2     [20:16]   Table group u, 0 to 29 (M of 24 and below)
2     [31:21]   Reserved, ignored
3     [15:0]    Shaping coefficient c0, signed Q2.14
3     [31:16]   Shaping coefficient c1, signed Q2.14
====  ========  ==================================================================

Word 3 must carry ``s_axis_tlast``. The supported lengths are the 53
values M = 6 x 2^a x 3^b x 5^c from 6 to 1,620. Shift fields of stages
beyond the pilot's stage count are ignored. The table group is ignored
for M of 30 and above, and c_init is ignored for M of 24 and below.

Twiddle load (type 2)
~~~~~~~~~~~~~~~~~~~~~

====  ========  ==================================================================
Word  Bits      Field
====  ========  ==================================================================
0     [31:28]   Packet type, 4'h2
0     [27:11]   Reserved, ignored
0     [10:0]    Length M that the set serves
2w+1  [31:0]    Low half of table word w: entry 2w
2w+2  [31:0]    High half of table word w: entry 2w+1
====  ========  ==================================================================

An entry holds the cosine in bits [15:0] and the sine in bits [31:16],
both signed Q1.15. For a set of length M the grid is G = M when 4 divides
M, and G = 2M otherwise. The set has I + 1 entries, I = floor(G / 8),
with entry i = (cos(2 pi i / G), sin(2 pi i / G)), so it covers the first
octant of the grid. It is sent as Nw = ceil((I + 1) / 2) words of 64 bits;
the high half of the last word is a pad when I + 1 is odd, and its value
is ignored. The packet is 1 + 2 Nw words long and its last word must
carry ``s_axis_tlast``. The largest set (M = 1,458) has 183 words.

The block uses the loaded values as they are. The model's table
generator, used by the testbench, rounds 32767 cos and 32767 sin to the
nearest integer.

Packet errors
~~~~~~~~~~~~~

A packet with an error is consumed up to and including its tlast word
and then dropped. ``stat_error`` pulses high for one cycle with
``stat_error_code``, no later than 8 cycles after the word at which the
error is found, as the table gives.

====  ===================  =============================================================
Code  Found at             Error
====  ===================  =============================================================
1     Header               Unknown packet type
2     Header               Length M not in the supported set (request or twiddle load)
3     The tlast word       Truncated: tlast arrives before the packet's expected last
                           word
4     Expected last word   Oversized: no tlast on the expected last word; the words up
                           to tlast are dropped
5     Word 2               Table group of 30 or more for M of 24 and below
6     Word 3               Request rejected: its length differs from the most recently
                           completed twiddle set, or no set has been completed since
                           reset
====  ===================  =============================================================

A packet with several faults is reported with the code of the first word
at which one is found, the lowest if that word has several. For example,
a request with table group 30 and no set gives 5, group 30 with tlast on
word 2 gives 3, an oversized request with no matching set gives 4, and an
unsupported length with tlast on the header gives 2.

A load dropped at its header (code 2, or tlast on the header) writes
nothing and leaves its store's valid flag as it was. A truncated or
oversized load leaves its store invalid once its first table word has
been accepted.

Output stream
-------------

A pilot of length M is sent as ceil(M / 4) beats. Beat m carries bins
4m to 4m + 3, bin 4m + i in ``m_axis_tdata[32i+31:32i]``. Where M is not
a multiple of four, the last beat carries two bins: ``m_axis_tkeep`` is
16'h00FF and ``m_axis_tdata[127:64]`` is zero. On every other beat
``m_axis_tkeep`` is 16'hFFFF. ``m_axis_tlast`` is high on the last beat,
and ``m_axis_tuser`` carries the request's tag on every beat. While
``m_axis_tvalid`` is low, ``m_axis_tdata``, ``m_axis_tkeep``,
``m_axis_tlast`` and ``m_axis_tuser`` are zero.

Pilots leave in the order in which their requests were accepted.
``m_axis_tready`` may be low for any number of cycles; the block then
holds the beat and stalls.

Status
------

=====================  ===================================================================
Output                 Meaning
=====================  ===================================================================
``stat_idle``          High when no packet is partly received, the request queue is empty,
                       no pilot is being generated and no beat is waiting on m_axis
``stat_error``         One-cycle pulse per dropped packet
``stat_error_code``    Error code of the table above while ``stat_error`` is high, else 0
``stat_set_valid[n]``  Twiddle store n holds a complete set
=====================  ===================================================================

``stat_idle`` falls at the edge after the first word of a packet is
transferred, and rises no later than 32 cycles after the last beat of the
last pilot or the tlast word of the last packet, whichever is later.
Reset clears it: it is low from the second edge after the reset edge and
rises with ``s_axis_tready``. ``stat_set_valid[n]`` changes at the edge
after a load's first table word or its tlast word.

Requests, twiddle sets and back-pressure
----------------------------------------

The block has two twiddle stores, 0 and 1. Each holds one set, its length
and a valid flag. After reset both are invalid and no set counts as the
most recently completed one.

The following rules decide every case in which requests meet on a store,
the queue or a port.

1. A request is bound, at its tlast word, to the most recently completed
   set. If that set's length differs from the request's M, or no set has
   been completed, the request is rejected with code 6 and produces no
   output.
2. Accepted requests enter a queue of four. A request leaves the queue when
   its sequence fill starts. The engine takes the next request once the
   last bin of the current pilot has entered the shaper, whose pipeline and
   output registers hold up to three beats and seven further bins. An
   accepted request is outstanding from its tlast word until the last beat
   of its pilot has been sent, and at most seven can be outstanding: four
   in the queue, one in the engine and two in the shaper. The shaper
   stalls all its stages once two beats wait in its output register and
   skid buffer and a third is packed. So while m_axis is stalled, a later
   pilot enters the shaper whole only when at most two beats of the
   earlier one are left: a 6-bin pilot behind two beats, or a 6- or 12-bin
   pilot behind one. For example, with a set for M = 6 loaded and
   ``m_axis_tready`` held low, ten back-to-back M = 6 requests have the
   tlast words of requests 1 to 7 accepted, and that of request 8 is not
   accepted before the last beat of pilot 1 has been sent. While the queue
   is full, word 3 of a request packet is not accepted (``s_axis_tready``
   low) until an entry frees, with or without tlast, even if the request
   is later rejected. Requests run through the engine strictly one at a
   time, in order.
3. A request's binding is released at its m_axis beat with tlast,
   because the shaper reads the store's cosines until then. A load
   waiting on that store can transfer its first table word from the
   second edge after that beat.
4. A twiddle load always writes the store that does not hold the most
   recently completed set, or store 0 when no set has been completed.
   While any queued or running request is bound to that store, the words
   after the header are not accepted. The load waits, and every packet
   behind it waits too.
5. A load marks its store invalid at its first table word and valid at a
   correct tlast word. That store then becomes the most recently
   completed set. Requests accepted after that are bound to it; requests
   accepted before keep the set they were bound to.
6. A load of the same length as the other store is allowed and simply
   replaces the older copy.
7. Two back-to-back loads write the two stores in turn, because the
   first one's completion changes the target of the second.
8. A request for a length that has never been loaded is rejected (code 6)
   even if its length equals that of an invalid or older store.

The port stalls by packet type and state, before the packet's contents
are checked: word 3 of a request while the queue is full (rule 2), and
the table words of a twiddle load whenever its target store is bound,
even if the load has an unsupported length. A request whose tlast comes
on word 1 or 2 has that word accepted at once and is dropped with code 3.

The order between a request's m_axis output and later s_axis packets is
free: packets keep being accepted while a pilot is sent, as long as the
queue and the rules above allow.

Reset
-----

``rst_n`` is synchronous and active low. It must stay low for at least
four consecutive ``clk`` cycles. The edge that first samples ``rst_n`` low
is called the reset edge.

- ``s_axis_tready`` and ``m_axis_tvalid`` are low from the edge after the
  reset edge until the internal reset has ended, so no transfer takes
  place at any edge at which the logic behind a port is in reset. A word
  or beat transferred at the reset edge or at the edge after it counts as
  sent before the reset. It is discarded with the rest of any partial
  packet, or it is the last beat of the interrupted pilot.
- Reset empties the request queue, stops any pilot being generated or
  sent, discards any partial packet, clears both stores' valid flags and
  the most recently completed set, and clears the status outputs.
- The first word after a reset can be transferred at the third edge
  after the first edge that samples ``rst_n`` high.
  Nothing from before the reset appears on m_axis after it.
- SRAM contents are not cleared. A twiddle set must be loaded again
  after every reset.

Timing at the ports
-------------------

======================  ===========================================
Ports                   Budget outside the block (mode func)
======================  ===========================================
West inputs, outputs    355 ps of the 889 ps period
East inputs, outputs    400 ps of the 889 ps period
Scan ports (shift)      3.0 ns of the 10 ns period
======================  ===========================================

The budgets count from the mean clock arrival at the block's registers.
Inputs are driven by BUFx4_ASAP7_75t_R, ``clk`` by BUFx8_ASAP7_75t_L. East
outputs see 10 fF and every other output 5 fF.
