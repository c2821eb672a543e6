Top clock tree and routing
==========================

These runs took the top from the routed slice's views through the clock tree,
global and detailed routing, fill and the merged GDS (``make LEVEL=nfa_engine
all`` at eight threads). The slice's views now carry its clock tree path, so
the tree builder takes each slice clock pin as a sink with about 405 ps of
insertion at SS and clocks it that much ahead of the spine's registers.

``top-route-1`` placed the top with ideal clocks, where the slice's insertion
showed up in every arc out of a slice. The functional bound on the scan
outputs, a ``set_max_delay`` from the launching edge that ignores clock
latency, still counted that insertion inside the slice's view, so every slice
chain's output missed by up to 216 ps at placement and still by 109 ps after
routing (37 endpoints). The bound was replaced by an output delay of 0 from
the domain's mean clock arrival, as the other ports have.

Timed again with that change, ``top-route-1`` showed a second cause. After
the tree the spine's registers sit at about 640 ps, and its clock gates about
120 ps earlier. Three gate enables came from ``m_axis_tready`` and failed
their gating check at SS::

  u_core_regs.u_gate_events.u_cell/ENA (ICGx8DC_ASAP7_75t_L)  1148.85 1231.49  -82.65 (VIOLATED)
  u_merge.u_gate_spare.u_cell/ENA (ICGx8DC_ASAP7_75t_SL)      1084.72 1138.52  -53.80 (VIOLATED)
  u_merge.u_gate_out.u_cell/ENA (ICGx8DC_ASAP7_75t_SL)        1092.68 1127.73  -35.05 (VIOLATED)

The RTL now registers the handshake ahead of the events counter, and the
merge unit's output and spare gates open without ``m_axis_tready`` (the
output register keeps its word unless it loads). ``top-route-2`` ran the
flow from synthesis with both changes. The extracted figures of the final
layout, from ``build/nfa_engine/reports/final_timing.txt``::

  latency_mean_slow                 641.5 ps
  skew_registers_slow                42.2 ps
  skew_with_srams_slow               82.0 ps
  block_pin_latency_slow            261.4 ps  (u_slice0/clk)
  block_pin_latency_slow            276.8 ps  (u_slice1/clk)
  setup_wns_slow                      4.0 ps
  hold_wns_fast                       5.9 ps
  cells                           14540.0   (standard cells, taps and fill left out)
  hold_buffers                     2068.0
  slvt_share                         25.1 %

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (ps)
     - Hold FF (ps)
     - Overflow
     - Router DRC
   * - ``top-route-1``
     - first pass, scan outputs bounded from the launching edge
     - -109.1 (37 endpoints)
     - +9.7
     - 0
     - 0
   * - ``top-route-2``
     - scan output delay, ready kept out of gate enables
     - +4.0
     - +5.9
     - 0
     - 0
   * - ``top-route-3``
     - slices of ``slice-route-11``, tree skew 25 ps
     - +25.1
     - +7.9
     - 0
     - 0
   * - ``top-route-4``
     - scan outputs get 20 ps of output delay
     - +9.8
     - +5.3
     - 0
     - 0
   * - ``top-route-5``
     - merge output word ungated, SRAMs 50 ps, slices 20 ps early
     - +0.9
     - +5.9
     - 0
     - 0
   * - ``top-route-6``
     - the platform's weak cells barred from repair
     - +3.3
     - +3.9
     - 0
     - 0
   * - ``top-route-8``
     - weak cells barred, port buffers kept
     - -12.6
     - +6.5
     - 0
     - 0
   * - ``top-route-9``
     - as 8, with copies of clock gates
     - +9.0
     - +9.7
     - 0
     - 0
   * - ``top-route-10``
     - weak cells allowed, port buffers kept
     - +16.0
     - +9.6
     - 0
     - 0
   * - ``top-route-11``
     - M7 straps 1.088 um every 5.4 um, M5 every 1.08 um over SRAMs
     - +10.9
     - +9.5
     - 0
     - 0
   * - ``top-route-12``
     - M5 every 0.54 um over SRAMs
     - -5.4 (global route)
     - +0.4 (global route)
     - 1
     - not run
   * - ``top-route-13``
     - merge region released before the tree, M6 pairs every 1.08 um over
       the flow table
     - +12.5
     - +9.7
     - 0
     - 0
   * - ``top-route-14``
     - as 13, global route's repair on failing paths alone
     - -4.7
     - +10.0
     - 0
     - 0
   * - ``top-route-15``
     - as 13, power recovery after global route's repair
     - +7.2
     - +5.5
     - 0
     - 0
   * - ``top-route-16``
     - as 15, M7 straps 0.544 um every 2.7 um
     - +10.9
     - +8.5
     - 0
     - 0
   * - ``top-route-17``
     - as 16, hold margin 20 ps
     - +7.7
     - +5.4
     - 0
     - 0
   * - ``top-route-18``
     - as 16, slice clock pins 10 ps early instead of 20
     - +10.6
     - +9.1
     - 0
     - 0
   * - ``top-route-19``
     - as 16, M5 pairs every 2.7 um
     - +14.7
     - +6.3
     - 0
     - 0

