Flat timing across both levels
==============================

The top is timed together with its four lane instances, in one OpenSTA session for each
mode and corner, the way sign-off reads a layout. Each session reads the lane netlist and
the top netlist, links ``cte_top`` so that ``u_lane0`` to ``u_lane3`` become the lane's own
cells, reads the top's SPEF and the lane's SPEF once for each instance (``read_spef -path``),
and then the top's SDC for the mode with its 5% early and late derates. Clocks are
propagated, the analysis is on-chip variation, and recovery, removal and clock gating checks
are on. The corners are the kit's ``slow_1p08V_125C`` with the SRAM's ``slow_1p08V_125C``
view, and ``fast_1p32V_m40C`` with the SRAM's ``fast_1p32V_m55C`` view.

The top SDC counts its port budgets from the mean clock arrival at the top's own
registers, as the top's sign-off does, where the lanes are macros. Until commit ``9d48578``
the flat session took that mean over every clock sink, the lanes' registers and SRAMs
included, and so counted from 0.08 ns (fast) and 0.27 ns (slow) earlier than sign-off. The
three hold misses of -0.013 ns at the ``bin_data`` inputs in the earlier runs below were
that offset (+0.065 ns with it removed, as in the top's sign-off). The session now disables
the cells that each lane's clock pin drives while the top SDC is read, and fails if a
reference pin lies inside a lane (seen to fail on
``tests/cases/flat_timing_lane_reference.sdc``).

A context fails on negative setup or hold slack. A session fails before timing anything when
a file cannot be read, a cell or module stays unlinked, a lane instance has no SPEF, or a
loaded net has no parasitics or parasitics for only some of its pins.

Scripts and targets
-------------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``scripts/flat_session.tcl``
     - the session shared by the two checks below, with its input checks
   * - ``scripts/flat_timing.tcl``
     - worst slack, TNS and worst paths for setup and hold, and the worst slack through
       every lane pin bit
   * - ``scripts/clock_insertion.tcl``
     - late ``clk`` arrival at every flop and SRAM clock pin, and the tree at each level
   * - ``scripts/budget_table.py``
     - ``runs/budget_table.rst`` and ``runs/budget_table.csv``
   * - ``scripts/placed_views.tcl``
     - netlist and placement estimate of the parasitics of one level's database
   * - ``scripts/timing.mk``
     - the targets below

.. code-block:: sh

   make flat-timing                 # func/slow, func/fast, shift/slow, shift/fast
   make flat-timing-func-slow       # one context
   make budget-table
   make clock-insertion             # all four contexts, limit INSERTION_LIMIT=5.1
   make flat-timing TIMING_SOURCE=signoff

``TIMING_SOURCE=signoff`` reads ``layout/final.v`` and ``parasitics/CORNER.spef`` under
``build/signoff/cte_lane`` and ``build/signoff/cte_top``, and is the default once both
netlists exist. Until then ``TIMING_SOURCE=placed`` writes a netlist and a placement
estimate of the parasitics from ``TIMING_LANE_ODB`` and ``TIMING_TOP_ODB`` (the placed
databases by default). The estimate has one set of wire values, so both corners read the
same SPEF. Flat timing keeps the clocks ideal on placed databases (``TIMING_CLOCKS=ideal``),
because an unbuilt clock net of some thousand sinks would be timed as one wire. Every input
can be set on the command line: ``TIMING_LANE_NETLIST``, ``TIMING_TOP_NETLIST``,
``TIMING_LANE_SPEF_slow`` and ``_fast``, ``TIMING_TOP_SPEF_slow`` and ``_fast``,
``TIMING_SDC_func`` and ``_shift``, and ``TIMING_LANE_SPEF_u_laneN_CORNER`` for one instance.
Reports go to ``build/timing/flat/CONTEXT`` and ``build/timing/insertion/CONTEXT``.

Final views
-----------

``make flat-timing`` and ``make clock-insertion`` on the final views of both levels'
sign-off runs (top at commit ``fb294ea`` after its ECO, lane at ``70b31c5``): the
netlists ``build/signoff/cte_top/layout/final.v`` (md5 ``e9c3c779``) and
``build/signoff/cte_lane/layout/final.v`` (md5 ``dcc03263``) with each run's extracted
SPEF at the slow and fast corners, clocks propagated.

.. list-table::
   :header-rows: 1

   * - context
     - setup WNS (ns)
     - setup TNS (ns)
     - failing endpoints
     - hold WNS (ns)
   * - func, slow
     - -1.116
     - -125.910
     - 224
     - +0.157
   * - func, fast
     - +3.167
     - 0
     - 0
     - +0.025
   * - shift, slow
     - +0.817
     - 0
     - 0
     - +0.157
   * - shift, fast
     - +5.870
     - 0
     - 0
     - +0.025

Every failing path in func at slow starts at a lane's ``in_ready`` register and ends
inside another lane behind its ``in_valid`` pin (worst ``u_lane3`` ``in_ready`` to
``u_lane1/u_read.credit_count[2]``, -1.116 ns). The top ANDs the four ``in_ready`` into
``rfft_ready`` and ``in_valid`` of every lane in the same cycle, so the path crosses the
die twice. Each level meets its budget on its own (both sign-off runs meet setup), and
the lane's views credit the top with more of the cycle than the flat path leaves. The
per-pin figures are in ``runs/budget_table_first.rst`` (before rebudget, first views). The budgets are to
be set again from them, as the plan's Timing section describes; that has not been done.

Cause of the miss. The worst path was timed three ways at the slow corner: flat
(``scripts/flat_session.tcl`` with ``report_checks -format full_clock_expanded``), at
the top as sign-off times it (the top's final database and SPEF with the lane's
Liberty view), and in the lane alone (its final netlist, its sign-off SPEF and
``constraints/cte_lane_func.sdc`` without port drivers):

.. list-table::
   :header-rows: 1

   * - figure
     - lane view (first)
     - lane alone, sign-off SPEF
     - flat
   * - ``clk`` pin to ``in_ready`` pin (ns)
     - 2.467 (derated, 0.055 pF)
     - 3.086 (not derated, 0.055 pF)
     - 3.305
   * - ``in_valid`` setup at the pin (ns)
     - 0.201
     - 0.658 (sharp edge)
     - about 1.2 (1.06 ns edge)
   * - ``max_clock_tree_path`` (ns)
     - 1.653
     - 2.030 to ``in_ready``'s register
     - 2.06 (derated)

The top's sign-off read +0.828 ns on this path where flat timing reads -1.116 ns. Two
causes:

* The lane's views were timed without wires. ``flow/cte_lane/abstract.tcl`` ran
  ``extract_parasitics`` and wrote the view, but extraction alone annotates nothing
  for the timer (the flow reads its SPEF back for that); ``in_ready``'s register saw
  0.013 pF where the sign-off SPEF gives 0.082 pF. The script now writes and reads the
  SPEF, with the kit's cut resistances and the corner's capacitance scale, and the
  rewritten slow view gives 0.658 ns setup at ``in_valid`` and 3.13 ns from ``clk`` to
  ``in_ready`` at 0.065 pF, as the lane alone does.
* The view's setup and hold are single values for a sharp edge (it is written without
  port drivers), while the top drives ``in_valid`` through two ``sg13g2_buf_1`` with a
  1.06 ns edge, which costs about 0.36 ns more inside the lane. The top's constraints
  set no transition limit that would keep lane inputs sharp; a 0.5 ns limit on every
  net asked for 4,362 repairs on the routed top, more than an ECO should carry, and was
  taken out again. This stays open for the next run of the top's flow.

