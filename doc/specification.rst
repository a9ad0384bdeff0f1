.. ======================================================================
.. specification.rst
.. Padauk-LoRA block specification
.. ======================================================================

===============================
Padauk-LoRA block specification
===============================

1 Design
========

Padauk-LoRA (``padauk_lora``) adds per-request low-rank corrections to the
outputs of one matrix engine, for many adapters at once. Tokens arrive
sorted by adapter ID, and the block groups up to eight tokens of one
adapter into a segment. For each token it computes the rank-16 down
projection h = A x over the layer's input, requantizes h to E4M3 and then
adds the up projection B h to each base output as it arrives from the
engine.

The block is hardened flat in ASAP7 on a 1.3 GHz compute clock, and the
same layout is signed off at 1.2 GHz as a second speed grade (section 3.1).
It contains seven SRAM macros and about 56,000 standard cells (section 12).
The die carries 32 instances, one beside each matrix engine.

The datapath is a row of ``COLUMNS`` dot-product columns. Each column
multiplies sixteen E4M3 pairs a cycle, sums the exact products in a 32-bit
window and rounds the chunk sum once to FP32. A double-buffered weight
store delivers 512 bits a cycle, one half being read while the other fills
from the weight stream. A segment scheduler requests the adapter's weight
tiles one tile ahead of their use.

``COLUMNS`` is 4. The accepted range is 2 to 4, with throughput in
proportion, and the RTL builds 2 or 4 because three columns cannot share
the sixteen ranks evenly. No other parameter moves the size as much
(section 12).

2 Interfaces
============

Ports, descriptor fields, tile layouts, the order of passes, the latency,
the AHB-Lite registers and the behaviour at the ports in each reset are
specified in the Padauk-LoRA interface, which is the reference for
verification. The interfaces and the sections of that document that define
them are listed below.

================================  =======  ===============================
Interface                         Clock    Padauk-LoRA interface
================================  =======  ===============================
Weight stream and tile request    clk      sections 1 and 3
Activations and descriptors       clk      sections 1 and 2
Base outputs in, results out      clk      sections 1 and 4
AHB-Lite slave                    hclk     sections 1 and 5
Scan                              both     section 1
================================  =======  ===============================

Pin edges are given in section 9 and port budgets in section 10.

3 Clocks, resets and modes
==========================

3.1 Clocks and modes
--------------------

The block has two clocks, which are asynchronous to each other. The compute
clock is one eighth of the pin rate of the memory stacks that feed the
weight stream. It runs at 1.3 GHz for stacks of 10.4 Gb/s and at 1.2 GHz
for stacks of 9.6 Gb/s, and these are the block's two speed grades. One
routed database serves both, built for 1.3 GHz and signed off at each
grade (section 14.2). The fabric clock (400 MHz) runs the AHB-Lite slave
at both grades. The modes are ``func`` and ``shift``, and both clocks run
at 100 MHz in ``shift``. The clocks are listed below.

=========  ===========  ===========  ============  ============  ============
Clock      Func period  Func period  Shift period  Setup         Hold
           1.3 GHz      1.2 GHz                    uncertainty   uncertainty
=========  ===========  ===========  ============  ============  ============
``clk``    0.7692 ns    0.8333 ns    10 ns         25 ps         8 ps
``hclk``   2.5 ns       2.5 ns       10 ns         75 ps         8 ps
=========  ===========  ===========  ============  ============  ============

The uncertainties are the same at both grades, because jitter and skew do
not shrink with the period. The names of the clocks, the modes and the port
prefixes do not change with the grade.

3.2 Clock gates
---------------

Clock gates are ICG cells behind the ``clock_gate`` wrapper. The test
enable of every gate is driven by ``scan_en``. Valid flags and the
destinations of clock-domain crossings are never gated, and the gates of
release 1.5 take no port-capture register. The gates are listed below by
unit.

==================  =====  ==========================================  ==========================
Unit                Gates  Registers or macro                          Enable
==================  =====  ==========================================  ==========================
Columns             8      stages 2 to 12 of each column               column enable
Base pipeline       13     port register, 12 entries                   ``beat_ready``, entry write
Activation buffer   2      input entries                               entry write (``act_tvalid``)
Weight buffer       1      fill data                                   ``wt_tready``
SRAM wrappers       7      each macro's clock                          ``ce``
Partial control     60     accumulator slots (16), save words (16),    the load term of each
                           restore word pairs (8), collect bytes       group
                           (16), feed value, intermediate halves
                           (2) and current intermediate
==================  =====  ==========================================  ==========================

Every gate is enabled while its domain is in reset, so that the
synchronous reset reaches every gated register, except partial control's
60 gates. The registers behind those have no reset, and each gate takes
the load term of the hold multiplexer that it replaced alone, so every
register keeps release 1.4's value on every cycle, in reset too. The SRAM
gates open in reset, where ``ce`` is low and an edge changes nothing.

No gate enable of release 1.5 has a primary input in its fan-in, and each
comes from a register through one to three cells, buffers included
(``make gate-enables``). The two activation entry gates of release 1.0
take ``act_tvalid`` through three cells and are the only gates listed as
reaching an input (``scripts/gate_enables_allowed.txt``). A gate's clock
arrives ahead of its registers by its subtree's delay, so an enable from a
port would take the port's budget from the gate's setup check.

3.3 Resets
----------

Every register is reset synchronously, because ASAP7 has no scan flop with
an asynchronous reset. The holding registers of section 3.4 are the only
registers without reset. BUSY's register (``registers.busy_hold``,
section 14.2) is one of them.

``rst_n`` reaches the compute domain through a two-flop synchronizer, so the
compute domain enters and leaves reset two ``clk`` edges after the pin.
``hresetn`` is deasserted by the fabric synchronously to ``hclk`` and is
used directly as the fabric domain's reset. It is timed as an AHB-Lite
input, so a transfer in the first ``hclk`` cycle after reset is taken. Only
its copy in the compute domain is synchronized. Each domain's reset state is
synchronized into the other domain, and ``COMPUTE_RESET`` in STATUS has a
synchronizer of its own.

A compute reset alone abandons the segment in flight and drops every
transfer in flight on the compute ports. All compute-side ready and valid
outputs stay low during the reset and until the compute side has received
a full configuration transfer, which it requests as the reset ends. That
transfer cannot start while the fabric domain is in reset either. The
counters clear. The fabric side keeps CONTROL and shows ``COMPUTE_RESET``.
While it sees the compute reset, every counter read completes at once and
returns zero, and so does a read that was already waiting when the reset
began.

A fabric reset alone returns CONTROL to its reset value, abandons the
AHB-Lite transfer in progress and drops a counter read that waits for its
acknowledge. The compute domain keeps the configuration that it holds and
goes on with its traffic until the next CONTROL write sends a new one.

What each reset shows at the ports is specified in the Padauk-LoRA
interface, section 7.

3.4 Crossings
-------------

Two handshakes join the domains. The configuration transfer carries CONTROL
from ``hclk`` to ``clk``, and the snapshot carries the five snapshot
registers from ``clk`` to ``hclk``. Each moves its data through a holding
register without reset. The sender loads the holding register only while
the handshake is idle at both ends and then raises its request. The
receiver takes the holding register when the synchronized request arrives
and acknowledges. A reset of the sending domain therefore cannot change data
that the receiver may be taking. Both handshakes are held idle while either
domain is in reset. Requests, acknowledges and reset states cross through
two-flop ``sync_cell`` synchronizers.

The holding registers are unknown after power-up. They are never read
before the first load, so the four-state reset check (section 11) does not
see them at an output. BUSY's register is loaded with ACTIVE's other
holding bits and read only through the snapshot, so the same holds for
it.

4 Arithmetic
============

Every result bit is defined by the Padauk-LoRA interface, section 6, and the
reference model implements that definition. Inputs are OCP E4M3 with
subnormals. The sixteen exact products of a chunk are summed in a 32-bit
window and rounded once to FP32. Accumulation and the base add are FP32 with
subnormal results flushed, and h is stored as E4M3 after a power-of-two
scale.

The column maps the definition onto its stages as follows. Stage 3 forms
each product's sign, exponent sum and 8-bit significand, and inverts the
significand of a negative product. Stage 4 finds the largest exponent of
the non-zero products and each lane's shift from it. Stage 5 shifts each
significand into the window, filling with its sign, and truncates it at
bit 0. The result equals the truncated magnitude with the sign applied,
and the sign and carry bits lie above bit 31. The exact sum of sixteen
such values needs 37 bits with its sign. Stages 5 to 9 add them and round
the sum to FP32. A NaN operand is carried as a flag beside the datapath.
The requantizer scales h by 2 to the power of the descriptor's scale plus
SCALE_BIAS, rounds to E4M3 and saturates at 448.

From release 1.1 the requantizer also flags each value that it clamps, by
the rule of interface 6.4: not NaN, and infinite or above 464 after
scaling. The flag is taken from the rounding stage itself (the infinity
and exponent-overflow flags of stage 1, and a rounded magnitude above
0x7E in stage 2), so that 464, which rounds to even to 448, is not
counted, and it is registered with the code. The AHB registers count the
flags in ERRORS[31:24] (REQUANT_SATURATED) beside the three error counts,
saturating at 255, and clear the count with the compute reset. Section 14
gives how the change was made on the routed block of release 1.0.

5 Pipeline and latency
======================

The column pipeline is numbered from the acceptance of a base beat, as in
the following table. The RTL and the stage-slack report use these stage
numbers.

=====  =====================================================  ============
Stage  Register group                                         Place
=====  =====================================================  ============
0      Base port register (data and tag)                      west edge
1      Weight bank address, captured inside the SRAM          weight banks
2      Weight-read register: SRAM output, half select,        column
       E4M3 decode
3      Products: sign, exponent, 8-bit significand            column
4      Largest exponent (duplicated) and each lane's shift    column
5      Aligned products after two carry-save levels           column
6      Carry-save sum                                         column
7      Carry-propagate sum                                    column
8      Leading-zero count and normalization                   column
9      Chunk sum rounded to FP32                              west band
10     FP32 add: exponent difference and swap                 west edge
11     FP32 add: alignment and addition                       west edge
12     FP32 add: normalization and rounding, result register  west edge
=====  =====================================================  ============

5.1 Latency
-----------

