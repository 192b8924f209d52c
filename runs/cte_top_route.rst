Top clock tree, routing and sign-off
====================================

The top was taken from its placed database on the lane's signed-off abstract to
GDS, each stage keeping its database under ``build/cte_top`` and rerunning from
the stage whose inputs changed. Every flow run used ``NUM_CORES=4``, detailed
routing ``NUM_CORES=8``.

.. code-block:: sh

   make top-cts top-grt top-route top-final
   make top-eco                       # fixes for sign-off, under eco/
   signoff run signoff/cte_top.toml -j 8 --record

Settings by stage are in ``flow/cte_top/config.mk`` (synthesis to placement)
and ``backend.mk`` (clock tree, routing and fill).

Clock tree
----------

The stock tree builder, given the whole ``clk`` net, reached the lane clock
pins at 3.8 to 4.6 ns, stacked 286 delay buffers to balance the top's flops
against them, and came to 7.14 ns of derated insertion through both levels
(limit 5.1 ns). ``cts_pre.tcl`` now builds the top of the tree by hand:

* a root buffer at the ``clk`` pin and a line of ``sg13g2_buf_16`` repeaters
  every 600 um up the vertical channel to the crossing of the channels, where
  the trunk splits into two equal halves of 1262.5 um, one up to a north node
  in the north strip and one back down to a south node in the south strip;
* from each node a buffer beside each lane clock pin of its strip, and the
  strip's entry buffer, behind which one buffer drives the strip's clock gates
  and another its free flops;
* each clock gate copied into every region (strip and side of the channel)
  that holds at least 16 of its registers, on the same enables (50 copies);
  left whole, the tree builder had cloned such gates into the far strip on a
  2.5 mm wire;
* ``pclk`` on a trunk of its own beside the ``clk`` trunk.

The tree builder then builds only the branches (137 nets, clusters of 8, 200 um
between buffers, no dummy loads). ``cts.tcl`` balances afterwards, at the slow
corner with placement parasitics: lane pins more than 0.1 ns early get delay
cells (none did), the target for the top's flops is the lane pins' mean plus
the lane view's ``max_clock_tree_path`` (1.653 ns), each strip's entry gets the
delay that brings its median branch there, the one gate more than 0.25 ns late
is moved ahead of the entry, and branches more than 0.25 ns early get delay
cells of their own. 31 delay cells in all.

.. list-table:: Clock arrival after the tree, slow corner, placement parasitics
   :header-rows: 1

   * - sinks
     - arrival (ns)
   * - four lane clock pins
     - 1.751 to 1.933
   * - north strip, 3,614 flops
     - 3.201 to 3.801
   * - south strip, 1,093 flops
     - 3.320 to 4.135

After the tree, repair put in 1,113 hold buffers and the flow read +0.007 ns
setup and +0.050 ns hold (placement parasitics).

Grid
----

A first routed top read 188 mV of drop in the flow's own analysis and 2.6% in
sign-off's (limit 1.5%). The grid had kept its straps out of the lanes' 10 um
halos, and the rail of the last row beside a lane (VSS under the south lanes,
VDD over the north lanes) then had no via to TopMetal1 and was fed from the
die's ends. ``pdn.tcl`` now takes the halos off while the grid is built and
``pdn_post.tcl`` puts them back. Without the halos the channel's short TopMetal1
straps ran 7 um into the north lanes to a TopMetal2 via there, which the
floorplan check caught (46 TopMetal1 straps over a lane), so ``grid_trim.tcl``
cuts them back to TopMetal1 spacing from the lane edge and removes the vias on
the cut part.

The routed database below was floorplanned before that cut, and the ECO made
it (45 straps, 90 vias); from the next build on, the floorplan hook makes it.

Global and detailed routing
---------------------------

``grt_pre.tcl`` takes the tree's non-default rules off and puts 2,598
``sg13g2_antennanp`` cells beside every lane input and every gate that a lane
drives, since the lane's abstract carries no antenna values. Global routing
ended with no overflow in any region::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          389897         98649           25.30%             0 /  0 /  0
   Metal3          643796        334894           52.02%             0 /  0 /  0
   Metal4          670716         80900           12.06%             0 /  0 /  0
   Metal5          795886        309838           38.93%             0 /  0 /  0

The flow's antenna repair took 225 violations to none. Detailed routing took
12 minutes on 8 threads and ended with no violation; the flow's drop analysis
then read 0.55% (VDD) and 0.14% (VSS).

ECO
---

A sign-off run on the routed database (setup met at every corner) left: the
two APB reset synchronizer registers at the ``pclk`` pin 1.2 ns before the
mean of the APB port registers (limit 0.6 ns), four tree buffers driving up
to 32 sinks (limit 8), 3.3 ns edges on the scan enables of the gate copies,
``scan_out[19]`` without a port buffer, and hold at the APB scan input
(-0.305 ns at fast). ``eco.tcl`` mends them on the routed database:

.. list-table::
   :header-rows: 1

   * - fix
     - cells
   * - grid straps cut back from the lanes
     - 45 straps, 90 vias
   * - delay ahead of the APB synchronizer branch
     - 4 delay cells, 1.414 ns
   * - clock nets split to a fanout of 8
     - 14 buffers
   * - scan output port buffers
     - 2
   * - slew and capacitance repair (margins 20%)
     - 61 resized, 171 buffers
   * - hold repair (margin 0.05 ns, APB clock at 0.9 ns uncertainty)
     - 167 buffers

825 nets were routed again. Antenna repair and rerouting ran five rounds
(55, 5, 1, 1 and 1 violations), and one violation is left. Two earlier ECO
passes taught two things: with the extracted parasitics loaded, repair_design
took new nets for short ones and drove 0.5 pF from ``sg13g2_buf_1`` (the repairs
now read placement estimates), and a port buffer that moved the port to a new
net left the old net with the port's name, which Verilog joined to the port
(a loop and two drivers on ``scan_out[20]``; the port now keeps its net).

Sign-off
--------

