Engine plan
===========

Wildebeest-NFA is the content-scanning engine of a network security
processor. It scans payload segments for about 1,400 patterns at two decoded
bytes a cycle, as a bit-parallel NFA in ASAP7. Four identical slices each hold
a quarter of the pattern positions. A spine between them holds the segment
buffer, the decoder (normalizer), the flow table, the AHB-Lite slave and the
merge unit. The base revision closes at 1.44 GHz, and a timing ECO on the
routed databases takes it to 1.5 GHz. What is seen at the ports and registers
is specified in the engine interface document, and this plan describes how it
is built.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - slice
     - ``nfa_slice``
     - ``u_slice0`` (NW), ``u_slice1`` (NE), ``u_slice2`` (SW), ``u_slice3`` (SE)
     - 71,000
     - 21 ``fakeram7_64x256``
   * - top
     - ``nfa_engine``
     -
     - 30,000
     - 3 ``fakeram_256x64``, 2 ``fakeram7_64x28``

The slice is hardened once and placed four times. The sizing parameter
``POSITIONS`` (positions a slice, 1,024 to 1,792 in steps of 256) is chosen
by the build through the define ``NFA_POSITIONS``, which synthesis, the
design configuration and the simulations pass, and is 1,792 where no build
sets it. Each macro set of a slice has ``POSITIONS``/256 macros. The chosen
value and the cell counts that decided it are in the sizing section below,
and the derivative of 1,024 positions has a section of its own.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Domain
   * - ``clk``
     - 0.694 ns (0.666 ns in the ECO revision)
     - 10 ns
     - everything but the AHB-Lite front end
   * - ``hclk``
     - 1.25 ns
     - 10 ns
     - the AHB-Lite slave and its side of the crossing

The two clocks are asynchronous. Setup uncertainty is 20 ps and hold
uncertainty 8 ps in both modes (``func`` and ``shift``), with 5% derates on
cells and nets and 10% on the SRAMs, whose views are typical only.

``rst_n`` passes through a synchronizer that asserts at once and releases on
``clk``. AHB-Lite releases ``hresetn`` just after a rising edge of ``hclk``, so
the slave takes it directly as a synchronous reset and serves a transfer at
the first edge after it. All other registers use synchronous resets, because
ASAP7 scan flops have no reset pin. Two more copies of the core reset's
synchronizer, one beside each stream port, force ``s_axis_tready`` and
``m_axis_tvalid`` low in the same cycle, so that neither port's path crosses
the die. The slave learns of the core's reset through a bit synchronizer;
the core does not see the fabric reset, which drops the request. The slices
get their reset from a spine register.

Full scan is inserted after the floorplan. Each slice has 8 chains, and the
top has 3 chains on ``clk`` and 1 on ``hclk``, so the engine has 36. No chain
mixes clocks, and none ends on a synchronizer's first stage. Clock gates are
``ICGx2`` cells behind a wrapper, with their ``SE`` pin on ``scan_en``.

Data flow
---------

Ingress beats are written into the segment buffer, two ``256x64`` banks
interleaved by beat address that form a 512-beat circular buffer. A 16-entry
segment list in flops holds each segment's flow ID, start flag, beat count
and last ``tkeep``. The reader has priority when both sides need one bank, and
ingress then sees ``tready`` low for that cycle. A beat bypasses the banks
when the buffer is empty.

The normalizer takes up to eight bytes a cycle from a window, decodes ``%XY``
escapes, folds ``A`` to ``Z`` to lower case after decoding, and emits zero to
two bytes a cycle. Each byte is classified (percent, hex digit and its value,
folded value) as it enters the window, so the one-cycle recurrence on the
window pointer only selects among prepared candidates. The flow table (two
``64x28``, one 56-bit record a flow) holds the 45-bit payload offset and the
partial escape (phase and held digit). A valid bit per flow in flops is
cleared by reset, so a flow that has not been seen starts from a zero record.

The normalizer sends byte pairs as an ordered stream, broadcast to the four
slices through one register stage. A pair holds a count (0 to 2), two bytes,
the flow ID, the payload offset of the first byte, the distance of the second
byte from the first (1 to 3 payload bytes, since either byte may have been
escaped), and two marks: ``first`` on the first pair of every segment, and
``start`` where the flow begins afresh. A segment that yields no decoded
byte still sends one pair of count 0 with its marks, so every segment switches
the slices to its flow. Each slice returns credits as pairs commit.