A scripted trunk was tried on the placed top of ``top-route-2``: three
``BUFx16f`` cells on the spine's centre line, 109 um apart from the west
clock pin to the die centre, with every sink of ``clk`` moved to the last
one before the tree was built. The builder kept the trunk and built below
it, but the tree's skew rose from 47.0 to 73.6 ps and the worst clock slew
at a register from 38.6 to 72.8 ps, so the builder's own trunk is kept. It
starts at the same west pin on the spine's centre line, and the slices'
clock pins sit at the middle of their spine-facing edges.

The spine's tree is 7 to 25 cells deep, because it waits for the slices'
insertion. The top's own figures leave out the slices' registers. Their
flat skew and flat timing are measured by the project's own checks. The
top's setup margin of 4 ps leaves little toward the 0.666 ns revision, and
its SLVT share (25.1%) is the highest of the two levels.

The project's flat checks on ``top-route-2`` (with the slices of
``slice-route-9``) missed twice. Flat skew was 120.8 ps at SS, from an SRAM
clock pin of ``u_slice2`` at 556.0 ps to a register of ``u_slice3`` at
676.8 ps. Flat setup was -6.6 ps from ``m_axis_tready``, because the mean
clock arrival that the port budgets count from takes in the slices' 93,000
registers, which lay about 20 ps after the spine's. The east slices' clock
pins were 16 ps later than the west ones. ``top-route-3`` holds the top's
tree to 25 ps of skew with the slices' insertion counted, in place of 60 ps,
on the slices of ``slice-route-11``. From the project's checks
(``make checks-nfa_engine``)::

  flat_setup 17.101ps PASS
  flat_hold 8.203ps PASS
  flat_skew 99.840ps PASS
  slvt_share 28.417% PASS

The slice pins now arrive at 231 to 250 ps at SS, still 18 ps apart from
west to east. The top's SLVT share rose to 28.4%, close to the 32% limit.

The sign-off command's sdc check then failed on the top's scan outputs,
which had an output delay of 0 in the functional mode, so ``top-route-4``
gave them a token 20 ps. Synthesis changed with it, and the project's flat
checks missed again: flat setup -13.3 ps and flat skew 123.6 ps at SS. The
setup path ran from ``m_axis_tready`` into the enable of ``clockgate$_2``,
a gate that synthesis had inferred for the merge unit's output word from
its load condition. ``top-route-5`` keeps that word's load multiplexer
(``SYNTH_UNGATED``), runs the top's SRAMs 50 ps ahead instead of 70, and
advances the slice clock pins by 20 ps beyond their views' insertion. The
flat checks then passed (setup +6.3 ps, skew 93.3 ps), but a timing run of
the sign-off command failed its electrical check::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: hresetn

Timing repair had removed the port's buffer. The next runs looked for a
layout that keeps every port buffer:

* ``top-route-6`` barred the platform's weak cells (``*xp*``) from the top's
  floorplan and placement repair, as the slice does. Setup was +3.3 ps, but
  SLVT rose to 31.6% of the top's cells, against 32%.
* ``top-route-7`` stopped timing repair from removing any buffer. Setup
  after the tree fell to -44.3 ps, and the flow's power recovery, tried in
  the same run to bring SLVT down, stopped with ``STA-0103`` (it reports
  power without naming a corner). The run was stopped.
* ``top-route-8`` kept only the port buffers, by marking them untouchable
  after global placement. The ingress slot gate's enable from
  ``s_axis_tvalid`` then missed by 12.6 ps, its gate clocked 175 ps ahead of
  the mean arrival, with 114 ps of gate setup.
* ``top-route-9`` let the tree builder copy clock gates nearer their
  registers. Setup was +9.0 ps, but flat setup was -9.3 ps, and the
  equivalence check gave no answer in its budget, with the copied gates left
  without partners.

