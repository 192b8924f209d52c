Fennimore-CTE interface
=======================

Fennimore-CTE is the corner-turn engine between the range FFT and the Doppler FFT of a
four-channel radar. Rows of range samples come in on the west edge, are written into a
double-buffered cube per receive channel, and leave on the east edge as chirp columns for
the Doppler FFT. The Doppler bins come back on the east edge, and the engine streams the
four-channel magnitude of every cell, with a noise floor per range bin, to the detector on
the north edge. Control is a small APB register file on its own clock.

The top level is ``cte_top``. It contains four copies of the hardened lane ``cte_lane``
(``u_lane0`` to ``u_lane3``), one per receive channel, and the common logic: row fan-out,
column and bin stages, magnitude adder, noise floor, detector stream and APB. Every lane
carries its own sequencer and the top only starts the lanes, stops them and collects done,
after the logically and physically localized model of control (Controller and Datapath
Trade-offs in Hierarchical RT-Level Synthesis, Section 4, Figure 5(b)).

This document gives what is seen at the ports and registers of both levels. A rule stated
here is the specification's rule, and the testbench and the reference model are written
from it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - used by
   * - ``clk``
     - 10 ns (100 MHz)
     - rows, columns, bins, lanes, magnitude adder, noise floor, detector stream
   * - ``pclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - APB register file

No phase relation between the two clocks may be assumed. In the ``func`` mode ``scan_en`` and ``test_mode`` are 0. In the ``shift`` mode
both clocks run at 40 ns with ``scan_en`` and ``test_mode`` at 1.

Top ports
---------

Every port of ``cte_top`` is listed below. Inputs are sampled and outputs change on the
rising edge of the clock named in the clock column.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 8 50

   * - port
     - dir
     - bits
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``rfft_valid``
     - in
     - 1
     - ``clk``
     - west
     - row beat valid
   * - ``rfft_data``
     - in
     - 512
     - ``clk``
     - west
     - row beat, 128 bits per lane
   * - ``rfft_ready``
     - out
     - 1
     - ``clk``
     - west
     - the four lanes can take a row beat
   * - ``col_valid``
     - out
     - 1
     - ``clk``
     - east
     - column beat valid
   * - ``col_data``
     - out
     - 512
     - ``clk``
     - east
     - column beat, 128 bits per lane
   * - ``col_ready``
     - in
     - 1
     - ``clk``
     - east
     - the Doppler FFT can take a column beat
   * - ``bin_valid``
     - in
     - 1
     - ``clk``
     - east
     - bin beat valid (no ready)
   * - ``bin_data``
     - in
     - 640
     - ``clk``
     - east
     - bin beat, 160 bits per lane
   * - ``det_valid``
     - out
     - 1
     - ``clk``
     - north
     - detector beat valid (no ready)
   * - ``det_mag``
     - out
     - 92
     - ``clk``
     - north
     - four four-lane magnitude sums, 23 bits each
   * - ``det_range``
     - out
     - 6
     - ``clk``
     - north
     - range bin of the beat
   * - ``det_doppler``
     - out
     - 5
     - ``clk``
     - north
     - first Doppler bin of the beat
   * - ``det_floor``
     - out
     - 23
     - ``clk``
     - north
     - noise floor of the range bin, integer part
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - north
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - north
     - APB enable (access phase)
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - north
     - APB write
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - north
     - APB byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - north
     - APB write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - north
     - APB read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - north
     - APB ready
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - north
     - APB error response
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     - north
     - interrupt, level, active high
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - bypasses both reset synchronizers
   * - ``scan_in``
     - in
     - 21
     - both
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 21
     - both
     - south
     - scan chain outputs

``col_data``, ``det_mag``, ``det_range``, ``det_doppler`` and ``det_floor`` carry meaning
only in a cycle in which their valid is 1. ``apb_prdata`` is 0 except in the access phase
of a read that completes in that cycle.

Data formats
------------

A sample is 32 bits, with I in bits 15:0 and Q in bits 31:16, both two's complement. A bin
is 40 bits, with I in bits 19:0 and Q in bits 39:20, both two's complement.

Lane ``i`` owns bits ``128*i +: 128`` of ``rfft_data`` and ``col_data`` and bits
``160*i +: 160`` of ``bin_data``. Word ``j`` (0 to 3) of a lane's slice is at
``32*j +: 32`` for samples and at ``40*j +: 40`` for bins. A magnitude word ``j`` of a lane
is at ``21*j +: 21`` of ``mag_data``, and sum word ``j`` is at ``23*j +: 23`` of
``det_mag``.

A cube is 64 range bins by 32 chirps of one channel, so every stream carries 512 beats a
cube. There is no frame marker on any stream. Beats are counted from the start of a run,
and a beat's position in its cube gives its indices.

