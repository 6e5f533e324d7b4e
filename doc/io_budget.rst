I/O budget
==========

Every board window of ``olivinex_pe`` is split here between the pad cell, the
core wire from the pad to its port register, and the register itself. The
windows are the specification's and stand in the constraints of each mode. As
sign-off counts them, a port delay starts at the mean clock arrival at the
port registers, so the clock's own pad and tree drop out of the sums below and
come back only as the spread of those registers around their mean.

The pad figures are read from the kit's Liberty (``sg13g2_io``, slow
1.08 V/125 C and fast 1.32 V/-40 C) at 10 pF on every output, at board edges
of 0.24 to 0.48 ns on every input, and with a flop (24 to 48 fF) behind each
input pad. The register figures are those of ``sg13g2_dfrbpq_1``. Setup is
judged at the slow corner and hold at the fast one. The measured columns stay
empty until routed runs with extracted parasitics exist.

Pad delays
----------

================================  ==============  ==============
Pad cell and arc                  Slow (ns)       Fast (ns)
================================  ==============  ==============
``IOPadIn`` pad to p2c, rise      0.13 to 0.16    0.05 to 0.06
``IOPadIn`` pad to p2c, fall      0.71 to 0.85    0.35 to 0.49
``IOPadIn`` fall, 3.5 ns edge     2.39 to 2.43    2.06 to 2.08
``IOPadOut16mA`` c2p to pad       4.05 to 4.36    1.50 to 1.94
``IOPadOut4mA`` c2p to pad        8.60 to 8.73    3.59 to 3.85
================================  ==============  ==============

The input pad is much slower on a falling edge, and its falling delay grows
with the board's edge rate (2.65 ns at the table's corner). This matters
wherever a register uses the falling edge of a pad clock, which here is only
the SPI output.

The budget lines below use these fixed allowances for the parts that the
layout decides:

=============================================  =========
Allowance                                      ns
=============================================  =========
Core wire, pad to port register or back        0.3
Core wire, south pads to scan chain ends       0.5
Spread of port registers around their mean     0.3
Register setup, slow                           0.3
Register hold, fast                            0.05
Register clock to output, slow                 0.43
Register clock to output, fast                 0.16
=============================================  =========

Sensor inputs
-------------

``sensor_data_i[3:0]`` and ``sensor_strobe_i`` are captured on the rising edge
of ``sensor_clk`` (20 ns). The board holds them from 2 ns to 9 ns after the
edge.

===========================================  ===========  ===========  ==============  ==============
Item                                         Setup, slow  Hold, fast   Measured, slow  Measured, fast
===========================================  ===========  ===========  ==============  ==============
Window left after the board and uncertainty  10.80        1.95
Input pad (fall for setup, rise for hold)    -0.85        +0.05
Core wire                                    -0.30        +0.00
Register setup or hold                       -0.30        -0.05
Spread of the capture registers              -0.30        -0.30
Margin                                       9.05         1.65
===========================================  ===========  ===========  ==============  ==============

The clock itself passes its own pad, the test clock mux and a tree before it
reaches the capture flops, while the data passes one pad. At the pins the
board's hold window therefore shrinks by that insertion less the data pad's
delay. We keep the capture flops next to the west pads on a tree of about
1.5 ns after the mux at slow, as the plan's budget notes require, and the
routed run has to report that insertion in this row:

=============================================  ==============  ==============
Item                                           Measured, slow  Measured, fast
=============================================  ==============  ==============
``sensor_clk_i`` pin to capture flops
=============================================  ==============  ==============

Conversion start
----------------

``sensor_conv_o`` is launched by a ``sensor_clk`` register by the west pads.
Its window is 40% of the period, so the board needs it 8 ns before the next
edge.

===========================================  ===========  ===========  ==============  ==============
Item                                         Setup, slow  Hold, fast   Measured, slow  Measured, fast
===========================================  ===========  ===========  ==============  ==============
Window left after the board and uncertainty  11.80        -0.05
Register clock to output                     -0.43        +0.16
Core wire                                    -0.30        +0.00
Output pad, 16 mA at 10 pF                   -4.36        +1.50
Spread of the launch register                -0.30        -0.30
Margin                                       6.41         1.31
===========================================  ===========  ===========  ==============  ==============

Pose outputs
------------

``pose_clk_o`` is ``core_clk`` divided by 4 and forwarded through its own
16 mA pad. The data, valid and interrupt registers load one core cycle after
the pose clock rises, so a byte launched there has three core cycles
(21.43 ns) to the next pose edge and changes 7.14 ns after the edge that
captures the previous byte. The constraints say so with a setup multicycle
of 3 and a hold multicycle of 3, both counted in core cycles at the launch.

