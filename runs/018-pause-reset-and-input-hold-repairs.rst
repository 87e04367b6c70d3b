Layout of the read pause, reset and input hold repairs
=====================================================

The repairs of the read pause, of the resets' assertion and of the input hold
constraint (75da5ff) changed the RTL and the SDC, so the block was laid out
again from synthesis.

Run
---

A fresh clone at /var/cache/cir-r18 with ``build/`` linked to an empty
folder; the synthesized netlist and the derived views were copied from the
working checkout's build, content-identical to what the clone would have
built (the hashes matched and the stages did not rerun). ``make
build/cir/final.gds THREADS=8``, first at 61971b1, which stopped in the tree
stage (below), then at fc6e261 from the tree stage on. ``make signoff
THREADS=12`` at 1f7740e in the same build reran no stage; it ran the sign-off
command with the SDC of 61971b1 and then every project script. The command
was run again, whole, at 6dcda65 (corrected SDC, below) in a second clone
linked to the same build: ``signoff run signoff/cir.toml -j 6 --record``. The
layout's stages were not rebuilt with 6dcda65's SDC, so this is not one clean
run of one commit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Note
   * - global place
     - 1,466
     -
     -
     - 8 threads beside three helpers' simulations
   * - place
     - 242
     - +0.13
     - -0.48 (ideal clocks)
     -
   * - tree, repair
     - 406, 203
     - +0.069
     - +0.009
     - readout branch mean 1.780 ns at the aged slow corner (target 1.5)
   * - global route
     - 588
     - -0.622
     - +0.017
     - no overflow, 4,856,594 um
   * - detailed route
     - 1,451
     - -0.26 (routed extraction)
     - -0.03
     - 0 markers
   * - ECO rounds
     - 803, 1,039, 546
     - +0.011
     - +0.060
     - 5 useful-skew cells (round 2), 0 markers, 0 antenna violations
   * - sign-off (6dcda65)
     -
     - -1.662
     - +0.041
     - readout and scan inputs (below)

Every timing figure of the flow in this table was taken with the SDC fault
described under Readout inputs, which makes the inputs' setup look easier.
Paths between registers are not affected.

Tree stage crash
----------------

At 61971b1 the tree stage stopped with signal 11 in ``repair_design``
(``dbNetwork::net`` called from ``RepairDesign::repairDriver``), right after
the SDC was read again on the finished trees. The same commands on a database
written just before that call, read in a new session, repaired 7 slew
violations and ended normally. fc6e261 splits the stage: flow/cts.tcl builds
the trees and writes 4_0_tree.odb, and flow/cts_repair.tcl does the repair in
its own session. Both ran cleanly in this run.

Readout inputs
--------------

75da5ff counts each input's earliest change from the clock port. It set the
minimum input delay with ``-add_delay`` and no reference pin beside the
maximum, which has one. OpenSTA then timed the maximum from the port as well:
the sign-off run at 1f7740e read the readout inputs as [-1.696, 3.044] ns
against the mean core_clk arrival (its sdc check: max at least 4.74), and its
slack check passed. The flow had placed three delay cells on each readout
input to give hold at the fast corner from the port (for example
``rd_req_addr[7]``: 0.808 ns of data against a capture clock at 0.690 ns).

6dcda65 sets the minimum against the same reference pin, at minus the
earliest mean arrival over the loaded corners. Sign-off reads one corner per
session, so there the minimum counts from the port at every corner, and its
sdc check passes (24 of 24). With the delay cells of this layout the readout
inputs then miss setup:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.6621 ns (at least 0), rd_img_release
        to u_control.release_seen$_DFF_PN0_/D; 18 of 15610 endpoints miss
   fail setup/func/slow_unaged_1p08V_125C: -1.4348 ns (at least 0),
        rd_img_release to u_control.release_seen$_DFF_PN0_/D; 16 of 15610 endpoints miss

An own timing run on the flow's final database and parasitics (aged slow view,
6dcda65's SDC) lists 17 of the 18 misses: the 15 readout endpoints (-1.20 to
-1.57 ns, ``release_seen``, ``skid_valid``, ``request_valid``,
``request_address[0]`` to ``[10]`` and the response clock gate's enable) and
two scan inputs (``scan_in`` to ``window_q[71]`` of lane 6, -0.29 ns, and to
``u_core_reset.stage``, -0.06 ns), which got delay cells for the same reason.

The path of the worst one, at the aged slow corner:

.. code-block:: text

   1.8442  reference pin (mean core_clk arrival)
   6.5842  input external delay 4.74
   9.6876  at u_control.release_seen/D, after three sg13g2_dlygate4sd3_1 (2.46 ns)
   8.7182  capture clock, with a useful-skew cell of the ECO (0.398 ns)
   8.0255  required, after uncertainty 0.2186 and setup 0.4741

