Design review
=============

The architecture was reviewed before design work by reviewers who had no part in it and
worked concrete cases through it against the requirements. Rows 1 to 10 are the faults
they showed, each by a failing case. Rows 11 to 13 are further failing cases that held
against the architecture and are fixed by the rules of the interface specification. The
bank mapping, both rotations, the magnitude and sum widths, the 4-cycle column latency,
the SRAM read path and the lane and top port budgets were recomputed in the review and
held.

Bench runs are named by their plusargs. Runs with the Doppler FFT model are repeated at
``+doppler_latency=0`` and ``+doppler_latency=40``, and the bench is built once more at
``CORDIC_ITERATIONS`` 8 and once at 14.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The start request was a toggle left at 1 after a START. A core reset alone cleared
       the core's copy, and two cycles after release the core saw an edge and started a
       run that nobody wrote. An APB reset alone flipped the toggle back in mid-run.
     - high
     - Start, stop, done and noise-floor reads are four-phase levels. Each side clears its
       own half, and every edge detector is loaded from the synchronized level during its
       reset and two cycles after.
     - ``+test=reset_core``: ``rst_n`` alone at minimum length after one and after two
       runs, then 2,000 cycles with ``rfft_ready`` low and no run.
       ``+test=reset_apb``: ``presetn`` alone in mid-run, exactly F cubes follow.
   * - 2
     - Bins still in the Doppler FFT when ``rst_n`` alone fell were counted after release as
       the next run's first cells, shifting every later range, Doppler and noise-floor
       index. Done also came before the last cells were back.
     - high
     - A counter of column beats sent less bin beats passed drops bins with no column
       outstanding and is cleared by the core reset. Done waits for the lanes, a zero
       counter and the last cell past the noise floor and detector register.
     - ``+test=reset_core``: ``rst_n`` alone in each beat of a column with the Doppler model
       answering across the reset, then a run whose first detector beat is range 0,
       Doppler 0. ``+test=idle``: bins while idle give no ``det_valid``.
       ``+test=workload``: NF[63] read at the interrupt equals the model.
   * - 3
     - A FRAMES write in the transfer after START landed while the core was still taking
       the value, mixing old and new bits. A second START within 100 ns reached busy
       lanes.
     - high
     - The core takes FRAMES and ALPHA before it acknowledges, and the START transfer
       waits for that. While BUSY, START, FRAMES and ALPHA writes end with
       ``apb_pslverr``.
     - ``+test=apb``: FRAMES and ALPHA written with every bit changing right after START,
       swept over the ``pclk`` phase, and START during a run. Top assertion that
       ``ctl_start`` never meets a busy lane.
   * - 4
     - A half made readable by the last row's SRAM write started reading two cycles late
       (513 cycles a cube), and a registered credit count gave four beats in five cycles
       (640 cycles a cube).
     - high
     - A half becomes readable on the last row's handshake at the lane pins and writable
       the cycle after its last read address. The output FIFO holds one beat more than
       the read pipeline and a pop returns its credit in the same cycle.
     - ``+test=workload``: eight cubes back to back, ``rfft_ready`` and ``col_valid`` high
       after cube 0, ``FIGURE cube_cycles`` 512 and ``FIGURE col_latency`` 4.
   * - 5
     - East of the east lane's pins a 143 um strip had to carry about 580 nets on 596
       tracks of Metal3 and Metal5, 97% before the grid's via stacks took a quarter.
     - high
     - Strips sized by their worst bus cut, 260 um each, with east pins on Metal3 and
       Metal5 and west and east margins that keep 1.3:1.
     - Top global route with the lane abstract: no overflow, every pin placed. CI
       floorplan check of the strip widths.
   * - 6
     - Top tree 2.5 ns and lane tree 2.4 ns gave 4.9 ns, and 5.145 ns with the 5% late
       derate, over the 5.1 ns limit before any skew.
     - high
     - Budget the latest sink with the derate, 2.35 ns top and 2.25 ns lane (4.83 ns
       derated), with the top's flops balanced to the lanes'.
     - Insertion script on flat timing at slow in all four contexts.
   * - 7
     - Busy and done crossed in separate synchronizers, so STATUS right after START showed
       the old DONE, and at the end of a run BUSY and DONE could read both 0 or both 1.
     - medium
     - BUSY is a ``pclk`` flag set when START ends. One done event clears BUSY and sets DONE
       in the same cycle, and START clears DONE and the interrupt.
     - ``+test=apb``: STATUS in the transfer after START reads BUSY 1, DONE 0, and over a
       sweep of the done phase BUSY and DONE never read equal between two STARTs.
   * - 8
     - The top counted bins at its bin stage and delayed the indices by a copy of the
       CORDIC latency, so a lane rebuilt at another iteration count shifted every index.
     - medium
     - Indices are counted from ``u_lane0``'s ``mag_valid`` at the adder input, and an
       assertion checks that the four ``mag_valid`` are equal.
     - ``+test=workload`` in the builds at ``CORDIC_ITERATIONS`` 8 and 14, every beat's
       indices and floor against the model.
   * - 9
     - The halos of SRAMs at the core's edges lie outside the core, so a 1681 x 1101 um
       lane had 0.751 mm2 placeable and 49.9% utilization instead of 53%.
     - medium
     - Placeable area is the core less the SRAMs and the parts of their halos inside it.
       The band becomes 285 um (1681 x 1076 um, 52.9%), derived again from synthesis.
     - CI floorplan check reports the lane's starting utilization by that definition.
       Lane placement run.
   * - 10
     - An SRAM clock 0.5 ns ahead of the flops left the address, data and enable inputs
       about 0.4 ns short of their 0.85 to 1.38 ns hold at slow, on all 224 switching
       SRAM inputs of a lane.
     - medium
     - SRAM clocks at least 1.0 ns ahead at slow, hold buffers planned on those nets with
       room at the band's edges.
     - Lane placement run after the clock tree: hold on every SRAM input at slow and fast,
       before repair.
   * - 11
     - An APB reset during a run cleared BUSY while the core kept running, so a second
       START was accepted in mid-cube.
     - high
     - While ``presetn`` is low and for 3 ``pclk`` cycles after, BUSY is loaded from the
       synchronized ``run_busy`` and ``apb_pready`` stays low.
     - ``+test=reset_apb``: ``presetn`` alone in mid-run, STATUS then reads BUSY 1, START
       gets ``apb_pslverr``, exactly F cubes come out. ``+test=reset_both``.
   * - 12
     - A STOP between cubes, or before any row, never produced done, so BUSY stayed at 1.
     - high
     - A STOP while no row of the current cube has been taken ends the run at once. Done
       is raised from a state, which also covers runs of zero cubes.
     - ``+test=review``: STOP before any row, STOP between cubes and FRAMES = 0, each ending
       with BUSY 0 and DONE 1.
   * - 13
     - An APB reset during a START transfer changed FRAMES and ALPHA while the core was
       taking them.
     - high
     - Transfer registers that ``presetn`` does not clear and that change only on an
       accepted START write. The noise-floor read hold register is likewise not cleared
       by ``rst_n``.
     - ``+test=reset_apb``: ``presetn`` in each ``pclk`` cycle of a START transfer, the run
       either uses the written values or does not start. ``+test=reset_core``: ``rst_n``
       during NF reads.
