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

The block is hardened flat in ASAP7 on a 1.2 GHz compute clock. It contains
seven SRAM macros and about 56,000 standard cells (section 12). The die
carries 32 instances, one beside each matrix engine.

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
clock (1.2 GHz) is one eighth of the 9.6 Gb/s pin rate of the memory stacks
that feed the weight stream. The fabric clock (400 MHz) runs the AHB-Lite
slave. The modes are ``func`` and ``shift``, and both clocks run at
100 MHz in ``shift``. The clocks are listed below.

=========  ===========  ============  ============  ============
Clock      Func period  Shift period  Setup         Hold
                                      uncertainty   uncertainty
=========  ===========  ============  ============  ============
``clk``    0.8333 ns    10 ns         25 ps         8 ps
``hclk``   2.5 ns       10 ns         75 ps         8 ps
=========  ===========  ============  ============  ============

3.2 Clock gates
---------------

Clock gates are ICG cells behind the ``clock_gate`` wrapper. They gate the
weight and activation buffer enables and each column enable, which covers
stages 2 to 12 of its column (section 5). The test enable of every gate is
driven by ``scan_en``. Every gate is enabled while its domain is in reset,
so that the synchronous reset reaches every gated register, and valid flags
are never gated.

3.3 Resets
----------

Every register is reset synchronously, because ASAP7 has no scan flop with
an asynchronous reset. The holding registers of section 3.4 are the only
registers without reset. From release 1.3 they include BUSY's register
(``busy_hold_n``, section 14.2).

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
see them at an output. BUSY's register of release 1.3 is loaded in the
same cycle as the snapshot registers and read only through the snapshot,
so the same holds for it, and the crossing check takes it as one of the
snapshot holding registers by its instance name.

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

The layout holds the balance by repairing setup to a margin of 80 ps at
the estimates of the clock-tree and global-route stages, by sizing and
buffering alone. Without a margin, only the paths that happened to fail at
the estimate were repaired, and the worst stage moved by 25 ps between
layouts of the same logic (runs 07 and 08). Threshold swaps were barred
from the repair because a swapped path turns LVT whole and lands 50 ps or
more past the margin, which spread the stages by 53 to 69 ps (runs 09, 10
and 12). With sizing alone every stage lay within 23.3 ps of the worst
(run 13). The margin is not a sign-off bar, and the ECO stage repairs hold
against a setup bar of 0 ps.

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
columns the limit is twice that, 4,178 cycles. The run prints
``FIGURE cycles_per_token N`` and ``FIGURE latency_cycles N``, and section
11.2 gives how it measures them.

8 Memories
==========

Every macro sits behind a wrapper of its own (``sram_256x256``,
``sram_256x128``, ``sram_128x64``), which is also modelled for simulation.
The macros are listed below. Their powers are estimates used for IR
analysis.

================  ====================  =====  =============  ==========  =====
Use               Macro                 Count  Size (um)      Area (um2)  mW
================  ====================  =====  =============  ==========  =====
Weight store      ``fakeram7_256x256``  4      33.25 x 84.0   11,172      4.0
Activation store  ``fakeram_256x128``   2      16.72 x 84.0   2,809       2.0
Partial store     ``fakeram7_128x64``   1      16.72 x 21.6   361         0.8
Total                                   7                     14,342      20.8
================  ====================  =====  =============  ==========  =====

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

The SRAM clock pins are fed from a branch of their own that arrives ahead
of the register tree by about 50 ps at FF. The same branch is about 80 ps
ahead at SS, because buffer delay shrinks at FF. The advance is set for
hold at FF. A register that launches into an SRAM input must arrive no
earlier than the derated hold plus the hold uncertainty less the advance.

* At FF the bound is 55 + 8 - 50 = 13 ps. The shortest such path, a
  write-data register beside the partial store, takes about 32 ps, which
  leaves about 19 ps before OCV.
* At SS the bound is 55 + 8 - 80 = -17 ps, so every path meets hold.

The advance is paid on the setup side of the paths into the SRAMs, which
keep 833 - 80 - 55 - 25 = 673 ps at SS for clock to output and wire. The
read paths gain it, and keep 833 + 80 - 240 - 25 = 648 ps at SS for the
read wire, the half select and the decode into stage 2. Hold cells that are
still needed are placed beside the launching registers, outside the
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