.. list-table::
   :header-rows: 1

   * - stream
     - beat ``b`` of a cube (0 to 511)
     - word ``j`` (0 to 3)
   * - rows (``rfft_*``, ``in_*``)
     - chirp ``c = b/16``
     - range bin ``r = 4*(b%16) + j``
   * - columns (``col_*``, ``out_*``)
     - range bin ``r = b/8``
     - chirp ``c = 4*(b%8) + j``
   * - bins (``bin_*``)
     - range bin ``r = b/8``
     - Doppler bin ``4*(b%8) + j``
   * - magnitudes, detector (``mag_*``, ``det_*``)
     - range bin ``r = b/8``
     - Doppler bin ``4*(b%8) + j``

Bins come back in column order, and one bin beat carries the same range bin and Doppler
bins in all four lanes.

Storage in the banks
~~~~~~~~~~~~~~~~~~~~

Each lane has four banks (0 to 3), each one ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` with
port A for writes and port B for reads. The two halves of the double buffer are told apart
by the top address bit. Sample ``(r, c)`` is stored in bank ``(r + c) % 4`` at address
``{half, c[4:0], r[5:2]}``.

A row beat writes one address in all four banks. Its word ``j`` goes to bank
``(j + c) % 4``, so the write data are rotated by ``c % 4``. A column beat reads one
address in each bank. Bank ``k`` reads chirp ``4*(b%8) + ((k - r) mod 4)`` of range bin
``r``, and word ``j`` of the beat comes from bank ``(r + j) % 4``, so the read data are
rotated by ``r % 4``. Every row and every column touches all four banks once, which is
what allows one beat a cycle in each direction.

Normal operation
----------------

Software writes ``FRAMES`` (the number of cubes, F) and ``ALPHA``, and then writes
``CTRL.START``. The START transfer ends once the core has taken both values, and
``STATUS.BUSY`` reads 1 from then on. The lanes take F cubes of rows, send F cubes of
columns, and take the magnitude of F cubes of bins. The top streams 512 detector beats a
cube and updates the noise floor of every range bin once a cube. When the last cell has
passed the noise floor and the detector register, ``STATUS`` changes to BUSY 0 and DONE 1
in one ``pclk`` cycle, and ``apb_irq`` rises if ``IRQ_ENABLE`` is set.

Rows
~~~~

A row beat is taken in a cycle in which ``rfft_valid`` and ``rfft_ready`` are both 1.
``rfft_ready`` is the AND of the four lanes' ``in_ready``, which come from registers and
never depend on ``rfft_valid``. ``rfft_ready`` is 1 only during a run, while every lane has
a half it can write, and only for the F cubes of the run. Rows offered outside a run wait
at the range FFT. The range FFT may change ``rfft_valid`` and ``rfft_data`` freely while
``rfft_ready`` is 0.

Columns
~~~~~~~

A column beat is taken in a cycle in which ``col_valid`` and ``col_ready`` are both 1.
Once ``col_valid`` is 1, ``col_valid`` and ``col_data`` hold their values until that
happens (a core reset aside). ``col_valid`` and ``col_data`` come straight from the
registers of the top's column stage, a two-entry skid buffer that is the only top stage
between a lane and the east edge.

A half becomes readable at the clock edge that ends the handshake of its cube's last row,
and the first column read starts at that edge. With ``col_ready`` held high and the read side
idle, the first column beat appears as follows.

.. list-table::
   :header-rows: 1

   * - rising edge
     - event
   * - 0
     - ends the last row's handshake, and the read sequencer launches the first column address
   * - 1
     - the SRAMs capture the address
   * - 2
     - DOUT capture registers
   * - 3
     - rotated beat in the lane's output register (``out_valid``, ``out_data``)
   * - 4
     - top column stage, so the beat is at ``col_valid`` and ``col_data``

The column-read latency is therefore 4 cycles, against the specification's limit of 7. If
the last row's handshake is in cycle ``t``, the first column beat is at ``col_valid`` in
cycle ``t + 5``. The testbench counts from the cycle after the last row's handshake to that
beat and reports ``FIGURE col_latency``.

Sustained rate
~~~~~~~~~~~~~~

A cube is written in 512 cycles while the previous cube is read in 512 cycles. A half
becomes writable again in the cycle after the last read address of its cube is launched.
With ``rfft_valid`` and ``col_ready`` held at 1, a cube therefore takes exactly 512 cycles,
``rfft_ready`` stays at 1 in every cycle from the run's first row to its last row, and
``col_valid`` stays at 1 in every cycle from the run's first column beat to its last. The
testbench runs eight cubes back to back and reports ``FIGURE cube_cycles``, the mean
interval between the first column beats of consecutive cubes over cubes 1 to 7. It must be
512.

When ``col_ready`` is held low, the column stage fills, the lanes stop reading, and once no
half is writable ``rfft_ready`` falls. No beat is lost or repeated.

Doppler FFT contract
~~~~~~~~~~~~~~~~~~~~

The Doppler FFT returns exactly one bin beat for every column beat, in column order, with
``bin_valid`` high for one cycle per beat. A bin beat may come in the same cycle as its
column beat's handshake (latency 0) or any number of cycles later, and the latency may vary
from beat to beat. There is no ready on the bin stream, so every bin beat is taken.

The top registers ``bin_valid`` and ``bin_data`` at the east pins. A counter holds the
number of column beats sent (``col_valid`` and ``col_ready``) less the bin beats passed to
the lanes. A registered bin beat is passed to the lanes only while that counter is above
zero, and is dropped otherwise. Bins with no column outstanding are therefore dropped,
which covers bins left in the Doppler FFT by a core reset and bins that arrive with no run.
Up to 1,023 column beats may be outstanding. The counter is cleared by the core reset.

A run cannot end while a column beat waits for its bin beat, so a Doppler FFT that never
answers leaves BUSY at 1 until a core reset.

Magnitudes
~~~~~~~~~~

Each lane takes the magnitude of every bin word with a vectoring CORDIC of N stages
(N = ``CORDIC_ITERATIONS``, 8 to 14, 8 by default). The result is bit-true as follows,
where ``>>>`` is an arithmetic shift that rounds towards minus infinity.

* ``x0 = |I|`` with I sign-extended first. The value fits in 20 bits unsigned
  (``|-2**19| = 2**19``).
* ``y0 = Q``, signed.
* For ``i = 0`` to ``N - 1``: if ``y_i >= 0`` then ``x_{i+1} = x_i + (y_i >>> i)`` and
  ``y_{i+1} = y_i - (x_i >>> i)``, otherwise ``x_{i+1} = x_i - (y_i >>> i)`` and
  ``y_{i+1} = y_i + (x_i >>> i)``.
* The magnitude is ``x_N``, 21 bits unsigned. The CORDIC gain (about 1.647) is left in.

The internal x and y are at least 23 bits signed. Over the whole input range ``x_N`` stays
below 1.23 million, well inside 21 bits. For example, I = 3 and Q = 4 give a magnitude of 9
at every N from 8 to 14.

A lane sends one magnitude beat (``mag_valid``, ``mag_data``) for every bin beat that it is
given, in the same order, after a fixed number of cycles. That latency is the same in every
lane and depends on N, and the top does not assume its value.

Sums, indices and noise floor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top adds the four lanes' magnitudes word by word. Sum word ``j`` of a beat is the sum
over the lanes of magnitude word ``j`` and fits in 23 bits unsigned (at most 8,388,604).
The four lanes' ``mag_valid`` are equal in every cycle, which an assertion checks.

The beat index ``b`` of a detector beat is counted from ``u_lane0``'s ``mag_valid`` at the
adder input. It is set to 0 by the core reset and at the start of every run, and it counts
0 to 511 in each cube. The detector beat carries ``det_range = b/8`` and
``det_doppler = 4*(b%8)``, the first Doppler bin of the beat.

The noise floor ``nf[r]`` is kept for each of the 64 range bins as 28 bits, 23 integer and
5 fraction bits, in flip-flops. It is cleared by the core reset only and is kept from one
run to the next. For every cube, let ``S`` be the sum of the 32 four-lane sums of range bin
``r`` (8 beats of 4 words). ``S`` fits in 28 bits, and read as a 23.5 fixed-point number it
is exactly the mean of the 32 sums. After the eighth beat of range bin ``r``:

``nf[r] <= nf[r] + ((S - nf[r]) >>> ALPHA)``

where the difference is taken as a 29-bit signed number and ``ALPHA`` is the value taken at
the start of the run. The result always lies between ``nf[r]`` and ``S`` and needs no
saturation. Each of the 8 detector beats of range bin ``r`` carries
``det_floor = nf[r][27:5]`` as it was before this cube's update.

Detector stream
~~~~~~~~~~~~~~~

``det_valid`` is 1 for one cycle per detector beat and there is no ready, so the detector
must take every beat. A run of F cubes gives exactly ``512*F`` detector beats, in the beat
order above, and no ``det_valid`` appears outside a run.

Lane interface
--------------

Every lane port is on ``clk`` and is driven by or drives the top only. The lane's outputs
``in_ready``, ``out_valid``, ``out_data``, ``mag_valid``, ``mag_data``, ``ctl_busy`` and
``ctl_done`` come straight from registers.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - bits
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset from the top's synchronizer, asynchronous assertion, release on ``clk``
   * - ``in_valid``
     - in
     - 1
     - row beat taken (the top drives ``rfft_valid & rfft_ready``)
   * - ``in_data``
     - in
     - 128
     - row beat, four samples
   * - ``in_ready``
     - out
     - 1
     - the lane can take a row beat
   * - ``out_valid``
     - out
     - 1
     - column beat valid
   * - ``out_data``
     - out
     - 128
     - column beat, four samples in chirp order
   * - ``out_ready``
     - in
     - 1
     - the top's column stage has room (registered at the top)
   * - ``bin_valid``
     - in
     - 1
     - bin beat from the top's bin stage register
   * - ``bin_data``
     - in
     - 160
     - bin beat, four bins
   * - ``mag_valid``
     - out
     - 1
     - magnitude beat valid
   * - ``mag_data``
     - out
     - 84
     - four 21-bit magnitudes
   * - ``ctl_start``
     - in
     - 1
     - one-cycle pulse that starts a run
   * - ``ctl_stop``
     - in
     - 1
     - one-cycle pulse that ends a run early
   * - ``ctl_frames``
     - in
     - 16
     - number of cubes F, taken with ``ctl_start``
   * - ``ctl_busy``
     - out
     - 1
     - a run is in progress
   * - ``ctl_done``
     - out
     - 1
     - the last run has ended and drained
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, tied to 0 in RTL until the chains are stitched

Lane streams
~~~~~~~~~~~~

A row beat is taken in a cycle with ``in_valid`` and ``in_ready`` both 1. Because the top
drives ``in_valid = rfft_valid & rfft_ready``, ``in_valid`` is never 1 while ``in_ready`` is
0, and all four lanes take every row in the same cycle. ``in_ready`` is 1 only while the
lane is busy and a half is writable, and never depends on ``in_valid`` in the same cycle.

A column beat leaves in a cycle with ``out_valid`` and ``out_ready`` both 1. Once
``out_valid`` is 1, ``out_valid`` and ``out_data`` hold until then. The output FIFO holds
one beat more than the read pipeline has in flight, and a pop returns its credit in the
same cycle, so a lane keeps one beat a cycle going while ``out_ready`` stays at 1. The
column stage takes a beat only when all four ``out_valid`` are 1. The four are equal in
every cycle because all lanes see the same rows, starts, stops and ``out_ready``, and an
assertion at the top checks it.

``bin_valid`` and ``bin_data`` come from the top's bin stage register, and the lane
registers them again before the CORDIC. The magnitude latency is fixed and the same in
every lane.

Lane control
~~~~~~~~~~~~

All ``ctl_*`` signals are on ``clk``.

* ``ctl_start`` is a one-cycle pulse, and the lane takes ``ctl_frames`` in that cycle. The
  top never pulses it while any lane's ``ctl_busy`` is 1, which an assertion at the top
  checks.
* ``ctl_busy`` is 1 from the cycle after ``ctl_start`` until the run has ended and drained.
  It is 1 for at least one cycle, even in a run of zero cubes.
* ``ctl_done`` is 1 from the cycle in which ``ctl_busy`` falls until the cycle after the
  next ``ctl_start``. It is 0 after reset. ``ctl_busy`` and ``ctl_done`` are never both 1.
* ``ctl_stop`` is a one-cycle pulse. It is ignored while ``ctl_busy`` is 0.

The write side takes cubes until F cubes have been written or a STOP has ended it. A STOP
in a cycle in which no row of the current cube has been taken, and no row is taken in that
same cycle, ends the write side at once. A STOP after the first row of a cube, or in the
cycle of its first row's handshake, lets that cube finish, so no cube is left half written.
A STOP in the cycle of a cube's last row ends the write side after that cube. F = 0 is a
run of zero cubes.

The run has drained when every written cube has been read and every column beat has been
handed to the top, with the output FIFO empty and nothing in the read pipeline. In that
cycle ``ctl_busy`` falls and ``ctl_done`` rises. This also holds for a run of zero cubes
and for a STOP before any row, where the lane drains at once.

Port A and port B of one bank never access the same address in the same cycle. Writes go
only to a writable half and reads come only from a readable half, and a half is never both,
so the two addresses differ in the half bit. The SRAM has no conflict handling, and the
bank wrapper asserts this rule.

APB registers
-------------

The register file is 32 bits wide on ``pclk``. Address bits 1:0 are ignored. Every access
takes at least two ``pclk`` cycles (setup and access phase), and the slave adds wait states
by holding ``apb_pready`` low in the access phase. ``apb_pslverr`` is meaningful only in the
cycle in which ``apb_pready`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 62

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - CTRL
     - W
     - bit 0 START, bit 1 STOP (write 1 to act), reads 0
   * - 0x004
     - STATUS
     - R, W1C
     - bit 0 BUSY, bit 1 DONE (write 1 to clear), bit 2 CORE_RESET
   * - 0x008
     - FRAMES
     - RW
     - bits 15:0, cubes in a run, reset 0
   * - 0x00C
     - ALPHA
     - RW
     - bits 3:0, noise-floor shift, reset 3
   * - 0x010
     - IRQ_ENABLE
     - RW
     - bit 0, reset 0
   * - 0x100 + 4*r
     - NF[r]
     - R
     - bits 27:0 = ``nf[r]`` (23.5 fixed point), r = 0 to 63

