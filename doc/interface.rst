UDB array chip interface
========================

This document gives what you see at the chip's pads, at the block's ports and in
the register map. It is complete enough to write a testbench or a driver from.
Bit 0 is the least significant bit everywhere. A 32-bit word travels most
significant bit first on SPI and most significant byte first on the
configuration bus.

``NUM_BLOCKS`` (written *N* below) is the number of blocks, 5 to 7. Stream *s*
belongs to block ``s / 2`` and uses its FIFO ``s % 2``, so there are 2 *N*
streams.

Pads
----

.. list-table::
   :header-rows: 1

   * - Pad
     - Direction
     - Cell
     - Function
   * - ``clk``
     - in
     - ``sg13g2_IOPadIn``
     - fabric clock, 133 MHz (7.5 ns)
   * - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - chip reset, active low, asynchronous
   * - ``spi_sck``
     - in
     - ``sg13g2_IOPadIn``
     - SPI clock, mode 0, at most 25 MHz
   * - ``spi_cs_n``
     - in
     - ``sg13g2_IOPadIn``
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - ``sg13g2_IOPadIn``
     - SPI data in
   * - ``spi_miso``
     - out, three-state
     - ``sg13g2_IOPadTriOut30mA``
     - SPI data out, driven only while ``spi_cs_n`` is low
   * - ``jtag_tck``
     - in
     - ``sg13g2_IOPadIn``
     - TAP clock, at most 10 MHz
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - ``sg13g2_IOPadIn``
     - TAP mode select and data in
   * - ``jtag_tdo``
     - out, three-state
     - ``sg13g2_IOPadTriOut30mA``
     - TAP data out, driven only in Shift-IR and Shift-DR
   * - ``jtag_trst_n``
     - in
     - ``sg13g2_IOPadIn``
     - TAP reset, active low, asynchronous
   * - ``irq``
     - out
     - ``sg13g2_IOPadOut16mA``
     - interrupt, active high, level
   * - ``test_mode``
     - in
     - ``sg13g2_IOPadIn``
     - 0 for normal operation and 1149.1 compliance, 1 for scan test
   * - ``scan_en``
     - in
     - ``sg13g2_IOPadIn``
     - scan shift enable and test enable of every clock gate, TAP and
       boundary-scan gates included, so it must be 0 outside scan test
   * - ``gpio[31:0]``
     - in/out
     - ``sg13g2_IOPadInOut16mA``
     - general-purpose I/O through the channel

Tie ``test_mode`` and ``scan_en`` low in an application and for IEEE 1149.1
compliance. With ``scan_en`` high the boundary-scan register shifts on every
``tck`` edge, whatever the TAP state. The placement of the
pads on the die is given in the integration notes (Chip pinout).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n`` low
     - every register of the ``clk`` domain (blocks, channel, GPIO, register
       file, engine, MBIST), the SPI word crossing, and the SPI frame logic
     - 20 ns
   * - ``spi_cs_n`` high
     - the SPI frame logic only (bit counter, shift register, command)
     - 50 ns
   * - ``jtag_trst_n`` low
     - the TAP controller and instruction register (IDCODE selected)
     - 20 ns

``rst_n`` is applied asynchronously and released through a two-stage
synchronizer, so the ``clk`` domain leaves reset on the second rising edge of
``clk`` after ``rst_n`` rises. Keep ``clk`` running for at least four cycles
after the ``clk`` domain leaves reset (six after ``rst_n`` rises) before you
start the first SPI frame.

A frame that is in progress when ``rst_n`` falls is abandoned. After the
release, the SPI port ignores everything until it has seen ``spi_cs_n`` high for
at least four ``clk`` cycles, so the rest of an interrupted frame is never taken
for a new frame. The first falling edge of ``spi_cs_n`` after that starts the
first accepted frame. With a ``clk`` slower than 133 MHz, keep ``spi_cs_n``
high for at least eight ``clk`` cycles before the first frame after a reset.

``jtag_trst_n`` acts on the TAP alone, on assertion and on release, without
``jtag_tck``. Release it at least 50 ns before a rising edge of ``jtag_tck``,
as for ``jtag_tms`` and ``jtag_tdi``. ``rst_n`` does not reset the TAP, and ``jtag_trst_n`` does not
reset the rest of the chip. The TAP also reaches Test-Logic-Reset after five
``jtag_tck`` cycles with ``jtag_tms`` high.