Latency is counted from the ``clk`` edge that accepts a base beat to the
edge at which the engine samples its result. The stage 0 register captures
the beat at the accepting edge (edge 0), and stage n captures at edge n.
The result register loads at edge 12, ``res_valid`` is high after it, and
the engine samples the result at edge 13. Thirteen registers in series
therefore give 13 cycles. With two columns the second pair of lanes
finishes one cycle later, and the result beat leaves at edge 14.

The limit is 14 cycles, so one stage is in reserve for timing work at four
columns and none at two. The engine reserves its write-back slot at this
fixed latency, which never varies with data or traffic.

5.2 Stage balance
-----------------

A stage's slack is the worst setup slack of the paths that end at its
register group. On the routed database the slack of every stage from 2 to
12 must lie within 65 ps of the worst of them. Fanout, not logic depth, is
expected to set the worst stages, because the largest-exponent register
drives all sixteen shifters and the weight read and the intermediate
broadcast reach every column across the macros. The weight-read register
therefore sits in the column at the end of the read wire, and the
largest-exponent register is duplicated. A stage with slack to spare gets
logic moved into it, or its cells are recovered to smaller and higher-Vt
ones.

The layout holds the balance by repairing setup at the estimates of the
clock-tree and global-route stages to an effective period of 753 ps, by
sizing and buffering alone. That is a margin of 80 ps at 1.2 GHz, which
release 1.2's layout used, and 16 ps at 1.3 GHz, which release 1.4's uses
(section 10.4). Without a margin, only the paths that happened to fail at
the estimate were repaired, and the worst stage moved by 25 ps between
layouts of the same logic (runs 07 and 08). Threshold swaps were barred
from the repair because a swapped path turns LVT whole and lands 50 ps or
more past the margin, which spread the stages by 53 to 69 ps (runs 09, 10
and 12). With sizing alone every stage lay within 23.3 ps of the worst
(run 13). Threshold swaps stay barred from the repair in release 1.4,
which places SLVT in a stage of its own, one cell per path at a time
(section 10.6). The margin is not a sign-off bar, and the ECO stage repairs
hold against a setup bar of 0 ps.

5.3 Pipeline detail
-------------------

The base data waits for stage 10 in a circular buffer whose entries are
clock-gated, not in a shift register. The ``base_ready`` register and the
pass beat counter sit in ``base_pipeline`` beside the port registers. In
down projection stages 10 to 12 add into the rank's accumulator, and the
three-stage add closes within the four cycles between updates of one rank.

6 Data flow
===========

6.1 Down projection
-------------------

Down projection runs tile-major and token-minor, so one resident tile
serves every token of the segment. A down tile holds A for one 1,024-element
slice (16 ranks by 1,024, 16 KB). Column j computes ranks 4j to 4j+3, one
rank a cycle in rotation. A 16-element activation chunk is read once every
four cycles and broadcast to all columns. A pass over one tile for one
token takes 256 cycles, and each rank's FP32 accumulator is updated every
fourth cycle. The down tile layout is given in the Padauk-LoRA interface,
section 3.3.

6.2 Partials and the swap bank
------------------------------

Partials cross slices through the partial store. A 16-entry FP32 swap bank
in ``partial_control`` lets a change of token cost no cycle. During a pass
the bank writes back the previous token's partials and then loads those of
the next pass's token. Each rank's accumulator and bank entry are exchanged
as the rank finishes. The store serves one access a cycle, in the order
intermediate write, save, restore, and a pass never waits for it.

At the start of a down pass each rank's accumulator takes one of three
starting values, selected as in the following table.

============  ==============================  ================================
Select        Pass                            Starting value
============  ==============================  ================================
zero          first slice of a token          +0
continue      follows a pass of the same      the accumulator's own value,
              token (one-token segment)       with no exchange
restore       any other                       the token's partial from the
                                              swap bank
============  ==============================  ================================

A one-token segment therefore keeps its partials in the accumulators across
all of its slices and never uses the bank. At the end of a token's last
slice its sixteen sums go to the requantizer instead of the store.

6.3 Intermediate
----------------

The requantizer writes each token's h as 16 E4M3 values (two words) to the
partial store. For the up projection the current token's h is loaded into a
broadcast register that feeds all columns, and the next token's is
preloaded beside it, so a pass can start as soon as its tile is resident.

6.4 Up projection
-----------------

Up projection reuses the columns. An up tile holds B for 1,024 outputs
(1,024 by 16, 16 KB), four output rows to a word. An accepted base beat
addresses the resident half directly with ``base_column[7:0]``. Column j
dots its 16 weights with the token's h, and lane j of the base beat is added
to the chunk sum in stages 10 to 12. The up tile layout is given in the
Padauk-LoRA interface, section 3.3. With ``COLUMNS = 2`` the layouts are the
same, each column takes two lanes on alternate cycles, and ``base_ready`` is
high on every other cycle at most.

6.5 Tiles and halves
--------------------

Tile requests run one tile ahead, and a segment's first tile is fetched
during the previous segment's last up tile. A half is refilled only after
the last read of its old tile, and read only after the last word of its new
tile is written.

7 Throughput
============

A 4,096-wide layer at rank 16 needs 65,536 products for each projection of a
token. Four columns of sixteen products make 64 a cycle, so each projection
takes 1,024 cycles and a token takes 2,048.

A segment of T tokens with four slices and four output tiles uses eight
16 KB tiles. Each tile is read in T passes of 256 cycles, while the next
tile streams in as 512 beats of 256 bits. From T = 2 the passes over a tile
last at least as long as the next tile's stream, so the columns set the
pace at 2,048 cycles a token. At T = 2 the two rates are equal. A one-token
segment runs at the stream's rate, 4,096 cycles a token. With two columns
every pass takes twice as long and the rate halves.

Because of the half rules of section 6.5, each tile change costs two or
three cycles. A two-token segment has eight tile changes in 4,096 cycles,
about 20 cycles or 0.5%. The limit allows 2% over 2,048 cycles for tile and
segment changes, which is 2,088.96, so the workload run must measure at
most 2,089 cycles a token over back-to-back two-token segments. With two
columns the limit is twice that, 4,178 cycles. The limits are counted in
cycles and hold at both speed grades, so a token takes 12/13 of the time at
1.3 GHz. The run prints
``FIGURE cycles_per_token N`` and ``FIGURE latency_cycles N``, and section
11.2 gives how it measures them.

8 Memories
==========

Every macro sits behind a wrapper of its own (``sram_256x256``,
``sram_256x128``, ``sram_128x64``), which is also modelled for simulation.
The macros are listed below. Their powers are estimates used for IR
analysis at each grade, and the 1.3 GHz figures are those of 1.2 GHz
scaled with the clock by 13/12.

================  ====================  =====  =============  ==========  =======  =======
Use               Macro                 Count  Size (um)      Area (um2)  mW at    mW at
                                                                          1.2 GHz  1.3 GHz
================  ====================  =====  =============  ==========  =======  =======
Weight store      ``fakeram7_256x256``  4      33.25 x 84.0   11,172      4.0      4.34
Activation store  ``fakeram_256x128``   2      16.72 x 84.0   2,809       2.0      2.17
Partial store     ``fakeram7_128x64``   1      16.72 x 21.6   361         0.8      0.87
Total                                   7                     14,342      20.8     22.57
================  ====================  =====  =============  ==========  =======  =======

The weight store is two halves of 16 KB, one tile each. Each half is a pair
of banks, lane pair 0 (columns 0 and 1) and lane pair 1 (columns 2 and 3),
which are read together as one 512-bit word. Weight beat 2a writes lane
pair 0 at address a of the filling half, and beat 2a+1 writes lane pair 1.
The activation store holds eight 1 KB token slices and is used as a ring.
The partial store holds 8 words of FP32 partials and 2 words of E4M3 h for
each of up to eight tokens, 80 of its 128 words.

8.1 SRAM timing
---------------

The SRAM timing views exist for one typical corner only. They give 218 ps
clock to output, 50 ps setup and 50 ps hold. Sign-off derates them by 10%
in the pessimistic direction at every corner (240 ps, 55 ps and 55 ps), and
every figure on an SRAM path is an estimate until views for the sign-off
corners exist.

Each SRAM is clocked through the clock gate of its wrapper, enabled by
the wrapper's ``ce``, because the macros' views charge 1.345 pJ on each
clock edge whatever their enable (section 10.7). The layout swaps these
seven gates from ICGx1 to ICGx4, which has the same function and pins,
since the ICGx1 took about 40 ps to drive an SRAM clock pin at FF (run
35). The gates are fed from a branch of their own, a chain of BUFx12f
from a tap of the register tree to the gate beside each SRAM, so that the
SRAM clock pins arrive ahead of the register tree by about 50 ps at FF. The same branch is about 80 ps
ahead at SS, because buffer delay shrinks at FF. The advance is set for
hold at FF. A register that launches into an SRAM input must arrive no
earlier than the derated hold plus the hold uncertainty less the advance.

* At FF the bound is 55 + 8 - 50 = 13 ps. The shortest such path, a
  write-data register beside the partial store, takes about 32 ps, which
  leaves about 19 ps before OCV.
* At SS the bound is 55 + 8 - 80 = -17 ps, so every path meets hold.

The advance is paid on the setup side of the paths into the SRAMs, which
keep 833 - 80 - 55 - 25 = 673 ps at SS for clock to output and wire at
1.2 GHz, and 769 - 80 - 55 - 25 = 609 ps at 1.3 GHz. The read paths gain
it, and keep 833 + 80 - 240 - 25 = 648 ps at SS (584 ps at 1.3 GHz) for
the read wire, the half select and the decode into stage 2. Hold cells that
are still needed are placed beside the launching registers, outside the
channels.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a 2:1 rectangle at 52% utilization, fixed at RTL freeze.
The floorplan settings state it as explicit areas, a die of 0 0 311.04
155.52 and a core of 4.32 2.16 306.72 153.36 (um). The floorplan no longer
derives the outline from the netlist, so a later netlist change cannot
move it.

Utilization counts standard cells (taps, fill and decap aside) and macros
over the core area. The areas were derived from the routed design of the
frozen RTL (run 07), with scan flops, the clock tree, repeaters and hold
cells in, as follows.

* Cells and macros: 9,608 + 14,342 = 23,950 um2.
* Core area at 52%: 23,950 / 0.52 = 46,058 um2.
* Height: (46,058 / 2) ^ 0.5 = 151.8 um, taken to the nearest 2.16 um step
  (rows of 0.27 um and M4 tracks of 0.048 um coincide there), 151.20 um.
