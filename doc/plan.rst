Lakeside-CIR plan
=================

Lakeside-CIR accumulates the channel impulse response of a UWB preamble for
the ranging engine. The AFE deserializer delivers one 16-bit word of eight
sign samples (I and Q) in every ``adc_clk`` cycle, which is 998.4 Msample/s
at two samples per chip, with valid and no backpressure. The words cross into
``core_clk`` through an asynchronous FIFO. Eight correlation lanes each hold
one sample position of the last 127 words, correlate it against the
127-position ternary code and rotate the result by the phasor of the carrier
loop. Each lane then accumulates its lags by read-modify-write into its own
SRAM bank. The banks hold two images of 1016 lags, so the ranging engine can
read one image through the readout port while the other accumulates. A peak
tracker finds the strongest lag of every symbol, and the carrier loop tracks
the carrier offset at that lag. A register port on its own clock sets the
code, the loop gains and the image length.

What you see at the ports and registers is specified in *Lakeside-CIR
interface*. This plan describes how the block is built to meet it and the
targets of the *Lakeside-CIR implementation specification*.

The block is implemented flat as one level, ``cir``, in IHP SG13G2. At about
32,000 cells and eight macros it is expected to place and route in about an
hour, so a partition into lanes would add abstracts and a second sign-off
level without saving run time.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - Input FIFO
     - ``adc_clk``, ``core_clk``
     - 16 entries of 17 bits (16 sample bits and a gap flag), Gray pointers,
       two-stage synchronizers
   * - Control
     - ``core_clk``
     - Word counting, symbol and image state, the word bundle for the lanes,
       slot and write-address signals for the readout
   * - Lane window
     - ``core_clk``, gated
     - 127 entries of I and Q (254 flops), shifted only in an active cycle
   * - Sum trees
     - ``core_clk``
     - Ternary-weighted sums of I and Q over all code positions, two stages,
       8-bit results
   * - Rotator
     - ``core_clk``
     - Complex multiply by the phasor, two stages, 9-bit results
   * - Read-modify-write
     - ``core_clk``
     - Read on port A, saturating 16-bit add of I and Q, write on port B
   * - Peak tracker
     - ``core_clk``
     - Largest ``|I| + |Q|`` of each lane per symbol and the compare across
       lanes
   * - Carrier loop
     - ``core_clk``
     - Phase detector at the tracked lag, proportional-integral filter, NCO,
       phasor table
   * - Readout
     - ``core_clk``
     - Request and response skid buffers, a request queue of four, bank reads
       in free slots, response credits
   * - Register port
     - ``reg_clk``, ``core_clk``
     - Four-phase handshake and the register file

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Setup, hold uncertainty
     - Contents
   * - ``core_clk``
     - 137.25 MHz
     - 7.2859 ns
     - 0.2186, 0.05 ns
     - FIFO read side, lanes, banks, loop, peak tracker, register file,
       readout
   * - ``adc_clk``
     - 124.8 MHz
     - 8.0128 ns
     - 0.2404, 0.05 ns
     - Sample input registers and FIFO write side
   * - ``reg_clk``
     - 38.4 MHz
     - 26.0416 ns
     - 0.7813, 0.05 ns
     - Register port handshake

The three clocks are mutually asynchronous in mode ``func``. In mode
``shift`` all three clock ports are driven at 20 MHz (50 ns, setup uncertainty
1.5 ns) from one tester clock, in phase, with ``scan_mode`` and ``scan_en``
at 1. No other mode is timed. The SDC names each clock after its port in both
modes.

Each mode's SDC sets derates of 5 % early and late on cells and nets. Clock
network cells get a further 3 % either way at every corner, so their late
derate is 1.05 x 1.03 and their early derate 0.95 x 0.97. The slow corner's
Liberty for the standard cells and the SRAM is derived at build time from the
installed kit with every delay table scaled by 1.06 for 15-year aging, and
the kit itself stays unedited. The SDC sets a maximum transition of 0.6 ns on
data and 0.3 ns on clock paths. Hold is checked and repaired at the fast
corner and at the slow corner, on the aged view and also on the unscaled kit
Liberty, in both modes and with the same derates and uncertainty. The
unscaled check is needed because a new part is faster than the aged view and
can miss hold where the aged view passes.