SPI register port
-----------------

The port is an SPI mode 0 target: data is sampled on the rising edge of
``spi_sck`` and changes on its falling edge, and ``spi_sck`` is low while
``spi_cs_n`` is high. Keep ``spi_cs_n`` low from the first to the last edge of a
frame, and keep it high for at least 50 ns between frames. Let at least 24 ns
pass from ``spi_cs_n`` falling to the first rising edge of ``spi_sck``. The
port's read timing assumes ``clk`` at 133 MHz. With a slower ``clk``, keep the
``spi_sck`` frequency at most that of ``clk`` divided by 5.33.

A frame is a command byte, a 16-bit word address, and then whole 32-bit words:

.. list-table::
   :header-rows: 1

   * - Command
     - Frame after the address
   * - ``0x02`` write
     - one or more 32-bit words from the host
   * - ``0x03`` read
     - one dummy byte, then one or more 32-bit words from the chip
   * - any other
     - ignored until ``spi_cs_n`` rises; MISO drives 0

The address increments by one after every word and wraps from ``0xFFFF`` to
``0x0000``. A frame that ends inside a word drops that word. ``spi_miso``
drives 0 during the command, address and dummy bits and the words of a write
frame, drives the read data MSB first during read words, and is high impedance
while ``spi_cs_n`` is high.

A read of word *k* is taken from the register or memory after the address (for
the first word) or on the first rising edge of ``spi_sck`` of word *k* - 1 (for
later words). A burst read therefore reads one word beyond the last one shifted
out. No register has a side effect on read, so this extra read is harmless. A
write takes effect within 40 ``clk`` cycles after the last bit of its word.
Writes of one frame take effect in order, and a read that follows a write in a
later frame returns the written value.

Address map
-----------

Word addresses are 16 bits. An address that is not listed reads 0 and ignores
writes. Bits that a register does not list read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Word address
     - Unit
   * - ``0x0000`` to ``0x07FF``
     - pattern and capture memory (2048 words, bank = address bits 2 to 0)
   * - ``0x1000 + 0x40 * b + w``
     - block *b* (0 to *N* - 1), block word *w* (0 to 63)
   * - ``0x1E00 + w``
     - every block at once, block word *w* (write only; reads return 0)
   * - ``0x2000`` to ``0x200F``
     - control
   * - ``0x2100`` to ``0x2105``
     - channel line selects
   * - ``0x2200`` to ``0x2212``
     - GPIO
   * - ``0x2300 + 8 * s + w``
     - stream *s*, stream word *w* (0 to 4)
   * - ``0x23F0`` to ``0x23F1``
     - stream start and stop

Control registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
   * - ``0x2000``
     - ``CHIP_ID``
     - [31:0] equal to the TAP's IDCODE, ``0x10DB6001``
     - read
   * - ``0x2001``
     - ``RUN``
     - [N-1:0] run bit of each block
     - read, write
   * - ``0x2002``
     - ``IRQ_ENABLE``
     - [31:0] enable of each ``IRQ_STATUS`` bit
     - read, write
   * - ``0x2003``
     - ``IRQ_STATUS``
     - [15:0] stream *s* done, [31:16] stream *s* error (bit 16 + *s*)
     - read, write 1 to clear
   * - ``0x2004``
     - ``MBIST_CONTROL``
     - [0] write 1 to start March C- on all banks
     - write; reads 0
   * - ``0x2005``
     - ``MBIST_STATUS``
     - [7:0] fail of bank 7 to 0, [8] done, [9] busy
     - read
   * - ``0x2006``
     - ``NUM_BLOCKS``
     - [3:0] the number of blocks
     - read
   * - ``0x2007``
     - ``BANK_ACTIVITY``
     - [7:0] bank *k* has been enabled (``A_MEN`` high) in some cycle since
       the bit was last cleared
     - read, write 1 to clear
   * - ``0x2008``
     - ``CLOCK_STATUS``
     - [N-1:0] root clock gate of block *b* open, [16 + *s*] clock gate of
       stream *s* open
     - read

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set.

