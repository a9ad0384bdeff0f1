.. ======================================================================
.. interface.rst
.. Ports, registers and transfer rules of padauk_lora
.. ======================================================================

==============================
Padauk-LoRA interface
==============================

This document specifies what is seen at the ports and registers of
``padauk_lora`` closely enough to verify the block from it. Every number
that a testbench or the reference model needs is given here once. The
arithmetic is defined in section 6 and is the specification of every
result bit.

1 Ports
=======

The ports are listed by interface in the table below. Directions are seen
from the block. Every interface except AHB-Lite and the fabric reset is
synchronous to ``clk``.

=====================  =====  ======  ==========================================
Port                   Dir    Width   Function
=====================  =====  ======  ==========================================
``clk``                in     1       Compute clock, 1.3 or 1.2 GHz
                                      (section 1.1)
``rst_n``              in     1       Compute reset, active low, asynchronous
                                      to ``clk`` edges, synchronized inside
``wt_tvalid``          in     1       Weight stream valid
``wt_tready``          out    1       Weight stream ready
``wt_tdata``           in     256     Weight beat
``wt_tlast``           in     1       Last beat of a tile
``wt_req_valid``       out    1       Tile request valid
``wt_req_ready``       in     1       Tile request ready
``wt_req_adapter``     out    8       Adapter ID of the requested tile
``wt_req_tile``        out    3       Tile code (section 3.2)
``act_tvalid``         in     1       Activation stream valid
``act_tready``         out    1       Activation stream ready
``act_tdata``          in     128     Descriptor or activation beat
``act_tuser``          in     1       Marks a descriptor beat
``act_tlast``          in     1       Last beat of a segment
``base_valid``         in     1       Base output beat valid
``base_ready``         out    1       Base output beat ready (registered)
``base_data``          in     128     Four FP32 base outputs
``base_column``        in     10      Output group m of the beat
``base_token``         in     3       Token slot of the beat in its segment
``res_valid``          out    1       Result beat valid (no ready)
``res_data``           out    128     Four FP32 results
``res_column``         out    10      Output group m, as accepted
``res_token``          out    3       Token slot, as accepted
``hclk``               in     1       Fabric clock, 400 MHz
``hresetn``            in     1       Fabric reset, active low, deasserted
                                      synchronously to ``hclk``
``ahb_hsel``           in     1       AHB-Lite slave select
``ahb_haddr``          in     12      Byte address
``ahb_htrans``         in     2       Transfer type
``ahb_hwrite``         in     1       Write
``ahb_hsize``          in     3       Transfer size (ignored, section 5)
``ahb_hburst``         in     3       Burst type (ignored)
``ahb_hprot``          in     4       Protection (ignored)
``ahb_hwdata``         in     32      Write data
``ahb_hready``         in     1       Previous transfer complete
``ahb_hreadyout``      out    1       This slave's transfer complete
``ahb_hrdata``         out    32      Read data
``ahb_hresp``          out    1       Response, always OKAY (0)
``scan_en``            in     1       Scan shift enable
``scan_in``            in     12      Scan chain inputs
``scan_out``           out    12      Scan chain outputs
=====================  =====  ======  ==========================================

Lane j of a 128-bit FP32 bus occupies bits 32j+31 to 32j. Element i of a
128-bit E4M3 vector occupies bits 8i+7 to 8i.

1.1 Clocks and port budgets
---------------------------

The block has two speed grades, which differ only in the frequency of
``clk``. Every rule and every count of cycles in this document holds at
both. ``hclk`` runs at 400 MHz at both grades. The time that each grade
leaves outside the block in the ``func`` mode is listed below, the same for
input and output delay, counted from the block's mean clock arrival at its
port registers, with minimum delays of zero.

=======  ==========  =====================  ========  =========  ======================
Grade    ``clk``     ``base_*``, ``res_*``  ``wt_*``  ``act_*``  ``ahb_*``, ``hresetn``
         period
=======  ==========  =====================  ========  =========  ======================
1.3 GHz  0.7692 ns   499 ps                 347 ps    308 ps     1.25 ns
1.2 GHz  0.8333 ns   540 ps                 375 ps    333 ps     1.25 ns
=======  ==========  =====================  ========  =========  ======================

The scan ports of chains 0 to 10 take the ``act_*`` budget of the grade in
``func``, and chain 11 the ``ahb_*`` budget.

2 Segments and activations
==========================

2.1 Descriptor
--------------

A segment is a run of one to eight tokens of one adapter. It opens with a
descriptor beat, whose fields are given in the following table. Bits not
listed are ignored. Every encoding is legal.

