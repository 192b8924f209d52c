Fennimore-CTE integration notes
===============================

Fennimore-CTE (``cte_top``) is a hardened block of 3642.72 x 2801.92 um. It holds four
placed copies of the hardened lane ``cte_lane`` in a 2 x 2 array, and the top's own logic
in a strip along the north edge and another along the south edge. It sits between the
range FFT on its west edge and the Doppler FFT on its east edge, with the detector and the
APB bus on its north edge. Clocks, resets and the test pins enter on the south edge. These
notes give what the chip must provide around the block. Port behaviour and the register
map are in the interface specification (*Fennimore-CTE interface*), and the floorplan,
clocking and the arithmetic of the budgets in the design plan (*Fennimore-CTE design
plan*).

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
     - lower left, upper right (um)
   * - ``u_lane0``
     - north-west
     - R0
     - (95.52, 1375.96), (1796.64, 2441.92)
   * - ``u_lane1``
     - north-east
     - R0
     - (1846.56, 1375.96), (3547.68, 2441.92)
   * - ``u_lane2``
     - south-west
     - MX
     - (95.52, 260.00), (1796.64, 1325.96)
   * - ``u_lane3``
     - south-east
     - MX
     - (1846.56, 260.00), (3547.68, 1325.96)

The north strip is 360 um high and the south strip 260 um. The channels between the lanes
are 49.92 um (vertical) and 50.00 um (horizontal) wide. Each lane has its pins on the edge
that faces its strip, so the north lanes take rows, columns and bins from the north strip
and the south lanes from the south strip. Signals are routed on Metal1 to Metal5 at both
levels, and the supply grid takes TopMetal1 and TopMetal2.

Pins
----

Signal pins are 0.20 x 0.72 um on Metal2 and Metal4 along the north and south edges, and
0.72 x 0.20 um on Metal3 and Metal5 along the west and east edges. Positions below are
taken from the final database and measured from the die's lower left corner. The buses of
the north lanes (bits of lanes 0 and 1) sit at the height of the north strip, and those of
the south lanes (lanes 2 and 3) at the height of the south strip.

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 42

   * - edge
     - pins
     - layers
     - position (um)
   * - west
     - ``rfft_valid``, ``rfft_ready``
     - Metal5
     - y = 2480.10 and 2479.26
   * - west
     - ``rfft_data[255:0]`` (lanes 0, 1)
     - Metal3, Metal5
     - y = 2447.3 to 2628.8
   * - west
     - ``rfft_data[511:256]`` (lanes 2, 3)
     - Metal3, Metal5
     - y = 87.8 to 254.9
   * - east
     - ``col_valid``, ``col_ready``, ``bin_valid``
     - Metal3, Metal3, Metal5
     - y = 2690.94, 2735.46 and 2601.90
   * - east
     - ``col_data[255:0]``, ``bin_data[319:0]`` (lanes 0, 1)
     - Metal3, Metal5
     - y = 2447.3 to 2764.9
   * - east
     - ``col_data[511:256]``, ``bin_data[639:320]`` (lanes 2, 3)
     - Metal3, Metal5
     - y = 5.5 to 254.9
   * - north
     - ``det_*`` and ``apb_*``, 209 pins
     - Metal2 (6 ``det_*`` pins on Metal4)
     - x = 1422.2 to 2221.0
   * - south
     - ``clk``, ``scan_en``, ``pclk``, ``rst_n``, ``test_mode``, ``presetn``
     - Metal2
     - x = 1692.00, 1692.96, 1760.16, 1863.84, 1864.80 and 1869.60
   * - south
     - ``scan_in[20:0]``, ``scan_out[20:0]``
     - Metal2
     - x = 1671.8 to 1970.4

The pin regions are set in ``flow/cte_top/pins.tcl`` by edge and strip, and the placer
picks the track within them, so positions can move by some microns after a rebuild. The
list above was read with OpenROAD (``-threads 2``) from ``build/cte_top/eco/6_final.odb``.

Supply
------