Clock insertion through both levels, late-derated arrival at the slow corner:

.. list-table::
   :header-rows: 1

   * - sinks
     - func, slow (ns)
     - func, fast (ns)
   * - top's flops (4,707)
     - 3.308 to 4.003
     - 1.397 to 1.747
   * - ``u_lane0`` (2,666)
     - 2.268 to 3.890
     - 1.031 to 1.789
   * - ``u_lane1`` (2,666)
     - 2.393 to 4.014
     - 1.101 to 1.860
   * - ``u_lane2`` (2,666)
     - 2.154 to 3.776
     - 0.976 to 1.734
   * - ``u_lane3`` (2,666)
     - 2.207 to 3.828
     - 1.002 to 1.760

The latest sink is ``u_lane1/u_write.bank_data[92]`` at 4.014 ns, against the limit of
5.1 ns, and shift gives the same figures: clock insertion passes in all four contexts.

Final views after the second top ECO
------------------------------------

``make flat-timing``, ``make budget-table`` and ``make clock-insertion`` at commit
``37b2287`` on the final views of the top's second ECO (on the lane's rewritten views,
``runs/cte_top_route.rst``) and of the lane's sign-off run at ``70b31c5``: the netlists
``build/signoff/cte_top/layout/final.v`` (md5 ``e95c3344``) and
``build/signoff/cte_lane/layout/final.v`` (md5 ``dcc03263``) with each run's SPEF at the
slow and fast corners, clocks propagated. The per-pin figures are in
``runs/budget_table.rst`` (still before rebudget: the lane's budgets are the first set).

.. list-table::
   :header-rows: 1

   * - context
     - setup WNS (ns)
     - setup TNS (ns)
     - failing endpoints
     - hold WNS (ns)
   * - func, slow
     - -0.551
     - -17.186
     - 92
     - +0.158
   * - func, fast
     - +3.250
     - 0
     - 0
     - +0.030
   * - shift, slow
     - +0.872
     - 0
     - 0
     - +0.158
   * - shift, fast
     - +5.902
     - 0
     - 0
     - +0.030

The worst paths now start at the top's ``u_column.lane_ready`` in the north strip and
end inside ``u_lane2`` (south-west) behind its ``out_ready`` pin (-0.551 ns at
``u_lane2/u_read.out_data[124]``); the top's own sign-off reads the same path at
-0.114 ns with the rewritten view. The difference is the edge at the pin: the top
drives ``out_ready`` through ``sg13g2_buf_1`` and ``sg13g2_buf_2`` placement buffers
with a 0.48 ns edge, and the view's setup holds for a sharp one. ``in_valid`` of
``u_lane0`` is the other failing port (-0.036 ns). Clock insertion passes in all four
contexts: latest sink 4.062 ns (``u_lane1/u_write.bank_data[92]``) at the slow corner,
1.881 ns at the fast one, against 5.1 ns.

Final views after the top's rebuild
-----------------------------------

``make flat-timing``, ``make clock-insertion`` and ``make budget-table`` at commit
``4322c94`` on the final views of the top rebuilt from synthesis on the lane's views
with their 0.3 ns input-edge limit (``runs/cte_top_route.rst``, section Rebuild on views
with an input-edge limit) and of the lane's sign-off run: the netlists
``build/signoff/cte_top/layout/final.v`` (md5 ``211a380c``) and
``build/signoff/cte_lane/layout/final.v`` (md5 ``dcc03263``, the same lane) with each
run's SPEF at the slow and fast corners, clocks propagated. The per-pin figures are in
``runs/budget_table.rst``, still before rebudget; the table of the second ECO is in the
history of that file (commit ``aa9e496``).

.. list-table::
   :header-rows: 1

   * - context
     - setup WNS (ns)
     - setup TNS (ns)
     - failing endpoints
     - hold WNS (ns)
   * - func, slow
     - -0.476
     - -1.866
     - 16
     - +0.046
   * - func, fast
     - +3.250
     - 0
     - 0
     - -0.013 (3 endpoints, TNS -0.036)
   * - shift, slow
     - +2.482
     - 0
     - 0
     - +0.046
   * - shift, fast
     - +6.917
     - 0
     - 0
     - -0.013 (3 endpoints, TNS -0.036)

``u_lane2/out_ready``, the worst pin before, now has +0.462 ns. The worst setup path is
the top's own miss, ``u_lane2``'s ``out_valid`` register to the enable of the south-west
spare clock gate (-0.476 ns; the top's sign-off reads -0.460 ns), followed by
``rfft_valid`` into ``u_lane3`` (-0.173 ns at ``u_read.credit_count[2]``, 15 endpoints).
The hold misses are top-only paths from ``bin_data`` inputs to
``u_bins.lane_bin_data[289]``, ``[383]`` and ``[294]``, which the top's sign-off passes
(its worst hold is +0.026 ns elsewhere). The input delay counts from the mean clock
arrival at the registers, and in flat timing the lanes' own registers enter that mean;
that this moves the reference is likely but was not checked. Clock insertion passes in all four contexts: latest sink 4.885 ns
(``u_bins.lane_bin_data[130]``, behind a leaf buffer, the same register that fails the
port skew) at the slow corner and 2.156 ns at the fast one, against 5.1 ns; the lanes'
latest sinks are 3.717 to 3.797 ns at slow.

Placed estimates
----------------

The figures below come from placement, before any final view existed.

Placed databases, ideal clocks
------------------------------

Inputs were ``build/cte_lane/results/3_place.odb`` (md5 ``ae036b4c877b195292bbe3d2fb0e937a``)
and ``build/cte_top/results/3_place.odb`` (md5 ``2a174978d94aa84275e70259205f27de``).

.. list-table::
   :header-rows: 1

   * - context
     - setup WNS (ns)
     - setup TNS (ns)
     - failing
     - hold WNS (ns)
     - hold TNS (ns)
     - failing
   * - func/slow
     - -4.362
     - -262.446
     - 259
     - -0.601
     - -78.316
     - 410
   * - func/fast
     - 0.757
     - 0.000
     - 0
     - -0.410
     - -107.856
     - 521
   * - shift/slow
     - 2.713
     - 0.000
     - 0
     - -0.601
     - -78.304
     - 410
   * - shift/fast
     - 6.352
     - 0.000
     - 0
     - -0.410
     - -107.817
     - 520

All four contexts fail. The worst setup paths run from the CORDIC output registers of
``u_lane1`` through ``mag_data`` into the top's first adder level (``u_adder_north.sum[86]``,
-4.362 ns). Two long buffered wires at the top take 1.5 ns and 1.2 ns of that path. The worst hold misses are at the SRAM data inputs inside every lane (``A_DIN``,
-0.601 ns) and at the APB outputs at the fast corner (-0.410 ns), both before any tree or hold
repair. The worst slack through every lane port, with its budget, is in
``runs/budget_table.rst``.

Both trees, propagated clocks
-----------------------------

The top's tree was taken from ``build/cte_top/results/4_cts.odb`` (md5
``cda3d28d7519e772b57b62b28545ba45``). The lane's flow had written no ``4_cts.odb``, so the
lane's tree was taken from ``build/cte_lane/results/4_1_pre_repair_hold_setup.odb`` (md5
``be950c0ca87a6c0f260056b320ddcf72``), which holds the built tree before the lane's timing
repair. Both were copied to ``build/timing/scratch`` and given as ``TIMING_TOP_ODB`` and
``TIMING_LANE_ODB``, with ``TIMING_CLOCKS=propagated``.

