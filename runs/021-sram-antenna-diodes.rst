SRAM antenna diodes and the strict antenna check
================================================

A report on the GDS of 44c56b3 (runs/019's flow) found three nets into lane
0's SRAM over the technology LEF's cumulative antenna limit of 200 on
Metal4 (249, 244 and 230), measured on the GDS with the metal and gates
inside the SRAM. Sign-off's antenna check, check_antennas and the kit's
antenna deck pass them: the first two read the SRAM's abstract, and the
kit's deck lets a diode or driver that only a higher metal joins protect
the gate at every layer.

Changes
-------

- ddb3c83, cbc48a9: the strict antenna check (``make antenna-strict``,
  scripts/antenna_strict.py, mk/antenna.mk). A copy of the kit's antenna
  deck, written into the build folder, counts a layer's metal toward a
  gate's cumulative ratio until diffusion (a driver's drain or a diode)
  joins the gate's net at that layer, and judges every gate by Ant.b (200).
  Ant.b markers up to 220 stand and are listed; any other marker fails.
  ``make antenna-strict-fault`` runs it on three small layouts (a gate under
  20 um2 of Metal2, ratio 309.7): alone and with a diode that only Metal3
  joins it fails, with a diode joined by Metal1 it passes; the kit's own deck
  passes the Metal3 one. The fault run is in CI; the check is one of the
  sign-off scripts.