Every domain has its own active-low reset port. Each port goes through
``cir_reset_sync`` (two stages on the domain's clock, which assert and
release the domain's reset at clock edges, bypassed when ``scan_mode`` is 1)
and clears only its own domain. No reset of
one domain clears a flip-flop of another domain asynchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - How the other domains see it
   * - ``core_rst_n``
     - The core, including the FIFO read pointer
     - A plain two-stage ``cir_sync`` without reset carries it into
       ``adc_clk`` as ``adc_core_down`` and into ``reg_clk`` as
       ``reg_core_down``. While ``adc_core_down`` is high the sample side
       writes nothing, counts the words offered and clears the FIFO write
       pointer synchronously. While ``reg_core_down`` is high ``cfg_ack`` is
       held low.
   * - ``adc_rst_n``
     - The sample side's control, not the FIFO write pointer
     - The core sees it only as the gap flag on the next word written, in
       order with the words.
   * - ``reg_rst_n``
     - The register port's ``reg_clk`` side
     - The core sees only the request fall, as in a normal handshake.

The register port's held address, write data and write enable have no reset
and load only at the start of a transfer (``cfg_req`` high while its
registered copy is low). The core's held read data also has no reset, so a
reset never changes data under the other side. The minimum length of each
reset is in *Lakeside-CIR interface*, section Resets. It covers the
synchronizers that the reset passes and the handshake it must clear, four
cycles of the slowest clock involved.

Lag mapping and pipeline
------------------------

A lag is tau = 8m + j, with m from 0 to 126 and j from 0 to 7. Lane j
computes every lag with tau mod 8 = j, so its window holds sample j of the
last 127 words and its bank holds those 127 lags of both images. Bank j
keeps lag 8m + j of image h at word {h, m}. Words 127 and 255 are never
written, and a readout of lags 1016 to 1023 returns zero without a bank
read.

A word read from the FIFO in core cycle c moves through the core as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Registers loaded
   * - End of c
     - S0
     - FIFO output register (valid, word, gap flag)
   * - End of c+1
     - S1
     - Word bundle from the control (valid, the lane's two sample bits,
       accumulate, first symbol, image half, m, loop reset)
   * - End of c+2
     - S2
     - Lane window shift on the gated clock
   * - End of c+3
     - S3
     - First sum-tree stage
   * - End of c+4
     - S4
     - Correlator outputs S_I and S_Q, and the bank's port A address for an
       accumulated word
   * - End of c+5
     - S5
     - Rotator products, and the SRAM captures the port A read
   * - End of c+6
     - S6
     - Rotated values rot_i and rot_q, and the read data register loads
       ``A_DOUT``
   * - End of c+7
     - S7
     - Write data with the port B address and enable, and the loop's
       detector register
   * - End of c+8
     -
     - SRAM write on port B, loop filter registers, the peak tracker's
       compare register
   * - End of c+9
     -
     - NCO phase and phasor table register

The write data is the rotated value, sign-extended, in the first symbol of an
image and ``sat16(old + r)`` in every later symbol. For the word with m = 126
read in cycle c, each lane's symbol result is valid during cycle c+10.

A free slot is a cycle in which no accumulated word is in S3, so port A is
idle in every lane at once. A readout read issued in free cycle t loads the
port A address at the end of t, the SRAM reads at the end of t+1, and the
read data register holds the word from the end of t+2. The accumulated word
that is in S6 during t writes at the end of t+1, the same edge as that read,
so a readout read of that word waits for the next free slot. One credit
exists for every place between the read data register and the port, and a
read is issued only while a credit is free.

Eight lags per active cycle give 8 x 137.25 = 1,098 Msample/s against the
998.4 Msample/s delivered, so about 9.1 % of the core cycles are free slots
at the full input rate.

Carrier loop
------------

The loop takes the rotated value of the lane and word that hold the tracked
lag and compares it with a reference, the accumulated value at that lag.
Each lane's peak tracker keeps the accumulated I and Q together with its
peak lag during symbol N. The winner's lag and value travel together to the
loop over a pipelined path, and both take effect at the start of symbol N+2,
because the compare across lanes ends after the early lags of symbol N+1
have passed the lane select. The reference is normalized once per symbol to
5-bit I and Q, so the detector multiplies the 9-bit rotated value by 5-bit
operands and gives a 15-bit error. The lane select changes only at a symbol
boundary, together with the reference, so it is static within a symbol.

The proportional and integral updates are made only in a symbol that adds to
an image and only while the reference is valid. A start, a stop and a gap
clear the reference. It becomes valid again when the winner of the first
symbol accumulated after them takes effect, two symbols later.

The loop must deliver the new phasor to every rotator within six cycles of
the correlator output. Counting from the correlator output register at the
end of c+4, with the tracked word read in cycle c, the cycles are these.

.. list-table::
   :header-rows: 1

   * - Loop cycle
     - Core cycle
     - Work
     - Register at the end
   * - 1
     - c+5
     - Rotator products
     - Product registers
   * - 2
     - c+6
     - Sums, rounding and shift
     - rot_i, rot_q
   * - 3
     - c+7
     - Wire from the tracked lane, lane select, two 9 x 5 bit products and
       their difference
     - Detector error e
   * - 4
     - c+8
     - Shifts by ``KP`` and ``KI``, saturating add to F
     - Correction D, frequency F
   * - 5
     - c+9
     - NCO add of F and D, phasor table lookup
     - NCO phase, phasor table register
   * - 6
     - c+10
     - Wire run to the eight lanes
     - Distribution register at each rotator

The word read in cycle c+6 is in S4 during c+11 and is the first to rotate
with the new phasor. This schedule holds only if the four words after the
tracked word are read in consecutive cycles. To make sure of it, the control
pauses FIFO reads for two core cycles before a tracked word that updates the
loop, unless that word is among the four reads after another such word, and
takes no pause during those four reads. The FIFO then holds enough words to
keep them back to back at the full input rate, so the correction reaches word
w+4 and its first phasor word w+6. Status bit ``LOOP_SLIP`` is set if one of
the four reads is late. Two tracked words within four words of each other
each reach their own w+4 (*Lakeside-CIR interface*, Phase detector and loop
filter). The reference model applies the same rule.

The NCO advances once per word by F plus any pending correction, so the
phasor changes in every active cycle and the eight lanes of one word always
share one phasor.

Memories
--------

Each lane has one ``RM_IHPSG13_2P_256x32_c2_bm_bist`` behind the wrapper
``cir_bank``. The macro is 702.83 x 136.97 um (96,267 um2, 770,133 um2 for
eight). Port A reads, port B writes, and both run on ``core_clk``. The wrapper
ties ``A_DIN`` and ``A_BM`` low, ``B_BM`` high, every BIST input low and
``A_DLY`` and ``B_DLY`` high. I is kept in bits 15:0 and Q in bits 31:16.

Every pin is on Metal2 along the bottom edge. Data bits 0 to 15 lie between
x = 2 and 300 um and bits 16 to 31 between x = 410 and 700 um, at a pitch of
17.7 um. Addresses and controls lie between x = 315 and 390 um. The I adder
is therefore placed under the west half of the macro and the Q adder under
the east half. Metal1 to Metal4 are blocked over the macro and Metal5 runs
horizontally across it, so no signal crosses a macro from north to south.

The following figures come from the macro's timing model at the slow corner
and are estimates until the routed block is timed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Consequence
   * - Clock to read data
     - 5.25 to 5.43 ns, 6.05 ns aged and derated
     - The read data register sits at the ``A_DOUT`` pins with no logic
       between.
   * - Hold on address and data inputs
     - Up to 1.03 ns at slow with a 0.3 ns clock slew, 0.45 ns at fast
     - About two ``sg13g2_dlygate4sd3_1`` at each register-driven input
   * - Setup on address and data inputs
     - Negative
     -
   * - Setup on ``A_MEN``, ``A_REN``, ``B_MEN``, ``B_WEN``
     - Up to 0.97 ns at slow
     - The enables come straight from registers.

Clocking the SRAM input registers from a later tap instead of adding delay
cells was rejected. It moves the same shortfall to those registers' own
inputs and to their scan inputs in ``shift``.

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells each
     - Cells, planned
     - Measured at first synthesis
   * - Input FIFO and sample pipeline
     - 1
     - 700
     - 700
     - 1,362
   * - Lane window and tap gates
     - 8
     - 760
     - 6,100
     - 6,104
   * - Sum trees
     - 8
     - 950
     - 7,600
     - 15,448
   * - Rotator (``PHASOR_BITS`` = 5)
     - 8
     - 700
     - 5,600
     - 7,048 (``PHASOR_BITS`` = 4)
   * - Read-modify-write and bank control
     - 8
     - 450
     - 3,600
     - 3,708
   * - Peak tracker, lanes and final compare
     - 8 + 1
     - 150
     - 1,350
     - 5,567
   * - Carrier loop
     - 1
     - 1,200
     - 1,200
     - 1,315
   * - Register file, code register, register port
     - 1
     - 1,300
     - 1,300
     - 1,448
   * - Readout
     - 1
     - 1,200
     - 1,200
     - 1,099
   * - SRAM input hold delay cells
     - 8
     - 96
     - 770
     - 0 (added after the clock tree)
   * - Control, synchronizers, clock gates and top
     -
     -
     -
     - 559
   * - Total
     -
     -
     - about 29,400
     - 43,658

The planned figures are estimates. The last column comes from the synthesis
report of ``make synth`` (``build/cir/1_synth_stat.txt``) at the commit that
set ``PHASOR_BITS`` to 4 with delay-driven mapping and Kogge-Stone adders,
before scan flops,
buffering and ties. The sum trees, the peak trackers and the rotators are
where the count exceeds the plan: a 127-input population count needs about
125 full adders, and the kit has no adder cell, so each takes four to five
gates.

The hold delay cells are counted at two for each register-driven SRAM input.
These are the 48 inputs ``A_ADDR``, ``B_ADDR`` and ``B_DIN`` of every macro,
384 in all, because the wrapper ties the others.

``PHASOR_BITS`` (4 to 7, planned 5) is the parameter that moves the size. The
first synthesis gave 54,188 cells at 5 and 52,345 at 4, about 1,800 cells a
step, so 4 comes nearest the 32,000 cells of the specification and is the
built value. Throughput does not depend on it.

The corrected planned size is 44,200 cells. At RTL freeze (commit 6f35f1e,
``PHASOR_BITS`` = 4) synthesis gives 44,167 cells, 43,453 of them without
buffers, and 1,530,432 um2 with the SRAMs. The specification's estimate of
about 32,000 cells undercounts the sum trees. Each lane counts 127 taps for I
and for Q, and with no adder cell in the kit every full adder of those
counts takes four to five gates, so the eight lanes' sum trees alone hold
about 15,000 cells where the estimate allowed 7,600. The rotators, the
peak trackers and the input FIFO add most of the rest. The design is neither
padded nor cut to meet the estimate, and no limit binds on it.

Floorplan
---------

The outline is a rectangle of 3:2, sized for 52 % starting utilization
(standard-cell and macro area over core area at the floorplan stage). The
first estimate is a die of 2,040 x 1,360 um with the core 20 um inside it.
The outline is fixed at RTL freeze from the measured area.

The macros stand in two columns of four. The west column holds lanes 0 to 3
and the east column lanes 4 to 7. A column
is stacked from north to south as follows.

#. Macro in R0 with its pins to the south, then its lane band.
#. Macro in R0, then its lane band.
#. Lane band, then its macro in MX with its pins to the north.
#. Lane band, then its macro in MX on the south edge of the core.

Each lane band is about 703 x 190 um and lies on its macro's pin edge. The
two middle bands of a column meet. From west to east the core holds a west
channel of about 190 um, the west column, a centre channel of about 250 um,
the east column and an east channel of about 150 um. All north-south wiring
runs in these three channels, and east-west wiring runs along the bands and
on Metal5 over the macros. The channel segments beside the macros carry
partial placement blockages (``CHANNEL_MAX_DENSITY``, 50 %) for global
placement, which left them 22 % full in runs/017. The placement stage drops
them before it legalizes: the legalizer treats a partial blockage as a full
one, and in runs/017 it moved those 5,690 cells 78 um at the median into the
rows beside the segments, where the tree, repair and ECO cells then found no
room (runs/017, section Cause of the crowding).

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West channel, mid-height
     - Sample input registers, FIFO, ``adc_clk`` tree, first sample pipeline
       stage
   * - Lane band, inner end beside the centre channel
     - Window, tap gates, sum trees, rotator, phasor distribution register
   * - Lane band, along the macro pins
     - Read data and write data registers under their pins, adders, bank
       address and control under the address pins, hold delay cells
   * - Centre channel
     - Two copies of the code register (one for each column's lanes, both
       written together), register file, carrier loop, the peak tracker's final
       compare, ``core_clk`` root, and at its north end the register port
       logic and the ``reg_clk`` tree
   * - East channel, mid-height
     - Readout queue, response select and skid buffer, every ``rd_``
       register

Each code bit reaches the window and first sum-tree stage of the four lanes
of a column. Placed on one net, those loads drew the windows and sum trees
of the four lanes together toward the code register, up to 700 um from their
bands, and the lanes' own one-cycle paths grew long (runs/011). The flow can
give every net of the code broadcast one repeater (``sg13g2_buf_2``) for each
lane that it reaches, which takes over that lane's loads, and hold the
repeaters fixed in the band while global placement runs (``CODE_REPEATERS``
= ``fixed``, flow/lanes.py): from 3 to 40 % of the band's length from the
centre-channel end, in four rows, with the code positions in window order
from west to east. The code has two cycles to the first stage (the code
register multicycle in constraints/func.sdc, backed by the testbench
assertion that the code never changes while the block runs), so the
repeaters lengthen no single-cycle path. With them each lane's window and
sum tree stayed in its own band, and global route completed (runs/015 V5b),
but its setup was -1.389 ns, against -0.753 ns for the same flow without
them (runs/015 V7): holding the lanes apart lengthened lane 7's write data
to its peak compare, lane 0's second sum-tree stage and the loop's
integrator path. The option is therefore not used (``CODE_REPEATERS`` =
``none``). Holding both code register copies in the centre channel as well
(``CODE_REGISTER_PLACE`` = ``centre``) gave -0.38 ns after detailed
placement against -0.28 ns without, and was not run further (runs/015 V6).

Setup is repaired without the resizer's rebuffer move (``repair_setup`` in
flow/common.tcl). That move strung 42 to 50 buffers in series within about
50 um, each with one load, on the loop's integrator path and lane 0's second
sum-tree stage (runs/013 V3 and V4, runs/015 V5 and V6: -2.26 and -2.19 ns
after the clock tree stage), also with ``sg13g2_buf_1`` barred. Each stage
now counts such chains after its repair; none was left in runs/015 V5b and
V7.