.. list-table::
   :header-rows: 1

   * - context
     - setup WNS (ns)
     - setup TNS (ns)
     - failing
     - hold WNS (ns)
     - hold TNS (ns)
     - failing
   * - func/slow
     - -3.963
     - -185.658
     - 210
     - -1.091
     - -75.303
     - 370
   * - func/fast
     - 0.211
     - 0.000
     - 0
     - -0.480
     - -140.821
     - 1244
   * - shift/slow
     - 3.061
     - 0.000
     - 0
     - -1.091
     - -75.270
     - 370
   * - shift/fast
     - 6.416
     - 0.000
     - 0
     - -0.480
     - -140.827
     - 1244

The adder path from ``u_lane1`` stays the worst setup path (-3.963 ns). Hold now misses
where a lane register feeds a top register, such as ``u_lane2`` ``mag_valid`` into
``u_adder_south.out_valid`` (-1.091 ns at slow) and ``u_lane3`` ``out_data`` into
``u_column.col_data`` (-0.480 ns at fast), because the top's registers are clocked later
than the lanes' (5.24 to 7.14 ns against 4.49 to 6.29 ns at slow, see below).

Clock insertion
---------------

The check reports the late (5% derated) arrival of the rising ``clk`` edge from the ``clk``
pin to every flop and SRAM clock pin, at both levels, and fails above 5.1 ns. A sink that no
clock buffer of the top, or of its own lane, reaches hangs on an unbuilt tree, and that level
fails with a message instead of a figure. Clock gates are passed and not counted as sinks.

