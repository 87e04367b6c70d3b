# Lakeside-CIR

Lakeside-CIR is the channel impulse response accumulator of a UWB ranging
radio. It takes sign samples from the AFE deserializer at 998.4 Msample/s,
correlates them in eight lanes against a 127-position ternary preamble code,
removes the carrier offset with a second-order loop, and accumulates two
1016-lag images in eight two-port SRAM banks, one of which the ranging engine
reads while the other accumulates. It is built flat as one level, `cir`, in
IHP SG13G2 at a 137.25 MHz core clock and is signed off on views aged for
AEC-Q100 grade 2.

![Routed layout](doc/images/routed.png)

The picture shows the clean run of 101ef88 (runs/015): two columns of four SRAMs with
the logic between and beside them. The lanes' logic is not held in the bands at
their macros' pin edges (see Open). doc/images/placed.png shows the placement alone.

## Status

Release 1.0 is commit 91dad9e, tagged `v1.0`. The block is **not signed
off**: the release run, a clean-checkout `make signoff` of that commit
(runs/010-release-1.0.rst), ends in SIGNOFF FAIL with setup missed by
1.78 ns at the aged slow corner. It is released from that routed database
after three routed attempts (runs/005, runs/007 with runs/008, runs/010),
with the best figure of that run and its cause in runs/010.

The latest routed run is runs/015: `make signoff` in a fresh clone of 1297159
with an empty `build/` and HOME, `THREADS=11`. The clock tree stage stopped
three times on a stale pin (ORD-2018) after the placement stage had removed a
buffer; 101ef88 gives placement the stock setup moves again (and changes the
ECO), and the same build went on from detailed placement, nothing earlier
rerun. On the flow's own extraction it ends at setup -0.385 ns (runs/014:
-0.944 ns at sign-off), hold met, one net at 0.61 ns of slew. Sign-off
agrees: SIGNOFF FAIL, 26 passed; failed: record (runs/signoff.csv held
runs/014's figures, and was rewritten from this build afterwards); open:
slack (setup -0.385 ns, 33 endpoints) and electrical (3 pins of one net at
0.606 ns). Hold, the readout outputs, the crossings, DRC (0 violations) and
LVS pass. Of the project scripts, the floorplan check, scan report, shift
run and transition report pass, and the trunk report fails (3,032.5 um off
layer). The four-state run (RTL and final netlist) and loop cycles pass;
the hand-off had not finished when this was written.
The figures in the table are from runs/015 (commit 101ef88) where the run is
named so, and from runs/014 (commit c6e2f4d, ECO from ea6785b) otherwise.

| target (specification) | measured | run, commit |
|---|---|---|
| sustained sample rate, `bench_msps` >= 998.4 | 998.4 | signoff, runs/015, 101ef88 |
| 64-lag window while accumulating, `bench_window_cycles` <= 1500 | 712 | signoff, runs/015, 101ef88 |
| coverage, 90 % of lines and branches | passes | signoff, runs/015, 101ef88 |
| mutants | bars met; survivors: `s4_valid` and `s2_ref_load` reset removal (unobservable, see Open) | signoff, runs/015, 101ef88 |
| setup slack, aged slow corner | -0.385 ns, 33 endpoints, TNS -3.73 ns: lane rotators, rotated values to the loop, lane 2's window (open) | signoff, runs/015, 101ef88 |
| readout outputs, no credit for clock latency | setup and hold met | signoff, runs/015, 101ef88 |
| hold, both modes, all corners | met | signoff, runs/015, 101ef88 |
| data slew, capacitance, fanout | 3 pins of one net at 0.606 ns of slew (open); capacitance and fanout met | signoff, runs/015, 101ef88 |
| clock slew and clock skew at port registers | pass: 48.7 ps at typical (limit 150 ps), port registers within 0.185 ns of the mean; core_clk skew 0.92 ns | signoff, runs/015, 101ef88 |
| clock domain crossings | pass | signoff, runs/015, 101ef88 |
| DRC, LVS, routing, parasitics, antenna, IR, power | pass: DRC (0 violations, 2,436 s), LVS, routing, parasitics, antenna, IR (0.18 %), power 130.9 mW on the workload (runs/014: 141.8 mW) | signoff, runs/015, 101ef88 |
| scan: 8 chains within 5 %, one lockup at most | 948 to 949 flops, 2 lockups, shift run of every chain passes | scan report, runs/015 |
| carrier loop within six cycles | 6 (`make loop-cycles`) | runs/015 |
| trunk on Metal4 and Metal5 at double width | 3,032.5 um off layer in 190 nets (runs/014: 3,711.3 um) (open) | trunk report, runs/015 |
| transitions, data 0.6 ns and clock 0.3 ns | pass: data at most 0.558 ns and clock network at most 0.292 ns at the aged slow corner on the flow's extraction (sign-off's own slew check reads 0.606 ns on one net, above) | transition report, runs/015 |
| four-state, final netlist | passes on RTL and final netlist, `scan_out` included | fourstate, runs/015 |
| hand-off models against flat timing | within 1.1 ps at four corners | handoff-check, runs/010 |

