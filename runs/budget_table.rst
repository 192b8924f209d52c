Lane port budgets against flat timing
=====================================

Every lane port has a budget in the lane constraint set (``constraints/cte_lane_func.sdc``),
the delay allowed outside the lane from the mean clock arrival at the lane's registers,
given here as -max / -min in ns. Against it stands the worst slack of any path through the
port, in each of the four instances, from flat timing of the top with all four lanes in one
session (``scripts/flat_timing.tcl``). Bus bits are grouped by port, so a figure is the worst
bit. Setup is taken in func mode at the slow corner, and hold in func mode at the fast corner.
The before columns hold the first budget set and its flat timing, the after columns the set
moved once from that timing.
"no path" marks a port of an instance that no timed path passes.

Before rebudget
---------------

The before columns were made by make budget-table at afe51e7, top afe51e7 and lane e270551
on their sign-off views and parasitics. Their budgets were read from
``build/timing/cte_lane_func_1f640e8.sdc`` (md5 ``f639631bd14aa667f9cdf4c8a4f5a984``) and
their slacks from ``runs/budget_table_first_set.csv`` (md5
``22e4ab0c8c9b9dd65acac6ed4f903acc``).

After rebudget
--------------

The after columns were made by ``make budget-table`` at commit ``f0fd13c``. The netlists and
parasitics were the final views from signoff, with propagated clocks.
The inputs were:

* ``build/timing/flat/func-slow/lane_pins.csv`` (md5 ``b15602c4bbcec76f3709171d0cc98a42``)
* ``build/timing/flat/func-fast/lane_pins.csv`` (md5 ``d6f14ada8eb54f16d7ce562318e41d83``)
* ``build/signoff/cte_lane/layout/final.v`` (md5 ``fea28e7821739c2b077a66757aa497db``)
* ``build/signoff/cte_top/layout/final.v`` (md5 ``e23912af3e4d74b54ec91fd6cd41fcfe``)
* ``build/signoff/cte_lane/parasitics/fast_1p32V_m40C.spef`` (md5 ``c88971fed2d2bab301a0b39c89990323``)
* ``build/signoff/cte_lane/parasitics/slow_1p08V_125C.spef`` (md5 ``e0540f33bebf8727cdce7f3a28100ef1``)
* ``build/signoff/cte_top/parasitics/fast_1p32V_m40C.spef`` (md5 ``6b1b50aef6263d69b8e28385d3ac73f1``)
* ``build/signoff/cte_top/parasitics/slow_1p08V_125C.spef`` (md5 ``bf3565b55cf145f2fe5acd6baabbc36e``)
* ``constraints/cte_top_func.sdc`` (md5 ``7b4dc186f447782c2513f3dd64ac46a1``)
* ``constraints/cte_lane_func.sdc`` (md5 ``0abf7d88edeef4382e657ef3361c8c9f``)