==========  ========  ========================================================
Bits        Field     Meaning
==========  ========  ========================================================
7:0         adapter   Adapter ID, sent with each tile request
10:8        tokens    Token count T less one (T = 1 to 8)
12:11       slices    Input slice count S less one (S = 1 to 4, 1,024 each)
14:13       tiles     Output tile count U less one (U = 1 to 4, 1,024 each)
21:16       scale     Requantizer scale, signed (-32 to 31)
==========  ========  ========================================================

2.2 Activation beats
--------------------

The descriptor is followed by exactly S x T x 64 activation beats, slice by
slice and token by token within a slice. Beat b of token t in slice s holds
elements 1024s + 16b to 1024s + 16b + 15 of token t's input vector.

Framing follows this count alone. The beat after a segment's last beat is
taken as the next descriptor. ``act_tuser`` is expected high on the
descriptor beat and low on the others, and ``act_tlast`` is expected high
on the last activation beat alone. Each beat on which either bit differs
from that adds one to the activation framing error count (section 5.2),
when the beat leaves the block's two-beat input buffer, which can be long
after its acceptance while the ring or the descriptor queue is full. The
beat is otherwise used as framing says.

3 Weight tiles
==============

3.1 Tile order and requests
---------------------------

A segment uses S down tiles and then U up tiles, in the order down 0 to
S-1, up 0 to U-1. Segments follow one another with no gap in this order.
The block requests each tile with one ``wt_req_valid``/``wt_req_ready``
transfer and receives it as 512 beats on the weight stream. Requests are
answered in order. At most one request is outstanding ahead of the tile
being received, so the stream source needs buffering for one tile request
only.

Once ``wt_req_valid`` is high, it stays high with ``wt_req_adapter`` and
``wt_req_tile`` unchanged until the edge at which ``wt_req_ready`` is high.
``wt_tready`` is high only while a requested tile still has beats to be
received, so the block never takes a beat that it has not asked for.

3.2 Tile code
-------------

``wt_req_tile[2]`` is 0 for a down tile and 1 for an up tile.
``wt_req_tile[1:0]`` is the slice s of a down tile or the output tile u of
an up tile.

3.3 Tile layout
---------------

A tile is 512 beats of 256 bits. Beats 2a and 2a+1 hold word a of the tile
(a = 0 to 255). Beat 2a holds lanes 0 and 1, beat 2a+1 lanes 2 and 3, lane
2c or 2c+1 in bits 127 to 0 or 255 to 128 of its beat. Each lane is a
vector of 16 E4M3 weights.

Down tile s, word a with k = a / 4 and g = a mod 4: lane j holds
A[4j+g][1024s + 16k + i] as element i. A is the 16 x 4,096 down-projection
matrix, rank by input.

Up tile u, word a with m = 256u + a: lane j holds B[4m+j][i] as element i.
B is the 4,096 x 16 up-projection matrix, output by rank.

``wt_tlast`` is expected on beat 511 alone. Each beat where it differs adds
one to the weight framing error count, and framing follows the count.

4 Base outputs and results
==========================

4.1 Passes
----------

The up projection of a segment runs in passes, output tile by output tile
and token by token within a tile. Pass (u, t) takes the 256 base beats of
output tile u for token t. Each beat carries outputs 4m to 4m+3 of token t
as lanes 0 to 3, with m on ``base_column`` and t on ``base_token``. Within
a pass the 256 values of m may come in any order.

``base_ready`` is a register output and is high only while a pass is open.
A pass opens once its up tile is resident and its token's intermediate
vector is loaded. The rules below hold whether or not ``base_valid`` is
high.

* With four columns ``base_ready`` stays high on every cycle from the
  opening of a pass to the edge that accepts its 256th beat. A source that
  holds ``base_valid`` high therefore delivers a pass on 256 consecutive
  cycles.
* With two columns it is high on every other cycle at most.
* It is low in the cycle that follows the edge accepting a pass's 256th
  beat, even when the next pass is ready, and it stays low until the next
  pass opens.

A beat whose ``base_column[9:8]`` differs from u or whose ``base_token``
differs from t adds one to the base tag error count. It is computed as part
of the current pass, with the weights at word ``base_column[7:0]`` of the
resident up tile and token t's intermediate vector.

4.2 Results
-----------

Each accepted base beat gives exactly one result beat, in acceptance order,
with the ``res_column`` and ``res_token`` of the beat. Lane j of
``res_data`` is the FP32 sum of lane j of ``base_data`` and the up
projection of output 4m+j (section 6.5). ``res_valid`` has no ready, so the
consumer must take every result beat.

