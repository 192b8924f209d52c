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

The top built on another machine
--------------------------------

``make signoff`` ran once from a clean checkout of ``43aaf25`` on another machine, with the
default 4 threads and ``build/`` as a plain folder (3 h 49 min). The lane rebuilt exactly:
SIGNOFF PASS with every figure equal to ``runs/signoff.csv`` and the same view sums as above.
The top's sign-off ended ``SIGNOFF FAIL`` on ``record`` alone
(``excepted_endpoints: 4242, recorded as 4228``), with every other check and every own check
passing.

.. list-table::
   :header-rows: 1

   * - figure
     - ``runs/signoff.csv``
     - the other machine
   * - top setup and hold slack
     - +0.112 and +0.004 ns
     - +0.119 and +0.039 ns
   * - timed and excepted endpoints
     - 27,362 and 4,228
     - 27,369 and 4,242
   * - flat timing, func/slow setup and fast hold
     - +0.112 and +0.004 ns
     - +0.119 and +0.039 ns
   * - clock insertion, latest sink
     - 3.896 ns
     - 3.957 ns
   * - idle share (typical)
     - 3.6%
     - 3.6% (8.875 of 243.801 mW)
   * - top ECO DEF and netlist md5
     - ``be3d821f``, ``81417b13``
     - ``7d0b4fa5``, ``db7f407b``
   * - clock tree, FLW-0987
     - 28 clock pins moved
     - 29 clock pins moved
   * - ECO
     - 32 detours, round 1 -0.135 and -0.221 ns, final +0.090 and +0.017 ns
     - 30 detours, round 1 -0.102 and -0.242 ns, final +0.070 and +0.050 ns

The stage databases of that run were compared with the work tree's and with the clean clone
of ``f0fd13c`` above (md5, first 8 digits). All the lane's agree (``1_synth`` ``a8afe25d`` to
``eco/6_final`` ``9a2f9c21``). The top's agree through global placement (``1_synth``
``f3dda3a9``, ``2_floorplan`` ``6fe35b74``, ``3_3_place_gp`` ``af3a16a7``) and part at
``3_place``: ``e8a7d71f`` here, ``a745c2af`` there. Between the two stand the scan stitching
and design repair (``3_4_place_resized``, whose sum that run did not give) and the detailed
placement with its setup repair (``3_5_place_dp``, copied to ``3_place``). Everything after
follows from the different placement.

Both stages were run again here from the work tree's ``3_3_place_gp.odb``, each time in a fresh
clone at another path, with ORFS's own stage targets at ``NUM_CORES=4``:

.. list-table::
   :header-rows: 1

   * - conditions
     - ``3_4_place_resized``
     - ``3_5_place_dp``
   * - work tree and clean clone of ``f0fd13c`` (4 threads, 15 cores visible)
     - ``5c5e0b97``
     - ``e8a7d71f``
   * - ``taskset -c 0-2``, 3 cores visible
     - ``5c5e0b97``
     - ``e8a7d71f``
   * - ``taskset -c 0-1`` with a busy loop pinned to each of the two cores
     - ``5c5e0b97``
     - ``e8a7d71f``
   * - ``taskset -c 8``, 1 core visible
     - ``5c5e0b97``
     - ``e8a7d71f``
   * - ``env -i`` with an empty ``HOME`` and another locale setting, 4 cores visible
     - ``5c5e0b97``
     - ``e8a7d71f``

On this machine the two stages gave the same database whatever the path, the visible core
count and the load. The flow's own scripts read no clock, list no directory before routing
and take no core count but the pinned one. The lane sign-off that ``make signoff`` runs
beside the top's flow writes only under ``build/signoff/cte_lane``, which the top's flow does
not read. Two inputs of these stages were not covered by the other run's sums: the lane's
timing views (``cte_lane_slow.lib`` and ``cte_lane_fast.lib``, written from the lane's
final database by extraction and read by the top from global placement on) and the
processor, which here reports itself as AMD EPYC. Neither could be tested from here, so the
cause was not found and no change to the flow removes it. ``make signoff`` now ends with
``make db-sums``, which lists the md5 of every stage database of both levels, including
``3_4_place_resized``, and of the lane's views, so that a rebuild elsewhere names the first
stage where it parts and shows whether the lane's views agree.

That run passed every check but ``record``, with more hold slack than the work tree's top.
The thinnest hold in the work tree's top (+0.004 ns at ``bin_data[626]``) is raised in the
next rebuild by the ECO's hold target (``runs/cte_top_route.rst``), so that a rebuild whose
placement differs keeps the same margin against the limit.

Release 1.0 rebuilt at another path with seven cores visible
------------------------------------------------------------

``make signoff`` ran in a fresh clone of ``e8cc41d`` (the release 1.0 design files, with the
spare cells off by their default ``SPARES=0``) at ``/var/cache/fennimore-cte/clean_e8cc41d``,
under ``taskset -c 8-14`` (``nproc`` 7) and ``env -i`` with an empty ``HOME``, from 18:03 to
20:33 UTC on 2026-12-25 (2 h 30 min), beside other runs of the work tree. It ended with exit
code 0.

