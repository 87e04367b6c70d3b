SRAM clock advance against delay cells at the pins
==================================================

Run 005 missed setup by 3.44 ns and hold by 0.32 ns, both at the SRAM
inputs: the ``sg13g2_dlygate4sd3_1`` hold cells that the tree stage added on
the placement estimate drove the SRAM pins with up to 2.24 ns of slew once
extracted. Two fixes at the cause were compared on one placement, the run 004
netlist taken through the new register anchors and the chains that end on a
flop with a reset (``build/lead/s8/pl/3_place.odb``, setup -0.29 ns placed),
each through the tree, shift-mode hold repair and global routing with repair
on the global-route parasitics. Both runs used four threads and the same
readout branch.

A. The SRAM clock pins move up the tree builder's delay chains to 1.0 ns
   before the registers (``SRAM_CLOCK_ADVANCE_NS`` = 1.0), then hold repair.
B. The delay chains stay, hold repair adds delay cells, and every delay cell
   that drives an SRAM pin is moved onto its pin (``SRAM_HOLD_AT_PINS`` = 1),
   then ``repair_design`` buffers the wire ahead of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - A, clock advance
     - B, cells at the pins
   * - SRAM clock arrival after the change (aged slow, estimate)
     - 1.29 to 1.46 ns (was 2.17 to 2.21)
     - 2.17 to 2.21 ns
   * - Delay cells after the tree, of them at SRAM pins
     - 517, 56
     - 1,061, 232
   * - Setup WNS / TNS after the tree
     - -0.92 / -27.1 ns
     - -0.92 / -27.1 ns
   * - Setup WNS / TNS after global route and repair
     - -0.82 / -27.7 ns
     - -0.86 / -30.8 ns
   * - Hold WNS after global route and repair
     - +0.006 ns
     - -0.017 ns
   * - Global route overflow
     - 0
     - 0
   * - Tree and global route run time (4 threads)
     - 580 + 62 + 995 s
     - 560 + 59 + 993 s

Both remove the slew failure at the cause; A does it with half the delay
cells and 516 fewer cells at the SRAM pins, where the pins and the anchored
read data registers already crowd Metal2, and with better setup and hold. A
is kept. Its advance is derived in the plan (Main sizes and margins, SRAM
read and hold). B's figures stand as the comparison; its switch stays in the
flow, off.

What was left at global route in A looked like the readout port
(``rd_rsp_ready`` to the response registers, -0.82 ns, with the readout
branch at 1.46 ns against a reference arrival of 2.35 ns) and the carrier
loop's detector cycle (``u_peak_select.loop_lane`` to ``u_loop.error_value``,
-0.79 ns). A lane 5 SRAM clock pin had 0.66 ns of slew in A, because its pin
had moved onto a net whose driver stood far away. The tree stage therefore
keeps the last buffer of each SRAM branch beside the pins and moves only its
input up the branch, and ``repair_clock_nets`` buffers any long clock wire
left afterwards (run E: SRAM clock slew at most 0.09 ns, advance 0.76 to
0.87 ns, 585 delay cells of which 87 at SRAM pins).

A review of the change (doc/design_review.rst, R3-1 to R3-6) then showed that
the stages after the tree had read the SDC before any parasitics, so the
readout budget counted 1.19 ns of insertion where the estimate gives 1.96 ns
and the flow saw the ``rd_`` outputs 0.77 ns better than sign-off does. Read
as sign-off reads it, one response register's input and output slack summed
to -0.34 ns, so no insertion of the readout branch could meet both. Three
changes followed: the response registers load through a clock gate enabled
by ``rd_rsp_ready`` (an RTL change after freeze, commit cabb479), every stage
reads the SDC after its parasitics, and the readout branch is placed by its
registers' mean. Run F (the tree stage on the same placement, without the gate
in its netlist) gave -0.35 ns setup with the branch at a mean of 2.09 ns, the
outputs worst at -0.35 ns, from which the branch's target became 1.5 ns
(the plan, Readout clock branch).

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Setup WNS / TNS
     - Hold WNS
     - Delay cells (at SRAM pins)
   * - A
     - -0.92 / -27.1 ns
     - -0.20 ns
     - 517 (56)
   * - E
     - -0.61 / -17.9 ns
     - -0.12 ns
     - 585 (87)
   * - F
     - -0.35 / -10.0 ns
     - -0.02 ns
     - 560 (80)

At global route in E, after repair, the worst paths were the loop's detector
cycle (-0.85 ns), lane 7's first sum-tree stage (-0.84 ns, a 15-input count
whose window registers sit behind the window's clock gate 0.44 ns later than
the capture register) and ``rd_rsp_ready`` (-0.62 ns). The diodes that the
antenna repair adds left 36 slew violations up to 0.95 ns, so the stage now
repairs design once more after them. ``-balance_levels`` was tried in the
tree builder (run F) and built the same tree.

Not run: detailed routing and sign-off of these runs; those come with the
full pass of run 007.
