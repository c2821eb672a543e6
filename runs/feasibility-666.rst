Feasibility at 0.666 ns
=======================

The routed base databases of both levels were timed at 0.666 ns without a
change to the layout, to see whether ECO rounds alone can take the engine to
1.5 GHz. Each view was timed in function mode (setup at SS, hold at FF) and
in shift mode: the slice alone on its final netlist and SPEF, the top on the
slice's views, and both levels flat. You repeat the study with::

  make feasibility CHECK_LAYOUT_nfa_slice=<slice>/final CHECK_LAYOUT_nfa_engine=<top>/final \
    CHECK_BLOCK_LEF=<slice>/abstract/nfa_slice.lef

which reads ``constraints/eco/period.sdc`` ahead of each mode's SDC and
writes ``build/feasibility/summary.txt``. With ``FEAS_PERIOD_SDC=`` the same
sessions time the base period. At 0.694 ns every report of the twelve
sessions is byte for byte the same with the old and the new SDCs.

Every failing endpoint is put into the first class that fits, in this
order: clock crossing, SRAM path, top port, slice port, inside a slice,
spine. Hold is reported as one class with the same split beneath it.

Results
-------

Shift mode and hold at FF pass in every view. Setup in function mode at SS:

.. list-table::
   :header-rows: 1

   * - Class
     - Slice alone
     - Top on views
     - Flat
   * - inside a slice
     - 0
     -
     - 0
   * - slice ports
     - -46.7 / -586.9 / 47
     - -8.3 / -9.0 / 2
     - -7.6 / -7.6 / 1
   * - spine
     -
     - -13.3 / -189.1 / 33
     - -13.3 / -189.1 / 33
   * - top ports
     -
     - -3.6 / -3.6 / 1
     - -18.2 / -29.4 / 2
   * - SRAM paths, crossings
     - 0
     - 0
     - 0

Each entry gives WNS (ps), TNS (ps) and failing endpoints. The slice is
timed with the new split below, which charges its event outputs for the
merge unit's grant. With the old 400 ps on every port it failed 11 input
endpoints by at most 6.5 ps (``pair_first``). Flat, the top's port budgets
are taken from a slice register near the mean of all 95,816 register clock
pins, which is clocked earlier than the top's own registers. The top's
outputs therefore look about 15 ps worse and its inputs about 20 ps better
than on the slice's views.

Paths
-----

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - What limits it
   * - ``m_axis_tready`` to ``u_merge.out_data``
     - setup +3.3 top, +24.1 flat, hold +17.8 top, +6.7 flat
     - 300 ps of input budget and 9 levels (220 ps of cells, 6 SLVT)
   * - ``pair_first`` into a slice
     - +23.5 slice, +78.3 top, +78.1 flat
     - 5 levels inside the slice (169 ps, no SLVT)
   * - ``u_normalizer.valid`` to ``held_digit`` (top)
     - -11.8
     - 13 levels, 539 ps of cells against 6 ps of wire, 2 of 14 cells SLVT
   * - ``s_axis_tvalid`` to ``u_ingress`` (hold, FF)
     - +13.3 top, +2.1 flat
     - the 0 ps minimum input delay, against 6 levels of 65 ps at FF

Split of the slice's port budget
--------------------------------

For each slice pin the spine's need is the port delay at which the slice's
own check of that pin gives the slack that the top sees there:
``need = budget + slack in the slice - slack at the top``. The worst pin of
each group:

.. list-table::
   :header-rows: 1

   * - Group
     - Spine needs (ps)
     - Pin
   * - inputs
     - 369.2
     - ``u_slice1/pair_byte1[5]``
   * - outputs but events
     - 386.1
     - ``u_slice2/scan_out[2]``
   * - event outputs
     - 461.2
     - ``u_slice2/event_valid``

Rounded up to 5 ps, the slice SDC gives the spine 370, 390 and 465 ps at a
period under 0.694 ns, so the slice keeps 276, 256 and 181 ps. The event
figure comes from ``event_valid``, which crosses the spine through five
buffers into eight levels of the merge unit's grant logic. Note that the
other event outputs need only 412 to 437 ps at the top, so the group's
figure overcharges them.

Trial repair
------------

A copy of each final database was repaired at 0.666 ns with
``repair_timing -setup`` and then ``-hold`` on its own extraction, at SS and
FF. Changed nets were estimated, not routed again.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (WNS, TNS, endpoints)
     - After
     - Touched
   * - slice (80,294 placed cells)
     - -47.5 ps, -626.2 ps, 48
     - -22.5 ps, -532.9 ps, 46
     - 230 resized, 9 Vt swaps (0.30%)
   * - top (14,241 placed cells)
     - -13.3 ps, -198.1 ps, 35
     - -1.3 ps, -1.7 ps, 2
     - 70 resized or swapped, 832 moved (6.33%)

