Lane clock tree, routing and sign-off
=====================================

The lane was taken from the placed database (placed WNS +0.156 ns at slow,
ideal clocks) to GDS with the targets below, each keeping its database under
``build/cte_lane/results`` and rerunning from the stage whose inputs changed.
Every run used ``NUM_CORES=4``.

.. code-block:: sh

   make lane-cts lane-grt lane-route lane-final
   make lane-abstract LANE_ABSTRACT_STAGE=4_cts   # early views for the top
   make lane-eco                                  # fixes for sign-off, under eco/
   make lane-abstract                             # views of the ECO database
   signoff run signoff/cte_lane.toml -j 4

Settings by stage are in ``flow/cte_lane/config.mk`` (synthesis to placement),
``backend.mk`` (clock tree) and ``route.mk`` (routing and fill).

Clock tree
----------

``cts_pre.tcl`` builds the top of the tree by hand. The clock pin feeds a
trunk buffer, which drives the clock inputs of the write, read and CORDIC
gates and a branch buffer for the 68 free flops, and an SRAM buffer. The SRAM
branch runs down the corridor to a repeater at the band and then to one leaf
buffer for each pair of SRAMs. The tree builder is given only the four flop
branches (``-clk_nets``), with clusters of 8 and 200 um between buffers.

``cts_post.tcl`` then adds delay cells ahead of each branch until its
earliest flop is 1.05 ns behind the latest SRAM clock pin at slow, and further
until the middles of the branches meet. Eight flops that the tree builder had
hung on upper branch nets (218 ps of clock slew at slow) get a leaf buffer of
their own. The constraints are read again with ``clock_tree_built`` set, the
SRAM inputs are reported at both corners, and timing and hold are repaired
with a hold margin of 0.08 ns. ``report_cts.tcl`` writes one report a corner
(``build/cte_lane/reports/cts_*.rpt``).

Clock arrival after the tree, midway between early and late, from placement
parasitics:

.. list-table::
   :header-rows: 1

   * - branch
     - sinks
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - SRAM clock pins
     - 8
     - 0.645 to 0.649
     - 0.469 to 0.473
     - 0.364 to 0.368
   * - CORDIC gate
     - 1656
     - 1.874 to 2.053
     - 1.209 to 1.355
     - 0.860 to 0.986
   * - read gate
     - 658
     - 1.716 to 2.132
     - 1.207 to 1.555
     - 0.857 to 1.166
   * - write gate
     - 276
     - 1.750 to 2.156
     - 1.171 to 1.519
     - 0.825 to 1.136
   * - free flops
     - 68
     - 1.920 to 1.965
     - 1.127 to 1.171
     - 0.787 to 0.829

The SRAM clock pins lead the earliest flop by 1.067 ns at slow (0.664 ns at
typical, 0.434 ns at fast), and the latest flop is at 2.156 ns, inside the
lane's 2.25 ns. The 488 registers on port paths lie within 0.129 ns of the
mean arrival at slow. The worst clock-pin slew is 115 ps at slow, 96 ps at
typical and 88 ps at fast.

SRAM input hold before repair
-----------------------------

All 224 switching SRAM inputs met hold before any hold repair
(``build/cte_lane/reports/4_sram_hold_before.rpt`` has every pin). The worst
of each group over the four SRAMs:

.. list-table::
   :header-rows: 1

   * - pins
     - slow (ns)
     - fast (ns)
   * - ``A_DIN``
     - 0.481
     - 0.189
   * - ``A_ADDR``
     - 1.006
     - 0.435
   * - ``B_ADDR``
     - 0.845
     - 0.306
   * - ``A_MEN``, ``A_WEN``
     - 1.616
     - 0.620
   * - ``B_MEN``, ``B_REN``
     - 1.425
     - 0.543

