Code broadcast repeaters, the readout gate and the routed ECO in two rounds
==========================================================================

Experiments of the session that made c6e2f4d, each run beside the others at
a pinned thread count from databases of the runs/012 build (commit bd6a046,
/var/cache on this machine, not committed). None of them is a clean run;
runs/014 is the clean ``make signoff`` of c6e2f4d.

Lane placement: code broadcast repeaters
----------------------------------------

runs/011 found that each code bit's net, which reaches the window and first
sum-tree stage of the four lanes of a column, draws those lanes together
toward the shared code register. ``flow/lanes.py`` can now give every net of
the code broadcast one ``sg13g2_buf_2`` per lane that it reaches (2,160
repeaters, 6,424 loads moved), placed in the lane's band before global
placement (``CODE_REPEATERS``). Each variant ran lanes, global placement,
anchors, stitching and detailed placement from runs/012's ``2_pdn.odb`` on six
threads. Where the ``window_i`` registers of lanes 0 and 2 landed after
detailed placement (10th, 50th and 90th percentile of their y, um):

.. list-table::
   :header-rows: 1

   * - run
     - repeaters
     - lane 0 window y (band 1115 to 1320)
     - lane 2 window y (band 533 to 745)
     - after detailed placement
     - after the clock tree stage
   * - runs/012
     - none
     - 756, 1172, 1263
     - 643, 1145, 1289
     - +0.08 ns
     - -0.384 ns
   * - V2
     - held fixed over the middle three fifths of the band
     - 1183, 1247, 1285
     - 609, 654, 703
     - -0.80 ns, lane 0 ``group_q`` to ``sum_q``
     - -2.93 ns, the same paths; stopped
   * - V2b
     - placed as in V2, free to move
     - 624, 1138, 1285
     - 627, 922, 1289
     - -0.44 ns, lane 0 ``group_nz`` to ``nonzero_count``
     - stopped
   * - V3
     - held fixed at the inner end (3 to 40 % of the band's length from the
       centre channel)
     - 1179, 1228, 1266
     - 563, 635, 673
     - -2.37 ns (a rebuffer chain, below); -0.47 ns without it
     - crashed (below)

Held in their bands, the repeaters keep each lane's window in its own band;
left free (V2b) they do not. In V2 the sum tree of lane 0 went to the band's
outer end while its second stage's registers stayed near the rotator, and
the second sum-tree stage missed by 2.93 ns after the tree. Global placement
wirelength rose from 2.80e9 to 3.60e9 (V3). V3 is the candidate, but it has
not reached global route:

- Anchors: ``flow/anchors.py`` found 255 of 256 read data registers, because
  timing-driven global placement kept a buffer after the second gate of lane
  4's ``A_DOUT[26]`` path. The anchors now follow a buffer there (c6e2f4d).
- Rebuffer chains: detailed placement's ``repair_timing`` strung 46
  ``sg13g2_buf_1`` rebuffer cells in series inside the carrier loop
  (``u_loop.loop_freq[1]`` to ``loop_phase[2]``, -2.37 ns) and another 21
  elsewhere. Removing every cell after the first of each chain of three or
  more, in a session of its own, took that path to +4.28 ns and the stage to
  -0.47 ns (lane 7 ``write_i[15]`` to its peak compare, lane 0 ``sum_q``).
  runs/012's routed database holds chains of up to 9.
- But the clock tree stage then crashed in ``repair_design`` (signal 11 in
  ``dbModITerm::getParent``) on the database written after the chains were
  removed, both with ``remove_buffers`` and with deleting the cells by odb.
  In B0 (below), removing chains inside incremental global routing stopped
  the stage with GRT-0267 (disconnected segments). Chain removal is not in
  c6e2f4d, and the repeaters stay off (``CODE_REPEATERS`` = ``none``).
- V4 ran V3's stitched database through the c6e2f4d flow, without chain
  removal, on four threads beside runs/014. After the clock tree stage setup
  was -2.26 ns on the loop's integrator path (``u_regs.loop_ki[0]`` to
  ``u_loop.loop_freq[7]``) and -1.50 ns on lane 0's second sum-tree stage,
  and global route stopped with congestion (GRT-0116) after the repair round.
  This is what runs/011 E4 showed with the code loads detached: with the
  lanes held apart, the register file and the loop move and the code wires
  crowd the channels. Repeaters alone do not fix the lanes' placement; the
  centre logic needs a plan of its own (placement region or seeds for the
  loop and register file, and room for the broadcast in the channels).

Readout branch: B0
------------------

B0 ran runs/012's anchored database through stitching, detailed placement,
the clock tree stage, shift-mode hold and global route with the c6e2f4d
clock tree changes, and with the chain removal above after each setup
repair (8 and 2 cells at the tree stage), on two threads. With the response clock gate on the
readout branch's root net, the port registers' clocks at the tree stage were
1.438 to 2.020 ns (mean 1.817), against 1.436 to 2.135 ns (mean 1.891) in
runs/012: the gated registers come 0.115 ns earlier. The source choice, which
now counts the gated share (33 of 50 registers), took the same tree buffer,
the earliest there is, so the plan's mean of 1.5 ns is not reached from this
tree. Setup after the tree was -0.270 ns (runs/012: -0.384 ns). The global
route stage stopped on the chain removal (above).

Routed ECO in two rounds
------------------------

Both rounds ran on runs/012's routed database (``5_2_route.odb`` and its
SPEF) on three threads, followed by the flow's finish and sign-off's
electrical and slack groups only.

Round 1 repaired slew and setup on the extracted parasitics, then slew and
hold on the placement estimate. Reading the estimate after the SPEF was the
first try and stopped the resizer (EST-0104, inconsistent parasitics state).

Round 2 read the parasitics extracted from round 1's database and repaired
slew, setup and hold on them.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - runs/012 (one round, no estimate)
     - round 1
     - rounds 1 and 2
   * - setup, aged slow
     - -0.806 ns
     - -0.803 ns
     - -0.758 ns, lane 2 window paths
   * - output setup
     - -0.039 ns, 4 outputs
     - -0.079 ns, 7 outputs
     - -0.047 ns, 6 outputs
   * - hold
     - -0.127 ns (lane 2 ``B_DIN[0]``)
     - -0.028 ns, 10 scan hops at fast
     - met in both modes at every corner
   * - slew pins over 0.6 ns, aged slow
     - 128, worst 2.146 ns
     - 27, worst 1.028 ns
     - 13, worst 1.684 ns at antenna diodes
   * - capacitance
     - one pin at 320 fF
     - met
     - met

The first round's hold repair on the estimate added 214 hold buffers, and
the second found 172 endpoints within the 0.06 ns margin on the extracted
parasitics and added 170. The slews left after round 2 are on nets that the
ECO's own antenna repair gave diodes after its slew repair (worst
``ANTENNA_349/A``). Round 2 took 2,273 s on three threads (extraction 47 s).

What was not done
-----------------

No run with the code repeaters passed global route. The rebuffer chains are
found, not fixed. The readout branch cannot reach the plan's 1.5 ns mean from
the present tree. The ECO's antenna diodes are not followed by a slew repair.
Nothing here ran DRC or LVS.