VDD and VSS are brought out as 37 horizontal TopMetal2 straps each, 2.2 um wide and
3627.36 um long (x = 7.68 to 3635.04), at a pitch of 75.6 um a net. VSS straps are
centred at y = 21.2 + 75.6 k and VDD straps at y = 59.0 + 75.6 k (k = 0 to 36).
TopMetal2 is the kit's top metal, so the chip's grid joins the straps on TopMetal2 at their
ends, 7.68 um inside the west and east edges, at the same pitch and offset. No other chip
wiring may cross the block on TopMetal1 or TopMetal2. Inside the block the TopMetal2 straps
feed TopMetal1 straps in the strips and the lanes' own TopMetal1 straps where they cross
(``flow/cte_top/pdn.tcl``). The static drop
from these straps is held to the specification's 3% per rail, shared out as 1.5% in the
lanes and 1.5% at the top. Sign-off measured 0.312% (VSS) and 0.168% (VDD) at the top and
0.062% (VDD) and 0.045% (VSS) in the lane.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - pin
     - requirement
   * - ``clk``
     - 100 MHz core clock (10 ns), 0.3 ns setup and 0.05 ns hold uncertainty, running
       during reset
   * - ``pclk``
     - 50 MHz APB clock (20 ns), asynchronous to ``clk``, 0.6 ns uncertainty, running
       during reset
   * - ``rst_n``
     - core reset, active low, asserted asynchronously, low for at least 200 ns
       (20 ``clk`` cycles)
   * - ``presetn``
     - APB reset, active low, asserted asynchronously, low for at least 200 ns
       (10 ``pclk`` cycles)

Both resets are released through a synchronizer inside the block, so they may be released
at any time, and one system reset of 200 ns serves both. Either can be asserted alone. An
APB reset alone leaves a run going. A core reset alone ends the run and shows as
STATUS.CORE_RESET, and software must wait for CORE_RESET to read 0 before it writes START,
or the START ends with ``apb_pslverr``. The range FFT and the Doppler FFT must be reset
with the core, from ``rst_n`` or a reset that covers it, because the block counts cube
boundaries from the start of a run and has no frame marker. ``rst_n`` must then also be
long enough for both FFTs.

The clock is 4.071 ns late at the latest sink
(``u_lane1/u_magnitude.g_word[1].u_cordic.sample_i[17]``), and at most 4.005 ns at the top's
own flops, at the slow corner with the 5% late derate, against the specification's 5.1 ns
from the pin (fast corner 1.812 ns). These figures come from ``make clock-insertion`` on
the final views of both levels with spares and their extracted parasitics (databases of
``f8f98df``, run record *Project checks on the final netlists*, section Checks on the build with spares).

Port budgets
------------

The block was closed to the budgets below in both modes, with a ``sg13g2_buf_4`` driving
every input and 10 fF on every output. Every budget is the time allowed outside the block
and counts from the mean clock arrival at the block's registers, not from the ``clk`` pin.
For example, ``rfft_data`` must be valid 3.5 ns after the clock edge as the block's
registers see it. The chip's clock tree should therefore clock the neighbours' registers
at the same time as the block's, and any difference comes out of the budget. Hold was
closed with 0 ns outside on every port.

.. list-table::
   :header-rows: 1
   :widths: 44 8 10 12 26

   * - ports
     - dir
     - clock
     - outside (ns)
     - neighbour
   * - ``rfft_valid``, ``rfft_data``
     - in
     - ``clk``
     - 3.5
     - range FFT, west
   * - ``rfft_ready``
     - out
     - ``clk``
     - 3.5
     - range FFT, west
   * - ``col_valid``, ``col_data``
     - out
     - ``clk``
     - 4.0
     - Doppler FFT, east
   * - ``col_ready``, ``bin_valid``, ``bin_data``
     - in
     - ``clk``
     - 4.0
     - Doppler FFT, east
   * - ``det_*``
     - out
     - ``clk``
     - 5.5
     - detector, north
   * - ``apb_*``
     - both
     - ``pclk``
     - 9.0
     - APB bus, north
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - both
     - ``clk``
     - 2.5 (``func``), 10.0 (``shift``)
     - tester, south
   * - ``scan_in[20]``, ``scan_out[20]``
     - both
     - ``pclk``
     - 5.0 (``func``), 10.0 (``shift``)
     - tester, south
   * - ``rst_n``, ``presetn``
     - in
     - none
     - at most 10.0 from the pin to the registers it reaches, no hold check
     - reset controller

The constraints are ``constraints/cte_top_func.sdc`` and ``constraints/cte_top_shift.sdc``,
with 5% early and late derates. The functional ports keep their budgets in the ``shift``
mode, so the views of both modes agree. The crossings between ``clk`` and ``pclk`` are all
synchronized inside the block and are bounded by one core cycle.

