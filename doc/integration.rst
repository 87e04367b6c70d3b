Lakeside-CIR integration notes
==============================

Lakeside-CIR is delivered as one flat hard block, ``cir``, in IHP SG13G2. It
takes sign samples from the AFE deserializer on its west edge, serves the
ranging engine on its east edge and is configured through the register port
on its north edge. The outline is a 3:2 rectangle, first estimated at
2,040 x 1,360 um and fixed at RTL freeze. The behaviour at the ports is
specified in *Lakeside-CIR interface*, and the floorplan and clocking in
*Lakeside-CIR plan*.

Status
------

The block is not signed off yet. No view has been delivered. The views listed
under Hand-off views come with the routed block, and the figures below are
the targets and budgets that the block is built to, not measured results.

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Ports
     - Pins
   * - West
     - Sample input
     - ``adc_clk``, ``adc_rst_n``, ``smp_data[15:0]``, ``smp_valid``
     - 19
   * - East
     - Readout
     - ``rd_req_valid``, ``rd_req_ready``, ``rd_req_addr[10:0]``,
       ``rd_rsp_valid``, ``rd_rsp_ready``, ``rd_rsp_data[31:0]``,
       ``rd_img_done``, ``rd_img_sel``, ``rd_img_release``
     - 50
   * - North
     - Clocks and resets
     - ``core_clk``, ``core_rst_n``, ``reg_clk``, ``reg_rst_n``
     - 4
   * - North
     - Register port
     - ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``,
       ``cfg_ack``, ``cfg_rdata[31:0]``
     - 75
   * - North
     - Scan
     - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18

The south edge has no pins. The pin positions and layers are in the LEF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Setup, hold uncertainty in ``func``
   * - ``core_clk``
     - 137.25 MHz (7.2859 ns)
     - 20 MHz (50 ns)
     - 0.2186, 0.05 ns
   * - ``adc_clk``
     - 124.8 MHz (8.0128 ns)
     - 20 MHz (50 ns)
     - 0.2404, 0.05 ns
   * - ``reg_clk``
     - 38.4 MHz (26.0416 ns)
     - 20 MHz (50 ns)
     - 0.7813, 0.05 ns

In mode ``func`` the three clocks are mutually asynchronous, and you need not
relate them to each other. Every crossing inside the block uses two-stage
synchronizers. In mode ``shift`` you drive all three clock ports from one
tester clock, in phase.

The readout port is timed against ``core_clk`` at the block's ``core_clk``
pin. The ranging engine's 4.74 ns counts from the same edge.

Resets
------

Each reset is active low and asserted asynchronously. The block synchronizes
its release in its own domain. All clocks must run while a reset is asserted,
and at power-up all three resets are asserted together.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``core_rst_n``
     - 4 ``reg_clk`` cycles (104.2 ns)
     - The core, including image state and the readout queues. The sample
       side drops and counts words during it, and ``cfg_ack`` stays low.
   * - ``adc_rst_n``
     - 4 ``adc_clk`` cycles (32.1 ns)
     - The sample side's control. An image in progress is abandoned.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (104.2 ns)
     - The register port's ``reg_clk`` side. The core's registers keep their
       values.

The full effect of each reset is given in *Lakeside-CIR interface*, section
Resets. With ``scan_mode`` at 1 the reset synchronizers are bypassed, so the
reset ports act directly.

Port budgets
------------

The outside delay is your share of each period, from the clock edge to the
block's pin. The inside budget is what the block uses after the setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside, input and output
     - Inside
   * - Readout
     - ``core_clk``
     - 4.74 ns
     - 2.327 ns
   * - Sample input
     - ``adc_clk``
     - 3.606 ns (45 %), input only
     - 4.166 ns
   * - Register port
     - ``reg_clk``
     - 10.417 ns (40 %) each way
     - 14.84 ns