On the placed databases every context fails, for example::

   clock_insertion: func/slow top tree not built, 15033 of 15033 clk sinks have no clock buffer in the top
   clock_insertion: func/slow u_lane0 lane tree not built, 2666 of 2666 sinks have no clock buffer in the lane
   clock_insertion: FAIL func/slow: top tree not built; u_lane0 tree not built; u_lane1 tree not built; u_lane2 tree not built; u_lane3 tree not built

On both trees (inputs as in the section above) the slow corner fails at 7.142 ns, in func
and in shift alike, and the fast corner passes at 4.287 ns. At the slow corner:

.. list-table::
   :header-rows: 1

   * - level
     - clock pin reached (ns)
     - SRAM clock pins (ns)
     - latest sink (ns)
     - latest sink within the lane (ns)
   * - top
     -
     -
     - 7.142
     -
   * - ``u_lane0``
     - 4.595
     - 5.228 to 5.232
     - 6.291
     - 1.696
   * - ``u_lane1``
     - 4.089
     - 4.700 to 4.704
     - 5.762
     - 1.673
   * - ``u_lane2``
     - 3.862
     - 4.486 to 4.490
     - 5.548
     - 1.686
   * - ``u_lane3``
     - 3.773
     - 4.525 to 4.529
     - 5.587
     - 1.815