The routed database is repaired in three rounds (flow/eco.tcl), each on the
parasitics extracted after the round before. The paths that still fail there
are logic-deep, and the registers at their ends have slack on the paths that
they launch, so the second and third rounds clock such a register later
before any other repair (useful skew). Each register whose input is within
0.05 ns of failing gets one cell ahead of its clock pin, taken up a ladder
(``sg13g2_buf_2``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1``: about 0.12, 0.24, 0.32 and 0.65 ns at the aged
slow corner) while its input still fails and its outputs keep 0.05 ns. One
cell, not a chain, so that no clock net between skew cells has buffers alone
for loads (the trunk report counts such a net as a trunk). Hold repair follows
in the same round, since a later clock shortens the hold margin of every path
into the register, scan shift included. A slew buffer that legalization
places more than 15 um from its driver is taken back there as an
``sg13g2_buf_4``, which fits gaps that an ``sg13g2_buf_8`` does not.

The ``core_clk`` trunk runs down the centre channel on Metal4 and along each
band on Metal5, both at double width by a non-default rule, so it crosses no
macro. The tree builder's leaf buffers are ``sg13g2_buf_8``
(``CTS_SINK_BUFFER``): a leaf drives at most eight registers, about 45 fF,
and the ``sg13g2_buf_16`` that the builder chose loaded the level above with
twice the input capacitance, 0.307 ns at the inputs of six leaves on one net
after routing in runs/014 against the 0.3 ns clock limit. The readout output budget gives no credit for the mean clock
latency, so the ``rd_`` port registers take a branch of their own, and
the SRAMs are clocked ahead of the registers (Main sizes and margins).