* Width: 2 x 151.20 = 302.40 um.
* Die: 4.32 um margins at west and east and 2.16 um at north and south,
  311.04 x 155.52 um, 48,373 um2.

The routed design of release 1.2 at this outline measures 52.98% (run 20,
cells and macros over the core, taps, fill and decap aside, the spare
cells of section 9.7 counted), and the macros take 31% of the core. The
spare cells take 0.18% of it, and the hold buffers that bring every end
to the margin of section 10.4 about 0.7%.

That leaves 0.02% of the 45,723 um2 core, about 9 um2, below the bar of
53%. Release 1.4 keeps the outline and the band of 52 +/- 1%, so a layout
that spends more area on repair than release 1.2's can pass the bar. Its
repair therefore aims at the same effective period (section 10.4), and the
flow stops when utilization, counted as above, passes 53% after the tree
repair or after the global-route repair (``flow/utilization_gate.tcl``). BUSY's
register in the RTL adds 2 to 3 um2 (DR-42). The first whole layout of
release 1.4 measures 52.78% in the flow (run 29), and the release
layout 52.67% (run 33).

9.2 Regions
-----------

The regions follow the data flow, as in the following table.

===============================  =============================================
Region                           Contents
===============================  =============================================
North band, full macro height,   Lane pair 0 banks at the west and lane pair 1
flush with the north edge        banks at the east, each pair as halves 0 and
                                 1 facing each other across a channel
Centre, flush with the south     Both activation banks, between the two pairs
edge
South band                       Columns 0 and 1 under lane pair 0, columns 2
                                 and 3 under lane pair 1
West band, about 40 um           Base and result port registers, base buffer,
                                 ``base_ready``, the four FP32 adders with
                                 their accumulators, the requantizer, and the
                                 partial store at the south-west corner
East band                        Segment scheduler, AHB-Lite slave and the
                                 crossings
===============================  =============================================

The bands are a plan for the placer, not placement regions. An inclusive
region that held the base pipeline and the adders in the west band pushed
the column logic east and cost the alignment stage 14 ps (run 11), so the
placer keeps the adders of columns 2 and 3 between their columns and the
band.

The north band is 84 um high, which leaves 69 um for the columns below it.
Across the width of the core the west band, the four weight banks and the
two activation banks take 40 + 4 x 33.25 + 2 x 16.72 = 206 um, and the
remaining 100 um holds the two channels, the macro spacing and the east
band.

9.3 Pins
--------

Pins are assigned to edges by interface, so that each faces the logic that
it serves. The pin counts are given below.

=====  ===============================================  =====
Edge   Interfaces                                       Pins
=====  ===============================================  =====
West   Base outputs, results, ``clk``, ``rst_n``        287
North  Weight stream and tile request                   272
South  Activations                                      132
East   AHB-Lite, ``hclk``, ``hresetn``, scan            120
=====  ===============================================  =====

The weight pins lie along the north edge above the two channels, and the
activation pins lie along the south edge below the activation banks.

The west pins are fixed from a pin table (``flow/west_pins.txt``, written
by ``scripts/west_pins.py``) before the pin placer places the other
edges. The table follows the FP32 lanes of the interface, 32 bits each.
``base_data[i]`` and ``res_data[i]`` lie side by side in bit order, lanes
0 and 1 in the lower half and lanes 2 and 3 in the upper half, because the
engine gives base lane j and takes result lane j back at the same place.
The 31 handshake, tag, clock and reset pins lie between the halves. The
plan is summarized below.

==================  =========================================================
Item                West pins
==================  =========================================================
Layer               M4, each centre on an M4 track (offset 0.012 um, pitch
                    0.048 um)
Pitch               0.432 um, nine tracks
Span                y 25.932 to 149.484 um (287 pins, 123.55 um), within
                    25.92 to 150.52 um
Order, south to     ``base_data[0]``, ``res_data[0]`` to ``base_data[63]``,
north               ``res_data[63]``; ``base_valid``, ``base_ready``,
                    ``res_valid``; tokens, columns 0 to 2 by pairs; ``clk``
                    at y 87.708 um; ``rst_n``; columns 3 to 9; bits 64 to 127
Shape               0.084 x 0.024 um, flush with the die edge, as the pin
                    placer draws M4 pins
==================  =========================================================

The first pin lies on the first track above the partial store and its
halo. At this pitch the 286 signals cover 124 um of the edge in place of
the 27.4 um into which the pin placer had packed them, and the top level
has eight free M4 tracks between neighbouring pins.

The port registers follow their pins along the west band. Global
placement weighs each net from a west pin to its register four times,
through the buffers between them, which keeps the base registers within
1.2 um of the height of their pins and the result registers within 21 um
(run 19). ``base_valid`` and ``clk`` reach logic and take no weight. A
weight of 2 left the result registers of lane 2 some 40 um south of their
pins. Inclusive regions by lane kept every other cell out of the band and
pushed the adders into the weight channel of lane pair 0, so they are not
used. The stage-10 adders now read registers spread over 124 um, and in
run 19 stage 10 kept 89.8 ps at global route.

The floorplan check holds the placed west pins to the table in span,
pitch and order.

9.4 Macros
----------

Every SRAM has its pins on one vertical edge, on M4. Each macro is placed
R0 or MY so that its pins face its channel, and none is rotated. Each
channel gets a soft placement blockage at its mouth, so the channel stays
open for the wires to the macro pins.

9.5 Routing layers
------------------

Signals use M1 to M7, and M8 and M9 carry power only. The SRAMs block M1 to
M4, so signals cross them on M5 to M7. The 512-bit weight read and the
intermediate broadcast are the main wires across the macros.

9.6 Power grid and IR drop
--------------------------

The grid has rails on M1 and M2, straps on M5 every 2.7 um and on M6
every 5.4 um, straps on M7 every 10.8 um, a mesh on M8 every 5.4 um and
the block's supply pins (``VDD`` and ``VSS``) on M9 every 21.6 um. M8
carries no signal, so its density costs no routing. At twice the M5 and
M6 pitches of an earlier grid the single V5 cuts between M5 and M6 and
the M6 and M7 runs between feed points took most of the drop, which
reached 3.8%.

The cells are placed on the grid with M5 every 5.4 um, and at the end of
detailed placement the grid is made again with M5 every 2.7 um
(``flow/pdn_dense.tcl``). The straps lie above M4 and their via stacks
on the rails, so no cell moves for them. Before placement even a new M8
offset moved the cells, through the detailed placement's improvement
step (run 51), and both placements made with the dense M5 left the
``base_valid`` cone short of its hold goal (run 49). The last ``VDD`` strap on
M8 starts 0.8 um below the core's north edge, and ``flow/pdn_trim.tcl``
cuts it at the edge together with the M7 straps that reach it, so that
the ``VDD`` and ``VSS`` pins on M9 both end at y 153.37 um.

Static IR drop is limited to 2% on each rail, 14 mV at the 0.7 V nominal
supply. That limit covers the whole path from the chip's supply to the
cell rails, and the drops of the top-level grid and the block add. The
block's share is 1% per rail (7 mV), measured from its M9 pins at the
workload's power of each grade, and the top level's share is the other
1%, from the chip's supply to each instance's M9 pins. Both grades'
sign-off limits hold the block to its share.

The measured drops are listed below.

=======  =======  ===============================  ===============
Grade    Release  Block's drop, VDD and VSS        Block's share
=======  =======  ===============================  ===============
1.3 GHz  1.6      0.73% and 0.88% (run 52)         1%, met
1.2 GHz  1.6      0.67% and 0.82% (run 52)         1%, met
=======  =======  ===============================  ===============

With M5 every 5.4 um the worst point lay in the top cell row at
x = 193.6 um, left of a weight bank, above the last M6 strap
(y = 149.84 um), and read 1.29% at 1.3 GHz (run 51). The M2 rails and via
stacks between M5 straps carried most of that drop, so the dense M5
takes it to about two thirds. The worst point of release 1.6 is the
clock tree's first buffer after the root, ``clkbuf_1_0__f_clk`` at
(134.3, 81.3) um, on both rails.

The analysis adds the macro powers of section 8 to the power that each
macro's Liberty view gives, about 3.3 mW, so the macros draw 7.6, 5.4 and
4.2 mW in it at 1.2 GHz (run 06). The seven macros then draw about 45 mW,
or 65 mA on each rail at 0.7 V, and the block's drop errs high. No run
has measured the drop without the added powers. The standard-cell current
comes from the activity of the workload run. The 1.3 GHz sign-off adds
the 1.3 GHz macro powers of section 8 and runs the workload at the
1.3 GHz period.

9.7 Spare cells
---------------

Spare cells allow a late fix to be made in the metal layers alone. They
stand in clusters, which ``flow/spares.tcl`` places and fixes after the
power grid and before global placement, so that placement works round
them. Each cluster contains the cells below.

=========  =====  ==========================================
Role       Count  Cell
=========  =====  ==========================================
Scan flop  2      ``SDFHx1_ASAP7_75t_R``
Mux        2      ``AO22x1_ASAP7_75t_R`` with one
                  ``INVx1_ASAP7_75t_R`` on the select
NAND       2      ``NAND2x1_ASAP7_75t_R``
NOR        2      ``NOR2x1_ASAP7_75t_R``
AOI        1      ``AOI22x1_ASAP7_75t_R``
OAI        1      ``OAI22x1_ASAP7_75t_R``
XOR        1      ``XOR2x2_ASAP7_75t_R``
Inverter   2      ``INVx2_ASAP7_75t_R``
Buffer     1      ``BUFx4_ASAP7_75t_R``
Ties       2      ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
=========  =====  ==========================================

The kit has no MUX2, so a mux is an AO22 with an inverter on its select.
Spares idle for the life of the part, so they are RVT, which leaks about a
tenth as much as LVT, at the smallest drive that the flow does not bar.
XOR2x2 is smaller than XOR2x1 in this library. Every data input is tied to
the cluster's own tie cells, NOR inputs high and the others low, so each
gate idles with its series stack off, and every output is open. The
flops have D tied low and SE on ``scan_en``, and their clock pins join
``clk`` when they are placed, so the tree takes them as ungated sinks and
the stitch after global placement puts them into chains 0 to 10 by
location. Each instance and net is named ``spare_<cluster>_<role>`` (for
example ``spare_07_nand_1``). The gates, ties and tie nets are
dont_touch. The flops are not, because the tree builder rewires the clock
pin of every sink.