The lane tree takes at most 1.82 ns from the lane's clock pin, within the specification's
2.25 ns (2.36 ns derated). The top tree reaches the lane clock pins at 3.77 to 4.60 ns
against 2.35 ns (2.47 ns derated), and clocks the top's own registers at 5.24 to 7.14 ns,
the latest in ``u_noise_floor``. The top tree holds 426 delay buffers from latency balancing.
Insertion is therefore 2.0 ns over the limit, all of it in the top tree.

Checks on bad inputs
--------------------

Each check below was run once on a bad input and exited non-zero with the line shown.

.. list-table::
   :header-rows: 1

   * - input
     - line printed
   * - ``make flat-timing-func-slow TIMING_LANE_SPEF_u_lane3_slow=``
       (no SPEF for ``u_lane3``)
     - ``flat_timing: FAIL u_lane3 has no SPEF``
   * - ``TIMING_LANE_SPEF_u_lane3_slow=tests/cases/flat_timing_truncated_lane.spef``
       (a lane SPEF that holds one net)
     - ``flat_timing: FAIL 24855 loaded nets without parasitics, among them
       u_lane3/_17793_/Y ...``
   * - ``TIMING_LANE_NETLIST=tests/cases/flat_timing_no_lane.v`` (no ``cte_lane`` module)
     - ``flat_timing: FAIL cte_top does not link, see the cells and modules named above``
   * - the lane's tree database, where the buffers ``clock_trunk``, ``free_clock`` and four
       ``sram_clock*`` drive nets of their own names
     - ``clock_insertion: FAIL 24 nets with parasitics for only some of their pins, among
       them u_lane0/clock_trunk/X ...``
   * - ``make clock-insertion`` on the placed databases
     - ``clock_insertion: FAIL func/slow: top tree not built; u_lane0 tree not built; ...``
   * - ``FLAT_CLOCKS=ideal`` given to ``scripts/clock_insertion.tcl``
     - ``clock_insertion: FAIL func/slow: clocks are ideal, so there is no tree to measure``

The fourth case came from a real database. A SPEF names the inner nodes of a net
``NET:1``, ``NET:2`` and so on, which the reader takes for pins of an instance of the same
name, so those nets were left partly annotated. ``scripts/placed_views.tcl`` now renames
such nets in its own views. An extracted SPEF names its nodes the same way and is expected
to show the same fault, so the lane's clock buffers should get names of their own.

Final views at afe51e7
----------------------

``make flat-timing budget-table clock-insertion`` at commit ``afe51e7`` read the final
views from the top's sign-off run recorded in ``runs/cte_top_route.rst`` (section Closing
the first budget set) and the lane's at ``e270551``, with the top's budget reference taken
over the top's own registers. All four contexts pass:

.. list-table::
   :header-rows: 1

   * - context
     - setup worst (ns)
     - hold worst (ns)
     - failing endpoints
   * - func/slow
     - +0.035
     - +0.164
     - 0
   * - func/fast
     - +3.208
     - +0.037
     - 0
   * - shift/slow
     - +2.486
     - +0.164
     - 0
   * - shift/fast
     - +6.831
     - +0.037
     - 0

