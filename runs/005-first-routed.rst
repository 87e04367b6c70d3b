First routed pass
=================

The run 004 netlist was taken through scan stitching, clock trees, routing,
fill and streaming, and ``signoff run signoff/cir.toml`` was run in full on
it. The flow is that of commit dafff64; the stages after global routing were
started by hand with the same scripts and settings while the settings were
changed, and the clock-net split in detailed routing was still the first
form, which moved half of the reg_clk root's 16 loads and left it at 9.

Clock trees
-----------

The first tree attempt was made on a placement whose ``repair_design`` had
run before the SDC was read and had buffered the clock nets as ordinary
nets. The tree builder then saw 974 clock nets and added 5,862 delay
buffers (``CTS-0037``). With the clock nets left alone and 250 um between
tree buffers (100 um gave 13 to 14 levels and 2.9 ns of insertion), the tree
has 1,361 buffers on ``core_clk`` and the clock report gives:

.. code-block:: text

   core_clk  slow    7164 registers  1.676  2.072  2.338  skew 0.662 ns   macros 2.062 .. 2.378
   adc_clk   slow     345 registers  0.504  0.669  0.709  skew 0.205 ns
   reg_clk   slow      83 registers  0.430  0.547  0.654  skew 0.224 ns

``report_clock_latency`` gave 2.0 to 2.3 ns of skew on the same trees; the
pin arrivals above are the measured figures. Hold repair after the tree added
1,053 delay cells in ``func`` at the aged slow, fast and unaged slow corners
(228 of them at SRAM pins), and 301 in ``shift``.

Routing
-------

Global routing with the layer adjustments of 0.65, 0.5, 0.15 and 0.15 on
Metal2 to Metal5 did not remove its overflow in 100 extra iterations and
began to drop the trunk rule from nets (``GRT-0273``). With 0.4, 0.3, 0.1 and
0.1 it finished in 61 s with no overflow (5,317,711 um). Detailed routing
ended with no marker, 4,202,500 um of wire and 435,973 vias, after three
antenna rounds; one antenna violation is left.

.. code-block:: text

   signoff run: structure FAIL (stale pending row), antenna FAIL (1 net),
   slack FAIL, sdc FAIL (scan ports in func had no budget entry),
   placement, macros, grid, routing, parasitics, corners, clocks,
   constrained, exceptions, crossings, equiv, rtl, gatesim, power, ir, lvs,
   bench, coverage, mutants PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (estimate)
     - Routed, signoff
   * - Setup WNS, aged slow
     - -0.88 ns (``rd_`` outputs only)
     - -3.44 ns, 237 endpoints
   * - ``rd_`` output setup
     - -0.88 ns
     - -0.72 ns, 36 of 77 outputs
   * - Hold WNS
     - +0.03 ns
     - -0.32 ns (unaged slow), 35 SRAM inputs
   * - IR drop
     -
     - 0.18 % VDD, 0.22 % VSS

The setup and hold misses come from the hold cells at the SRAM pins. Their
``sg13g2_dlygate4sd3_1`` outputs reach 2.24 ns of slew on the extracted
wires (1,070 data pins above 0.6 ns at the aged slow corner). The placement
estimate did not show this. ``flow/eco.tcl`` repairs on the extracted
parasitics. Its ``repair_design`` fixed 408 nets, setup went to -0.94 ns in
its estimate and hold was met with 363 more cells, but the rerouting of 1,765
nets started at 10,438 markers, fell to 70 after 13 iterations and rose to
106 after 18, when it was stopped, so the final database is the one without
it. The new hold cells were placed with every other cell held, into rows
without filler, which leaves the router little room at the SRAM pins. A first form of that stage
extracted and then routed in one session, which stopped with
``DRT-1010 Unsupported non-orthogonal wire``, because ``extract_parasitics``
rewrites the router's patches. Extraction now runs in a session of its own.

The readout registers were also tried on an early clock branch from the
port (1.2 ns of insertion against a mean of 2.3 ns): the outputs then had
1.0 ns to spare, but ``rd_rsp_ready``, which reaches the same registers
through a gate, missed by 1.36 ns. The branch was left out of this pass.

Sign-off summary (`signoff run signoff/cir.toml -j 8`, full, on this build):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   FAIL  structure    7 of 8 items passed, 27 s
   PASS  bench        17 of 17 items passed, 44 s
   PASS  placement    3 of 3 items passed, 49 s
   FAIL  antenna      0 of 1 items passed, 74 s
   PASS  crossings    15 of 15 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  macros       7 of 7 items passed, 184 s
   PASS  parasitics   4 of 4 items passed, 240 s
   OPEN  electrical   1 of 25 items passed, 271 s
   FAIL  slack        40 of 52 items passed, 276 s
   PASS  corners      14 of 14 items passed, 289 s
   PASS  routing      6 of 6 items passed, 370 s
   PASS  clocks       28 of 28 items passed, 418 s
   PASS  constrained  19 of 19 items passed, 418 s
   FAIL  sdc          22 of 24 items passed, 418 s
   PASS  exceptions   3 of 3 items passed, 418 s
   PASS  power        5 of 5 items passed, 434 s
   PASS  gatesim      24 of 24 items passed, 456 s
   PASS  rtl          7 of 7 items passed, 537 s
   PASS  lvs          10 of 10 items passed, 619 s
   PASS  ir           2 of 2 items passed, 635 s
   PASS  mutants      2 of 2 items passed, 677 s
   PASS  drc          3 of 3 items passed, 2687 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_msps=998.4 bench_window_cycles=713 synth_cells=44167 die_area_um2=3.327e+06 core_area_um2=3.1675e+06 cell_area_um2=1.1036e+06 wire_length_um=4.2025e+06 power_mw=146.06 period_ns=7.2859 setup_slack_ns=-3.4375 hold_slack_ns=-0.31705 timed_endpoints=33589 exceptions=32 excepted_endpoints=2500 max_delays_ns=91.34
   SIGNOFF FAIL cir (not signed off): 24 passed; failed: structure, antenna, slack, sdc, record; open: electrical; not applicable: frozen, rebuilt, levels, faults

structure, sdc and record failed only on configuration, and were mended: the
stale pending row for the unstitched chains was removed, the scan ports got
a ``func`` budget entry, and ``signoff run --record`` (all checks but DRC,
LVS, coverage, mutants, gatesim, equiv and rtl) wrote runs/signoff.csv.
That run ended SIGNOFF PARTIAL with only antenna, slack and electrical open.

Project scripts on this build: ``scan_report.py`` passes (948 to 949 flops,
0.11 % spread), ``scan_shift.py`` passes (1,962 bits through every chain),
``loop_cycles.py`` passes (6 cycles); ``trunk_report.py`` (1,232 um off
layer in 146 nets), ``transition_report.tcl`` (1,070 data pins over 0.6 ns),
``clock_report.tcl`` (256 drivers without parasitics in the SPEF) and
``fourstate.py`` on the final netlist (``scan_out`` unknown) fail, as listed
in signoff/pending.