``top-route-10`` keeps the port buffers and allows the weak cells again, as
``top-route-5`` did. From ``build/nfa_engine/reports/final_timing.txt``::

  latency_mean_slow                 634.6 ps
  block_pin_latency_slow            235.9 ps  (u_slice0/clk)
  block_pin_latency_slow            249.1 ps  (u_slice1/clk)
  setup_wns_slow                     16.0 ps
  hold_wns_fast                       9.6 ps
  cells                           15247.0   (standard cells, taps and fill left out)
  slvt_share                         25.3 %

and from ``make checks-nfa_engine``::

  flat_setup 28.448ps PASS
  flat_hold 9.017ps PASS
  flat_skew 115.183ps PASS
  slvt_share 25.249% PASS

The final netlist is proved equal to the RTL. Open: the top uses the
platform's weak cells (the slice does not), its flat skew leaves only
4.8 ps to the 120 ps limit, and the east slices' clock pins are still 13 ps
later than the west ones.

The first sign-off run of the top (``signoff-top-1.rst``) measured 2.1% of
static drop against the top's 1% share. ``top-route-11`` widens and doubles
the M7 straps, which brought the drop to 1.7%, all of it at the flow
table's two small SRAMs, and then adds M5 straps every 1.08 um over every
SRAM of the top. The sign-off command's drop check then read::

  fail drop/VDD: 1.0026 % (at most 1), 7.02 mV at u_flow_table.u_high.u_macro (75.731, 271.248)

with VSS passing. M5 straps every 0.54 um (``top-route-12``) overflowed the
global route by one track and missed setup there by 5.4 ps, so it was not
taken further. With the grid of ``top-route-11`` the top's tree came out
differently: its own register skew rose to 88.0 ps, with
``u_merge.queue_write`` clocked 75 ps after the spine's mean, and the
project's checks read::

  flat_setup 2.108ps PASS
  flat_hold 9.017ps PASS
  flat_skew 147.992ps MISS
  slvt_share 25.134% PASS
  idle_power 3.645% PASS

The drop and the flat skew stand in ``signoff/pending``. The tree builder's
result moves by tens of picoseconds with any change to the top, so the next
pass needs a clock structure that holds the merge unit's branch to the
spine's mean.


The merge unit's late branch and the flow table's drop
------------------------------------------------------

The top's clock arrivals in ``top-route-11`` were read register by register
at SS on its final netlist and parasitics. Only twelve registers stood more
than 15 ps after the rest: ``u_merge.queue_write`` and ``u_merge.queue_read``,
at 684 to 712 ps against a median of 636 ps. Their branch ran 26 buffers
deep, hopping between x = 509 um and x = 635 um at each level, and of the
299 clock buffers in the spine's east end none stood between x = 512 um and
x = 625 um. Those are the two edges of the merge unit's placement region:
cells that join no group, as the tree's buffers do, were legalized out of
it. ``top-route-13`` releases the region before the tree is built, when its
cells are already placed (``flow/nfa_engine/cts.tcl``). The top's own
register skew fell from 88.0 to 23.1 ps at SS, and from
``make checks-nfa_engine``::

  flat_setup 20.580ps PASS
  flat_hold 9.017ps PASS
  flat_skew 91.607ps PASS

The static drop of 1.0026% sat on the flow table's two small SRAMs, each
4.4 mW on 14.6 by 6 um, fed from the one or two core M6 straps that cross
each. Their own macro grid now adds M6 pairs every 1.08 um, joined to the M7
straps with the 78 nm cut pitch (``flow/nfa_engine/pdn.tcl``). The drop
check of the sign-off command then read, on ``top-route-15``::

  drop/VDD 0.906 % (at most 1), 6.34 mV at u_slice0 (163.05, 425.607)
  drop/VSS 0.73029 % (at most 1), 5.11 mV at clkbuf_17_0__f_clk (39.96, 276.75)

so the worst point is now a slice's supply pins, not an SRAM.

``top-route-13`` came out with 36.5% of its cells in SLVT, against 22.3%
after the tree and the 32% limit. Global route's repair sized 4,098 cells,
1,728 of them to another threshold voltage; the router notes that at this
stage it sizes all cells together, most on paths that met. Two ways out
were tried, each from the tree's database:

* ``top-route-14`` limited that repair to the cells of failing paths
  (``-few_cells``). It changed 50 cells and left 40 endpoints failing at
  global route, -4.7 ps after detailed routing, with 20.8% SLVT. Not kept.