4.3 Latency
-----------

Latency is counted from the rising edge of ``clk`` that accepts a base beat
to the rising edge at which the consumer samples its result beat. It is
fixed at 13 cycles with four columns, and 14 with two, at both speed
grades.

4.4 Late-activation bound
-------------------------

When the last activation beat of a one-token segment arrives after the
down tile of its last slice and its up tile are resident, its first pass
waits only for the last chunk to pass the columns, the requantizer and
the partial store. That wait has a fixed length, the late-activation
bound. It is counted from the rising edge of ``clk`` that accepts the last
activation beat (edge 0) to the rising edge that accepts the first base
beat, with ``base_valid`` high from before ``base_ready`` rises. The bound
is 49 cycles with four columns and 53 with two.

The bound holds when the partial store is free, with no access of another
segment waiting for it. The store serves one access a cycle in a fixed
order, so a wait for it shows as a longer delay. The contributions are
listed below, each as the cycles between the edges that bound it.

================================================  =========  =========
Step                                              Four       Two
                                                  columns    columns
================================================  =========  =========
Beat written to the activation ring               1          1
Ring read issued and read                         2          2
Chunk queued                                      1          1
Last chunk issued, one word or lane a cycle       4          8
Stages 1 to 12 of the last word                   12         12
Sixteen sums captured for the requantizer         1          1
Sums fed to the requantizer, one a cycle          16         16
Requantizer                                       2          2
E4M3 vector collected                             1          1
Intermediate written, two store words             2          2
Intermediate read back, two store words           4          4
Pass ready in the scheduler                       1          1
``base_ready`` register                           1          1
First base beat accepted                          1          1
Total                                             49         53
================================================  =========  =========

5 AHB-Lite registers
====================

5.1 Access rules
----------------

The slave decodes ``ahb_haddr[11:2]`` and ignores ``ahb_haddr[1:0]``,
``ahb_hsize``, ``ahb_hburst`` and ``ahb_hprot``. Every access is taken as a
32-bit word access. ``ahb_hresp`` is always OKAY. Addresses that the map
does not list read as zero and ignore writes. Reads of the registers marked
snapshot insert wait states (section 5.4). Every other access completes
with no wait state.

5.2 Register map
----------------

The registers are listed below.

=======  ===========  ======  ===========  ====================================
Offset   Name         Access  Reset        Contents
=======  ===========  ======  ===========  ====================================
0x000    ID           RO      0x504C5241   Block identifier
0x004    CONTROL      RW      0x00000001   [0] ENABLE, [12:8] SCALE_BIAS
                                           (signed); other bits read 0
0x008    STATUS       RO      see below    [0] COMPUTE_RESET,
                                           [1] CONFIG_PENDING,
                                           [15:8] REVISION
0x010    TOKENS       RO      0            Snapshot, tokens completed
0x014    SEGMENTS     RO      0            Snapshot, segments completed
0x018    STALLS       RO      0            Snapshot, stall cycles
0x01C    ERRORS       RO      0            Snapshot, [7:0] activation framing,
                                           [15:8] weight framing,
                                           [23:16] base tag,
                                           [31:24] REQUANT_SATURATED
0x020    ACTIVE       RO      0            Snapshot, configuration in use:
                                           CONTROL layout, [16] BUSY,
                                           [31] VALID
=======  ===========  ======  ===========  ====================================

Bits that a register does not list read 0.

ENABLE allows the start of new segments, at their first tile request. A
segment takes ENABLE and SCALE_BIAS at the edge that raises its first tile
request, and keeps them to its end. A segment in progress always
completes, and descriptors and activations are still accepted into the
buffers while ENABLE is 0. SCALE_BIAS is added to the descriptor's scale,
so the requantizer scales by 2 to the power scale + SCALE_BIAS. The sum
(-48 to 46) is used as it is, with no wrap or clamp.

REVISION reads 0x01. It is the revision of the register map, and 0x01 is
the map of releases 1.3 and 1.4. Releases 1.0 to 1.2 read 0x00 there and
read ACTIVE[16] as 0, so software reads REVISION before it relies on BUSY.
REVISION does not change with the speed grade.

COMPUTE_RESET reads 1 while the compute domain is in reset, through a
synchronizer of its own. CONFIG_PENDING reads 1 from a CONTROL write, or
from a request of the compute domain, until that configuration has been
taken by the compute domain. It also reads 1 during a compute reset,
because the compute domain then holds no valid configuration.