``signoff run signoff/cte_top.toml -j 8 --record`` on the ECO database (commit
``fb294ea``) took 47 minutes, most of it in DRC, and ended::

   FAIL  antenna      0 of 1 items passed, 88 s
           fail nets: 1 nets break an antenna rule: net23907 on Metal2 at strip_feed_3922060/A (ratio 398.04, at most 200.00)
   PASS  slack        39 of 39 items passed, 119 s
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed, 462 s
   PASS  lvs          10 of 10 items passed, 576 s
   PASS  drc          3 of 3 items passed, 2803 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL cte_top (not signed off): 29 passed; failed: antenna; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow
     - +0.155 ns (typical +2.143, fast +3.262)
   * - hold slack, worst (func, fast)
     - +0.029 ns
   * - port skew, worst
     - 0.453 ns (limit 0.5 on ``clk``, 0.6 on ``pclk``)
   * - clock-pin slew, typical
     - 81 ps (limit 150)
   * - clock latency, mean at the top's registers
     - 3.359 ns
   * - static drop
     - 0.340% (limit 1.5%)
   * - power on the workload
     - 346.8 mW, 279.2 mW of it in the four lanes at their own run's figure
   * - cells placed, cell area
     - 28,227, 627,082 um2 (78.0% of the core outside the lanes)
   * - cells through both levels
     - 88,172

The antenna miss was listed in ``signoff/pending`` with its figure; the second ECO
below mends it.
The first sign-off passes on the routed database before the ECO are those in the ECO
section above; their run folders are not kept.

Flat timing, the budget table and clock insertion on these final views are in
``runs/flat_timing.rst`` and ``runs/budget_table_first.rst``; the project's own checks on the
ECO database are in ``runs/checks.rst``.

The ECO database was made by ``grid_trim.tcl`` as it stood at ``fb294ea``, which walks
the wire's list while destroying boxes. On this database it cut every strap over a lane
(the floorplan check passes on it), but on a fresh floorplan it skipped one, and the
script was rewritten at ``ed5a4fa`` to restart from a fresh list after each change. That
version has not been run on this database.

Second ECO, on the lane's rewritten views
-----------------------------------------

Flat timing on the final views above missed func/slow by 1.116 ns where this sign-off
read +0.155 ns; the lane's views had been timed without wires (``runs/flat_timing.rst``,
cause of the miss). With the views written again (commit ``b57d39c``) the ECO was run
again at commit ``37b2287`` on the same routed database (``results/6_final.odb`` of the
flow, the commands of the ``top-eco`` target run by hand, since ``make`` would rebuild the
top from synthesis on the new views). The earlier ECO database is kept as
``build/cte_top/eco_fb294ea``. The top's clock tree was not built again: its flops were
balanced to the first views' ``max_clock_tree_path`` (1.653 ns), and the rewritten
view gives 2.066 ns.

.. list-table::
   :header-rows: 1

   * - fix
     - cells
   * - grid straps cut back from the lanes (the rewritten ``grid_trim.tcl``)
     - 45 straps, 90 vias
   * - delay ahead of the APB synchronizer branch
     - 4 delay cells, 1.414 ns
   * - clock nets split to a fanout of 8
     - 14 buffers
   * - scan output port buffers
     - 2
   * - slew and capacitance repair (margins 20%)
     - 95 resized, 212 buffers
   * - setup repair, same footprints, no buffer removal
     - 21 resized, 3 buffers; -1.024 ns to -0.372 ns at ``u_lane3/in_valid`` on placement
       estimates, where it stopped (RSZ-0062)
   * - hold repair
     - 163 buffers
   * - antenna: sink resized to ``sg13g2_buf_16``
     - ``strip_feed_3922060``

1,002 nets were routed again. Antenna repair and rerouting ran five rounds (49, 6, 1, 1
and 1 violations), the one left was on ``strip_feed_3922060/A`` again, and resizing that
buffer and rerouting its nets left none. The flow's final report reads setup -0.39 ns
(TNS -2.99 ns) at the slow corner. A first try with a 0.5 ns transition limit on every
net asked for 4,362 slew repairs and stopped in setup repair with GRT-0703 while
removing a buffer; the limit was taken out and setup repair now runs without buffer
removal.

``signoff run signoff/cte_top.toml -j 8 --record`` on the second ECO database (commit
``37b2287``) took 50 minutes and ended::

   FAIL  antenna      1 of 2 items passed, 82 s
           fail pending/nets: nothing fails under the pending row cte_top:antenna:nets: remove the row
   FAIL  slack        38 of 39 items passed, 217 s
           fail setup/func/slow_1p08V_125C: -0.11436 ns (at least 0), u_column.lane_ready$_DFF_PN0_/Q to u_lane2/out_ready; 1 of 11011 endpoints miss, by 0.1144 ns in all
   PASS  lvs          10 of 10 items passed, 659 s
   PASS  drc          3 of 3 items passed, 2932 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL cte_top (not signed off): 28 passed; failed: antenna, slack; not applicable: frozen, rebuilt, faults, record

The antenna check failed only on the stale pending row: no net breaks the rule, and the
row has been removed. The setup miss is a path from the north strip to ``u_lane2``
through ``sg13g2_buf_1`` placement buffers (0.95 ns edges) that the ECO's same-footprint
sizing cannot replace, with the lane's ``out_ready`` setup now 2.401 ns in the rewritten
view; it stands in ``signoff/pending``. Not rerun after listing.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow
     - -0.114 ns (typical +2.246, fast +3.341; shift slow +0.872)
   * - hold slack, worst (func, fast)
     - +0.030 ns
   * - port skew, worst
     - 0.430 ns
   * - clock-pin slew, typical
     - 81 ps (limit 150)
   * - static drop
     - 0.337% (limit 1.5%)
   * - power on the workload
     - 347.4 mW, 279.2 mW of it in the four lanes
   * - cells placed, cell area
     - 28,252, 628,370 um2

After the row was removed, ``signoff run signoff/cte_top.toml --only antenna`` and
``--only slack`` (own ``--out`` folders, same database) gave PASS for antenna and OPEN for
slack under its pending row.

Rebuild on views with an input-edge limit
-----------------------------------------

