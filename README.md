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

The picture shows the final database of runs/017: two columns of four SRAMs with
the logic between and beside them. The lanes' logic is not held in the bands at
their macros' pin edges (see Open). doc/images/placed.png shows the placement alone.

## Status

Release 1.0 is commit 91dad9e, tagged `v1.0`. The block is **not signed
off**: the release run, a clean-checkout `make signoff` of that commit
(runs/010-release-1.0.rst), ends in SIGNOFF FAIL with setup missed by
1.78 ns at the aged slow corner. It is released from that routed database
after three routed attempts (runs/005, runs/007 with runs/008, runs/010),
with the best figure of that run and its cause in runs/010.

The latest routed run is runs/017, in a fresh clone with an empty `build/`
and HOME: `make route` of 5d6b8e1 (`THREADS=9`), then `make signoff` of
4d9bf3c in the same build (`THREADS=11`), which reran nothing before the
routed database's extraction. It is therefore not one clean run of one
commit. 4d9bf3c gives each register one useful-skew cell from a delay
ladder and takes far slew buffers back to their drivers as `sg13g2_buf_4`.
SIGNOFF FAIL: 26 passed; failed: slack and electrical, each only because its
pending row had nothing left under it (setup +0.0186 ns and every slew met;
the rows were removed afterwards and runs/signoff.csv rewritten from this
build), and clocks: clock slew 304.55 ps at typical against 150 ps at four
lane 0 registers, whose skew delay cells landed 92.6 to 112.1 um away in
rows full of registers. Hold, the readout outputs, the crossings, DRC (0
violations), LVS, IR and power pass. Of the project scripts, the floorplan
check, scan report, shift run, clock report, four-state run (RTL and final
netlist), loop cycles, the code hold check and hand-off readback pass; the
trunk report (2,893.6 um off layer) and the transition report (clock 0.495
ns at the aged slow corner at three of those registers) fail.
The figures in the table are from runs/017 (commit 4d9bf3c for the stages
from the routed database on) where the run is named so. The commits after it
change the placement stage (the channel blockages are dropped before
legalizing), comments and docs; their one clean run was stopped in sign-off
(see Open).

| target (specification) | measured | run, commit |
|---|---|---|
| sustained sample rate, `bench_msps` >= 998.4 | 998.4 | signoff, runs/017, 4d9bf3c |
| 64-lag window while accumulating, `bench_window_cycles` <= 1500 | 712 | signoff, runs/017, 4d9bf3c |
| coverage, 90 % of lines and branches | passes | signoff, runs/017, 4d9bf3c |
| mutants | bars met; survivors: `s4_valid` and `s2_ref_load` reset removal (unobservable, see Open) | signoff, runs/017, 4d9bf3c |
| setup slack, aged slow corner | met: +0.0186 ns | signoff, runs/017, 4d9bf3c |
| readout outputs, no credit for clock latency | setup and hold met | signoff, runs/017, 4d9bf3c |
| hold, both modes, all corners | met (0.055 ns at the fast corner) | signoff, runs/017, 4d9bf3c |
| data slew, capacitance, fanout | met | signoff, runs/017, 4d9bf3c |
| clock slew and clock skew at port registers | clock slew 304.55 ps at typical at 4 lane 0 registers (limit 150 ps, open); port registers within 0.188 ns of the mean; core_clk skew 1.64 ns with the ECO's useful skew | signoff, runs/017, 4d9bf3c |
| clock domain crossings | pass | signoff, runs/017, 4d9bf3c |
| DRC, LVS, routing, parasitics, antenna, IR, power | pass: DRC (0 violations, 2,111 s), LVS, routing, parasitics, antenna, IR (0.18 %), power 131.2 mW on the workload | signoff, runs/017, 4d9bf3c |
| scan: 8 chains within 5 %, one lockup at most | 948 to 949 flops, 2 lockups, shift run of every chain passes | scan report, runs/017 |
| carrier loop within six cycles | 6 (`make loop-cycles`) | runs/017 |
| trunk on Metal4 and Metal5 at double width | 2,893.6 um off layer in 189 nets (open) | trunk report, runs/017 |
| transitions, data 0.6 ns and clock 0.3 ns | clock 0.495 ns at three lane 0 registers (open); data 0.505 ns, at the aged slow corner on the flow's extraction | transition report, runs/017 |
| four-state, final netlist | passes on RTL and final netlist, `scan_out` included | fourstate, runs/017 |
| hand-off models against flat timing | every view reads back | handoff-check, runs/017 |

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
- Hold, both modes, every corner: the routed ECO runs in rounds, the first
  with the placement estimate for the nets that it makes, the later ones on
  parasitics extracted after the round before (c6e2f4d, a3d658d); met in
  runs/014, runs/015, runs/016 and runs/017.
- Readout outputs: the response clock gate takes the readout branch's root
  net, 0.115 ns earlier at the tree stage (c6e2f4d); output setup and hold are
  met in runs/014 and runs/015.
- Rebuffer chains: setup repair after the tree runs without the resizer's
  rebuffer move (`repair_setup`, 6561e49), which strung up to 50 buffers in
  series; no chain of three formed at any stage of runs/015.
