Lakeside-CIR interface
======================

This document specifies what you see at the ports and registers of ``cir``.
It is written to be verified from. The reference model in ``model/`` follows
it, and where the two disagree this document is right.

Ports
-----

Every input port is captured by a register of its own clock and every output
is driven by one, with no logic between. The one exception is
``rd_rsp_ready``, which enables the clock gate of the response output
registers through one gate, because a beat leaves at the same edge at which
it is accepted.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - north
     - Core clock, 137.25 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - Core reset, active low
   * - ``adc_clk``
     - in
     - 1
     - 
     - west
     - Sample clock, 124.8 MHz
   * - ``adc_rst_n``
     - in
     - 1
     - async
     - west
     - Sample-side reset, active low
   * - ``reg_clk``
     - in
     - 1
     - 
     - north
     - Register port clock, 38.4 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - Register port reset, active low
   * - ``smp_data``
     - in
     - 16
     - ``adc_clk``
     - west
     - Eight sign samples. Bit 2j is the I sign and bit 2j+1 the Q sign of
       sample j, sample 0 being the earliest.
   * - ``smp_valid``
     - in
     - 1
     - ``adc_clk``
     - west
     - A word is present in this cycle
   * - ``rd_req_valid``, ``rd_req_ready``
     - in, out
     - 1, 1
     - ``core_clk``
     - east
     - Readout request handshake
   * - ``rd_req_addr``
     - in
     - 11
     - ``core_clk``
     - east
     - ``{image, lag[9:0]}``
   * - ``rd_rsp_valid``, ``rd_rsp_ready``
     - out, in
     - 1, 1
     - ``core_clk``
     - east
     - Readout response handshake
   * - ``rd_rsp_data``
     - out
     - 32
     - ``core_clk``
     - east
     - ``{Q[15:0], I[15:0]}``
   * - ``rd_img_done``
     - out
     - 1
     - ``core_clk``
     - east
     - One-cycle pulse when an image completes
   * - ``rd_img_sel``
     - out
     - 1
     - ``core_clk``
     - east
     - Image that completed last
   * - ``rd_img_release``
     - in
     - 1
     - ``core_clk``
     - east
     - One-cycle pulse that frees the older held image
   * - ``cfg_req``, ``cfg_ack``
     - in, out
     - 1, 1
     - ``reg_clk``
     - north
     - Four-phase register handshake
   * - ``cfg_we``
     - in
     - 1
     - ``reg_clk``
     - north
     - Write when high, read when low
   * - ``cfg_addr``
     - in
     - 8
     - ``reg_clk``
     - north
     - Register word address
   * - ``cfg_wdata``, ``cfg_rdata``
     - in, out
     - 32, 32
     - ``reg_clk``
     - north
     - Write and read data
   * - ``scan_mode``
     - in
     - 1
     - static
     - north
     - Test mode: reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - all
     - north
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - all
     - north
     - Scan chain ends. ``scan_out`` is low until the chains are stitched.

Both handshakes that use valid and ready transfer a beat at a rising edge of
``core_clk`` at which valid and ready are both high.

Correlation
-----------

Samples are signs: a bit of 0 stands for +1 and a bit of 1 for -1. The code
has 127 positions. Position p holds ``nz[p]`` and ``sgn[p]``. Its value is 0
when ``nz[p]`` is 0, +1 when ``nz[p]`` is 1 and ``sgn[p]`` is 0, and -1 when
both are 1.

Words are counted from the last gap: the first word after a gap has index
k = 0. Once k reaches 126, lane j (j = 0 to 7) computes for each word

.. math::

   S_I = \sum_{p=0}^{126} c_p \, x_I(k - 126 + p, j), \qquad
   S_Q = \sum_{p=0}^{126} c_p \, x_Q(k - 126 + p, j)

where x(k, j) is sample j of word k. In hardware each tap gives a mismatch
``nz[p] & (sgn[p] ^ sample)`` and the sum is the number of nonzero positions
minus twice the mismatches. S_I and S_Q are 8-bit signed.

The word with index k gives lag m = (k - 126) mod 127 in every lane, and lane
j holds lag tau = 8m + j. Symbol s of the run covers k = 126 + 127s to
126 + 127s + 126, so the word with m = 0 opens a symbol (a symbol boundary).

Carrier rotation
----------------