A flow switch costs no pair cycle in segments of five pairs or more. The
next segment's flow ID is known when
its first beat is buffered, so the spine announces it to the normalizer and
the slices while the current segment is still scanning. The normalizer reads
the next flow's record, and each slice reads the next flow's vector into a
restore register. On the first pair the vector takes the restore register
through the restore mux, and the old vector is written afterwards from the
save register. A next flow equal to the one still waiting in the save
register is taken from it directly.

In a slice the class map (256 entries of 6 bits, in flops) is looked up for
both bytes. The two classes address the reach-mask sets A and B (seven
``64x256`` each, one word a class, with equal contents), and the reach words
are registered at the macros. The vector update for one pair is

.. code-block:: none

   v1[p] = (start[p] | v[p-1] | self[p] & v[p]) & reachA[p]
   v2[p] = (start[p] | v1[p-1] | self[p] & v1[p]) & reachB[p]
   v'    = count == 2 ? v2 : count == 1 ? v1 : v

and it completes in one cycle, because the next pair needs the result. The
count is registered a cycle ahead in one copy per 128 positions, so no net in
the update drives more than about 130 loads. A stalled pair enters as a
count of zero.

Hits are ``v1 & accept`` when the count is at least 1 and ``v2 & accept`` when
it is 2. Each pair's hits and their per-256-position OR flags go into one of
two hit slots, and events leave one a cycle in scan order. A pair stays in the
slice's input queue until its update commits. When no hit slot is free for a
pair that reaches the update, that pair and those behind it in the class and
reach stages are squashed and issued again from the queue, so no pair and no
hit is dropped.

The context store (seven ``64x256``) holds each flow's vector. A flow whose
valid bit is clear restores zero. Every accepted table write clears the live
vector, the save and restore registers and every vector-valid bit in all
slices, because a vector computed under the old tables means nothing under
the new ones. The save and restore registers sit in the context band and move
each 256-bit word across the A row as two 128-bit halves over two cycles.

