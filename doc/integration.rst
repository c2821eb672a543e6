Integration notes
=================

This guide gives chip integration what it needs to place ``nfa_engine``
eight times on the chip: the views of both revisions, the outline and pins,
the supplies, the clocks and resets, the port budgets, which figures are
estimates, and every requirement that the block does not meet. The ports'
behavior is specified in the interface specification (``doc/interface.rst``),
and the floorplan and clocking in the plan (``doc/plan.rst``).

Revisions and views
-------------------

Two revisions of the engine at 1,792 positions a slice are delivered. They
share the RTL of the final freeze, the netlist's logic, the outline, the
pins, the macros, the power grid and the clock tree's topology. A derivative
of 1,024 positions a slice is built from the same RTL and scripts, and has a
section of its own below.

.. list-table::
   :header-rows: 1

   * - Revision
     - Core clock ``clk``
     - For
     - Built in
   * - base
     - 1.44 GHz (694 ps)
     - first stepping
     - ``build/nfa_slice/``, ``build/nfa_engine/``
   * - ECO
     - 1.5 GHz (666 ps)
     - second stepping
     - ``build/nfa_slice_eco/``, ``build/nfa_engine_eco/``
   * - derivative, 1,024 positions
     - 1.44 GHz (694 ps)
     - an engine a third smaller
     - ``build/nfa_slice_p1024/``, ``build/nfa_engine_p1024/``

``make handoff-all`` builds both revisions and the derivative where needed
and writes the hand-off views of both levels in each, one folder a level and
build: ``build/<level>/handoff/``, ``build/<level>_eco/handoff/`` and
``build/<level>_p1024/handoff/``. Each folder
holds the GDS (the top's with the slices merged), the LEF abstract, Liberty
at SS, TT and FF, the routed netlist, SPEF for each corner, an SDC for each
mode (``func`` and ``shift``) and ``SHA256SUMS``. The views and how they are
written are described in the ECO and hand-off notes (``doc/eco.rst``,
section Hand-off views). Each corner's Liberty is written in a session that
loads only that corner, so the fast view carries fast delays: its largest
clock insertion at FF is 372.1 ps against 581.8 ps at SS at the top, and
225.4 ps against 357.3 ps in the slice. The kit has one RC corner, so the
three SPEF files of a folder are one extraction.

Each SDC stands alone: it sources no file and names no machine path, and
every port delay is written as a value. The top's netlist and SPEF hold the
four slices as instances of ``nfa_slice``; to time on netlists instead of
the slice's Liberty, read the slice's folder of the same revision with them.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Width x height
     - Area
     - Routing layers
   * - ``nfa_engine``
     - 655.830 x 549.720 um
     - 360,523 um2
     - M1 to M7; the LEF blocks M1 to M7 over the whole die, and M8 and above
       are free for the chip
   * - ``nfa_slice``
     - 317.844 x 240.840 um
     - 76,550 um2
     - M1 to M6, placed only inside ``nfa_engine``

The top holds the slices as ``u_slice0`` and ``u_slice1`` in the north row
(orientation N) and ``u_slice2`` and ``u_slice3`` in the south row (FS), with
the spine between the rows. Both revisions have the same outline; the figures
come from their abstract LEFs.

Pins
----

The tables are written by ``doc/gen/pin_summary.py`` from the base
revision's abstract LEF of each level (``build/<level>/abstract/``, runs
``slice-route-12`` and ``top-route-21``); the ECO revision's LEFs give the same pins. A pin's side
is the die edge nearest to it.

``nfa_engine``, 338 signal pins:

