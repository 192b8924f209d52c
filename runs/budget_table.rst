Lane port budgets against flat timing
=====================================

Every lane port has a budget in the lane constraint set (``constraints/cte_lane_func.sdc``),
the delay allowed outside the lane from the mean clock arrival at the lane's registers.
Against it stands the worst slack of any path through the port, in each of the four
instances, from flat timing of the top with all four lanes in one session
(``scripts/flat_timing.tcl``). Bus bits are grouped by port, so a figure is the worst bit.
Setup is taken in func mode at the slow corner, and hold in func mode at the fast corner,
where the hold column gives the worst of the four instances.
"no path" marks a pin that no timed path passes (``u_lane1/mag_valid``,
``u_lane3/mag_valid``).

Before rebudget
---------------

The figures were made by ``make budget-table`` at commit ``afe51e7``. The netlists and
parasitics were the final views from signoff, with propagated clocks.
The inputs were:

* ``build/signoff/cte_lane/layout/final.v`` (md5 ``dcc03263febb5bf5caa7d25a711b6ea9``)
* ``build/signoff/cte_top/layout/final.v`` (md5 ``51f6bcc004d35fc1c9b263d0d87169ee``)
* ``build/signoff/cte_lane/parasitics/fast_1p32V_m40C.spef`` (md5 ``0ae0c0c2efe4a5413690fca0d2c583fb``)
* ``build/signoff/cte_lane/parasitics/slow_1p08V_125C.spef`` (md5 ``c1dbdb5e6767f411c395ce0981c09b23``)
* ``build/signoff/cte_top/parasitics/fast_1p32V_m40C.spef`` (md5 ``480eedea8443937abe236490633c6011``)
* ``build/signoff/cte_top/parasitics/slow_1p08V_125C.spef`` (md5 ``8602871bc748445f2e5c0c7c0219831a``)
* ``constraints/cte_top_func.sdc`` (md5 ``7b4dc186f447782c2513f3dd64ac46a1``)
* ``constraints/cte_lane_func.sdc`` (md5 ``de8eb9150793d235a74296047e7ca5f5``)

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - bits
     - budget (ns)
     - setup u_lane0 (ns)
     - setup u_lane1 (ns)
     - setup u_lane2 (ns)
     - setup u_lane3 (ns)
     - worst hold (ns)
   * - ``in_valid``
     - input
     - 1
     - 6.5
     - 1.456
     - 0.278
     - 0.738
     - 0.035
     - 0.577
   * - ``in_data``
     - input
     - 128
     - 6.5
     - 2.731
     - 1.966
     - 2.577
     - 1.857
     - 0.444
   * - ``in_ready``
     - output
     - 1
     - 6.5
     - 2.818
     - 1.042
     - 0.678
     - 0.943
     - 0.571
   * - ``out_valid``
     - output
     - 1
     - 4.0
     - 1.957
     - 3.448
     - 0.139
     - 1.166
     - 0.496
   * - ``out_data``
     - output
     - 128
     - 4.0
     - 6.057
     - 6.774
     - 5.540
     - 6.450
     - 0.055
   * - ``out_ready``
     - input
     - 1
     - 4.0
     - 2.870
     - 4.179
     - 0.408
     - 1.956
     - 0.555
   * - ``bin_valid``
     - input
     - 1
     - 4.0
     - 2.758
     - 4.218
     - 0.776
     - 2.098
     - 0.505
   * - ``bin_data``
     - input
     - 160
     - 4.0
     - 4.239
     - 5.370
     - 5.867
     - 6.062
     - 0.374
   * - ``mag_valid``
     - output
     - 1
     - 4.0
     - 5.281
     - no path
     - 6.476
     - no path
     - 0.489
   * - ``mag_data``
     - output
     - 84
     - 4.0
     - 6.721
     - 7.383
     - 6.617
     - 6.634
     - 0.061
   * - ``ctl_start``
     - input
     - 1
     - 5.0
     - 4.467
     - 5.186
     - 2.704
     - 1.291
     - 0.843
   * - ``ctl_stop``
     - input
     - 1
     - 5.0
     - 5.077
     - 5.920
     - 1.489
     - 2.215
     - 0.677
   * - ``ctl_frames``
     - input
     - 16
     - 5.0
     - 3.945
     - 5.277
     - 0.690
     - 1.404
     - 0.314
   * - ``ctl_busy``
     - output
     - 1
     - 5.0
     - 5.493
     - 6.774
     - 3.851
     - 4.485
     - 0.387
   * - ``ctl_done``
     - output
     - 1
     - 5.0
     - 4.752
     - 6.409
     - 3.347
     - 3.916
     - 0.541
   * - ``rst_n``
     - input
     - 1
     - 5.0
     - 2.281
     - 3.059
     - 5.228
     - 5.791
     - 0.641

The same figures, with hold for each instance, are in ``budget_table.csv``.