``BANK_ACTIVITY`` and ``CLOCK_STATUS`` let you confirm that an idle chip has
every bank disabled and every block and stream clock stopped. Reading them
over SPI enables no bank and opens no block clock.

A block runs while its ``RUN`` bit is set: its macrocells, flags, instruction
register and datapath registers update on every ``clk`` cycle. With the bit
clear they hold their values. Configuration writes and reads to a block work
whether it runs or not.

Do not start MBIST while a stream is active or a memory word is being accessed
over SPI. MBIST overwrites every memory word, and streams and SPI memory
accesses wait until it is done (``busy`` low). Status bits keep their values
until the next start.

An SPI memory access made while MBIST runs waits for the whole run, so the
port's usual timing does not hold for it. A write takes effect once MBIST
ends, and a read goes out as 0. The port keeps only one further request
behind the waiting access: the second word of a two-word write frame lands
after the first, but any more requests before ``busy`` falls can cancel
those held and are lost. While such an access waits, send no more SPI frames
and poll ``MBIST_STATUS`` from the TAP.

Channel
~~~~~~~

The channel has 48 lines. Line *l* carries one of 16 sources, chosen by its
4-bit select *v*. The sources are numbered in one list: source 12 *b* + *k* is
output *k* (0 to 11) of block *b*, and source 12 *N* + *g* is the synchronized
input of ``gpio[g]``. There are *S* = 12 *N* + 32 sources. Select *v* on line
*l* picks source ``(l + 48 * v) mod S``, so every source reaches at least six
lines.

.. list-table::
   :header-rows: 1

   * - Address
     - Bits
   * - ``0x2100 + w`` (w = 0 to 5)
     - select of line 8 *w* + *j* in bits [4 *j* + 3 : 4 *j*], *j* = 0 to 7

Every line is combinational from its select and its source register. Its value
is seen by every block's ``chn_in`` and by every GPIO output select in the same
cycle.

GPIO
~~~~

``gpio[g]`` in the input direction passes a two-stage synchronizer, whose
output is channel source 12 *N* + *g*. The synchronizers of a group of four
pads run only while the group's bit in ``GPIO_INPUT_ENABLE`` is set. While it
is clear they hold their last values (0 after reset), so a line or a read of
``0x2210`` sees that value. Set the bit for every group whose inputs you use,
at least three cycles before the inputs are needed. Each output has a register
that follows a 6-bit line select (0 to 47 picks that line, 48 to 63 gives 0)
in every cycle, and an output-enable register that follows the enable mode.

.. list-table::
   :header-rows: 1

   * - Address
     - Bits
     - Access
   * - ``0x2200 + w`` (w = 0 to 7)
     - output line select of ``gpio[4w + j]`` in bits [8 *j* + 5 : 8 *j*]
     - read, write
   * - ``0x2208 + w`` (w = 0 to 7)
     - enable of ``gpio[4w + j]`` in byte *j*: [3:0] line select *e*, [5:4]
       mode: 0 input, 1 output, 2 output while line ``e`` is 1, 3 output while
       line ``e + 16`` is 1
     - read, write
   * - ``0x2210``
     - synchronized inputs ``gpio[31:0]``
     - read
   * - ``0x2211``
     - output registers ``gpio[31:0]``
     - read
   * - ``0x2212``
     - ``GPIO_INPUT_ENABLE``: bit *w* (0 to 7) runs the synchronizers of
       ``gpio[4w + 3 : 4w]``
     - read, write

A GPIO input reaches a GPIO output through one PAL array in five ``clk``
cycles counted at the pins: two synchronizer stages, a macrocell register and
the output register, plus the input pad path and the output register-to-pin
path, which together take less than one cycle.

While ``test_mode`` is high, ``gpio[7:0]`` are held as inputs and ``gpio[15:8]``
are driven by the ends of the scan chains, whatever the registers and the TAP
select.

Streams
~~~~~~~

