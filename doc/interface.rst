Erdenet-MLC interface
=====================

This chapter gives what a user of the chip sees at its pins and in its
registers. The decoding arithmetic that turns a frame of cells into bytes
is in the chapter "Decoding arithmetic".

Pins
----

The chip has 43 signal pads and 24 supply pads. Every input has a
``sg13g2_IOPadIn`` cell and every output a ``sg13g2_IOPadOut16mA`` cell.

=====================  =====  ======  ==========  ==================================================
pin                    dir    side    clock       function
=====================  =====  ======  ==========  ==================================================
``link_clk``           in     west    (clock)     forwarded cell link clock, 25 MHz
``link_data[15:0]``    in     west    link_clk    cell: I in 15:10, Q in 9:4, channel state in 3:0
``link_valid``         in     west    link_clk    a cell is on ``link_data``
``link_frame_start``   in     west    link_clk    the cell is the first of a frame
``link_ready``         out    west    link_clk    the chip can take cells
``out_clk``            out    east    (clock)     forwarded output clock, ``clk`` divided by 4
``out_data[7:0]``      out    east    out_clk     decoded byte
``out_valid``          out    east    out_clk     ``out_data`` holds a byte
``out_frame_start``    out    east    out_clk     the byte is the first of a frame
``clk``                in     north   (clock)     core clock, 103 MHz
``rst_n``              in     north   async       chip reset, active low
``spi_sck``            in     north   async       SPI clock, up to 10 MHz
``spi_cs_n``           in     north   async       SPI select, active low
``spi_mosi``           in     north   async       SPI data in
``spi_miso``           out    north   spi_sck     SPI data out
``tck``                in     south   (clock)     TAP clock, up to 10 MHz
``tms``                in     south   tck         TAP mode select
``tdi``                in     south   tck         TAP data in
``tdo``                out    south   tck         TAP data out, changes on the falling edge
``test_mode``          in     south   static      scan test; low in use
``scan_en``            in     south   static      scan shift enable; low in use
=====================  =====  ======  ==========  ==================================================

With ``test_mode`` high, ``link_data[7:0]`` are the scan inputs and
``out_data[7:0]`` the scan outputs of chains 0 to 7, and ``scan_en``
selects shift. ``clk`` and ``link_clk`` then run in phase at the shift
period, and ``out_clk`` follows ``clk`` in shift and capture. Because every domain's reset comes straight from ``rst_n`` in test
mode, a scan pattern changes ``rst_n`` only while both clocks are stopped.

Cell link
---------

A cell is transferred on each rising edge of ``link_clk`` at which
``link_valid`` is high. ``link_frame_start`` is high with the first cell of
a frame. ``link_ready`` is registered on ``link_clk``. The front end may send
at most four more cells after it first samples ``link_ready`` low, and the
chip takes all of them, on any link cycles while ``link_ready`` stays low.
The FIFO has 16 entries, and a head register on the core clock side holds
the next cell for the loader. The chip drives ``link_ready`` low while fewer
than seven of the 16 entries are free, which covers the four cells of skid,
the cell in the pad register, the cell on the link in the same cycle and the
synchronizer's delay. The head register is not counted, so a cell waiting
there (a frame start held for its commit, for example) lets one more cell
in before ``link_ready`` falls.

A cell that arrives while the FIFO is full is lost and sets ``OVERFLOW``.
``link_ready`` is low while the link path or the decode path is in reset.
After ``rst_n``, a reset bit or memory BIST it stays low until a commit is
pending, and a cell sent before ``link_ready`` rises is lost.

Output stream
-------------

``out_clk`` is ``clk`` divided by 4. It stops low while the decode path is
in reset (``rst_n``, ``DECODE_RESET`` or memory BIST). The chip launches
``out_data``, ``out_valid`` and ``out_frame_start`` on the rising edge of the
divided clock and forwards the clock itself on ``out_clk``, so the receiver
captures on the next rising edge of ``out_clk``. One byte leaves every
``out_clk`` cycle while a frame is streaming, and ``out_valid`` is low
between frames. ``out_frame_start`` is high with the first byte of a frame.
There is no backpressure.

SPI
---

The SPI target works in mode 0 (``spi_sck`` low when idle, data sampled on
the rising edge and changed on the falling edge) and samples its pins with
``clk``. A transaction is one 24-bit transfer with ``spi_cs_n`` low. The
first byte holds the direction in bit 7 (1 for a read) and the register
address in bits 6 to 0. The next 16 bits are the data, most significant bit
first. A write takes effect after the 24th rising edge of ``spi_sck``.
``spi_miso`` changes within four ``clk`` cycles (41 ns) after a falling
edge of ``spi_sck``, so the master can sample it on the next rising edge at
up to 10 MHz. A read
returns the register as it was when the address byte ended. ``spi_miso`` is
low outside the data bits of a read. A transaction cut short by
``spi_cs_n`` rising writes nothing, and bits after the 24th are ignored.
Between transactions ``spi_cs_n`` stays high for at least 100 ns.

