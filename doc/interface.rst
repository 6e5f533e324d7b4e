Olivinex-PE interface
=====================

This document gives everything that is visible at the pins of ``olivinex_pe``:
the ports, the sensor and pose formats, the SPI frame, the register map and the
behaviour of every reset. The numeric formats of the pose and the calibration
tables are defined in the plan (section "Number formats"); this document only
repeats the bit positions.

Ports
-----

All signal ports pass through IHP pad cells. Inputs use ``sg13g2_IOPadIn``
and every output, the scan outputs included, uses ``sg13g2_IOPadOut16mA``.
"I/O budget" gives the reason for each choice. The four reserved pads are
``sg13g2_IOPadAnalog`` cells whose pad pins are the ``reserved_io`` port, so
that each bond pad sits on a port's net as at every signal pad.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Side
     - Clock
     - Function
   * - ``clk_i``
     - in
     - north
     - (source of ``core_clk``)
     - core clock, 140 MHz
   * - ``rst_n_i``
     - in
     - north
     - async
     - chip reset, active low
   * - ``spi_sck_i``
     - in
     - north
     - (source of ``spi_clk``)
     - SPI clock, mode 0, up to 10 MHz
   * - ``spi_cs_n_i``
     - in
     - north
     - ``spi_clk``
     - SPI chip select, active low
   * - ``spi_mosi_i``
     - in
     - north
     - ``spi_clk``
     - SPI data in, sampled on the rising edge
   * - ``spi_miso_o``
     - out
     - north
     - ``spi_clk``
     - SPI data out, changes on the falling edge
   * - ``sensor_clk_i``
     - in
     - west
     - (source of ``sensor_clk``)
     - forwarded sensor board clock, 50 MHz
   * - ``sensor_strobe_i``
     - in
     - west
     - ``sensor_clk``
     - high in the first clock of every sensor word
   * - ``sensor_data_i[3:0]``
     - in
     - west
     - ``sensor_clk``
     - four SDR data lanes
   * - ``sensor_conv_o``
     - out
     - west
     - ``sensor_clk``
     - conversion start, starts a frame on the sensor board
   * - ``pose_clk_o``
     - out
     - east
     - (``pose_clk``, core/4)
     - forwarded pose clock, 35 MHz
   * - ``pose_data_o[7:0]``
     - out
     - east
     - ``pose_clk``
     - pose byte
   * - ``pose_valid_o``
     - out
     - east
     - ``pose_clk``
     - high while ``pose_data_o`` carries a record byte
   * - ``pose_irq_o``
     - out
     - east
     - ``pose_clk``
     - frame done interrupt
   * - ``test_mode_i``
     - in
     - south
     - static
     - test mode, 0 in operation
   * - ``scan_en_i``
     - in
     - south
     - static
     - scan shift enable, 0 in operation
   * - ``scan_in_i[3:0]``
     - in
     - south
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out_o[3:0]``
     - out
     - south
     - ``scan_clk``
     - scan chain outputs
   * - ``reserved_io[3:0]``
     - inout
     - west
     - none
     - reserved analog pads, bonded for the process monitor and open in the
       core

Sensor port
-----------

A frame starts when the chip raises ``sensor_conv_o``. The frame timer raises
it for 4 sensor clocks every ``FRAME_PERIOD`` sensor clocks while
``CTRL.TIMER_EN`` is 1. The first rise comes ``FRAME_PERIOD`` + 1 to
``FRAME_PERIOD`` + 3 sensor clocks after the 48th rising SCK edge of the write
that sets ``TIMER_EN``. Clearing ``TIMER_EN`` lets a pulse in progress
complete. The period is taken when the timer starts (``TIMER_EN``
rising, or a receiver reset ending), so a write while the timer runs takes
effect at the next start. A ``FRAME_PERIOD`` write reaches the timer whole
within 100 ns, and a start in that time takes the old or the new period. The sensor board then sends the 144 sensor words of one
frame in index order, index = 12 x row + column, row and column 0 to 11. A word
is 48 bits in 12 sensor clocks, most significant nibble first. In the first
clock of a word ``sensor_strobe_i`` is 1, ``sensor_data_i[3]`` carries bit 47
and ``sensor_data_i[0]`` bit 44. Words may follow each other without a gap, or
with any number of idle clocks between them (strobe 0).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:32
     - x sample, two's complement
   * - 31:16
     - y sample
   * - 15:0
     - z sample