- Routed ECO slews: delay cells and the two weakest buffers are barred from
  its slew repair, nets still over 90 % of the limit get an `sg13g2_buf_8`
  at their driver, and the later rounds judge the nets they changed on the
  placement estimate (1297159, 101ef88, a3d658d); a slew buffer that lands
  more than 15 um from its driver goes back there as an `sg13g2_buf_4`
  (4d9bf3c). No data slew is over the limit in runs/017, against 20 pins up
  to 1.6 ns at runs/014's sign-off and one net at 0.868 ns in runs/016.
- Routed ECO setup: the second and third rounds give each register within
  0.05 ns of failing a later clock before any other repair (useful skew): one
  cell ahead of its clock pin, taken up a ladder of `sg13g2_buf_2` and the
  three delay cells while its outputs keep 0.05 ns (a3d658d, 4d9bf3c). In
  runs/017 it put 38 cells at 38 registers and setup is met (+0.0186 ns),
  against -0.385 ns on 33 endpoints in runs/015. Its cells' clock slew is
  open (below).
- Clock leaf buffers are `sg13g2_buf_8` (`CTS_SINK_BUFFER`): the worst clock
  buffer input on the tree stage's estimate fell from 0.598 to 0.449 ns
  (runs/015 V7).
- CI: function checks beside the flow through global placement and stitching,
  floorplan and scan checks there, `signoff run --early`; a dry run of
  `.ci/run` on a fresh clone of 4d9bf3c with an empty HOME passed in 1,255 s
  (`THREADS=4`). The later commits change docs, records and the layout
  picture only.

### Open
- Clock slew (runs/017): 304.55 ps at typical against 150 ps at four lane 0
  registers (`product_is[9]`, `[10]`, `[11]`, `write_q[13]`), and 0.495 ns
  against the transition report's 0.3 ns at the aged slow corner at three of
  them. Their useful-skew delay cells landed 92.6 to 112.1 um away: the rows
  round them are full of registers, and a delay cell's weak output cannot
  drive that much wire. An `sg13g2_buf_2` can (111.8 ps at 107 um) but gives
  0.12 ns where these registers took 0.24 to 0.65 ns; runs/016's chains of
  them kept clock slew at 132.5 ps but left setup at -0.0085 ns and 42 chain
  nets that the trunk report counts as trunk. Moving old cells aside for the
  new ones stopped the ECO's global route on GRT-0183 (runs/017 X1 to X4).
  The room was lost in the placement stage: its legalizer treats the
  channels' 50 % partial blockages as full ones and moved the 5,690 cells
  that global placement had left in them (78 um at the median) into the
  rows beside them, lane 0's rotator among them (runs/017, section Cause of
  the crowding). The placement stage now drops those blockages before it
  legalizes (flow/place.tcl, trial P9: 3 tiles of 40 by 40 um over 90 %
  used against 46, legalization 2.4 um on average against 11.5 um, no
  overflow at global route). This is committed after runs/017; its first
  clean run, of 27bd038, was stopped in its sign-off with the session. It routed in 1,049 s against 2,461
  s with no marker, and read setup at -0.33 ns on the routed extraction
  before the ECO, against -0.68 ns in runs/017. Its sign-off, cut short,
  reported clock slew and every data slew met, and setup missed at 2
  endpoints into the carrier loop (-0.0945 ns) and 3 readout outputs
  (-0.0384 ns) (runs/017, end of section Cause of the crowding).
- Trunk: 2,893.6 um off Metal4 and Metal5 in 189 nets (runs/017; runs/016:
  3,637.9 um, and 78 faults on chained skew nets, now gone). Read on runs/015:
  every ECO round reroutes all trunk nets whole (2,027.9 um before the ECO),
  an incremental global route put one trunk net's guide on Metal3, trunks
  crowd the Metal4 columns at macro edges, and pin escapes step round the
  grid's via stacks. None of the proposed fixes has been run through sign-off
  (runs/016, section Trunk wire).
- runs/017 is not one clean run: the stages to the routed database are of
  5d6b8e1, the rest of 4d9bf3c in the same build.
- Rebuffer chains: setup repair no longer uses the rebuffer move after the
  clock tree (`repair_setup`), and no chain of three formed in runs/015,
  runs/016 or runs/017 (placement, tree and global route stages' counts).
  The placement stage keeps the stock moves, since with repair_setup's set it
  removed a buffer and the tree stage then stopped on a stale pin (ORD-2018);
  removing chains after the fact still breaks the next stage (runs/013).
- The routed ECO's own setup figure is optimistic: its moves make nets that it
  reads without wire. It judges the nets it changed on the placement estimate
  for slew only.
- Readout branch: the clock report of runs/017 gives the branch's 50
  registers a mean late arrival of 1.468 ns at the aged slow corner (runs/015
  and runs/016: 1.469 ns), against the plan's 1.5 ns, but spread from 1.098
  to 1.654 ns; the
  tree stage of runs/015 read 1.816 ns on the placement estimate. The
  outputs meet their budget.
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
| `make eco` | repairs slew, setup and hold on the routed database in three rounds: on its extracted parasitics and the placement estimate, then twice on the parasitics extracted after the round before, with useful skew first; each round buffers the nets still near the slew limit |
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