The merge unit keeps a queue of five events for each slice, returns event
credits as it takes from them, takes the four round robin, adds the slice
number, and queues events in a ``256x64`` ahead of ``m_axis``. An event credit
passes five registers on its way round (the slice's drain, its event port, the
merge entry, the credit port and the slice's credit capture), so five credits
let a slice alone send an event every cycle. The merge unit picks its next
grant one cycle ahead, from a register that takes each slice's ``event_next``,
which the slice raises a cycle before ``event_valid``. The grant logic then
starts beside the merge unit and not at a slice pin across the die, and the
event ports only load the queue entries. The queue is
single-port, so it sustains one event every two cycles, and a register bypass
carries an event past it when it is empty. A full queue withholds event
credits, which stalls the slices and, through the pair credits, ingress.
``m_axis`` is driven from two output slots taken in turn. A slot loads on a
push alone, and ``m_axis_tready`` only clears the head slot's valid bit and
moves the head, so the port's late ready steers no data register.

The AHB-Lite slave runs on ``hclk``, and every output comes straight from a
register. ``ID`` and ``BRIDGE`` are answered on the fabric side. Every other
access is non-posted: the slave holds address and data, raises a request
level that crosses through a synchronizer, and waits for the core's
acknowledge level with its verdict and read data, which the core loads
before it raises the acknowledge and holds, through a core reset too, until
the next access. The core acts only on a request that it has seen low since
its own reset or its last acknowledge, the slave raises a request only while
the returned acknowledge is low, and it takes no transfer while in reset, so
neither reset alone can create or repeat an access. A core-side sequencer performs table writes
over a narrow configuration bus to the slices, only while the engine is
disabled and idle.

Slice interface
---------------

Every slice port is driven from a register and captured in a register, so no
combinational path crosses the partition boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - ungated core clock, the root clock gate is inside the slice
   * - ``reset``
     - in
     - 1
     - synchronous reset, active high
   * - ``wake``
     - in
     - 1
     - opens the root clock gate from two cycles before any transfer to two
       after the last
   * - ``pair_valid``, ``pair_first``, ``pair_start``, ``pair_count[1:0]``,
       ``pair_byte0[7:0]``, ``pair_byte1[7:0]``, ``pair_delta[1:0]``,
       ``pair_flow[5:0]``, ``pair_offset[44:0]``
     - in
     - 77
     - pair record
   * - ``pair_credit``
     - out
     - 1
     - one pulse a committed pair, 12 credits
   * - ``next_valid``, ``next_flow[5:0]``
     - in
     - 7
     - announcement of the next segment's flow
   * - ``cfg_valid``, ``cfg_addr[8:0]``, ``cfg_wdata[31:0]``
     - in
     - 42
     - table write, word address within the slice's table window
   * - ``cfg_clear``
     - in
     - 1
     - a table write was accepted: clear vectors and valid bits
   * - ``event_next``
     - out
     - 1
     - ``event_valid`` of the next cycle, from a register of its own
   * - ``event_valid``, ``event_flow[5:0]``, ``event_position[10:0]``,
       ``event_offset[44:0]``
     - out
     - 63
     - match event
   * - ``event_credit``
     - in
     - 1
     - one pulse an event taken by the merge unit, 5 credits
   * - ``busy``
     - out
     - 1
     - the slice holds work or events, or a credit is outstanding
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 17
     - scan

The root gate's enable register is on the ungated clock. The gate is open
while ``wake`` is high, while ``reset`` is high and for 8 cycles after it,
while the slice is busy, and while an event credit is outstanding, so that a
credit returned after the slice went quiet is never lost.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - How it is met
   * - rate
     - 2 decoded bytes a cycle on unescaped text
     - window of eight prepared bytes, vector update in one cycle, flow
       switch prefetched
   * - new flow's 1,024-byte segment
     - 540 cycles
     - 512 pair cycles plus the pipeline fill, with the switch announced
       from ingress
   * - byte in to event out, idle engine
     - 20 cycles
     - 16 for the first pair of a beat, so that its last pair lands at 19
   * - slice utilization
     - 58% (cells, taps and macros over the core)
     - outline from the first synthesis
   * - SLVT
     - 32% of instances a level
     - LVT and RVT first, SLVT only where the vector loop or the class
       lookup needs it
   * - core skew
     - 120 ps, flat
     - designed trunk, slice latency from its views
   * - idle power
     - 15% of full load, standard cells
     - root clock gate in each slice
   * - static IR drop
     - 2.5% a rail in all
     - 1.5% inside a slice, 1.0% at the top

The latency budget in cycles is ingress 1, buffer 2, normalizer 2,
broadcast 1, class and reach read 2, update 1, hits 3, slice output 1,
merge 2 and ``m_axis`` 1.

Floorplan
---------

The slice is laid out in seven stripes, one for each 256-position group, each
45.25 um wide (a 33.25 um macro and a 12 um channel on its pin side). Each
macro's 521 signal pins lie on its west edge on M4, and the channel gives
their escape about 330 M3 and 250 M5 tracks. From the spine-facing edge
inward the rows are the B reach masks (MX, so their read pins face the
vector), the vector band, the A reach masks (R0), the context band and the
context store (R0) along the far edge. Each group's three macros and its 256
positions share one stripe, so only the two neighbor bits cross between
stripes. The slice pins are in the middle third of the spine-facing edge,
and its clock pin is at that edge's centre.

.. figure:: images/nfa_slice_final.png
   :width: 100%

   The routed slice of the clean-checkout run ``signoff-slice-5``, spine-facing edge at the
   bottom, supply straps left out.

The top stands the slices in a 2x2 grid, the north pair in R0 and the south
pair in MX, so that every slice's pins face the spine. The spine runs west
to east between the rows. It holds the segment buffer at the west end next to
the ingress pins, then the normalizer and flow table, the AHB-Lite slave and
crossing at the centre under the north channel, and the merge unit and match
queue at the east end next to the match pins. The channel between the two
north slices, and the one between the two south slices, is 12 um.

.. figure:: images/nfa_engine_final.png
   :width: 100%

   The routed top of the clean-checkout run ``signoff-top-6``, with the slices as their
   abstracts, ingress on the west edge, match events on the east and
   AHB-Lite on the north.

The requirements ask for a top of about 2:1 and for near-square slices, and
the 2x2 grid can meet only one of the two. The built die is two slice widths,
a channel and the margins across, and two slice heights, the spine and the
margins high. With the slice at 317.844 x 240.840 um (76,550 um2, 1.32:1),
12 um channels, a 59.9 um spine (60 um in whole rows) and 4 um margins, that
is 655.830 x 549.720 um, or 1.19:1. The two ways to 2:1 compare as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Built
     - A: north-south spine
     - B: west-east spine
   * - Slice
     - 318 x 241 um (1.32:1)
     - 241 x 318 um (1.32:1)
     - 421 x 182 um (2.32:1)
   * - Spine
     - 59.9 um high
     - 822 um wide
     - 59.9 um high
   * - Die
     - 656 x 550 um (1.19:1)
     - 1,310 x 656 um (2.00:1)
     - 863 x 431 um (2.00:1)
   * - Die area
     - 0.361 mm2
     - 0.860 mm2
     - 0.372 mm2

In branch A the slices keep their outline and area, and a north-south spine
stretches the die. Their pins must face that spine, so the west pair turns to
R90 (pin edge east) and the east pair to R270 (pin edge west). Placed so, the
present abstract would run its M6 supply pins parallel to the top's M7 straps
and its M3 and M5 signal pins across their layers' direction, so the branch
assumes a slice laid out again in the turned outline, 240.8 um wide and
317.8 um high. The die is then 2 x 317.8 + 12 + 8 = 656 um high, and 2:1 asks
for twice that across. The slices and margins take 2 x 240.8 + 8 = 490 um of
it, which leaves a spine 822 um wide. Over the core height of 648 um it covers
0.532 mm2, while the present spine holds the same logic in 0.0388 mm2. About
0.493 mm2 of the spine would therefore be almost empty, in each of eight
engines, and the die grows 2.39 times. The west and east edges would also be
slice edges, and ingress and match events would have to reach the spine
through the 12 um channels.

In branch B the west-east spine stays, and the slice changes shape at the same
area. With the channel, spine and margins as built, a slice w wide and h high
gives a die 2w + 20 um across and 2h + 68 um high, so 2:1 needs
w = 2h + 58 um. With wh = 76,550 um2 this is 2h\ :sup:`2` + 58h - 76,550 = 0,
which gives h = 181.7 um and w = 421.4 um. The slice would then be 2.32:1,
more elongated than the die it fills, and far from near square. Its seven
45.25 um stripes fill only 317 um of the 420 um core width, so either 104 um
of it holds no macro or every stripe widens to 60.0 um. Its three 46.8 um
macro rows leave 40.2 um of the 181 um core height for the vector and context
bands, against 99.4 um now, so the band that closes the one-cycle update would
be a third longer and less than half as high. The far end of the pin span
moves 69.0 um farther from the die's centre line, on a broadcast that already
runs up to 190 um.

The top therefore keeps the built grid at 1.19:1. The floorplan check judges
the aspect against 1.8:1 to 2.2:1, and the miss stands in the pending list as
``nfa_engine_aspect``.

Power and clocks
----------------

Inside a slice the grid has M1 and M2 rails, M5 straps that also cross the
SRAMs' M4 supply pins, and M6 straps, which are the slice's supply pins. The
top adds M7 straps 0.544 um wide every 2.7 um over everything (the deck
allows an M7 line of 640 nm at most), joined to the slices' M6 pins, and its
supply pins are the M7 straps. In the spine and the channels, M5 pairs every
2.7 um feed the rails. Over each of the top's SRAMs, M5 straps every 1.08 um
cross its M4 supply bars, and over the flow table's two small SRAMs, which
draw 4.4 mW each on 14.6 by 6 um, M6 pairs every 1.08 um join those straps
to the M7 straps (runs ``top-route-15`` to ``top-route-19`` in ``runs/``). Signals stay on M1 to M6 in a slice and M1 to
M7 at the top.

At the top, ``clk`` enters on the west edge on the spine's centre line, and
each slice's clock pin lies at the middle of its spine-facing edge, so all
four pins are reached along the spine. Each slice's view carries its clock
tree path (about 405 ps at SS to its latest register, and 285 ps to its
SRAMs), and the top's tree builder takes that as the insertion delay of the
slice pin. The trunk therefore reaches the slice pins about 400 ps ahead of
the spine's own registers, whose branches wait for the slices. The builder's
own trunk is used, because a trunk of placed buffers down the spine gave more
skew and slower clock edges (run ``top-route-2`` in ``runs/``). Each slice
has a root clock gate at its clock pin. The SRAMs' 50 ps input hold is met by
clocking the macro pins on their own branch, ahead of the registers that
drive them, with the offset sized at the fast corner: 55 ps at SS in a slice
and 50 ps at the top. The merge unit's placement region is released
before the top's tree is built, since the tree's buffers, which join no
group, were otherwise legalized to the region's edges and its branch came
75 ps late (``top-route-11``). The skew target of 120 ps is held flat, over every
register and SRAM clock pin of the core clock in the top and in the four
slices, by a check of the project's own.

Sizes and margins
-----------------

``POSITIONS`` is 1,792. The slice first synthesized to 62,129 cells at that
size (run ``slice-synth-1`` in ``runs/``) and now synthesizes to 64,852, and
every smaller size gives fewer cells, so 1,792 is the value nearest the
planned 71,000. The top's own logic synthesizes to 9,495 cells.

The slice's width is seven stripes of 45.25 um, 316.76 um. Its height comes
from 58% utilization of cells (11,022.2 um2), taps (about 328 um2) and
macros (32,678.1 um2) over the core, about 75,950 um2, which gives 239.76 um
in whole rows. The outline script repeats this derivation from each new
synthesis, and the vector and context bands divide the rows between the
macro rows in proportion to the cells that each holds. The top then comes to
655.8 x 549.7 um, with 12 um channels between the slices and a 60 um spine.

The RTL was frozen at commit ``df0a4f3``, which came after the
feasibility study at 0.666 ns and the review of the first routed revision,
which called for five event credits, the slice's ``event_next``, the output
slots of ``m_axis``, a reset synchronizer beside each stream port and the
removal of two unreachable paths. At that commit the slice synthesizes to
64,370 cells, 21 of them SRAMs, and the top's own logic to 9,646 cells, of
which 9 are the four slices and five SRAMs. At 58% utilization the slice's
core is 316.764 x 239.760 um, or 317.844 x 240.840 um (76,549 um2, against
the locked 76,640 um2) with its margins, and the top's die is 655.830 x
549.720 um. Commit ``733c69e`` then changed the AHB-Lite slave, the core
registers and the top's resets to mend two faults at the bus (Engine
interface, Resets), and commit ``614d2db`` the slice context's
announcement queue, so that the flow prefetch keeps pace with the segments
after short segments with the start flag. The RTL is frozen again at
``614d2db``. The slice then synthesizes to 64,999 cells, 21 of them SRAMs,
and the top's own logic to 9,923 cells, with the same outlines. The ECO
revision at 1.5 GHz changes no RTL, and the base's floorplan, macros, pins,
power grid and clock tree stay as the frozen RTL builds them.

