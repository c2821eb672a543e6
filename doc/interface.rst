Engine interface
================

The engine (``nfa_engine``) takes payload segments on an AXI4-Stream,
decodes them, scans them for patterns in four slices and returns one match
event for each pattern position that accepts a byte. You load the patterns
and control the engine through an AHB-Lite slave on the fabric clock. This
document states everything that can be seen at the ports and registers. The
reference model in ``tb/nfa_model.sv`` follows it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.694 ns (0.666 ns in the ECO revision)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 1.25 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, asserted at any time and released just
       after a rising edge of ``hclk``
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - payload bytes, byte *i* in bits 8\ *i*\ +7 to 8\ *i*, byte 0 first
   * - ``s_axis_tkeep``
     - in
     - 8
     - ``clk``
     - kept bytes: all ones on every beat but the ``tlast`` beat
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a segment
   * - ``s_axis_tuser``
     - in
     - 7
     - ``clk``
     - bits 5:0 flow ID, bit 6 start flag, read on a segment's first beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - beat accepted when high with ``tvalid``
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - match event
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - event valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - event taken when high with ``tvalid``
   * - ``ahb_sel``, ``ahb_addr[31:0]``, ``ahb_trans[1:0]``, ``ahb_write``,
       ``ahb_size[2:0]``, ``ahb_burst[2:0]``, ``ahb_prot[3:0]``,
       ``ahb_wdata[31:0]``, ``ahb_ready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs (HSEL, HADDR, HTRANS, HWRITE, HSIZE, HBURST,
       HPROT, HWDATA, HREADY)
   * - ``ahb_readyout``, ``ahb_rdata[31:0]``, ``ahb_resp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs (HREADYOUT, HRDATA, HRESP)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, held low in functional mode
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - 36
     - ``clk``, ``hclk``
     - scan chains: slice *k* uses bits 8\ *k* to 8\ *k*\ +7, bits 32 to 34 are
       the spine's ``clk`` chains and bit 35 its ``hclk`` chain

Every output comes from a register, apart from the reset gating of
``s_axis_tready`` and ``m_axis_tvalid`` described under Resets.

Segments
--------

A segment is the sequence of beats up to and including the beat with
``s_axis_tlast`` high. Its flow ID and start flag are taken from
``s_axis_tuser`` on its first beat and ignored on the others. Every byte of
a beat without ``tlast`` is kept. On the ``tlast`` beat the number of kept
bytes is the number of ones in ``s_axis_tkeep``, and the kept bytes are the
low ones. ``s_axis_tkeep`` must be all ones on every beat but the ``tlast``
beat, and of the form 2\ :sup:`n`-1 there (the low *n* bytes are kept); other
values are not supported. A ``tlast`` beat with ``tkeep`` zero carries no
byte, so a one-beat segment of that kind is an empty segment. Empty segments
are legal and carry a start flag like any other.

A segment of more than 256 beats is scanned as consecutive segments of the
same flow, each of 256 beats but the last, and only the first carries the
start flag. The split cannot be seen at the ports.

``s_axis_tready`` is low while the core is in reset, while the 512-beat
segment buffer or its 16-entry segment list is full, for single cycles in
which the scanner claims the buffer bank that the next beat needs, and between
segments while ``CONTROL.ENABLE`` is 0. A segment that has begun is always
taken to its ``tlast`` beat, whatever ``ENABLE`` does meanwhile.

Decoding
--------

The bytes of each flow form one stream, in the order in which their
segments were accepted. Each flow has a 45-bit offset, which counts the
payload bytes of the flow since it was last started, and a partial escape.
The decoder turns the stream into decoded bytes by these rules.

* ``%`` followed by two hex digits (``0`` to ``9``, ``a`` to ``f``, ``A`` to ``F``)
  gives the byte with that value.
* A ``%`` that is not followed by two hex digits is a literal ``%``, and
  decoding goes on with the byte after it. So ``%4z`` gives ``%``, ``4``, ``z``,
  and ``%%41`` gives ``%`` and ``a``.
* Every other byte stands for itself.
* After decoding, ``A`` to ``Z`` (0x41 to 0x5A) become ``a`` to ``z``.
  Other values are not changed.