Bits not listed read 0 and ignore writes. ``apb_irq`` is ``DONE & IRQ_ENABLE``. A read of an
unmapped address, or a write to an unmapped address or to NF, ends with ``apb_pslverr`` and
read data 0 and has no effect.

Accesses to STATUS, FRAMES, ALPHA, IRQ_ENABLE and CTRL reads, and CTRL writes that neither
start nor stop a run, complete without wait states. Unmapped accesses, NF writes, and a
START, STOP or NF read that is refused when it is decided also complete without wait
states. Every other START, STOP or NF read crosses to the ``clk`` side and waits for it.
While the core is out of reset, each of them completes within 16 ``pclk`` cycles of the
start of its access phase.

Bus protocol
~~~~~~~~~~~~

The master must follow the AMBA APB protocol (AMBA APB Protocol Specification, Operating
States). An access begins with a setup phase of exactly one cycle, in which ``apb_psel`` is
1 and ``apb_penable`` is 0. The access phase follows in the next cycle with both at 1, and
lasts until the cycle in which ``apb_pready`` is 1. ``apb_paddr`` and ``apb_pwrite``, and
``apb_pwdata`` of a write, must not change from the setup phase to the end of the access
phase. ``apb_penable`` must be 0 in the cycle after ``apb_pready`` was 1, and it is never 1
while ``apb_psel`` is 0. The next access may begin with its setup phase in that cycle, back
to back, or after any number of idle cycles.

