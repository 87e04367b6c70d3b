Lakeside-CIR integration notes
==============================

Lakeside-CIR is delivered as one flat hard block, ``cir``, in IHP SG13G2. It
takes sign samples from the AFE deserializer on its west edge, serves the
ranging engine on its east edge and is configured through the register port
on its north edge. The outline is a 3:2 rectangle of 2233.92 x 1489.32 um,
fixed at RTL freeze. The behaviour at the ports is
specified in *Lakeside-CIR interface*, and the floorplan and clocking in
*Lakeside-CIR plan*.

Status
------

Release 1.0, built from commit 91dad9e, is delivered without sign-off.
``make handoff`` builds every view listed under Hand-off views from the
routed block, and the README gives the measured figures of the release run
and of the later runs, and what is still open. The tables below give the
targets and budgets that the block is built to.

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

Each port delay counts from one of two points, as the table below gives:
the clock edge at the block's clock port, or the mean arrival of that clock
at the registers of its domain. Every minimum delay is 0.0 ns. Hold at the
inputs therefore takes no credit for the block's clock insertion. The
readout port's delays count from the ranging engine's own edge, the
``core_clk`` edge at the block's port, so they take none against its
4.74 ns either way.

.. list-table::
   :header-rows: 1

   * - Port delay
     - Counts from
   * - Readout input, maximum
     - Clock edge at the block's ``core_clk`` port
   * - Other inputs, maximum
     - Mean clock arrival at the registers
   * - Input, minimum
     - Clock edge at the block's clock port
   * - Readout output, maximum
     - Clock edge at the block's ``core_clk`` port
   * - Other outputs, maximum
     - Mean clock arrival at the registers
   * - Output, minimum
     - Mean clock arrival at the registers

Clock insertion as built
~~~~~~~~~~~~~~~~~~~~~~~~

Late arrival of the rising edge at the sinks, in ns, from ``make
clock-report`` on the final database of runs/019 (layout of 19a6ae0, report
by ``make signoff`` at e62d6f5; SIGNOFF PASS).

.. list-table::
   :header-rows: 1

   * - Clock, branch
     - Aged slow (min, mean, max)
     - Unaged slow
     - Fast
   * - ``core_clk``, 7,164 registers
     - 1.071, 1.799, 2.595
     - 1.001, 1.680, 2.431
     - 0.454, 0.763, 1.116
   * - ``core_clk``, 16 SRAM clock pins
     - 0.892, 1.092, 1.406
     - 0.833, 1.021, 1.315
     - 0.370, 0.469, 0.618
   * - ``core_clk``, readout branch, 50 port registers
     - 1.071, 1.440, 1.596
     - 1.001, 1.345, 1.493
     - 0.454, 0.592, 0.669
   * - ``adc_clk``, 345 registers
     - 0.713, 0.738, 0.761
     - 0.665, 0.689, 0.711
     - 0.291, 0.303, 0.315
   * - ``reg_clk``, 83 registers
     - 0.518, 0.527, 0.533
     - 0.482, 0.491, 0.497
     - 0.206, 0.213, 0.217

The readout branch is planned at 1.5 ns at the aged slow corner
(*Lakeside-CIR plan*, section Readout clock branch). As built its registers
arrive 0.36 ns before the ``core_clk`` register mean. In runs/019 the
readout outputs and inputs meet their budgets at every corner, with both
counted from the ``core_clk`` edge at the block's port: the inputs have
+0.176 ns of setup at the aged slow corner and at least +0.388 ns of hold
at the fast corner (sign-off).

Resets
------

Each reset is active low. The block samples each reset port with a two-stage
synchronizer on the clock of its own domain, so a reset is asserted and
released at clock edges. All clocks must run while a reset is asserted, and
at power-up all three resets are asserted together.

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
     - 4 ``adc_clk`` cycles (32.05 ns)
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

The outside delay is your share of each period at the block's pin, counted
as given under Clocks. The inside budget is what the block uses after the
setup uncertainty.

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

Sign-off times the readout outputs with a 20 fF load and every other output
with 10 fF, and every input driven by ``sg13g2_buf_4``.

Every output is driven by a register with no logic between, and every input
is captured by a register with no logic between, except ``rd_rsp_ready``. It
reaches the enable of the clock gate ahead of the response registers and the
skid buffer's flag through one gate, because a response register must load in
the cycle in which you take a response. The reset ports are bounded by a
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

The block is handed to the chip as the views below, which ``make handoff``
writes into ``build/cir/handoff`` from the final database.
``make handoff-check`` reads them back. Both rebuild the final database first
if any of its inputs has changed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``cir.gds``
     - Layout as streamed for sign-off, with metal fill
   * - ``cir.lef``
     - Abstract with pins, supply pins and obstructions
   * - ``cir_aged15y_slow_1p08V_125C.lib``
     - Timing model on the aged slow views
   * - ``cir_slow_1p08V_125C.lib``
     - Timing model on the kit's slow views
   * - ``cir_typ_1p20V_25C.lib``
     - Timing model on the kit's typical views
   * - ``cir_fast_1p32V_m40C.lib``
     - Timing model on the kit's fast views (the SRAM's at -55 C)
   * - ``cir.v``
     - Netlist with the scan chains stitched, without fill cells
   * - ``cir.spef``
     - Parasitics extracted from the final layout at nominal RC (typical corner)
   * - ``cir_max.spef``, ``cir_min.spef``
     - The same with the capacitance scaled by 1.12 (slow corners) and 0.88 (fast corner)
   * - ``cir_func.sdc``, ``cir_shift.sdc``
     - Constraints of modes ``func`` and ``shift`` as plain commands
   * - ``reports/``
     - Trunk, transition and clock reports of the same layout
   * - ``derive_views.py``
     - Script that derives the aged views from your kit
   * - ``readback.txt``
     - Results of ``make handoff-check``