An escape may span segments of the same flow, because the flow keeps the
``%`` or ``%X`` that ends a segment. The offset of a decoded byte is the
payload offset of its first payload byte (its ``%`` when it was escaped),
counted from 0 at the start of the flow and modulo 2\ :sup:`45`. So in a flow
that starts with ``%61b``, the ``a`` has offset 0 and the ``b`` offset 3.

A segment with the start flag first ends the flow's old stream. A partial
escape that the flow still holds is decoded as literal bytes (``%``, or ``%``
and the held digit) at their own offsets, under the old state. The flow's
offset then becomes 0, its partial escape is dropped and its vector is
cleared, and the new segment is decoded from there.

A flow that has not been seen since the core reset starts with offset 0, no
partial escape and a zero vector, with or without the start flag.

Matching
--------

Each slice *s* (0 to 3) holds ``POSITIONS`` pattern positions (1,792 in this
revision) and these tables.

.. list-table::
   :header-rows: 1

   * - Table
     - Contents
   * - class map
     - a 6-bit class for each of the 256 byte values
   * - start
     - one bit a position: the position can match the first byte of a pattern
   * - self
     - one bit a position: the position repeats (``x+``)
   * - accept
     - one bit a position: the position ends a pattern
   * - reach
     - for each class and position, one bit: the position accepts a byte of
       that class

Each slice keeps a state vector *v* of ``POSITIONS`` bits for each flow. For
every decoded byte *b* of a flow, in stream order, with *c* the class of *b*
in the slice's class map and *r* the reach bits of class *c*,

.. code-block:: none

   v'[p] = (start[p] | v[p-1] | self[p] & v[p]) & r[p]      with v[-1] = 0

and an event is sent for every position *p* with ``v'[p] & accept[p]``. A
pattern is laid out from a start position upward, one position a symbol, and
never crosses the end of a slice.

The vector of a flow is cleared by the start flag, by the core reset (every
flow), and by every accepted write to a pattern table of any slice, staging
words included (every flow in every slice, including the one being scanned
when the engine was disabled). A vector is otherwise
kept between the segments of its flow, however many other flows come
between them.

Match events
------------

.. list-table::
   :header-rows: 1

   * - ``m_axis_tdata`` bits
     - Field
   * - 44:0
     - offset of the decoded byte that completed the match
   * - 55:45
     - position in the slice, 0 to ``POSITIONS``-1
   * - 57:56
     - slice
   * - 63:58
     - flow ID

The events of one slice leave in scan order: those of earlier bytes first
and, for one byte, in ascending position. Segments are scanned in the order
in which they were accepted. Events of different slices may
interleave in any order. No event is ever dropped. When ``m_axis_tready``
stays low, the merge queue fills and the engine then stops taking ingress
beats. ``m_axis_tvalid`` and ``m_axis_tdata`` follow the AXI4-Stream rules
and hold until the event is taken.

Rates and latency
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Condition
   * - scan rate
     - 2 decoded bytes a cycle
     - unescaped text in segments of an even number of bytes, at least 10,
       with flow switches, while the buffer holds bytes and events are taken
   * - segment time
     - at most 540 cycles
     - a new flow's 1,024-byte unescaped segment into an idle engine, from
       its first beat's acceptance to the acceptance of the event for its
       last byte
   * - match latency
     - at most 20 cycles
     - idle engine, a beat whose bytes give one event, from the acceptance
       of the beat to the acceptance of that event, ``m_axis_tready`` high
   * - event rate
     - 1 event a cycle while the merge queue is empty, 0.5 while it is not
     -

In ``bytes_per_cycle`` the bench counts the bytes of unescaped segments that
the engine decodes between two accepted beats, while the segment buffer is
full and every event is taken at once (Verification plan, section Figures).
The engine then takes one 8-byte beat every four cycles.

A pair holds bytes of one flow, so a segment of an odd length loses half a
pair. With the buffer full, a run of segments takes at least 3 cycles a
segment, and at least 5 a segment when each changes flow without the start
flag.

Registers and tables
--------------------

