Lane seeds and a code register for each column
==============================================

Run 003 left the lane logic scattered. On its placed database the window
cells of lane 2 spanned x = 20 to 1781 um while its bank sat in the west
column at y = 382 to 519 um, so a lane's sum tree crossed the die (group_i
registers at x = 43 um, sum_i at x = 806 um). Global placement starts all
cells from one cloud, and a lane is tied to its bank only through a long
pipeline, so the eight lanes interleaved.

Three attempts were run on the run 003 netlist:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - A fence (odb region and group) for each lane band
     - Global placement reported ``GPL-0302 Target density 0.6000 is too low``
       and set a negative target density (-2.07) in every region; overflow
       stayed near 4 for 3,600 iterations, and the run was stopped.
   * - ``repair_timing`` with 1,000 passes and a 0.1 ns margin
     - -0.21 ns before legalization, -0.61 ns after it (was -0.44 ns).
   * - Lane seeds (``flow/lanes.py``), global placement from them
     - Global placement -0.32 ns, detailed placement -0.40 ns.

``flow/lanes.py`` gives each lane its named cells and then every logic cell
whose lane neighbours, over nets of at most 24 pins, all belong to that lane
(36,052 cells in all, 84,000 um2 a lane, about half of a 803 x 200 um band).
It places them in the middle of the lane's band and the rest in the centre
channel, and global placement starts from there (``-skip_initial_place``).

The worst path was then the code register's run to a lane's first sum-tree
stage: 1.54 ns of buffering from ``u_regs.code_sgn[20]`` to lane 5, because
one register fed all eight lanes. The code register now has a copy for each
column (``cir_code_store``, commit 6f35f1e), written in the same cycle.

The same run also showed that ``repair_design`` before the SDC was read had
buffered the clock nets as ordinary nets (974 clock nets, and 5,862 delay
buffers from the tree builder). The scan enable is now buffered with the SDC
read and its case analysis lifted, and ``buffer_ports`` buffers every port.

.. code-block:: text

   worst slack max -0.26   tns max -0.49   (aged slow corner, ideal clocks)
   worst slack min -0.54                   (no hold repair before the tree)
   Design area 1781267 um^2 56% utilization.
   placed cells 60632

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - This run
   * - Synthesized cells
     - 43,658
     - 44,175 (722 buffers)
   * - Global placement WNS
     - -0.67 ns
     - -0.93 ns
   * - Placed WNS, TNS
     - -0.44 ns, -1.79 ns
     - -0.26 ns, -0.49 ns
   * - Worst path
     - lane 2 sum tree, second stage
     - detector cycle (``loop_lane`` to ``error_value``)
   * - Slew violations
     - 140, up to 0.07 ns (scan enable)
     - 34, up to 0.03 ns (scan enable)

The placed miss is 3.6 % of the period, inside the 5 % target. The remaining
scan-enable slews are left to the repairs after the tree. Global placement
took 1,065 s and detailed placement with repair 187 s on eight threads.
