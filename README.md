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

The picture shows the clean run of c6e2f4d (runs/014): two columns of four SRAMs with
the logic between and beside them. The lanes' logic is not yet held in the bands at
their macros' pin edges (see Open). doc/images/placed.png shows the placement alone.

## Status

Release 1.0 is commit 91dad9e, tagged `v1.0`. The block is **not signed
off**: the release run, a clean-checkout `make signoff` of that commit
(runs/010-release-1.0.rst), ends in SIGNOFF FAIL with setup missed by
1.78 ns at the aged slow corner. It is released from that routed database
after three routed attempts (runs/005, runs/007 with runs/008, runs/010),
with the best figure of that run and its cause in runs/010.

The latest routed run is runs/014: `make signoff` in a fresh clone of c6e2f4d
with an empty `build/` and HOME, `THREADS=11`. It stopped in the first ECO
round on a placement padding check; ea6785b fixes that, and the same build
went on from the ECO (`THREADS=14`, nothing before the ECO rerun). It ends in
SIGNOFF FAIL: setup is missed by 0.944 ns, all on lane 2's window paths, whose
cause is the lanes' placement (runs/011, runs/013), and 20 slew pins remain.
Hold and the readout outputs are met, and the crossings pass. The figures in
the table are from runs/014 (commit c6e2f4d, ECO from ea6785b) unless named.

| target (specification) | measured | run, commit |
|---|---|---|
| sustained sample rate, `bench_msps` >= 998.4 | 998.4 | signoff, runs/014, c6e2f4d |
| 64-lag window while accumulating, `bench_window_cycles` <= 1500 | 712 | signoff, runs/014, c6e2f4d |
| coverage, 90 % of lines and branches | passes | signoff, runs/014, c6e2f4d |
| mutants | bars met; survivors: `s4_valid` and `s2_ref_load` reset removal (unobservable, see Open) | signoff, runs/014, c6e2f4d |
| setup slack, aged slow corner | -0.944 ns, 30 endpoints, lane 2 window paths (open) | signoff, runs/014, c6e2f4d/ea6785b |
| readout outputs, no credit for clock latency | setup and hold met | signoff, runs/014, c6e2f4d/ea6785b |
| hold, both modes, all corners | met | signoff, runs/014, c6e2f4d/ea6785b |
| data slew, capacitance, fanout | 20 slew pins over 0.6 ns, worst 1.6 ns on one net that a delay cell drives (open); capacitance and fanout met | signoff, runs/014, c6e2f4d/ea6785b |
| clock slew and clock skew at port registers | pass: 39 ps at typical (limit 150 ps), port registers within 0.167 ns of the mean; core_clk skew 0.92 ns | signoff, runs/014, c6e2f4d/ea6785b |
| clock domain crossings | pass | signoff, runs/014, c6e2f4d |
| DRC, LVS, routing, parasitics, antenna, IR, power | pass: DRC (0 violations, 2,674 s), LVS, routing, parasitics, antenna, IR (0.19 %), power 141.8 mW on the workload | signoff, runs/014, c6e2f4d/ea6785b |
| scan: 8 chains within 5 %, one lockup at most | 948 to 949 flops, 2 lockups, shift run of every chain passes | scan report, runs/014 |
| carrier loop within six cycles | 6 (`make loop-cycles`) | runs/014 |
| trunk on Metal4 and Metal5 at double width | 3,711.3 um off layer in 193 of 362 nets; none below double width (open) | trunk report, runs/014 |
| transitions, data 0.6 ns and clock 0.3 ns | 14 data pins over 0.6 ns (worst 1.442 ns, the slew net above) and 4 clock pins over 0.3 ns (worst 0.307 ns) at the aged slow corner (open) | transition report, runs/014 |
| four-state, final netlist | passes on RTL and final netlist, `scan_out` included | fourstate, runs/014 |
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
  all three pass in runs/012 and runs/014.
- Crossings: scan stitching ends no head segment on a synchronizer's first
  stage (580b391); passes in runs/014.
- Hold, both modes, every corner: the routed ECO runs in two rounds, the
  first with the placement estimate for the nets that it makes, the second on
  parasitics extracted after the first (c6e2f4d); met in runs/014.
- Readout outputs: the response clock gate takes the readout branch's root
  net, 0.115 ns earlier at the tree stage (c6e2f4d); output setup and hold are
  met in runs/014.
- CI: function checks beside the flow through global placement and stitching,
  floorplan and scan checks there, `signoff run --early`; a dry run of
  `.ci/run` on a fresh clone of c6e2f4d with an empty HOME passed in 1,693 s
  (`THREADS=4`, beside the runs/014 clean run).

### Open
- Setup (-0.944 ns, runs/014): lane 2 window registers to the first sum-tree
  stage. Global placement draws the windows and sum trees of the four lanes
  of a side together toward the code register copy that they share, far from
  their bands (runs/011). Lane regions made the placer diverge (runs/011 E3).
  Detaching the code loads during placement (E4) and holding a code repeater
  per lane and code bit in each band (runs/013 V2 to V4, `CODE_REPEATERS`,
  off) both kept each lane in its band, but moved the register file and the
  carrier loop (-1.30 and -2.26 ns on the loop's integrator path after the
  tree) and congested global route. The next step is a placement plan for the
  centre logic together with the repeaters.
- Slew: 20 pins over 0.6 ns, worst 1.6 ns (runs/014). The ECO's hold repair
  turns a fanout buffer into an `sg13g2_dlygate4sd3_1` that drives a long
  net of eight loads, and times the nets that it makes without wire. Next:
  a slew repair after hold repair in the second round.
- Rebuffer chains: `repair_timing` strings up to 46 `sg13g2_buf_1` rebuffer
  cells in series (runs/013 V3; up to 9 in runs/012). Removing them fixed
  the path, but the next stage crashed (signal 11 in `repair_design`) or global
  route stopped (GRT-0267); not in the flow.
- Readout branch: the plan's 1.5 ns mean cannot be reached from the present
  tree (1.817 ns at the tree stage, from the earliest tree buffer); the outputs
  meet their budget regardless in runs/014.
- 3,711.3 um off layer in 193 of 362 nets; none below double width (open)_OPEN
- 14 data pins over 0.6 ns (worst 1.442 ns, the slew net above) and 4 clock pins over 0.3 ns (worst 0.307 ns) at the aged slow corner (open)_OPEN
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
| `make eco` | repairs slew, setup and hold on the routed database in two rounds: on its extracted parasitics and the placement estimate, then on the parasitics extracted after the first round |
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