The worst setup path is ``rfft_valid`` into ``u_lane3/in_valid`` (+0.035 ns; -0.455 ns on
the earlier views with the corrected reference). Clock insertion passes in all four
contexts: the latest sink is ``u_bins.lane_bin_data[130]`` at 4.741 ns (func/slow,
derated, limit 5.1 ns), against 4.885 ns before. The budget table is
``runs/budget_table.rst`` (before rebudget).

These views come from a top database whose routing and DRC fail sign-off (the router's
patches dropped by the ECO's extraction). The patches are min-area metal on wires that
stay where they are, so they change the parasitics very little, but the figures are from
that database and are to be taken again on a clean one.

Final views on the second budget set
-----------------------------------

``make flat-timing budget-table clock-insertion`` at commit ``c517296`` (records written
after it), 06:08 to 06:20 UTC on 2026-12-25, on the final views from sign-off of the lane
rebuilt on the second budget set (its sign-off passes, ``runs/lane_route.rst``) and of the
top rebuilt on that lane (``runs/cte_top_route.rst``, Rebuild on the second budget set).
All four contexts pass:

.. list-table::
   :header-rows: 1

   * - context
     - setup worst (ns)
     - hold worst (ns)
     - failing endpoints
   * - func/slow
     - +0.151
     - +0.190
     - 0
   * - func/fast
     - +3.349
     - +0.055
     - 0
   * - shift/slow
     - +2.253
     - +0.190
     - 0
   * - shift/fast
     - +6.870
     - +0.055
     - 0

The worst setup path at func/slow is ``apb_paddr[9]`` to ``u_apb.prdata[1]`` (``pclk``,
+0.151 ns); the worst through a lane is ``col_ready`` to the south-west spare clock gate
(+0.240 ns). ``rfft_valid`` into ``u_lane3/in_valid``, +0.035 ns on the first set, no longer
leads. Clock insertion passes in all four contexts: the latest sink is
``u_bins.lane_bin_data[474]`` at 4.628 ns (func/slow, derated, limit 5.1 ns), against 4.741 ns
on the first set; the lanes' registers reach 3.634 to 3.896 ns at the latest. The budget
table, before and after the rebudget, is ``runs/budget_table.rst``; the summary of the worst
paths per context and instance is ``runs/flat_summary.rst`` (``make flat-summary``).

Final views after the gate copies
---------------------------------

``make four-state scan-flush idle-power flat-timing budget-table clock-insertion
check-floorplan`` in the work tree (09:45 to 10:04 UTC on 2026-12-25; ``a5f67b3``, and
``f0fd13c`` from the budget table on, which changed only records), on
the final views from sign-off of the same lane (``5480195``) and of the top rebuilt from its
clock tree with the gate copies of ``530fe28`` (``runs/cte_top_route.rst``, Rebuild on the
gate copies).
All four contexts pass:

.. list-table::
   :header-rows: 1

   * - context
     - setup worst (ns)
     - hold worst (ns)
     - failing endpoints
   * - func/slow
     - +0.112
     - +0.091
     - 0
   * - func/fast
     - +3.226
     - +0.004
     - 0
   * - shift/slow
     - +1.895
     - +0.091
     - 0
   * - shift/fast
     - +6.571
     - +0.004
     - 0

The worst setup path at func/slow is ``apb_paddr[11]`` to ``u_apb.prdata[1]`` (``pclk``,
+0.112 ns); the worst through a lane is ``col_ready`` to the south-west spare clock gate's
near copy (+0.127 ns). The worst hold at fast, +0.004 ns, is the top's own input
``bin_data[626]`` into ``u_bins.lane_bin_data[626]``, the same path and figure as in the
top's sign-off; hold across a lane's pins is at least +0.164 ns (``u_lane3``
``mag_data[69]``, ``runs/flat_summary.rst``). Clock insertion passes in all
four contexts: the latest sink is now in a lane, ``u_lane1/u_read.capture_data[118]`` at
3.896 ns (func/slow, derated, limit 5.1 ns); the top's registers reach 3.873 ns at the
latest, against 4.628 ns for ``u_bins.lane_bin_data[474]`` before the gate copies. The
budget table's after columns (``runs/budget_table.rst``) and the summary
(``runs/flat_summary.rst``) are from this run.

Not done
--------

The sections from Placed estimates on were made on placed databases, before any final
view existed; the sections from Final views on hold the figures from final views. The
last two sections are flat timing of the second budget set (before and after the gate copies); the budgets were set once
and not again.