Clusters are placed by coverage, not on a grid. Each round takes the
lowest uncovered site, leftmost on its row, and puts a cluster where it
still covers that site and covers the most uncovered sites, and clusters
that turn out redundant are dropped. Every site of the placement rows
must lie within 25 um of a cluster, centre of the site to centre of the
cluster, and the rows already stop at the macro halos. Clusters keep out
of the halos and the channel mouths, and the west band, both weight
channels and the activation channel hold clusters. A fixed grid of 35 um
pitch (25 um x 2^0.5) covers open rows, but its points that fall on a
macro, a halo or a channel mouth can hold no cluster, and the sites
beside them, in the channels and the corners by the macros, are then
left beyond 25 um. The trial layout (run 19) holds 38 clusters
of 17 cells, 646 cells and 81.4 um2, 0.18% of the core, with a worst
distance of 24.77 um over 1,980,376 sites. The floorplan check measures
the worst distance over every row site and checks each cluster's cells,
names and ties.

A metal-only change takes the nearest suitable spare from the spare-cell
list of the hand-off views (``padauk_lora_spares.txt``). The spare's
inputs leave the tie net and join the signals, its output is wired to the
loads, and only those nets are routed again, with every other wire held
(section 14.1). A spare flop used as a register is already a sink of the
``clk`` tree and a member of its chain, so neither the tree nor the chains
change. A fix that needs another threshold, drive or cell is not
metal-only. Release 1.3 was the first such change and used 26 spares
(section 14.1). Release 1.4 is a new layout with release 1.2's spare plan,
so its 646 spares are all free again.

10 Timing budgets
=================

10.1 Corners
------------

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, each with
extracted parasitics and a 5% OCV derate. The clock uncertainties are those
of section 3.1. The SRAM views are derated as in section 8.1. SLVT cells are
limited to 25% of the cells, for the product's leakage budget, and LVT
cells are unrestricted. Section 10.6 gives where release 1.4 may place
SLVT. The corners, derates and limits are the same at both grades.

10.2 Ports
----------

Port budgets are counted from the mean clock arrival at the block's
registers. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output
drives 5 fF. The ``func`` budgets outside the block are listed below for
each grade, each for input and output delay, with minimum delays of zero.
The time inside the block is the rest of the period.

==========================  =====================  =====  =======  =======  =======  =======
Interface                   Ports                  Clock  Outside  Inside   Outside  Inside
                                                          1.2 GHz  1.2 GHz  1.3 GHz  1.3 GHz
==========================  =====================  =====  =======  =======  =======  =======
Base outputs and results    ``base_*``, ``res_*``  clk    540 ps   293 ps   499 ps   270 ps
Weights and tile request    ``wt_*``               clk    375 ps   458 ps   347 ps   422 ps
Activations                 ``act_*``              clk    333 ps   500 ps   308 ps   461 ps
AHB-Lite and fabric reset   ``ahb_*``,             hclk   1.25 ns  1.25 ns  1.25 ns  1.25 ns
                            ``hresetn``
Scan chains 0 to 10         ``scan_in[10:0]``,     clk    333 ps   500 ps   308 ps   461 ps
                            ``scan_out[10:0]``
Scan chain 11               ``scan_in[11]``,       hclk   1.25 ns  1.25 ns  1.25 ns  1.25 ns
                            ``scan_out[11]``
==========================  =====================  =====  =======  =======  =======  =======

The requirements give the compute-clock budgets at 1.2 GHz alone. The
neighbours (the matrix engine and the stream sources) are assumed to be
closed at the same grade as the block and to keep their share of the
cycle. Each 1.3 GHz budget is therefore the 1.2 GHz budget scaled by 12/13
and rounded up to the next ps, which leaves the rounding outside the
block, as follows.

* Base outputs and results: 540 x 12/13 = 498.46 ps, taken as 499 ps.
* Weights and tile request: 375 x 12/13 = 346.15 ps, taken as 347 ps.
* Activations, and the ``clk`` scan ports with them: 333 x 12/13 =
  307.38 ps, taken as 308 ps.

The requirements do not state this assumption. A neighbour that keeps the
1.2 GHz budget in absolute time leaves the block 41, 28 and 25 ps less on
these ports, so the integration notes give the port slacks at 1.3 GHz
against both sets of budgets (DR-41). The ``hclk`` budgets do not change,
because ``hclk`` runs at 400 MHz at both grades.

The base and result ports are the tightest. The matrix engine samples and
launches deep in its accumulator pipeline, so 540 ps of the 833 ps period
at 1.2 GHz, and 499 ps of 769 ps at 1.3 GHz, are spent outside the west
edge. At 1.3 GHz the 270 ps inside lose 25 ps to uncertainty and up to
30 ps to the port register's distance from the mean clock arrival, which
leaves about 215 ps (238 ps at 1.2 GHz) for the pin wire, any buffer and
the register. The port registers, ``base_ready`` and the final FP32 add
must therefore sit at the west edge.