Hold repair then added 353 buffers on flop-to-flop paths between branches,
none of them on an SRAM input, so the room kept at the band's edges was not
needed.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - std-cell area (um2)
     - decided
   * - tree builder alone, SRAM pins on the clock net
     - tree (trial)
     - 
     - 
     - 
     - 
     - 
     - 
     - SRAM pins at 0.86 ns and flops at 1.91 to 2.36 ns: 1.05 ns ahead but 0.11 ns over the lane's insertion; own trunk and SRAM branch
   * - own trunk, branches raised to 1.10 ns ahead
     - tree
     - +0.022
     - 0
     - +0.081
     - 
     - 
     - 
     - latest flop 2.347 ns, free flops 0.2 ns before the mean; advance 1.05 ns and middles balanced
   * - middles balanced
     - tree
     - +0.042
     - 0
     - +0.048 (fast)
     - 
     - 
     - 388,225
     - clock slew 206 ps at typical on eight flops; leaf buffers added (figures are of that run)
   * - tree's double spacing, Metal2 at 0.65
     - global route
     - 
     - 
     - 
     - 410 to 450
     - 
     - 
     - stopped: one rule given up every 30 iterations
   * - no double spacing, Metal2 at 0.65
     - global route
     - 
     - 
     - 
     - 452, 410, 434
     - 
     - 
     - stopped at iteration 30 of 50: not converging in the corridor
   * - Metal2 at 0.5
     - global route
     - +0.113
     - 0
     - +0.079
     - 0
     - 
     - 395,167
     - kept; 6 extra iterations, 37 diodes
   * - detailed route, fill, final
     - GDS
     - +0.340
     - 0
     - +0.057
     - 0
     - 0
     - 395,243
     - 7 router iterations, 14 more diodes and 4 more, 0 violations, 12.5 minutes
   * - sign-off of the final database
     - sign-off
     - +0.223
     - 0
     - +0.061
     - 
     - 0
     - 395,240
     - FAIL: electrical, gatesim, record
   * - ECO with ``repair_design`` and scan port buffers
     - sign-off (partial)
     - 
     - 
     - 
     - 
     - 0
     - 
     - port buffers mended, capacitance unchanged, 2 antenna nets: sizing by net span, antenna repair in the ECO
   * - ECO with sizing and antenna repair
     - GDS
     - +0.348
     - 0
     - +0.060
     - 
     - 0
     - 396,967
     - see sign-off below

Sign-off
--------

The first whole run on the final database ended with::

   FAIL  electrical   10 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 18 pins over; worst output3945/X 445.8 fF (at most 300), output3947/X 420.6 fF (at most 300)
     fail slew/func/slow_1p08V_125C: 3 pins over; worst output3945/X 2.804 ns (at most 2.507), output3947/X 2.648 ns (at most 2.507)
     fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[3], scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   SIGNOFF FAIL cte_lane (not signed off): 26 passed; failed: gatesim, electrical, record

The capacitance and slew misses are ``sg13g2_buf_1`` cells (the output
buffers of ``mag_data`` and placement buffers in the corridor) on nets of 650
to 970 um from the band to the north edge. The flow's repair saw them on
estimated wires, and sign-off extracts at maximum RC. The scan ports lost
their buffers when the chains were stitched after the ports were buffered.

``eco.tcl`` works on the routed database with every other cell locked: it
runs ``repair_design`` with 40% capacitance and 30% slew margin on placement
estimates (33 buffers in 36 nets), makes every ``sg13g2_buf_1`` and
``sg13g2_buf_2`` on a net over 650 um long an ``sg13g2_buf_4`` (133 cells),
puts a buffer beside each scan port that meets logic directly, takes the
wires off the 343 nets that changed, and routes again with up to three
rounds of antenna repair. A first ECO without the sizing left the
capacitance figures unchanged (the repair read ``EST-0027`` wire-load models
on extracted parasitics, then placement estimates below the routed length)
and broke the antenna rule on two rerouted nets (ratio 275.66 on
``net8633``), which the repair rounds now catch.

