Layout with the readout inputs timed from the port
==================================================

The corrected limits count the readout inputs' latest change, 4.74 ns, from
the ``core_clk`` edge at the block's port, as the specification's Targets and
Risks give the ranging engine's clock (``against = "pin"``). 9af0a48 sets
both readout input delays in constraints/func.sdc against ``core_clk`` with
no reference pin (maximum 4.74 ns, minimum 0.0 ns), so the flow's hold
repair and timing see them from the port in every stage. 19a6ae0 adds a
hold stage for the input ports after the third routed ECO round
(flow/eco_ports.tcl). The block was laid out again from synthesis.

Run
---

A fresh clone of 19a6ae0 at /var/cache/cir-r19, with ``build/`` linked to
an empty folder: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. It built
every stage to GDS and started the sign-off command. The slack check then
passed every timing item and failed only because the two pending rows of
the readout inputs' setup had nothing under them (``nothing fails under
the pending row ...: remove the row``). That sign-off run was stopped
while its remaining checks, DRC among them, ran; the rows were removed
(e62d6f5), and ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` was run again at e62d6f5 in the same
clone and build. It rebuilt no stage, since no stage's input changed in
content, and ran the sign-off command whole and every project script. The
layout is therefore from an empty build at 19a6ae0, and the sign-off and
the scripts are of e62d6f5, which differs from 19a6ae0 only in
signoff/pending.

CI dry runs (fresh clone, empty HOME, ``THREADS=4``) ran beside the layout
and the sign-off: 19a6ae0 passed in 1,923 s and e62d6f5 in 2,340 s.

An earlier layout of 9af0a48, the same flow without the port hold stage,
ran to GDS on a machine that was replaced during its sign-off, and its
results were lost; its stage figures that were read before then (global
route: setup -0.752 ns, 4,857,508 um, no overflow; the post-route summaries'
hold -0.152 ns at ``scan_in[7]``) are the same as this run's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Note
   * - global place
     - 1,445
     -
     -
     - 8 threads beside the CI dry run's flow
   * - place
     - 228
     -
     -
     - 61,002 cells
   * - tree, repair
     - 527, 293
     - +0.069
     - +0.009
     - 401 hold cells
   * - shift hold
     - 82
     -
     - +0.030
     - 
   * - global route
     - 707
     - -0.752
     - +0.029
     - no overflow, 4,857,508 um; no readout input among the setup misses
   * - detailed route
     - 1,777
     -
     -
     - 0 markers, 3,829,853 um
   * - ECO rounds
     - 1,061, 1,098, 816
     - -0.28, -0.29, -0.02 before each round
     - -0.05, -0.03, +0.03 before each round
     - extracted parasitics, flow's three corners; 156, 108 and 15 hold
       cells; 0 markers
   * - port hold
     - 329
     - +0.05
     - +0.06
     - extracted parasitics; no input path short of hold, 0 cells added
   * - finish, GDS
     - 200, 20
     -
     -
     -

The flow's stage summaries after routing (6_1 to 6_4, placement estimate)
read setup -0.265 ns at readout outputs and hold -0.152 ns at
``scan_in[7]`` to lane 6's ``window_q[71]``. Sign-off on the extracted
parasitics reads both as met (below); the summaries' estimate is the
weaker figure here, as in runs/018.

The ECO rounds each left ``rd_img_sel`` with 0.05 ns of hold in the flow's
view (``setup too small for a delay cell``); sign-off reads that output's
hold as +0.056 ns at the fast corner.

Port hold stage
---------------

flow/eco_ports.tcl was run, before this layout, once on a small routed test
design outside the repository (three registers fed from input ports with
minimum input delays of -0.25 and -0.1 ns, the kit's views, the same
extraction): it decided 16 delay cells from the extracted parasitics
(hold -0.229 to -0.079 ns), legalized and routed them with 0 markers, and
the test design's hold at the fast corner, extracted again, was +0.02 ns. In
this layout it read hold +0.06 ns and setup +0.05 ns on the flow's three
corners and added no cell.

Readout inputs
--------------

At the aged slow corner the worst readout input path is ``rd_img_release``
to ``u_control.release_seen``, +0.176 ns of setup (runs/018: -1.662 ns with
the latest change counted from the mean arrival; its record estimated about
+0.18 ns for the same cells counted from the port). The next is
``rd_rsp_ready`` to ``u_readout.skid_valid``, +0.284 ns. Their hold at the
fast corner is at least +0.388 ns (``rd_req_addr[6]``). The scan inputs'
functional setup is at least +0.207 ns (``scan_in[5]``) and their hold at
the fast corner at least +0.164 ns (``scan_in[7]`` to ``window_q[71]``).
Figures from sign-off's timing tables (build/signoff/cir/timing/func) of
the run at e62d6f5.

Sign-off
--------

.. code-block:: text

   PASS  slack        52 of 52 items passed, 385 s
         setup/func/slow_1p08V_125C 0.094845 ns, g_lane[2] rot_i[7] to u_loop.error_value[11]
         output_setup/func/slow_1p08V_125C 0.045588 ns, image_done_event to rd_img_done
         setup/func/slow_unaged_1p08V_125C 0.2818 ns, rd_img_release to u_control.release_seen
         hold/func/fast_1p32V_m40C 0.060577 ns, g_lane[2] rot_i[6] to write_i[8]/SCD
         output_hold/func/fast_1p32V_m40C 0.055917 ns, image_sel to rd_img_sel
   PASS  sdc          24 of 24 items passed   (input_delay/func holds at 4 corners)
   PASS  clocks       28 of 28 items passed   (slew at typical 104.45 ps, at most 150)
   PASS  drc          3 of 3 items passed, 3123 s   (862 rules, 0 violations)
   PASS  ir           2 of 2 items passed   (0.119 % on VSS)
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed   (29 of 30 and 19 of 20 caught)
   PASS  coverage     3 of 3 items passed   (99.401 %, 332 of 334)
   figures: bench_msps=998.4 bench_window_cycles=712 synth_cells=44462 die_area_um2=3.327e+06
            core_area_um2=3.1675e+06 cell_area_um2=1.0804e+06 wire_length_um=3.83e+06
            power_mw=128.63 period_ns=7.2859 setup_slack_ns=0.045588 hold_slack_ns=0.055912
            timed_endpoints=33581 exceptions=41 excepted_endpoints=4370 max_delays_ns=91.34
            multicycles=3
   SIGNOFF PASS cir: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   (3,133 s)

The other checks passed as well: design, size, structure, bench (17 of 17),
placement, antenna, grid, crossings, equivalence, macros, electrical,
parasitics, corners, routing, power, exceptions, constrained, gate-level
simulation, the netlist against the RTL, and goals. The lock was not
compared in the clone, which has no locked limits beside it; ``signoff run
signoff/cir.toml --only lock`` in the working checkout at e62d6f5 passed (2
of 2). The command wrote runs/signoff.csv (``--record``).

The sign-off run at 19a6ae0 that was stopped had passed, before it was
stopped: design, size, structure, bench, placement, grid, antenna,
crossings, equivalence, coverage, macros, parasitics, electrical, corners,
power and routing; its slack check failed only on the two pending rows
(``fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending
row``, and the same for the unaged corner).

Project scripts
---------------

``make -k signoff-scripts`` at e62d6f5, in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - floorplan check, scan report
     - pass; 8 chains of 948 or 949 flops, 2 lockup latches
   * - scan shift
     - pass, every chain (1,962 bits each)
   * - trunk report
     - fail: 1,265.5 um off Metal4 and Metal5 in 146 nets (775.0 um pin
       escapes, 344.1 um local connections, 146.3 um jogs), no net without
       its rule; runs/018: 1,363.5 um in 144 nets
   * - transition report
     - pass: data 0.496 ns, clock 0.252 ns at the aged slow corner
   * - clock report
     - pass; ``core_clk`` register mean 1.799 ns at the aged slow corner,
       readout branch 1.440 ns (1.071 to 1.596), SRAM clock pins 1.092 ns
   * - four-state, RTL and final netlist
     - pass
   * - reset assertion, sample side, fast and slow
     - pass, 1,419 resets
   * - bench with the white-box pause assertion
     - pass, 12 of 12 runs
   * - loop cycles
     - pass, 6 cycles
   * - hand-off views and their readback
     - pass; every view reads back within 1.4 ps of flat timing

Every script's fault target failed its damaged input as it should.