The slave decides an access in its setup phase. At the first rising ``pclk`` edge at which
it is idle and sees ``apb_psel`` at 1, it takes the address, the direction and the write
data, makes the write or selects the read data, and starts any request to the ``clk`` side.
``apb_penable`` is not sampled at all. An access without wait states therefore sees
``apb_pready`` at 1 in the first cycle of its access phase and takes exactly two cycles, as
in this pair of accesses back to back:

.. list-table::
   :header-rows: 1

   * - cycle
     - ``apb_psel``
     - ``apb_penable``
     - ``apb_pready``
     - slave
   * - 1
     - 1
     - 0
     - 0
     - decides access A at the end of the cycle
   * - 2
     - 1
     - 1
     - 1
     - access A completes
   * - 3
     - 1
     - 0
     - 0
     - decides access B
   * - 4
     - 1
     - 1
     - 1
     - access B completes

``apb_pready`` is 1 in exactly one cycle of every access, the last of its access phase, and
0 at all other times. The testbench checks every rule of this section at every ``pclk``
edge outside the APB reset, and its ``apb`` run makes 200 register accesses back to back
and 200 with up to three idle cycles between them.

A master that breaks the protocol gets the following results. Each was seen in the
testbench's ``apb`` run with the fault made once by the master (plusarg ``apb_fault``), on
a FRAMES read or write or on an NF read, and FRAMES was read back right after it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - result
   * - ``apb_psel`` and ``apb_penable`` rise together, with no setup phase
     - The first cycle is taken as the setup phase. The access completes one cycle late,
       as with one wait state, and returns the right data.
   * - setup phase held for two cycles
     - The access is decided at the first edge, with ``apb_pready`` at 1 and the read
       data on ``apb_prdata`` in the second setup cycle, and is decided again once the
       idle slave sees ``apb_psel`` still at 1. It completes two cycles late.
   * - ``apb_penable`` and ``apb_psel`` held for one cycle after ``apb_pready``
     - The slave decides the same access again. Its second ``apb_pready`` comes in the
       next cycle, which is the setup phase of the following access.
   * - ``apb_paddr`` changed in the access phase of a read (FRAMES to ALPHA)
     - The slave returns the register of the setup phase.
   * - ``apb_pwrite`` raised in the access phase of a read
     - The slave makes the read of the setup phase and writes nothing.
   * - ``apb_pwdata`` changed in the access phase of a write
     - The value of the setup phase is written.
   * - ``apb_penable`` dropped for one cycle in the wait states of an NF read
     - No effect. The read completes with the right data.
   * - ``apb_psel`` and ``apb_penable`` dropped in the wait states of an NF read
     - The request to the ``clk`` side goes on, and its completion is taken by the next
       access. The FRAMES read that followed took two wait states and returned 0, the
       value of the NF entry, instead of FRAMES.
   * - ``apb_penable`` at 1 while ``apb_psel`` is 0
     - Ignored.