Signals use Metal1 to Metal5. The power grid uses Metal1 rails, Metal5
straps and TopMetal1 straps. Over a macro the Metal5 straps pick up the
SRAM's Metal4 supply pins and take at most a quarter of its Metal5 tracks,
which leaves the rest for the trunk and the east-west signals. The TopMetal1
straps are the block's supply pins. TopMetal2 belongs to the chip.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Readout output
     - 2.327 ns from the ``core_clk`` port for clock insertion, clock to
       output, buffer and wire, with no credit for mean latency
   * - Readout input
     - 2.327 ns for input buffer, wire, at most two gates and setup
   * - Sample input
     - 4.166 ns
   * - Register port
     - 14.84 ns each way
   * - SRAM read to register
     - About 0.6 ns of slack at equal clock arrival (estimate)
   * - SRAM input hold
     - Up to 1.03 ns at slow and 0.45 ns at fast, met by delay cells
       (estimate)
   * - Carrier loop
     - Six cycles from the correlator output to the distribution registers
   * - Placed logic at the slow corner
     - Within about 5 % of the period before the clock tree, scan and clock
       gates included
   * - Static IR drop
     - 36 mV on each rail

Every input port is captured by a register of its own clock and every output
is driven by one, with no logic between, except ``rd_rsp_ready``, which
enables the response registers' clock gate and sets the skid flag through one
gate. The readout handshake is registered on both sides, with a skid buffer at
each channel, because 2.327 ns leaves no room for logic between a port and its
register.