### RTL freeze

The RTL was frozen at commit 6f35f1e. One change has been made since, with a
reason from a review and a run (doc/design_review.rst, R3-1; runs/006): the
33 response registers load through a clock gate enabled by `rd_rsp_ready`
instead of through 33 enables, so that `rd_rsp_ready` reaches one gate
enable. Behaviour at the ports is unchanged and the bench passes. At freeze
the netlist has 44,175 cells (43,453 without buffers) and 1,530,432 um2 of
cell and macro area; the die is 2233.92 x 1489.32 um (3.327 mm2). The
corrected planned size is 44,200 cells (doc/plan.rst, Size).

### Closed
- Specification, plan, review tables (DR, R2, S and R3 findings) and
  integration notes (doc/).
- Reference model, RTL and the self-checking testbench: bench, coverage,
  mutants and the function checks pass; the bench checks the held register
  access, the outputs after a random-start reset, and that the code never
  changes while the block runs (`make code-hold-fault` shows it stop a bad copy).
- Flow under make from synthesis to GDS, with read data registers anchored at
  their DOUT pins, readout port registers at the east edge, chains ending on
  flops with a reset, SRAM clocks advanced up their branches, a readout clock
  branch, repair at global route after the SDC is read on parasitics, and a
  routed ECO stage with antenna rounds and output hold cells.
- Release run: a clean-checkout `make signoff` of 91dad9e rebuilt every stage
  to GDS in 2 h 25 min and ran sign-off and every project script
  (runs/010). DRC, LVS, routing, parasitics, antenna, IR, power, equivalence
  and gate-level simulation pass there, and readout output hold is met.
- Hand-off views (`make handoff`, `make handoff-check`): GDS, LEF, Liberty at
  four corners, netlist, SPEF, plain SDC, reports; read back on the release
  build within 1.1 ps of flat timing (runs/010). From c157624 on, SPEFs at
  maximum and minimum RC, and each corner's model on its own.
- Carrier loop, FIFO read word and typical clock slew: the loop is mapped
  with the platform's ABC script, shift mode skips hold into the crossings'
  capture registers, and lone clock registers get leaf buffers (bd6a046);
  all three pass in runs/012 and runs/014; in runs/015 the rotated values'
  paths into the loop's detector miss setup again (Open).
- Crossings: scan stitching ends no head segment on a synchronizer's first
  stage (580b391); passes in runs/014 and runs/015.
- Hold, both modes, every corner: the routed ECO runs in two rounds, the
  first with the placement estimate for the nets that it makes, the second on
  parasitics extracted after the first (c6e2f4d); met in runs/014 and runs/015.
- Readout outputs: the response clock gate takes the readout branch's root
  net, 0.115 ns earlier at the tree stage (c6e2f4d); output setup and hold are
  met in runs/014 and runs/015.
- Rebuffer chains: setup repair after the tree runs without the resizer's
  rebuffer move (`repair_setup`, 6561e49), which strung up to 50 buffers in
  series; no chain of three formed at any stage of runs/015.
- Routed ECO slews: delay cells and the two weakest buffers are barred from
  its slew repair, nets still over 90 % of the limit get an `sg13g2_buf_8`
  at their driver, and round 2 judges the nets it changed on the placement
  estimate (1297159, 101ef88). The flow's final report of runs/015 lists one
  net at 0.61 ns, against 20 pins up to 1.6 ns at runs/014's sign-off.
- Clock leaf buffers are `sg13g2_buf_8` (`CTS_SINK_BUFFER`): the worst clock
  buffer input on the tree stage's estimate fell from 0.598 to 0.449 ns
  (runs/015 V7).
