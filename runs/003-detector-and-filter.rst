Detector and filter rebalanced
==============================

The detector's cycle holds the one-hot select and ``rQ*nI - rI*nQ`` as one
sum of partial products; the filter's cycle holds the shift, the saturating
add and the proportional step. Adders use Kogge-Stone carry trees. Synthesis
gives 43,658 cells. Global placement took 1419 s and repair with detailed
placement 197 s on eight threads.

.. code-block:: text

   worst slack max -0.44   tns max -1.79   (10 endpoints, aged slow corner, ideal clocks)
   worst slack min -0.44                   (no hold repair before the tree)
   die 2217.12 x 1477.98 um, core 2176.80 x 1432.62 um, utilization 51.94 %

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
   * - lane 2 sum tree, second stage (group_i to sum_i)
     - -0.44
   * - code register to lane 2 sum tree, first stage
     - -0.31
   * - detector cycle (loop_lane to error_value)
     - -0.29

The miss is now 6.0 % of the period, against the target of about 5 %
(-0.36 ns). The worst paths are in lane 2's sum tree and the code
register's run to it, so the lanes of the west column sit far from the code
register in the centre channel. 140 slew violations of up to 0.07 ns remain
on the scan enable tree (SCE pins), which repair_design does not reach once
case analysis holds ``scan_en``. Not tried yet: placing each lane's window and
sum trees at the inner end of its band, a copy of the code register per
column, and a repair pass that sees the scan enable net.