Scan
----

Scan flops replace every flop before the power grid is built. The flow
stitches eight chains after global placement, within 5 % of each other in
length. The 7,590 scan flops give 948 or 949 in every chain, more than the
first estimate of 600 to 750. Chain 0 starts with the 344 ``adc_clk`` flops
and chain 3 with the 82 ``reg_clk`` flops, each followed through a lockup
latch by ``core_clk`` flops. A chain changes clock domain at most
once, through a lockup latch, and never ends on a synchronizer's first
stage. The clock gates are ``sg13g2_slgcp_1`` behind ``cir_clock_gate``,
with their test enable on ``scan_en``. The reset synchronizers are bypassed
when ``scan_mode`` is 1, so the tester drives every reset directly. The scan
ports are in the RTL with ``scan_out`` tied low until the chains are
inserted.

Main sizes and margins
----------------------

Figures that rest on the SRAM's timing model or on cell estimates are marked
as estimates.

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - Standard cells (estimate)
     -
     - about 600,000 um2
   * - Macros
     - 8 x 702.83 x 136.97
     - 770,133 um2
   * - Core area at 52 %
     - (600,000 + 770,133) / 0.52
     - 2,634,900 um2
   * - Core at 3:2
     - sqrt(1.5 x 2,634,900) wide
     - 1,988 x 1,325 um
   * - Core as planned
     - set by the column stack below
     - 2,000 x 1,320 um
   * - Utilization
     - 1,370,133 / 2,640,000
     - 51.9 %
   * - Die
     - core plus 20 um on each side
     - 2,040 x 1,360 um, 3:2