The slave decodes ``ahb_addr[15:0]`` and ignores the upper bits. Every
register is 32 bits wide. Fields not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x4E464131
     - block identifier, answered by the fabric side
   * - 0x0004
     - ``PARAMS``
     - RO
     - 0x00040700
     - bits 15:0 ``POSITIONS``, bits 23:16 number of slices
   * - 0x0008
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ENABLE``: scan segments
   * - 0x000C
     - ``STATUS``
     - RO
     - 0x2
     - bit 0 ``ENABLE`` as ingress applies it: it follows
       ``CONTROL.ENABLE`` except while a segment is being received; bit 1
       ``IDLE``
   * - 0x0010
     - ``SEGMENTS``
     - RO
     - 0
     - segments accepted (the last beat taken), modulo 2\ :sup:`32`
   * - 0x0014
     - ``EVENTS``
     - RO
     - 0
     - events taken on ``m_axis``, modulo 2\ :sup:`32`
   * - 0x001C
     - ``BRIDGE``
     - RO
     - 0
     - bit 0: the core is out of reset, as the fabric side sees it;
       answered by the fabric side

``IDLE`` is 1 when no segment is being received or held, the decoder and
slices hold no byte, and no event is held in a slice, the merge unit or on
``m_axis``. A partial escape that a flow keeps between its segments does not
count, because it waits for the flow's next segment. A segment that has begun keeps the engine busy until its last
beat arrives and is scanned.

The pattern tables of slice *s* lie at 0x4000 + 0x1000 *s*. They are written
one 32-bit word at a time, and none can be read. Bits not listed in a table
word are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Words
     - Contents
   * - 0x000 + 4 *k*
     - ``CLASS[k]``
     - 64
     - bits 8\ *i*\ +5 to 8\ *i* hold the class of byte value 4\ *k*\ +\ *i*
   * - 0x100 + 4 *w*
     - ``START[w]``
     - ``POSITIONS``/32
     - bit *i* is the start bit of position 32\ *w*\ +\ *i*
   * - 0x200 + 4 *w*
     - ``SELF[w]``
     - ``POSITIONS``/32
     - self bits, as ``START``
   * - 0x300 + 4 *w*
     - ``ACCEPT[w]``
     - ``POSITIONS``/32
     - accept bits, as ``START``
   * - 0x400 + 4 *k*
     - ``REACH_STAGE[k]``
     - 8
     - bits 32\ *k*\ +31 to 32\ *k* of the staged 256-bit reach word
   * - 0x420
     - ``REACH_COMMIT``
     - 1
     - bits 5:0 class, bits 10:8 group *g*: the staged word becomes the reach
       bits of positions 256\ *g* to 256\ *g*\ +255 for that class

The core reset clears the class map (every byte in class 0), the start, self
and accept bits and the staged reach word. It leaves the reach table as it
was, so after power-up you must commit a reach word for every group and
every class that the class map uses, class 0 included, before you enable the
engine. Each group has ``POSITIONS``/256 words to fill (7 in this revision).

Access outcomes
---------------