Register accesses
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - access
     - result
   * - CTRL write, START = 1, BUSY = 0
     - DONE and ``apb_irq`` clear, FRAMES and ALPHA are copied for the core, the transfer
       waits until the core has taken them and started, then ends OKAY with BUSY = 1.
       The STOP bit is ignored.
   * - CTRL write, START = 1, BUSY = 1
     - ``apb_pslverr``, no effect (also on the STOP bit)
   * - CTRL write, START = 0, STOP = 1, BUSY = 1
     - waits until the core has taken the stop, then OKAY. The lanes get ``ctl_stop``.
   * - CTRL write, START = 0, STOP = 1, BUSY = 0
     - OKAY, no effect
   * - CTRL write, START = 0, STOP = 0
     - OKAY, no effect
   * - FRAMES or ALPHA write, BUSY = 1
     - ``apb_pslverr``, no effect
   * - FRAMES or ALPHA write, BUSY = 0
     - OKAY, the value is used by the next START
   * - STATUS write
     - OKAY, DONE clears if bit 1 is 1, other bits are ignored
   * - NF[r] read
     - waits for the core to copy ``nf[r]``, then OKAY with that value
   * - any START, STOP or NF read while CORE_RESET is seen, whatever BUSY is
     - ``apb_pslverr``, read data 0, no effect