The core width is 190 + 702.83 + 250 + 702.83 + 150 = 1,995.7 um of the
2,000 um. The column height is 4 x 136.97 + 4 x 190 = 1,307.9 um of the
1,320 um, which leaves about 12 um for macro halos. The bands give
8 x 703 x 190 = 1,068,300 um2 and the channels 590 x 1,320 = 778,800 um2, so
the standard cells fill about 600,000 / 1,847,100 = 32 % of the area they can
use (estimate).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Edge length
   * - North
     - Clocks and resets 4, register port 75, scan 18
     - 97
     - 2,040 um
   * - East
     - Readout 50
     - 50
     - 1,360 um
   * - West
     - ``adc_clk``, ``adc_rst_n``, ``smp_data``, ``smp_valid``
     - 19
     - 1,360 um

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Arithmetic
     - Inside the block
   * - Readout output
     - 7.2859 - 0.2186 - 4.74, from the ``core_clk`` port
     - 2.327 ns
   * - Readout input
     - 7.2859 - 0.2186 - 4.74, from the ``core_clk`` port
     - 2.327 ns
   * - Sample input
     - 8.0128 - 0.2404 - 0.45 x 8.0128
     - 4.166 ns
   * - Register port, each way
     - 26.0416 - 0.7813 - 0.40 x 26.0416
     - 14.84 ns

The readout budgets assume nothing about the ranging engine's clock
arrival. Both count from the ``core_clk`` port, so the insertion delay of the
``rd_`` output registers' branch is spent from the outputs' 2.327 ns, and
that of the input registers' branch is added to the inputs' 2.327 ns for
setup and taken from it for hold.

SRAM read and hold
~~~~~~~~~~~~~~~~~~

The slowest clock to read data, 5.43 ns, becomes 5.43 x 1.06 x 1.05 = 6.05 ns
with aging and the late derate. Against 7.2859 - 0.2186 = 7.067 ns this
leaves about 1.0 ns for the wire from ``A_DOUT`` and the register's setup,
and about 0.6 ns of slack after both at equal clock arrival (estimate). Hold
on the address and data inputs is up to 1.03 ns at the slow corner with a
0.3 ns clock slew and 0.45 ns at the fast corner (estimate).

The SRAM clock pins are therefore clocked early, by a nominal advance A
before the mean register arrival at the aged slow corner. The register and
SRAM trees part at the ``core_clk`` port, so about 2 ns of clock on each side
carries the clock derates (late 1.0815, early 0.9215), and a hold check sees
less than A. At a nominal 0.8 ns the tree-stage database of runs/006 (run E)
gave an effective hold advance of 0.51 ns at slow and 0.18 ns at fast, where
the tree's buffers are about 2.5 times quicker. An earlier SRAM clock moves
each figure as follows.

