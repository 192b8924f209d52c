make signoff from a clean checkout
==================================

The last section is the run on the release's design files.

``make signoff SIGNOFF_CORES=6`` ran once in a fresh clone of commit ``4322c94`` (its own
``build/`` folder, nothing reused), from 16:30 to 19:21 UTC on 2026-12-24, 2 h 51 min,
beside other runs of the work tree. It ended with ``make: *** [Makefile:68: signoff]
Error 1``: the target ran every step and failed on the misses below.

.. list-table::
   :header-rows: 1

   * - step
     - finished
     - result
   * - lane: synthesis to GDS, ECO, three timing views and the LEF
     - 17:04
     - views byte for byte the same as the work tree's (``cte_lane_*.lib``,
       ``cte_lane.lef``)
   * - lane: ``signoff run signoff/cte_lane.toml`` (beside the top's flow)
     - 17:15
     - ``SIGNOFF PASS cte_lane: 28 passed; not applicable: lock, frozen, rebuilt,
       levels, goals, faults``; ``record`` passed, so the lane's figures equal those in
       ``runs/signoff.csv``
   * - top: synthesis to GDS and ECO
     - 18:14
     - the ECO's DEF and netlist the same as the work tree's (md5 ``f0317e0e`` and
       ``e515632b``)
   * - top: ``signoff run signoff/cte_top.toml``
     - about 19:06
     - ``SIGNOFF FAIL cte_top (not signed off): 26 passed; failed: drc, clocks, record;
       open: slack; not applicable: lock, frozen, rebuilt, faults``
   * - four-state, scan flush, idle power
     - 
     - PASS, PASS (lane 4 chains, top 21), PASS (3.5%)
   * - flat timing
     - 
     - FAIL in func/slow (setup -0.476 ns), func/fast and shift/fast (hold -0.013 ns)
   * - budget table, clock insertion, floorplan
     - 19:21
     - written (the same table as ``runs/budget_table.csv``), PASS in all four contexts,
       0 of 18 checks failed

The top's misses are those of the work tree's run on the same database
(``runs/cte_top_route.rst``, section Rebuild on views with an input-edge limit):
drc ``rule/M2.b`` (1), clocks ``port_skew`` at slow and typical (0.827 and 0.562 ns),
slack open at setup -0.460 ns. ``record`` failed because the committed
``runs/signoff.csv`` still held the second ECO's figures (cell area 628,370 um2, setup
-0.114 ns, 4,228 excepted endpoints); the work tree's ``--record`` run has since written
this database's figures there. Slack was open under the earlier pending row, whose text
no longer described the miss; the rows now name each miss. ``lock`` was not applicable
in the clone: the tool found no locked limits beside the clone's folder to compare the
project's copy with. In the work tree it passes.

Second budget set, with the top's gate copies
---------------------------------------------

``make signoff`` (``NUM_CORES`` and ``SIGNOFF_CORES`` at their defaults of 4) ran in a fresh
clone of commit ``f0fd13c`` (its own ``build/`` folder, nothing reused), from 09:58 to
13:13 UTC on 2026-12-25, 3 h 15 min, beside other runs of the work tree. It ended with
exit code 0 (every step passed).

.. list-table::
   :header-rows: 1

   * - step
     - finished
     - result
   * - lane: synthesis to GDS, ECO, three timing views and the LEF
     - 10:36
     - views byte for byte the same as the work tree's (``cte_lane_{slow,typ,fast}.lib``
       md5 ``f279ba03``, ``90d75c44``, ``bdf30e37``; ``cte_lane.lef`` ``41b9119c``)
   * - lane: ``signoff run signoff/cte_lane.toml`` (beside the top's flow)
     - 10:55
     - ``SIGNOFF PASS cte_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels,
       faults``; ``record`` passed (20 of 20), so the lane's figures equal those in
       ``runs/signoff.csv``
   * - top: synthesis to GDS and ECO
     - 11:56
     - the ECO's DEF and netlist the same as the work tree's (md5 ``be3d821f`` and
       ``81417b13``)
   * - top: ``signoff run signoff/cte_top.toml``
     - 12:56
     - ``SIGNOFF PASS cte_top: 30 passed; not applicable: lock, frozen, rebuilt, faults``;
       ``record`` passed (21 of 21), drc with the kit's extra rules in 3,556 s
   * - four-state, scan flush, idle power
     - 
     - PASS, PASS (lane 4 chains, top 21), PASS (3.6%, 8.894 of 243.812 mW)
   * - flat timing
     - 
     - PASS in all four contexts
   * - budget table, clock insertion, floorplan
     - 13:13
     - written (``runs/budget_table.csv`` the same as the work tree's), PASS in all four
       contexts (latest sink 3.896 ns), 0 of 18 checks failed

``lock`` was not applicable in the clone, as before: the tool found no locked limits
beside the clone's folder; in the work tree it passes (release runs, ``runs/release.rst``).

Then ``make handoff`` in the same clone (13:16 UTC, 1 min 5 s) built every view from that
clean build: ``HANDOFF-CHECK PASS: 47 files, 299343001 bytes`` (``runs/handoff.rst``).
