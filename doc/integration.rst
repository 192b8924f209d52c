Fennimore-CTE integration notes
===============================

Fennimore-CTE (``cte_top``) is delivered as a hardened block of about 3540 x 2720 um with
four placed copies of the hardened lane ``cte_lane`` inside. It sits between the range FFT
on its west edge, the Doppler FFT on its east edge, and the detector and the APB bus on its
north edge. Clocks, resets and scan enter on the south edge. These notes give what the chip
team must provide around it. The port behaviour and the register map are in the interface
specification, and the floorplan and budgets in the design plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - pin
     - requirement
   * - ``clk``
     - 100 MHz core clock, 0.3 ns setup and 0.05 ns hold uncertainty, running during reset
   * - ``pclk``
     - 50 MHz APB clock, asynchronous to ``clk``, 0.6 ns uncertainty, running during reset
   * - ``rst_n``
     - active low, asynchronous assertion, low for at least 200 ns (20 ``clk`` cycles)
   * - ``presetn``
     - active low, asynchronous assertion, low for at least 200 ns (10 ``pclk`` cycles)

Both resets are synchronized inside the block, so they may be released at any time. Either
can be asserted alone. An APB reset alone leaves a run going, and a core reset alone ends
it and shows as STATUS.CORE_RESET. After a core reset, software must wait for
STATUS.CORE_RESET to read 0 before it writes START, or the START ends with ``apb_pslverr``.

The range FFT and the Doppler FFT must be reset with the core, from the same ``rst_n`` or a
reset that covers it. The block counts cube boundaries from the start of a run and has no
frame marker, so a range FFT that keeps a part of a chirp across a core reset shifts every
later row. ``rst_n`` must then also be long enough for both FFTs.

Range FFT
---------

Rows are taken over ``rfft_valid`` and ``rfft_ready``. ``rfft_ready`` never depends on
``rfft_valid`` in the same cycle, and it is 0 outside a run. The first row beat taken after
a START must be chirp 0, range bins 0 to 3 of a cube. The range FFT receives ``rfft_ready``
with 3.5 ns of the cycle left and must present ``rfft_valid`` and ``rfft_data`` within
3.5 ns of the clock edge.

Doppler FFT contract
--------------------

Columns leave over ``col_valid`` and ``col_ready``. ``col_valid`` and ``col_data`` hold
until taken. Bins come back over ``bin_valid`` alone, without a ready.

* Exactly one bin beat for every column beat, in column order, with the same beat for all
  four lanes.
* Any latency from 0 cycles (the bin beat in the cycle of its column's handshake) upwards,
  and the latency may vary.
* At most 1,023 column beats outstanding.
* A bin beat with no column outstanding is dropped. This covers bins that were in flight
  across a core reset.
* A run ends only when every column has its bin beat, so a Doppler FFT that stops
  answering keeps the block busy until a core reset.

Both directions have a 4.0 ns budget outside the block at the east pins.

Detector and APB
----------------

The detector stream has no ready, so the detector must take a beat in every cycle with
``det_valid``, with 5.5 ns of the cycle outside the block. APB is the usual two-phase
protocol with ``apb_pready`` and ``apb_pslverr`` and 9 ns outside the block each way on
``pclk``. START, STOP and noise-floor reads insert wait states while they cross to the
core, at most 16 ``pclk`` cycles while the core is out of reset. ``apb_irq`` is a level
that stays high until STATUS.DONE is cleared or START is written.

A run is started by writing FRAMES, ALPHA and IRQ_ENABLE and then CTRL.START, and it ends
with STATUS.DONE and the interrupt. The noise floor of every range bin is final when DONE
reads 1.

Scan and test
-------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - pin
     - use
   * - ``scan_en``
     - 1 to shift, also the test enable of every clock gate, 0 in functional use
   * - ``test_mode``
     - 1 in scan, bypasses both reset synchronizers, 0 in functional use
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - 21 chains. Bits ``4*i+3`` to ``4*i`` are lane ``i``, bits 19 to 16 the top's
       ``clk`` chains, bit 20 the top's ``pclk`` chain.

In the shift mode both clocks run at 25 MHz (40 ns), with 10 ns outside the block on the
scan pins. In test mode the resets come straight from their pins.

Lane constraints
----------------

The lane has one constraint set, used for all four instances at R0 and MX. Its port
budgets were set by the lane farthest from each edge, so each instance meets them wherever
it stands. Flat timing with extracted parasitics over both levels checks all four contexts
with that one set. The top is timed against the lane's Liberty views and its abstract, and
its own flops are balanced to the lane's clock latency from those views.

Power
-----

The block's supply pins are the TopMetal2 straps of VDD and VSS across the whole die, to
be joined by the chip grid from above. The static drop inside the block is held to 3% per
rail, 1.5% in the lanes and 1.5% at the top, measured from those pins.

Hand-off views
--------------

The Makefile builds these for both levels from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - content
   * - GDS
     - final layout of ``cte_lane`` and ``cte_top``
   * - LEF
     - abstract of ``cte_lane`` (used by the top) and of ``cte_top``
   * - Liberty
     - timing views of both levels, one file per corner (slow and fast)
   * - netlist
     - final Verilog of both levels
   * - SPEF
     - extracted parasitics of both levels, one file per corner
   * - SDC
     - constraints of both levels by mode (``func`` and ``shift``)

Timing figures that rest on the SRAM's abstract or on typical-only views are marked as
estimates where they are reported.