BUSY reads 1 when, in the ``clk`` cycle in which the snapshot is taken, a
segment's first tile request is raised and waiting, or a segment has
started and its last result beat has not left. That is the OR of
``wt_req_valid``, a tile request of the segment already accepted with more
to come, the segment running in the columns, and its results still
draining. Back-to-back segments keep BUSY at 1.

TOKENS and SEGMENTS count completed segments, a segment completing when the
last result beat of its last pass leaves. STALLS counts the ``clk`` cycles
in which a segment is in the columns and no column starts a word or, with
two columns, the second cycle of a word. A segment
is in the columns from the second cycle after the cycle in which its first
tile request is accepted, or later while the segment before it is still in
the columns, until the cycle in which its last result beat leaves. The
cycles in which its first tile request waits are therefore not counted.
REQUANT_SATURATED counts the intermediate values that the requantizer
clamped to 448 of their sign, by the rule of section 6.4. The four error
counts saturate at 255 and then hold. All six counts live in the compute
domain, wrap at 2^32 where they do not saturate, and clear with the compute
reset, not with the fabric reset.

5.3 Configuration transfer
--------------------------

CONTROL is held in the fabric domain and copied to the compute domain by a
request and acknowledge handshake. Each transfer carries the whole of
CONTROL. The fabric side loads a holding register that has no reset when
both ends of the handshake are idle, and then raises the request. The
compute side takes the holding register when it sees the request. A reset
of either domain therefore never changes data that is being taken.

A transfer starts after each CONTROL write and after each request of the
compute domain. Writes that arrive during a transfer are sent together by
one later transfer, so the last value written always arrives. Both ends of
the handshake are held idle while either domain is in reset.

5.4 Snapshot reads
------------------

A read of TOKENS, SEGMENTS, STALLS, ERRORS or ACTIVE requests a snapshot
from the compute domain. The compute side copies all five registers into a
holding register with no reset in one cycle and acknowledges. The read
completes with the requested value once the acknowledge arrives, after a
few ``hclk`` cycles with ``ahb_hreadyout`` low. A read completes within
12 ``hclk`` cycles. While the fabric side sees
the compute domain in reset, such a read completes at once and returns
zero. A read already waiting when the compute reset begins completes with
zero as soon as the fabric side sees that reset.

Software drains the block by writing ENABLE = 0 and reading ACTIVE until
one snapshot shows VALID 1, ENABLE 0 and BUSY 0. Every result of the
segments before it has then left, and no tile request follows until
ENABLE is set again. Descriptors and activations may still be accepted in
the meantime. A snapshot that shows BUSY 1 with ENABLE 0 belongs to a
segment whose first tile request was raised before the new configuration
arrived, and that segment runs to its end.

5.5 Requests on one resource
----------------------------

The outcome wherever two requests meet on one register or memory is given
in the table below.

======================================  =========================================
Requests                                Outcome
======================================  =========================================
CONTROL write during a transfer         Taken by the register at once and sent
                                        by the next transfer
Snapshot read and counter update in     The snapshot holds every count as of
one ``clk`` cycle                       the end of the previous cycle
Weight fill and reads of one half       Never overlap. A half is filled only
                                        after the last read of its previous
                                        tile, and read only after the last
                                        word of its new tile is written
Activation write and chunk read on one  The read goes first. The write waits
bank                                    one cycle, and ``act_tready`` may fall
Partial save, restore, intermediate     Served one a cycle in a fixed order:
write and intermediate read on the      intermediate write, save, restore,
partial store                           intermediate read. A pass never
                                        waits for the store
Base beat for a pass other than the     Counted as a tag error and computed in
current one                             the current pass (section 4.1)
``act_tlast`` or ``act_tuser`` wrong    Counted as a framing error; framing
                                        follows the descriptor
======================================  =========================================

6 Arithmetic
============

6.1 E4M3
--------

An E4M3 byte is sign, a 4-bit exponent field e and a 3-bit fraction f,
with bias 7. For e > 0 its significand is 8 + f and its exponent e - 7. For
e = 0 its significand is f and its exponent -6. Its value is the
significand times 2 to the power exponent - 3. S.1111.111 is NaN. There is
no infinity, and the largest finite magnitude is 448.

6.2 Chunk sum
-------------

A chunk is 16 pairs of E4M3 values. The product of a pair has the sign
product, an 8-bit significand P equal to the product of the significands,
and exponent Ep equal to the sum of the exponents, so its value is P times
2 to the power Ep - 6. A product with P = 0 is zero.