Runs and status
---------------

Requests between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal that crosses between ``pclk`` and ``clk`` is a level that comes from a register
and passes a two-flop synchronizer (``cte_sync``). Each request is a four-phase handshake.
The sender raises its request only while it sees the acknowledge low. The receiver's
acknowledge follows its synchronized request (``ack <= req_sync``, one register, cleared by
the receiver's reset), and the receiver acts on the rising edge of the synchronized
request. The sender drops the request when it sees the acknowledge high. The edge detector
of every request is loaded from the synchronized level while its domain is in reset and for
two cycles after, so a reset of one domain alone never makes an event.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``start_req`` / ``start_ack``
     - ``pclk`` / ``clk``
     - START
   * - ``stop_req`` / ``stop_ack``
     - ``pclk`` / ``clk``
     - STOP
   * - ``nf_req`` / ``nf_ack``
     - ``pclk`` / ``clk``
     - noise-floor read, with a 6-bit index held stable while the request is up
   * - ``done_req`` / ``done_ack``
     - ``clk`` / ``pclk``
     - the run has ended
   * - ``run_busy``
     - ``clk``
     - the start handshake is up, or a run is active, or ``done_req`` is up
   * - ``core_in_reset``
     - ``clk``
     - the core is in reset, as seen from ``pclk`` (STATUS.CORE_RESET)

Start
~~~~~

A START write with BUSY at 0 clears DONE and the interrupt, copies FRAMES and ALPHA into two
transfer registers, and raises ``start_req``. The transfer registers are not cleared by
``presetn`` and change only on an accepted START write, so the core never takes a value
that is changing. ``apb_pready`` stays low until both ``start_ack`` and ``run_busy`` are
seen high. The transfer then ends OKAY, BUSY is set in that cycle, and ``start_req`` falls.

On the start event the core copies the transfer registers into its own FRAMES and ALPHA
registers, pulses ``ctl_start`` to all four lanes with ``ctl_frames`` = F, sets the run
active, clears the detector beat index, and raises ``run_busy`` in the same cycle as
``start_ack``.

Stop
~~~~

A STOP write with BUSY at 1 raises ``stop_req`` and waits with ``apb_pready`` low until
``stop_ack`` is seen, and then ends OKAY. On the stop event the core pulses ``ctl_stop`` to
all four lanes. The cube in progress is finished, and a STOP that arrives before the first
row of a cube, including right after START, ends the run with no further cube. A run ended
by STOP raises DONE like any other. A STOP that reaches the core after the run has ended
has no effect.

Done
~~~~

The core's done condition holds when a run is active and all of these are true:

* all four ``ctl_done`` are 1 and no ``ctl_busy`` is 1,
* the counter of column beats sent less bin beats passed is 0,
* no bin beat is inside the lanes' CORDIC (a second counter of bin beats passed to the
  lanes less ``u_lane0``'s magnitude beats is 0),
* the adder, noise-floor and detector registers hold no valid beat.

When the done condition holds, ``start_ack`` is back at 0 and ``done_ack`` is seen low,
``done_req`` rises and the run is no longer active. ``done_req`` falls when ``done_ack`` is
seen high, and ``run_busy`` falls with it. The done condition is a state, not an event, so
it is met by a run of zero cubes and by a STOP before any row as well. When DONE reads 1,
every noise-floor entry holds its final value for the run.

STATUS
~~~~~~

BUSY is a ``pclk`` flag with the following rules.

* It is set in the cycle in which a START transfer ends OKAY.
* On the done event (the rising edge of the synchronized ``done_req``), BUSY becomes 0 and
  DONE becomes 1 in the same cycle.
* It is cleared when ``core_in_reset`` is seen, and DONE is left as it was.
* It is cleared when the synchronized ``run_busy`` is 0 while no transfer waits. This
  covers a done event that an APB reset has hidden.
* While ``presetn`` is low and for the 3 ``pclk`` cycles after its synchronized release,
  BUSY is loaded from the synchronized ``run_busy``, DONE is 0, and no access completes.

If a STATUS write clears DONE in the cycle of the done event, the done event wins and DONE
reads 1.

A STATUS read shows BUSY and DONE as they are after its deciding edge, so a done event at
that edge shows in it. CORE_RESET and every decision use the state before that edge.

These rules give the following sequence. STATUS read in the transfer right after a START
transfer returns BUSY 1 and DONE 0, also for a run of zero cubes, because the done event
cannot reach ``pclk`` earlier than the third ``pclk`` edge after START ends. Between one
accepted START and the next, with no reset and no write to STATUS in between, every STATUS
read returns BUSY 1 and DONE 0 up to the done event and BUSY 0 and DONE 1 after it. BUSY
and DONE are never read equal in that time.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register, one bank or
one handshake. Where the order is free, every listed outcome is correct and the testbench
must accept each of them.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - START while busy
     - ``apb_pslverr``, the run goes on unchanged. A second ``ctl_start`` never reaches a
       busy lane.
   * - FRAMES or ALPHA write while busy
     - ``apb_pslverr``, the run uses the values taken at its START.
   * - FRAMES or ALPHA write right after START, with every bit changing
     - The START transfer ended only after the core took the transfer registers, so the
       run uses the values written before START. With BUSY at 1 the write gets
       ``apb_pslverr``.
   * - STOP while busy
     - Accepted. The cube in progress finishes, and the run ends at the next cube
       boundary, or at once if no row of the current cube has been taken.
   * - STOP and the run's own end
     - Order free. Either way the run ends once and DONE is set once.
   * - ``ctl_stop`` in the cycle of a cube's first row
     - That cube is written, read and sent in full.
   * - STATUS write of DONE and the done event in one cycle
     - DONE reads 1.
   * - START while the previous run's done handshake is still closing
     - Accepted if BUSY is 0. The core starts the new run, and the new run's
       ``done_req`` waits until the old ``done_ack`` is seen low.
   * - NF[r] read and the update of ``nf[r]`` in one ``clk`` cycle
     - The read returns the value before the update.
   * - NF[r] read and the update of ``nf[r]`` otherwise
     - Order free. The read returns one whole 28-bit entry, old or new, never a mix.
   * - two NF reads back to back
     - The second waits until ``nf_ack`` of the first is seen low, then proceeds.
   * - port A and port B of one bank
     - Never the same address in one cycle (see lane control).
   * - bin beat with no column outstanding
     - Dropped.
   * - column beat sent and bin beat passed in one cycle
     - The outstanding counter is unchanged.
   * - START, STOP or NF read while CORE_RESET is seen, whatever BUSY is
     - ``apb_pslverr``, read data 0, no effect. If the acknowledge and CORE_RESET are seen
       in the same cycle, the error wins.
   * - START or STOP interrupted by ``presetn``
     - Order free. The request takes effect if the core saw it rise before ``presetn``
       cleared it, and has no effect otherwise. After the APB reset, BUSY tells which.
   * - done event within the APB reset window
     - DONE stays 0 and no interrupt is raised. BUSY falls once ``run_busy`` is seen
       low.

Resets
------

``rst_n`` resets the core, the four lanes and everything on ``clk``. ``presetn`` resets the
APB register file and everything on ``pclk``. Both assert asynchronously and are released
through one two-stage synchronizer each (``cte_reset_sync``), so the logic leaves reset on
the second rising edge of its clock after the pin rises. The synchronized core reset
drives every lane's ``rst_n``, so all lanes leave reset in the same cycle. In the
``shift`` mode ``test_mode`` bypasses both synchronizers. Both clocks must run during
either reset.

While a domain is in reset its ports accept nothing. During the core reset
``rfft_ready``, ``col_valid`` and ``det_valid`` are 0 and every bin beat is dropped.
During the APB reset every access waits with ``apb_pready`` low, and ``apb_irq`` is 0.

Core reset alone
~~~~~~~~~~~~~~~~

The core reset ends any run at once, without DONE. It clears the lanes (both halves count
as empty and writable, ``ctl_busy`` and ``ctl_done`` 0), the column and bin stages, both
outstanding counters, the adder and detector registers, the detector beat index and every
noise-floor entry. It also clears the core's half of every handshake (``start_ack``,
``stop_ack``, ``nf_ack``, ``done_req``, ``run_busy``). The core's FRAMES and ALPHA are
cleared to 0 and 3. The noise-floor read hold register is not cleared, so a read that the
APB side is taking at that moment is never torn.

