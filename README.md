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

The picture shows the routed design: two columns of four SRAMs, each lane's
logic in the band at its macro's pin edge, and the FIFO, control, loop and
readout in the channels. doc/images/placed.png shows the placement alone.

## Status

The block is **not signed off**. The first full pass is done: scan chains,
clock trees, routing, GDS and a full `signoff run` in both modes on the
routed design. It ends in SIGNOFF FAIL with the misses listed below and in
signoff/pending. Three checks failed only on configuration (structure on a
stale pending row, sdc on the scan ports' missing budget entry, record on
the first row of runs/signoff.csv); these are mended and were rerun in a
recording run that left out DRC. The figures come from the build of commit
dafff64 (runs/005-first-routed.rst), made from the RTL frozen at 6f35f1e.

| target (specification) | measured | run, commit |
|---|---|---|
| sustained sample rate, `bench_msps` >= 998.4 | 998.4 | `signoff run`, dafff64 |
| 64-lag window while accumulating, `bench_window_cycles` <= 1500 | 713 | same run |
| coverage, 90 % of lines and branches | 100 % of lines (768 of 768), 99.4 % of branches | same run |
| mutants: 85 % of 30, 70 % of 20 in control | bars met, 3 survivors (below) | same run |
| placed setup slack, within 5 % of the period (-0.36 ns) | -0.26 ns, TNS -0.49 ns | runs/004, 7d355aa |
| setup slack, routed, aged slow corner | -3.44 ns (237 endpoints), open | runs/005, dafff64 |
| readout output setup, no credit for clock latency | -0.72 ns on 36 `rd_` outputs, open | same run |
| hold, both modes, four corners | -0.32 ns worst (SRAM inputs), open | same run |
| SRAM hold by delay cells at the pins | 1,053 delay cells in `func` (228 at SRAM pins), 301 in `shift` | same run |
| static IR drop within 3 % per rail | 0.18 % VDD, 0.22 % VSS | same run |
| scan: 8 chains within 5 %, one lockup at most | 948 to 949 flops, 2 lockup latches; shift simulation passes | same run |
| carrier loop within six cycles | 6 (`make loop-cycles`) | same run |
| trunk on Metal4 and Metal5 at double width | 98.4 % of trunk wire; 1,232 um off layer, open | same run |
| transition 0.6 ns data, 0.3 ns clock | clock 0.28 ns; 1,070 data pins over 0.6 ns, open | same run |
| DRC, LVS | both pass (kit deck, 2,687 s) | same run |
| power on the workload | 146.06 mW | same run |

### RTL freeze

The RTL is frozen at commit 6f35f1e (the code register copy for each
column). Later RTL changes need a reason from a report, a review or a failing
test. At freeze the synthesized netlist has 44,175 cells (43,453 without
buffers) and 1,530,432 um2 of cell and macro area, of which the eight SRAMs
take 770,135 um2. At 52 % starting utilization and 3:2 the outline is a die
of 2233.92 x 1489.32 um (3.327 mm2) with the core 20 um inside it. The first
known reason for a change is the readout: `rd_rsp_ready` must be registered
before the response registers so that they can take an early clock.

### Closed
- Specification, plan, review table and integration notes (doc/).
- Bit-exact reference model and the twelve bench cases generated from it.
- Full RTL and the self-checking testbench: bench, coverage, mutants,
  equivalence, RTL match, gate-level simulation, crossings, size and
  structure pass in `signoff run`.
- Constraints for `func` and `shift`, aged views derived at build time.
- Flow under make from synthesis to GDS: lane seeds in their bands, scan
  stitching by placement, clock trees with a double-width trunk rule, hold
  repair at three corners and in `shift`, global and detailed routing,
  antenna repair, fill, final database, DEF, netlist, SPEF and GDS.
- Placement, macros, grid, routing (no open, short or router marker), DRC,
  LVS, power and IR drop pass in `signoff run`.
- Project scripts, each seen to fail on a damaged input: floorplan check,
  scan report, shift simulation, trunk, transition and clock reports,
  four-state run, loop cycles, GDS stream.

### Open
- Setup on the routed design misses by 3.44 ns. Hold cells
  (`sg13g2_dlygate4sd3_1`) sized on the placement estimate drive the SRAM
  address and data pins with slews up to 2.2 ns once extracted, and the code
  register's run to a lane's first sum-tree stage misses. Hold misses by up
  to 0.32 ns at the same pins. `make eco` (flow/eco.tcl) repairs both on the
  extracted parasitics (setup -0.94 ns and hold met in its estimate), but its
  detailed routing did not converge (10,438 markers at first, 70 after 13
  iterations, 106 after 18, when it was stopped), so the final database is
  taken from routing without it.
- The `rd_` outputs miss by 0.72 ns. The plan's early clock branch for the
  readout registers met them with 1.0 ns to spare in a trial, but the
  response registers also take `rd_rsp_ready` through a gate, and that input
  then missed by 1.36 ns (doc/design_review.rst, R2-4).
- One antenna violation (ratio 231.79 against 200) survives three rounds.
- 1,232 um of trunk wire lies on Metal2 and Metal3 at pin escapes and jogs.
- The reg_clk root drove 16 loads after the tree; the split in
  flow/detail_route.tcl left it at 9 in this build and has since been
  corrected to respect the limit of 8 (not rerun).
- The final netlist's `scan_out` is unknown after reset in `func`, because
  six chains end on flops without a reset; the four-state run lists it.
- `clock_report.tcl` and `transition_report.tcl` find 256 drivers without
  parasitics in the final SPEF and fail on it.
- Mutant survivors: the register port's held access reloading every cycle
  (only a master that breaks the handshake shows it), and two registers left
  without reset (`s4_valid` in a lane, `s2_ref_load` in control), which no
  bench run distinguishes from reset.
- The loop run of the bench drives `core_clk` at 6.0 ns in its second
  segment, faster than specified, so that the two-cycle pause before a
  tracked word is needed and checked.
- The cell count is above the plan's 32,000, mainly in the sum trees.
- The specification's limit on cells is locked at 64,000 while the plan
  expects about 32,000; nothing fails under the lock.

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
| `make ci` | the test command: sign-off's function checks and coverage, the model's tests, the flow through placement, the scan report and `signoff run --early` |
| `signoff run signoff/cir.toml --only bench` | the twelve bench runs |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the model |

Each project script has a `-fault` target that feeds it a damaged input and
passes only if the script fails on it.

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files, and a stage reruns when the content of its inputs changes.
Run records are in runs/.