The grid has rails on M1 and M2, straps on M5 and M6 every 5.4 um, straps
on M7 every 10.8 um and meshes on M8 and M9 every 21.6 um. The block's
supply pins (``VDD`` and ``VSS``) are on M9. At twice those strap pitches
the single V5 cuts between M5 and M6 and the M6 and M7 runs between feed
points took most of the drop, which reached 3.8%.

Static IR drop is limited to 2% on each rail, 14 mV at the 0.7 V nominal
supply. That limit covers the whole path from the chip's supply to the cell
rails, and the drops of the top-level grid and the block add. The block's
grid was designed to take at most half of it, 1% per rail measured from its
M9 pins. Run 14 measured 1.18% on ``VDD`` and 1.11% on ``VSS``, so the top
level is left 0.82% on ``VDD`` (5.7 mV) and 0.89% on ``VSS`` (6.2 mV), as
the integration notes give it.

The analysis adds the macro powers of section 8 to the power that each
macro's Liberty view gives, about 3.3 mW, so the macros draw 7.6, 5.4 and
4.2 mW in it (run 06). The seven macros then draw about 45 mW, or 65 mA on
each rail at 0.7 V, and the block's drop errs high. No run has measured the
drop without the added powers. The standard-cell current comes from the
activity of the workload run.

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
metal-only. Release 1.3 is the first such change, and the hand-off spare
list marks the 26 spares that it uses.

10 Timing budgets
=================

10.1 Corners
------------

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, each with
extracted parasitics and a 5% OCV derate. The clock uncertainties are those
of section 3.1. The SRAM views are derated as in section 8.1. SLVT cells are
limited to 25% of the cells, for the product's leakage budget, and LVT
cells are unrestricted.

10.2 Ports
----------

Port budgets are counted from the mean clock arrival at the block's
registers. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output
drives 5 fF. The ``func`` budgets outside the block are listed below, each
for input and output delay, with minimum delays of zero. The time inside the
block is the rest of the period.

============================  ===============================  ======  =======  ======
Interface                     Ports                            Clock   Outside  Inside
============================  ===============================  ======  =======  ======
Base outputs and results      ``base_*``, ``res_*``            clk     540 ps   293 ps
Weights and tile request      ``wt_*``                         clk     375 ps   458 ps
Activations                   ``act_*``                        clk     333 ps   500 ps
AHB-Lite and fabric reset     ``ahb_*``, ``hresetn``           hclk    1.25 ns  1.25 ns
Scan chains 0 to 10           ``scan_in[10:0]``,               clk     333 ps   500 ps
                              ``scan_out[10:0]``
Scan chain 11                 ``scan_in[11]``,                 hclk    1.25 ns  1.25 ns
                              ``scan_out[11]``
============================  ===============================  ======  =======  ======

The base and result ports are the tightest. The matrix engine samples and
launches deep in its accumulator pipeline, so 540 ps of the 833 ps period
are spent outside the west edge. The 293 ps inside lose 25 ps to
uncertainty and up to 30 ps to the port register's distance from the mean
clock arrival, which leaves about 238 ps for the pin wire, any buffer and
the register. The port registers, ``base_ready`` and the final FP32 add
must therefore sit at the west edge.

