ECO rounds and hand-off
=======================

The timing ECO takes the routed base databases of both levels from 1.44 GHz
to 1.5 GHz, a core period of 666 ps in place of 694 ps. An ECO round may only
resize cells, swap their threshold voltage, add or remove buffers and move
cells. It may touch at most 3% of a level's instances, counted against the
level's own placed instances in the base revision. The ECO check holds each
round to these rules, and the hand-off target gathers the views that chip
integration receives from a routed level.

Rounds
------

Build the revision of a level with ``make LEVEL=<level> eco``. For the top
this builds the slice's revision first. The base is built first if it is
not there, and is never changed. Round N runs ``eco/<level>_<N>.tcl``: the
first on the base's routed database and final extraction, each later one on
the result of the round before. A round reads both corners' Liberty and the
extraction at both corners, and times the function mode with the period file
``constraints/eco/period.sdc`` ahead of the level's SDC
(``build/<level>_eco/func.sdc``). Then it:

#. takes out the fill and notes every instance's master and place,
#. repairs setup with a margin of ``ECO_SETUP_MARGIN`` (10 ps), with pin
   swaps, cloning, rebuilt logic, cell moves and clock tree changes turned
   off, and hold with ``ECO_HOLD_MARGIN`` (5 ps) at ends that miss it only,
#. puts back every cell that the repair only shifted and locks it, so that
   only resized and new cells are legalized,
#. routes again every net that reaches a changed or removed cell, fills,
   extracts and times the result.

The top's round first takes out hold buffers on paths that fail setup, one
at a time, while the hold through the buffer keeps the margin and
``ECO_HOLD_BUFFER_PS`` (30 ps) more, since flat timing reads the inputs'
hold up to 10 ps worse than the top's own view. The resizer refuses to take
out a buffer that it takes for a feedthrough or a constrained buffer. The
round passes over such a buffer in its later searches and prints how many it
could not take out (41 in run ``eco-3``). The final stage then writes fill,
GDS, netlist, extraction and, for the slice, the abstract, as for the base.

Touched instances
-----------------

Run the check with the round's DEF of one level::

  make checks-eco-touched-nfa_slice ECO_DEF=path/to/round/route.def

The base is ``build/<level>/route.def`` unless you name another DEF in
``ECO_BASE_DEF``, which you must do once a later run has replaced the base's
layout in ``build/``. The check reads the COMPONENTS section of both files and
compares the instances by name. Taps and endcaps (``TAPCELL*``, which the
ASAP7 platform uses for both), fill (``FILLER*`` and ``FILLERxp5*``) and decap
cells (``DECAP*``) are left out of both files, because they carry no logic
and fill is inserted again after every change. Macros, the hardened slices and tie cells are counted.

Each touched instance is counted once, in the first of these classes that
fits it.

.. list-table::
   :header-rows: 1

   * - Class
     - Instance
   * - added
     - in the round but not in the base
   * - removed
     - in the base but not in the round
   * - resized
     - with another master, a threshold swap included, whether moved or not
   * - moved
     - with the same master at another location or orientation

Any of the following is another kind of change, which fails the round
whatever its share:

* a macro or slice that is added, removed, moved or given another master,
* a standard cell given a master of another function,
* an added or removed standard cell that is neither a buffer nor an inverter,
* an instance left unplaced.

A master's function is its name before the drive strength, so
``NAND2xp5_ASAP7_75t_R`` and ``NAND2x2_ASAP7_75t_SL`` share one. The buffers
(``BUF``, ``HB1`` to ``HB4``) count as one function, and so do the inverters
(``INV``, ``CKINVDC``). Net connections are not compared.