Interfaces
----------

Range FFT
~~~~~~~~~

Rows are taken over ``rfft_valid`` and ``rfft_ready``. ``rfft_ready`` never depends on
``rfft_valid`` in the same cycle, and it is 0 outside a run. The first row beat taken after
a START must be chirp 0, range bins 0 to 3 of a cube.

Doppler FFT
~~~~~~~~~~~

Columns leave over ``col_valid`` and ``col_ready``. ``col_valid`` and ``col_data`` hold
until taken. Bins come back over ``bin_valid`` alone, without a ready. The Doppler FFT must
keep to these rules:

* Exactly one bin beat for every column beat, in column order, with the same beat for all
  four lanes.
* Any latency from 0 cycles (the bin beat in the cycle of its column's handshake) upwards,
  and the latency may vary.
* At most 1,023 column beats outstanding.

A bin beat with no column outstanding is dropped, which covers bins that were in flight
across a core reset. A run ends only when every column has its bin beat, so a Doppler FFT
that stops answering keeps the block busy until a core reset.

Detector and APB
~~~~~~~~~~~~~~~~

The detector stream has no ready, so the detector must take a beat in every cycle with
``det_valid``. APB is the usual two-phase protocol with ``apb_pready`` and
``apb_pslverr``. START, STOP and noise-floor reads that are not refused insert wait states
while they cross to the core, at most 16 ``pclk`` cycles while the core is out of reset.
``apb_irq`` is a level that stays high until STATUS.DONE is cleared or START is written.

A run is started by writing FRAMES, ALPHA and IRQ_ENABLE and then CTRL.START, and it ends
with STATUS.DONE and the interrupt. The noise floor of every range bin is final when DONE
reads 1.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - pin
     - ``func``
     - ``shift``
   * - ``scan_en``
     - 0
     - 1, also the test enable of every clock gate, so every scan flop is clocked
   * - ``test_mode``
     - 0, resets pass through their synchronizers
     - 1, both synchronizers bypassed, so the resets come straight from their pins
   * - ``clk``, ``pclk``
     - 10 ns and 20 ns
     - both 40 ns (25 MHz)
   * - ``rst_n``, ``presetn``
     - as above
     - held high while shifting, since they reach the flops directly

``scan_en`` and ``test_mode`` are static in each mode and must be tied low, or driven low
by the chip's test controller, in functional use. The flow inserts muxed scan flops and
stitches 21 chains (``flow/common/scan.tcl``). Within each chain the flops are ordered in
a serpentine of horizontal bands four rows high, from the north down in each level's own
coordinates, so that neighbours in a chain are neighbours on the die. A chain never crosses
clock domains and never ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 44

   * - ``scan_in``, ``scan_out`` bits
     - chains
     - clock
     - flops per chain
   * - 0 to 3
     - ``u_lane0``, chains 0 to 3
     - ``clk``
     - 664, 665, 664, 665
   * - 4 to 7
     - ``u_lane1``, chains 0 to 3
     - ``clk``
     - as lane 0
   * - 8 to 11
     - ``u_lane2``, chains 0 to 3
     - ``clk``
     - as lane 0
   * - 12 to 15
     - ``u_lane3``, chains 0 to 3
     - ``clk``
     - as lane 0
   * - 16 to 19
     - top's own flops
     - ``clk``
     - 1176, 1177, 1177, 1177
   * - 20
     - top's own flops
     - ``pclk``
     - 106

That is 15,445 flops in all, and the longest chain takes 1,177 shift cycles to load. The
lengths were traced with ``scripts/scan_chains.py`` on the netlists of both final
databases, and the project's scan flush simulation shifts a pattern through every chain.

Lane abstract and constraints
-----------------------------

The top is built and signed off on the lane's abstract: its LEF (1701.12 x 1065.96 um,
pins on Metal2 and Metal4 along one long edge, supply on TopMetal1), its timing views at
the slow, typical and fast corners, and its GDS. One lane constraint set
(``constraints/cte_lane_func.sdc`` and ``constraints/cte_lane_shift.sdc`` for the two modes)
serves all four instances. Its first port budgets were set by the lane farthest from each
edge, so every instance meets them wherever it stands. They were then set once more from
flat timing of the first set (the design plan, section Port budgets, gives the second set
and the reason of each move; ``runs/rebudget.rst`` the figures), and the lane signs off
with the second set. The timing views were written with that
set and hold for input edges of up to 0.3 ns, which the top gives every lane data input as
its maximum transition. The top's own flops are balanced to the lane's clock latency from
those views.

