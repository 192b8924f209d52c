Project checks: first runs
==========================

Three checks stand beside sign-off: a four-state reset simulation of the RTL, a scan flush
through every chain of the netlists, and the idle power of the top against its workload.
They are the make targets ``four-state``, ``scan-flush`` and ``idle-power``, and
``check-bad-inputs`` runs each of them once on a bad input, where it must fail with the line
shown below. The netlists are the final ones where they exist and the placed ones until then.
These first runs used the placed netlists of both levels (``3_place.odb``), written to
Verilog by ``scripts/write_netlist.tcl``.

Four-state reset
----------------

``scripts/four_state.sh`` builds ``cte_top`` in Icarus Verilog 13 with a harness of its own,
``scripts/four_state_tb.sv``. The SRAMs use the kit's functional model and the clock gates
use the kit's cell model with its UDPs, both of which Icarus runs as they are. Every input
is held at a known value, and both resets are asserted together for exactly their minimum
lengths (200 ns, that is 20 ``clk`` and 10 ``pclk`` cycles). The harness then runs 400
``clk`` cycles with two APB reads, and samples the control outputs on every falling edge of
either clock from the release on. A control output that is X or Z in any sample fails the
check. Data outputs are only reported, since they may be unknown until their first valid beat.

.. list-table::
   :header-rows: 1

   * - outputs
     - result
   * - ``rfft_ready``, ``col_valid``, ``det_valid``, ``apb_pready``, ``apb_pslverr``,
       ``apb_irq``, and ``in_ready``, ``out_valid``, ``mag_valid``, ``ctl_busy``,
       ``ctl_done`` of each lane (26 in all)
     - known in all 615 samples, PASS
   * - ``col_data``, ``det_mag``, ``det_floor``, the lanes' ``out_data`` and ``mag_data``
     - unknown in every bit (no valid beat in the run)
   * - ``det_range``, ``det_doppler``, ``apb_prdata``, ``scan_out``
     - known

The check takes under a second.

Scan flush
----------

``scripts/scan_flush.sh`` simulates the lane netlist alone, and the top netlist with the
lane netlist in its four instances. We use Verilator with cell models that Yosys writes from
the typical Liberty file (``scripts/cell_models.py``) and our own model of the clock gates,
which Yosys leaves out (``scripts/scan_cells.v``). In Verilator every flop takes its input
from the values before the clock edge, however many tree buffers of zero delay stand in
front of it. The kit's own models in Icarus are known to lose bits behind a clock tree,
because a flop behind more buffers then sees its neighbour's new value.

The length of each chain comes from the netlist. ``scripts/scan_chains.py`` traces every
``scan_out`` bit back through buffers, inverters and scan flops to a ``scan_in`` bit, and at
the top through each lane's chain in the lane netlist. A chain that ends on the wrong input,
passes through other logic or holds no flop fails the check. The traced lengths agree with
the chain report of the flow (FLW-0913).

The harness (``scripts/scan_flush_tb.sv``) starts from a random state with ``scan_en`` and
``test_mode`` high and both clocks at 40 ns. Each chain is fed ``0011`` repeated, with a
marker at bit 40 (``1111``, the chain number in eight bits, ``1111``). After exactly the
traced length, 96 bits must come out as they went in, and the whole pattern must not appear
at any shorter latency.

.. list-table::
   :header-rows: 1

   * - netlists
     - chains
     - flops
     - result
     - time
   * - lane, placed
     - 4 (664, 665, 664, 665)
     - 2,658
     - PASS
     - 21 s
   * - top and lane, placed
     - 21 (16 through the lanes, 1176, 1177, 1177, 1177 on ``clk``, 106 on ``pclk``)
     - 15,445
     - PASS
     - 99 s
   * - top after clock tree synthesis (``4_cts.odb``), lane placed
     - 21, as above
     - 15,445
     - PASS
     - 80 s

The last row shows that the flush passes behind the top's clock tree.