The views' setup arcs are scalar and had been taken at an ideal input edge, while the top
drove ``u_lane2/out_ready`` with 0.95 ns edges. From commit ``4322c94`` the views are
written with a 0.3 ns input edge for setup (an ideal one for hold) and give every data
input that edge as its ``max_transition``, so that the top's repair and sign-off hold the
edges to it (slow view: setup arcs 0.12 to 0.15 ns larger, hold arcs and
clock-to-output unchanged). ``make top-eco`` then rebuilt the top from synthesis on
these views; its tree is now balanced to the views' 2.066 ns lane tree
(FLW-0984: lane clock pins 1.751 to 1.847 ns, the top's flops at 3.864 ns at slow).
The routed database, ECO and GDS of ``make signoff`` from a clean checkout of the same
commit are the same (DEF and netlists of the ECO identical, md5 ``f0317e0e…`` for the
DEF), so the figures below hold for both.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree
     - 29 clock pins over 120 ps got a leaf buffer (FLW-0987); setup repair after the
       tree ended at -0.109 ns, hold at +0.050 ns (1,056 hold buffers)
   * - global route
     - no overflow on any layer or strip region; -1.39 ns on estimates, worst the
       enable of ``u_column.u_gate_spare.u_cell_south_west`` from ``col_ready``
   * - detailed route
     - 0 violations, 21 minutes at 8 threads
   * - flow's final report
     - setup +0.12 ns; 351 slew violations of the flow's 1.0 ns limit (lane outputs and
       clock-gate enables), no lane input over its 0.3 ns
   * - ECO
     - 435 slew violations: 30 resized, 278 buffers in 410 nets; setup repair at
       ``u_lane3/in_valid`` from -0.213 to +0.036 ns on estimates (RSZ-0062 against its
       0.05 ns margin); 187 hold buffers; 1,006 nets routed again; antenna rounds 34,
       5, 2, 1, 1 nets, then ``strip_feed_924710`` resized to ``sg13g2_buf_16`` and
       none left
   * - ECO's final report
     - setup -0.16 ns (``rfft_valid`` to ``u_lane3``), 184 slew violations of the flow's
       1.0 ns limit, none of a lane input's 0.3 ns

``signoff run signoff/cte_top.toml -j 4 --record`` on this database (work tree at
``4322c94``, 47 minutes) ended::

   FAIL  drc          3 of 4 items passed, 2802 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (2154.24, 2601.31) in cte_top
   OPEN  slack        38 of 39 items passed, 603 s
           fail setup/func/slow_1p08V_125C: -0.45955 ns (at least 0), u_lane2/out_valid to u_column.u_gate_spare.u_cell_south_west/GATE; 2 of 11011 endpoints miss, by 0.7932 ns in all
   FAIL  clocks       14 of 16 items passed, 997 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.827 ns (at most 0.5), u_bins.lane_bin_data[130]$_DFF_P_/CLK at 4.652, mean 3.825; 10 of 1305 port registers over
           fail port_skew/func/typ_1p20V_25C/clk: 0.56167 ns (at most 0.5), u_bins.lane_bin_data[130]$_DFF_P_/CLK at 2.987, mean 2.426; 6 of 1305 port registers over
   PASS  antenna      1 of 1 items passed, 126 s
   PASS  lvs          10 of 10 items passed, 578 s
   SIGNOFF FAIL cte_top (not signed off): 27 passed; failed: drc, clocks; open: slack; not applicable: frozen, rebuilt, faults, record

(the slack row was then the earlier pending row, whose text no longer fits; the rows
now stand for each of the four misses. ``signoff run signoff/cte_top.toml --only
slack,clocks,drc -j 6`` with its own ``--out`` on the same database then gave OPEN for all
three under the new rows, 48 minutes.) What each miss is, read from the reports:

* ``u_lane2/out_ready``, the earlier miss, now has +0.462 ns in flat timing: the edge
  limit did what it was for.
* Setup, -0.460 ns: ``u_lane2/out_valid`` reaches the north strip's ``and2``/``nand4``
  that form the spare entry's enable, which then returns to the clock gate cloned into
  the south-west region over two long wires (``wire25456`` to ``wire25455``, 0.73 ns,
  and ``wire25454`` to ``wire25453``, 0.67 ns, each an ``sg13g2_buf_8`` into about
  0.5 pF). The ECO timed this path as met on its estimates. The second endpoint is
  ``rfft_valid`` to ``u_lane3/in_valid`` (-0.334 ns).
* Port skew: ten registers of ``u_bins.lane_bin_data`` sit behind leaf buffers that the
  clock script adds where a clock pin stays over 120 ps (``clock_leaf_27``,
  ``sg13g2_buf_4``, 0.39 ns on ``lane_bin_data[130]``), at the end of long leaf wires.
  The fast corner passes (0.407 ns).
* DRC: one Metal2 spacing error at (2154.24, 2601.31) between pins of ``_07700_``
  (``sg13g2_a21o_1``) and ``_07699_`` (``sg13g2_inv_1``); the router's check reported
  none.

A session of OpenROAD on the ECO database, run by hand (its script is not in the
repository), extracted the parasitics as ``flow/cte_lane/abstract.tcl`` does (the kit's
cut resistances, capacitance times 1.12 for slow) and timed the slow corner: it gave
-0.46 ns on the same path with the same stage delays as sign-off, so an ECO that times
with such an extraction instead of placement estimates would see the miss. In that
session both setup misses run through one long wire each that no buffer splits
(``wire25456``, 0.53 pF, and ``rebuffer25545``, 0.56 pF, into ``place18773``, whose
delay is 0.69 ns), and 310 pins exceed the flow's 1.0 ns transition limit (sign-off's
limit is the kit's 2.507 ns, which they meet). The late port registers' leaf buffers
see 0.24 to 0.33 ns edges: their common driver ``clkbuf_5_0_0_u_bins.bin_clk`` drives
0.35 pF to six sinks spread along the lanes' bin pins.

None of the four was mended in this session: each needs a change to the flow or an ECO
stage and another sign-off run, for which the session had no time left. The second ECO's databases stay in ``build/cte_top_eco2``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func
     - slow -0.460 ns, typical +1.952, fast +3.164; shift slow +2.482
   * - hold slack, worst (func, fast)
     - +0.026 ns
   * - port skew, worst
     - 0.827 ns slow, 0.562 typical, 0.407 fast
   * - clock-pin slew
     - 81 ps (limit 150)
   * - static drop
     - 0.312% VSS, 0.168% VDD (limit 1.5%)
   * - power on the workload
     - 350.0 mW, 279.2 mW of it in the four lanes
   * - cells placed, cell area
     - 28,466, 656,218 um2

Closing the first budget set
----------------------------