Flat timing with extracted parasitics over both levels checks all four contexts (``func``
and ``shift`` at the slow and fast corners) with that one set. The run record *Lane port
budgets against flat timing* holds the budget table: for every lane port its direction,
bits, its budget before and after the rebudget (-max / -min, ns), and its worst setup
slack (slow corner) and hold slack (fast corner) in each of ``u_lane0`` to ``u_lane3``
before and after. It is written by ``make budget-table``; the first set's figures are kept
from their run (commit ``afe51e7``) and the second set's come from the current databases.

Power
-----

Power is taken from the testbench's own idle and sustained runs (``+test=idle`` and
``+test=workload``), simulated on the netlists of both final databases, with each run's
activity over its window only. OpenSTA reads the netlists flat, the extracted parasitics of
the top and of the lane (read once for each instance) and the activity, at the slow corner
(1.08 V, 125 C) at which the specification sets its targets. The slow parasitics are the
typical extraction with the capacitance scaled by 1.12, as sign-off's own. Standard cells
are every cell but the SRAMs, and the clock tree is the cells whose outputs all carry a
clock (buffers, inverters and clock gates). The simulation has no delays, so glitch power
is not counted.

.. begin power-report table

.. list-table:: Power by kind at the slow corner (1.08 V, 125 C), mW
   :header-rows: 1

   * - part
     - idle
     - sustained
   * - standard cells, internal
     - 7.195
     - 127.217
   * - standard cells, switching
     - 3.808
     - 81.821
   * - standard cells, leakage
     - 0.152
     - 0.150
   * - standard cells, all
     - 11.155
     - 209.188
   * - of which clock tree
     - 8.931
     - 65.914
   * - SRAMs (16)
     - 0.061
     - 113.126
   * - total
     - 11.216
     - 322.314

.. list-table:: Power by instance at the slow corner (1.08 V, 125 C), mW
   :header-rows: 1

   * - instance
     - idle cells
     - of which clock tree
     - idle SRAMs
     - sustained cells
     - of which clock tree
     - sustained SRAMs
   * - ``u_lane0``
     - 1.544
     - 1.147
     - 0.015
     - 36.805
     - 12.477
     - 28.282
   * - ``u_lane1``
     - 1.544
     - 1.147
     - 0.015
     - 36.842
     - 12.477
     - 28.282
   * - ``u_lane2``
     - 1.544
     - 1.147
     - 0.015
     - 36.928
     - 12.477
     - 28.282
   * - ``u_lane3``
     - 1.544
     - 1.147
     - 0.015
     - 36.993
     - 12.477
     - 28.280
   * - top's own logic
     - 4.978
     - 4.343
     - none
     - 61.620
     - 16.005
     - none
   * - all
     - 11.155
     - 8.931
     - 0.061
     - 209.188
     - 65.914
     - 113.126

.. list-table:: Windows of the bench's runs
   :header-rows: 1

   * - run
     - bench test
     - window (ns)
     - ``clk`` cycles
     - pins with activity
   * - idle
     - ``+test=idle``
     - 3,645 to 33,645
     - 3,000
     - 100.0%
   * - sustained
     - ``+test=workload``
     - 10,885 to 46,725
     - 3,584
     - 100.0%

Idle standard-cell power is 5.3% of the sustained figure, against the specification's limit
of 15%. Every figure above was made by ``make power-report`` at commit ``b90fc70``, on the
netlists of these databases and the parasitics extracted beside them:

* ``build/cte_top/eco/6_final.odb`` (md5 ``94444d7a``)
* ``build/cte_lane/eco/6_final.odb`` (md5 ``f5d0cf4f``)
* ``build/cte_top/eco/6_final.spef`` (md5 ``9486fe41``)
* ``build/cte_lane/eco/6_final.spef`` (md5 ``7a409a79``)

The idle-power check of the same run, at the typical corner, printed ``IDLE-POWER PASS: idle
13.847 mW is 5.6% of the workload's 249.220 mW (limit 15%, typical corner, final top and
final lane netlists, parasitics: top, lanes)``.

.. end power-report table

