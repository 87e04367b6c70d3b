First placement
===============

The first netlist (PHASOR_BITS 5, 54,180 cells from synthesis) was taken
through floorplan, scan flop replacement, power grid, timing-driven global
placement, repair and detailed placement with eight threads. Clocks were
ideal and the slow corner used the aged views.

.. code-block:: text

   worst slack max -0.92   tns max -5.57   (9 endpoints)
   worst slack min -0.56   tns min -49.83  (no hold repair before the tree)
   die 2273.76 x 1515.78 um, core 2233.44 x 1470.42 um, utilization 51.71 %

Every failing endpoint was in the detector cycle, from
``u_peak_select.loop_lane`` to ``u_loop.error_value``. The two ends lie
about 250 um apart, so the cause is logic depth: an 8:1 select decoded from a
3-bit lane number, two 9 x 5 bit products and their difference in one cycle,
about 40 levels. The next worst path, from the code register to a lane's sum
tree, was 0.04 ns short.

The fix keeps every cycle of the loop budget. The lane select became a
registered one-hot code, the two products are registered at the end of the
detector cycle, and their difference moves into the filter's cycle, which
held only a shift and a saturating add. The register file's core side was
also given one cycle to capture the held access before decoding it.

A trial global route of this placement had no overflow (Metal2 44 %,
Metal3 47 %, Metal4 17 %, Metal5 20 % of capacity). 293 slew violations up
to 1.0 ns remained after repair and were left for the next run.