The whole run on the ECO database ended with::

   PASS  electrical   19 of 19 items passed
   PASS  antenna      1 of 1 items passed
   PASS  slack        42 of 42 items passed
   FAIL  gatesim      0 of 22 items passed
     fail synth/test=workload: fails from seed2, ones: %Error: cte_top.sv:386: Assertion failed in cte_tb.dut: 'assert' failed.
     fail final/test=workload: fails from seed2, ones: %Error: cte_top.sv:386: Assertion failed in cte_tb.dut: 'assert' failed.
   ERROR record       0 of 1 items passed
     error run: runs/signoff.csv has no row for cte_lane: run once with --record, and commit it
   SIGNOFF FAIL cte_lane (not signed off): 27 passed; failed: gatesim, record

Its figures: setup slack +0.233 ns, hold slack +0.063 ns, cell area
396,970 um2, 1.223 m of signal wire, 69.7 mW. The gate-level bench fails in
the same way on the synthesized netlist, so it is not a layout fault. The
earlier run failed from other random starts (1 and 3) with the noise floor
nonzero right after reset, the later one from start 2 and all ones on the
lane agreement assertion: in both, a lane register that reset does not
clear reaches ``mag_valid`` or ``out_valid``. Both failures stand in
``signoff/pending``, and the run was not repeated with those rows.

The timing views in ``build/cte_lane/abstract`` are written from the ECO
database, one corner a session without ``set_driving_cell``. The fast
view's clock-to-output is at most 0.43 of the slow view's (``scan_out[2]``,
0.855 against 1.978 ns).

Gate-level simulation and the last sign-off runs
------------------------------------------------

After the ECO, gatesim was the one check left (``cte_lane:gatesim``). From
random starts the bench read noise-floor entries that no reset had cleared::

   ERROR cycle 74 pclk 37 (743.30 ns) in reset values: apb_prdata: NF[0] after reset (read 100): expected 00000000, got 058f22e0

The same failure came from the synthesized netlist and from the RTL alone
with ``--x-initial unique``, so the layout was not the cause. A trace showed
the top's synchronized core reset at 0 from time 0: the bench drove both
resets low at time 0, the reset synchronizer's output started at 0 from its
random state, and a simulator acts on an asynchronous reset only at its
falling edge, which the entries behind gated clocks never saw. In silicon the
reset is a level and the design is right. The bench now powers on with
``test_mode`` up, so the synchronizers are bypassed, drops both resets at
0.5 ns and lowers ``test_mode`` while both are low (commit 0820c82). A first
attempt that held the resets high for three ``pclk`` edges instead let the
lane-agreement assertion fire on the random state before any reset, and was
dropped.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - failing checks
   * - after the ECO (28d05dc)
     - SIGNOFF FAIL, 27 passed
     - gatesim (0 of 22), record
   * - bench power-on fix, ``--record`` (70b31c5)
     - SIGNOFF FAIL, 28 passed
     - record, only for its own pending row
   * - pending rows removed (70b31c5)
     - SIGNOFF PASS, 29 passed
     - none

The last run's lines, in the order they finished::

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS cte_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Rebuild with the outline in the configuration
---------------------------------------------

At commit ``e270551`` the lane's die and core stand in ``flow/cte_lane/config.mk`` instead
of being derived from the netlist on every run. ``make lane-eco lane-abstract`` rebuilt
the lane from synthesis (22:03 to 22:40 UTC on 2026-12-24): the floorplan hook reported
the same outline (FLW-0922: core 1680.96 x 1043.28 um, corridor 289.98 um, band 252.54
um, 52.5%), and the ECO's DEF, the LEF and the three timing views came out byte for byte
as before (the SPEF and GDS files differ in their dates). The slow abstract session now
also writes the mean clock arrival at the lane's registers, 1.926 ns. ``signoff run
signoff/cte_lane.toml -j 4`` then gave ``SIGNOFF PASS cte_lane: 30 passed``, the die-area
goal among them, with the figures of ``runs/signoff.csv`` unchanged (``record`` passed).

