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

The picture shows the clean run of bd6a046 (runs/012): two columns of four SRAMs with
the logic between and beside them. The lanes' logic is not yet held in the bands at
their macros' pin edges (see Open). doc/images/placed.png shows the placement alone.

## Status

Release 1.0 is commit 91dad9e, tagged `v1.0`. The block is **not signed
off**: the release run, a clean-checkout `make signoff` of that commit
(runs/010-release-1.0.rst), ends in SIGNOFF FAIL with setup missed by
1.78 ns at the aged slow corner. It is released from that routed database
after three routed attempts (runs/005, runs/007 with runs/008, runs/010),
with the best figure of that run and its cause in runs/010.

Since the release, two more routed runs have been made. runs/011 routed the
per-corner wire capacitance and the window clock gates (6435458), and
runs/012 is a clean-checkout `make signoff` of bd6a046, which adds the carrier
loop's mapping, the shift-mode crossing exceptions, leaf buffers for lone
clock registers and a wider ECO hold margin. runs/012 ends in SIGNOFF FAIL
with setup missed by 0.81 ns, all on lane 2's window paths, whose cause is the
lanes' placement (runs/011). The figures in the table are from runs/012
(commit bd6a046) unless named. Commit 580b391, after it, fixes the scan
stitching that failed its crossings check; that fix has not been routed.

| target (specification) | measured | run, commit |
|---|---|---|
| sustained sample rate, `bench_msps` >= 998.4 | 998.4 | signoff, runs/012, bd6a046 |
| 64-lag window while accumulating, `bench_window_cycles` <= 1500 | 712 | signoff, runs/012, bd6a046 |
| coverage, 90 % of lines and branches | passes | signoff, runs/012, bd6a046 |
| mutants | bars met; survivors: `s4_valid` and `s2_ref_load` reset removal (unobservable, see Open) | signoff, runs/012, bd6a046 |
| setup slack, aged slow corner | -0.81 ns, 35 endpoints, lane 2 window paths (open) | signoff, runs/012, bd6a046 |
| readout outputs, no credit for clock latency | setup -0.039 ns at `rd_rsp_valid`, 4 outputs (open); hold met | signoff, runs/012, bd6a046 |
| hold, both modes, all corners | -0.127 ns (unaged slow), -0.073 ns (fast) at one SRAM input, lane 2 `B_DIN[0]` (open) | signoff, runs/012, bd6a046 |
| clock slew | 37 ps at typical (limit 150 ps); every clock pin within 0.3 ns | signoff and transition report, runs/012 |
| data slew, capacitance, fanout | 128 slew pins over 0.6 ns, worst 2.146 ns, one pin at 320 fF (open) | signoff, runs/012, bd6a046 |
| SRAM input hold | one input misses (row above); SRAM clocks 0.69 ns before the register mean | signoff and clock report, runs/012 |
| static IR drop within 3 % per rail | passes | signoff, runs/012, bd6a046 |
| DRC, LVS, routing, parasitics, antenna | pass (DRC 2,334 s) | signoff, runs/012, bd6a046 |
| clock domain crossings | fail: chain 0's adc_clk segment ended on a synchronizer's first stage ahead of its lockup; fixed in 580b391, not routed (open) | signoff, runs/012, bd6a046 |
| scan: 8 chains within 5 %, one lockup at most | 948 to 949 flops, 2 lockups, chains end on flops with a reset | scan report, runs/010 |
| carrier loop within six cycles | 6 (`make loop-cycles`) | runs/010 |
| trunk on Metal4 and Metal5 at double width | 2,514.8 um of 145,814.2 um off layer in 183 nets (open) | trunk report, runs/012 |
| four-state, final netlist | passes, `scan_out` included | fourstate, runs/010 |
| power on the workload | 141.5 mW | signoff, runs/012, bd6a046 |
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
  all three pass in runs/012.
- CI: function checks beside the flow through global placement and stitching,
  floorplan and scan checks there, `signoff run --early`; a dry run of
  `.ci/run` on a fresh clone of 580b391 with an empty HOME passed in 1,423 s
  (`THREADS=4`, beside the runs/012 clean run).

### Open
- Setup (-0.81 ns, runs/012): lane 2 window registers to the first sum-tree
  stage. Global placement draws the windows and sum trees of the four lanes
  of a side together toward the code register copy that they share, far from
  their bands, and the repair buffers of these paths land up to 150 um away
  (runs/011). Disconnecting the code loads during global placement kept each
  lane compact and its window paths met at the clock tree stage, but moved
  the register file and loop apart (-1.30 ns on the loop's integrator path)
  and overflowed global route (runs/011 E4). Lane regions made the placer
  diverge (E3). The next step is a placement plan for the code broadcast and
  the centre logic together.
- Readout: four outputs miss setup by up to 0.039 ns. The readout branch
  registers arrive 0.28 ns before the core mean, and shift-mode output hold
  repair puts delay cells on their Q nets (runs/011); the shift-mode output
  hold of the readout port needs a decision.
- Hold: one SRAM data input of lane 2 (-0.127 ns unaged slow), which the ECO
  read as met.
- Slew and capacitance: the routed ECO's repair_design times its new nets
  without wire (EST-0027) and gave a net of five loads over about 340 by
  300 um an `sg13g2_buf_1`; 128 pins over 0.6 ns, worst 2.146 ns (runs/012).
  The ECO now keeps `sg13g2_buf_1` and `sg13g2_buf_2` out of slew and setup
  repair; rerun on runs/012's routed database, that left 60 pins, worst
  1.119 ns, and no capacitance miss, with setup at -0.819 ns (electrical and
  slack groups only; not a clean run).
- Crossings: fixed in the stitching (580b391) and checked on runs/012's
  anchored database only.
- Trunk wire off Metal4 and Metal5 at pin escapes, local connections and
  jogs (2,514.8 um in 183 nets); core_clk skew 0.97 ns at the aged slow
  corner.
- Transition report: 120 data pins above 0.6 ns (runs/012), the same nets as
  the slew row.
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
| `make eco` | repairs slew, setup and hold on the routed database's extracted parasitics |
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