Every slice port is registered on both sides, so the period is split between
the top's wires and the slice's inside. Of the 694 ps, 20 ps is
uncertainty. The spine's side takes 400 ps: about 60 ps of clock-to-output
and a buffered broadcast of up to 190 um to the farthest slice pin, 140 to
250 ps, which leaves more than 100 ps. The slice's side takes 274 ps: a pin
sits at most about 50 um from its capture register, and buffer, wire and
setup take 100 to 140 ps. The slice's constraints give every port 400 ps
from the mean clock arrival. At 666 ps the spine's side is taken from the
routed top instead: 360 ps to the slice inputs, 350 ps from the outputs and
430 ps from the event outputs, which cross the spine to the merge unit at its
east end. The feasibility record in ``runs/`` shows how these were measured.

Derivative of 1,024 positions
-----------------------------

The derivative sets ``POSITIONS`` to 1,024 (``make POSITIONS=1024``) and
builds from the same RTL, constraints and scripts into folders of its own
(``build/nfa_slice_p1024/``, ``build/nfa_engine_p1024/``). Each macro set of
a slice then has four ``64x256``, so a slice holds 12 and the engine 53 with
the spine's three ``256x64`` and two ``64x28``. The slice synthesizes to
41,644 cells and the top's own logic to 9,591.