- 4e7c6d0, 5be7411: flow/macro_diodes.tcl gives each input pin of a hardened
  block, and each gate on a net that a hardened block drives, an
  ``sg13g2_antennanp`` of its own on its net within 40 um, set just outside
  the macro's halo at the pin (or at the gate) and legalized. The global
  route stage inserts them before it sets up timing and again after its
  repairs; each ECO round and the port hold stage add any that their
  repairs left missing; each of those stages and the finish report the pins
  left without one (``REPORTS/*_macro_diodes.rpt``). In 4e7c6d0 the
  insertion came after the timing set-up, and the stage's first
  ``repair_design`` stopped on EST-0104 (inconsistent parasitics state);
  5be7411 inserts them first.
- 674fda9: a fourth routed ECO round (6_5_eco) on the port stage's
  extracted parasitics, with a setup margin of 0.02 ns
  (``ECO4_SETUP_MARGIN_NS``), after layout A below missed setup by
  0.0135 ns at sign-off.

Runs
----

All three builds share the stages from synthesis to the clock trees (4_cts):
a fresh clone of 44c56b3 with an empty ``build/`` ran ``make gds
THREADS=8`` (the baseline); its build, copied when the tree stage was
written, served the others, whose inputs to those stages are the same in
content (no stage before global route was rebuilt in them).

- Baseline: 44c56b3 to GDS, from 4_cts at a niced priority beside layout A.
- Layout A: a fresh clone of 5be7411 with the copied build, ``make signoff
  THREADS=8 SIGNOFF_FLAGS=--record``; the clone was moved to cbc48a9 (which
  changes only scripts/antenna_strict.py) before the sign-off command
  started. Its sign-off failed on slack (below). Its sign-off scripts ran in
  a second clone of cbc48a9 with a copy of the build and were stopped once
  layout B was under way, after every script but the strict antenna check
  had run.
- Layout B: a fresh clone of 674fda9 with a copy of layout A's build through
  the port stage (6_4_ports), ``make signoff THREADS=8
  SIGNOFF_FLAGS=--record``, which built the port stage's extraction, the
  fourth round, the finish and the GDS, and ran the sign-off command. The
  sign-off scripts ran beside it in a second clone of 674fda9 with a copy of
  that build (``make -k signoff-scripts THREADS=8``), which rebuilt no stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Note
   * - global place (shared)
     - 1,891
     -
     -
     - 8 threads beside a CI dry run
   * - place (shared)
     - 242
     -
     -
     - 61,002 cells
   * - tree, repair, shift hold (shared)
     - 675, 332, 106
     - +0.069
     - +0.009
     - 401 hold cells
   * - global route
     - 920
     - -0.741
     - +0.030
     - 2,720 diodes before routing (2,464 at SRAM inputs, 256 at gates the
       SRAMs drive), 21 more after the repairs; no overflow, 4,896,561 um;
       8 pins without a diode within 40 um after the last legalization.
       Baseline: -0.752, +0.029
   * - detailed route
     - 2,760
     -
     -
     - 3,852,792 um; check_antennas 0 after one repair round
   * - ECO rounds
     - 1,808, 1,714, 1,116
     - -0.37, -0.39, -0.14 before each round
     - -0.04, -0.04, +0.06 before each round
     - extracted parasitics, flow's three corners; 149, 104 and 2 hold
       buffers; 11, 1 and 1 diodes added; 0 markers
   * - port hold
     - 914
     - -0.01
     - +0.06
     - no delay cell; one diode added, so the 352 trunk nets were routed
       again
   * - finish, GDS (layout A)
     - 269, 21
     - -0.014
     - +0.062
     - finish report on the router's parasitics
   * - extraction, fourth round (layout B)
     - 126, 1,199
     - -0.01 before the round
     - +0.06
     - 0.02 ns setup margin; 6 new cells, 1 resized; one diode added
   * - finish, GDS (layout B)
     - 262, 23
     - +0.034
     - +0.062
     - finish report on the router's parasitics

Setup and hold in the table are the flow's own view (before each ECO round:
extracted parasitics at the flow's three corners), not sign-off's. The
baseline's stages after the tree ran niced beside layout A and are not
timed here; its summaries at global route are given for comparison.

Diodes
------

The finish of both layouts reports 1 of 2,720 pins without a diode of its
own within 40 um: lane 1's SRAM pin ``A_DIN[11]``, a tie net, whose diode
the global route stage legalized 58.6 um away; each later stage added one
more, which the legalizer, with the other cells held, also placed beyond
40 um. The final netlist of layout B has 2,963 ``sg13g2_antennanp``
(2,756 from flow/macro_diodes.tcl, the rest from repair_antennas; layout A
2,962), against 248 in the baseline's.

Strict antenna check
--------------------

Each run of the deck took 1,100 to 1,180 s at 3 or 4 threads. The stage
databases were streamed by a trial script outside the flow (write_def and
flow/stream.py, as ``make gds`` does); the final GDS of each build is the
flow's own.

.. list-table::
   :header-rows: 1

   * - Layout
     - Result
     - Gates over 200 (worst ratio)
   * - baseline, 44c56b3, detailed route
     - FAIL: 24 markers over 220, 16 standing
     - 247.4, 242.1, 229.3 (inside lane 0's SRAM); 211.3, 203.1 stand
   * - baseline, 44c56b3, final GDS
     - FAIL: 24 markers over 220, 26 standing
     - the same five, and 203.1 at (2132.3, 709.6), the place of layout
       B's delay cell at input port ``rd_img_release`` (the baseline's cell
       there was not read)
   * - layout A (5be7411's flow), detailed route
     - PASS: 18 markers, all standing
     - 201.5, 200.5
   * - layout A, final GDS
     - not run: the scripts' run was stopped once layout B was under way
     -
   * - layout B (674fda9), final GDS (``make antenna-strict``, 1,245 s)
     - PASS: 28 markers, all standing
     - 202.7, 201.5, 200.5

Each gate is marked once for every layer from the first over 200 up, and
each transistor gate here is two shapes, so 24 markers are three gates.
The report of 44c56b3's GDS that started this gave 249, 244 and 230 for the
three nets into lane 0's SRAM; this check reads 247.4, 242.1 and 229.3 on a
fresh build of the same commit.

The three gates that stand in layout B are on nets that no SRAM touches:
the delay cell ``hold31436`` on ``u_readout.request_address[9]`` (201.5),
the ``sg13g2_or2_1`` ``_60673_`` on ``lane_data[228]`` and a buffer's net
(200.5), and the delay cell ``hold32241`` at input port ``rd_img_release``
(202.7), whose driver lies outside the block. check_antennas passes all
three.

Sign-off
--------

Layout A (5be7411's flow, sign-off at cbc48a9): **SIGNOFF FAIL** on slack
alone (27 passed): setup -0.0135 ns at the aged slow corner on one of 15,610
endpoints, ``u_loop.error_value[11]`` to ``u_loop.loop_freq[5]``; hold
+0.0615 ns; DRC, LVS, IR, power and the other checks passed.

Layout B (674fda9):

.. code-block:: text

   PASS  slack        52 of 52 items passed
   PASS  sdc          24 of 24 items passed
   PASS  clocks       28 of 28 items passed   (slew at typical 122.54 ps, at most 150)
   PASS  drc          3 of 3 items passed, 4047 s   (862 rules)
   PASS  ir           2 of 2 items passed   (0.157 % on VDD, 0.124 % on VSS)
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed   (29 of 30 and 19 of 20 caught)
   PASS  coverage     3 of 3 items passed   (99.401 %, 332 of 334)
   figures: bench_msps=998.4 bench_window_cycles=712 synth_cells=44462 die_area_um2=3.327e+06
            core_area_um2=3.1675e+06 cell_area_um2=1.0957e+06 wire_length_um=3.8555e+06
            power_mw=128.84 period_ns=7.2859 setup_slack_ns=0.03304 hold_slack_ns=0.061531
            timed_endpoints=33581 exceptions=41 excepted_endpoints=4370 max_delays_ns=91.34
            multicycles=3
   SIGNOFF PASS cir: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Worst setup +0.033 ns (``image_done_event`` to the ``rd_img_done`` output,
aged slow), between registers +0.0517 ns (lane 2's ``rot_i[7]`` to
``u_loop.error_value[12]``); worst hold +0.0615 ns at the fast corner
(lane 7's ``s4_first`` to ``s5_first``), from sign-off's timing reports.
The other checks passed as well. The lock was not compared in the clone;
``signoff run signoff/cir.toml --only lock`` in the working checkout passed
(2 of 2). The command wrote runs/signoff.csv (``--record``).

Project scripts
---------------

``make -k signoff-scripts THREADS=8`` at 674fda9 in the second clone, beside
the sign-off command (3,602 s): every script passes but the trunk report,
1,207.7 um off Metal4 and Metal5 in 132 nets (613.9 um pin escapes,
361.2 um local connections, 232.6 um jogs; runs/019: 1,265.5 um in 146
nets). Scan: 8 chains of 948 or 949 flops, 2 lockup latches, every chain
shifted; transitions: data 0.495 ns, clock 0.273 ns at the aged slow
corner; clock report: readout branch mean 1.458 ns (1.089 to 1.605);
four-state on RTL and netlist; reset assertion, 1,419 resets at fast and
slow; white-box bench 12 of 12; loop cycles 6; hand-off views read back
within 1.6 ps of flat timing; strict antenna check as above. Every fault
target failed its damaged input as it should. The make that ran the
sign-off command was stopped after its verdict, before it ran the scripts
a second time.
