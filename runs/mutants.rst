Mutant survivors
================

Sign-off draws 30 mutants over all modules and 20 more in control logic, at each level, and
runs the eleven testbench runs on every one. Eight mutants survived the first draw, five at
``cte_top`` and three at ``cte_lane``. Each one was judged by reading the RTL and by
simulating it, and a test was added wherever a difference can reach the ports of ``cte_top``
under the rules of the interface specification (reset lengths, APB protocol, Doppler FFT
contract). The lane draw is run with the same testbench, so only the ports of ``cte_top``
count there too.

Each mutant was simulated on a copy of ``rtl/`` under ``build/survivors/``, with the one
change made there and switched on per run, built by ``tb/run_bench.sh -r`` with
uninitialised flops at 1 as in sign-off. Two more mutants of the same kind were run
beside them: ``u_reset_core.meta`` never reset, and ``u_apb.settle`` never reset.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - mutant
     - change
     - verdict
   * - top 109
     - ``u_reset_apb.meta`` never reset
     - Caught. The APB side leaves reset one ``pclk`` edge early, so the first access after
       ``presetn`` completes at the sixth edge. The specification now gives the exact edge
       (decided at the sixth, completes at the seventh), and the testbench checks it for
       every access around an APB reset (runs ``reset_apb``, ``reset_both``, ``review``).
   * - ``u_reset_core.meta``
     - never reset
     - Caught. ``core_in_reset`` falls one ``clk`` edge early, which pclk sees one edge
       early in half of the phases. The specification now states that it falls at the
       fifth ``clk`` edge after ``rst_n`` rises, and the testbench judges CORE_RESET in
       every STATUS read against the edge that decided it (run ``reset_core``).
   * - top 35
     - ``u_control.settle`` never reset
     - Caught, as above, with ``core_in_reset`` two ``clk`` edges early. The new sweep
       ``core_release_sweep`` reads STATUS and NF back to back from the release of
       ``rst_n`` over every phase of both clocks.
   * - top 98
     - ``state == IDLE`` stuck at 1 in ``u_apb.decide``
     - Caught. A write is decided again in its access phase, so a STATUS write of DONE
       that meets the done event clears DONE one edge later, and a FRAMES write refused at
       the edge where BUSY falls is taken one edge later. The new ``writes_at_done_event``
       sweeps both over the done event of zero-cube runs, and a new check lets
       ``apb_irq`` fall only at the deciding edge of a write that clears it (run ``apb``).
   * - top 11
     - ``u_adder_final.out_valid`` never reset
     - Proved equivalent at the ports of ``cte_top`` (proof ``top11``). While the core
       reset is low it may hold a 1 until the first ``clk`` edge, which loads ``det_mag``,
       ``det_floor`` and the noise floor's first pipeline stage once, with every valid bit
       held at 0. The core reset synchronizer keeps ``rst_core_n`` low for two edges
       after the pin rises, so the proof holds for a reset of any length.
   * - top 24
     - bit 12 of ``y[i]`` stuck at 0 in ``y[i] >= 0`` (``u_lane2``, word 2)
     - Proved equivalent (proof ``top24``). A signed compare with 0 reads only the sign
       bit. The proof clears bit 12 in the compare of every iteration of ``cte_cordic``,
       which covers the drawn one.
   * - lane 92
     - ``u_write.row_valid`` never reset
     - Proved equivalent at the ports of ``cte_lane`` under the specification's reset
       length (proof ``lane92``). ``write_take`` is 0 in reset, so the first ``clk`` edge
       of any reset clears the flop, and ``bank_write`` keeps every bank unwritten until
       then. With a reset that spans no ``clk`` edge the proof fails, but inside
       ``cte_top`` the core reset synchronizer gives every lane reset two edges at least.
   * - lane 96
     - ``|stage_valid`` stuck at 1 in the CORDIC clock enable
     - Proved equivalent at the ports of ``cte_lane`` (proof ``lane96``). The CORDIC
       clock stays open, which costs power only. Every stage that holds a valid bin holds
       the same bin in both designs.
   * - lane 99
     - ``data_valid`` stuck at 1 in the read clock enable
     - Proved equivalent at the ports of ``cte_lane`` (proof ``lane99``). The read clock
       stays open, which costs power only. Each data register on the read clock matches
       whenever the valid bit that goes with it is set.

``u_apb.settle`` never reset was already caught by the lower bound on the first access.
Each new check was also seen to fail on two further changes of the copy: an access decided
one edge late after ``presetn``, and errors judged on ``core_in_reset`` before its
synchronizer.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
   * - ``cte_top``
     - all
     - 27 of 30 (90 %)
     - 28 of 30 (93.3 %)
   * - ``cte_top``
     - control
     - 18 of 20 (90 %)
     - 20 of 20 (100 %)
   * - ``cte_lane``
     - all
     - 30 of 30 (100 %)
     - 30 of 30 (100 %)
   * - ``cte_lane``
     - control
     - 17 of 20 (85 %)
     - 17 of 20 (85 %)

