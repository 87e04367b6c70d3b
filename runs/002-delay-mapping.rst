Delay-driven mapping
====================

The first placement missed in the detector cycle. The select was made
one-hot and the two products were registered, with their difference moved
into the filter's cycle, and synthesis was switched from the stock flow's
area-recovery ABC script to ABC's delay script with a 6 ns target. The
netlist fell from 52,345 to 43,213 cells (PHASOR_BITS 4), and the outline to
a 2217.12 x 1477.98 um die at 51.85 % utilization.

.. code-block:: text

   worst slack max -2.56   tns max -63.49
   u_loop.product_iq[1] -> u_loop.loop_freq[4]   9.27 ns arrival, 6.71 required

The filter's cycle now held a 15-bit subtract, the variable shift, a 17-bit
add and the saturation, about 30 gate levels, and repair_timing had strung
25 single-fanout ``rebuffer`` cells (3.5 ns) along it. Removing the 233
single-fanout rebuffer cells by script and repairing again without buffering
reached only -2.29 ns, so the chain was a symptom and the depth the cause.
Small test modules mapped the same way gave 21 gate levels for the select
with both products and their difference in one cycle (one carry-save tree),
and 19 for the shift, add and saturation. The difference therefore went back
into the detector's cycle, and adders were mapped with Kogge-Stone trees.