``make power-report`` runs the idle-power check (``scripts/idle_power.sh``, typical corner)
for the activity and netlists, and then ``scripts/power_report.sh`` at the corner
``POWER_CORNER`` (``slow`` by default). It writes the tables above into these notes, and
fails when the parasitics or the activity cover less than 95% of the design, when a part
draws no power, or when the idle share is over the limit.

Spare cells
-----------

Each level carries spare cells for a metal-only fix (release 1.1; ``make SPARES=0``
rebuilds release 1.0 without them). They
come in groups of ten: two ``sg13g2_inv_2``, a ``sg13g2_nand2_2``, a ``sg13g2_nor2_2``, a
``sg13g2_a21oi_2``, a ``sg13g2_o21ai_1``, a ``sg13g2_mux2_2``, a ``sg13g2_xor2_1`` and two
``sg13g2_sdfrbpq_1`` scan flops. Each spare has its own ``sg13g2_tielo`` beside it, which
holds every input low, so the flops sit in reset. Outputs are open, and the flops' clock pins
are on the clock tree. A fix cuts a spare's inputs from its tie cell and wires them and the
output in metal. The spare flops are not on a scan chain. The spare flops are clocked in
idle, which with the top's clock delay cells raised the idle share from 3.6% to 5.6% at the
typical corner (``make idle-power`` on the databases of ``f8f98df``).

.. list-table::
   :header-rows: 1

   * - level
     - region
     - groups
     - names
   * - ``cte_lane``
     - central band
     - 21
     - ``spare_band_00_*`` to ``spare_band_20_*``
   * - ``cte_lane``
     - corridor north of the band
     - 3
     - ``spare_north_00_*`` to ``spare_north_02_*``
   * - ``cte_lane``
     - corridor south of the band
     - 5
     - ``spare_south_00_*`` to ``spare_south_04_*``
   * - ``cte_top``
     - north strip
     - 16
     - ``spare_north_00_*`` to ``spare_north_15_*``
   * - ``cte_top``
     - south strip
     - 4
     - ``spare_south_00_*`` to ``spare_south_03_*``

A cell's name ends in its kind (``inv0``, ``inv1``, ``nand``, ``nor``, ``aoi``, ``oai``,
``mux``, ``xor``, ``flop0``, ``flop1``), and its tie cell adds ``_tie``. Every lane instance
has the same 290 spares, under its own instance name (``u_lane0/spare_band_04_nand``).
The groups are shown in red below.

.. image:: ../runs/cte_lane_spares.png
   :width: 600

.. image:: ../runs/cte_top_spares.png
   :width: 600

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases under
``build/handoff``, with a manifest.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - content
   * - GDS
     - final layout of ``cte_lane`` and ``cte_top``
   * - LEF
     - abstract of ``cte_lane`` (used by the top) and of ``cte_top``, with the gate area
       (``ANTENNAGATEAREA``) of every input pin and the diffusion area
       (``ANTENNADIFFAREA``) of every output pin, worked out from the layout as the top's
       own copy of the lane abstract does. An output whose diode the level joins above the
       pin's layer, and an input that reaches no gate, gets an area of zero.
   * - Liberty
     - timing views of both levels at the slow, typical and fast corners
   * - netlist
     - final Verilog of both levels
   * - SPEF
     - extracted parasitics of both levels at the three corners
   * - SDC
     - constraints of both levels by mode (``func`` and ``shift``)
   * - flat timing
     - reports of the four contexts of flat timing across both levels

Open items
----------

The block is signed off: both levels give SIGNOFF PASS in their release runs of release 1.1
(commit ``b90fc70``, run record *Release runs*, section Release 1.1), with no pending
sign-off item, and flat timing passes in all four contexts. What stays open outside
sign-off:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - figure
   * - fill and density
     - no metal or active fill is drawn in either level, and sign-off notes that density was
       not checked; the chip's fill step must cover the block and check density
   * - antennas, stricter deck
     - the stricter antenna deck of the sign-off tool's notes finds no gate over 220 on the
       top's GDS with the lanes merged; two gates of the top's logic near its north edge
       reach 200.8 and 203.8, which the notes let stand (release 1.0: three gates inside the
       lane over 220, now mended by diodes at the SRAM inputs)
   * - idle power
     - 5.6% of the workload's power at the typical corner (limit 15%), up from 3.6%: the 272
       spare flops and the top's 129 clock delay cells are clocked in idle