A stream moves 32-bit words between the memory and one FIFO of one block. A
pattern stream reads memory and fills the FIFO; a capture stream takes words
from the FIFO and writes memory. Set the FIFO's direction in the block's
``DCFG`` word to match (0 for pattern, 1 for capture); a stream whose
direction does not match never moves a word. Change a FIFO's direction only
while its stream is not active and ``STATUS`` shows no byte and no landing
word in it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
   * - ``0x2300 + 8s``
     - ``STREAM_CONFIG``
     - [10:0] base word address, [11] capture, [12] circular
     - read, write
   * - ``0x2301 + 8s``
     - ``STREAM_LENGTH``
     - [11:0] length in words, 1 to 2048
     - read, write
   * - ``0x2302 + 8s``
     - ``STREAM_STATUS``
     - [0] active, [1] done, [2] error, [3] quiescent, [4] paused
     - read; write 1 to [1] or [2] to clear it
   * - ``0x2303 + 8s``
     - ``STREAM_COUNT``
     - [15:0] words moved since the last start (wraps)
     - read
   * - ``0x2304 + 8s``
     - ``STREAM_POSITION``
     - [10:0] offset from the base of the next word to hand to the block or
       to write, 0 once a one-shot stream is done
     - read
   * - ``0x23F0``
     - ``STREAM_START``
     - bit *s* starts stream *s*
     - write; reads 0
   * - ``0x23F1``
     - ``STREAM_STOP``
     - bit *s* stops stream *s*
     - write; reads 0

Every stream whose bit is set in one ``STREAM_START`` write starts in the same
cycle. A start takes the stream's configuration and length, sets position and
count to 0, sets ``active`` and leaves ``done`` and ``error`` as they are.
Word *i* of a stream is at memory address
``(base + (i mod length)) mod 2048``.

A one-shot stream ends when *length* words have moved: a pattern stream once
the last word has been handed to the block, a capture stream once the last
word has been written to memory. The engine then clears ``active`` and sets
``done``. A circular stream runs until it is stopped. A start is refused, with
``error`` set, when the length is 0 or above 2048, or when a circular stream
is shorter than 8 words. A refused start changes nothing else, so an active
stream keeps running. Repeat a shorter pattern in memory to reach 8 words, so
that every stream moves on to the next bank. A start of a stream that is
already active restarts it from position 0.

``STREAM_STOP`` clears ``active`` at once and leaves ``done`` as it is. Words
already on the link still land in the block, and a capture word already taken
by the engine is still written. Prefetched pattern words are discarded.
Capture words that the block sends later, on credits that the stream gave
before the stop (two at most), are written and counted by the stopped stream
after its last word, or, once the stream has been started again, taken in
order by the new capture stream. A one-shot capture stream takes exactly
*length* words, and a word that arrives after that is kept for the next
capture start of the stream, which takes it first. No capture word is lost or
written twice. A pattern start is refused, with ``error`` set, while a capture
word is kept or the block still holds capture credits of the stream. Setting
the FIFO to the pattern direction drops those credits.

While the block's ``RUN`` bit is clear, its active streams are paused: the
engine reads no new pattern words, hands no words to the block and gives the
block no new capture credits, but it lands and writes every word already in
flight and keeps the stream's position. ``paused`` is then set, and
``quiescent`` follows once nothing of the stream is in flight. Setting ``RUN``
again resumes the stream where it stopped. An active stream of a running block
is never quiescent. A stream that is not active has ``quiescent`` set and
``paused`` clear.

Each stream reads or writes its bank at most once every four cycles at full
rate. A block offers the banks first the stream that holds fewer words for it,
and each bank serves the streams that run short (a pattern stream with fewer
than three words for its block, a capture stream with a full buffer) ahead of
the others, round-robin within each group. At seven blocks the streams that
hold three words (a pattern stream with three words for its block, a capture
stream with one free buffer word) are served next, ahead of the rest. Every
stream then sustains one word every four cycles with all streams of the chip
running, also when they all start on one bank and loop over 8 words or more.
An SPI memory access
waits for at most 16 cycles. When a stream and an SPI write touch the same
word, the later of the two in the bank's order wins, and the order is free. A
pattern stream that reads a word that SPI writes gets either the old or the new
word.

Interrupts
~~~~~~~~~~

``done`` and ``error`` of stream *s* appear in ``IRQ_STATUS`` bits *s* and 16 +
*s*. Clearing them in ``STREAM_STATUS`` clears them in ``IRQ_STATUS`` and the
other way round.

Block
-----