::

   SIGNOFF PASS cte_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS cte_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   FOUR-STATE PASS: 26 control outputs known after reset (19 s)
   SCAN-FLUSH PASS: 21 chains, 1273 shift cycles (top, 67 s)
   IDLE-POWER PASS: idle 8.894 mW is 3.6% of the workload's 243.812 mW (limit 15%, ...)
   flat_timing: PASS in all four contexts
   clock_insertion: func/slow latest sink 3.896 ns (u_lane1/u_read.capture_data[118]$_DFF_P_/CLK), limit 5.10 ns
   check_floorplan: 0 of 18 checks failed
   make signoff: spare-check not run, since SPARES=0 builds no spare cells

``record`` passed at both levels (20 of 20 and 21 of 21). ``make db-sums`` listed every stage
database, and each equals the work tree's build of the same files and the clean clone of
``f0fd13c``: the lane from ``1_synth`` ``a8afe25d`` to ``eco/6_final`` ``9a2f9c21``, the
lane's views (``cte_lane_slow.lib`` ``f279ba03``, ``cte_lane_fast.lib`` ``bdf30e37``), and the
top from ``1_synth`` ``f3dda3a9`` through ``3_4_place_resized`` ``5c5e0b97``, ``3_place``
``e8a7d71f`` and ``6_final`` ``9d0f4c52`` to the ECO's ``6_final.odb`` ``8c344f05``, DEF
``be3d821f`` and netlist ``81417b13``. On this machine the top rebuilds to the same database
at another path, with another visible core count and in another environment; on the other
machine it did not, and the cause stays open (section above).

Release 1.1 at another path with eight cores visible
----------------------------------------------------

``make signoff`` ran in a fresh clone of ``b90fc70`` (release 1.1: spare cells on by
default) at ``/var/cache/fennimore-cte/clean_b90fc70``, with ``build/`` a plain folder in the
clone, under ``taskset -c 0-7`` (``nproc`` 8, where the work tree sees 15) and ``env -i``
with an empty ``HOME``, from 01:52 to 04:35 UTC on 2026-12-26 (2 h 43 min), beside the work
tree's release runs and checks on the other cores. It ended with exit code 0:

::

   SIGNOFF PASS cte_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS cte_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   FOUR-STATE PASS: 26 control outputs known after reset (24 s)
   SCAN-FLUSH PASS: 4 chains, 761 shift cycles (lane, 22 s)
   SCAN-FLUSH PASS: 21 chains, 1273 shift cycles (top, 72 s)
   IDLE-POWER PASS: idle 13.847 mW is 5.6% of the workload's 249.220 mW (limit 15%, ...)
   flat_timing: PASS in all four contexts
   clock_insertion: func/slow latest sink 4.071 ns (u_lane1/u_magnitude.g_word[1].u_cordic.sample_i[17]$_DFF_P_/CLK), limit 5.10 ns
   clock_insertion: PASS in all four contexts
   check_floorplan: 0 of 18 checks failed
   SPARE-CHECK PASS: cte_lane: 290 spares, each with its tie cells, in 3 regions
   SPARE-CHECK PASS: cte_top: 200 spares, each with its tie cells, in 2 regions

``record`` passed at both levels (20 of 20 and 21 of 21) against the figures that the work
tree's whole runs wrote. ``make db-sums`` listed 49 databases and views, and each equals the
work tree's build: the lane from ``1_synth`` ``a8afe25d`` through ``4_cts`` ``60f539f2``,
``5_route`` ``aae3acfd`` and ``6_final`` ``ac9b5238`` to the ECO's ``f5d0cf4f``, its views
(``cte_lane_slow.lib`` ``24991566``, ``cte_lane_fast.lib`` ``5e25bcf5``, LEF ``5df51917``),
and the top from ``1_synth`` ``f8372f78`` through ``3_3_place_gp`` ``4079289b``, ``3_place``
``c347ac11``, ``4_cts`` ``b3479e39`` and ``6_final`` ``2e6563cf`` to the ECO's database
``94444d7a``, DEF ``91202c80`` and netlist ``6c06633f``. The one file that differs is the
work tree's lane ``5_1_grt.odb``, written there at 18:44 UTC on 2026-12-25, after the lane's
detailed route of 18:21 had read the earlier one, by a run that was not traced; the
clone's ``5_2_route`` equals the work tree's.

``make handoff`` in that clone then failed: flat timing had written empty electrical reports,
since with the spares no pin breaks a max fanout limit any more (release 1.0's flat timing
listed five drivers at a fanout of 9) and OpenSTA writes nothing then, and the hand-off
check refuses an empty report. ``7fc62d0`` makes flat timing write a line saying that there
are no violators. The clone was fast-forwarded to ``7fc62d0`` (its other changes since
``b90fc70`` are records and documents), and ``make flat-timing`` and ``make handoff`` were run
in it again under the same ``taskset`` and ``env -i``: flat timing passed in all four contexts again,
with each electrical report reading "max slew, max capacitance, max fanout: no violators",
and ``make handoff`` (04:36 to 04:40 UTC) ended with ``HANDOFF-CHECK PASS: 47 files``, the
lane's LEF with ``ANTENNAGATEAREA`` on 316 of 316 inputs and ``ANTENNADIFFAREA`` on 221 of 221
outputs, the top's on 1,229 of 1,229 inputs and on every output.