At the top, sizing and Vt swaps of 70 cells (0.5%) close all but two
endpoints of the spine, slice-port and top-port classes. The 832 moves are
legalization shifts (median 0.16 um, at most 2.1 um) in the top's 88.5%
full rows, even with ``-skip_cell_moves``, and they alone break the 3% limit
unless the ECO frees room from fill first. In the slice, sizing does not close the
event outputs at 181 ps: it gains 25 ps and stops 22.5 ps short.

Fix for each class
------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Fix
     - Evidence
   * - spine (33 endpoints, -13.3 ps)
     - sizing and Vt swap in the top's ECO
     - the paths are almost all cell delay (519 of 527 ps on the worst), half
       their cells or fewer are SLVT and few are at their largest size, and
       the trial took the class to -1.3 ps on two ``flow_partial`` endpoints
       with 70 cells
   * - slice ports at the top (``event_valid`` to ``u_merge.grant``, -8.3 ps)
     - an RTL change, so that the grant no longer starts at the slice's pin
     - the path has 15 cells, 9 of them SLVT already, and 400 ps of cell
       delay after a wire across half the die, so the spine's side needs
       461 ps and leaves the slice 181 ps
   * - slice ports in the slice (event outputs, 47 endpoints, -46.7 ps at
       181 ps)
     - the same RTL change, which gives the event outputs the spine's side of
       the other event outputs (412 to 437 ps), then sizing in the slice's
       ECO
     - each path is a flop, an inverter and an output buffer, and sizing
       gained 25 ps, so the slice meets about 205 ps but never 181 ps
   * - top ports (two endpoints, -3.6 ps on the views)
     - sizing and buffering in the top's ECO
     - the paths are mostly LVT and RVT buffers, and the trial closed them
   * - hold at FF, shift mode, SRAM paths, crossings, inside a slice
     - none needed
     - no failing endpoint in any view

The RTL change adds a slice output that is asserted one cycle ahead of
``event_valid`` from a register of its own. The merge unit registers it next
to its grant, so the grant's next state starts at a spine register that is
equal to ``event_valid`` in every cycle, and the event ports only load the
queue entries and counters. Match latency and the event rate are unchanged.

The top's trial also shows that an ECO must not let the legalizer shift
neighbouring cells, which would break the 3% limit by itself. The rounds
lock every cell that they do not change around detailed placement.

The rebuilt base
----------------

The RTL changes of the final freeze (five event credits, ``event_next``, the
output slots of ``m_axis`` and a reset synchronizer for each stream port) were
built to GDS at both levels and timed again in the same sessions. At
0.694 ns no endpoint fails in any view or mode. At 0.666 ns, with the split
measured on the rebuilt top (360 ps to the slice inputs, 350 ps from its
outputs and 430 ps from its event outputs):

.. list-table::
   :header-rows: 1

   * - Class
     - Slice alone
     - Top on views
     - Flat
   * - slice ports
     - -15.8 / -15.8 / 1
     - 0
     - 0
   * - spine
     -
     - 0
     - 0
   * - top ports
     -
     - -17.1 / -1,455.3 / 148
     - -13.9 / -993.0 / 139
   * - inside a slice, SRAM paths, crossings, hold at FF, shift mode
     - 0
     - 0
     - 0

The judged paths on the rebuilt top at 0.666 ns:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup (ps)
     - Hold at FF (ps)
   * - ``m_axis_tready`` to ``u_merge.head``
     - -16.8 top, -13.6 flat
     - +33.2 top, +29.3 flat (to ``slot_valid``)
   * - ``pair_first`` into a slice
     - +34.2 slice, +143.5 top
     - +29.3 slice, +80.4 top
   * - ``u_normalizer.valid`` to ``held_digit``
     - +104.5
     - +17.5
   * - ``s_axis_tvalid`` to ``u_ingress.ready``
     - -4.7 top, -1.5 flat
     - +25.8 top

Every failing top port is an input whose path is five hold buffers and the
port buffer (``s_axis_tdata[49]``: 205 ps of hold buffers at SS in a path of
240 ps), while its hold at FF has 35 to 38 ps to spare. Both port budgets
count from the mean clock arrival, so the 5% derates apply to the whole
640 ps of clock latency on one side, and the flow padded hold against the
top's own register mean. The fix is the ECO's: fewer or smaller hold buffers
on these inputs, down to the hold margin. The slice's one failing event
output is a flop, an inverter and the output buffer, 16 ps short, which
sizing closes. No class needs a further RTL change. A first slice round of
``eco/nfa_slice_1.tcl`` took the slice from -16.0 ps to +5.2 ps on extracted
wires, with hold at +10.5 ps and 935 instances touched (759 buffers added,
176 resized), and no cell moved.

Unchecked
---------

The typical corner was not timed, the sign-off command was not run, and no
trial was routed or extracted again after its repair. The flat view and the
trial used only the clock trees as built.
