Project checks on the final netlists
====================================

Three checks stand beside sign-off: a four-state reset simulation, a scan flush through
every chain, and the idle power of the top against its workload. They are the make targets
``four-state``, ``scan-flush`` and ``idle-power``, and ``check-bad-inputs`` runs each of
them once on a bad input, where it must fail with the line shown below.

Inputs
------

Each check writes its own Verilog netlists from the databases with
``scripts/write_netlist.tcl``, leaving out the filler cells, which have no pins and no
power. The databases are chosen in ``scripts/rules.mk`` and can be given as
``CHECK_LANE_ODB`` and ``CHECK_TOP_ODB``.

.. list-table::
   :header-rows: 1

   * - level
     - database
     - parasitics for idle power
   * - lane
     - the ECO's ``build/cte_lane/eco/6_final.odb``, else the routed ``6_final.odb``, else
       ``3_place.odb``
     - ``6_final.spef`` beside the final database
   * - top
     - the ECO's ``build/cte_top/eco/6_final.odb``, else the newest of ``6_final.odb``,
       ``4_cts.odb`` and ``3_place.odb`` in ``build/cte_top/results``, so that a rerun of
       placement is not hidden behind an older tree
     - ``6_final.spef`` beside the final database, none before it

The lane's ``6_final.spef`` is the typical-corner extraction of the ECO database. Apart from
its header it is the same file as the ``typ_1p20V_25C.spef`` that sign-off extracted from
that database. The top was being built while these runs were made, so each of its
databases (and the final one's ``6_final.spef``) was copied to ``build/checks/inputs`` once its time
stamp had stopped moving, and the checks ran on the copy. The top's databases are named below
by the time their files were written on 24 December 2026. The last rows in each table are of
the top's ``6_final.odb`` of 07:04, which was unchanged for more than 10 minutes before the
runs. It was routed from a later placement and clock tree than the final database of 06:23.

Four-state reset
----------------

``scripts/four_state.sh`` builds ``cte_top`` in Icarus Verilog 13 with its own harness,
``scripts/four_state_tb.sv``, once on the RTL and once on the netlists (the top's netlist
with the lane's in its four instances). On the RTL the clock gates use the kit's cell model.
On the netlists every cell uses a model that Yosys writes from the typical Liberty file, and
the clock gates use ``scripts/scan_cells.v``. The kit's own cell models are not used there,
because their flops are UDPs, and in Icarus a flop behind more zero-delay tree buffers then
sees its neighbour's new value. The Liberty models update their state by nonblocking
assignment and have no such race. The SRAMs use the kit's functional model in both runs.

Every input is held at a known value, and both resets are asserted together for exactly
their minimum lengths (200 ns, that is 20 ``clk`` and 10 ``pclk`` cycles). The harness then
runs 400 ``clk`` cycles with two APB reads and samples the control outputs on every falling
edge of either clock from the release on. A control output that is X or Z in any sample
fails the check. The 26 control outputs are ``rfft_ready``, ``col_valid``, ``det_valid``,
``apb_pready``, ``apb_pslverr`` and ``apb_irq``, and ``in_ready``, ``out_valid``,
``mag_valid``, ``ctl_busy`` and ``ctl_done`` of each lane. Data outputs are only reported,
since they may be unknown until their first valid beat.

.. list-table::
   :header-rows: 1

   * - design
     - control outputs
     - data outputs unknown
     - time
   * - RTL
     - known in all 615 samples, PASS
     - ``col_data``, ``det_mag``, ``det_floor``, lane ``out_data`` and ``mag_data``
     - 1 s
   * - top final (07:04), lane final (ECO)
     - known in all 615 samples, PASS
     - as on the RTL, and 19 of the 21 ``scan_out`` bits
     - 23 s
   * - top after its ECO (09:02), lane final (ECO)
     - known in all 615 samples, PASS
     - as above
     - 25 s

On the netlists ``scan_out`` follows the last flop of each chain, and most of those flops
have no reset. The top's placed (05:18), clock-tree (05:46) and first final (06:23) netlists
passed in the same way, in 27, 29 and 27 s.

Scan flush
----------

``scripts/scan_flush.sh`` simulates the lane netlist alone, and the top netlist with the
lane netlist in its four instances, in Verilator with the same Liberty cell models and
``scripts/scan_cells.v``. In Verilator every flop takes its input from the values before the
clock edge, however many tree buffers of zero delay stand in front of it.

``scripts/scan_chains.py`` traces every ``scan_out`` bit back through buffers, inverters and
scan flops to a ``scan_in`` bit, and at the top through each lane's chain in the lane
netlist. A chain that ends on the wrong input, passes through other logic or holds no flop
fails the check. The harness (``scripts/scan_flush_tb.sv``) starts from a random state with
``scan_en`` and ``test_mode`` high and both clocks at 40 ns. Each chain is fed ``0011``
repeated, with a marker at bit 40 (``1111``, the chain number in eight bits, ``1111``).
After exactly the traced length, 96 bits must come out as they went in, and the whole
pattern must not appear at any shorter latency.

.. list-table::
   :header-rows: 1

   * - netlists
     - chains
     - flops
     - result
     - time
   * - lane final (ECO)
     - 4 (664, 665, 664, 665)
     - 2,658
     - PASS
     - 21 s
   * - top final (07:04), lane final (ECO)
     - 21 (16 through the lanes, 1176, 1177, 1177, 1177 on ``clk``, 106 on ``pclk``)
     - 15,445
     - PASS
     - 96 s
   * - top after its ECO (09:02), lane final (ECO)
     - 21, as above
     - 15,445
     - PASS
     - 104 s

The ECO put buffers between the lane's scan ports and its first and last flops. The trace
passes through them, and the chain lengths are those of the placed lane. The top's placed,
clock-tree and first final netlists passed with the same chains (105, 116 and 99 s).
``make scan-flush`` runs both levels in about 2 minutes.

Idle power
----------

``scripts/idle_power.sh`` runs the testbench on the netlists in Verilator, and
``scripts/idle_power_dump.sv`` around it dumps SAIF of ``tb.dut``. A plain run of
``+test=idle`` and of ``+test=workload`` must print BENCH PASS, and gives the windows from
its FIGURE lines (``idle_start_ns`` to ``idle_end_ns``, ``load_start_ns`` to
``load_end_ns``). Verilator counts a SAIF from time 0 even when the dump starts later, so
each window is taken as the difference of two dumps from time 0
(``scripts/saif_window.py``). OpenSTA then reads the typical Liberty files, both netlists
linked flat, the parasitics that exist (the lane's file once for each instance) and each
window's activity, and reports power by group (``scripts/idle_power.tcl``). Standard-cell
power is the total less the SRAM macros, which are reported apart. At least 95% of the pins
must have activity, at least 95% of the drivers in every scope that was given parasitics
must be fully annotated, and the idle figure must be at most 15% of the workload figure.

On the final netlists 98.5% of the drivers in each lane and 99.9% of the top's are fully
annotated. The rest drive nothing: the clock trees' dummy loads, the SRAMs' unused
``A_DOUT`` pins and the top's unread input bits (``apb_paddr[1:0]``, ``apb_pwdata[31:16]``).
Before the top had parasitics, the lanes' output drivers were also counted as partly
annotated (97.7%), because their nets go on into the top.

.. list-table::
   :header-rows: 1

   * - netlists and parasitics
     - idle (mW)
     - of which clock cells (mW)
     - workload (mW)
     - of which clock cells (mW)
     - idle share
     - time
   * - top placed (05:18), no parasitics; lane final (ECO) with its SPEF
     - 4.795
     - 2.961
     - 190.079
     - 57.840
     - 2.5%, PASS
     - 386 s
   * - top after clock tree (05:46), no parasitics; lane final (ECO) with its SPEF
     - 7.316
     - 5.482
     - 204.499
     - 70.129
     - 3.6%, PASS
     - 349 s
   * - top final (06:23, routed from the tree above) with its SPEF; lane final (ECO) with
       its SPEF
     - 8.843
     - 7.009
     - 238.964
     - 75.248
     - 3.7%, PASS
     - 372 s
   * - top final (07:04) with its SPEF; lane final (ECO) with its SPEF
     - 8.431
     - 6.597
     - 237.642
     - 74.888
     - 3.5%, PASS
     - 313 s
   * - top after its ECO (09:02) with its SPEF; lane final (ECO) with its SPEF
     - 8.457
     - 6.623
     - 238.019
     - 74.964
     - 3.6%, PASS
     - 349 s

The idle window runs from 3,645 to 33,645 ns of the idle run and the workload window from
10,885 to 46,725 ns of the workload run. The SRAM macros take 0.010 mW idle and 148.127 mW
under load, and are not judged. On the last final netlists each lane takes 1.01 mW of the
idle figure, almost all of it in the part of its clock tree that stays on the free clock, and
the top's own cells take the other 4.39 mW, most of it in the top's tree. Under load each
lane's cells take about 42 mW and the top's about 68 mW. From the clock tree of 05:46 to the
final database routed from it, routing, its repairs and the top's wires raised the idle
figure by 1.5 mW and the workload's by 34 mW, so the share grew only from 3.6% to 3.7%.

A run takes 5 to 6.5 minutes, 3 to 3.7 of them for the Verilator build. The build is kept while
the netlists are unchanged. The bench is built with ``CTE_CORDIC_ITERATIONS`` set to the
lane RTL's default (8, or ``CORDIC_ITERATIONS`` when given), since the netlists do not
carry it.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - line printed
   * - four-state, RTL
     - ``tests/cases/four_state_lost_reset.patch``: ``col_valid`` loses its reset in a copy of
       ``cte_top_column.sv``
     - ``unknown col_valid = x at 210.0 ns (clk)``, then ``FOUR-STATE FAIL: 1 of 26 control
       outputs unknown after reset``
   * - four-state, netlists
     - ``tests/cases/four_state_lane_done_unreset.sed``: the reset pin of the lane's
       ``ctl_done`` flop tied high
     - ``unknown u_lane0.ctl_done = x at 210.0 ns (clk)`` and the same for the other three
       lanes, then ``FOUR-STATE FAIL: 4 of 26 control outputs unknown after reset``
   * - scan flush
     - ``tests/cases/scan_flush_swapped_inputs.sed``: the lane's ``scan_in[0]`` and
       ``scan_in[1]`` swapped at every connection
     - ``chain 0: starts at scan_in[1], expected scan_in[0]`` from the trace, then
       ``SCAN-FLUSH FAIL: 2 of 4 chains``
   * - scan flush
     - ``tests/cases/scan_flush_enable_low.sed``: the scan enable of the lane's ``ctl_done``
       flop tied low, which the trace cannot see
     - ``chain 0: FAIL, 664 flops traced, pattern out after -1 cycles, 48 of 96 bits
       wrong``, then ``SCAN-FLUSH FAIL: 1 of 4 chains``
   * - idle power
     - the workload window's SAIF given as the idle activity (``--idle-saif``)
     - ``IDLE-POWER FAIL: idle 237.642 mW is 100.0% of the workload's 237.642 mW``

The netlist cases are edits of the lane's final netlist. The scan enable case used to tie
the first flop of chain 2, but in the ECO netlist ``scan_in[2]`` reaches that flop through a
buffer, so the edit now names a flop instead. A missing tool, file or netlist, a netlist
line that the tracer cannot read, a bench run that does not pass, parasitics older than
their database and an activity or parasitics file that OpenSTA cannot read all fail the
checks as well. ``check-bad-inputs`` takes about 2 minutes. On the final netlists of 06:23
and of 07:04 every case failed with its line (125 s and 103 s).

Still open
----------

The last rows are on the final netlists of both levels, the lane's ECO and the top's ECO
database of 09:02 (``build/cte_top/eco/6_final.odb``, the one signed off), each with the
parasitics extracted beside it; the rows of 07:04 are of the routed top before its ECO. The rows of the top's
placed and clock-tree databases are kept only to show how the idle share moved. Power is at
the typical corner alone, and the SRAM models' power is not judged. The checks now take each level's ECO database where it exists.

Second top ECO
--------------

``make four-state scan-flush idle-power`` at commit ``37b2287`` on the top's second ECO
database (``build/cte_top/eco/6_final.odb``, md5 ``11dd15bd``, ``runs/cte_top_route.rst``)
and the lane's ECO database, with the parasitics extracted beside each:

* four-state: PASS, 26 control outputs known after reset;
* scan flush: PASS, 4 lane chains (2,658 flops, 761 shift cycles) and 21 top chains
  (15,445 flops, 1,273 shift cycles);
* idle power: PASS, 8.463 mW idle against 238.093 mW on the workload, 3.6% (limit 15%),
  typical corner.

Top rebuilt on views with an input-edge limit
---------------------------------------------

``make signoff`` from a clean checkout of commit ``4322c94`` ran these checks on its own
ECO databases of both levels (the top's DEF is the same as the work tree's, md5
``f0317e0e``; ``runs/cte_top_route.rst``), with the parasitics extracted beside each:

* four-state: PASS, 26 control outputs known after reset;
* scan flush: PASS, 4 lane chains (761 shift cycles) and 21 top chains (1,273 shift
  cycles);
* idle power: PASS, 8.393 mW idle against 240.578 mW on the workload, 3.5% (limit 15%),
  typical corner.

Antennas at the lanes' edges, with the stricter deck
----------------------------------------------------

Sign-off's antenna check does not see antennas across a hardened block's edge. The
kit's antenna deck was copied to ``/tmp`` and edited as the sign-off tool's notes on
closing give it (diodes credited only above 0.16 um2, no other diode credit), and run by
hand with KLayout (``-rd threads=2``) on the top's GDS; the deck is not in the
repository and no make target runs it. Each gate is reported as two polygons; the table
counts polygons.

.. list-table::
   :header-rows: 1

   * - GDS
     - polygons over 200
     - over 220
     - worst ratio
   * - second ECO (``37b2287``)
     - 48
     - 14
     - 295.1 (Metal4, inside ``u_lane1`` at 2619.5, 2400.9)
   * - rebuilt top (``4322c94``)
     - 28
     - 10
     - 257.4 (Metal2, inside ``u_lane0`` at 1014.4, 2429.6)

Every reported gate lies inside a lane, most near its pin edge, where a top net meets
the lane's first gate. A ratio up to 220 against the rule's 200 may stand by the same
notes; the gates above 220 do not, and stay open: no diode or buffer has been added
for them. Some gates inside ``u_lane2`` (for example 225.7 at 1373.7, 720.8) read the
same in both GDS files, which suggests nets of the lane that the top's routing does not
change; why only ``u_lane2`` shows them was not looked into.

Checks on the rebuild at afe51e7
--------------------------------

``make four-state scan-flush idle-power`` (``NUM_CORES=2``) on the ECO databases of the top
rebuilt at ``afe51e7`` and the lane rebuilt at ``e270551``, with the flow's typical
extraction beside each:

* four-state: ``FOUR-STATE PASS: 26 control outputs known after reset`` on the RTL and on
  the netlists;
* scan flush: ``SCAN-FLUSH PASS: 4 chains, 761 shift cycles (lane)`` and ``SCAN-FLUSH PASS:
  21 chains, 1273 shift cycles (top)``;
* idle power: ``IDLE-POWER PASS: idle 8.388 mW is 3.5% of the workload's 240.676 mW``
  (typical corner).

These netlists are those of a database whose routing fails sign-off on min-area patches
(``runs/cte_top_route.rst``); the patches do not change the netlist.

Checks on the second budget set
-------------------------------

``make four-state scan-flush idle-power check-floorplan`` (06:01 to 06:10 UTC on
2026-12-25, commit ``c517296``) on the ECO databases of the lane rebuilt on the second
budget set and of the top rebuilt on it, with the flow's typical extraction beside each:

* four-state: ``FOUR-STATE PASS: 26 control outputs known after reset`` on the RTL and on
  the netlists;
* scan flush: ``SCAN-FLUSH PASS: 4 chains, 761 shift cycles (lane)`` and ``SCAN-FLUSH PASS:
  21 chains, 1273 shift cycles (top)``; the trace found 2,658 lane and 15,445 top flops;
* idle power: ``IDLE-POWER PASS: idle 8.532 mW is 3.5% of the workload's 244.249 mW``
  (limit 15%, typical corner);
* floorplan: ``check_floorplan: 0 of 18 checks failed``.

Checks after the gate copies
----------------------------

``make four-state scan-flush idle-power check-floorplan`` (09:45 to 10:04 UTC on
2026-12-25, work tree at ``a5f67b3``) on the ECO databases of the lane signed off on the
second budget set (``5480195``) and of the top rebuilt from its clock tree with the gate
copies of ``530fe28`` (``runs/cte_top_route.rst``), with the flow's typical extraction
beside each:

* four-state: ``FOUR-STATE PASS: 26 control outputs known after reset`` on the RTL and on
  the netlists;
* scan flush: ``SCAN-FLUSH PASS: 4 chains, 761 shift cycles (lane)`` and ``SCAN-FLUSH PASS:
  21 chains, 1273 shift cycles (top)``; the trace found 2,658 lane and 15,445 top flops;
* idle power: ``IDLE-POWER PASS: idle 8.894 mW is 3.6% of the workload's 243.812 mW``
  (limit 15%, typical corner);
* floorplan: ``check_floorplan: 0 of 18 checks failed``.

Stricter antenna deck on the second budget set
----------------------------------------------

The same edited copy of the kit's antenna deck (made as the sign-off tool's notes on
closing give it, outside the repository, by hand) ran with KLayout on the top's ECO GDS
and, for the first time, on the lane's own ECO GDS (06:19 to 06:36 UTC on 2026-12-25).
Markers were counted from the report databases by gate polygon (two a gate), with the
largest cumulative ratio of each.

.. list-table::
   :header-rows: 1

   * - GDS
     - polygons over 200
     - over 220
     - worst ratio
   * - top rebuilt on the second set (``c517296``)
     - 26
     - 6
     - 263.9 (Metal2, inside the lane at 1320.2, 348.9 of the lane)
   * - lane alone on the second set (``5480195``)
     - 16
     - 6
     - 263.9, the same gate

All six polygons over 220 in the top's GDS are the lane's own: the lane's GDS alone shows
the same six at the same ratios (three gates, 263.9, 233.1 and 224.5, about 340 um above the
lane's south edge, far from its pins). Sign-off's antenna check passes them in both
levels; whether the lane's repair put a diode on them that this deck does not credit was
not looked into. No gate at a lane's pin edge is over 220 any more
(before: 10 polygons over 220 on the ``4322c94`` top, most near the pin edges). The three
lane gates stay open; a stronger repair inside the lane (a jumper or a larger diode) was
not tried.

Stricter antenna deck after the gate copies
-------------------------------------------

The same edited deck on the top's ECO GDS rebuilt with the gate copies (10:06 to 10:23 UTC
on 2026-12-25, KLayout, outside the repository; the lane's GDS is unchanged since
``5480195``): 22 gate polygons over 200 (26 before), 6 over 220, all six the lane's own
three gates at 263.9, 233.1 and 224.5, as in the lane's GDS alone. No gate at a lane's pin
edge and no gate of the top's own logic is over 220. The three lane gates stay open.

Stricter antenna deck on the lane with spares
---------------------------------------------

The same edited deck on the lane's ECO GDS rebuilt with spares (``SPARES=1``), whose ECO now
puts a diode beside each SRAM input that comes within 5% of a ratio of 200 with the SRAM's
own metal counted (``runs/lane_route.rst``, Rebuild with spare cells), 19:33 to 19:37 UTC on
2026-12-25 (KLayout, two threads): the report database holds no marker, so no gate is over
200. On the release 1.0 lane the deck found 16 polygons over 200 and 6 over 220 (three
gates, 263.9 at most). The top's GDS with this lane is in the next section.

Stricter antenna deck on the top with spares
--------------------------------------------

The same edited deck on the top's ECO GDS of ``f8f98df`` (``make top-eco SPARES=1``, the
lane's GDS merged in), 01:02 to 01:21 UTC on 2026-12-26, KLayout, two threads: 4 gate
polygons over 200 and none over 220, two gates of the top's own logic in the north strip
near the die's north edge (203.8 at (2120.3, 2790.2) and 200.8 at (2011.8, 2790.2)); none in a
lane. Release 1.0's top had 22 polygons over 200 and 6 over 220, all six the lane's. The
deck's notes let a ratio up to 220 stand; the two gates were not mended.

Checks on the build with spares
-------------------------------

The project's own checks on the databases of ``f8f98df`` (lane ECO of 21:29 UTC on
2026-12-25, top of ``make top-eco SPARES=1``), in the work tree, 01:10 to 01:50 UTC on
2026-12-26:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make four-state``
     - FOUR-STATE PASS: 26 control outputs known after reset
   * - ``make scan-flush``
     - PASS: lane 4 chains (2,658 flops, 761 shift cycles), top 21 chains (15,445 flops
       with the lanes', 1,273 shift cycles); the spare flops are on no chain
   * - ``make idle-power``
     - IDLE-POWER PASS: 13.847 mW idle, 5.6% of the workload's 249.220 mW (typical corner;
       limit 15%). Release 1.0: 8.904 mW, 3.6%. By group, idle clock power rose from 7.058
       to 10.850 mW and sequential from 1.820 to 2.981 mW: the 272 spare flops (58 in each
       lane, 40 in the top) are clocked in idle, as their plan wants, and the top's tree
       carries 129 delay cells on its branches and entries where release 1.0 had 18. By part
       at slow (``runs/power.rst``), each lane rose by 0.683 mW and the top's own logic by
       1.035 mW.
   * - ``make flat-timing``
     - PASS in all four contexts: func/slow setup +0.384 ns, hold +0.034 ns (fast, inside
       each lane); shift/slow +1.404 ns, shift/fast +6.394 ns
   * - ``make clock-insertion``
     - PASS in all four contexts, latest 4.071 ns (``u_lane1``, func, slow; limit 5.1 ns)
   * - ``make budget-table``
     - written (``runs/budget_table.rst``); lane-pin hold at least +0.169 ns
   * - ``make check-floorplan``
     - 18 of 18 pass, after a change: the scan-chain item counted the spare flops as scan
       flops missing from the chains (2,658 of 2,716 in the lane, 4,813 of 4,853 in the
       top) and failed. The design plan keeps spare flops off the chains, so the item now
       counts them apart ("58 spare flops outside them") and fails when one is in a chain;
       ``make check-floorplan-bad-input`` stitches a spare flop into the lane's first chain
       and sees it fail ("1 spare flops in the chains").
   * - ``make spare-check``
     - SPARE-CHECK PASS at both levels (290 and 200 spares)