The scan ports are timed in both modes. In ``func`` they still reach the
scan inputs of the flops, so they keep the budgets above. In ``shift`` both
clocks run at 10 ns, the scan ports are timed against that tester cycle
with 4.0 ns outside, and the functional ports keep their ``func`` budgets.
``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` by case
analysis, because it is static in each mode, so it has no budget. ``rst_n``
is asynchronous to ``clk`` and reaches only the first flop of its
synchronizer. It is bounded to one compute period, 833 ps, in both modes
and has no hold check.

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
stage repairs every end below 12 ps again on extracted wires, which read
about 1.5 ps better than sign-off. Routing took up to 5 ps of the tree
stage's margin, and before the ECO stage repaired to the margin, sign-off
read +3.9 ps at FF on a base input (run 19).

Setup has no margin beyond sign-off's bar. The repair margin of 80 ps at
the tree and global-route stages (section 5.2) is there for stage balance.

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
       last beat of the first tile after the reset, on lanes 1 and 3 only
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
of them registers (run 20), and release 1.3's BUSY and REVISION, which add
one register (``busy_hold_n``) as a patch to a copy (section 14.1).

14 Releases
===========

Each release is a commit of this repository, and ``make release`` in a
clean checkout of that commit rebuilds it to GDS and signs it off. The
repository carries no tags, so the releases are named by commit below.

=======  ===========  ======================================================
Release  Commit       Layout
=======  ===========  ======================================================
1.0      ``ae79a24``  RTL frozen at ``8b2d5a4``, routed DEF MD5
                      ``c68fbaa5b1871701121d6989aab573ed`` (runs 14 and 15)
1.1      ``5916162``  Saturation count in ERRORS[31:24] as a functional ECO
                      on 1.0's routed block, routed DEF MD5
                      ``533a1d0ebc0ca8be6e0d167cf8a0dd4e`` (runs 17 and 18)
1.2      ``8df8f2f``  1.1's RTL laid out again, with the west pin plan, spare
                      cells and the margins of sections 9.3, 9.7 and 10.4,
                      routed DEF MD5 ``57c5919cc17c9f228f66159e4cffe636``
                      (runs 20 and 22)
1.3      ``41b7dee``  BUSY and REVISION as a metal-only change on 1.2's
                      routed block (section 14.1), routed DEF MD5
                      ``dd180ec1d84fe364bde02751285e1d9a`` (runs 25 and 26)
=======  ===========  ======================================================

Release 1.1 kept 1.0's RTL, scripts and settings and applied its RTL and
testbench changes as patches to a copy. Release 1.2 holds those changes in
``rtl/`` and ``tb/``, which equal 1.1's patched copy file for file, and
1.1's ECO configuration, patches and scripts stand only at its commit.

Release 1.3 is a metal-only change on release 1.2's routed block (section
14.1). The RTL, the testbench and the layout scripts that build release
1.2 stay as they are, so that make rebuilds 1.2's routed DEF exactly, and
the RTL and testbench
changes are the patches ``eco/rtl.patch`` and ``eco/tb.patch``, which
``make eco-src`` applies to a copy in ``build/eco/src``. ``make signoff``
and ``make release`` sign off release 1.3 with
``signoff/padauk_lora_eco.toml``, and ``make signoff-1.2`` and
``make release-1.2`` sign off release 1.2 with its own configuration.

14.1 Release 1.3
----------------

Release 1.3 adds BUSY (ACTIVE[16]) and REVISION (STATUS[15:8], 0x01) to
the register map (interface, section 5.2), with spare cells and metal
alone. No cell is added, removed, moved or resized, so the LEF and SDC
stay release 1.2's and the top level takes a new GDS, netlist, SPEF and
Liberty.

BUSY is the snapshot of one term, taken in the same cycle as the other
snapshot registers::

    busy = wt_req_valid | (request_position != 0) | segment_active | draining

``wt_req_valid`` covers a segment's first tile request while it waits,
``request_position`` the requests of a segment after the first has been
accepted, ``segment_active`` the segment in the columns and ``draining``
its results until the last beat leaves. In the RTL patch the scheduler
gives the first three as ``segment_busy``, the base pipeline gives
``draining`` as ``results_draining``, and the registers hold the term's
complement (``busy_hold_n``, no reset), because the spare scan flop has
only a QN output. The AOI22 ahead of the flop loads the complement of the
term on the snapshot and keeps it otherwise, so QN carries BUSY. An AO22
loop on QN would instead invert on every ``clk`` edge between snapshots.
BUSY joins bit 16 of the snapshot data register's load, so it reads zero
wherever that register loads zero, and REVISION joins ``ahb_hrdata[8]``
ahead of the port buffer. The ACTIVE and STATUS decodes share a zero
detect of ``data_address`` bits 0, 2 and 4 to 9.

``flow/eco_busy_revision.tcl`` makes the change on release 1.2's final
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
routed database, so the changed nets are routed in a session of their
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