Registers
---------

Registers are 16 bits wide. Bits that a table does not list read 0 and
ignore writes, and so do addresses that no table lists. All registers hold
their reset value after ``rst_n``. Neither path reset changes a register,
except that it clears a pending commit (see "Configuration sets").

Control and status
^^^^^^^^^^^^^^^^^^

=======  ==================  ==========  =======  ===================================================
address  name                access      reset    content
=======  ==================  ==========  =======  ===================================================
0x00     ``CHIP_ID``         R           0xE3C1   chip identification
0x01     ``RESET_CONTROL``   RW          0x0000   bit 0 ``LINK_RESET``, bit 1 ``DECODE_RESET``
0x02     ``COMMAND``         W, reads 0  0x0000   bit 0 ``COMMIT``, bit 1 ``CLEAR_STATUS``
0x03     ``STATUS``          R           0x0001   see below
0x04     ``FRAMES_DECODED``  R           0x0000   frames whose last byte has left, modulo 65,536
=======  ==================  ==========  =======  ===================================================

While a reset bit is 1 its path is held in reset. Writing ``COMMAND`` with
``CLEAR_STATUS`` set clears every sticky bit of ``STATUS``.

=====  ====================  ======  ===============================================================
bit    name                  kind    set when
=====  ====================  ======  ===============================================================
0      ``STAGING_FREE``      level   the staging set can be written and committed
1      ``OVERFLOW``          sticky  a cell arrived at a full FIFO and was lost
2      ``FRAMES_DROPPED``    sticky  ``DECODE_RESET`` or memory BIST found a frame loading, loaded,
                                     decoding or streaming out, ``LINK_RESET`` dropped the frame
                                     being loaded, or a frame start cut the open frame short. A
                                     frame whose start still waits at the head of the FIFO does not
                                     count.
3      ``COMMIT_CANCELLED``  sticky  a reset bit or memory BIST cancelled a pending commit
4      ``WRITE_REJECTED``    sticky  a staging write or commit came while the staging set was pending
5      ``FRAME_SHORT``       sticky  a frame start came before the open frame had all its cells
6      ``CELLS_DISCARDED``   sticky  cells arrived with no frame open
7      ``BANK0_BUSY``        level   cell bank 0 is loading, loaded or decoding
8      ``BANK1_BUSY``        level   cell bank 1 is loading, loaded or decoding
9      ``DECODING``          level   a frame is being decoded
10     ``OUTPUT_ACTIVE``     level   a frame is being streamed out
11     ``MBIST_RUNNING``     level   memory BIST holds the decode path
=====  ====================  ======  ===============================================================

Staging set
^^^^^^^^^^^

=======  ===============  ======  =================================================================
address  name             access  content
=======  ===============  ======  =================================================================
0x10     ``FRAME_MODE``   RW      bits 1:0 modulation (0 4-QAM, 1 16-QAM, 2 64-QAM), bits 3:2
                                  ``ITERATIONS`` (0 to 2), bits 6:4 ``METRIC_SHIFT``
0x11     ``CELLS``        RW      bits 13:0, cells in the frame (16 to 8,192)
0x12     ``CELLS_A``      RW      bits 13:0, cells of part A (0, 8 to ``CELLS`` - 8, or ``CELLS``)
0x13     ``PASS1_USE``    RW      bits 2:0 levels used by level 0 in pass 1, bits 5:3 by level 1,
                                  bits 8:6 by level 2
0x14     ``PASS2_USE``    RW      the same for pass 2
=======  ===============  ======  =================================================================

Each level ``L`` (0 to 2) has a block at ``0x20 + 16 * L``:

======  ==================  ======  ==============================================================
offset  name                access  content
======  ==================  ======  ==============================================================
0x0     ``INTERLEAVE``      RW      bits 1:0: 0 none, 1 ``t0 = 13``, 2 ``t0 = 21``
0x1     ``STEPS_A``         RW      bits 13:0, information bits of part A
0x2     ``STEPS_B``         RW      bits 13:0, information bits of part B
0x3     ``PERIODS``         RW      bits 3:0 ``PERIOD_A``, bits 7:4 ``PERIOD_B`` (1 to 8)
0x4     ``PATTERN_A_LOW``   RW      ``PATTERN_A[15:0]``
0x5     ``PATTERN_A_HIGH``  RW      ``PATTERN_A[31:16]``
0x6     ``PATTERN_B_LOW``   RW      ``PATTERN_B[15:0]``
0x7     ``PATTERN_B_HIGH``  RW      ``PATTERN_B[31:16]``
0x8     ``TAIL_LOW``        RW      ``TAIL[15:0]``
0x9     ``TAIL_HIGH``       RW      bits 7:0, ``TAIL[23:16]``
======  ==================  ======  ==============================================================

Every staging register resets to 0. Firmware writes every field that the
frame uses, because the chip checks none of them.

Configuration sets
------------------