``PHASOR_BITS`` (PB, 4 to 7, built as 4) sets the phasor width. The phasor
table has 64 entries. With A = 2^(PB-1) - 1, entry i holds
C = round(A cos(2 pi i / 64)) and S = round(A sin(2 pi i / 64)), rounded to
the nearest integer, halves away from zero. The table is indexed by the top
six bits of the 16-bit NCO phase.

Every lane rotates with the phasor P(n) of word n:

.. code-block:: text

   rI = (SI*C + SQ*S + 2^(PB-2)) >>> (PB-1)
   rQ = (SQ*C - SI*S + 2^(PB-2)) >>> (PB-1)

``>>>`` is an arithmetic shift (floor). rI and rQ are 9-bit signed.

Numbering the words by n in the order they are read, the loop registers take
one step per word:

.. code-block:: text

   phase[n] = loop reset at word n ? 0 : phase[n-1] + F[n] + D[n]   (mod 2^16)
   P(n)     = table(phase[n-2])

F[n] is the loop frequency and D[n] the proportional correction seen by word
n. A loop reset at word n sets phase[n], the frequency and the pending
correction to 0 and drops an update still on its way from an earlier tracked
word. The two following words rotate with table(0), so
P(n+1) = P(n+2) = table(0). The reset word itself keeps its own P(n). The
loop is reset while the block is not running (see Control), at the symbol
boundary at which a start takes effect, and at the first word after every
gap.

Accumulation
------------

A running block accumulates images of N symbols (``SYMBOLS``). In the first
symbol of an image the rotated value is written as it is (sign-extended). In
every later symbol it is added with saturation to 16 bits signed:
``acc = sat16(acc + r)`` for I and Q alike. Lag tau of image h is kept in
bank ``tau mod 8`` at word ``{h, tau div 8}``. Words 127 and 255 of every
bank are never written.

Peak tracker
------------

Over every accumulated symbol each lane keeps the largest
``|I| + |Q|`` (17-bit) of the values it writes, with its lag and its I and Q.
A later lag replaces it only when strictly larger. At the end of the symbol
the lanes are compared: the largest magnitude wins, and among equals the
lowest lag. With the tracked-lag override on, the winner is instead the value
written at the override lag. The override lags 1016 to 1023 name no written
word. Lane ``lag mod 8`` then reports the value it wrote at m = 0, and the
winner's lag is ``lag mod 8``.

The winner of symbol s takes effect at the boundary of symbol s+2: its lag
becomes the tracked lag and its I and Q become the reference, and the
reference is valid. If symbol s was not accumulated in the same run, the
reference is not valid during symbol s+2 and the tracked lag is unchanged.
A gap, a stop and a start clear the reference.

Phase detector and loop filter
------------------------------

The reference (I, Q) is normalized once per symbol to 5-bit signed values.
With b the bit length of ``max(|I|, |Q|)`` and ``sh = max(0, b - 4)``:
``nI = I >>> sh`` and ``nQ = Q >>> sh``.

At the tracked word (m equal to the tracked lag div 8) of a symbol that adds
to an image (not the first symbol of the image), with the reference valid and
the loop enabled, the detector takes the rotated value (rI, rQ) of the tracked
lane, which is lane ``tracked lag mod 8``:

.. code-block:: text

   e    = rQ*nI - rI*nQ                  15-bit signed
   prop = e >>> KP
   F    = sat16(F + (e >>> KI))

The new F is first seen by word w+4 and the correction D = prop is added once,
by word w+4, where w is the tracked word. So P(w+6) is the first phasor that
carries the correction. This holds while the four reads after a tracked word
that updates the loop follow in consecutive cycles. To keep them so, the
block pauses its input FIFO reads for two core cycles before each such
tracked word, except one within the four reads after another. No pause is
taken during those four reads, so they stay back to back. Apart from these
pauses the block reads a word in every core cycle in which the FIFO holds
one. At the full input rate with no gap, ``LOOP_SLIP`` stays clear.

Two tracked words that update the loop can lie within four words of each
other, for example when the tracked word moves from m = 126 to m = 0 at a
symbol boundary. Each F and D then reaches its own w+4, and the filter takes
both errors in order. With e1 and e2 the errors of the first and the second,
the second gives F = sat16(F1 + (e2 >>> KI)), where F1 is the F that the first
gave.

Status bit ``LOOP_SLIP`` is set if any of the four reads after a tracked word
that updates the loop did not follow in consecutive cycles. The correction
may then reach an earlier word, and the images are outside this
specification until the next loop reset.