Each miss of the rebuild above was traced to its cause and fixed in the flow scripts,
and the top was rebuilt from synthesis at commit ``afe51e7`` on the lane rebuilt at
``e270551`` (same views byte for byte as before). Trials ran in copies of the work tree
under ``/var/cache`` from the databases of ``4322c94``; they are described here because
they decided the fixes.

Setup. An OpenROAD session with the kit's extraction showed both misses on wires that
detour round a lane: the lanes' abstract obstructs Metal1 to Metal5 over the whole
outline, so the router takes a wire from the north strip to the south strip round a
lane, while placement estimates, which every repair read, take its Manhattan length. A
grid search round the lane outlines found 34 two-pin nets in the ECO database whose path
round the lanes is 1.3 times their estimate or more, up to 2,820 um for 1,576 um, each
driven by one buffer. The ECO now

* puts buffers every 1,400 um along such a path (``flow/cte_top/detours.tcl``),
* reads the extracted parasitics of every routed net and places estimates only for the
  nets that a repair makes or changes,
* bounds any other wire at 1,500 um (RSZ-0065 puts the best repeater spacing at about
  1,470 um), and
* repeats repair and routing, up to three rounds, until the extracted slack holds.

Three trials failed on the way and decided details. Parasitics read before the ECO's own
edits stopped the repairs with EST-0104 (inconsistent parasitics state), so the edits are
now placed and routed first. A second ``adjust_rc`` in one session scales the first
corner's values again (the slow SPEF came out at 1.12/0.88 of nominal, and a trial read
-0.444 ns where a fresh session read -0.242), so each round extracts once at typical and
writes the slow and fast SPEF with the capacitance unit scaled, as sign-off scales them.
Removing the single-fanout buffers of failing paths with ``remove_buffers`` before the
incremental route left wires on other nets that the detailed router refused (DRT-1010,
non-orthogonal wire, on 26 nets), so the ECO does not remove buffers. A first grid of
20 um with the lanes' 10 um halo closed the channels and sent 33 nets on false detours
(-1.939 ns after that step); the grid is now 10 um on the lanes' outlines. With buffers
every 500 um, the ECO's edits took a trial from -0.26 ns to -0.569 ns; those buffers were
the largest of the edits, so the spacing went to 1,400 um (not separated in a trial of
its own).

The second cause named for the south-west spare gate, an enable formed in the north
strip, was not changed: once its wires were buffered along their path the gate's enable
met with +0.15 ns, so no RTL change was made.