.. list-table::
   :header-rows: 1

   * - Path
     - Effect of an advance A
     - Bound on A
   * - Register to SRAM address and data input, hold
     - The need, up to 1.12 ns at slow with a 0.3 ns clock slew (0.78 to
       0.84 ns at the built slews of 0.04 to 0.09 ns) and 0.45 ns at fast,
       plus 0.05 ns of uncertainty, falls by the effective advance. A
       register's clock to output (0.45 to 0.49 ns at slow) covers the rest.
     - None: delay cells at the pins cover what the advance leaves
   * - SRAM read to the read data register, setup
     - The slack grows from about 0.6 ns to 0.6 ns plus the advance.
     - None
   * - Register to SRAM input, setup
     - The path loses the advance. The enables need up to 0.97 ns of setup,
       about 1.82 ns with clock to output and wire.
     - A <= 7.067 - 1.82 = 5.2 ns
   * - SRAM read to the read data register, hold at fast
     - The fast clock to read data, at least 1.87 ns, loses about A/2.5
       against a hold need of about 0.1 ns with uncertainty.
     - A <= 4.4 ns

The advance removes most of the SRAM hold need without a bound that binds
below 4 ns. The plan takes a nominal 1.0 ns (``SRAM_CLOCK_ADVANCE_NS``),
which the tree stage reaches to within one buffer (0.76 to 0.87 ns in run E),
and delay cells cover the rest (87 at SRAM pins in run E, against 232 without
the advance). A larger advance would remove more of them at no cost to the
other bounds. The tree builder balances the SRAMs against the registers with
delay buffers, both on the SRAM branches and ahead of the register tree. The
tree stage removes the delay buffers ahead of the register tree, keeps the
last buffer of each SRAM branch beside its pins, and moves that buffer's
input up the branch, past buffers that feed only SRAM clock pins, until the
pins arrive A before the mean register. Every register stays on the same
tree, so this is not the later tap for the input registers that the review
rejected (DR8).

Readout clock branch
~~~~~~~~~~~~~~~~~~~~

The readout outputs count the clock's insertion against their budget,
because the ranging engine's clock is the ``core_clk`` edge at the block's
port. The inputs count both their earliest and their latest change from that
edge, so a port register's insertion L is credit for setup and a cost for
hold (*Lakeside-CIR integration notes*, section Clocks). The
port registers stand beside their pins at the east edge, so each path inside
the block is short, and the response registers both launch ``rd_rsp_data``
and take ``rd_rsp_ready``. ``rd_rsp_ready`` cannot be registered first,
because the response register must load in the same cycle in which the
engine takes a response, or one response per cycle cannot be kept. The
response registers therefore load through a clock gate enabled by the port's
free condition, so ``rd_rsp_ready`` reaches one gate enable and the skid flag
rather than the enables of 33 registers.

Before the clock gate, at the tree stage of the comparison run (runs/006,
run E, aged slow, placement estimate), a response register clocked at
insertion L gave these slacks.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack at the measured L
     - As a function of L
   * - Response register to ``rd_rsp_data`` output
     - +0.99 ns at L = 1.40 ns
     - 2.39 - L
   * - ``rd_rsp_ready`` to a response register (input buffer, the enable
       gate, the buffers for its fanout of 34, the select, setup)
     - -0.61 ns at L = 1.18 ns
     - L - 1.79
   * - ``rd_req_addr`` to its capture register
     - +0.85 ns at L = 1.40 ns
     - L - 0.55

With the SDC read before the parasitics these figures were 0.77 ns kind to
the outputs (review R3-2), and read as the sign-off reads them the input and
output slack of one register summed to -0.34 ns (R3-1), so no insertion met
both. The clock gate takes about 1.1 ns out of the ``rd_rsp_ready`` path.
An early branch gains the outputs what it costs ``rd_rsp_ready`` and the
outputs' hold (R3-3). With the gate, the tree-stage run with
the branch at a mean of 2.09 ns (run F, before the gate was in its netlist,
with the SDC read on parasitics) gave the outputs -0.35 ns, with an output
path of 0.72 ns from the register's clock, so that an output has 1.76 - L
of slack. The ``rd_rsp_ready`` path to the gate's enable is about 0.5 ns and
its slack is about L - 0.4 ns, and the inputs that go straight to a register
have more. The outputs' hold at fast needs L to stay within about 0.45 ns of
the mean arrival. The port registers therefore take a branch of their own
whose mean insertion at the register pins is 1.5 ns at the aged slow corner
(``READOUT_CLOCK_INSERTION_NS``), which leaves about 0.26 ns on the outputs
and keeps the registers together rather than spread over the tree's 1.7 to
2.4 ns. The input figures in the table above count the engine's latest
change from the mean arrival M, as the constraints of runs/006 did; from the
``core_clk`` port, as now, each input has M more. A readout input's data path
D must be shorter than 7.2859 - 0.2186 - 4.74 + L less the register's setup
at the aged slow corner, about 3.8 ns less setup at L = 1.5 ns, and longer
than L plus the hold uncertainty and the register's hold at the fast corner,
where L is 0.45 to 0.67 ns (runs/019). The delay cells that give the fast
corner's hold take about three times as long at the slow corner, about
2.5 ns on a readout input (runs/018, section Readout inputs), which fits the
window. In runs/019 the readout inputs have +0.176 ns of setup at the aged
slow corner (``rd_img_release``) and at least +0.388 ns of hold at the fast
one (sign-off). The branch is built after the tree: a
repeater every 250 um from the ``core_clk`` tree buffer whose arrival fits, a
root buffer beside the registers, leaf buffers of at most eight registers,
and delay buffers at the root until the registers' mean is within half a
buffer of the target. Sign-off lists the registers under ``[[timing.offset]]``.