Image control
-------------

An image starts at a symbol boundary while the block is running and no image
is in progress, in half ``next`` (0 after reset), provided that half is not
held. If it is held, the symbol is skipped and ``OVERRUN`` is set, and the
next image starts at the first boundary after the half is freed. An image
completes after its N-th symbol has been written: ``rd_img_done`` pulses for
one cycle, ``rd_img_sel`` shows its half, that half is held, and ``next``
becomes the other half. An image is in progress from its first word to its
last, so the next image can start at the boundary that follows its last
word.

A gap while an image is in progress abandons it: no ``rd_img_done``, status
``STREAM_GAP`` is set, and the next image starts at the first boundary after
127 fresh words (k = 126). ``STREAM_GAP`` is set only by a gap that abandons
an image. The abandoned half is not held and is used next.
An image whose last word the core has already read completes, even if a gap
or a stop reaches the core before its ``rd_img_done``.

Every pulse on ``rd_img_release`` frees the older held image, and each cycle
in which ``rd_img_release`` is high counts as one pulse. A pulse has no
effect when no image is held. An image counts as held from the cycle in
which its ``rd_img_done`` pulse is high, so a release in that cycle can free
it.

Gaps
----

A gap is any break in the word stream: a cycle with ``smp_valid`` low, a word
dropped at a full FIFO, or a reset of the sample side or of the core. The
first word written after a gap carries a gap flag through the FIFO, so the
core sees every gap in order with the words.

Readout
-------

A request names ``{image, lag}``. The response carries the word of bank
``lag mod 8`` at ``{image, lag div 8}``. Lags 1016 to 1023 return zero.
Responses come in request order, one for each request. ``rd_req_valid``
may fall and ``rd_req_addr`` may change while a request is not taken.

Bank reads use only the cycles in which accumulation leaves the read port
idle. A read of the word that the write port writes in the same cycle waits
for a later idle cycle, so it returns the written value. For the image under
accumulation the order of a readout and the accumulation of the same word is
otherwise free. A read of an image that is released before its response
comes may return the word of the image written there next. A read of a word
never written since power-up returns an undefined value.

With ``rd_rsp_ready`` low, reads stop once every place between the banks and
the port is taken, and ``rd_req_ready`` falls once the request queue is
full. How many requests are taken while ``rd_rsp_ready`` is low is free. No
response is lost.

Registers
---------

Addresses are word addresses on ``cfg_addr``. Unmapped addresses read as 0
and ignore writes. Bits outside the listed fields read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x43495201
   * - 0x01
     - ``CTRL``
     - WO
     - bit 0 ``START``, bit 1 ``STOP`` (write 1); reads as 0
   * - 0x02
     - ``STATUS``
     - RO, W1C
     - bit 0 ``RUNNING``, bit 1 ``IMAGE_DONE``, bit 2 ``OVERRUN``, bit 3
       ``STREAM_GAP``, bit 4 ``WRITE_REFUSED``, bit 5 ``LOOP_SLIP``,
       bit 6 ``HELD0``, bit 7 ``HELD1``, bit 8 ``IMAGE_SEL``,
       bit 9 ``REF_VALID``; bits 1 to 5 are sticky and cleared by writing 1
   * - 0x03
     - ``SYMBOLS``
     - RW
     - bits 9:0, symbols per image minus one (reset 7)
   * - 0x04
     - ``LOOP``
     - RW
     - bits 3:0 ``KP``, bits 7:4 ``KI``, bit 8 ``LOOP_EN`` (reset 0x000)
   * - 0x05
     - ``TRACK``
     - RW
     - bits 9:0 override lag, bit 16 override enable (reset 0)
   * - 0x06
     - ``FIFO``
     - RO
     - bits 7:0 overflow count, bits 15:8 words offered during the last core
       reset; both saturate at 255. A core reset clears the overflow count
       and restarts the dropped count at its start. A sample-side reset
       within a core reset restarts the dropped count.
   * - 0x07
     - ``PEAK_LAG``
     - RO
     - bits 9:0, winner lag of the last accumulated symbol
   * - 0x08
     - ``PEAK_MAG``
     - RO
     - bits 16:0, its magnitude
   * - 0x09
     - ``LOOP_PHASE``
     - RO
     - bits 15:0, NCO phase
   * - 0x0A
     - ``LOOP_FREQ``
     - RO
     - bits 15:0, frequency word F (signed)
   * - 0x10 to 0x17
     - ``CODE0`` to ``CODE7``
     - RW
     - position p in register p div 16, bits 2(p mod 16) (``nz``) and
       2(p mod 16)+1 (``sgn``); position 127 reads as 0 (reset 0)