Clock tree. The top's registers were balanced to the latest register of the lane
(``max_clock_tree_path`` of the view, 2.066 ns behind the lane's pin), not to the mean
that the lane's budgets count from. The slow abstract session now writes that mean
(``cte_lane_slow_mean.txt``, 1.926 ns), and the tree script balances to it
(FLW-0984: the top's flops at 3.724 ns instead of 3.864 ns).

Port skew. The late ``u_bins.lane_bin_data`` registers hang on leaf nets of up to 1 mm
(``clkbuf_3_0_0_u_bins.bin_clk`` drove 0.49 pF to eight sinks), and the script's buffer
at each such clock pin made them later still. Grouping those pins behind one buffer fed
from the net ahead of their leaf buffer was not enough: a trial's sign-off clocks check
gave 0.816 ns at slow (21 registers over), because the wire to the new buffer is as long
(``clock_leaf_21``, 0.50 ns). This rebuild carries that grouping; the further step is
below.

DRC. The M2.b marker was a notch inside one net (``_03158_``): a Via2 landing, 0.21 um on a
0.20 um wire laid 5 nm off its track, came 0.2099 um from the inside corner of a jog of
the same wire. The router checks spacing between nets only, and the technology LEF has no
notch rule for Metal2, so it passed it. The same marker stood in the database before the
ECO. ``flow/cte_top/notch_patch.tcl`` fills such notches with the net's own Metal2 after
detailed routing and after the ECO, unless the fill would come within spacing of another
net (it then stops, as it did on a probe net placed by hand; that case depends on one
routed database and is not kept in ``tests/cases``). In this rebuild it found none.

Antennas. The top now reads a copy of the lane abstract with each input's gate area and
the lane's own antenna ratio at that gate (``flow/cte_top/lane_lef.tcl``, from the lane's
final database: 0.109 to 2.902 um2; the lane's own ratio 2.8 to 301.1). OpenROAD's checker
reads no such ratio, so ``grt_pre.tcl`` scales each input's gate area to the share of the
limit that the lane's wiring leaves (a tenth at least, for 8 inputs), and the repair after
global route gets 15 rounds (FLW-0959; GRT-0012 went from 516 to 11 nets).

.. list-table:: Rebuild at afe51e7
   :header-rows: 1

   * - stage
     - figure
   * - clock tree
     - FLW-0988: north strip flops 3.601 to 4.981 ns, south 3.555 to 4.258 ns at slow
   * - detailed route
     - 0 violations; 0 notches to fill
   * - ECO round 0 (extracted, before any edit)
     - setup -0.099 ns, hold -0.231 ns
   * - ECO edits
     - 31 detours buffered; repair_design 549 slew and 160 long-wire violations, 380
       buffers in 606 nets, 140 resized; 212 hold endpoints repaired
   * - ECO round 1 (extracted)
     - setup -0.122 ns (``u_adder_final.sum[91]``), hold -0.253 ns (before its repair)
   * - ECO round 2 and final (extracted)
     - setup +0.146 ns (south-west spare gate +0.15, ``u_lane3/in_valid`` +0.17), hold
       +0.037 ns

``signoff run signoff/cte_top.toml -j 6 --record`` on this database (work tree at
``afe51e7``, 00:53 to about 01:45 UTC on 2026-12-25) ended::

   FAIL  antenna      0 of 1 items passed
           fail nets: 5 nets break an antenna rule: net23692 on Metal2 at u_lane0/in_data[65] (ratio 271.42, at most 200.00), ...
   FAIL  slack        39 of 40 items passed
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   OPEN  clocks       14 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/clk: 0.79023 ns (at most 0.5), u_bins.lane_bin_data[130]$_DFF_P_/CLK at 4.515, mean 3.725; 21 of 1305 port registers over
   FAIL  routing      5 of 9 items passed
           fail rules/Min_Area/Metal2: 7148 ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   PASS  lvs          10 of 10 items passed
   FAIL  drc          3 of 8 items passed
           fail rule/M2.d: 19378 of 'Min. Metal2 area (µm²) = 0.144' ...
           fail pending/rule/M2.b: nothing fails under the pending row cte_top:drc:rule/M2.b: remove the row
   SIGNOFF FAIL cte_top (not signed off): 25 passed; failed: routing, antenna, drc, slack; open: clocks

What it showed:

* Setup is met at every corner and mode: +0.151 ns at func/slow, hold +0.037 ns. The
  slack row failed only because it still stood; it is removed.
* The M2.b notch is gone (the rebuild's route left none).
* Routing and DRC broke on a new class, made by the ECO itself. ``extract_parasitics``
  drops the router's patches from every wire it reads (sign-off's own note above), and the
  ECO ran it inside its own session, last after the final detailed route, before writing the
  database. Every net that the rounds did not route again lost its min-area patches
  (``_00007_`` is a single Metal1 point at its pin in the ECO database, a routed net before
  it). LVS passed, so no net is open. From the next commit the ECO writes each round's
  database and extracts it in a session of its own (``flow/cte_top/eco_extract.tcl``);
  this was run once on a routed database (three SPEFs, ``*C_UNIT 1.12 PF`` for slow) but
  not yet through an ECO.
* Antennas: sign-off reads the lane inputs' gate areas from the database, which
  ``grt_pre.tcl`` scaled to the share of the limit that the lane's wiring leaves, so it
  counts both levels; five lane inputs stay over the limit after the repair after global
  route and the ECO's rounds.
* Port skew improved only a little (0.790 ns against 0.827). The grouped buffers still end
  a 1 mm wire.

Port skew, a further step (not yet signed off). The next commit lets each group of late
clock pins take its clock one level nearer the root while it is later than the target by
``TOP_TRIM_NS`` (0.25 ns), up to three times. In a copy of the flow from this rebuild's
placement, the tree step then gave the north strip's flops 3.601 to 4.441 ns at slow
(FLW-0988, 22 moves) instead of 3.601 to 4.981 ns; its ECO was stopped when the
extraction fault above was found, so no sign-off figure stands for it.

.. list-table:: Sign-off at afe51e7
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst
     - +0.151 ns (func, slow)
   * - hold slack, worst (func, fast)
     - +0.037 ns
   * - port skew, worst
     - 0.790 ns slow, 0.556 typical
   * - routing, DRC
     - min-area errors on Metal2 to Metal4 (7,148, 1,808, 970 nets; deck M2.d 19,378,
       M3.d 4,942, M4.d 2,829), M3.a 4; no M2.b
   * - antenna
     - 5 nets at lane inputs
   * - LVS, IR, power, electrical, crossings, equivalence
     - pass; power on the workload 350.1 mW
   * - cell area
     - 659,610 um2

Trial of the two fixes on the first budget set
----------------------------------------------

The ECO's extraction in a session of its own and the climbing leaf groups (commit
``79bd3d6``) had not run end to end. A clean copy of the work tree at ``d825ede``, with the
first set's lane views and GDS copied in (not linked), ran ``make top-eco`` from synthesis
(03:09 to 05:22 UTC on 2026-12-25). The tree step gave the north strip's flops 3.601 to
4.441 ns and the south strip's 3.555 to 4.313 ns at slow (FLW-0988); the ECO took three
rounds (extracted: round 1 setup +0.128 / hold -0.188 ns, round 2 -0.029 / +0.041, round 3
and final +0.104 / +0.050 ns). ``signoff run signoff/cte_top.toml -j 4 --only
routing,clocks,antenna`` (own ``--out``) on its database:

* routing: no min-area or narrow-shape error left; its four pending rows fail only because
  nothing fails under them. The extraction in a separate session keeps the router's patches.
* clocks: port skew 0.539 ns at slow (limit 0.5; 157 of 1,305 port registers over, latest
  ``u_bins.lane_bin_data[264]`` at 4.322 ns against a mean of 3.783 ns), typical within the
  limit. Against 0.790 ns at ``afe51e7``, the climbing leaves took 0.25 ns off.
* antenna: one net, ``u_lane2/bin_data[121]`` at 233.88 on Metal2, against the scaled gate
  area of a first-set lane input.

This trial used the first set and the ECO before the pin buffers, so it stands for no sign-off;
it showed that the extraction fix holds and how far the tree change goes.

Rebuild on the second budget set
--------------------------------

The top was rebuilt from synthesis on the views of the lane signed off with the second
budget set (``make top-eco``, 04:50 to 06:01 UTC on 2026-12-25, commits ``5480195`` and
``c517296``, which differ only in records). What changed in the flow since ``afe51e7``:
each ECO round is extracted in a session of its own (``flow/common/eco_rounds.tcl``, shared
with the lane's ECO); late leaf groups climb the tree (``cts.tcl``); a lane input still over
the antenna limit after the ECO gets a buffer beside its pin; and the lane itself now
buffers its far-reaching inputs beside their pins, so the lane's own antenna ratio at an
input is at most 134.8 and no input is left at the tenth of its gate area (FLW-0959: 316
lane inputs, 0 at a tenth).

.. list-table:: Rebuild on the second budget set
   :header-rows: 1

   * - stage
     - figure
   * - clock tree
     - FLW-0984: lane clock pins 1.752 to 1.841 ns, target 3.640 ns (lane mean 1.844 ns);
       FLW-0988 after the leaf groups: lane pins 1.759 to 2.018 ns, north strip 3.390 to
       3.903 ns, south strip 3.578 to 4.373 ns at slow
   * - global route
     - antenna repair from 448 violations to 0
   * - detailed route
     - 0 violations, 0 notches to fill
   * - ECO
     - 30 detours buffered; round 1 (extracted) setup -0.192 / hold -0.271 ns; repair 573
       slew misses, 326 buffers in 625 nets, 142 resized, 485 hold endpoints; round 2
       -0.192 / +0.032 ns; round 3 and final +0.149 / +0.052 ns; no antenna violation left,
       so no pin buffer was needed

``signoff run signoff/cte_top.toml -j 8 --record`` on this database (work tree at
``c517296``, 06:01 to 06:47 UTC on 2026-12-25) ended::

   FAIL  antenna      1 of 2 items passed
           fail pending/nets: nothing fails under the pending row cte_top:antenna:nets: remove the row
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   FAIL  routing      6 of 10 items passed
           fail pending/rules/Min_Area/Metal2: nothing fails under the pending row ...: remove the row
           (and the same for Min_Area/Metal3, Min_Area/Metal4, NS_Metal/Metal3)
   OPEN  clocks       14 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/clk: 1.0214 ns (at most 0.5), u_bins.lane_bin_data[474]$_DFF_P_/CLK at 4.408, mean 3.387; 94 of 1304 port registers over
           fail port_skew/func/typ_1p20V_25C/clk: 0.64912 ns (at most 0.5), u_bins.lane_bin_data[474]$_DFF_P_/CLK at 2.811, mean 2.162; 67 of 1304 port registers over
   PASS  lvs          10 of 10 items passed
   FAIL  drc          3 of 7 items passed
           fail pending/rule/M2.d: nothing fails under the pending row cte_top:drc:rule/M2.d: remove the row
           (and the same for M3.d, M4.d, M3.a)
   SIGNOFF FAIL cte_top (not signed off): 26 passed; failed: routing, antenna, drc; open: clocks

The routing, antenna and DRC rows were removed from ``signoff/pending``; ``signoff run
signoff/cte_top.toml -j 6 --only antenna,routing,clocks`` (own ``--out``) on the same
database then gave antenna PASS and routing PASS (DRC, 43 minutes, was not run again).

* Setup and hold met at every corner and mode: +0.151 ns (``apb_paddr[9]`` into
  ``u_apb.prdata[1]``, ``pclk``), hold +0.055 ns. IR 0.250% (VSS), 0.176% (VDD); power on
  the workload 353.6 mW; cell area 657,510 um2.
* No antenna violation: the lane's pin buffers left no input at a tenth of its gate area,
  the repair after global route took 448 violations to 0, and the ECO needed no pin buffer
  of its own.
* Port skew got worse: 1.021 ns at slow, against 0.790 ns at ``afe51e7`` and 0.539 ns in
  the trial on the first set. The second set's lane has its registers 0.08 ns earlier
  (1.844 ns behind its pins, against 1.926), so the top's target fell from 3.724 to 3.640
  ns and the port registers' mean came to 3.387 ns, while the latest, the bin stage's
  ``u_bins.lane_bin_data`` registers, did not move: ``[474]`` sits in the south strip at
  the foot of the middle channel (1817.8, 215.5) on ``clock_leaf_25``, a leaf buffer of the
  clock script, and the north bin registers hang on gate copies with 32-leaf trees over up
  to 1.2 mm (``u_bins.u_gate_bin.u_cell_north_west``: x 579 to 1778 um). The fix belongs in
  the tree script (the bin gates' trees and the leaf groups that climb); it was not made
  in this session.

Port skew after the rebuild: where the late registers hang
----------------------------------------------------------

From sign-off's own clock arrivals (``build/signoff/cte_top/timing/func/slow_1p08V_125C``,
read by hand): all 94 registers over the limit are ``u_bins.lane_bin_data`` (640 registers,
3.050 to 4.408 ns); every other group of the top's registers lies within 2.94 to 3.59 ns.
The late ones, by the clock cell that drives them (database of the ECO):

* ``clock_leaf_25``, one register at the foot of the middle channel (1817.8, 215.5), at
  4.408 ns. It is one of the clock script's leaf groups, and it climbed onto
  ``clknet_3_0_0`` of the south-east bin gate's tree, whose other sinks lie near x = 3,300
  um, 1.5 mm away.
* Half of that gate's tree (the leaves under ``clknet_3_0`` to ``clknet_3_3``) at 4.25 to
  4.28 ns, while the other half (under ``clknet_3_6`` and ``clknet_3_7``) is at 3.64 ns:
  the climbed group's 1.5 mm wire loads the nets above those leaves.
* The leaf groups ``clock_leaf_20`` to ``clock_leaf_29`` of the south strip, fed from the
  split nets ``clock_split_11`` and ``clock_split_12``, at 4.01 to 4.15 ns.

So the climb that took 0.25 ns off on the first set's tree now loads a gate tree far from
the group. A trial in a clean copy (``cts.tcl`` with a climb refused onto a net that
already drives 8 loads, judged at the tree step with placement estimates) left the south
strip's latest flop at 4.474 ns against 4.373 ns without it (9 climbs instead of 14), so
it was not kept. The fix that the figures point to is to feed the bin registers near the
channel from a gate copy near them, and to let a group climb only onto a net whose
driver is near it; neither was tried.

Gate copies nearer their registers (judged at the tree step and global route)
-----------------------------------------------------------------------------

``cts_pre.tcl`` now cuts each side of the channel again halfway to the die's edge, so a
gate whose registers lie near the channel and far out gets a copy in each part, and a part
with fewer registers than ``TOP_GATE_SPLIT_MIN`` joins the nearest copy instead of staying
on the original gate. In a clean copy from the rebuild's placement (``make top-cts
top-grt`` with the placed database and lane views copied in), the tree step made 57 gate
copies (50 before) and moved 28 clock pins to leaf groups with 1 climb (58 and 14 before).
Clock arrival at slow on placement estimates, over the top's 4,707 registers, read by an
OpenSTA session on each tree-step database:

.. list-table::
   :header-rows: 1

   * - tree step
     - mean (ns)
     - earliest (ns)
     - latest (ns)
     - bin registers (ns)
     - more than 0.5 ns from the mean
   * - rebuild on the second set (``c517296``)
     - 3.675
     - 3.390
     - 4.373
     - 3.532 to 4.373
     - 28
   * - gate copies nearer their registers
     - 3.672
     - 3.297
     - 3.929
     - 3.545 to 3.790
     - 0

FLW-0988: north strip 3.297 to 3.929 ns, south strip 3.552 to 3.850 ns (before: 3.390 to
3.903 and 3.578 to 4.373). Setup at the tree step -0.357 ns (before -0.438), hold +0.048
ns (the same). Global route: no overflow on any layer, antenna repair to 0. The change was
not routed, put through the ECO or signed off in this session; the sign-off figures above
stay those of ``c517296``.

Rebuild on the gate copies: routed, through the ECO and signed off
-----------------------------------------------------------------

``make top-eco`` in the work tree at ``a5f67b3`` (08:05 to 09:00 UTC on 2026-12-25) rebuilt
the top from its clock tree on the second set's lane (``5480195``), with the gate copies of
``530fe28``. A clean clone of ``a5f67b3`` built the same ECO database from synthesis (DEF
md5 ``be3d821f``, netlist ``81417b13``, both equal to the work tree's); that clone's run was
stopped after its ECO, since its ``record`` check would read the old figures.

.. list-table:: Rebuild on the gate copies
   :header-rows: 1

   * - stage
     - figure
   * - clock tree
     - FLW-0984: lane clock pins 1.751 to 1.845 ns, the top's flops at 3.641 ns; FLW-0987:
       28 clock pins to leaf groups, 1 climb; FLW-0988: lane pins 1.761 to 1.985 ns, north
       strip 3.297 to 3.929 ns, south strip 3.552 to 3.850 ns at slow
   * - global route
     - no overflow; antenna repair to 0
   * - detailed route
     - 0 violations, 1 Metal2 notch filled
   * - ECO
     - 32 detours buffered; round 1 (extracted) setup -0.135 / hold -0.221 ns; repair 551
       slew misses, 305 buffers in 606 nets, 137 resized, 225 hold buffers (244 endpoints);
       round 2 and final +0.090 / +0.017 ns; no antenna violation left

``signoff run signoff/cte_top.toml -j 8 --record`` on this database (09:06 to 09:57 UTC)::

   PASS  slack        39 of 39 items passed, 363 s
   PASS  routing      6 of 6 items passed, 370 s
   PASS  ir           2 of 2 items passed, 460 s
   FAIL  clocks       16 of 18 items passed, 551 s
           fail pending/port_skew/func/slow_1p08V_125C/clk: nothing fails under the pending row ...: remove the row
           fail pending/port_skew/func/typ_1p20V_25C/clk: nothing fails under the pending row ...: remove the row
   PASS  lvs          10 of 10 items passed, 576 s
   PASS  drc          3 of 3 items passed, 2746 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL cte_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record

Both port-skew rows were removed, which left ``signoff/pending`` empty, and
``signoff run signoff/cte_top.toml --only clocks -j 4`` (own ``--out``) on the same database
gave ``PASS clocks 16 of 16 items passed``:

.. list-table:: Port-register skew of clk, limit 0.5 ns (func; shift has 1.2 ns)
   :header-rows: 1

   * - corner
     - c517296 (before)
     - gate copies
     - farthest register from the mean
   * - slow
     - 1.021 ns, 94 of 1,304 over
     - 0.235 ns, 0 over
     - ``u_bins.lane_bin_data[275]`` at 3.250 ns, mean 3.484 ns
   * - typical
     - 0.649 ns, 67 over
     - 0.140 ns, 0 over
     - ``u_column.col_data[31]`` at 2.359 ns, mean 2.219 ns
   * - fast
     - under 0.5 ns
     - 0.099 ns, 0 over
     - ``u_column.col_data[31]`` at 1.613 ns, mean 1.514 ns

pclk's port skew is 0.330 ns at slow (limit 0.6 ns), clock-pin slew 92.9 ps (limit 150).

* Setup +0.112 ns (func, slow), hold +0.004 ns (func and shift, fast); every mode and corner
  met. IR 0.240% (2.9 mV); power on the workload 353.1 mW; cell area 652,035 um2; DRC 0
  (kit deck), LVS clean, antenna 0 nets, router 0 violations.
* The hold margin is thin at three top input ports: ``bin_data[626]`` +0.004 ns,
  ``[615]`` +0.026 ns and ``[620]`` +0.045 ns into ``u_bins.lane_bin_data`` at fast
  (``hold.rpt`` of func, fast). The path is the port, one ``sg13g2_buf_2`` (0.091 ns) and
  the register, timed against the top's input budget of ``bin_data`` (minimum 0.0 ns from
  the budget's reference, ``u_column.spare_data[310]`` at 1.439 ns, early-derated). The
  capturing register hangs on the far south-east bin gate copy at 1.598 ns (late-derated),
  with 0.05 ns of uncertainty and a hold time of -0.109 ns. The ECO's repair held
  +0.017 ns on its own extraction; sign-off's reads 13 ps less. Met, with no margin beyond
  the limit; listed as a weakness.

First top with spare cells
--------------------------

The top was rebuilt from synthesis on the lane with spares (``runs/lane_route.rst``, Rebuild
with spare cells) with ``make top-eco SPARES=1``: 20 spare groups, 16 in the north strip and
4 in the south, added after the scan chains. Detailed placement moved 194,012 um in all
(180,128 um at release 1.0). The ECO ran with the hold target that the release 1.0 top lacked:
its rounds stop only once the extracted hold slack is 0.04 ns or more, where before they
stopped at 0. Round 2 read -0.674 ns setup and -0.035 ns hold, and round 3 ended at
+0.098 ns and +0.053 ns.

``signoff run signoff/cte_top.toml -j 8`` on that database (20:43 to 21:24 UTC, 2026-12-25,
before commit) failed on ``clocks`` alone:

::

   FAIL  clocks       14 of 16 items passed, 435 s
         fail port_skew/func/slow_1p08V_125C/clk: 0.91362 ns (at most 0.5), u_bins.lane_bin_data[61]$_DFF_P_/CLK at 4.733, mean 3.819; 101 of 1304 port registers over
         fail port_skew/func/typ_1p20V_25C/clk: 0.57624 ns (at most 0.5), u_bins.lane_bin_data[61]$_DFF_P_/CLK at 2.992, mean 2.416; 41 of 1304 port registers over

Every other check passed, DRC, LVS and antennas included, with setup +0.154 ns
(``rfft_valid`` to ``u_lane1/in_valid``), IR drop 0.225% and clock slew 88.4 ps.

.. list-table:: Hold at the fast corner, top sign-off
   :header-rows: 1

   * - path
     - release 1.0
     - first top with spares
   * - worst hold, any register
     - +0.004 ns (``bin_data[626]`` into ``u_bins``)
     - +0.050 ns (``bin_data[66]`` into ``u_bins``)
   * - worst output hold
     - 
     - +0.077 ns (``col_data[511]``)

The late registers are the bin stage's free flops, which take their clock from each strip's
free-flop branch. The spare flops joined that branch: 117 free flops in the north strip
instead of 85, and 12 in the south instead of 4, spread over the whole strip, so the tree
builder's tree for the branch spread with them and the bin registers on it came out 0.9 ns
after the mean. The clock tree step (``flow/cte_top/cts_pre.tcl``) now gives the spare flops
a branch of their own in each strip, beside the free flops' branch; the balancing that
follows leaves it alone, since no spare flop is a port register or on a timed path.

The same check found three spares whose tie cells detailed placement had moved more than
25 um away in the north strip (up to 40.9 um). The ECO now puts every spare tie more than
10 um from its spare back at the spare's side before its own legalization
(``flow/common/spare_ties.tcl``); on that database it moved 39 ties. The lane's ties were all
within 21.6 um.

Top with spares on their own clock branch
-----------------------------------------

The top was rebuilt from its clock tree on the same placement, in a copy of its build
folder (``make top-eco SPARES=1 TOP_BUILD=build/cte_top_eco2``, the lane's views held with
``-o``), with the spare flops on a branch of their own (``FLW-0935``: 32 in the north strip,
8 in the south) and the ECO's tie step. The free flops' branches hold 85 and 4 flops again,
as at release 1.0. The ECO moved 42 ties back beside their spares; round 1 read -0.671 ns
setup and -0.263 ns hold, and round 2 +0.032 ns and +0.052 ns, where the rounds stop.

``signoff run`` with a copy of ``signoff/cte_top.toml`` whose database paths point at that
folder (started 22:29 UTC, 2026-12-25, ``-j 8``, no ``--record``). At 23:24 UTC its DRC
check was still running; 25 checks had passed, two were not applicable, and:

::

   FAIL  clocks       15 of 16 items passed, 319 s
         fail port_skew/func/slow_1p08V_125C/clk: 0.58776 ns (at most 0.5), u_bins.lane_bin_data[61]$_DFF_P_/CLK at 4.324, mean 3.736; 41 of 1304 port registers over
   ERROR lvs          10 of 11 items passed, 500 s
         error inside/cte_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

Port skew at slow fell from 0.914 to 0.588 ns and the typical corner now passes, but the
bin registers are still late. The clock tree step shows why: the lane's abstract now puts
its registers 1.968 ns behind its clock pins (1.844 ns at release 1.0), so the top's target
moved 0.124 ns later, and no late gate was moved ahead of its strip's entry, where at
release 1.0 three were, the bin stage's gate among them. The lane's own tree came out later
with its spare flops in it (the lane's clock latency rose from 1.938 to 2.063 ns). Whether
the lane's mean should leave its spare flops out, or the top's trim threshold follow the new
target, was not tried. The LVS error is not about the top: the lane's ECO was rerun after
its sign-off and rewrote its GDS, which KLayout's layout compare finds identical to the
signed-off one, but whose bytes differ, so the top's check found no sign-off of that file.

The spare check on this top fails on two spares of group ``north_07``, whose ties ended
26 to 33 um away after the ECO's legalization in a crowded spot (``spare_north_07_nand``,
``spare_north_07_xor``); every other spare passes, and the farthest logic cell lies 484.3
and 460.8 um from a group (limit 500 um).

With ``SPARES=0`` the changed clock tree step, ECO and tie step rebuild release 1.0 exactly:
in the clean clone of ``e8cc41d``, with these scripts copied in, the top from its clock tree
through the ECO gave ``4_cts`` ``970df2b6``, ECO DEF ``be3d821f``, netlist ``81417b13`` and
database ``8c344f05``, and the lane's ECO ``9a2f9c21``, all equal to release 1.0.

Late gates counted from the strip's median
------------------------------------------

The clock tree step (``flow/cte_top/cts.tcl``) moves a gate whose registers come in late
ahead of its strip's entry. It had counted that lateness from the target alone. With the
lane's registers 0.124 ns later, the target moved to 3.765 ns, the north strip's median
branch lay 0.39 ns before it, and no gate was more than 0.25 ns after it, so none moved. The
entry then delayed the whole strip by 0.43 ns to bring its median to the target, and the
bin stage's gate with it, to 0.31 ns after the target. A branch's lateness now counts from
the strip's median where the entry will delay the strip (median more than 0.25 ns before
the target), and from the target elsewhere (``FLW-0936``). With ``SPARES=0`` the step
decides as before: from the same placement of the clean clone of ``e8cc41d`` it gave
``4_cts`` ``970df2b6``, release 1.0's database.

The ECO's tie step now puts each spare tie more than 10 um from its spare on the free site
nearest the spare within 24 um (the check's limit is 25 um); where none is free, the tie
takes the place of the nearest ordinary tie cell within reach, or else of the nearest logic
cell off the clock tree at least as wide, and that cell is legalized and routed again with
the ECO's new cells and timed by its repair rounds (``flow/common/spare_ties.tcl``). On the
second top's routed database this placed 40 ties on free sites and 2 in place of logic
cells (a ``sg13g2_mux4_1`` and a ``sg13g2_buf_2``), where no site within 20 um of group
``north_07`` was free; the step had left those two to legalization before.

The top was rebuilt from synthesis in the work tree (``make top-eco SPARES=1``, 00:15 to
01:08 UTC on 2026-12-26) on the lane with spares whose sign-off was rerun on its present GDS
(``runs/lane_route.rst``). The tree step counted late gates from 3.372 ns in the north strip
and 3.227 ns in the south, moved four gates ahead of their entry (the bin stage's and the
column stage's among them), and then gave early branches 127 delay cells of their own (15
at release 1.0, where the north strip's median met the target and the south entry took 3);
no entry was delayed, since with the four gates on their own buffers the north median came
within 0.25 ns of the target. At
the tree step, on placement parasitics at slow:

.. list-table::
   :header-rows: 1

   * - flops, slow, tree step
     - release 1.0
     - second top with spares
     - this top
   * - north strip
     - 3.297 to 3.929 ns
     - 3.598 to 4.299 ns
     - 3.500 to 3.987 ns
   * - south strip
     - 3.552 to 3.850 ns
     - 3.678 to 3.973 ns
     - 3.678 to 3.973 ns
   * - bin registers, latest
     - 3.790 ns
     - 4.299 ns
     - 3.987 ns

The ECO's tie step placed 38 ties on free sites and 4 in place of other cells, none left to
legalization; 34 nets that detour round a lane got buffers; round 1 read -0.486 ns setup
and -0.262 ns hold on its extraction, and round 2 +0.340 ns and +0.051 ns, where the rounds
stop (hold target 0.04 ns).
