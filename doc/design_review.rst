Design review
=============

The plan was reviewed before design work began, by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each fault below has its failing case, its fix (now in the plan and
the interface specification) and the bench run, test or flow run that covers
it. A second reading of the plan added the cases R1 to R4, a review of
the first routed revision added R5 to R9, and a review of release 1.0 added
R10 to R13. The status of each
covering run is in the verification plan, and every target that is not met
stands in ``signoff/pending`` with its figure and cause.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Patterns ``x`` and ``aa`` with text ``xxxxxxxx``. A pair's hits are known
       two stages after the slice takes it, so the two pairs behind the one
       that fills the second hit slot are past the stall point, and their
       hits or bytes are lost.
     - high
     - A pair stays in the input queue until its update commits. With no free
       hit slot, the pairs in the class and reach stages are squashed and
       issued again, and credits return only on commit.
     - bench run ``streams``
   * - 2
     - Pattern ``ab`` and a one-byte segment ``a``. With a count of 1, the
       stale second byte still fires ``v2 & accept``, and during a stall an
       ``a+`` pattern hits on every bubble.
     - high
     - ``v1`` hits only with a count of at least 1 and ``v2`` only with a count
       of 2, at the flags and at extraction.
     - bench runs ``decode``, ``streams``
   * - 3
     - ``b`` at position 3 and ``xa`` at 900 and 901, text ``?xab``. Position
       order sends offset 3 before offset 2.
     - medium
     - Events of a pair leave with the first byte's hits first, then the
       second byte's, each in position order.
     - bench run ``decode``
   * - 4
     - A 43.25 um stripe had to carry A read, A write, save and restore words
       and control, about 1,040 wires on about 1,040 tracks.
     - high
     - The A write word is staged in the context band, the context buses move
       as 128-bit halves, and the channels are 12 um. About 550 signals cross
       a stripe boundary, and the slice becomes about 317 x 251 um.
     - congestion map and overflow at the slice's global routes
       (runs ``slice-route-1`` to ``slice-route-11``, no overflow at the end)
   * - 5
     - 1,024-byte segments from alternating flows with a 4-cycle switch give
       1.98 bytes a cycle, and the switch pushes an idle engine's latency to
       21 cycles.
     - high
     - The switch is announced from ingress, the next vector and record are
       prefetched during the current segment, and the old vector is saved
       afterwards, with the saved vector forwarded for A, B, A.
     - bench runs ``workload``, ``decode``, ``flows``
   * - 6
     - Any finite run includes pipeline fill, so bytes over all cycles stay
       below 2.0 and the rate figure could never be met.
     - medium
     - The figure counts bytes over the cycles in which the engine is limited
       only by its own rate, and the whole-run average is printed beside it.
     - bench run ``workload``
   * - 7
     - A segment ending in ``100%`` and the same flow started afresh. The held
       ``%`` is never scanned.
     - medium
     - A held partial escape is scanned as literal bytes under the old state
       before the flow is cleared.
     - bench run ``decode``
   * - 8
     - Idle slices with their gates closed see no clock edge during
       ``rst_n``, so they keep stale hits and credits, table writes at idle are
       lost, and a gate held open for a fixed time closes with events still in
       a slot.
     - high
     - The gate enable comes from pending work, a registered busy flag, an
       active reset and 8 cycles after it, and a pending configuration
       access, with its register on the ungated clock.
     - bench runs ``tables``, ``core_reset``, ``idle_events``
   * - 9
     - A write after disabling the engine gets OKAY before the core can refuse
       it. With ``hresetn`` alone, cleared pointers can be read as entries.
       With ``rst_n`` alone, a cleared toggle can complete a read with stale
       data.
     - high
     - Core-side accesses are non-posted behind a request and acknowledge held
       as levels. The core acts only on a request seen low since its reset or
       its last acknowledge, and holds its response through a core reset; a
       request that meets a core reset ends in ERROR. The slave takes no
       transfer while in reset, and the core reset's synchronizers assert at
       once.
     - bench runs ``core_reset``, ``fabric_reset``, ``reset_minimum``, ``reset_sweep``
   * - 10
     - ``ab`` at positions 10 and 11 is replaced by ``xy``. Flow 5, saved with
       ``v[10]`` set, restores it and reports ``xy`` after a lone ``y``.
     - medium
     - Every accepted table write clears all vector-valid bits, while offsets
       and partial escapes carry on.
     - bench run ``reload``
   * - 11
     - Near-square slices in a 2x2 grid with 12 um channels give a top of
       about 654 x 570 um (1.15:1). A 2:1 outline would need a north-south
       spine about 480 um wide, about 0.26 mm2 of almost empty silicon.
     - medium
     - None. The west-east spine is kept, and the deviation is stated in the
       plan and the README and listed as open.
     - floorplan check script, which reports the aspect
   * - 12
     - The early SRAM clock is sized at the fast corner, where the SRAM hold
       stays 50 ps while branch delays halve, and at the slow corner it costs
       about 65 ps in the class lookup stage and in the 120 ps skew.
     - medium
     - The offset is sized at the fast corner, and the class lookup is timed
       with that offset from the first placement on. It was lowered from 70
       to 55 ps at SS when the engine's flat skew reached 120.8 ps.
     - clock tree runs ``slice-route-1``, ``slice-route-8`` and
       ``slice-route-11`` (SRAM input hold +19.4 ps at FF), and the flat skew
       check of ``top-route-15`` (91.5 ps at SS, SRAMs included)
   * - 13
     - A single-port ``256x64`` sustains one event every two cycles, and the
       two-cycle merge figure holds only if the queue is skipped.
     - medium
     - A register bypass when the queue is empty, and the rate of 0.5 event a
       cycle through the queue is stated.
     - bench runs ``workload``, ``streams``
   * - R1
     - Flow 3's segment ends in ``a``, which sets position 0, and its vector
       stays live while the engine idles. Software disables the engine and
       loads ``dc`` at positions 0 and 1. After re-enabling, flow 3 continues
       with ``c`` without a flow switch, and ``dc`` is reported.
     - high
     - Every accepted table write also clears the live vector and invalidates
       the save and restore registers.
     - bench run ``reload``
   * - R2
     - A slice sends its last events while ``m_axis_tready`` is low, goes
       quiet, and its root gate closes. The credits returned later are lost,
       and the slice's next hit can never leave.
     - high
     - The root gate stays open while any event credit is outstanding.
     - bench run ``idle_events``
   * - R3
     - Pattern ``ab``. Flow 5's stream ended in ``a``, and a new stream starts
       on flow 5 with the one-byte payload ``%``, which yields no decoded
       byte. The next segment ``62`` completes ``b``, and the slices report
       ``ab`` across two streams.
     - high
     - Every segment's first pair is marked and carries the start flag, and a
       segment that yields no byte sends a pair of count 0, on which the
       slices switch vectors.
     - bench run ``decode``
   * - R4
     - A new flow begins with ``%61b`` and the pattern is ``ab``. The slice
       knows only the first byte's offset and reports ``b`` at 1, while it is
       at 3 in the payload.
     - medium
     - The offset is defined as the payload position of the byte, or of its
       ``%``, and each pair carries the second byte's distance from the first.
     - bench run ``decode``
   * - R5
     - An empty file named ``constraints/*.sv*`` was committed with the
       constraints, where a glob that matched nothing became a file name.
     - low
     - The file is removed, and CI refuses an empty tracked file outside the
       pending lists and any name with a shell special character.
     - ``make repo-files``, shown to fail by ``make repo-files-fails``
   * - R6
     - This table sent the reader to ``tb/pending`` for the status of each
       covering run, and no such file exists.
     - low
     - The status stands in the verification plan, and every target that is
       not met stands in ``signoff/pending``.
     - this page
   * - R7
     - The top's aspect (1.19:1 against about 2:1) was only reported.
     - medium
     - The floorplan check judges the die's aspect against 1.8:1 to 2.2:1
       and lists the miss as ``nfa_engine_aspect`` in ``signoff/pending``.
       Near-square slices in a 2x2 grid with channels of at most 12 um bound
       the die near 1.2:1, and a wider die would only add empty silicon.
     - ``make LEVEL=nfa_engine check``, shown to fail without its pending
       row by ``make LEVEL=nfa_engine check-aspect-fails``
   * - R8
     - One byte that completes 112 patterns of one slice sends its events in
       138 cycles, against the one event a cycle that the interface states.
       The credit loop between a slice and the merge unit passes five
       registers, and a slice had four credits.
     - medium
     - Five credits and a merge queue five deep for each slice. The bench
       asserts exactly one event a cycle for the burst (112 in 112 cycles).
     - bench run ``streams``
   * - R9
     - The flow table's forward path and the context's wait of a save on the
       restore's low half were never taken and were argued unreachable.
     - low
     - Both are removed, and RTL assertions check on every run the
       invariants that made them unreachable, each shown to fail on a
       planted fault.
     - every bench run, and ``runs/bench.rst`` (``bench-4``)
   * - R10
     - The ECO revision's shift mode bounded the resets and the clock
       crossings at the base's 694 ps. Its configurations and hand-off read
       the period file only ahead of the function mode's SDC, so the shift
       mode's SDC fell back on its default, and the sign-off command's
       ``max_delays_ns`` read 1.36 ns (0.666 + 0.694) for the ECO top.
     - medium
     - Each revision reads its period file in both modes, in the sign-off
       configurations, the flat timing and the hand-off SDCs.
     - the sign-off command's run of ``signoff/nfa_engine_eco.toml``, whose
       ``max_delays_ns`` now reads 0.666 (``runs/p1024.rst``)
   * - R11
     - The top's aspect was argued for one branch only. The plan gave the
       north-south spine that a 2:1 outline with unchanged slices needs, but
       not the slice shape that a 2:1 die with the west-east spine needs.
     - low
     - Both branches are written with their arithmetic in the plan, the
       integration guide and the pending row: a north-south spine 822 um
       wide (a 1,310 x 656 um die, 2.39 times the area, about 0.493 mm2
       almost empty), or slices of 421 x 182 um (2.32:1) at the same
       76,550 um2, which are not near square.
     - ``make LEVEL=nfa_engine check``, whose aspect line reads
       ``1.19:1 (655.830 x 549.720 um), target 2.0:1 +- 0.2, listed as
       nfa_engine_aspect``
   * - R12
     - The hand-off GDS files were not reproducible. Two builds of one commit
       differed in the dates of their library and structure headers, so the
       checksums of a rebuilt hand-off could not be compared with the
       released ones.
     - low
     - The final GDS of every build, which sign-off reads and the hand-off
       copies, has its header dates set to one fixed time.
     - two builds of the base with equal ``SHA256SUMS`` at both levels
       (``runs/p1024.rst``); the clean release run of release 1.1 gave the
       working build's ``SHA256SUMS`` for the base and the derivative at
       both levels (``runs/release-1.1.rst``)
   * - R13
     - The bench failed at 1,024 positions a slice, which the requirements
       accept. Three runs loaded patterns at fixed positions beyond the end
       of a 1,024-position slice (``streams`` at 1100 in slice 2, ``decode``
       at 1200 in slice 1, ``reload`` at 1500 in slice 3).
     - medium
     - The bench places those patterns from the size that ``PARAMS`` reads,
       so every run passes at 1,024, 1,280, 1,536 and 1,792 positions, and
       CI runs the bench at 1,024 and 1,792.
     - every bench run at each size (``runs/bench.rst``)