Data and forwarded clock leave through the same kind of register, wire and
pad, so only the difference between the two paths enters the budget. We allow
0.6 ns for that difference (the pad's rise against its fall at 10 pF, and the
wires) on top of the spread of the core registers.

===========================================  ===========  ===========  ==============  ==============
Item                                         Setup, slow  Hold, fast   Measured, slow  Measured, fast
===========================================  ===========  ===========  ==============  ==============
Pose window, 21.43 ns less 12 ns, and 0.2    9.23
Pose window, 7.14 ns less 2 ns, and 0.05                  5.09
Data path less clock path                    -0.60        -0.60
Spread of the launch registers               -0.30        -0.30
Margin, data and valid                       8.33         4.19
Margin, ``pose_irq_o`` (11.43 ns window)     8.90         6.19
===========================================  ===========  ===========  ==============  ==============

The forwarded clock's latency must be judged with one corner loaded at a
time. In a session with both corners the timer mixes them and shows the slow
data against a fast pose edge.

SPI
---

SPI runs in mode 0 on ``spi_clk`` (100 ns). ``spi_mosi_i`` and ``spi_cs_n_i``
are sampled on the rising edge and may change right at it, and ``spi_miso_o``
is launched on the falling edge for the master to sample at the next rising
edge. The board takes 40 ns each way.

===========================================  ===========  ===========  ==============  ==============
Item, ``spi_mosi_i`` and ``spi_cs_n_i``      Setup, slow  Hold, fast   Measured, slow  Measured, fast
===========================================  ===========  ===========  ==============  ==============
Window left after the board and uncertainty  59.80        -0.05
Input pad                                    -0.85        +0.05
Core wire                                    -0.30        +0.00
Register setup or hold                       -0.30        -0.05
Spread of the SPI registers                  -0.30        -0.30
Margin                                       58.05        -0.35
===========================================  ===========  ===========  ==============  ==============

The inputs have no hold window of their own, so the SPI registers must sit
within about 0.05 ns of their mean arrival or the hold repair adds delay
cells behind the MOSI and CS pads. Both are cheap at 100 ns.

===========================================  ===========  ==============
Item, ``spi_miso_o``                         Setup, slow  Measured, slow
===========================================  ===========  ==============
Half period less the board and uncertainty   9.80
Falling-edge pad delay beyond the rising     -2.27
Register clock to output                     -0.43
Core wire                                    -0.30
Output pad, 16 mA at 10 pF                   -4.36
Spread of the SPI registers                  -0.30
Margin                                       2.14
===========================================  ===========  ==============

The falling-edge row is the input pad's fall less its rise with a 3.5 ns board
edge. With 0.48 ns edges it is 0.69 ns and the margin is 3.72 ns. The hold
side of MISO has half a period to spare.

Scan
----

In shift mode ``scan_clk`` runs at 40 ns on ``clk_i``, and the tester's window
is 40% of the period (16 ns) on ``scan_in_i[3:0]``, ``scan_en_i`` and
``scan_out_o[3:0]``. The chain ends sit by the south pads. Scan outputs use
4 mA pads.

===========================================  ===========  ===========  ==============  ==============
Item, ``scan_in_i``                          Setup, slow  Hold, fast   Measured, slow  Measured, fast
===========================================  ===========  ===========  ==============  ==============
Window left after tester and uncertainty     23.80        -0.05
Input pad                                    -0.85        +0.05
Core wire                                    -0.50        +0.00
Register setup or hold                       -0.30        -0.05
Spread of the chain heads                    -0.30        -0.30
Margin                                       21.85        -0.35
===========================================  ===========  ===========  ==============  ==============

===========================================  ===========  ===========  ==============  ==============
Item, ``scan_out_o``                         Setup, slow  Hold, fast   Measured, slow  Measured, fast
===========================================  ===========  ===========  ==============  ==============
Window left after tester and uncertainty     23.80        -0.05
Register clock to output                     -0.43        +0.16
Core wire                                    -0.50        +0.00
Output pad, 4 mA at 10 pF                    -8.73        +3.59
Spread of the chain tails                    -0.30        -0.30
Margin                                       13.84        3.40
===========================================  ===========  ===========  ==============  ==============

As with SPI, the chain inputs have no hold window, so the hold repair in shift
mode puts a few delay cells behind each ``scan_in_i`` pad.