Rebuild on the second budget set
--------------------------------

The lane's budgets were set again once, from flat timing of the first set (commit
``5014210``, ``runs/rebudget.rst``). ``make lane-eco lane-abstract`` rebuilt the lane from
synthesis on the new constraints (03:10 to 03:49 UTC on 2026-12-25, commit ``e0d6a55``),
with a new step in the ECO: each signal input whose net spans more than 50 um, with 1.2 ns
of setup slack or more, gets a buffer beside its pin (FLW-0989: 77 inputs), so that a lane
input carries only a stub of the lane's wire into the top's antenna count. Across the lane's
inputs, the largest antenna ratio that the lane's own wiring puts on a gate, as the top's copy of
the abstract gives it (``flow/cte_top/lane_lef.tcl``), fell from 301.1 (``in_data[32]``) to
134.8 (``out_ready``).

``signoff run signoff/cte_lane.toml -j 4 --record`` on that database failed on three counts:

* ``structure``, ``equiv``, ``rtl``, ``gatesim`` (and through the bench ``power`` and
  ``ir``): loops through the port buffers of ``scan_out[1]`` and ``scan_out[3]``. The ECO's
  ``lane_port_buffer`` moved an output port to its new net and left an internal net of the
  port's name, which the written netlist joined to the port. It had never been reached
  before, because those two ports had had exactly one buffer as their load. The port now
  keeps its net, and the driver's side moves to the new one.