Control
-------

Writing ``START`` makes the block running, and ``RUNNING`` reads 1 from then
on. The start takes effect at the
first symbol boundary after it reaches the core, where the loop is reset and
the first image starts. Writing ``STOP`` ends running at once: the image in
progress is abandoned without a status bit, held images stay held, and every
word that arrives while the block is stopped resets the loop.
``START`` while running and ``STOP`` while stopped do nothing. With both bits
set, ``STOP`` wins.

``SYMBOLS``, ``LOOP``, ``TRACK`` and the code registers can be written only
while the block is stopped. A write to them while running is refused: the
register keeps its value, ``cfg_ack`` is returned as usual and
``WRITE_REFUSED`` is set. ``CTRL`` and the clearing of status bits are
accepted at any time.

Register port
-------------

The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
stable. The block performs the access and raises ``cfg_ack``, with
``cfg_rdata`` valid for a read and stable while ``cfg_ack`` is high. The
master then lowers ``cfg_req`` and the block lowers ``cfg_ack``. A new
request may start once ``cfg_ack`` is low.

The block takes ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` at the first
rising edge of ``reg_clk`` at which it samples ``cfg_req`` high, which starts
the transfer. A change of these inputs while ``cfg_req`` stays high is
ignored. This holds before and after ``cfg_ack`` rises, and while the access
waits for the end of a core reset. The register written, ``cfg_rdata`` and
``cfg_ack`` then all belong to the access taken at the start of the transfer.
A register port reset ends the transfer. If ``cfg_req`` is still high when
that reset is released, the block starts a new transfer and performs the
access present at its start as well. After ``reg_rst_n`` rises, ``cfg_req``
is first sampled at the third rising edge of ``reg_clk``.

Resets
------

Each reset port is sampled by a two-stage synchronizer on the clock of its
own domain. The domain's reset is asserted and released at the second rising
edge of that clock after the port changes, so a reset acts only at clock
edges. All clocks must run while a reset is asserted. At power-up all three
resets are asserted together.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``core_rst_n``
     - 4 ``reg_clk`` cycles (104.2 ns)
     - Clears the core: registers, code, status, loop, image state (no image
       is held afterwards), readout queues and the FIFO read side.
       ``rd_req_ready``, ``rd_rsp_valid`` and ``rd_img_done`` go low at the
       second rising edge of ``core_clk`` after ``core_rst_n`` falls and stay
       low while the core is in reset. Within three ``adc_clk`` cycles of the
       fall the sample side stops writing and counts the words it drops. The
       first word written afterwards carries a gap flag. Within three
       ``reg_clk`` cycles ``cfg_ack`` is held low, and a request still high
       at the end of the reset is performed then.
   * - ``adc_rst_n``
     - 4 ``adc_clk`` cycles (32.05 ns)
     - Clears the sample side's control. The words offered at rising edges of
       ``adc_clk`` up to and including the first after ``adc_rst_n`` falls
       are delivered. Words offered after that, during the reset, and in the
       two ``adc_clk`` cycles after it while its release passes the
       synchronizer, are not accepted or counted. The first word accepted
       after it carries a gap flag, which abandons an image in progress. The
       FIFO pointers and the overflow count are not cleared.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (104.2 ns)
     - Clears the register port's ``reg_clk`` side. ``cfg_ack`` goes low at
       the second rising edge of ``reg_clk`` after ``reg_rst_n`` falls. An
       access that the core already started completes. The core's
       registers keep their values.

No reset of one domain clears a flip-flop of another domain asynchronously.
A domain that keeps running learns of a foreign reset through a two-stage
synchronizer and blocks its side of the crossing on its own clock.

After a core reset ``STATUS``, ``PEAK_LAG``, ``PEAK_MAG``, ``LOOP_PHASE``,
``LOOP_FREQ`` and ``FIFO`` bits 7:0 read 0, ``rd_img_sel`` is 0 and the
tracked lag is 0.

In ``scan_mode`` the reset synchronizers are bypassed, so the reset ports act
directly.