- CI: function checks beside the flow through global placement and stitching,
  floorplan and scan checks there, `signoff run --early`; a dry run of
  `.ci/run` on a fresh clone of 1297159 with an empty HOME passed in 1,671 s
  (`THREADS=4`, beside the runs/015 clean run). The later commits change
  only stages after global placement, and docs.

### Open
- Setup (-0.385 ns, 33 endpoints, runs/015): lane 0's rotator products, the
  lanes' rotated values to the loop's detector, lane 0's write data and lane
  2's window to its first sum-tree stage, paths of up to 20 cells, most of
  them minimum-size XOR and AND-OR cells. Global
  placement draws the windows and sum trees of the four lanes of a side
  together toward the code register copy that they share, far from their
  bands (runs/011). Lane regions made the placer diverge (runs/011 E3).
  Detaching the code loads during placement (E4) and holding a code repeater
  per lane and code bit in each band (runs/013 V2 to V4, runs/015 V5b,
  `CODE_REPEATERS`, off) keep each lane in its band, but global route then
  read -1.389 ns against -0.753 ns without them (runs/015), on lane 7's write
  data to its peak compare, lane 0's second sum-tree stage and the loop.
  Holding the code register copies in the centre channel as well
  (`CODE_REGISTER_PLACE`, off) was run only to the tree stage (runs/015 V6).
  The kit has no adder and no XOR larger than `sg13g2_xor2_1`, so a
  sum-tree stage of 17 cells takes about 6.8 ns of the 7.29 ns period at the
  aged slow corner (runs/015 V5b).
- Slew: 3 pins of one net at 0.606 ns at sign-off (runs/015), an
  `sg13g2_xor2_1` whose load buffer the second ECO round's `repair_design`
  added; the round judged that net on the placement estimate, which read it
  under 0.54 ns. The project's transition report passes on runs/015 (data
  at most 0.558 ns, clock network at most 0.292 ns, on the flow's
  extraction).
- Rebuffer chains: setup repair no longer uses the rebuffer move after the
  clock tree (`repair_setup`), and no chain formed in runs/015. The
  placement stage keeps the stock moves, since with repair_setup's set it
  removed a buffer and the tree stage then stopped on a stale pin (ORD-2018);
  removing chains after the fact still breaks the next stage (runs/013).
- The routed ECO's own setup figure is optimistic: its moves make nets that it
  reads without wire. It judges the nets it changed on the placement estimate
  for slew only.
- Readout branch: the plan's 1.5 ns mean cannot be reached from the present
  tree (1.816 ns at the tree stage, from the earliest tree buffer); the
  outputs meet their budget regardless.
- Trunk: 3,032.5 um off Metal4 and Metal5 in 190 nets (runs/015; runs/014:
  3,711.3 um): pin escapes, local connections and jogs that the detailed
  router makes off the trunk guides.
- Mutants `s4_valid` and `s2_ref_load` reset removal survive: each register
  reloads every cycle from a reset register while the clock runs in reset, so
  no legal test shows them.
- Issue: the specification's cell limit is locked at 64,000 against a planned
  32,000; nothing fails under it.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the IHP
SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Use

| command | what it does |
|---|---|
| `make place` | derives the aged views, synthesizes and places into build/cir/ |
| `make finish gds` | continues through clock trees, routing and fill to build/cir/final.odb, .def, .v, .spef and final.gds |
| `make eco` | repairs slew, setup and hold on the routed database in two rounds: on its extracted parasitics and the placement estimate, then on the parasitics extracted after the first round; each round buffers the nets still near the slew limit |
| `make signoff` | rebuilds everything, runs `signoff run signoff/cir.toml` and then every project script (`make -k`) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-report scan-shift` | traces the eight chains and flushes a pattern through each in `shift` |
| `make trunk-report transition-report clock-report` | trunk wire, transitions, insertion and skew on the final database |
| `make fourstate loop-cycles` | the four-state Icarus run and the loop's six cycles |
| `make feed-points` | regenerates signoff/cir.power.toml, the supply feed points |
| `make ci` | the test command: sign-off's function checks, the model's tests and the code-hold fault run, beside the flow through global placement and stitching with the floorplan and scan checks and `signoff run --early` |
| `make handoff handoff-check` | the hand-off views in build/cir/handoff and their readback |
| `signoff run signoff/cir.toml --only bench` | the twelve bench runs |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the model |

Each project script has a `-fault` target that feeds it a damaged input and
passes only if the script fails on it.

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files, and a stage reruns when the content of its inputs changes.
Run records are in runs/.