The reports are those of ``make trunk-report``, ``make transition-report``
and ``make clock-report`` on the final database. A report that misses its
target is copied as written, and its ``FAIL`` lines say what it missed.

Abstract
~~~~~~~~

The signal pins lie on the outline, on Metal2 along the north edge and on
Metal3 along the west and east edges. ``VDD`` and ``VSS`` are the block's
TopMetal1 straps. Obstructions cover Metal1 to Metal5 and TopMetal1 over the
whole outline except a cut-out around each pin. The cut-out is as wide as the
spacing that the layer asks of a wide shape beside a wire along it (0.24 um on
Metal2 and Metal3, 1.64 um on TopMetal1), so a wire that covers the pin from
outside meets no obstruction. TopMetal2 carries no shape, so you can run your
TopMetal2 straps across the block and drop them onto the TopMetal1 pins.

Timing models
~~~~~~~~~~~~~

Each model is written by OpenROAD's ``write_timing_model`` in a session that
loads only the views of its corner, because with several corners loaded the
tool gives the fast model the slow delays. The session reads the final database with
its corner's SPEF and the ``func`` constraints of ``cir_func.sdc`` without driving
cells and port delays. A driving cell on the clock port would add its delay to
every arc, and the tool sets its own port delays.

A model holds the insertion delay of each clock as clock tree path arcs, so
its clock-to-output and setup arcs count from the block's clock pin only when
you propagate the clock. The models hold no on-chip variation derate and no
clock uncertainty, because ``write_timing_model`` leaves out those of the
constraints. Apply your derates and uncertainty to the block at the chip level.
``readback.txt`` lists, for each readout port, what the block's own derates
and uncertainty add at each corner. ``VDD`` and ``VSS`` appear in the models as
inputs without timing, as the tool writes them.

The platform's extraction rules hold one corner, nominal RC. The sign-off
command times the block with the extracted capacitance scaled by 1.12 at the
slow corners and by 0.88 at the fast corner, so ``cir_max.spef`` and
``cir_min.spef`` carry those factors in their unit line, and each model is made
with its corner's SPEF: the aged and unaged slow models with ``cir_max.spef``,
the typical model with ``cir.spef`` and the fast model with ``cir_min.spef``.
The plain constraints are written at the aged slow corner on ``cir_max.spef``.

Constraints
~~~~~~~~~~~

``cir_func.sdc`` and ``cir_shift.sdc`` are the block's constraints of each mode
as read on the final layout with its parasitics at the aged slow corner, and
written out by ``write_sdc``. Every value is a number, and no procedure is
needed to read them. A delay that counts from the mean clock arrival (see
Clocks) has a reference pin, the register clock pin nearest that arrival.
A minimum input delay is set against the same pin at minus the mean arrival,
so that it counts from the clock port. The readout inputs' delays have no
reference pin and count from the ``core_clk`` port. The maximum delay of the
readout outputs is 4.74 ns plus the largest mean ``core_clk`` insertion over the
corners, set against the mean arrival, so that it also counts from the
``core_clk`` port. The plain constraints are read at the aged slow corner
alone, so these figures hold that corner's insertion. Where you time the
block at another corner, count the inputs' minimum delay from the clock port
at that corner.

Aged views
~~~~~~~~~~

The slow corner of the grade uses views derived from the kit, which stays
unedited. Run ``derive_views.py`` over your own kit install from the folder
where you want the views:

.. code-block:: sh

   PDK_ROOT=/path/to/your/pdk python3 derive_views.py

The script reads the slow-corner Liberty of the standard cells and of
``RM_IHPSG13_2P_256x32_c2_bm_bist`` under ``$PDK_ROOT/ihp-sg13g2/libs.ref``.
It scales every delay and transition table by 1.06 for 15-year aging, keeps
the setup, hold, recovery, removal and pulse width tables, and writes the two
views with ``aged15y`` in their names to ``build/views``. It stops with an
error on a delay form that it does not scale, so a kit with another Liberty
form cannot pass unscaled. Use the aged views in place of the kit's slow views.
The further 3 % on clock-network cells is not in the views but in the
constraints, as a derate.

Readback
~~~~~~~~

``make handoff-check`` reads each view as you would and writes
``readback.txt``:

- OpenROAD reads the abstract, whose pins must match the netlist's ports and
  lie on the outline on Metal1 to Metal5, with the supply pins on TopMetal1,
  obstructions on Metal1 to Metal5 and TopMetal1 that cover no pin, and no
  shape on TopMetal2.
- ``cir.v`` links against the kit's LEF and the aged views, and each plain SDC
  reads on it without a warning.
- At each corner the model is placed in a one-instance netlist with the
  abstract, and the readout ports are timed from the ``core_clk`` pin with the
  clock propagated: clock to output at ``rd_rsp_data``, ``rd_rsp_valid`` and
  ``rd_req_ready``, and setup at ``rd_req_valid``, ``rd_req_addr`` and
  ``rd_rsp_ready``. The same figures are taken on the final database with
  the corner's SPEF, once without the derates and uncertainty and once with them.
  The check fails where the model and the flat figure without them differ by
  more than 10 ps, or where a driver with a load has no parasitics.
- ``cir.gds`` and ``cir.v`` must be the final database's own.

``make handoff-check-fault`` feeds the readback damaged views, and each one
must fail.