The receiver counts words from each rise of ``sensor_conv_o``. A strobe that
comes while a word is still being shifted in (within 12 clocks of the previous
strobe) is ignored and sets ``STATUS.RX_ERROR``. A frame is accepted when exactly
144 words have been received and no strobe comes in the sensor clock directly
after the last nibble of word 143. An accepted frame swaps the frame buffers
and starts the fit, unless the fit engine is still busy with the previous
frame: the frame is then dropped and ``STATUS.RX_OVERRUN`` is set. A frame with
fewer than 144 words at the next conversion start, a strobe directly after word
143, or a frame cut by a receiver reset is dropped and sets ``STATUS.RX_ERROR``.
Words that arrive after an accepted frame and before the next conversion start
are discarded and set ``STATUS.RX_ERROR``; the accepted frame stands. A
conversion period with no words counts as a short frame. Words that come
before the first conversion start after a reset are discarded without an
error. The frame number counts the frames that swap the buffers, from 1, so
a frame dropped with ``RX_OVERRUN`` is not counted. It is kept through a
receiver reset.

Pose port
---------

``pose_clk_o`` is the core clock divided by 4, with a 50% duty cycle. The pose
outputs are launched one core cycle after the rising edge of the internal
pose clock, so they change about 7 ns after the rising edge of ``pose_clk_o``
and the controller samples them on the next rising edge. One byte goes out per
pose clock, with ``pose_valid_o`` high. Records follow each other without
gaps while the queue holds data.

After the last iteration of a slot, its pose record joins the output queue.
Records go out in the order in which the slots finish. After the last pose
record of a frame (or at once, with no active slot) the end record goes out.
Every end record sets ``IRQ_STATUS``, whatever ``CTRL.IRQ_EN``.
``pose_irq_o`` is the AND of ``IRQ_STATUS`` and ``IRQ_EN``. With ``IRQ_EN`` at
1 it goes high in the pose clock after the last byte of the end record and
stays high until ``IRQ_STATUS`` is cleared over SPI. Setting ``IRQ_EN`` while
``IRQ_STATUS`` is 1 raises it at the next pose clock.

Pose record, 20 bytes, most significant byte of each field first:

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - ``0x80`` + slot number (0 to 3)
   * - 1
     - fit status of this frame (see ``SLOT_STATUS``)
   * - 2 to 4
     - x, 24 bits, Q8.16 pitch
   * - 5 to 7
     - y, 24 bits, Q8.16 pitch
   * - 8 to 10
     - z, 24 bits, Q8.16 pitch
   * - 11 to 13
     - yaw, 24 bits, unsigned, 2^24 = one turn
   * - 14 to 16
     - roll (tilt about x), 24 bits, Q8.16 rad
   * - 17 to 19
     - pitch (tilt about y), 24 bits, Q8.16 rad

End record, 4 bytes: ``0xE0``, frame number (8 bits), receiver status
(``STATUS[7:0]`` at the swap, where ``FIT_BUSY`` is always 0), active slot
mask (bits 3:0). An ``RX_ERROR`` raised in a frame's last word, or by a word
after it, may or may not be in that frame's end record.

SPI
---

SPI runs in mode 0: SCK idles low, MOSI is sampled on the rising edge, MISO
changes on the falling edge. Every transfer is 48 bits with ``spi_cs_n_i``
low: an 8-bit command, 8 turnaround bits and 32 data bits, most significant bit
first. The command is ``{write, address[6:0]}``. On a read, MISO carries the
register value during the data bits; the value is taken in the core when the
command byte is complete. On a write, the data bits on MOSI are written to the
register after the 48th rising edge of SCK. A transfer cut short by
``spi_cs_n_i`` going high has no effect. MISO is 0 outside the data bits of a
read. ``spi_cs_n_i`` must stay high for at least 100 ns between transfers, SCK must
be low when ``spi_cs_n_i`` falls, and the first rising edge of SCK must come at
least 50 ns after it, because the SPI logic leaves reset directly on the falling
chip select.

Registers
---------