=============================== ====== ===== =====
Pins                            Side   Layer Count
=============================== ====== ===== =====
``m_axis_tdata[*]``             east   M4       43
``m_axis_tdata[*]``             east   M6       21
``m_axis_tready``               east   M4        1
``m_axis_tvalid``               east   M6        1
``ahb_addr[*]``                 north  M3       17
``ahb_addr[*]``                 north  M5       15
``ahb_burst[*]``                north  M3        2
``ahb_burst[*]``                north  M5        1
``ahb_prot[*]``                 north  M3        2
``ahb_prot[*]``                 north  M5        2
``ahb_rdata[*]``                north  M3       19
``ahb_rdata[*]``                north  M5       13
``ahb_ready``                   north  M3        1
``ahb_readyout``                north  M3        1
``ahb_resp``                    north  M3        1
``ahb_sel``                     north  M3        1
``ahb_size[*]``                 north  M5        1
``ahb_size[*]``                 north  M3        2
``ahb_trans[*]``                north  M3        2
``ahb_wdata[*]``                north  M3       20
``ahb_wdata[*]``                north  M5       12
``ahb_write``                   north  M5        1
``hclk``                        north  M3        1
``hresetn``                     north  M5        1
``scan_en``                     north  M5        1
``scan_in[*]``                  north  M5       16
``scan_in[*]``                  north  M3       20
``scan_out[*]``                 north  M3       19
``scan_out[*]``                 north  M5       17
``clk``                         west   M6        1
``rst_n``                       west   M6        1
``s_axis_tdata[*]``             west   M6       25
``s_axis_tdata[*]``             west   M4       39
``s_axis_tkeep[*]``             west   M6        4
``s_axis_tkeep[*]``             west   M4        4
``s_axis_tlast``                west   M6        1
``s_axis_tready``               west   M4        1
``s_axis_tuser[*]``             west   M6        3
``s_axis_tuser[*]``             west   M4        4
``s_axis_tvalid``               west   M4        1
=============================== ====== ===== =====

Ingress is on the west edge, match events on the east and AHB-Lite, the
fabric clock and reset and scan on the north, as the specification places
them. The pin placer puts each pin on either layer of its edge's pair, M4
and M6 on the west and east edges and M3 and M5 on the north. ``clk``
(y = 275.3 um) and ``rst_n`` (y = 303.8 um) enter near the middle of the
west edge, where the spine and the core clock's tree start.

``nfa_slice``, 211 signal pins, all on the south edge on M5: the pair,
configuration, event, credit and scan buses, ``clk``, ``reset``, ``busy``
and ``wake``. In the top the south edge of each slice faces the spine.

Supplies
--------

``nfa_engine`` has one supply pair, ``VDD`` (power) and ``VSS`` (ground),
at 0.63 V (SS, 100 C), 0.70 V (TT, 25 C) and 0.77 V (FF, 0 C) in the
Liberty views. Both are pins on M7:

* ``VDD``: 239 vertical straps, 0.544 um wide, pitch 2.7 um, centers
  from x = 7.074 um to 649.674 um,
* ``VSS``: 240 vertical straps, 0.544 um wide, pitch 2.7 um, from
  x = 5.724 um to 651.024 um,

each running from y = 4.041 um to 545.679 um. The chip's grid joins them
from M8: horizontal M8 straps of each net cross the block and take a V7 via
at each crossing with a strap of the same net. The straps of one net lie
2.7 um apart, so any M8 pitch lands on them. The block draws nothing on M8
or above.

Inside the top, the slices' supplies are M6 pins (45 horizontal straps of
each net, 0.288 um wide, 5.4 um pitch), which the top's M7 straps join with
V6 vias. The chip does not connect to the slices directly.

The static IR-drop limit of 2.5% per rail is shared out between the levels:
1.5% for a slice and 1.0% for the top, each measured from its own supply
pins with ideal supplies there. The drop of the chip's grid down to the
top's M7 pins is outside these figures and is the chip's to budget.

.. list-table::
   :header-rows: 1

   * - Static IR drop, worst rail
     - Limit
     - Base
     - ECO
   * - slice, from its M6 pins
     - 1.5%
     - 0.59% (``nfa_slice``)
     - 0.60% (``nfa_slice_eco``)
   * - top, from its M7 pins
     - 1.0%
     - 0.53% (``nfa_engine``)
     - 0.54% (``nfa_engine_eco``)

The figures are the sign-off command's, from the ``make signoff`` of the
working build with ``--record`` (``runs/prefetch.rst``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Domain
   * - core clock
     - ``clk``
     - 694 ps (base), 666 ps (ECO); 10 ns in scan shift
     - stream ports, normalizer, flow table, slices, merge unit
   * - fabric clock
     - ``hclk``
     - 1,250 ps; 10 ns in scan shift
     - AHB-Lite slave

The two clocks are asynchronous to each other; every crossing ends in a
synchronizer or in data that a synchronized request or acknowledge
qualifies, and each direction is bounded by one core period. Both clocks are
propagated from their pins and need no clock from the chip beyond the pins.

Insertion delay, from each clock pin to the register clock pins, as the
abstract's Liberty gives it (``max_clock_tree_path`` and
``min_clock_tree_path``, the lowest entry of the input-transition table),
and the mean arrival at the registers that the SDC's port delays count from:

