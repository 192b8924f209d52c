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

The after columns were made by ``make budget-table`` at commit ``c517296``. The netlists and
parasitics were the final views from signoff, with propagated clocks.
The inputs were:

* ``build/timing/flat/func-slow/lane_pins.csv`` (md5 ``7d8ca024be6ed74b240d6019e9908756``)
* ``build/timing/flat/func-fast/lane_pins.csv`` (md5 ``911244380a0808ad45f3b06a07cded6b``)
* ``build/signoff/cte_lane/layout/final.v`` (md5 ``fea28e7821739c2b077a66757aa497db``)
* ``build/signoff/cte_top/layout/final.v`` (md5 ``1c20dccb1c133e54952224b7a01e1e77``)
* ``build/signoff/cte_lane/parasitics/fast_1p32V_m40C.spef`` (md5 ``c88971fed2d2bab301a0b39c89990323``)
* ``build/signoff/cte_lane/parasitics/slow_1p08V_125C.spef`` (md5 ``e0540f33bebf8727cdce7f3a28100ef1``)
* ``build/signoff/cte_top/parasitics/fast_1p32V_m40C.spef`` (md5 ``e0b7bd2da0fba2b623751eecb7ff62fc``)
* ``build/signoff/cte_top/parasitics/slow_1p08V_125C.spef`` (md5 ``b9c66ea4990ec9605fbef306a2549d55``)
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
     - 1.635
     - 0.421
     - 1.168
     - 0.571
     - 0.577
     - 0.980
     - 0.933
     - 1.227
     - 0.502
     - 0.849
     - 0.839
     - 1.105
   * - ``in_data``
     - input
     - 128
     - 6.50 / 0.00
     - 6.70 / 0.00
     - 2.731
     - 1.966
     - 2.577
     - 1.857
     - 3.474
     - 2.678
     - 3.189
     - 2.489
     - 0.444
     - 0.686
     - 0.479
     - 0.705
     - 0.257
     - 0.440
     - 0.393
     - 0.626
   * - ``in_ready``
     - output
     - 1
     - 6.50 / 0.00
     - 8.05 / 0.00
     - 2.818
     - 1.042
     - 0.678
     - 0.943
     - 2.710
     - 0.810
     - 0.504
     - 0.421
     - 0.571
     - 1.124
     - 1.299
     - 1.463
     - 0.677
     - 1.255
     - 1.366
     - 1.605
   * - ``out_valid``
     - output
     - 1
     - 4.00 / 0.00
     - 8.85 / 0.00
     - 1.957
     - 3.448
     - 0.139
     - 1.166
     - 2.818
     - 3.709
     - 0.662
     - 1.621
     - 1.103
     - 0.496
     - 1.859
     - 1.489
     - 0.978
     - 0.497
     - 1.734
     - 1.372
   * - ``out_data``
     - output
     - 128
     - 4.00 / 0.00
     - 5.90 / -0.25
     - 6.057
     - 6.774
     - 5.540
     - 6.450
     - 3.963
     - 4.807
     - 4.962
     - 5.643
     - 0.055
     - 0.159
     - 0.162
     - 0.229
     - 0.527
     - 0.569
     - 0.341
     - 0.440
   * - ``out_ready``
     - input
     - 1
     - 4.00 / 0.00
     - 4.80 / -0.15
     - 2.870
     - 4.179
     - 0.408
     - 1.956
     - 3.637
     - 4.632
     - 0.640
     - 2.184
     - 0.979
     - 0.555
     - 1.839
     - 1.348
     - 0.955
     - 0.595
     - 1.942
     - 1.475
   * - ``bin_valid``
     - input
     - 1
     - 4.00 / 0.00
     - 4.85 / 0.00
     - 2.758
     - 4.218
     - 0.776
     - 2.098
     - 3.311
     - 4.999
     - 1.206
     - 2.557
     - 1.019
     - 0.505
     - 1.743
     - 1.279
     - 0.957
     - 0.355
     - 1.814
     - 1.297
   * - ``bin_data``
     - input
     - 160
     - 4.00 / 0.00
     - 4.85 / 0.00
     - 4.239
     - 5.370
     - 5.867
     - 6.062
     - 5.513
     - 6.448
     - 5.562
     - 5.401
     - 0.434
     - 0.583
     - 0.374
     - 0.488
     - 0.379
     - 0.207
     - 0.399
     - 0.517
   * - ``mag_valid``
     - output
     - 1
     - 4.00 / 0.00
     - 6.35 / 0.00
     - 5.281
     - no path
     - 6.476
     - no path
     - 4.897
     - no path
     - 6.085
     - no path
     - 0.489
     - no path
     - 0.538
     - no path
     - 0.824
     - no path
     - 0.686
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
     - 6.690
     - 6.710
     - 6.240
     - 6.850
     - 0.098
     - 0.061
     - 0.357
     - 0.210
     - 0.343
     - 0.448
     - 0.312
     - 0.177
   * - ``ctl_start``
     - input
     - 1
     - 5.00 / 0.00
     - 6.65 / 0.00
     - 4.467
     - 5.186
     - 2.704
     - 1.291
     - 6.308
     - 5.290
     - 4.265
     - 2.779
     - 1.026
     - 0.843
     - 1.653
     - 2.093
     - 0.456
     - 0.691
     - 1.222
     - 1.657
   * - ``ctl_stop``
     - input
     - 1
     - 5.00 / 0.00
     - 6.65 / 0.00
     - 5.077
     - 5.920
     - 1.489
     - 2.215
     - 5.393
     - 6.550
     - 2.193
     - 3.123
     - 0.995
     - 0.677
     - 2.322
     - 2.076
     - 0.911
     - 0.448
     - 2.120
     - 1.793
   * - ``ctl_frames``
     - input
     - 16
     - 5.00 / 0.00
     - 6.65 / 0.00
     - 3.945
     - 5.277
     - 0.690
     - 1.404
     - 4.485
     - 5.572
     - 1.811
     - 2.634
     - 0.754
     - 0.314
     - 1.662
     - 1.198
     - 0.739
     - 0.250
     - 1.574
     - 1.169
   * - ``ctl_busy``
     - output
     - 1
     - 5.00 / 0.00
     - 7.10 / 0.00
     - 5.493
     - 6.774
     - 3.851
     - 4.485
     - 4.880
     - 6.384
     - 3.766
     - 4.330
     - 0.895
     - 0.387
     - 1.686
     - 1.289
     - 1.187
     - 0.639
     - 1.737
     - 1.416
   * - ``ctl_done``
     - output
     - 1
     - 5.00 / 0.00
     - 7.10 / 0.00
     - 4.752
     - 6.409
     - 3.347
     - 3.916
     - 4.259
     - 6.071
     - 3.039
     - 3.901
     - 1.007
     - 0.541
     - 1.657
     - 1.398
     - 1.230
     - 0.737
     - 1.758
     - 1.449
   * - ``rst_n``
     - input
     - 1
     - 5.00 / 0.00
     - 6.65 / 0.00
     - 2.281
     - 3.059
     - 5.228
     - 5.791
     - 1.530
     - 3.184
     - 6.021
     - 6.336
     - 1.987
     - 1.640
     - 0.785
     - 0.641
     - 2.369
     - 1.718
     - 0.762
     - 0.687

The same figures are in ``budget_table.csv``.