* ``top-route-15`` keeps the stage's repair and then recovers power
  (``flow/nfa_engine/post_grt.tcl``): cells with slack to spare go back to
  slower flavours and smaller sizes, and hold is repaired again to the flow's
  10 ps. A first try with a 10 ps setup reserve changed nothing, since the
  recovery then took the 91 endpoints under the reserve as failing and only
  repaired them; without the reserve it resized 6,485 cells and removed 800
  buffers.

From ``build/nfa_engine/reports/final_timing.txt`` of ``top-route-15``::

  skew_registers_slow                22.9 ps
  skew_with_srams_slow               66.1 ps
  block_pin_latency_slow            247.0 ps  (u_slice0/clk)
  setup_wns_slow                      7.2 ps
  hold_wns_fast                       5.5 ps
  cells                           13669.0   (standard cells, taps and fill left out)
  slvt_share                         12.1 %

and from ``make checks-nfa_engine``::

  slvt_share 12.111% PASS
  slice_channels 11.964um PASS
  flat_setup 7.206ps PASS
  flat_hold 2.749ps PASS
  flat_skew 91.469ps PASS
  idle_power 3.286% PASS

The flat hold of 2.7 ps is on the input port ``s_axis_tdata[0]`` into
``u_ingress.slot[1].data[0]``, which the sign-off command reads at 4.1 ps;
hold between registers stays at 9.0 ps, inside a slice. Both are thin, and
stand for the ECO to widen. The final netlist is proved equal to the RTL
(5 s). A run of the sign-off command's ``slack``, ``electrical``,
``corners`` and ``ir`` checks on this layout passed them all, and failed only
on the pending row of the drop, which no longer failed; the drop and the
flat skew have left ``signoff/pending``.

M7 width, the channels' drop and the port paths
-----------------------------------------------

The whole sign-off run on ``top-route-15`` (``signoff-top-3.rst``) failed
the deck's 640 nm limit on an M7 line's width (M7.W.2) on the 1.088 um
straps. ``top-route-16`` draws the same metal as 0.544 um straps every
2.7 um, with as many V6 cuts (48,203 arrays of 4 by 7 against 24,112 of 4 by
14). Its whole run (``signoff-top-4``) passed the deck and brought the VDD
drop to 0.539%, but failed on two items::

  fail hold/func/FF: -0.001916 ns (at least 0), m_axis_tready to u_merge.out_data[55]$_DFFE_PP_/D; 4 of 6517 endpoints miss, by 0.004741 ns in all
  fail drop/VSS: 1.0481 % (at most 1), 7.34 mV at clkbuf_leaf_21_clk (323.676, 449.55)

The flow's final report had read +8.5 ps on that hold path, and the flat
check -1.1 ps: the port paths are referred to the mean clock arrival, which
the flow takes over the top's own registers while the sign-off command and
the flat check take it otherwise, so a port path's hold reads up to 10 ps
worse there than in the flow. The drop sat on a clock buffer in the 12 um
channel between the north slices, whose rails were fed by M5 pairs every
5.4 um.

* ``top-route-17`` raised the hold margin to 20 ps. Repair could not reach
  it on ``m_axis_tready`` to ``u_merge.out_data``, whose setup at SS bounds
  the delay that hold repair may add, and the top's hold came out at
  +5.4 ps. Not kept.
* ``top-route-18`` advanced the slice clock pins by 10 ps instead of 20,
  which moves the flat mean arrival later. The tree came out 90 ps longer,
  and the flat check read setup -6.0 ps on the output ``s_axis_tready`` and
  hold +0.5 ps. Not kept.
* ``top-route-19`` keeps the 20 ps and draws the core's M5 pairs every
  2.7 um, which doubles the feeds of the spine's and the channels' rails.

From ``build/nfa_engine/reports/final_timing.txt`` of ``top-route-19``::

  skew_registers_slow                20.5 ps
  setup_wns_slow                     14.7 ps
  hold_wns_fast                       6.3 ps
  cells                           14228.0   (standard cells, taps and fill left out)
  hold_buffers                     1994.0
  slvt_share                         14.7 %

and from the flat checks::

  flat_setup 9.821ps PASS
  flat_hold 2.146ps PASS
  flat_skew 111.092ps PASS

The worst flat hold is the input ``s_axis_tvalid`` into ``u_ingress.ready``.
The layout is the same at four and at eight threads (identical DEF and
netlist).
