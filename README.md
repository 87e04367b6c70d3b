# Lakeside-CIR

Lakeside-CIR is the channel impulse response accumulator of a UWB ranging
radio. It takes sign samples from the AFE deserializer at 998.4 Msample/s,
correlates them in eight lanes against a 127-position ternary preamble code,
removes the carrier offset with a second-order loop, and accumulates two
1016-lag images in eight two-port SRAM banks, one of which the ranging engine
reads while the other accumulates. It is built flat as one level, `cir`, in
IHP SG13G2 at a 137.25 MHz core clock and is signed off on views aged for
AEC-Q100 grade 2.

![Placed layout](doc/images/placed.png)

The picture shows the placed design: two columns of four SRAMs, each lane's
logic in the band at its macro's pin edge, and the FIFO, control, loop and
readout in the channels.

## Status

The block is **not signed off**. This is the trial netlist: RTL, model,
testbench, constraints and the flow through detailed placement. Clock trees,
routing, GDS and the full `signoff run` come with the next milestone.

The figures below come from commit 647f3bf; later commits change no RTL,
bench case or flow stage.

| target (specification) | measured | run, commit |
|---|---|---|
| sustained sample rate, `bench_msps` >= 998.4 | 998.4 | `signoff run --only bench`, 647f3bf |
| 64-lag window while accumulating, `bench_window_cycles` <= 1500 | 713 | same run |
| mutants: 85 % of 30, 70 % of 20 in control | 30 of 30, 19 of 20 | `signoff run --only mutants`, 647f3bf (rerun in a clean-clone CI run) |
| placed setup slack at the aged slow corner, within 5 % of the period (-0.36 ns) | -0.44 ns (TNS -1.79 ns), open | runs/003-detector-and-filter.rst, 647f3bf |
| 3:2 outline, 52 % starting utilization | die 2217.12 x 1477.98 um, 51.94 % | same run |
| cells, planned about 32,000 | 43,658 after synthesis (PHASOR_BITS 4) | same run |
| carrier loop within six cycles | six by construction, loop timing checked bit-exact by the bench against the model | bench |
| SRAM hold, IR drop, transition and trunk reports, DRC, LVS | not run yet | next milestone |

### Closed
- Specification (doc/interface.rst), plan (doc/plan.rst), review table
  (doc/design_review.rst) and integration notes (doc/integration.rst).
- Bit-exact reference model (model/cir_model.py) and the twelve bench cases
  generated from it (tests/gen_cases.py, tests/cases/).
- Full RTL of every unit (rtl/) and the self-checking testbench
  (tb/cir_tb.sv): all twelve runs pass in `signoff run --only bench`.
- Mutants: the bars are met. Survivor: the register port's held registers
  reloading every cycle, which only a master that changes address or data
  while `cfg_req` is high can show.
- Constraints for `func` and `shift`, aged views derived at build time,
  synthesis, floorplan, scan flop replacement, power grid and placement, with
  the flow's failure checks and the floorplan check, each seen to fail on a
  damaged input.

### Open
- Placed setup timing misses by 0.44 ns at the aged slow corner (6.0 % of the
  period against about 5 %), in a lane's sum tree and the code register's run
  to the west column, and 140 slew violations of up to 0.07 ns remain on the
  scan enable tree (runs/003-detector-and-filter.rst).
- Scan chains are not stitched yet, so `scan_out` is tied low.
- Clock trees, SRAM hold repair (also on the unaged slow view), routing,
  GDS, power and IR drop, DRC and LVS, the trunk and transition reports and
  the four-state run belong to the next milestone.
- The loop run of the bench drives `core_clk` at 6.0 ns in its second
  segment, faster than specified, so that the FIFO runs dry often enough to
  show the two-cycle pause before a tracked word.
- The cell count is above the plan's 32,000, mainly in the sum trees (see
  doc/plan.rst, Size).

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD, Yosys with read_slang,
Verilator, KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`.

## Use

| command | what it does |
|---|---|
| `make place` | derives the aged views, synthesizes and places into build/cir/ |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make ci` | the test command: sign-off's function checks, the model's tests, the flow through placement and `signoff run --early` |
| `signoff run signoff/cir.toml --only bench` | the twelve bench runs |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the model |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files, and a stage reruns when the content of its inputs changes.
Run records are in runs/.