A transfer is taken when ``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` are
high at a rising edge of ``hclk``. IDLE and BUSY transfers get a zero-wait
OKAY. Bursts are served as a sequence of single transfers, and
``ahb_burst`` and ``ahb_prot`` are ignored. Every taken transfer has at least
one wait state.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``ahb_size`` not 0b010, or ``ahb_addr[1:0]`` not 0
     - ERROR, nothing changes
   * - an address that no register or table has (including ``START``,
       ``SELF`` and ``ACCEPT`` words at or beyond ``POSITIONS``/32, and a
       ``REACH_COMMIT`` with a group at or beyond ``POSITIONS``/256)
     - ERROR, nothing changes
   * - a write to an RO register, or a read of a table
     - ERROR, nothing changes
   * - a table write while ``ENABLE`` is 1 or ``IDLE`` is 0
     - ERROR, nothing changes
   * - ``ID`` or ``BRIDGE``
     - OKAY, answered by the fabric side, in any core state
   * - any other register or table access while the core is in reset, as
       the fabric side sees it (``BRIDGE`` bit 0 low)
     - ERROR
   * - any other register or table access
     - OKAY, after a variable number of wait states for the crossing

ERROR takes two cycles: ``ahb_readyout`` low with ``ahb_resp`` high, then
both high. Every access to an address other than ``ID`` and ``BRIDGE`` is
non-posted, so an OKAY write has taken effect when it completes, and a
following read sees it. A write to ``CONTROL`` that clears ``ENABLE`` completes
at once, and ``STATUS.IDLE`` tells you when the engine has drained. Accesses
are performed one at a time, in the order of the bus.

A reach word is staged from the eight ``REACH_STAGE`` words, in any order,
and committed by ``REACH_COMMIT``. A staged word can be committed several
times. A commit with stage words not written since the reset commits zeros
in their place.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - table write and traffic
     - a table write needs ``ENABLE`` 0 and ``IDLE`` 1, else it is refused
       with ERROR, so it never meets a segment
   * - ``CONTROL`` write while a segment is being received
     - the segment is taken to its end and scanned; ``ENABLE`` 0 stops the
       next segment
   * - reads of ``SEGMENTS`` or ``EVENTS`` during traffic
     - the value is taken at one core cycle during the access
   * - segments of one flow back to back
     - the vector and decoding state carry over as if the segments were one
   * - segments of several flows in any order
     - each flow resumes exactly where its last segment ended
   * - several slices with events in one cycle
     - each slice's order is kept, the order between slices is free

Resets
------

Both resets are active low and may be asserted at any time, without regard
to the clocks. ``rst_n`` may also rise at any time, while ``hresetn`` rises
just after a rising edge of ``hclk``, as AHB-Lite requires. Each must stay
low for at least 16 rising edges of ``clk`` and 16 of ``hclk``, and both
clocks must run while either is low. Otherwise ``hclk`` may stop while no
access is in progress.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - Ports while it is asserted
     - End
   * - ``rst_n``
     - every core register, the class map, start, self and accept bits, the
       staged reach word, every flow's offset, escape and vector, the segment
       buffer, every pair and event in flight, ``CONTROL`` and the counters;
       the reach table keeps its contents
     - ``s_axis_tready`` and ``m_axis_tvalid`` low from the moment ``rst_n``
       falls; core-side accesses end with ERROR once the fabric side sees it
     - the core is out of reset at the second rising edge of ``clk`` after
       ``rst_n`` rises; ``s_axis_tready`` may rise from then on
   * - ``hresetn``
     - the slave's registers and any access in progress
     - ``ahb_readyout`` high and ``ahb_resp`` low from the first rising edge
       of ``hclk`` after ``hresetn`` falls; transfers are ignored
     - the slave is out of reset at the first rising edge of ``hclk`` after
       ``hresetn`` rises, and takes a transfer there
   * - both
     - both of the above
     - both of the above
     - each as above

An access to a core-side address that meets ``rst_n`` ends with ERROR. A write
that the core had performed before the reset stays performed, in the sense
that a reach word that it committed remains in the reach table, while
registers are cleared by the reset. A ``REACH_COMMIT`` that meets ``rst_n``
leaves the word as it was or as committed. The fabric side learns that the core is
in reset and that it is out again through a synchronizer, so ``BRIDGE`` bit 0
falls within three ``hclk`` edges after ``rst_n`` falls and rises within three
``hclk`` edges after the core's reset ends.

``hresetn`` alone does not disturb the core. A core-side write whose data
phase meets ``hresetn`` may or may not take effect, and if it does, it has
by the time ``hresetn`` rises. No other access is affected. The first core-side access after ``hresetn`` may wait longer than
usual while the crossing settles. Neither reset alone can create, lose or
repeat an access that completes with OKAY.

The flow state, vectors and tables that ``rst_n`` clears are in their reset
state from the end of the reset, so an engine that you enable after the
reset scans every flow from offset 0 and a zero vector.

Scan
----

In shift mode ``scan_en`` is high and each of the 36 chains shifts one bit a
``clk`` (or ``hclk``) cycle from ``scan_in`` to ``scan_out``. Every clock gate
passes the clock while ``scan_en`` is high. The chains' lengths and order are
given by the placed netlist.