Emax is the largest Ep over the products that are not zero. Each non-zero
product is placed in a 32-bit window whose bits 31 to 24 hold the 8-bit
significand of a product with Ep = Emax. A product with Ep = Emax - d
therefore has the window magnitude floor(P x 2 to the power 24 - d), which
is zero for d of 32 and more. The magnitude is truncated first and then
takes the product's sign. The sign and carry bits lie outside the window.
The 16 signed window values are summed exactly, and the sum times 2 to the
power Emax - 30 is rounded once to FP32 with round to nearest even. A sum of
zero, and a chunk whose products are all zero, give +0. Any NaN operand
makes the chunk sum the quiet NaN 0x7FC00000.

6.3 FP32 add
------------

FP32 adds follow IEEE 754 binary32 addition with round to nearest even,
taking subnormal operands as they are. A result that is subnormal is then
replaced by zero of its sign. A NaN operand, or infinities of opposite
signs, give 0x7FC00000.

6.4 Down projection and requantization
--------------------------------------

For token t and rank r, the accumulator starts at +0 and adds the chunk sums
of A[r][16k to 16k+15] and x_t[16k to 16k+15] in order of k, from input 0
to the last input of slice S-1, by the FP32 add of section 6.3. The result
h[r] is requantized: multiplied by 2 to the power of the scale of section
5.2, rounded once to E4M3 with round to nearest even and subnormals, and
then, when its magnitude is above 448 or infinite, replaced by 448 of its
sign. A NaN gives 0x7F. A zero, and a value that rounds to zero, keeps
its sign.

A value is clamped, and counted in ERRORS[31:24] (REQUANT_SATURATED), when
it is not NaN and is either infinite or rounds to a magnitude above 448.
After scaling, that is a finite magnitude above 464: 448 does not count,
nor does 464, which lies halfway between 448 and 480 and rounds to even,
to 448. 465, 480 and 512 count, and so does infinity of either sign. NaN
never counts. Each of the 16 values h[0 to 15] of a token is requantized,
and so counted, once per segment, whatever the number of output tiles.

6.5 Up projection
-----------------

Output o of token t is the FP32 add of the base output and the chunk sum of
B[o][0 to 15] and the requantized h[0 to 15].

7 Resets
========

Every control register is reset synchronously. The holding registers of
sections 5.3 and 5.4, the synchronizer flops and datapath registers whose
contents reach an output only behind a valid flag have no reset. ``rst_n``
reaches the compute domain through a two-flop synchronizer, whose edges
are given in section 7.1. ``hresetn`` is the fabric domain's reset as it
stands, so an AHB-Lite transfer in the first ``hclk`` cycle after it rises
is taken.

7.1 Compute reset alone
-----------------------

The segment in flight is abandoned and every transfer in flight on the
compute ports is dropped. The stream sources and the base output source
must be reset with it and start again with a tile request's answer, a
descriptor and a new segment's base beats. The counters clear. CONTROL
keeps its value, STATUS shows COMPUTE_RESET, and the configuration
transfer that follows the reset brings CONTROL's current value.

The edges below are rising edges of ``clk``. Low edges are counted from
the first edge that samples ``rst_n`` low, and high edges from the first
that samples it high again. The synchronizer puts the compute domain in
reset from the second low edge to the second high edge, and the outputs
are registers that take their reset values one edge later.

* ``wt_tready``, ``wt_req_valid``, ``act_tready``, ``base_ready`` and
  ``res_valid`` are low from the third low edge. They stay low through the
  release until the compute domain has received a full configuration
  transfer, which cannot arrive before the third high edge.
* ``res_data`` reads zero from the third low edge until the FP32 adders
  take their first word after the reset. That word belongs to the first
  down pass after the reset, which cannot start before its down tile has
  arrived whole. With two columns this holds for lanes 1 and 3 only, because
  lanes 0 and 2 come from holding registers without reset.

7.2 Fabric reset alone
----------------------

CONTROL returns to its reset value, an AHB-Lite transfer in progress is
abandoned, and a snapshot read waiting for its acknowledge is dropped.
The compute domain keeps the configuration that it holds and goes on with
its traffic until the next CONTROL write sends a new one.
A transfer that the fabric reset cuts short leaves the compute domain with
either the old or the new configuration, never a mix, and ACTIVE shows
which. CONTROL then reads its reset value, so CONTROL and ACTIVE can
differ until the next write.

7.3 Reset state across the domains
-----------------------------------

Each domain's reset state reaches the other through a synchronizer and is
held there until the other domain has seen it. COMPUTE_RESET and the
zero-returning snapshot reads therefore last until about two ``hclk`` and
two ``clk`` cycles after the compute reset ends. Both handshakes stay idle
for about five ``hclk`` cycles after a fabric reset ends. A CONTROL write
in that time is taken at once and its transfer starts afterwards.