.. list-table::
   :header-rows: 1

   * - Revision, clock
     - SS min / max
     - TT min / max
     - FF min / max
     - Mean arrival SS, TT, FF
   * - base, ``clk``
     - 475.7 / 581.8 ps
     - 364.8 / 446.5 ps
     - 302.0 / 372.1 ps
     - 570.9, 433.4, 355.9 ps
   * - ECO, ``clk``
     - 475.7 / 581.9 ps
     - 364.8 / 446.6 ps
     - 302.0 / 372.2 ps
     - 570.7, 433.3, 355.9 ps
   * - both, ``hclk``
     -
     -
     -
     - 116.5, 83.5, 65.2 ps

The figures are from the hand-off folders that the ``make signoff`` of the
working build wrote (``runs/prefetch.rst``).
The core clock's insertion includes the slices' own trees (about 347 ps of
it at SS) and the root-level clock gates that the idle limit needs. The
skew of the core domain across both levels, SRAM clock pins included, is
read by the project's flat check in the same run: 83.1 ps at SS in both
revisions (limit 120 ps).

Resets
------

``rst_n`` (core) enters on the west edge and ``hresetn`` (fabric) on the
north edge. Both are active low and may fall at any time. ``rst_n`` may also
rise at any time: it reaches only reset synchronizers of the core domain,
which clear at once and release on ``clk``, and the SDC bounds it to them by
one core period, with no hold check. ``hresetn`` must rise just after a
rising edge of ``hclk``, as AHB-Lite requires of the fabric's reset: the
slave takes it as a synchronous reset, and the SDC times it as an AHB-Lite
input, with the bus's 600 ps budget. Each must stay low for at least 16
rising edges of ``clk`` and 16 of ``hclk``, with both clocks running. The
core is out of reset at the second rising edge of ``clk`` after ``rst_n``
rises. The slave drives ``ahb_readyout`` high and ``ahb_resp`` low from the
first rising edge of ``hclk`` after ``hresetn`` falls, is out of reset at the
first rising edge after ``hresetn`` rises, and takes a transfer there
(interface specification, section Resets).

Port budgets
------------

The budgets are the specification's, the same in both revisions. Each
delay counts from the clock's arrival at the block's registers: in the
handed-off SDC, from the arrival at one register clock pin
(``-reference_pin``), and the mean arrival in the file's head gives the
value to add for a tool that takes no reference pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (outside the block)
     - Output delay (outside the block)
     - Driver, load
   * - ``s_axis_*``
     - ``clk``
     - 300 ps
     - 270 ps (``s_axis_tready``)
     - BUFx4, 4 fF
   * - ``m_axis_*``
     - ``clk``
     - 300 ps (``m_axis_tready``)
     - 270 ps
     - BUFx4, 4 fF
   * - ``ahb_*``
     - ``hclk``
     - 600 ps
     - 600 ps
     - BUFx4, 10 fF on outputs
   * - ``scan_in[*]``, ``scan_out[*]`` in the function mode
     - ``clk``, ``hclk`` (chain 35)
     - 50 ps
     - 20 ps
     - BUFx4, 4 fF
   * - every port in scan shift
     - both
     - 2 ns
     - 2 ns
     - BUFx4, 4 fF

Minimum delays are 0 ps on every port: the block meets hold with the chip's
launch at the clock's arrival and no wire delay. Every input and output is
registered inside the block, apart from the reset gating of
``s_axis_tready`` and ``m_axis_tvalid`` (interface specification). The
neighbors of the stream ports adjoin the west and east edges; the AHB-Lite
hub is far away, so its budgets are 600 ps each way.

Estimates
---------

The SRAM macros (``fakeram7_64x256``, ``fakeram_256x64`` and
``fakeram7_64x28``) have typical views only. They are timed at SS and FF
under a 10% derate on their cell delays (late and early), so every figure on
a path that starts or ends at an SRAM is an estimate: the setup and hold
slacks, the skew with SRAM clock pins, and the Liberty arcs of both levels
that cross an SRAM. The SRAMs' power is the specification's estimate at full
activity (1.4 mW for each 64x256, 1.1 mW for each 256x64 and 0.4 mW for each
64x28), so the power figures and the static IR drop rest on it too. The
standard cells have views at all three corners.

How the revisions differ
------------------------

The ECO revision is the base with the ECO rounds applied on its routed
databases (``doc/eco.rst``, record in ``runs/``): cells resized or swapped to
another threshold voltage, hold buffers added or taken out, and nets
rerouted around them. The logic, ports, pins, outline, macros, power grid and
clock tree are the base's, which the ECO sign-off's frozen check confirms.
For the chip, in the ``make signoff`` of the working build
(``runs/prefetch.rst``):