The base revision gives these limits (``make eco-checks`` in the
``make signoff`` of the working build, ``runs/prefetch.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Base instances
     - Of them macros and slices
     - Left out
     - Touched at most
   * - ``nfa_slice``
     - 80,223
     - 21
     - 160,527
     - 2,406
   * - ``nfa_engine``
     - 13,859
     - 9
     - 139,924
     - 415

The check writes its figures to ``build/checks/work/<level>_eco_touched.txt``
with a few instances of each class, and every change of another kind, as
comment lines. Two results are judged.

.. list-table::
   :header-rows: 1

   * - Result file in ``build/checks/``
     - Figure
     - Passes at
   * - ``<level>_eco_touched.txt``
     - ``touched_share``, percent of the base instances
     - 3 or less
   * - ``<level>_eco_other_changes.txt``
     - ``other_changes``, a count
     - 0

Note that the flow's timing repair also restructures logic. Between the top's
clock tree DEF and its routed DEF of the base run ``top-route-21``, the repair
added 16 logic cells (named ``remap*``) and removed 12, which the check counts
as other changes. An ECO round must therefore keep its repair to sizing,
threshold swaps and buffering.

``make checks-fails-eco-touched LEVEL=<level>`` shows that the check fails.
``tests/cases/eco_moved.py`` writes two copies of the base DEF, one with 4% of
the base instances moved one site east and one with a single SRAM moved
1 um. The first must miss on ``touched_share`` and the second on
``other_changes``.

Hand-off views
--------------

Run ``make LEVEL=<level> handoff`` after the level's final layout and abstract.
The views go to ``build/<level>/handoff/``, which is replaced only when every
view has been written and checked.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Written from
   * - ``<level>.gds``
     - layout, with the slices merged at the top
     - ``final.gds``
   * - ``<level>.lef``
     - abstract
     - ``abstract/<level>.lef``
   * - ``<level>_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model at SS, TT and FF
     - ``abstract/``
   * - ``<level>.v``
     - routed netlist
     - ``final.v``
   * - ``<level>_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics by corner
     - ``final.spef``
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints by mode
     - ``flow/common/handoff_sdc.tcl``
   * - ``SHA256SUMS``
     - checksums of the views
     -

The ASAP7 platform has one RC corner. Its ``setRC.tcl`` gives one value for
each layer and its ``rcx_patterns.rules`` one density model, so the same
extraction stands for every corner and the three SPEF files are copies of
one.

The top's netlist and SPEF hold the slices as instances of ``nfa_slice``. For
timing on netlists rather than on the slice's Liberty, use them together with
the slice's own hand-off folder.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The project's constraints source the sign-off command's ``sdc.tcl`` and set
each port delay from the mean clock arrival (``at_mean_arrival``), which a
receiving team cannot source. The hand-off script loads the final database, its
SPEF and the Liberty of all three corners, and reads the mode's constraint
files in order with the clock tree marked as built. It then writes the
constraints as the timer holds them. Each port delay is a value counted from
the clock's arrival at one register clock pin (``-reference_pin``), the
register nearest the mean arrival at all three corners. The file's first lines
give each clock's mean arrival at each corner, which a tool that takes no
reference pin can add to the delays. The script drops the library from the
port drivers, because the written name is the slow corner's library and a
session of another corner lacks it.

The files of each mode are listed in ``HANDOFF_SDC_func`` and
``HANDOFF_SDC_shift``, and read in that order. ``HANDOFF_LAYOUT`` (the final
views without their suffix), ``HANDOFF_ABSTRACT`` and ``HANDOFF_DIR`` take the
views from another folder without rebuilding them, and write the hand-off
there. To hand off the ECO revision from its folder ``ROUND``, list the
revision's period file ahead of the level's own SDC in both modes, since the
shift mode's bounds on the resets and crossings follow the core period too::

  make LEVEL=nfa_slice handoff HANDOFF_LAYOUT=ROUND/final \
    HANDOFF_ABSTRACT=ROUND/abstract HANDOFF_DIR=ROUND/handoff \
    HANDOFF_SDC_func="PERIOD_FILE constraints/nfa_slice.func.sdc" \
    HANDOFF_SDC_shift="PERIOD_FILE constraints/nfa_slice.shift.sdc"

For the top, ``BLOCK_BUILD_nfa_slice`` names the slice's build folder, whose
Liberty the script reads.

On the base revision, timed on its final SPEF, the hand-off SDC of each level
and mode gives the same worst slack at every corner as the constraints it was
written from, read with their helper in a session of the same three corners.
The table gives these slacks for the hand-off folders that the
``make signoff`` of the working build wrote (``runs/prefetch.rst``).

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``nfa_slice`` func
     - +11.32
     - +8.80
   * - ``nfa_slice`` shift
     - +7,717.32
     - +8.80
   * - ``nfa_engine`` func
     - +12.88
     - +6.86
   * - ``nfa_engine`` shift
     - +225.18
     - +6.86

Hand-off check
~~~~~~~~~~~~~~

``checks/handoff_check.py`` runs as the last step of ``make handoff``. It
fails the folder when any of these is true:

* a view is missing or empty,
* an SDC reads another file (``source``, ``read_sdc``, ``include``), names a
  machine path, reads the environment or uses a variable,
* a port delay has no value,
* the LEF's macro, the GDS's top cell, the netlist's module, a Liberty cell or
  a SPEF's design is not the level, or the LEF and the GDS name different
  cells.

``make LEVEL=<level> handoff-check-fails`` copies the folder with a
``source`` line at the head of the function SDC and the LEF's macro renamed,
and the check must report both.