The response clock gate takes the branch's root net, not a leaf buffer. The
gate and the tree below it add about 0.7 ns, so behind a leaf buffer the
gated response registers came 0.67 ns after the ungated port registers (1.83
against 1.16 ns at the aged slow corner) and ``rd_rsp_valid`` missed output
setup by 0.039 ns (runs/012). On the root net they come one leaf buffer,
about 0.13 ns, earlier. The gated registers still come about 0.55 ns after
the ungated ones, so the choice of the branch's source tree buffer, which
aims at the mean of all port registers, counts that much for the gated share
(33 of 50 registers); without it the branch of runs/013 V2 came out at a
mean of 1.81 ns, with the gated registers at 1.97 ns.

Carrier loop
~~~~~~~~~~~~

The correlator output loads at the end of c+4 and the distribution
registers at the end of c+10, so the loop takes exactly the six cycles
allowed. Loop cycle 3 carries the longest path. It holds a wire run of up to
1.3 mm from the tracked lane (about 0.9 ns buffered at slow), the 8:1 lane
select (about 0.9 ns) and the detector's two 9 x 5 bit products and their
difference (about 3 ns), all estimates, against 7.067 ns less register
overhead. Placed timing of this cycle is the check.

Readout window
~~~~~~~~~~~~~~

At the full input rate a symbol of 1016 samples takes
1016 / 998.4 Msample/s x 137.25 MHz = 139.7 core cycles, of which 127 are
active, which leaves 12.7 free slots per symbol. One bank read in each free
slot delivers a 64-lag window in 64 / 12.7 = 5.05 symbols, or about 706
cycles plus the readout pipeline, against the 1,500 cycles required.

IR drop
~~~~~~~

The specification allows 3 % of 1.2 V, 36 mV, on each rail. The chip's
TopMetal2 straps feed the block's TopMetal1 pins at their crossings, and the
drops of the chip's grid and the block's grid add. The block's budget is the
whole 36 mV, measured from its TopMetal1 pins, unless the chip team assigns
it a smaller share.

Sign-off feeds each rail at the crossings of the block's TopMetal1 straps with
assumed chip TopMetal2 straps of the same net. These are taken as horizontal
straps 10 um wide, each net at a 150 um pitch and VDD and VSS 75 um apart, a
common chip grid over a block of this size. The 29 TopMetal1 straps of each
net then give 290 feed points on VDD and 261 on VSS. ``make feed-points``
computes them from the database with ``scripts/feed_points.py`` and writes
them as TOML lines for the sign-off configuration.

On the placed database at the typical corner, OpenROAD's power grid analysis
gives the following drops (estimate). With every net switching 0.25 times per
``core_clk`` cycle the block draws 135 mW (113 mA), and the worst drop is
5.3 mV on VDD and 7.0 mV on VSS. With every net switching in every cycle,
the most that a simulation without delays can give, it draws 350 mW (292 mA)
and the worst drop is 10.8 mV on VDD and 10.0 mV on VSS, under a third of the
budget. Most of the drop lies in the Metal1 rails and the stacked vias, so a
300 um chip pitch adds less than 1 mV.

The tool's default activity propagation gives 313 mW instead, with a hot spot
of 78 mV on VDD in the carrier loop's detector. It credits the nets of the
detector's multipliers with many transitions per cycle, which a simulation
without delays never shows, so sign-off's figure from the workload is
expected near the bounded estimates above.
