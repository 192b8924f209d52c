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

The figures were made by ``make budget-table`` at commit ``37b2287``. The netlists and
parasitics were the final views from signoff, with propagated clocks.
The inputs were:

* ``build/signoff/cte_lane/layout/final.v`` (md5 ``dcc03263febb5bf5caa7d25a711b6ea9``)
* ``build/signoff/cte_top/layout/final.v`` (md5 ``e95c3344af1f5bb685ce1dfc1843645f``)
* ``build/signoff/cte_lane/parasitics/fast_1p32V_m40C.spef`` (md5 ``8b85a4cf8ad75cc8bda782a8c7d130b2``)
* ``build/signoff/cte_lane/parasitics/slow_1p08V_125C.spef`` (md5 ``7f5fa76a510ef3ab6d8a5de357142ec5``)
* ``build/signoff/cte_top/parasitics/fast_1p32V_m40C.spef`` (md5 ``8c0e70037bb4a50b92300d0b48ae07b4``)
* ``build/signoff/cte_top/parasitics/slow_1p08V_125C.spef`` (md5 ``62b2d561ddd3d65892ba978e6e5eff6f``)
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
     - 1.822
     - -0.036
     - 0.863
     - 0.593
     - 0.387
   * - ``in_data``
     - input
     - 128
     - 6.5
     - 2.495
     - 0.246
     - 2.469
     - -0.106
     - 0.310
   * - ``in_ready``
     - output
     - 1
     - 6.5
     - 2.415
     - 0.320
     - 0.584
     - -0.036
     - 0.713
   * - ``out_valid``
     - output
     - 1
     - 4.0
     - 0.927
     - 3.108
     - 0.024
     - 1.269
     - 0.689
   * - ``out_data``
     - output
     - 128
     - 4.0
     - 4.982
     - 6.100
     - 5.683
     - 6.164
     - 0.346
   * - ``out_ready``
     - input
     - 1
     - 4.0
     - 2.014
     - 3.940
     - -0.551
     - 1.852
     - 0.492
   * - ``bin_valid``
     - input
     - 1
     - 4.0
     - 1.917
     - 4.322
     - 0.280
     - 2.348
     - 0.392
   * - ``bin_data``
     - input
     - 160
     - 4.0
     - 5.468
     - 6.374
     - 4.550
     - 5.868
     - 0.087
   * - ``mag_valid``
     - output
     - 1
     - 4.0
     - 4.663
     - no path
     - 6.736
     - no path
     - 0.657
   * - ``mag_data``
     - output
     - 84
     - 4.0
     - 6.273
     - 6.733
     - 6.106
     - 6.178
     - 0.363
   * - ``ctl_start``
     - input
     - 1
     - 5.0
     - 5.885
     - 5.510
     - 4.245
     - 0.825
     - 0.588
   * - ``ctl_stop``
     - input
     - 1
     - 5.0
     - 3.516
     - 6.516
     - 0.845
     - 3.172
     - 0.294
   * - ``ctl_frames``
     - input
     - 16
     - 5.0
     - 3.386
     - 5.719
     - 0.681
     - 3.411
     - 0.240
   * - ``ctl_busy``
     - output
     - 1
     - 5.0
     - 5.018
     - 6.492
     - 3.176
     - 4.428
     - 0.665
   * - ``ctl_done``
     - output
     - 1
     - 5.0
     - 4.007
     - 5.960
     - 3.533
     - 3.892
     - 0.773
   * - ``rst_n``
     - input
     - 1
     - 5.0
     - 0.603
     - 2.742
     - 4.647
     - 6.091
     - 0.501

The same figures, with hold for each instance, are in ``budget_table.csv``.