All registers are 32 bits. Bits not listed read 0 and ignore writes.
Addresses 0x30 to 0x7F read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - R
     - 0x4F50_0001
     - design identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RX_RESET``, bit 1 ``FIT_RESET``, bit 2 ``TIMER_EN``, bit 3 ``IRQ_EN``
   * - 0x02
     - ``STATUS``
     - R, W1C
     - 0
     - bit 0 ``RX_ERROR``, bit 1 ``RX_OVERRUN``, bit 2 ``FIT_BUSY`` (R), bit 3 ``MEM_BUSY`` (R),
       bit 4 ``BIST_BUSY`` (R), bit 5 ``BIST_DONE``, bit 6 ``BIST_FAIL``, bit 7 ``MEM_ERROR``,
       bits 15:8 frame number (R)
   * - 0x03
     - ``IRQ_STATUS``
     - R, W1C
     - 0
     - bit 0 frame done
   * - 0x04
     - ``FRAME_PERIOD``
     - RW
     - 5000
     - bits 15:0, frame timer period in sensor clocks (at least 2000)
   * - 0x05
     - ``FIT_REACH``
     - RW
     - 0x0000_4000
     - bits 15:0 reach radius, Q4.12 pitch, unsigned (the distance beyond
       which a mover's field is negligible)
   * - 0x06
     - ``FIT_DAMPING``
     - RW
     - 0x0000_0100
     - bits 15:0 damping added to each diagonal term (plan, "Solver")
   * - 0x07
     - ``FIT_THRESHOLD``
     - RW
     - 0x0000_0010
     - bits 15:0 singularity threshold on the pivots of the LDL factorization
   * - 0x08
     - ``MEM_ADDR``
     - RW
     - 0
     - bits 7:0 word address, bits 10:8 memory (0 frame buffer, 1 offset, 2 gain,
       3 trim, 4 coefficients, 5 decay), bit 16 ``AUTO``
   * - 0x09
     - ``MEM_WDATA_LO``
     - RW
     - 0
     - write data bits 31:0
   * - 0x0A
     - ``MEM_WDATA_HI``
     - RW
     - 0
     - write data bits 63:32
   * - 0x0B
     - ``MEM_RDATA_LO``
     - R
     - 0
     - read data bits 31:0 (bits above the memory's width read 0)
   * - 0x0C
     - ``MEM_RDATA_HI``
     - R
     - 0
     - read data bits 63:32 (bits above the memory's width read 0)
   * - 0x0D
     - ``MEM_CMD``
     - W
     - 0
     - write 1 to read, 2 to write the word at ``MEM_ADDR``
   * - 0x0E
     - ``BIST_CTRL``
     - W
     - 0
     - write 1 to start the memory BIST
   * - 0x0F
     - ``BIST_RESULT``
     - R
     - 0
     - bits 6:0 failing memories (0 ``u_fb0``, 1 ``u_fb1``, 2 ``u_offset``,
       3 ``u_gain``, 4 ``u_trim``, 5 ``u_coef``, 6 ``u_decay``)
   * - 0x10 + 8s
     - ``SLOT_CTRL``
     - RW
     - 0
     - bit 0 enable, bits 13:8 mover number, bit 16 ``LOAD`` (write 1, reads
       back pending; a write with ``LOAD`` = 0 leaves it pending, and the load
       takes the latest enable and mover)
   * - 0x11 + 8s
     - ``SLOT_X``
     - RW
     - 0
     - bits 23:0 x
   * - 0x12 + 8s
     - ``SLOT_Y``
     - RW
     - 0
     - bits 23:0 y
   * - 0x13 + 8s
     - ``SLOT_Z``
     - RW
     - 0
     - bits 23:0 z
   * - 0x14 + 8s
     - ``SLOT_YAW``
     - RW
     - 0
     - bits 23:0 yaw
   * - 0x15 + 8s
     - ``SLOT_ROLL``
     - RW
     - 0
     - bits 23:0 roll
   * - 0x16 + 8s
     - ``SLOT_PITCH``
     - RW
     - 0
     - bits 23:0 pitch
   * - 0x17 + 8s
     - ``SLOT_STATUS``
     - R
     - 0
     - bit 0 singular (an update was refused), bit 1 spacing (a sensor was
       in reach of two or more other movers, all subtracted), bit 2 tie (the
       two nearest in reach at equal distance), bit 3 clipped (the window left the tile); bits 23:16 frame
       number. Bits 3:0 clear at each swap and collect the running fit's
       bits. Bits 23:16 take the frame number when the fit ends, for enabled
       slots only. Read the register while ``FIT_BUSY`` is 0.

``s`` is the slot number, 0 to 3. Slot registers at 0x11 to 0x16 hold the
host's staged pose. Reads return the staged value. ``SLOT_CTRL`` with
``LOAD`` = 1 marks the slot for loading. At the next buffer swap every
slot with ``LOAD`` pending takes its enable, mover number and staged pose, and
``LOAD`` clears. A slot without a pending load keeps its enable and mover and
starts from its last fitted pose. A fit result never overwrites a pose that was
loaded at the swap after that fit began. The fitted pose of a slot is read in
its pose record, not over SPI.

Table loading
-------------

With ``MEM_ADDR.AUTO`` = 1, a write to ``MEM_WDATA_LO`` also writes
{``MEM_WDATA_HI``, ``MEM_WDATA_LO``} to the memory word at ``MEM_ADDR``, as
``MEM_CMD`` = 2 would, and every memory access increments the word address
(255 wraps to 0). A table of 32-bit words therefore loads with one SPI write
a word, and ``MEM_WDATA_HI`` is written only where it changes. A write to the
frame buffer is ignored, and with ``AUTO`` it still steps the address. Tables are
loaded while the fit engine is idle (for example with ``TIMER_EN`` = 0); a write
that comes while ``MEM_BUSY`` is 1 is not carried out and sets
``STATUS.MEM_ERROR`` (bit 7).

Access rules
------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - SPI register write during a fit
     - ``FIT_*`` and slot registers are copied into shadow registers at each
       buffer swap, so a write takes effect at the next accepted frame.
   * - ``MEM_CMD`` during a fit
     - The access waits until the fit engine is idle (after the end record
       has been queued and before the next swap), then runs. ``MEM_BUSY`` is
       1 from the command until the access is done. The access keeps the
       ``MEM_ADDR`` and ``MEM_WDATA`` of its command. A swap that comes while
       an access is running waits for the access (at most 4 core cycles).
   * - ``MEM_CMD`` while ``MEM_BUSY`` is 1
     - ignored, and a write command (``MEM_CMD`` = 2) also sets
       ``STATUS.MEM_ERROR``
   * - Frame-buffer read
     - returns the last accepted frame; the receiving buffer is never read or
       written over SPI. Until a frame has been accepted after ``rst_n_i``,
       the data are undefined.
   * - Frame arriving during a fit
     - it is received into the idle buffer; when it is complete and the fit is
       still running it is dropped with ``RX_OVERRUN``.
   * - Frame completed while ``CTRL.FIT_RESET`` is 1
     - the buffers swap, the frame is counted and pending loads are taken,
       but it is not fitted and no record is sent.
   * - Mover-table write during a frame
     - staged; takes effect at the next swap only if ``LOAD`` was written.
   * - ``BIST_CTRL`` start during traffic
     - the receiver and the fit engine are held in reset for the whole test,
       the frame in progress is dropped and the pose queue is emptied, as
       under ``CTRL.RX_RESET`` and ``CTRL.FIT_RESET``.
       ``MEM_CMD`` is ignored while ``BIST_BUSY`` is 1. A write
       (``MEM_CMD`` = 2 or an AUTO write) is not carried out and sets
       ``STATUS.MEM_ERROR``.
   * - Two SPI writes to the same register
     - the later one wins; transfers never overlap.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n_i`` low
     - everything: registers, receiver, fit engine, pose transmitter and
       divider, SPI logic. Asserts at once, releases through a two-flop
       synchronizer in each of the core and sensor domains.
     - 200 ns, with ``clk_i`` and ``sensor_clk_i`` running
   * - ``CTRL.RX_RESET`` = 1
     - the receiver's sensor-domain logic, its FIFO and frame control. The frame
       in progress is dropped with ``RX_ERROR``, also when its conversion
       start has come and no word yet. A conversion pulse in progress ends
       with the reset, at most 50 ns after the 48th rising SCK edge of the
       write, so it can be shorter than 4 sensor clocks. The frame timer
       restarts its period when the reset ends.
     - one SPI write (4.8 us at 10 MHz)
   * - ``CTRL.FIT_RESET`` = 1
     - sequencer, gatherer, field model, MAC array, solver and the pose
       queue. A record in progress is cut; ``pose_valid_o`` is 0 from the next
       pose clock. Slot poses keep their values.
     - one SPI write
   * - ``spi_cs_n_i`` high
     - the SPI shift register and bit counter.
     - 100 ns

No port accepts a transfer while the logic behind it is in reset: sensor words
are ignored while the receiver is in reset, SPI transfers are ignored while
``rst_n_i`` is low, and the pose port sends nothing while the fit engine is in
reset. After any reset ends, the next access is accepted from the first cycle.
