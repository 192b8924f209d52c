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
     - No test. Its input is reset, so the first ``clk`` edge of any reset clears it. If a
       reset falls in the cycle after a sum, that edge also loads ``det_mag`` and
       ``det_floor`` once, with ``det_valid`` held at 0. The specification gives these no
       meaning outside ``det_valid``, so no check can fail on it.
   * - top 24
     - bit 12 of ``y[7]`` stuck at 0 in ``y[i] >= 0`` (``u_lane2``, word 2)
     - Equivalent. A signed compare with 0 reads only the sign bit (bit 22). A SAT proof
       of the two compares in Yosys passes, and fails for the sign bit.
   * - lane 92
     - ``u_write.row_valid`` never reset
     - No test. ``write_take`` is 0 while ``in_ready`` is held in reset, so the first
       ``clk`` edge of any reset clears it. That edge may load the row and port A
       registers, but ``bank_write`` stays in reset, so no SRAM is written, and both halves
       are empty after the reset.
   * - lane 96
     - ``|stage_valid`` stuck at 1 in the CORDIC clock enable
     - No test. The CORDIC clock stays open, which costs power only. Every valid bin
       already finds it open at each stage, and the top's adder takes ``mag_data`` only
       with ``mag_valid``.
   * - lane 99
     - ``data_valid`` stuck at 1 in the read clock enable
     - No test. The read clock stays open, which costs power only. ``bank_read`` and
       every conditional load are unchanged, and the unconditional loads (port B address,
       DOUT capture) only move while no read uses them.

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
at ``cte_lane``. The mutant checks took 319 s (``cte_top``) and 112 s (``cte_lane``) with
four threads. The eleven runs take 7.1 s together in sign-off's bench check, against 6.7 s
before, with ``reset_apb`` the longest at 1.8 s.