A block holds two PAL arrays, an 8-bit datapath with its dynamic configuration
RAM, and two FIFOs with their landing registers. Block words *w* are reached at
``0x1000 + 0x40 * b + w`` and, for writes to all blocks, at ``0x1E00 + w``.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Bits
     - Access
   * - 0 to 7
     - ``DYN0`` to ``DYN7``
     - [15:0] instruction word
     - read, write
   * - 8 to 10
     - ``PAL0_INPUT``
     - input 4 (*w* - 8) + *j* select in bits [8 *j* + 5 : 8 *j*]
     - read, write
   * - 11 to 18
     - ``PAL0_TERM``
     - product term *w* - 11: [11:0] true mask, [27:16] complement mask
     - read, write
   * - 19
     - ``PAL0_OR``
     - macrocell *m* (0 to 3): OR mask in bits [8 *m* + 7 : 8 *m*]
     - read, write
   * - 20 to 22
     - ``PAL1_INPUT``
     - as ``PAL0_INPUT``, for array 1
     - read, write
   * - 23 to 30
     - ``PAL1_TERM``
     - as ``PAL0_TERM``, for array 1
     - read, write
   * - 31
     - ``PAL1_OR``
     - as ``PAL0_OR``, for macrocells 4 to 7
     - read, write
   * - 32
     - ``MCFG``
     - [7:0] macrocell polarity, [18:16] ``asel0``, [22:20] ``asel1``,
       [26:24] ``asel2``
     - read, write
   * - 33
     - ``DCFG``
     - [0] carry chain, [1] shift-left chain, [2] zero chain, [3] compare
       chain, [4] F0 capture, [5] F1 capture, [6] shift-right chain, [11:8],
       [15:12], [19:16], [23:20] status select 0 to 3
     - read, write
   * - 34
     - ``DREG``
     - [7:0] A0, [15:8] A1, [23:16] D0, [31:24] D1
     - read, write
   * - 35
     - ``STATUS``
     - [7:0] macrocells, [13:8] flags ``eq0``, ``lt0``, ``eq1``, ``lt1``,
       ``zero``, ``carry``, [16] F0 underrun, [17] F0 overrun, [18] F1
       underrun, [19] F1 overrun, [22:20] F0 byte count, [26:24] F1 byte
       count, [28:27] F0 landing words, [30:29] F1 landing words
     - read; write 1 to bits 16 to 19 to clear them

Words 36 to 63 read 0. A write of ``DREG`` while the block runs replaces the
four registers in one cycle, ahead of the datapath's own update in that cycle
(the write wins). A read of any word returns the whole word as it stood in one
cycle, and a write changes the whole word in one cycle, so a running block
never sees half of an old word and half of a new one.

PAL arrays
~~~~~~~~~~

Array *a* has 12 inputs, 8 product terms and 4 macrocells (macrocells 4 *a* to
4 *a* + 3 of the block). Input *i* is chosen by its 6-bit select:

.. list-table::
   :header-rows: 1

   * - Select
     - Input
   * - 0 to 47
     - channel line
   * - 48 to 55
     - the block's own macrocell 0 to 7
   * - 56 to 59
     - the block's own status output 0 to 3 (``chn_out[8]`` to ``chn_out[11]``)
   * - 60 to 63
     - 0

Product term *p* is the AND of input *i* for every bit *i* set in its true mask
and of the complement of input *i* for every bit set in its complement mask. A
term with both masks 0 is 1. Macrocell *m* is a register loaded with the OR of
the product terms set in its OR mask, inverted when its polarity bit is 1.

Datapath
~~~~~~~~