* ``clk`` runs at 666 ps instead of 694 ps, and every core-side budget stays
  the same in ps;
* the hand-off Liberty arcs change where the rounds touched port paths, at
  the lowest table entry by up to 46 ps at SS at the top
  (``m_axis_tdata[42]``) and 41 ps in the slice (``event_offset[4]``), and
  the insertion delays by 0.2 ps at most;
* the slice's round touched 299 of its 80,223 placed instances (0.37%, all
  resized) and the top's 204 of 13,859 (1.47%: 195 resized, 8 hold buffers
  taken out, 1 added), by the project's touched-instance check;
* hold at FF is the same in both revisions, +7.1 ps at the top and +6.9 ps
  flat (both on ``ahb_wdata[9]``), after the specification's 8 ps of hold
  uncertainty;
* setup at SS is +5.5 ps at the top, +8.8 ps in the slice and +4.2 ps
  flat, against +20.7, +11.7 and +12.9 ps in the base at 694 ps.

Derivative of 1,024 positions
-----------------------------

The derivative holds 1,024 positions a slice (``POSITIONS`` = 1,024), about
800 patterns an engine, with the same ports, registers, clocks, resets, port
budgets and bench figures as the base (2.0 bytes a cycle, 526 cycles for a
new flow's 1,024-byte segment, 19 cycles of match latency). ``PARAMS``
reads ``0x00040400``. It is built by ``make POSITIONS=1024 LEVEL=nfa_engine
all`` into ``build/nfa_slice_p1024/`` and ``build/nfa_engine_p1024/``, and
signed off at 1.44 GHz by ``signoff/nfa_slice_p1024.toml`` and
``signoff/nfa_engine_p1024.toml``, both with SIGNOFF PASS on the working
build with ``--record``, in the derivative's steps of ``make signoff`` run by
their own commands (``runs/prefetch.rst``). Its hand-off folders hold the
same views as the base's and were rebuilt by those steps. No clean-checkout
release run of this design has been made.

.. list-table::
   :header-rows: 1

   * - Level
     - Width x height
     - Area
     - SRAMs
   * - ``nfa_engine``
     - 408.618 x 532.440 um
     - 217,565 um2
     - 53: 48 ``fakeram7_64x256`` in the slices, 3 ``fakeram_256x64``,
       2 ``fakeram7_64x28``
   * - ``nfa_slice``
     - 194.238 x 232.200 um
     - 45,102 um2
     - 12 ``fakeram7_64x256``

The routing layers, the slices' orientations and the grid are the base's.
The die is higher than wide, and the pins keep their sides: ingress,
``clk`` (y = 266.7 um) and ``rst_n`` (y = 277.8 um) on the west edge of the
spine, match events on its east edge, and AHB-Lite, ``hclk``, ``hresetn``
and scan on the north edge over the channel between the north slices. The
table is written by ``doc/gen/pin_summary.py`` from the derivative's
abstract LEF (``build/nfa_engine_p1024/abstract/``, run ``p1024-top-7``).

``nfa_engine`` of the derivative, 338 signal pins:

=============================== ====== ===== =====
Pins                            Side   Layer Count
=============================== ====== ===== =====
``m_axis_tdata[*]``             east   M6       23
``m_axis_tdata[*]``             east   M4       41
``m_axis_tready``               east   M4        1
``m_axis_tvalid``               east   M6        1
``ahb_addr[*]``                 north  M3       18
``ahb_addr[*]``                 north  M5       14
``ahb_burst[*]``                north  M3        2
``ahb_burst[*]``                north  M5        1
``ahb_prot[*]``                 north  M3        2
``ahb_prot[*]``                 north  M5        2
``ahb_rdata[*]``                north  M3       19
``ahb_rdata[*]``                north  M5       13
``ahb_ready``                   north  M5        1
``ahb_readyout``                north  M3        1
``ahb_resp``                    north  M5        1
``ahb_sel``                     north  M3        1
``ahb_size[*]``                 north  M5        1
``ahb_size[*]``                 north  M3        2
``ahb_trans[*]``                north  M3        1
``ahb_trans[*]``                north  M5        1
``ahb_wdata[*]``                north  M3       18
``ahb_wdata[*]``                north  M5       14
``ahb_write``                   north  M3        1
``hclk``                        north  M5        1
``hresetn``                     north  M3        1
``scan_en``                     north  M5        1
``scan_in[*]``                  north  M3       21
``scan_in[*]``                  north  M5       15
``scan_out[*]``                 north  M5       15
``scan_out[*]``                 north  M3       21
``clk``                         west   M4        1
``rst_n``                       west   M6        1
``s_axis_tdata[*]``             west   M4       36
``s_axis_tdata[*]``             west   M6       28
``s_axis_tkeep[*]``             west   M4        4
``s_axis_tkeep[*]``             west   M6        4
``s_axis_tlast``                west   M4        1
``s_axis_tready``               west   M6        1
``s_axis_tuser[*]``             west   M6        2
``s_axis_tuser[*]``             west   M4        5
``s_axis_tvalid``               west   M4        1
=============================== ====== ===== =====

The slice has the base's 211 signal pins, all on M5 in the middle third of
its south edge. The supplies are the base's nets and layers: 148 vertical
M7 straps of each net at the top, 0.544 um wide at a 2.7 um pitch from
x = 5.724 um to 403.974 um and from y = 4.041 um to about 528.4 um, and 43
horizontal M6 straps of each net in the slice. The static IR drop is
0.52% in the slice and 0.44% at the top (limits 1.5% and 1.0%).

.. list-table::
   :header-rows: 1

   * - Clock of the derivative
     - SS min / max
     - TT min / max
     - FF min / max
     - Mean arrival SS, TT, FF
   * - top, ``clk``
     - 417.7 / 533.6 ps
     - 314.9 / 402.9 ps
     - 255.3 / 329.1 ps
     - 534.6, 401.2, 325.8 ps
   * - top, ``hclk``
     - 137.2 / 147.0 ps
     - 105.4 / 113.2 ps
     - 87.0 / 94.3 ps
     - 174.9, 128.5, 102.4 ps
   * - slice, ``clk``
     - 247.8 / 344.4 ps
     - 186.3 / 259.6 ps
     - 151.6 / 212.2 ps
     - 335.0, 250.7, 203.8 ps

The figures come from the derivative's abstracts and hand-off SDCs. The
flat skew of the core domain, SRAMs included, is 100.3 ps at SS.

Against the base, the derivative differs in these ways:

* each slice has four stripes of macros instead of seven, and its core is
  widened to 1.2 times as high as wide, with 15.02 um channels;
* the engine's die is 217,565 um2 against 360,523 um2 (39.7% smaller), with
  53 SRAMs instead of 89;
* setup at SS is +21.5 ps in the slice, +17.8 ps at the top and
  +7.2 ps flat; hold at FF is +3.6 ps in the slice, the thinnest margin of
  the derivative, +9.7 ps at the top and +7.4 ps flat;
* no ECO revision at 1.5 GHz exists for it.

Top-level DRC
-------------

The sign-off command's DRC deck reads the top on a draw of windows, not the
whole die, and takes the slices as checked by their own run, in which the
slice's DRC also reads a draw. In the sign-off of the working build
(``runs/prefetch.rst``), the base read 726 of the top's 3,630 windows
and 160 of the slice's 800, and found no violation; the ECO revision's
runs read the same windows and found none either. The derivative read 443
of its top's 2,214 windows and 96 of its slice's 480, and found none. The
router reports no violation on the whole of either level in any of the three
builds. A full-die DRC run at the chip is still needed.

Requirements not met
--------------------

.. list-table::
   :header-rows: 1

   * - Requirement
     - Figure
     - Cause
   * - the top is about 2:1
     - 1.193:1 (655.830 x 549.720 um)
     - near-square slices in a 2x2 grid, with channels of at most 12 um and
       the slices at 58% utilization, bound the die near 1.2:1. A 2:1 die
       that keeps the slices needs a north-south spine 822 um wide (a
       1,310 x 656 um die, 2.39 times the area, with about 0.493 mm2 almost
       empty), and one that keeps the west-east spine needs slices of
       421 x 182 um (2.32:1) at the same area, which are not near square.
       The Floorplan section of the Engine plan gives the arithmetic. Listed
       in the pending list as ``nfa_engine_aspect``.
   * - the derivative's top is about 2:1
     - 1.30:1 higher than wide (408.618 x 532.440 um)
     - the derivative keeps the base's grid, spine and channels, and its
       slices of 194.238 x 232.200 um make the die higher than wide. Listed
       as ``p1024_nfa_engine_aspect``.

The ECO revision meets every other target at 1.5 GHz; the figures of both
revisions, with the runs that made them, are in the README's targets table.