The APB side keeps working. It sees ``core_in_reset``, reads STATUS.CORE_RESET as 1, clears
BUSY (DONE unchanged), and ends any pending or new START, STOP or NF read with
``apb_pslverr``. Other registers keep their values and work normally.

After the release, no run starts until a new START is written, and the first detector beat
of that run is range 0, Doppler 0. Software should wait for STATUS.CORE_RESET to read 0
before writing START. The core's edge detectors are live from the third cycle after its
release. A START request that ``pclk`` raises after seeing CORE_RESET low reaches them only
after they are live, with at least two ``clk`` cycles to spare.

The range FFT and the Doppler FFT must be reset with the core. If the Doppler FFT goes on
returning bins across the reset, those bins are dropped because no column is outstanding.

APB reset alone
~~~~~~~~~~~~~~~

The APB reset clears the register file to its reset values (FRAMES 0, ALPHA 3, IRQ_ENABLE
0, DONE 0), drops ``start_req``, ``stop_req``, ``nf_req`` and ``done_ack``, and ends no
transfer (the master is expected to be reset with it). It does not clear the transfer
registers. A run in progress goes on unchanged and produces exactly F cubes.

While ``presetn`` is low and for the 3 ``pclk`` cycles after its synchronized release,
BUSY is loaded from the synchronized ``run_busy``. After an APB reset in mid-run, BUSY therefore reads 1
and START gets ``apb_pslverr`` until the run ends. When the run ends, DONE is set by the
done event as usual, or, if ``done_req`` rose during the reset or its window, DONE stays 0
and BUSY falls when ``run_busy`` is seen low.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Both sides clear their halves of every handshake and load their edge detectors, so no
event is made whichever reset ends first. Afterwards BUSY and DONE read 0, and CORE_RESET
reads 1 until the core has left reset and that has been seen on ``pclk``.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - after
     - first access
   * - ``presetn``
     - An access started in the first cycle after ``presetn`` rises waits with
       ``apb_pready`` low and is decided exactly at the sixth rising ``pclk`` edge after
       ``presetn`` rises (two edges for the synchronizer, three cycles of BUSY load).
       ``apb_pready`` rises at that edge for an access without wait states, which
       therefore completes at the seventh edge. It returns the reset values.
   * - ``rst_n`` alone
     - APB accesses complete as usual. START, STOP and NF reads get ``apb_pslverr`` while
       CORE_RESET is seen. ``core_in_reset`` falls at the fifth rising ``clk`` edge
       after ``rst_n`` rises (two edges for the synchronizer, three settling cycles), so an
       access decided at or before the second rising ``pclk`` edge after that still sees
       CORE_RESET, and one decided at the fourth edge or later does not.
       ``rfft_ready`` stays 0 until a run is started, and the first row of that run is
       row 0 of cube 0.
   * - both
     - as for ``presetn``, and START waits for CORE_RESET to read 0 as for ``rst_n``

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 20 ``clk`` cycles (200 ns) and ``presetn`` for at least
10 ``pclk`` cycles (200 ns). A reset must last until the other side has seen it and dropped
its half of any pending handshake, and until this side has seen that drop. Every step below
takes its worst case, where a synchronized level is seen at most three rising edges after
it changes.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - ``rst_n`` low, step
     - time
     - total
   * - ``core_in_reset`` source register set
     - 10 ns
     - 10 ns
   * - ``pclk`` synchronizer sees it (3 ``pclk`` edges), also ``done_req`` low
     - 60 ns
     - 70 ns
   * - ``pclk`` ends a pending transfer with an error and drops ``start_req``,
       ``stop_req``, ``nf_req`` and ``done_ack`` (1 ``pclk`` edge)
     - 20 ns
     - 90 ns
   * - ``clk`` synchronizers see those drops (3 ``clk`` edges)
     - 30 ns
     - 120 ns

