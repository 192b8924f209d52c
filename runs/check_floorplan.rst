Floorplan check on a bad input
==============================

``scripts/check_floorplan.tcl`` holds the placed lane and top and the flow
settings to the floorplan and scan targets. It was run on the placed top and on
two copies of it, each with one fault: ``u_lane1`` turned to MX, and the pin
``col_data[0]`` moved from the east edge to the west edge. The copies were made
in a scratch OpenROAD session from ``build/cte_top/results/3_place.odb``.

.. code-block:: sh

   openroad -no_splash -exit scripts/check_floorplan.tcl
   TOP_PLACED_ODB=build/flow_top/bad_pin_moved.odb openroad -no_splash -exit scripts/check_floorplan.tcl
   TOP_PLACED_ODB=build/flow_top/bad_lane_turned.odb openroad -no_splash -exit scripts/check_floorplan.tcl

The placed top passed all 18 checks, and each copy failed with exit status 1.
The moved pin gave::

   check_floorplan: FAIL top pin sides: pins off their edge (1): col_data[0] west, not east
   check_floorplan: 1 of 18 checks failed

The turned lane gave::

   check_floorplan: FAIL top lane orientation: u_lane1 is MX, not R0
   check_floorplan: FAIL top channels: widths 49.92, 49.92, 50.00, -1015.96 um (at most 50), lanes not aligned
   check_floorplan: FAIL top lane keep-outs: u_lane1: keep-out present, 56 cells within 10.0 um
   check_floorplan: FAIL top grid layers: supply straps on Metal1, TopMetal1, TopMetal2, 45 TopMetal1 straps over a lane (grid on TopMetal1 and TopMetal2)
   check_floorplan: 4 of 18 checks failed

Turning the lane in place also moves its outline, so the channel, keep-out and
grid checks fail with it. A missing database fails as well
(``check_floorplan: FAIL inputs: no database at ...``).

The lane's part was run on the lane's own floorplan and placed databases as
they stood, which were still changing; only the top's part was tried on bad
inputs.