The three macrocells chosen by ``asel0`` to ``asel2`` form the address of the
dynamic configuration RAM (``asel0`` gives bit 0). The addressed word is loaded
into the instruction register on every running cycle, and the datapath executes
the instruction register. A change of the macrocells in cycle *t* therefore
selects the instruction executed in cycle *t* + 2.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [2:0]
     - ``func``
     - 0 pass, 1 and, 2 or, 3 xor, 4 add, 5 subtract, 6 increment, 7 decrement
   * - [4:3]
     - ``srca``
     - operand A: 0 A0, 1 A1, 2 F0, 3 F1
   * - [6:5]
     - ``srcb``
     - operand B: 0 D0, 1 D1, 2 A0, 3 A1
   * - [8:7]
     - ``shift``
     - 0 none, 1 left, 2 right, 3 none
   * - [10:9]
     - ``a0dst``
     - A0 gets: 0 itself, 1 the result, 2 F0, 3 F1
   * - [12:11]
     - ``a1dst``
     - A1 gets: 0 itself, 1 the result, 2 F0, 3 F1
   * - [13]
     - ``d0dst``
     - D0 gets the result
   * - [14]
     - ``d1dst``
     - D1 gets the result
   * - [15]
     - ``push``
     - the result is pushed into every FIFO in the capture direction

The ALU computes ``X + Y + c``. The logic stage gives ``X``: A for pass, add,
subtract, increment and decrement, and A and B, A or B, A xor B for the logic
operations. The arithmetic stage gives ``Y``: B for add, the complement of B
for subtract, 0 for increment, ``0xFF`` for decrement, and 0 for the logic
operations. The carry ``c`` is 0 for the logic operations. For the arithmetic
operations it is ``lsb_carry_in`` when the carry chain is enabled, and
otherwise 0 for add and decrement and 1 for subtract and increment.
``msb_carry_out`` is the adder's carry out (0 for the logic operations).

The shifter follows the ALU. Shift left takes ``lsb_shift_in`` into bit 0 when
the shift-left chain is enabled, else 0. Shift right takes ``msb_shift_in``
into bit 7 when the shift-right chain is enabled, else 0. ``msb_shift_out`` is ALU bit 7 and
``lsb_shift_out`` is ALU bit 0, both before the shifter. The result is the
shifter's output.

``msb_zero_out`` is 1 when the result is 0 and, with the zero chain enabled,
``lsb_zero_in`` is 1. With the compare chain enabled, ``msb_eq0_out`` is
``(A0 == D0) and lsb_eq0_in`` and ``msb_lt0_out`` is ``(A0 < D0) or ((A0 ==
D0) and lsb_lt0_in)``; without it, ``lsb_eq0_in`` and ``lsb_lt0_in`` are
taken as 1 and 0. Comparator 1 compares A1 with D1 the same way. Comparisons
are unsigned. On every running cycle the flags ``eq0``, ``lt0``, ``eq1``,
``lt1``, ``zero`` and ``carry`` are loaded from ``msb_eq0_out``,
``msb_lt0_out``, ``msb_eq1_out``, ``msb_lt1_out``, ``msb_zero_out`` and
``msb_carry_out``. A chain of blocks therefore computes a 16-, 24- or 32-bit
operation in one cycle, with the flags of the most significant block covering
the whole word.

Operands are the register values at the start of the cycle. When a
destination register is written both by the instruction and by a configuration
write in the same cycle, the configuration write wins.

FIFOs
~~~~~

Each FIFO holds four bytes and has two landing registers of one word each. A
word is split into bytes from bits [7:0] up, and bytes are packed into words
the same way.

In the pattern direction a FIFO is read by ``srca``, ``a0dst`` or ``a1dst``.
One running cycle that names it once or several times reads the same byte and
removes it once. When the last byte is removed, or when the FIFO is empty, the
oldest landing word moves into the FIFO in the same cycle and its landing
register returns a credit to the engine. A read of an empty FIFO gives 0 and
sets the FIFO's underrun flag.

In the capture direction ``push`` adds the result to the FIFO. When it holds
four bytes, the word moves to a free landing register in the same cycle and is
sent to the engine when the engine has given a credit. A push into a FIFO that
holds four bytes with both landing registers full is lost and sets the
overrun flag. Reading a capture FIFO as an operand gives 0 and removes nothing.

When an underrun or overrun happens in the same cycle as a write that clears
its flag, the flag stays set.

Status outputs
~~~~~~~~~~~~~~

The block drives 12 channel sources: ``chn_out[7:0]`` are the macrocells, and
``chn_out[8 + k]`` is a register loaded on every running cycle with the status
bit that select *k* names:

.. list-table::
   :header-rows: 1

   * - Select
     - Status bit
   * - 0 to 5
     - flag ``eq0``, ``lt0``, ``eq1``, ``lt1``, ``zero``, ``carry``
   * - 6, 7
     - F0 empty, F0 full
   * - 8, 9
     - F1 empty, F1 full
   * - 10 to 15
     - 0