Without the last two steps a START that was pending when the reset fell could end up
waiting for an acknowledge that the core, still seeing the old request level, never
sends. The 200 ns minimum leaves 80 ns for clock-tree delay and synchronizer resolution.
The lanes' pipelines clear asynchronously and need no clock edge.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - ``presetn`` low, step
     - time
     - total
   * - ``clk`` synchronizers see the requests and ``done_ack`` fall (3 ``clk`` edges)
     - 30 ns
     - 30 ns
   * - ``clk`` drops its acknowledges and, for a START seen before the reset, has raised
       ``run_busy`` (1 ``clk`` edge)
     - 10 ns
     - 40 ns

The ``pclk`` synchronizers are themselves cleared by ``presetn`` and refill within two
cycles after the release, which the 3-cycle BUSY load window covers. The 200 ns minimum
is five times the need and equals the core's, so one system reset of 200 ns serves both.

The range FFT and the Doppler FFT are reset with the core, so ``rst_n`` must also be long
enough for them.

Test mode and scan
------------------

Scan uses muxed scan flip-flops inserted by the flow. There are 21 chains: four in each
lane (lane ``i`` on ``scan_in`` and ``scan_out`` bits ``4*i+3`` to ``4*i``), four on
``clk`` at the top (bits 19 to 16) and one on ``pclk`` (bit 20). No chain crosses clock
domains or ends on a synchronizer's first stage. The lanes' ``scan_out`` is tied to 0 in
RTL until the chains are stitched. ``scan_en`` is also the test enable of every clock gate,
and in the ``shift`` mode ``test_mode`` bypasses both reset synchronizers, so both resets
come straight from their pins.