* ``electrical``: two ``sg13g2_buf_1`` on nets of 648 and 571 um (344.4 and 332.8 fF, limit
  300) and an ``o21ai_1`` on 344 um (a 2.607 ns edge, limit 2.507). The ECO's repair reads
  placement estimates. It now extracts the routed wires in a session of its own
  (``flow/common/eco_rounds.tcl``, shared with the top's ECO) and repairs again:
  ``repair_design`` found 4 slew misses and resized 2 cells, and the two nets it left got a
  ``sg13g2_buf_4`` beside their drivers (FLW-0986). An OpenSTA session on the final ECO's slow
  parasitics then showed no slew or capacitance miss.

Only the ECO and the abstract were run again (04:34 to 04:49 UTC, commit ``5480195``;
round 1 on extracted wires: setup +0.068 ns, hold +0.045 ns; final +0.073 / +0.045 ns).
``signoff run signoff/cte_lane.toml -j 4 --record`` then gave::

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS cte_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Lane sign-off, first and second budget set
   :header-rows: 1

   * - figure
     - first set (e270551)
     - second set (5480195)
   * - setup slack, worst
     - +0.233 ns
     - +0.064 ns (``in_valid`` to ``u_read.credit_count[2]``, func, slow)
   * - hold slack, worst
     - +0.063 ns
     - +0.042 ns
   * - cell area
     - 396,967 um2
     - 400,977 um2
   * - power on the workload
     - 69.8 mW
     - 70.6 mW
   * - IR drop, worst rail
     - 0.062%
     - 0.057% (VDD)
   * - port skew, slow
     -
     - 0.139 ns (0 of 574 port registers over 0.5 ns)
   * - mean clock arrival at the registers, slow (abstract)
     - 1.926 ns
     - 1.844 ns

Rebuild with spare cells
------------------------

The lane was rebuilt from global placement with ``make lane-eco lane-abstract SPARES=1``:
29 spare groups (290 cells and 290 ties) added after the scan chains, in the band (21), the
north corridor (3) and the south corridor (5), as the design plan's section Spare cells
gives them. Detailed placement moved 53,405 um in all (50,221 um without spares).

The first ECO on the routed lane ended at -0.114 ns setup on its own extraction
(``ctl_frames`` to ``u_control.in_ready``), where the release 1.0 lane had ended at +0.073 ns. An
``sg13g2_o21ai_1``, which has no stronger twin, drove a 67 fF wire to a placement buffer
with a 1.03 ns edge. The ECO gained a setup repair on the extracted wires, which resized
two gates but found no buffering for that net (RSZ-0075), and after rerouting the path was
still 0.064 ns short. A buffer beside each weak driver (output edge over 0.5 ns) on paths
within the repair's 0.05 ns margin then took that net, and the ECO ended at +0.102 ns
setup and +0.034 ns hold.

The same ECO now puts a diode beside each SRAM input whose antenna ratio, with the SRAM's
own metal at its pin added, comes within 5% of 200 when only diodes of 0.16 um2 or more
count (``flow/cte_lane/antenna_strict.tcl``). The three gates over 220 in the stricter deck
were read-address pins of SRAMs 2 and 3 (``B_ADDR[9]`` 263.9, ``B_ADDR[4]`` 233.1 and
224.5), on nets shared with the SRAM below or above, with no diode. The router's antenna
check does not count the SRAM's own metal (``ANTENNAPARTIALMETALAREA`` in its LEF), about
70 of the ratio, and so passed them at 194, 158 and 150. On this rebuild the step found eight
SRAM inputs between 192.6 and 214.8 (FLW-0944) and placed a diode beside each, and detailed
routing ended with 0 violations.

``signoff run signoff/cte_lane.toml -j 4 --record`` on the result (19:33 to 19:46 UTC,
2026-12-25, before commit; the flow files are those committed with this record):

::

   PASS  slack        42 of 42 items passed, 393 s
   PASS  antenna      1 of 1 items passed, 151 s
   PASS  drc          3 of 3 items passed, 732 s
   PASS  lvs          10 of 10 items passed, 474 s
   PASS  equiv        6 of 6 items passed, 26 s
   PASS  rtl          6 of 6 items passed, 743 s
   SIGNOFF PASS cte_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Lane sign-off, release 1.0 and with spares
   :header-rows: 1

   * - figure
     - release 1.0 (5480195)
     - with spares
   * - setup slack, worst
     - +0.064 ns
     - +0.049 ns (``in_valid`` to ``u_control.cubes_left[5]``, func, slow)
   * - hold slack, worst
     - +0.042 ns
     - +0.034 ns (a scan path inside the lane, fast); at an output +0.061 ns
   * - cell area
     - 400,977 um2
     - 410,865 um2 (+9,888 um2, of which the spares and their ties 8,525 um2)
   * - placed cells
     - 26,533
     - 27,137
   * - utilization (sign-off's figure)
     - 83.1%
     - 83.7%
   * - power on the workload
     - 70.6 mW
     - 71.7 mW
   * - port skew, slow
     - 0.139 ns
     - 0.183 ns
   * - IR drop, worst rail
     - 0.057%
     - 0.057%

``equiv`` and ``rtl`` pass with the spares in the final netlist and not in the synthesized
one, as the trial in the design plan found. The stricter antenna deck (the edited copy of
the kit's deck described in ``runs/checks.rst``, KLayout, two threads, 19:33 to 19:37 UTC)
on the new lane GDS reports no gate over 200, where the release 1.0 lane had 16 polygons
over 200 and 6 over 220.

The lane's ECO was run once more at 21:29 UTC with the same scripts. Its database and GDS
are those that the tops with spares read, and the GDS's bytes differ from the one signed off
above, so the top's LVS check found no sign-off of it. ``signoff run signoff/cte_lane.toml
-j 4 --record`` on it (23:58 UTC on 2026-12-25 to 00:12 UTC on 2026-12-26, at ``95d294d``
with the lane's flow files unchanged since): SIGNOFF PASS, 29 checks, with the same figures
as above (setup +0.049 ns, hold +0.034 ns, cell area 410,865 um2, power 71.7 mW); these are
the lane's rows of ``runs/signoff.csv`` since ``f8f98df``.