The readout outputs are valid at the pins within 2.327 ns of the ``core_clk``
edge at the block's ``core_clk`` pin, with no credit taken for the block's
clock insertion delay. Sign-off times the readout outputs with a 20 fF load
and every other output with 10 fF, and every input driven by
``sg13g2_buf_4``.

Every input is captured by a register and every output is driven by a
register, with no logic between. The asynchronous resets are bounded by a
maximum delay in the SDC.

Supplies
--------

The block has one supply, ``VDD`` (1.2 V), and one ground, ``VSS``. Its
supply pins are TopMetal1 straps. The chip's TopMetal2 straps feed them at
their crossings, so run your TopMetal2 straps across the block. TopMetal2
over the block belongs to the chip, and the block uses no TopMetal2.

Static IR drop is limited to 3 % of the rail (36 mV) on each rail. The block
takes the whole 3 % for its own grid, measured from its TopMetal1 pins,
unless you assign it a smaller share. The drop in the chip's grid adds to
the block's, so if your grid needs part of the 3 %, assign the block the
rest.

Power
-----

The block's drop is checked with the chip's TopMetal2 grid assumed as in the
table below. Each rail is fed where a TopMetal2 strap crosses a TopMetal1
strap of the same net.

.. list-table::
   :header-rows: 1

   * - Grid
     - Straps
     - Width
     - Pitch of each net
   * - Block, TopMetal1 (pins)
     - Vertical, 29 for each net
     - 2.2 um
     - 75.6 um
   * - Chip, TopMetal2 (assumed)
     - Horizontal, VDD and VSS alternating 75 um apart, the first VDD strap
       37.5 um above the block's lower edge
     - 10 um
     - 150 um

This gives 290 feed points on ``VDD`` and 261 on ``VSS``. If your grid
differs, give its pitch, width and offset to ``make feed-points`` and rerun
the IR drop check with the new points. The drop depends little on the chip's
pitch, because most of it lies in the block's Metal1 rails and stacked vias.

On the placed block, before clock trees and routing, OpenROAD's power grid
analysis at the typical corner gives the figures below (estimate). Every net
is given the same switching activity, in transitions per ``core_clk`` cycle.
A simulation without delays gives a data net at most one transition per
cycle, so the second row bounds the drop of any simulated workload.

.. list-table::
   :header-rows: 1

   * - Activity, chip TopMetal2 pitch
     - Power, current
     - Worst drop on ``VDD``
     - Worst drop on ``VSS``
   * - 0.25, 150 um
     - 135 mW, 113 mA
     - 5.3 mV (0.44 %)
     - 7.0 mV (0.58 %)
   * - 1.0, 150 um
     - 350 mW, 292 mA
     - 10.8 mV (0.90 %)
     - 10.0 mV (0.83 %)
   * - 1.0, 300 um
     - 350 mW, 292 mA
     - 11.2 mV (0.93 %)
     - 10.7 mV (0.89 %)

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Value in shift
     - Function
   * - ``scan_mode``
     - 1
     - Test mode, reset synchronizers bypassed
   * - ``scan_en``
     - 1
     - Shift enable and the clock gates' test enable
   * - ``scan_in[7:0]``
     - data
     - Inputs of the eight chains
   * - ``scan_out[7:0]``
     - data
     - Outputs of the eight chains

The block has eight scan chains, within 5 % of each other in length. In
shift you drive all three clocks at 20 MHz from one tester clock. Keep
``scan_mode`` and ``scan_en`` at 0 in functional operation.

Hand-off views
--------------

The Makefile builds every view from the block's own checkout and the
installed tools.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Layout of the block
   * - LEF
     - Abstract with pins, blockages and supply pins
   * - Liberty
     - Timing model at the slow (aged), typical and fast corners
   * - Netlist
     - Verilog netlist with the scan chains stitched
   * - SPEF
     - Extracted parasitics
   * - SDC
     - Constraints of modes ``func`` and ``shift``

The trunk report, the transition report and the script that derives the
aged slow-corner views from the installed kit come with the views.