The scan ports are timed in both modes. In ``func`` they still reach the
scan inputs of the flops, so they keep the budgets above. In ``shift`` both
clocks run at 10 ns, the scan ports are timed against that tester cycle
with 4.0 ns outside, and the functional ports keep the ``func`` budgets of
their grade. ``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` by
case analysis, because it is static in each mode, so it has no budget.
``rst_n`` is asynchronous to ``clk`` and reaches only the first flop of its
synchronizer. It is bounded to one compute period of the grade (769 ps at
1.3 GHz, 833 ps at 1.2 GHz) in both modes and has no hold check. The
crossings between ``clk`` and ``hclk`` are bounded to the same period.

``constraints/func.sdc`` and ``constraints/shift.sdc`` hold the period and
the three compute-clock budgets of each grade in a small table and select
them by ``speed_grade``, which is 1200 unless ``constraints/grade_1300.sdc``
is read first and sets it to 1300. ``make constraints`` writes the four
files of ``build/constraints``. ``func_1300.sdc`` and ``shift_1300.sdc``
are the grade file followed by the mode file, and ``func_1200.sdc`` and
``shift_1200.sdc`` are the mode file alone. Synthesis and layout read
``func_1300.sdc``.

The ``base_valid`` path is accepted as it stands rather than registered at
the port. ``base_ready`` is a register and must be low in the cycle after
the edge that accepts a pass's 256th beat (Padauk-LoRA interface, section
4.1), so the pass beat counter ``base.beat_count`` must see ``base_valid``
in the cycle in which it arrives (``accept = base_valid & beat_ready`` and
``closing = accept & (beat_count == 255)`` decide the next ``base_ready``).
With ``base_valid`` registered, ``base_ready`` would still be high in that
cycle and would take one beat more. That would need a skid entry behind
``base_ready`` and a change to the frozen RTL and to the latency that it
defines.

In run 20 this is the worst setup path of the block, +38.8 ps at SS
in sign-off, from the port through a hold buffer (48 ps at SS), the input
buffer and three gates into ``base.beat_count``. The counter's flops are
clocked 46.5 ps ahead of the register from which the 540 ps count in the
setup check at SS (269.4 ps against 315.9 ps in the flow's final report),
most of it the 5% derate on two clock paths of about 290 ps, and the path
loses that time from its 293 ps. The hold buffer is put on by the repair
after routing, because FF hold binds the path with a minimum input delay
of 0 ps and the hold margin of section 10.4.

Three ways of meeting that hold were measured with the flow (run 19,
``make capture-options`` on the tree stage and whole layouts), as listed
below. The setup figures are the flow's, and sign-off read +38.8 ps on
the layout with the hold buffer.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Option
     - Setup at SS
     - Measured on
   * - Hold buffer put on by the repair after routing (``base_valid`` hold
       +16.6 ps at FF)
     - +35.5 ps
     - routed block
   * - The 12 capture registers on a leaf buffer of their own, 10.4 ps
       ahead of the mean at FF, no hold buffer
     - +29.9 ps
     - routed block
   * - The capture registers on their leaf buffers' input nets, one level
       up (hold +7.3 ps at FF)
     - +19.5 ps
     - tree stage

An earlier capture clock costs setup at SS for each ps of FF hold that it
gives, and on this tree the nearest tap ahead of the mean gave 10.4 ps at
FF for 20 ps at SS, no better than the buffer. One level up, the registers
hang on a long clock wire without a buffer, and the slow edge raises
their hold time by 11 ps, so hold gets worse. The hold buffer is
therefore kept, and the RTL is unchanged. At the top level the path also
loses whatever the engine's launching clock arrives later than the
block's mean port-register arrival (section 10.5).

At 1.3 GHz the period is 64 ps shorter and the budget outside 41 ps
smaller, so the path keeps 23 ps less than at 1.2 GHz on the same layout.
On release 1.4's first whole layout (run 29) the hold repair put two RVT
``BUFx2`` on it,
one after the port and one after the AND that feeds the eight
``base.beat_count`` registers, 69 ps together at SS. FF hold needs them,
because the minimum input delay is 0 and the capture clock is 48 ps ahead
of the reference register at SS, mostly the 5% derates on two clock paths
of about 290 ps. An earlier capture clock buys as little here as in
release 1.2. Each buffer gives about 18 ps of FF hold for 35 ps of SS
setup, and the group keeps +13 to +23 ps of FF hold with them, so neither
can go without taking hold under the 10 ps goal. Taking the cone out of
the routed-block repair left +3.1 ps (run 32). The threshold-swap stage
leaves the cone alone (section 10.6), and the setup and hold of the path
at both grades are given in section 14.2 (DR-40).

10.3 Clock arrival
------------------

Every port register must lie within about 30 ps of the mean clock arrival.
The register tree of ``clk`` is therefore built with a bounded skew and
balanced across the whole block, and the west band gets no early tap. The
SRAM branch of section 8.1 is the only deliberate offset, and it is
balanced by hand. Sign-off measured a port skew of 10.7 ps in run 20.

10.4 Margins
------------

Hold must be at least 10 ps at SS and at FF in sign-off, a goal of the
sign-off configuration on its figure ``hold_slack_ns``, because a top
level that times the block flat reads its hold a few ps worse than the
block alone. The flow repairs hold to 12 ps at the tree stage, and the ECO
stage repairs every end below 12 ps again on an extraction in OpenROAD
with the kit's via resistances, which gave release 1.4's activation-port
hold as sign-off did (section 10.7). Release 1.4's ECO stage timed the
layout tool's own extraction, which read that hold up to 2.8 ps better
than sign-off, and aimed at 15 ps. Routing took up to 5 ps of the tree
stage's margin, and before the ECO stage repaired to the margin, sign-off
read +3.9 ps at FF on a base input (run 19).

Setup has no margin beyond sign-off's bar. The repair margin at the tree
and global-route stages (section 5.2) is there for stage balance. It is set
from the effective period, so that both layouts aim at the same target.

* Release 1.2, at 1.2 GHz: 833.3 - 80 = 753.3 ps.
* Release 1.4, at 1.3 GHz: 769.2 - 16 = 753.2 ps.

The repair then aims at the same target as in release 1.2 and spends
about the same area, which the outline can barely spare (section 9.1).
The 80 ps margin at 1.3 GHz would have aimed at 689 ps. The hold margins
are the same at both grades, and the threshold-swap stage keeps its own
hold floor of 20 ps (section 10.6).

10.5 Engine clock window
------------------------

The top level must deliver the engine's clock within a window around the
block's mean port-register arrival. A late engine clock launches base data
late and captures results late, and an early one does the reverse. The
bounds follow from sign-off's own slacks on the base and result ports in
the ``func`` mode, as follows.

* Lateness is bounded by the base input setup slack at SS, and by the
  output hold slack of ``res_*`` and ``base_ready`` at FF divided by the
  ratio of the block's mean clock arrivals at FF and SS (0.619 in run 20),
  because the engine's offset at FF scales with its clock tree.
* Earliness is bounded by the base input hold slack at FF divided by the
  same ratio, and by the output setup slack at SS.

The smaller bound on each side binds. ``make engine-window`` reads them
from a sign-off run. The figures of run 20 are given below, at SS.

=========  ===========================================  ==========  =============
Side       Bound                                        Slack       Port
=========  ===========================================  ==========  =============
Late       Base input setup at SS                       +38.8 ps    ``base_valid``
Late       Output hold at FF (+41.0 ps) / 0.619         +66.2 ps    ``res_data[120]``
Early      Base input hold at FF (+14.8 ps) / 0.619     +23.9 ps    ``base_data[118]``
Early      Output setup at SS                           +116.3 ps   ``res_data[28]``
=========  ===========================================  ==========  =============

The engine's clock may therefore arrive from 23.9 ps before to 38.8 ps
after the mean port-register arrival at SS (-14.8 to +24.0 ps at
FF). The early side is the narrow one, because base input hold is repaired
only to the margin of section 10.4. On release 1.3's layout (run 25) the
window is 23.6 ps early to 36.4 ps late at SS (-14.6 to +22.6 ps at FF),
with the same ports binding. The data and clock delays of those paths are
unchanged, and sign-off refers the base input delays to another register
near the mean arrival, clocked 2.4 ps later.

Release 1.4 has a window for each grade, read by ``make
engine-window-1300`` and ``make engine-window-1200`` from the sign-off run
of that grade. Hold does not change with the grade, so the early side
moves only where output setup binds it, and the late side at 1.3 GHz can
be no wider than ``base_valid``'s setup slack at SS. The windows of the release are
-23.3 ps to +10.3 ps at SS (-14.5 ps to +6.4 ps at FF) at 1.3 GHz and -23.3 ps to +33.4 ps at SS (-14.5 ps to +20.8 ps at FF) at 1.2 GHz.

10.6 Threshold swaps
--------------------

Release 1.4 places SLVT cells in one stage of its own and in no other. The
layout reads the SLVT libraries, and every stock step has them barred
(``set_dont_use``), so placement, the tree, the repairs and the
routed-block repair use LVT and RVT alone. The threshold-swap stage
(``flow/slvt_swap.tcl``, sourced in ``flow/post_cts.tcl``) runs after the
tree repair and works by path, with the bounds below.

* It takes the paths that are still below the target slack at SS, the
  repair margin of 16 ps.
* In each round it swaps one cell on each such path, the one with the
  largest delay, and times the block again.
* It stops when no path is below the target, or when SLVT cells reach
  20% of the cells.
* It takes back every swap after which the hold slack at the cell's output
  falls under 20 ps at SS or at FF.
* It leaves out the fan-out cone of ``base_valid``.
* It reports leakage before and after the swaps at SS and FF.

One cell per path and round keeps a path from turning SLVT whole, which
overshot the target by 50 ps or more and spread the stages when the stock
repair swapped thresholds (section 5.2). A swap also speeds the short paths
through the cell and takes about 1 ps of hold at FF for every 2 ps that it
gains at SS, hence the hold floor (DR-38). The cone of ``base_valid`` is
left out because its group has only +13.1 to +18.3 ps of hold at FF
(run 29), already under the floor.

The stop at 20% keeps 5% of the 25% allowance in reserve for later changes.
The reserve cannot serve a metal-only change, because a change of
threshold alters the implant layers. It is kept for a later release that
changes the base layers, and metal-only changes use the RVT spare cells of
section 9.7. Run 29 placed no SLVT. The release layout holds
no SLVT cells, and the swapped paths lie nowhere, because the stage found no path below its target after the tree repair of run 33.

10.7 Power
----------

Power is the sign-off command's ``power_mw``, at TT on the locked
workload run at the grade's period, with the macro powers of section 8
added to the macros' own views. Release 1.5 must draw at most 90.2 mW at
1.3 GHz, 7% below release 1.4's 97.06 mW, with leakage at most 0.95 mW at
TT. Both are goals of ``signoff/padauk_lora_1300.toml``, and the 1.2 GHz
power is recorded in ``signoff/padauk_lora.toml`` as a goal without a
bound. The SRAM estimates (22.57 mW at 1.3 GHz) cannot be recovered.

``scripts/power_breakdown.py`` splits a sign-off run's power by class and
by unit from its per-instance file (``make power-breakdown-1300``). The
classes of release 1.4 and release 1.5 at 1.3 GHz are listed below.

=================================  ===========  ===========  ===========  ===========
Class (mW, TT, workload run)       1.4, 1.3     1.5, 1.3     1.4, 1.2     1.5, 1.2
                                   GHz          GHz          GHz          GHz
=================================  ===========  ===========  ===========  ===========
SRAM estimates (section 8)         22.57        22.57        20.80        20.80
SRAM macros, their views           25.24        11.75        23.30        10.84
Clock tree buffers                 8.10         7.39         7.48         6.82
Clock gates                        0.04         0.14         0.04         0.13
Register clock pins                14.49        11.91        13.38        10.99
Register data                      7.50         7.61         6.91         7.01
Combinational                      17.47        17.20        16.09        15.85
Hold buffers                       0.74         1.20         0.68         1.10
Leakage                            0.92         0.92         0.92         0.92
Total (``power_mw``)               97.06        80.69        89.60        74.48
=================================  ===========  ===========  ===========  ===========

The figures of release 1.4 are run 34's and those of release 1.5 run 45's,
on the release layout. The energy of the workload run is 1,858 nJ at
either grade, against 2,235 nJ in release 1.4. Leakage is 0.922 mW,
nearly all of it the macros'.

The fixes were ranked by release 1.4's breakdown (run 35).

* SRAM clock gates. The macros' views charge 1.345 pJ on each clock edge
  whatever their enable, 3.5 mW a macro at 1.3 GHz, so only a stopped
  clock lowers it. Each wrapper gates its macro's clock on ``ce``
  (section 8.1). The access duty on the workload is 72% for each weight
  bank, 12% for each activation bank and 2.7% for the partial store.
* Register clock gates. Partial control's accumulator slots, save words,
  restore word pairs, collect bytes, feed value and intermediate halves
  hold on more than 96% of the workload's cycles. They load through 60
  gates (section 3.2) in place of hold multiplexers, in groups of 8 to 128
  bits on one enable. Each enable is the multiplexer's load term, which
  comes from registers through one to three cells, so no input of the
  block reaches a gate enable. The AHB-Lite registers are not gated,
  because their load terms come from the bus inputs and their reset from
  ``hresetn``, and the compute-domain counters (96 bits, about 0.15 mW)
  are left for a later change.
* The clock tree. Every clock net, the gated branches, the SRAM chains and
  the SRAM gates' outputs among them, carries the tree's double-spacing
  rule, which the tree builder gave only to the roots. ``make
  clock-spacing`` finds no signal wire within the rule's spacing of a
  clock wire on the routed block. The register gates are moved to the
  centre of their registers before the tree is built. Gates are not cloned
  by distance, and the tree's buffers are not reduced.
* Hold repair. Release 1.4's routed-block repair aimed at 15 ps, because
  sign-off read activation-port hold at FF up to 2.8 ps worse than the
  repair's session (run 32). The cause was the extraction. The layout
  tool's own extraction read release 1.4's activation-port hold at FF
  1.3 ps better than sign-off, and an extraction in OpenROAD with the
  kit's via resistances gave sign-off's +12.6 ps exactly. The routed-block
  repair now times the block on that extraction (``flow/extract.tcl``),
  and its two-corner session reads hold 0.3 ps better than one corner
  alone, so it aims at 12 ps, the 10 ps goal and 2 ps for the corners and
  for the re-routed nets, which it times on their global routes.
* Sizing. No cell was sized down for power, and no operand is forced to
  zero.

The gates remove hold multiplexers, so the gated registers' short paths
from the adders and the partial store are shorter at FF, and their own
clocks arrive behind their gates. The hold buffers of the whole flow
therefore rose from 3,933 in release 1.4 to 5,231 in the release layout
(run 44), of which the routed-block repair added 59, and their power from
0.74 to 1.20 mW at 1.3 GHz (run 45). Their power is a class of the
breakdown.

SLVT is not used to save power. The threshold-swap stage keeps its bounds
(section 10.6), and its leakage would count against the leakage goal.

A change is judged where it shows. A placement report has no tree and no
hold repair (DR-47), so the flow reports power by class after the tree
(``make power-cts``) and on the routed block (``make power-route``), each
on the workload simulated on that stage's netlist, and ``make signoff``
runs both beside the command. The centring of the gates was reported at
placement and after the tree (run 41).

11 Test and verification
========================

11.1 Scan and own checks
------------------------

Scan is full, in 12 chains, and no chain mixes clocks. The chains of
release 1.2 (run 20) are listed below. Chains 0 to 10 include the 76 spare
flops of section 9.7.

========  ======  ==================
Chains    Clock   Flops in each
========  ======  ==================
0 to 10   clk     1,073 or 1,074
11        hclk    72
========  ======  ==================

Flops are swapped to SDFH cells after the floorplan and stitched by location
after global placement. SDFH has only a QN output, so the chains invert. The
test enable of every clock gate is ``scan_en``, so every gated flop shifts.
The project's own checks are listed below.

* A scan shift simulation through every chain, at the ``shift`` period.
* A short four-state simulation in which the gate enables are forced low and
  the stage registers forced to 1 before reset, and after reset every valid
  and ready output is 0 and no control output is unknown.
* Testbench runs that reset each domain alone in mid-traffic and make an
  access in the first cycle after each reset ends.

11.2 Testbench tolerances
-------------------------

The top-level testbench drives every port at random rates, checks the
rules of the Padauk-LoRA interface at every edge and checks every result
bit against its own copy of the arithmetic of interface section 6.
Latency, result tags and result bits are checked exactly on every beat.
Where the testbench cannot see the edge or the condition that a rule
names, it allows the tolerance given in the following table. The measured
figures come from runs of the testbench at commit ``50625f8``, whose RTL
is that of ``8b2d5a4``, at four and two columns.

.. list-table::
   :header-rows: 1
   :widths: 20 32 32 16

   * - Check
     - Tolerance
     - Reason
     - Measured
   * - Late-activation bound (interface 4.4), one-token segments of one
       and two slices
     - The delay may exceed the bound by 2 cycles
       (``LATE_ACTIVATION_SLACK``). A shorter delay is not checked.
     - The testbench cannot see whether the partial store was free, and a
       wait for it lengthens the delay. The last activation beat is held
       until 40 cycles after the segment's last weight beat, so that both
       tiles are resident.
     - 49 and 53 cycles, the bound
   * - DR-1, a lone segment of four tokens against one of three, each of
       four slices and one up tile
     - The fourth token may lengthen the down projection, from the
       accepted descriptor to the first accepted base beat, by at most
       1024 x 4 / ``COLUMNS`` + 8 cycles, and may add at most 8 stall
       cycles.
     - A change of token costs no cycle (section 6.2), so the token should
       add exactly its four down passes. The 8 cycles allow two for each
       of its four token changes, well below the 11 each that DR-1 found
       without the swap bank.
     - 1,024 and 2,048 cycles, 1 and 0 stall cycles
   * - STALLS (interface 5.2) over each lone segment of DR-1
     - Within 3 cycles of the span less the busy cycles. The span runs from
       the edge that takes the first tile request to the edge that samples
       the last result beat. The busy cycles are
       5 x T x 256 x 4 / ``COLUMNS``.
     - The block starts and stops its registered count a cycle or two away
       from the edges that the testbench sees.
     - 1 below at both column counts
   * - DR-2, four columns, five segments of 21 passes
     - At least 1,000 base beats accepted in the cycle after another
       accepted beat.
     - The check has only to show that four columns take beats back to
       back, which two columns never do. The rule of interface 4.1 gives
       255 such beats a pass, 5,355 in this run.
     - ``base_ready`` high on 5,376 cycles, a beat taken on each
   * - Ready and valid outputs in a compute reset (interface 7.1)
     - Sampled at every edge from the fourth low edge to the third high
       edge, which covers the outputs from the third low edge to the third
       high edge.
     - The rest of the interval lasts until the configuration transfer
       arrives, which depends on the phase of ``hclk``. It is not checked
       edge by edge.
     - no failure
   * - ``res_data`` after a compute reset (interface 7.1)
     - Checked for zero from the fourth low edge to the edge that takes the
       last beat of the first down tile after the reset, on lanes 1 and 3 only
       with two columns.
     - The testbench cannot see the adders take their first word, which
       cannot come before that tile is whole.
     - no failure
   * - TOKENS read during traffic (interface 5.4)
     - At least the tokens completed when the read is issued, less a
       segment that completed in the 8 cycles before. At most the tokens
       completed 8 ``clk`` cycles after the read ends.
     - The snapshot is taken at a ``clk`` cycle that the testbench does not
       model.
     - no failure

Cycles per token are measured from the last result beat of the first
segment to that of the last, over the tokens of the segments in between.
The workload run takes seven two-token segments (twelve tokens), rounds to
the nearest cycle and prints the figure. The DR-1 run takes four
two-token segments of four slices (six tokens), rounds up and fails above
the limit of section 7 for its column count. It measured 2,057 cycles at
four columns and 4,098 at two.

The bound of interface section 5.4 is checked on every snapshot read that
no reset interrupts, as at most 11 wait states. The ENABLE checks watch
3,000 ``clk`` cycles for a segment that starts with ENABLE low, allow
8,000 cycles for the segment in progress to complete after ENABLE falls,
and then watch 1,500 cycles more.

The testbench also fails a run that waits longer than the limits below.
They lie far beyond any wait that the interface allows, so they catch only
a hang.

============================================  ===============================
Wait                                          Limit
============================================  ===============================
Whole run                                     250,000 x 4 / ``COLUMNS``
                                              ``clk`` cycles
Traffic to drain, results outstanding         100,000 ``clk`` cycles
Descriptor taken, or first base beat taken    50,000 ``clk`` cycles
AHB-Lite transfer to complete                 2,000 ``hclk`` cycles
``ahb_hreadyout`` low in one transfer         64 ``hclk`` cycles
CONFIG_PENDING to clear                       100 STATUS reads
COMPUTE_RESET to show, from 6 ``hclk``        20 STATUS reads
cycles into a compute reset
COMPUTE_RESET to clear after a compute        50 STATUS reads
reset
ACTIVE to show VALID after a compute reset    50 ACTIVE reads
============================================  ===============================

12 Units and size
=================

The units are listed below with their planned sizes at ``COLUMNS = 4``.
The synthesized counts of the frozen RTL follow in a second table.

======================================  =================================  ==========  ==========
Module                                  Function                           Cells       Flops
======================================  =================================  ==========  ==========
``dot_column`` x4                       Operand registers, E4M3 products,  8,500 each  1,300 each
                                        alignment, reduction, FP32
                                        rounding
``fp32_adder`` x4                       Three-stage FP32 add at the west   1,100 each  250 each
                                        edge, accumulator rotation
``base_pipeline``                       Base port register, base buffer,   3,000       1,900
                                        ``base_ready`` and pass count,
                                        result register
``partial_control``, ``requantizer``    Swap bank, partial save and        3,000       1,600
                                        restore, requantization,
                                        intermediate broadcast
``weight_buffer``                       Weight stream input, fill          2,200       1,300
                                        control, read multiplexer and
                                        register
``activation_buffer``                   Descriptor split, slice ring,      1,200       600
                                        chunk broadcast
``segment_scheduler``                   Segment sequencing, tile           1,000       300
                                        requests, half ownership, pass
                                        control
``ahb_registers``                       AHB-Lite slave, registers,         1,000       500
                                        crossings
``sram_*``, ``clock_gate``,             Wrappers                           100         10
``sync_cell``
Total                                                                      49,900      12,410
======================================  =================================  ==========  ==========

The synthesis of the frozen RTL gives the cells below (run 07).

======================================  ==========
Module                                  Cells
======================================  ==========
``dot_column`` x4                       8,207 each
``fp32_adder`` x4                       1,528 to 1,579
``partial_control``                     8,653
``base_pipeline``                       2,577
``activation_buffer``                   2,059
``ahb_registers``                       1,240
``padauk_lora`` (top level)             773
``weight_buffer``                       672
``segment_scheduler``                   519
``requantizer``                         143
``sram_*``, ``clock_gate``,             189
``sync_cell``
Sum of the modules                      55,874
======================================  ==========

Synthesis reports 55,922 cells in all, 48 of which its module report does
not assign to a module. The total is 12% above the estimate, and 11,788 of the cells are
registers. ``partial_control`` is almost three times its plan, because it
holds the accumulators, both banks of the swap and the adders' operand
registers, which the plan counted under ``fp32_adder``.

The dot-product columns hold more than two thirds of the cells, so
``COLUMNS`` sets the size. At the first synthesis ``COLUMNS`` is set to the
value nearest 49,000 cells. The sign-off limit holds synthesis to twice the
estimate, 98,000 cells.

13 RTL freeze
=============

The RTL is frozen at commit ``8b2d5a4``, the stage-balance change that
followed the first routed pass. The outline of section 9.1 was fixed from
the routed design of that RTL. A later RTL change needs a reason from a
report, a review or a failing test, and names it. The changes since are
release 1.1's saturation count (interface, section 5.2), which adds 17
registers, and synthesis of release 1.2's RTL gives 56,013 cells, 11,805
of them registers (run 20), and release 1.3's BUSY and REVISION, which
added one register (``busy_hold_n``) as a patch to a copy (section 14.1).
Release 1.4 holds those changes in ``rtl/``, with BUSY's register as an
ordinary register of the term (``busy_hold``, section 14.2).

14 Releases
===========

Each release is a commit of this repository, and ``make release`` in a
clean checkout of that commit rebuilds it to GDS and signs it off. The
repository carries no tags, so the releases are named by commit below.

=======  =================  ======================================================
Release  Commit             Layout
=======  =================  ======================================================
1.0      ``ae79a24``        RTL frozen at ``8b2d5a4``, routed DEF MD5
                            ``c68fbaa5b1871701121d6989aab573ed`` (runs 14 and 15)
1.1      ``5916162``        Saturation count in ERRORS[31:24] as a functional ECO
                            on 1.0's routed block, routed DEF MD5
                            ``533a1d0ebc0ca8be6e0d167cf8a0dd4e`` (runs 17 and 18)
1.2      ``8df8f2f``        1.1's RTL laid out again, with the west pin plan, spare
                            cells and the margins of sections 9.3, 9.7 and 10.4,
                            routed DEF MD5 ``57c5919cc17c9f228f66159e4cffe636``
                            (runs 20 and 22)
1.3      ``41b7dee``        BUSY and REVISION as a metal-only change on 1.2's
                            routed block (section 14.1), routed DEF MD5
                            ``dd180ec1d84fe364bde02751285e1d9a`` (runs 25 and 26)
1.4      ``8fec3af``        1.3's function laid out again for 1.3 GHz on 1.3's
                            outline and pins, signed off at 1.3 and 1.2 GHz
                            (section 14.2), routed DEF MD5 ``9621d43501f86512b57385734854fd11``
                            (run 34)
1.5      ``e9e8618``        1.4's function laid out again for lower power on
                            1.4's outline and pins, signed off at 1.3 and
                            1.2 GHz (section 14.3), routed DEF MD5
                            ``45f964f619be6d8ca7b3b266f00de5c2`` (runs 46 and 48)
1.6      ``1617ae1``        1.5 with SCALE_BIAS taken at the first tile request
                            and a denser grid, signed off at 1.3 and 1.2 GHz
                            (section 14.4), routed DEF MD5
                            ``ac4f01403a8903b3d9da9a2debb4a293`` (runs 52 and 53)
=======  =================  ======================================================

Release 1.1 kept 1.0's RTL, scripts and settings and applied its RTL and
testbench changes as patches to a copy. Release 1.2 holds those changes in
``rtl/`` and ``tb/``, which equal 1.1's patched copy file for file, and
1.1's ECO configuration, patches and scripts stand only at its commit.

Release 1.3 was made as a metal-only change on release 1.2's routed block
(section 14.1). At its commit the RTL, the testbench and the layout
scripts that build release 1.2 stand as they were, so that make rebuilds
1.2's routed DEF exactly. Release 1.3's RTL and testbench changes are the
patches ``eco/rtl.patch`` and ``eco/tb.patch`` there, which ``make
eco-src`` applies to a copy in ``build/eco/src``. At that commit ``make
signoff`` and ``make release`` sign off release 1.3 with
``signoff/padauk_lora_eco.toml``, and ``make signoff-1.2`` and ``make
release-1.2`` sign off release 1.2 with its own configuration.

Release 1.4 folds release 1.3's patches into ``rtl/`` and ``tb/`` and
removes the metal-only change's configuration, patches, scripts and make
targets from the main branch. Releases 1.2 and 1.3 are therefore rebuilt
from their own commits with their own ``make release``, release 1.2 at
``8df8f2f`` and release 1.3 at ``41b7dee``.

14.1 Release 1.3
----------------

Release 1.3 adds BUSY (ACTIVE[16]) and REVISION (STATUS[15:8], 0x01) to
the register map (interface, section 5.2), with spare cells and metal
alone. No cell is added, removed, moved or resized, so the LEF and SDC
stay release 1.2's and the top level takes a new GDS, netlist, SPEF and
Liberty. The patches, scripts and configuration named in this section
stand at commit ``41b7dee`` and no longer on the main branch.

BUSY is the snapshot of one term, taken in the same cycle as the other
snapshot registers::

    busy = wt_req_valid | (request_position != 0) | segment_active | draining

``wt_req_valid`` covers a segment's first tile request while it waits,
``request_position`` the requests of a segment after the first has been
accepted, ``segment_active`` the segment in the columns and ``draining``
its results until the last beat leaves. In release 1.3's RTL patch the
scheduler gives the first three as ``segment_busy``, the base pipeline
gives ``draining`` as ``results_draining``, and the registers hold the
term's complement (``busy_hold_n``, no reset), because the spare scan flop
has only a QN output. The AOI22 ahead of the flop loads the complement of the
term on the snapshot and keeps it otherwise, so QN carries BUSY. An AO22
loop on QN would instead invert on every ``clk`` edge between snapshots.
BUSY joins bit 16 of the snapshot data register's load, so it reads zero
wherever that register loads zero, and REVISION joins ``ahb_hrdata[8]``
ahead of the port buffer. The ACTIVE and STATUS decodes share a zero
detect of ``data_address`` bits 0, 2 and 4 to 9.

``flow/eco_busy_revision.tcl`` made the change on release 1.2's final
database. It finds every net from the RTL's register and port names (the
QN nets of the source registers, the snapshot enable that most of the
ACTIVE holding registers' D gates share with its inverted copy, the word
load where the snapshot data register's selects join the address decode,
and the net ahead of the ``ahb_hrdata[8]`` buffer), and takes for each
gate the free spare nearest to the pins that it joins. An OAI22 or AOI22
with inputs tied may stand in for a NAND2 or NOR2, and an XOR2 with one
input tied high for an inverter, when it lies at least 5 um nearer than a
cell of the named kind. An AND2, OR2 or AO21 is an AO22 with inputs
tied. The term is built beside the scheduler and
carried to the BUSY register in the north-east corner by two spare BUFx4,
chosen so that the longest hop is shortest. The cells taken are listed
below (run 24).

================  =============  =========================  ========
Spare             Cluster (um)   Role                       Function
================  =============  =========================  ========
spare_23_nand_0   23 (179, 91)   request idle, bits 0 and   NAND2
                                 ``wt_req_valid``
spare_23_nand_1   23             request position 1 and 2   NAND2
spare_23_nor_0    23             request idle               NOR2
spare_23_mux_0    23             scheduler idle             AND2
spare_28_nand_1   28 (155, 119)  busy term, with draining   NAND2
spare_30_buf      30 (182, 132)  repeater 1                 BUF
spare_34_buf      34 (234, 134)  repeater 2                 BUF
spare_33_aoi22    33 (292, 134)  BUSY hold                  AOI22
spare_33_flop_1   33             BUSY register              SDFH
spare_33_nand_1   33             zero detect, bits 0 and 2  NAND2
spare_33_nand_0   33             zero detect, bits 4 and 5  NAND2
spare_33_oai22    33             zero detect, bits 6 and 7  NAND2
spare_25_nand_1   25 (301, 106)  zero detect, bits 8 and 9  NAND2
spare_33_nor_0    33             zero detect, low half      NOR2
spare_33_nor_1    33             zero detect, high half     NOR2
spare_25_nand_0   25             address not zero           NAND2
spare_33_inv_1    33             address bit 1              INV
spare_33_inv_0    33             address bit 3              INV
spare_25_oai22    25             STATUS miss on bits 1, 3   NAND2
spare_25_aoi22    25             ACTIVE miss on bits 1, 3   NAND2
spare_25_nor_0    25             STATUS select              NOR2
spare_25_nor_1    25             ACTIVE select              NOR2
spare_33_mux_1    33             REVISION join              OR2
spare_25_mux_0    25             BUSY at ACTIVE             AND2
spare_33_select   33             word load                  INV
spare_33_mux_0    33             BUSY join, bit 16          AO21
================  =============  =========================  ========

The change takes 26 spare cells from six clusters, creates 25 nets and
moves two existing pins, the D pin of ``registers.snapshot_data[16]`` and
the input of the ``ahb_hrdata[8]`` port buffer. The 56 nets whose pins
changed lose their wires, 31 of them existing nets (the ten address
nets, the six source nets, the snapshot enable and its complement, the
word load, the two cut nets, the BUSY flop's chain net and nine spare tie
nets).

The router moves neighbouring wires and clock trunks when it routes on a
routed database, so the changed nets were routed in a session of their
own. It reads the patched DEF, holds every other net as special wiring
with its shapes unchanged, routes the 56 nets and fails on any router
marker, open net or held wire that changed. The new wiring is spliced
into the patched DEF, which is read back as the ECO stage's database for
the final stage. The ECO stage's own repair is not run, so no cell can be
added, and a slew, setup or hold miss on a new path would be mended with a
spare buffer or a longer wire.

The change routes on M2 to M4 and reaches the cells' pins on M1 through
V1, so the masks that change are M1, V1, M2, V2, M3, V3 and M4. V4 and M5
to M9 with their vias are unchanged and are held in the ``[frozen]``
table of the change's configuration. M4 is the lowest top layer that
holds, for these reasons (run 24).

* Every top layer from M6 down to M3 routed with no marker. On M2 to M4
  the two repeated hops of the BUSY term run 101 and 100 um along the
  north edge of the core, over the weight banks' top edge, against 54 and
  59 um with M6, and the term's setup slack at SS is 122.3 ps against
  165.2 ps.
* Seven of the 31 existing nets that are routed again (four address
  nets, the snapshot enable and its complement, and one scheduler net)
  had wire on M4 in release 1.2. With M3 as the top layer that wire goes,
  and the ``frozen`` check found 7 changes on V3 and on M4.
* Keeping the old wire of the 20 nets that only gained pins did not hold
  either. Left as ordinary wire, the router moved the old wire of 11 of
  them. Held as special wire of the net itself, with the branch routed
  from one old pin, the router found no access to 2 pins (with the other
  old pins set apart) or 22 pins (with them kept), because the held metal
  covers them.

The sign-off of the change (run 25) found no change to the base layers,
pins, outline or clock tree and none on V4 and M5 to M9, 0 cells added,
removed, moved or resized and 56 nets rerouted, and hold of +11.0 ps at
FF. The figures of the trial (run 24) are below, from the flow's final
report and the routed-net report (``reports/6_eco_nets.rpt``). The whole block's
slack is unchanged, because every new path has more slack than the
worst.

=========================================  ===================
Figure                                     Run 24
=========================================  ===================
Spare cells used                           26
New nets, nets routed                      25, 56
New wire                                   1,471 um on M2 to M4
Router markers                             0
Held nets changed                          0 of 69,663
Worst slew on a routed net (SS)            195 ps
Worst load on a routed net (SS)            34.8 fF
Worst setup through a routed net (SS)      +94.0 ps
Worst hold through a routed net            +38.2 ps
Setup, hold SS, hold FF of the block       +35.5, +34.5, +12.1 ps
=========================================  ===================

14.2 Release 1.4
----------------

Release 1.4 is a new layout of release 1.3's function (BUSY at ACTIVE[16],
REVISION 0x01 at STATUS[15:8]), closed at a compute clock of 1.3 GHz, one
eighth of a 10.4 Gb/s stack pin rate. It keeps release 1.3's outline, pins
and pin order, so the top level keeps the instance's slot and LEF pins, and
one GDS serves both speed grades. The same routed database is signed off at
each grade, as listed below.

=======  ====================================  ====================================
Grade    Configuration                         Limits and design file
=======  ====================================  ====================================
1.3 GHz  ``signoff/padauk_lora_1300.toml``     ``signoff/padauk_lora_1300.limits.toml``,
                                               ``designs/padauk_lora_1300.json``
1.2 GHz  ``signoff/padauk_lora.toml``          ``signoff/padauk_lora.limits.toml``,
                                               ``design.json``
=======  ====================================  ====================================

Latency (at most 14 cycles, 13 on every beat) and throughput (at most
2,089 cycles per token) are unchanged in cycles. The cell ceiling, the IR
limit of 2%, the top routing layer (M7) and the outline are those of
1.2 GHz. The project's own targets hold at both grades, as follows.

* Hold at least +10 ps at SS and at FF.
* SLVT at most 25% of the cells.
* Every column stage within 65 ps of the worst on the routed block.
* Utilization 52 +/- 1% on the same outline, with the spares counted.
* Latency 13 cycles.

Release 1.3's RTL and testbench patches are folded into ``rtl/`` and
``tb/``, and ``tb/`` equals the locked testbench file for file.
``tb/pending`` is the one list of open items, because sign-off accepts only
one. The two-column build of the top-level testbench passes 12 of 12 runs,
so the miss that release 1.2's testbench listed for it is gone.

BUSY is now an ordinary register, ``registers.busy_hold``, which holds the
term itself and is loaded with ACTIVE's other holding bits on the
snapshot::

    busy_hold    <= segment_busy | results_draining
    segment_busy  = wt_req_valid | (request_position != 0) | segment_active

The scheduler gives ``segment_busy`` and the base pipeline
``results_draining``. Synthesis maps the register freely, so it no longer
holds the complement that release 1.3's spare flop needed. REVISION stays
0x01, because the function and the register map are release 1.3's. The two
grades are told apart by part number, not by a register.

The testbench takes the compute period as ``+period_ns``, so the gate-level
runs at 1.3 GHz use 0.7692 ns and the locked testbench is unchanged.

The grade files and the budgets they select are given in section 10.2. The
layout scripts of release 1.2 are used with the 1.3 GHz constraints, and
the floorplan, the west pin table, the macro placement and the spare-cell
plan (646 spares) are release 1.2's. Three things are new in the flow.

* The setup margin of the tree and global-route repairs is 16 ps
  (section 10.4).
* The threshold-swap stage after the tree places SLVT within its bounds
  (section 10.6).
* The flow stops when utilization passes 53% after the tree repair and
  after the global-route repair (section 9.1).

The hand-off holds one GDS, netlist and SPEF, one Liberty view for SS and
one for FF, each written in a session of its own corner under the 1.3 GHz
``func`` constraints, and an SDC for each grade and mode
(``padauk_lora_func_1300.sdc``, ``padauk_lora_shift_1300.sdc``,
``padauk_lora_func_1200.sdc`` and ``padauk_lora_shift_1200.sdc``). ``make
lef-compare`` compares the LEF's pins, pin order and outline with
``flow/release_1.3_pins.txt``, which ``scripts/lef_pins.py``
generated from release 1.3's LEF (MD5 ``c7a7392ad780d90d970cf332b3a3f8c7``,
equal to release 1.2's). The comparison was seen to fail on a LEF with
``res_valid`` moved by one track (fault ``lef_pin_moved``).

The first placed run at 1.3 GHz (run 28) timed setup at SS on placement
estimates with ideal clocks. Its ends below 0 ps fell in the groups below,
beside the worst slack of the same placement at 1.2 GHz.

=======================================  ================  ==========  ==========
Group                                    Ends below 0 ps   Worst at    Worst at
                                         at 1.3 GHz        1.3 GHz     1.2 GHz
=======================================  ================  ==========  ==========
Column stages                            9                 -41.1 ps    +23.0 ps
Control                                  11                -69.0 ps    -4.9 ps
Ports and SRAM access                    0
=======================================  ================  ==========  ==========

At 1.3 GHz the worst column-stage end is reached from
``activations.operand_copy_1[0][30]`` to
``columns[0].dot.exponent_2[3][3]``, and the worst control end from
``activations.read_request`` to ``activations.ring_full``. The port figures
at ideal clocks mean little, because the port budgets count from the mean
arrival of the built tree.

The first whole layout and sign-off (run 29) gave the flow figures below.
The tree and global-route figures are estimates, and those after the ECO
stage's repair on the routed block are the flow's own on extracted
parasitics.

==================================================  ==============================
Figure                                              Run 29
==================================================  ==============================
Setup at SS after the tree repair                   +20.0 ps
Hold at SS and FF after the tree repair             +14.0 ps, +3.7 ps
Setup at SS at global route                         +16.3 ps
Hold at FF at global route, before its repair       -6.2 ps
Setup, hold SS, hold FF after the ECO repair        +4.6 ps, +25.0 ps, +12.1 ps
Cells added by the ECO repair                       24 (22 hold buffers, 2 port
                                                    buffers)
Utilization                                         52.78%
SLVT share                                          0%
==================================================  ==============================

Sign-off read the same layout at both grades as follows.

==================================  ==================  ==================
Figure                              1.3 GHz             1.2 GHz
==================================  ==================  ==================
Setup at SS, ``base_valid``         +3.9 ps             +27.0 ps
Output setup at SS                  +78.4 ps            +101.5 ps
Hold at SS                          +23.4 ps            +23.4 ps
Hold at FF                          +11.7 ps            +11.7 ps
Hold at FF, ``base_valid`` group    +13.1 to +18.3 ps   +13.1 to +18.3 ps
==================================  ==================  ==================

At 1.3 GHz the worst setup path runs from ``base_valid`` to
``base.beat_count[4]``, the worst output is ``res_data[15]``, and the worst
register-to-register end in sign-off's report keeps +49.1 ps
(``columns[2].dot.shift_4[14][0]`` to ``columns[2].dot.level_sum_5[2][11]``).
Section 10.2 gives the cause of ``base_valid``'s thin setup.

The pin placer of run 29 had moved 249 pins on the south and east edges,
so from run 30 every signal pin is fixed where release 1.3's LEF has it
(``flow/pins.tcl`` reads ``flow/release_1.3_pins.txt``), and from run 31
the scan chain stitch leaves the scan pins there too. Run 32 then missed
the hold goal by 0.9 ps on activation input ports at FF, which the
routed-block repair had read 2.8 ps better in its session with both
corners loaded, so that repair now aims hold at 15 ps (``ECO_HOLD_MARGIN``).
Keeping ``base_valid``'s cone out of it was tried and left that group's FF
hold at +3.1 ps, so its two hold buffers stay. The release layout (run 33,
routed DEF MD5 ``9621d43501f86512b57385734854fd11``) read as follows at both grades.

==================================  ==================  ==================
Figure (run 33)                     1.3 GHz             1.2 GHz
==================================  ==================  ==================
Setup at SS, ``base_valid``         +10.3 ps            +33.4 ps
Worst column stage (stage 4)        +49.3 ps            +113.4 ps
Output setup at SS                  +57.4 ps            +80.5 ps
Hold at SS, FF                      +35.3 ps, +12.6 ps  +35.3 ps, +12.6 ps
Hold at FF, ``base_valid`` group    +22.6 ps or more    +22.6 ps or more
==================================  ==================  ==================

Hold does not depend on the grade, and every register-to-register path
gains exactly 64.1 ps at 1.2 GHz. The release is signed off at both grades
in run 34 on the same routed DEF.

14.3 Release 1.5
----------------

Release 1.5 is a new layout of release 1.4's function that draws less
power at both grades. The function, the register map (REVISION 0x01), the
latency of 13 cycles, each port's cycle behaviour and the throughput of
2,057 cycles per token are release 1.4's. ``make rtl-equiv``, at that release's commit, proves the
RTL equal to release 1.4's, with each clock gate taken as the load enable
of its registers: partial control alone at four and two columns, and the
top with partial control as a black box compared at its pins (run 47,
and in the release run, run 48).
One proof over the whole design passed on run 43's RTL but gave no
answer within its budget once partial control's three arrays were packed
(run 46). The outline, the pins and pin order, the macro
placement, the west pin table, the spare-cell plan and both grades'
constraints and sign-off configurations are kept, and ``make lef-compare``
finds the LEF's pins and outline equal to release 1.4's, whose LEF has
the MD5 of releases 1.2 and 1.3 (``flow/release_1.3_pins.txt``).

The changes are those of section 10.7.

* Each SRAM wrapper gates its macro's clock on ``ce`` (section 8.1).
* Partial control's 60 register groups load through clock gates in place
  of hold multiplexers (section 3.2). Their arrays are packed, because
  words of one array load on different gated clocks, which sign-off's
  RTL reader would take as a memory with several clocks.
* Every clock net carries the tree's double-spacing rule, and the
  register gates stand at the centre of their registers before the tree.
* The routed-block repair times an extraction in OpenROAD with the kit's
  via resistances and aims hold at 12 ps (section 10.4).

Power at most 90.2 mW and leakage at most 0.95 mW at 1.3 GHz are goals of
``signoff/padauk_lora_1300.toml``, and the 1.2 GHz power is recorded as a
goal without a bound. The sign-off of run 43 read 81.31 mW at 1.3 GHz
(release 1.4: 97.06 mW) and 75.05 mW at 1.2 GHz (89.60 mW), with leakage
0.921 mW, setup +8.5 ps and hold +11.0 ps at FF. Its RTL check failed,
because the RTL reader took the arrays above as memories, and the arrays
were packed for run 44. The release run (run 46) signed off run 44's
layout at both grades with the release bars: 80.69 mW at 1.3 GHz and
74.48 mW at 1.2 GHz, leakage 0.922 mW, setup +15.7 ps and +38.8 ps at SS,
and hold +12.1 ps at FF. The release run of commit ``e9e8618`` (run 48)
rebuilt the same layout, gave the same figures and passed every project
check, the proof of the RTL by units among them. The other targets of
both grades are those of release 1.4 (section 14.2).

14.4 Release 1.6
----------------

Release 1.6 mends release 1.5 in two places and is laid out anew on the
same outline and signal pins. The segment scheduler stores SCALE_BIAS
with each descriptor queue entry at the edge that raises the entry's
first tile request, where ENABLE is taken, and adds the stored value to
the descriptor's scale when the segment enters the columns (interface,
section 5.2). Release 1.5 added the value in use at that later edge,
which with a segment ahead in the columns comes up to a whole segment
after the request. The unit bench ``scale_bias_edge_tb`` fails on release
1.5's RTL and passes at four and two columns. Nothing else of a segment's
configuration is read after that edge. The throughput (2,057 cycles per
token) and latency (13 cycles) are unchanged.

The M8 mesh is four times as dense and M5 twice as dense after
placement (section 9.6), and both grades' limits hold the block's IR
drop to its share of 1% per rail. Sign-off (runs 52 and 53, the second
with the release bars) gives ``SIGNOFF PASS`` at both grades, with 0.88%
at 1.3 GHz and 0.82% at 1.2 GHz on the worse rail, and every project
check passes. The supply pins, signal
pins and outline are release 1.5's. The other figures are setup +7.2 ps
and +30.3 ps at SS, hold +12.0 ps at FF, and power 82.83 mW at 1.3 GHz
and 76.45 mW at 1.2 GHz with leakage 0.924 mW, within the goals.

Because the function changed, the RTL is no longer proved against
release 1.4. That proof applies to release 1.5 and runs at its commit
(``e9e8618``).