No layout meets both checks at these registers. The engine's latest change
counts from the mean arrival M (1.84 ns here), its earliest from the port, so
the data can be stable at a port register for at most 7.2859 - 0.2186 - 4.74
- M = 0.34 ns at the aged slow corner, less the spread between the corners.
Hold at the fast corner needs a data path longer than the register's own
clock insertion there (0.69 ns for ``request_address[7]``). A path built of
delay cells takes about three times as long at the aged slow corner, and one
of buffers about as much longer as the clock tree, so setup then needs a
capture clock later than the mean by more than the window allows. The earlier
branch analysis of the plan (section Readout clock branch) gives the input
slack as L - 0.55 ns with no hold cells, which is the same window seen from
the setup side.

Trial T1 ran the tree, its repair, the shift-mode hold stage and global
route again from this run's placement with 6dcda65's SDC (the placement
stages read the same constraints before the tree, where a reference pin
does not yet exist). The functional hold repair after the tree left the
readout inputs' hold unmet at the fast corner (-0.21 ns at
``release_seen``, -0.14 ns at ``request_address``) with setup met
(+0.005 ns). The shift-mode hold stage then inserted 92 delay cells, among
them on the readout inputs, whose shift-mode minimum delay also counts from
the port, and which that stage times against shift mode alone: on its
database the readout inputs meet hold at the fast corner (+0.49 ns) and miss
functional setup by up to 2.11 ns at the aged slow corner (placement
estimate). The flow as it stands therefore reaches the same trade as this
run.

Sign-off
--------

The run at 6dcda65 (``--record``, which rewrote runs/signoff.csv). Every
other check passed: design, size, structure, placement, crossings, grid,
antenna, equivalence, bench (17 of 17), coverage, routing, macros, parasitics,
electrical, corners, constrained, exceptions, LVS, power, the netlist against
the RTL, gate-level simulation, mutants and goals. The lock was not compared
(the clone has no lock folder beside it).

.. code-block:: text

   OPEN  slack        50 of 52 items passed, 360 s
         fail setup/func/slow_1p08V_125C: -1.6621 ns (at least 0), rd_img_release to
              u_control.release_seen$_DFF_PN0_/D; 18 of 15610 endpoints miss, by 21.41 ns in all [open]
         fail setup/func/slow_unaged_1p08V_125C: -1.4348 ns (at least 0), rd_img_release to
              u_control.release_seen$_DFF_PN0_/D; 16 of 15610 endpoints miss, by 17.84 ns in all [open]
   PASS  clocks       28 of 28 items passed   (slew at typical 117.08 ps, at most 150)
   PASS  sdc          24 of 24 items passed
   PASS  drc          3 of 3 items passed, 2464 s   (0 violations)
   PASS  ir           2 of 2 items passed   (0.119 % on VSS)
   figures: setup_slack_ns=-1.6621 hold_slack_ns=0.040567 power_mw=128.65 cell_area_um2=1.0804e+06
            wire_length_um=3.8244e+06
   SIGNOFF OPEN cir (not signed off): 27 passed; open: slack; not applicable: lock, frozen,
            rebuilt, levels, faults, record
   (2,470 s)

Project scripts (``make -k signoff-scripts`` at 1f7740e, SDC of 61971b1,
which differs from 6dcda65's only in the inputs' delays):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - floorplan check, scan report
     - pass; 8 chains of 948 or 949 flops, 2 lockup latches
   * - scan shift
     - pass, every chain
   * - trunk report
     - fail: 1,363.5 um off Metal4 and Metal5 in 144 nets (766.7 um pin
       escapes, 389.9 um local connections, 206.9 um jogs); runs/017:
       2,893.6 um in 189 nets
   * - transition report
     - pass: data 0.497 ns, clock 0.228 ns at the aged slow corner
   * - clock report
     - pass; ``core_clk`` register mean 1.792 ns at the aged slow corner,
       readout branch 1.443 ns (1.072 to 1.638)
   * - four-state, RTL and final netlist
     - pass
   * - reset-assert
     - pass at the fast and slow corners: 1,419 resets, no violation, data
       0.112 ns from the nearest window at fast
   * - bench-white-box
     - pass, 12 of 12 runs
   * - loop cycles
     - 6
   * - GDS, code hold faults
     - each fault run rejected
   * - hand-off and readback
     - every view reads back; the views carry the SDC of 1f7740e, whose
       minimum input delays have no reference pin

Each ``-fault`` target failed its script as it should. The scripts took
1,439 s. Only the trunk report fails.

Not run
-------

- The stages were not rebuilt with 6dcda65's SDC (above).
- The mutant survivors 26 and 110 (``s4_valid`` of lane 4 and ``s2_ref_load``
  never reset) are unchanged.