The register file keeps the staging set above and one set for each of the
two cell banks. Firmware writes the staging set and commits it with
``COMMIT``. The commit is then pending: ``STAGING_FREE`` is 0, and writes to
the staging set and further commits are ignored and set ``WRITE_REJECTED``.

Exactly one commit belongs to each frame, also when its settings equal the
last frame's. When the loader takes a ``link_frame_start`` from the FIFO, it
needs a free bank and a pending commit. It then copies the pending set into
that bank's set, and ``STAGING_FREE`` returns to 1. Until both are there the
frame start waits at the head of the FIFO, the FIFO fills and
``link_ready`` falls. A commit made while a frame start waits therefore goes
to that frame. The bank's set describes its frame until the final pass
ends. The output stream then copies the modulation and the part lengths and
streams the frame from that copy, so the bank can take the next frame while
the output runs.

Reset and ordering rules
------------------------

``rst_n`` resets the whole chip asynchronously, and each clock domain leaves
reset through its own synchronizer. ``rst_n`` must stay low for at least
10 ns. The TAP also resets through Test-Logic-Reset. With ``test_mode`` high
every domain's reset comes straight from ``rst_n`` and the reset bits of
``RESET_CONTROL`` have no effect.

==============================  ====================================================================
event                           outcome
==============================  ====================================================================
``LINK_RESET`` set              Both FIFO sides and their synchronizers are cleared, ``link_ready``
                                falls, and the frame being loaded is dropped (``FRAMES_DROPPED``).
                                Frames already loaded or decoding go on. A commit that is pending
                                when the bit is set is cancelled (``COMMIT_CANCELLED``). A commit
                                written while the bit is set stays pending.
``DECODE_RESET`` set            The FIFO, loader, banks, scheduler, engines and output stream are
                                cleared, ``out_valid`` falls, and every frame in the banks or the
                                output stream is dropped (``FRAMES_DROPPED``). A commit that is
                                pending when the bit is set is cancelled (``COMMIT_CANCELLED``). A
                                commit written while the bit is set stays pending.
either reset bit cleared        ``link_ready`` rises once both FIFO sides are out of reset and a
                                commit is pending. The loader drops cells up to the next
                                ``link_frame_start`` (``CELLS_DISCARDED``).
first cell after reset          The first cell taken is the first one sent after ``link_ready``
                                has risen. Every cell sent before that is lost without setting
                                ``OVERFLOW``.
SPI access during decode        Only the staging set changes, and the decoding frame keeps the set
                                of its bank. The order of writes and frames is free.
SPI access after ``rst_n``      Registers answer from the first transaction that starts after the
                                clock domain leaves reset. During reset ``spi_miso`` is low.
frame start during a sweep      The loader opens the other bank if it is free and a commit is
                                pending, else the frame start waits.
early frame start               A frame start that comes before the open frame is complete drops
                                that frame (``FRAME_SHORT``, ``FRAMES_DROPPED``) and frees its bank.
                                The new frame is then handled as above.
BIST start                      The decode path is held and reset, every frame in the banks or the
                                output stream is dropped (``FRAMES_DROPPED``), and the decode path
                                restarts when BIST ends. A commit that is pending when BIST starts
                                is cancelled (``COMMIT_CANCELLED``). A commit written while BIST
                                runs stays pending, and ``link_ready`` then rises once BIST has
                                ended. Otherwise it stays low until the next commit.
==============================  ====================================================================

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register (capture
value 0101) and no boundary-scan register. TDI and TMS are sampled on the
rising edge of ``tck`` and TDO changes on the falling edge. The tester
changes TDI and TMS on the falling edge and strobes TDO just before the next
falling edge. After ``rst_n`` the TAP ignores the first two rising edges of
``tck``, because its reset is released through a synchronizer on ``tck``.

=============  ====  =========  ==============================================================
instruction    code  DR length  content
=============  ====  =========  ==============================================================
IDCODE         0001  32         0x1E3C1001 (version 1, part 0xE3C1, no manufacturer code)
MBIST_CTRL     1000  1          writing 1 in Update-DR starts memory BIST
MBIST_STATUS   1001  15         bit 0 done, bit 1 fail, bits 14:2 fail bits (see below)
BYPASS         1111  1          bypass, also selected by every other code
=============  ====  =========  ==============================================================

IDCODE is selected after Test-Logic-Reset. The fail bits of
``MBIST_STATUS`` are, from bit 2 up: cell memories 0 to 3, metric memories 0
to 2, decision memories 0 to 2, and engines 0 to 2 (each for its two
survivor memories). Engines that the chip does not build read as passed.

Memory BIST runs March C- over all memories at the core clock. ``done``
rises when every memory has finished and stays high until the next start
or ``rst_n``. Test-Logic-Reset and the reset bits leave it unchanged.
``DECODE_RESET`` set while BIST runs resets the engines, so their fail bits
and ``fail`` read 1 when BIST ends. A start while BIST runs is ignored.