The draw did not move. The survivors left are 11 and 24 at ``cte_top`` and 92, 96 and 99
at ``cte_lane``, and each of them is now proved equivalent (below). With the testbench's
APB protocol checks and access sequences added, ``signoff run signoff/cte_top.toml --only
lock,design,bench,mutants -j 3`` and the same for ``cte_lane`` give the same figures and
the same survivors. The mutant checks took 319 s (``cte_top``) and 112 s (``cte_lane``) with
four threads. The eleven runs take 7.1 s together in sign-off's bench check, against 6.7 s
before, with ``reset_apb`` the longest at 1.8 s.

Proofs of the survivors
-----------------------

Each proof sets the RTL beside a copy of it with the mutant applied by a patch
(``tests/cases/mutant_<name>.patch``), whose modules take the prefix ``gate_``, and proves
with SBY that the ports agree. ``make formal`` builds the copies under ``build/formal``
and runs every proof, and fails unless each one ends in PASS. The configurations and the
side-by-side modules are in ``formal/``. Every proof runs on ``smtbmc z3`` by k-induction,
because the data paths hold sums of 23 to 92 bits.

The proofs hold under these assumptions, which are written into them as constraints:

* Both designs start in the same state, except the mutated flop, which starts free.
* ``clk`` runs throughout, in the ``func`` mode (``scan_en`` and ``test_mode`` at 0). A
  step is half a ``clk`` cycle, and the clock gates are the latch model of the cell.
* ``rst_n`` is low at the start, and every time it falls it stays low for at least 20
  rising ``clk`` edges, the specification's minimum. It rises only while ``clk`` is low,
  as behind the reset synchronizer. For the top this is the pin, which may in fact rise
  at any time, so a release at a rising ``clk`` edge is not covered there.
* Every other input is free. No APB, stream or Doppler FFT protocol is assumed.
* Data ports are compared only in cycles in which their valid is 1 (``col_data``,
  ``det_mag`` and ``det_floor`` at the top, ``out_data`` and ``mag_data`` at the lane),
  because the specification gives them no meaning otherwise and the top takes a lane's
  data only with its valid.

To keep the proofs small, the modules that a mutant cannot reach are cut out and replaced
by stand-ins (``formal/stub_*.sv``). A stand-in's outputs are free but equal in both
designs, and the proof shows that its inputs are equal at every step. For a bank, only
what the macro acts on is compared: the enables, and the address and data of an enabled
port. This is sound because the cut-out modules are the same in both designs, start in the
same state and see the same inputs, and the design has no combinational loop. The
induction invariant is written out in each proof: the registers that must match always,
and the data registers that must match while their valid bit is set.

.. list-table::
   :header-rows: 1
   :widths: 10 36 34 20

   * - proof
     - designs compared
     - cut out
     - result
   * - ``top24``
     - ``cte_cordic`` at 8 iterations (task ``proof``) and at 14 (``iterations14``)
     - nothing
     - PASS, 1 s and 2 s
   * - ``top11``
     - ``cte_top`` (task ``proof``), and again with no minimum reset length
       (``short_reset``)
     - the four lanes, column stage, bin stage and APB register file
     - PASS, 35 s and 83 s
   * - ``lane92``
     - ``cte_lane``
     - read path, magnitude unit, banks
     - PASS, 2 s
   * - ``lane96``
     - ``cte_lane``
     - control, write path, read path, banks
     - PASS, 149 s
   * - ``lane99``
     - ``cte_lane``
     - control, write path, magnitude unit, banks
     - PASS, 17 s

The times are SBY's elapsed clock time in ``make formal formal-bad-inputs
FORMAL_BUILD=...`` (6 min 41 s in all, one thread, RTL of commit 900ecf4, unchanged since).
The pipeline arrays are mapped to flops before the proof, because z3 took 3 and 25 minutes
on ``top24`` with them kept as memories.

Each proof was also run once on a bad input (``make formal-bad-inputs``), and each of these
runs ended in a counterexample:

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - run
     - bad input
     - counterexample
   * - ``top24_bad``
     - the sign bit cleared instead of bit 12 (``formal_bad_top24.patch``)
     - step 1, the iteration registers differ
   * - ``top11_bad``
     - the mutant and ``det_valid`` without its reset (``formal_bad_top11.patch``)
     - step 1, ``det_valid`` differs at the port
   * - ``lane92_bad``
     - ``bank_write`` without its reset as well (``formal_bad_lane92.patch``)
     - step 1, a bank is written during reset
   * - ``lane92_short``
     - the mutant, with a reset that may span no ``clk`` edge (task ``short_reset``)
     - step 6, ``row_valid`` still differs after the reset
   * - ``lane96_bad``
     - the magnitude clock open only while a bin arrives (``formal_bad_lane96.patch``),
       with a reset of one edge so that the trace stays short (task ``quick_reset``)
     - step 5, an iteration register of a valid bin differs
   * - ``lane99_bad``
     - ``data_valid`` left out of the read clock enable (``formal_bad_lane99.patch``),
       task ``quick_reset``
     - step 7, the DOUT capture of a valid beat differs

The lane proof for mutant 99 needed more than the register comparisons: the FIFO pointers
stay in range and apart by the count, and every credit in use is a beat in flight, in the
store or at the output. Without these, induction started from a read pointer of 3, which
no reset or transfer reaches.