A FIFO is empty when it holds no byte, and full when it holds four bytes.

Chain
~~~~~

Blocks are chained in the order B0, B1, ..., within groups of four: B0 to B3,
and B4 onwards. ``msb_*_out`` of block *b* drives ``lsb_*_in`` of block *b* + 1,
and ``lsb_shift_out`` of block *b* + 1 drives ``msb_shift_in`` of block *b*,
when both are in one group. The chain inputs at the ends of a group are 0.
Enable the carry, shift-left, zero and compare chains in every block above the
least significant block of an operation, and leave them disabled in that
block. Enable the shift-right chain in every block below the most significant
block of an operation, and leave it disabled in that block.

Block ports
-----------

These are the ports of ``udb_block``. Every output is a register output except
the chain outputs (``msb_*_out``, ``lsb_shift_out``), which are combinational
from the block's registers and chain inputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk``
     - 1
     - in
     - block clock, gated by the block's root gate
   * - ``rst_n``
     - 1
     - in
     - reset, active low, asynchronous assertion, released synchronously to
       ``clk`` by the chip
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, also the test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - 2, 2
     - in, out
     - two scan chains
   * - ``cfg_run``
     - 1
     - in
     - run bit of the block
   * - ``cfg_valid``
     - 1
     - in
     - configuration beat for this block
   * - ``cfg_write``
     - 1
     - in
     - the beat is a write byte (1) or a read request (0)
   * - ``cfg_last``
     - 1
     - in
     - the beat is the last byte of a write
   * - ``cfg_addr``
     - 6
     - in
     - block word address
   * - ``cfg_wdata``
     - 8
     - in
     - write byte
   * - ``cfg_rvalid``, ``cfg_rdata``
     - 1, 8
     - out
     - read byte; ``cfg_rdata`` is 0 while ``cfg_rvalid`` is 0
   * - ``chn_in``
     - 48
     - in
     - channel lines
   * - ``chn_out``
     - 12
     - out
     - channel sources of the block
   * - ``xfr_dn_valid``, ``xfr_dn_fifo``, ``xfr_dn_data``
     - 1, 1, 32
     - in
     - pattern word from the engine for FIFO ``xfr_dn_fifo``
   * - ``xfr_dn_credit``
     - 2
     - out
     - one-cycle pulse per FIFO when a landing register is freed
   * - ``xfr_up_valid``, ``xfr_up_fifo``, ``xfr_up_data``
     - 1, 1, 32
     - out
     - capture word to the engine from FIFO ``xfr_up_fifo``
   * - ``xfr_up_credit``
     - 2
     - in
     - one-cycle pulse per FIFO that gives the block one more capture word
   * - ``xfr_up_pending``
     - 2
     - out
     - the FIFO has a capture word in a landing register
   * - ``xfr_up_capture``
     - 2
     - out
     - the FIFO is in the capture direction (``DCFG`` bits 4 and 5)
   * - ``lsb_carry_in``, ``msb_carry_out``
     - 1, 1
     - in, out
     - carry chain
   * - ``lsb_shift_in``, ``msb_shift_out``
     - 1, 1
     - in, out
     - shift-left chain (ALU bit 7 upwards)
   * - ``msb_shift_in``, ``lsb_shift_out``
     - 1, 1
     - in, out
     - shift-right chain (ALU bit 0 downwards)
   * - ``lsb_zero_in``, ``msb_zero_out``
     - 1, 1
     - in, out
     - zero chain
   * - ``lsb_eq0_in``, ``lsb_lt0_in``, ``msb_eq0_out``, ``msb_lt0_out``
     - 1 each
     - in, out
     - comparator 0 chain
   * - ``lsb_eq1_in``, ``lsb_lt1_in``, ``msb_eq1_out``, ``msb_lt1_out``
     - 1 each
     - in, out
     - comparator 1 chain

Configuration bus
~~~~~~~~~~~~~~~~~