Budgets and slacks
------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - bits
     - budget before (ns)
     - budget after (ns)
     - setup u_lane0 before (ns)
     - setup u_lane1 before (ns)
     - setup u_lane2 before (ns)
     - setup u_lane3 before (ns)
     - setup u_lane0 after (ns)
     - setup u_lane1 after (ns)
     - setup u_lane2 after (ns)
     - setup u_lane3 after (ns)
     - hold u_lane0 before (ns)
     - hold u_lane1 before (ns)
     - hold u_lane2 before (ns)
     - hold u_lane3 before (ns)
     - hold u_lane0 after (ns)
     - hold u_lane1 after (ns)
     - hold u_lane2 after (ns)
     - hold u_lane3 after (ns)
   * - ``in_valid``
     - input
     - 1
     - 6.50 / 0.00
     - 6.70 / 0.00
     - 1.456
     - 0.278
     - 0.738
     - 0.035
     - 1.475
     - 0.353
     - 0.971
     - 0.589
     - 0.577
     - 0.980
     - 0.933
     - 1.227
     - 0.522
     - 0.866
     - 0.904
     - 1.117
   * - ``in_data``
     - input
     - 128
     - 6.50 / 0.00
     - 6.70 / 0.00
     - 2.731
     - 1.966
     - 2.577
     - 1.857
     - 3.400
     - 2.491
     - 2.909
     - 2.374
     - 0.444
     - 0.686
     - 0.479
     - 0.705
     - 0.248
     - 0.535
     - 0.400
     - 0.646
   * - ``in_ready``
     - output
     - 1
     - 6.50 / 0.00
     - 8.05 / 0.00
     - 2.818
     - 1.042
     - 0.678
     - 0.943
     - 2.741
     - 0.634
     - 0.536
     - 0.507
     - 0.571
     - 1.124
     - 1.299
     - 1.463
     - 0.703
     - 1.317
     - 1.361
     - 1.554
   * - ``out_valid``
     - output
     - 1
     - 4.00 / 0.00
     - 8.85 / 0.00
     - 1.957
     - 3.448
     - 0.139
     - 1.166
     - 2.863
     - 3.699
     - 0.795
     - 1.583
     - 1.103
     - 0.496
     - 1.859
     - 1.489
     - 0.970
     - 0.513
     - 1.707
     - 1.421
   * - ``out_data``
     - output
     - 128
     - 4.00 / 0.00
     - 5.90 / -0.25
     - 6.057
     - 6.774
     - 5.540
     - 6.450
     - 4.767
     - 5.620
     - 4.814
     - 5.763
     - 0.055
     - 0.159
     - 0.162
     - 0.229
     - 0.511
     - 0.526
     - 0.348
     - 0.407
   * - ``out_ready``
     - input
     - 1
     - 4.00 / 0.00
     - 4.80 / -0.15
     - 2.870
     - 4.179
     - 0.408
     - 1.956
     - 3.638
     - 4.655
     - 0.625
     - 2.109
     - 0.979
     - 0.555
     - 1.839
     - 1.348
     - 0.934
     - 0.589
     - 1.950
     - 1.511
   * - ``bin_valid``
     - input
     - 1
     - 4.00 / 0.00
     - 4.85 / 0.00
     - 2.758
     - 4.218
     - 0.776
     - 2.098
     - 3.428
     - 5.008
     - 1.223
     - 2.586
     - 1.019
     - 0.505
     - 1.743
     - 1.279
     - 0.897
     - 0.351
     - 1.772
     - 1.277
   * - ``bin_data``
     - input
     - 160
     - 4.00 / 0.00
     - 4.85 / 0.00
     - 4.239
     - 5.370
     - 5.867
     - 6.062
     - 5.936
     - 6.476
     - 6.384
     - 6.221
     - 0.434
     - 0.583
     - 0.374
     - 0.488
     - 0.283
     - 0.284
     - 0.396
     - 0.476
   * - ``mag_valid``
     - output
     - 1
     - 4.00 / 0.00
     - 6.35 / 0.00
     - 5.281
     - no path
     - 6.476
     - no path
     - 4.484
     - no path
     - 6.240
     - no path
     - 0.489
     - no path
     - 0.538
     - no path
     - 0.900
     - no path
     - 0.614
     - no path
   * - ``mag_data``
     - output
     - 84
     - 4.00 / 0.00
     - 5.15 / -0.15
     - 6.721
     - 7.383
     - 6.617
     - 6.634
     - 6.588
     - 6.711
     - 6.319
     - 6.728
     - 0.098
     - 0.061
     - 0.357
     - 0.210
     - 0.365
     - 0.440
     - 0.300
     - 0.164
   * - ``ctl_start``
     - input
     - 1
     - 5.00 / 0.00
     - 6.65 / 0.00
     - 4.467
     - 5.186
     - 2.704
     - 1.291
     - 6.188
     - 5.114
     - 3.992
     - 2.587
     - 1.026
     - 0.843
     - 1.653
     - 2.093
     - 0.492
     - 0.746
     - 1.320
     - 1.721
   * - ``ctl_stop``
     - input
     - 1
     - 5.00 / 0.00
     - 6.65 / 0.00
     - 5.077
     - 5.920
     - 1.489
     - 2.215
     - 5.377
     - 6.539
     - 2.460
     - 3.311
     - 0.995
     - 0.677
     - 2.322
     - 2.076
     - 0.929
     - 0.453
     - 1.996
     - 1.705
   * - ``ctl_frames``
     - input
     - 16
     - 5.00 / 0.00
     - 6.65 / 0.00
     - 3.945
     - 5.277
     - 0.690
     - 1.404
     - 4.460
     - 5.513
     - 1.785
     - 2.691
     - 0.754
     - 0.314
     - 1.662
     - 1.198
     - 0.700
     - 0.258
     - 1.581
     - 1.157
   * - ``ctl_busy``
     - output
     - 1
     - 5.00 / 0.00
     - 7.10 / 0.00
     - 5.493
     - 6.774
     - 3.851
     - 4.485
     - 4.714
     - 6.248
     - 3.758
     - 4.237
     - 0.895
     - 0.387
     - 1.686
     - 1.289
     - 1.224
     - 0.648
     - 1.739
     - 1.409
   * - ``ctl_done``
     - output
     - 1
     - 5.00 / 0.00
     - 7.10 / 0.00
     - 4.752
     - 6.409
     - 3.347
     - 3.916
     - 3.800
     - 5.949
     - 2.853
     - 3.837
     - 1.007
     - 0.541
     - 1.657
     - 1.398
     - 1.336
     - 0.745
     - 1.808
     - 1.442
   * - ``rst_n``
     - input
     - 1
     - 5.00 / 0.00
     - 6.65 / 0.00
     - 2.281
     - 3.059
     - 5.228
     - 5.791
     - 1.311
     - 2.560
     - 5.748
     - 6.091
     - 1.987
     - 1.640
     - 0.785
     - 0.641
     - 2.545
     - 2.007
     - 0.846
     - 0.767

The same figures are in ``budget_table.csv``.