The outline script counts the stripes from the B reach masks. Four stripes
are 181 um wide, and at 58% they would ask for about 250 um of height, so a
slice of few stripes widens its core until it is at most 1.2 times as high as
wide, and every channel takes an equal share of the spare width. A square
core was tried first: it put so much of the core into the macro rows that
the two bands were a third denser in cell area than the base's, and the
global route overflowed (``runs/p1024-slice.rst``). The core is also a whole
number of eight-row blocks (2.16 um), the period at which rows and M4 tracks
repeat, so that the top's M4 tracks lie as far from each slice edge as in the
base; the base's 888 rows already are. The derivative's slice core is
193.158 x 231.120 um (856 rows, 58.15%) with channels of 15.02 um, and the
slice is 194.238 x 232.200 um with its margins.

The top's outline follows from the slice as in the base: 408.618 x
532.440 um, with the same 12 um channels, 60 um spine, pin sides and macro
placement. The spine is 400.6 um long against the base's 647.8 um, and it
still holds the segment buffer and flow table at its west end and the merge
unit's region at its east end, with about 180 um between them. The die is
higher than wide (1.30:1), and the floorplan check lists the miss against
2:1 as ``p1024_nfa_engine_aspect``. The budgets, clocks, power grid and clock
tree settings are the base's.

.. figure:: images/nfa_slice_p1024_final.png
   :width: 60%

   The routed slice of the derivative (run ``p1024-slice-5``), spine-facing
   edge at the bottom, supply straps left out.

.. figure:: images/nfa_engine_p1024_final.png
   :width: 60%

   The routed top of the derivative (run ``p1024-top-5``), with the slices as
   their abstracts.