The register file sends one beat per cycle. A write is four beats with
``cfg_write`` high, carrying bytes 3, 2, 1 and 0 of the word in that order,
with ``cfg_last`` high on the fourth, and the same ``cfg_addr`` on all four.
The block registers the beats on arrival, collects the first three bytes, and
writes the whole word in the cycle after the fourth beat arrives. A read is
one beat with ``cfg_write`` low. The block takes a copy of the whole word in
the cycle after the beat arrives, and returns it as four beats of
``cfg_rvalid``, bytes 3 to 0, in the second to fifth cycles after the beat.
The register file starts no new access to a block until the previous one has
finished, so a block never sees two accesses overlap. ``cfg_run`` is a level.

Links
~~~~~

Every link output is registered at its source. The engine sends a pattern word
to FIFO *f* only while it holds a credit for it. It starts with two credits
per FIFO after reset and gets one back with each ``xfr_dn_credit[f]`` pulse.
The block sends a capture word from FIFO *f* only while it holds a credit for
it. It starts with none after reset and gets one with each
``xfr_up_credit[f]`` pulse. The block sends at most one word per cycle over
each link and takes turns between its two FIFOs when both have words ready.

The engine registers each FIFO's direction from ``xfr_up_capture[f]``. It
sends pattern words to FIFO *f* only while its copy is 0 and gives capture
credits only while it is 1. The block drops every capture credit of the FIFO
while the bit is 0, and the engine drops its count one cycle later, with the
credits it gave meanwhile. A pattern word that arrives at a FIFO in the
capture direction is dropped, and its ``xfr_dn_credit[f]`` pulse is still
returned, so the engine keeps its two credits.

The root clock gate of block *b* stays open while its ``RUN`` bit is set, any
of its streams is not quiescent, or a configuration access to it is in
progress. A word or credit in flight is therefore never lost when the gate
closes.

JTAG TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. After
Test-Logic-Reset the instruction is IDCODE. A new instruction, a new
boundary-scan update and an MBIST start take effect on the falling edge of
``jtag_tck`` in Update-IR or Update-DR, and ``jtag_tck`` may be stopped low
in any state.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``0000``
     - EXTEST
     - boundary scan
   * - ``0001``
     - SAMPLE/PRELOAD
     - boundary scan
   * - ``0010``
     - IDCODE
     - 32 bits, ``0x10DB6001``
   * - ``1000``
     - MBIST_START
     - 1 bit; Update-DR with 1 starts MBIST
   * - ``1001``
     - MBIST_STATUS
     - 10 bits: [7:0] fail, [8] done, [9] busy
   * - ``1111`` and all others
     - BYPASS
     - 1 bit

The IDCODE holds version 1, part number ``0x0DB6`` and manufacturer field 0.
The instruction register captures ``0001``.

The boundary-scan register covers every signal pad except the five TAP pads,
in this order from TDI to TDO: for each ``gpio[g]`` from 0 to 31 an input
cell, an output cell and an enable cell; then input cells for ``clk``,
``rst_n``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``test_mode`` and
``scan_en``; an output and an enable cell for ``spi_miso``; and an output cell
for ``irq``. The register is 106 bits long, and the cell nearest TDO is shifted
out first. Input cells only observe, and in EXTEST the enable and output cells
drive the pads. An enable cell drives its pad when it holds 1.

Memory BIST
-----------

MBIST runs March C- on all eight banks at once, through the banks' own test
ports: ascending write 0; ascending read 0, write 1; ascending read 1, write 0;
descending read 0, write 1; descending read 1, write 0; descending read 0.
Each read is compared with the expected word on all 32 bits, and any mismatch
sets the bank's fail bit. A run sets ``done`` 2,566 ``clk`` cycles after the
cycle in which the start reaches MBIST, and leaves every memory word 0. Start
it from SPI (``MBIST_CONTROL``) or from the TAP (``MBIST_START``), and read
the result from either. A single read taken as MBIST starts or ends can show
``done`` and ``busy`` both high or both low, so poll until ``done`` is 1 and
``busy`` is 0.

Scan test
---------

With ``test_mode`` high every register of the chip is clocked from ``clk``,
asynchronous resets are held inactive, and ``scan_en`` high shifts eight
chains, entering on ``gpio[7:0]`` and leaving on ``gpio[15:8]``. Each block has
two chains of its own, which are parts of the chip's chains.