Idle power
----------

``scripts/idle_power.sh`` runs the testbench on the netlists in Verilator, built with the
same cell models, and ``scripts/idle_power_dump.sv`` around it dumps SAIF of ``tb.dut``. The
bench itself writes no file. A plain run of ``+test=idle`` and of ``+test=workload`` must
print BENCH PASS and gives the windows from its FIGURE lines (``idle_start_ns`` to
``idle_end_ns``, ``load_start_ns`` to ``load_end_ns``). Verilator counts a SAIF from time 0
even when the dump starts later, so each window is taken as the difference of two dumps
from time 0, one to each end of the window (``scripts/saif_window.py``). OpenSTA then reads
the typical Liberty files, both netlists linked flat and each window's activity, and
reports power by group (``scripts/idle_power.tcl``). Standard-cell power is the total less
the SRAM macros, which are reported apart. At least 95% of the pins must have activity,
and the idle figure must be at most 15% of the workload figure. There are no
parasitics yet, so wires add nothing to the switching power.

.. list-table::
   :header-rows: 1

   * - netlists
     - window
     - standard cells (mW)
     - of which clock cells (mW)
     - SRAM macros (mW)
   * - placed
     - idle, 3,645 to 33,645 ns
     - 1.974
     - 0.142
     - 0.010
   * - placed
     - workload, 10,885 to 46,725 ns
     - 92.621
     - 3.094
     - 148.127
   * - top after clock tree synthesis, lane placed
     - idle
     - 9.583
     - 7.750
     - 0.010
   * - top after clock tree synthesis, lane placed
     - workload
     - 113.154
     - 20.638
     - 148.127

On the placed netlists idle power is 2.1% of the workload's, a PASS. The placed netlists
have no clock tree, though, and the tree is most of idle power. With the top's tree alone
the ratio is already 8.5%. About 7.1 mW of the idle figure is in the tree's ``sg13g2_buf_16``
cells, 2.2 mW in its 1,313 buffers and 4.9 mW in the 286 delay buffers that balance its
latency, and all of them run on the free clock. The lanes' trees and the wires will raise
the ratio further, so the final figure should be watched closely.

The first run takes about 5 minutes, 3.5 of them for the Verilator build. The build is
kept while the netlists are unchanged, and a run then takes under 2 minutes. The bench is
built with ``CTE_CORDIC_ITERATIONS`` set to the lane RTL's default (8, or
``CORDIC_ITERATIONS`` when given), since the netlists do not carry it.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - line printed
   * - four-state
     - ``tests/cases/four_state_lost_reset.patch``: ``col_valid`` loses its reset in a copy of
       ``cte_top_column.sv``
     - ``FOUR-STATE FAIL: 1 of 26 control outputs unknown after reset``, after
       ``unknown col_valid = x at 210.0 ns (clk)``
   * - scan flush
     - ``tests/cases/scan_flush_swapped_inputs.sed``: the lane's ``scan_in[0]`` and
       ``scan_in[1]`` pins swapped
     - ``chain 0: starts at scan_in[1], expected scan_in[0]`` from the trace, then
       ``SCAN-FLUSH FAIL: 2 of 4 chains``
   * - scan flush
     - ``tests/cases/scan_flush_enable_low.sed``: the first flop of lane chain 2 with its
       scan enable tied low, which the trace cannot see
     - ``chain 2: FAIL, 664 flops traced, pattern out after -1 cycles, 49 of 96 bits wrong``,
       then ``SCAN-FLUSH FAIL: 1 of 4 chains``
   * - idle power
     - the workload window's SAIF given as the idle activity (``--idle-saif``)
     - ``IDLE-POWER FAIL: idle 92.621 mW is 100.0% of the workload's 92.621 mW``

A missing tool, file or netlist, a netlist line that the tracer cannot read, a run that
does not pass and an activity file that OpenSTA cannot read all fail the checks as well.
``check-bad-inputs`` takes about 70 seconds.
