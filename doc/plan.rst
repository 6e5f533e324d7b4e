Olivinex-PE plan
================

Olivinex-PE estimates the six-degree-of-freedom pose of up to four maglev
movers above one conveyor tile. Every 100 us frame it reads the tile's 12 x 12
three-axis Hall sensors, fits each mover's pose with three Gauss-Newton
iterations and streams the poses to the tile's motion controller. The chip is
one flat level, ``olivinex_pe``, in IHP SG13G2 at 140 MHz (7.142857 ns), with
seven single-port SRAMs and a 64-pad ring. What is seen at the pins (ports,
sensor and pose formats, SPI, registers and resets) is specified in
"Olivinex-PE interface".

Operation
---------

The frame timer raises ``sensor_conv_o`` and the sensor board answers with the
frame's 144 sensor words. The receiver deserializes them in the sensor clock
domain, passes them to the core through a Gray-pointer FIFO and writes them
into the idle one of the two frame buffers. A frame of exactly 144 words swaps
the buffers and starts the fit. At the same cycle the fit settings and the
mover table are copied into shadow registers, so SPI writes never reach a fit
in progress.

Each of the four mover slots holds an enable, a mover number (0 to 63, which
selects four coefficient words) and a pose. A slot's prediction for the frame
is its last fitted pose, unless the host has loaded a new one. For every
active slot the fit sequencer runs three passes, one per Gauss-Newton
iteration, interleaved round robin in slot order. In a pass the window
gatherer walks the 36 sensors nearest the predicted position, the field model
evaluator turns each sensor into three Jacobian rows (one per field axis), and
the MAC array accumulates the 27 normal-equation terms of the 108 rows. The
solver then computes the pose update from the accumulators while the MAC array
already runs the next slot's pass. After a slot's third update its pose
record joins the output queue, and the end record follows the last one.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Unit
     - Modules
     - Function
   * - Receiver
     - ``olv_receiver``, ``olv_async_fifo``
     - frame timer, deserializer, frame check, buffer swap
   * - Memories
     - ``olv_mem_system``, ``olv_mbist``, ``olv_sram_256x*``
     - seven macros, their port arbitration and the March C- BIST
   * - Host port
     - ``olv_spi_slave``, ``olv_regfile``
     - SPI transfers, registers, indirect memory access
   * - Fit sequencer
     - ``olv_fit_seq``
     - pass order, shadow registers, slot table, pose records
   * - Window gatherer
     - ``olv_window_gather``
     - sensor walk, calibration, relative positions, other movers in reach
   * - Field model
     - ``olv_field_model``, ``olv_field_layer``, ``olv_sincos``,
       ``olv_sine_table``, ``olv_decay_interp``
     - modelled field, Jacobian rows and residuals on shared multipliers
   * - MAC array
     - ``olv_mac_array``
     - 27 accumulators of 40 bits over ``MAC_COLUMNS`` multipliers
   * - Solver
     - ``olv_solver``, ``olv_reciprocal``
     - damped LDL^T solve on one multiplier and one reciprocal unit
   * - Pose port
     - ``olv_pose_tx``
     - 84-byte queue, pose clock divider, output registers
   * - Clocks and resets
     - ``olv_clock_reset``, ``olv_clock_mux``, ``olv_reset_sync``,
       ``olv_sync``, ``olv_clock_gate``
     - test clock muxes, reset synchronizers, clock gates

Every unit has a fixed latency that does not depend on the data. The schedule
of a frame therefore depends only on the set of active slots and on
``MAC_COLUMNS``, and the cycle-exact model (``model/engine.py``) reproduces
it. The field model, the MAC array and the solver are bit-exact to
``model/field.py`` and ``model/solver.py``.

Number formats
--------------

Lengths are counted in sensor pitches. Sensor (row, column) sits nominally at
x = column, y = row, so the tile spans 0 to 11 pitches in both axes. Qm.n is a
two's-complement number with n fraction bits. Every right shift in the
datapath is arithmetic and rounds towards minus infinity unless a rounding
constant is named, and every narrowing saturates to the target width unless a
wrap is stated.

.. list-table::
   :header-rows: 1
   :widths: 30 28 42

   * - Quantity
     - Format
     - Notes
   * - pose x, y, z
     - Q8.16 pitch, 24 bits
     - z is the height of the magnet surface above the sensor plane
   * - pose yaw
     - unsigned 24 bits, 2^24 = one turn
     - wraps
   * - pose roll, pitch
     - Q8.16 rad, 24 bits
     - first-order tilts about x and y, saturated to 16 bits (0.5 rad) in
       the field model
   * - sensor sample, offset
     - 16 bits, sensor LSB
     -
   * - gain
     - Q2.14, 16 bits
     - 16384 is a gain of one
   * - placement trim dx, dy
     - Q4.12 pitch, 16 bits each
     -
   * - relative position, reach radius
     - Q4.12 pitch, 16 bits
     - reach radius unsigned
   * - field B, residual r
     - 16 bits, sensor LSB
     -
   * - Jacobian entry J
     - 16 bits
     - sensor LSB per 1/16 of the pose unit (pitch or rad)
   * - accumulator
     - 40 bits
     - sum of 16 x 16 products over 108 rows
   * - sine, cosine
     - Q1.14, 16 bits
     -
   * - pose update
     - 24 bits, in pose LSB
     - added to the pose with saturation, yaw wraps

The tables are loaded over SPI as described in "Olivinex-PE interface",
section "Table loading". Their words are laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Table
     - Address
     - Word
   * - frame buffer
     - sensor i
     - bits 47:32 x, 31:16 y, 15:0 z sample, as received
   * - offset, gain
     - sensor i
     - bits 47:32 x, 31:16 y, 15:0 z
   * - trim
     - sensor i
     - bits 31:16 dx, 15:0 dy
   * - coefficients, word 0
     - 4 m
     - bits 63:48 spatial frequency f (unsigned, cycles per pitch times
       2^16), 47:32 z, 31:16 y, 15:0 x amplitude of the fundamental
   * - coefficients, word 1
     - 4 m + 1
     - bits 47:32 z, 31:16 y, 15:0 x amplitude of the third harmonic
   * - coefficients, word 2
     - 4 m + 2
     - bits 31:16 phase offset p_v, 15:0 phase offset p_u (unsigned,
       2^16 = one turn)
   * - coefficients, word 3
     - 4 m + 3
     - not used
   * - decay
     - 128 h' + e
     - bits 31:16 value, 15:0 slope of entry e (0 to 127) of harmonic 1
       (h' = 0) or 3 (h' = 1)

Here m is the mover number and amplitudes are in sensor LSB. A magnet period
of 4 pitches gives f = 2^16 / 4 = 16384.

Window gatherer
---------------

For a slot with predicted position (x, y) the window is the 6 x 6 sensor
positions from column floor(x) - 2 and row floor(y) - 2 onwards. Every window
sensor then lies within 3 pitches of the mover along each axis, and at most
3 x sqrt(2) = 4.24 pitches away at a corner. Positions off the tile stay in
the pass as zero sensors, so a pass always has 36 sensors. For example, a
mover at x = 0.5 has columns -2 to 3 in its window. Columns -2 and -1 give
zero rows and the slot's clipped status bit is set, while columns 4 and 5,
which lie under the next mover, are never used.

The gatherer walks the window row by row, one sensor every
``3 * ceil(27/MAC_COLUMNS)`` cycles (18 at five columns). It reads the frame
word, offset, gain and trim of a sensor in the same cycle and corrects the
three samples one after the other::

    corrected = sat16(((raw - offset) * gain) >> 14)

For example, raw = 1000, offset = 41 and gain = 16100 give
(959 x 16100) >> 14 = 942. The sensor's position in Q4.12 is
``column * 4096 + trim_dx`` (and likewise for y), and its position relative to
the mover is ``dx = sat16(position_x - (x >> 4))``. Q4.12 spans 8 pitches
each way, which holds the window's 3 pitches and every separation that can be
within reach.

Other movers in reach
~~~~~~~~~~~~~~~~~~~~~

For every sensor the gatherer also measures its distance to each other active
slot's position. A pass uses each slot's pose as committed at the pass start,
its own for the window and the model, and each other slot's for the reach test
and the subtracted field. Each separation is clamped to 16 bits of magnitude
and squared, and a slot is in reach when dx^2 + dy^2 < r^2, with r the reach
radius (``FIT_REACH``). The field model then subtracts the field of every
slot in reach. The gatherer hands the three slots other than the primary to
it in three lanes, in slot order, each with its in-reach flag and its
separation.

The reach radius is the distance beyond which a mover's field is taken as
negligible. The spacing study in "Fit accuracy" puts it at 4 pitches. With
fields ending there, two movers 6 pitches apart are fitted with a median
error of 0.0043 pitch at a reach of 4 pitches, against 0.031 pitch at a reach
of 3 pitches, over 4,800 frames of placements, tables and noise. The reset
value of ``FIT_REACH`` is therefore 0x4000. The worst of those frames is still
0.032 pitch and 0.037 rad, because a sensor near 4 pitches from the
neighbour is subtracted or not depending on the neighbour's small estimation
error.

The minimum mover spacing s is 6 pitches, the width of a window, so that
neighbouring windows can touch but a mover's centre never lies inside another
mover's window. Since the reach radius is more than s / 2, a sensor can be in
reach of two other movers even when the mover table keeps the spacing, and
both fields are subtracted. The primary slot's spacing status bit is set
when a sensor of its window was in reach of two or more other slots, and its
tie bit when the two nearest of them were exactly equally far. Neither bit
changes what is subtracted. The worst legal case is three movers
on a triangle with 6-pitch sides, where sensor (6, 6) of the lower mover's
window is 3.72 pitches from both upper movers. The model's one triangle
frame (the three-mover row of the accuracy table) is fitted to within
0.023 pitch and 0.021 rad, a figure of that frame and not a bound, and
what remains comes from the edge of each mover's own field, not from the
neighbours (see "Fit accuracy"). Whether a slot gets
the spacing bit follows the rule above and so depends on the exact placement.
At this placement all three get it, but with every mover moved by
(+0.024, +0.032) pitch the third mover's window holds no sensor in reach of
both others, and its status is clipped only.

A table that breaks the spacing is handled by the same rule. For example,
take slot 0 at (3, 5), slot 1 at (7, 5), which are only 4 pitches apart, and
slot 2 at (5, 7). Sensor (row 5, column 5) lies in slot 2's window and, with
zero trims, 2 pitches from both other slots. Both fields are subtracted, and
slot 2 gets the spacing and tie bits. Where the spacing is broken, a sensor
can also be in reach of all three other slots, and each lane subtracts its
own.

Field model
-----------

Magnet model
~~~~~~~~~~~~

The model describes a mover as an unbounded two-dimensional magnet array with
a fundamental and a third spatial harmonic. For a sensor at relative position
(dx, dy) we first turn into the mover frame with the full yaw and take the
tilts to first order::

    u = c dx + s dy          c = cos(yaw), s = sin(yaw)
    v = -s dx + c dy
    w = z - roll v + pitch u

The phases along the two magnet axes are
``theta_u = 2 pi (f u + p_u) / 2^16`` and
``theta_v = 2 pi (f v + p_v) / 2^16``, and the field in the mover frame is::

    B'x = sum over h of  A_hx d_h(w) sin(h theta_u) cos(h theta_v)
    B'y = sum over h of  A_hy d_h(w) cos(h theta_u) sin(h theta_v)
    B'z = sum over h of  A_hz d_h(w) cos(h theta_u) cos(h theta_v)

with h = 1 and 3, amplitudes A from the coefficient words and the height decay
d_h(w) from the decay table. The field in tile axes turns back with the yaw
(Bx = c B'x - s B'y, By = s B'x + c B'y, Bz = B'z). The tilts only change the
height, so the field vector itself is not tilted.

Each product of a sine and a cosine is formed from the sum and the difference
of the two phases, for example
``sin(a) cos(b) = (sin(a + b) + sin(a - b)) / 2``. Per harmonic and mover this
takes four sine evaluations (sine and cosine of the sum and of the
difference) instead of eight multiplies. The third harmonic's phases are three
times the first harmonic's, taken modulo one turn.

Jacobian
~~~~~~~~

The six partial derivatives of each field component follow from two blocks.
The slope block G is the 3 x 2 derivative of the tile-frame field with respect
to the sensor position in tile axes, and the height column W is the
derivative with respect to w, turned into tile axes::

    dB'/du = k dB'/dtheta_u,  dB'/dv = k dB'/dtheta_v,  k = 2 pi f / 2^16 rad per pitch
    dB'/dw = sum over h of  A_h d'_h(w) (same sine products)
    G = R(yaw) [ dB'/d(u,v) + dB'/dw (pitch, -roll) ] R(yaw)^T
    W = R(yaw) dB'/dw

The derivative of a harmonic's phase carries a factor h, so the third
harmonic's slope terms are weighted by 3. With these the six columns are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Derivative of (Bx, By, Bz)
   * - x
     - -G[:, x]
   * - y
     - -G[:, y]
   * - z
     - W
   * - yaw
     - dy G[:, x] - dx G[:, y] + (-By, Bx, 0)
   * - roll
     - -v W
   * - pitch
     - u W

The yaw column has two parts. The sensor moves through the field as the mover
turns, which gives the slope terms, and the field vector turns with the
mover, which gives (-By, Bx, 0).

The residual of each axis is the measurement less the modelled field of the
primary mover and of every other mover in reach, each at its pose as
committed at the pass start. Only the fields of the other movers are
evaluated, not their derivatives, since their poses are held fixed in this
pass.

Fixed-point datapath
~~~~~~~~~~~~~~~~~~~~

Per pass the evaluator reads the coefficient words of the primary mover and
then of the three other slots, three words each, and takes the sine and
cosine of every slot's yaw. The yaw phase is the 24-bit yaw rounded to 16
bits, ``((yaw + 128) >> 8) mod 2^16``. Per sensor it then runs 168
multiplies and 32 sines, 72 and 24 of them for the three lanes, and eight
decay reads. Every multiply is ``sat(a * b >> shift)`` at one of the widths
below.

.. list-table::
   :header-rows: 1
   :widths: 24 40 10 26

   * - Step
     - Products
     - Shift
     - Result
   * - mover frame
     - c, s (Q1.14) times dx, dy (Q4.12)
     - 13
     - u, v in Q5.13, 18 bits
   * - height and phase
     - roll, pitch (Q.16, 16 bits) times v, u, and f times u, v
     - 11
     - w = 4 z - roll v + pitch u in Q.18 pitch, phases 2^18 a turn,
       24 bits
   * - sines
     - sum and difference phases, rounded to 16 bits
     -
     - Q1.14, products such as sin a cos b in Q1.15, 17 bits
   * - amplitude
     - A times the decay value (Q.15) and times 8 slope
     - 12
     - A d in LSB x 8 and A d' in LSB per pitch, 20 bits
   * - field terms
     - amplitudes times sine products
     - 15
     - B' in LSB x 8, phase slopes in LSB x 8 per rad, 20 bits
   * - slope scale, rotation
     - k (Q.11 rad per pitch) times phase slopes, and c, s times B' and dB'/dw
     - 14
     - slopes in LSB per pitch, B in LSB x 8, 20 bits
   * - tilt
     - pitch, roll (Q.13) times dB'/dw, and u, v times W
     - 13
     - tilted slopes, roll and pitch columns, 20 bits
   * - slope block
     - c, s times slopes, twice
     - 14
     - G in LSB per pitch, 20 bits
   * - yaw
     - dx, dy (Q.12) times G
     - 12
     - yaw column in LSB per rad, 20 bits

The slope scale is ``k = (f * 25736 + 2^16) >> 17``, where 25736 is
2 pi x 2^12. For f = 16384 this gives 3217, which is pi/2 in Q.11. Every
Jacobian entry is the 20-bit column value shifted right by 4 and saturated to
16 bits, which gives sensor LSB per 1/16 of the pose unit. The residual drops
the field's three extra fraction bits with rounding::

    r = sat16(meas - ((B_primary + B_1 + B_2 + B_3 + 4) >> 3))

where B_k is the field of lane k when its slot is in reach and 0 otherwise.
The sum needs 22 bits and is not saturated.

As an example, take yaw = 0.30 rad (yaw word 801053). The yaw phase is 3129,
whose sine and cosine come out as 4842 and 15652 (0.2955 and 0.9553). A
sensor at dx = 1.25, dy = -0.5 pitch then lies at u = 8571 and v = -6939 in
Q.13, that is 1.04626 and -0.84705 pitch against 1.04641 and -0.84707 in
floating point.

A Jacobian entry is quantized to 16 LSB per pitch or rad. This only slows the
convergence a little, because the residual, not the Jacobian, sets the point
that the iterations converge to.

The operations of one sensor are placed on shared units at fixed cycles after
the sensor arrives: 18 x 20 multipliers, sine units and the decay table port.
The numbers of multipliers and sine units follow the sensor period, with 10
multipliers and 2 sine units at the 18-cycle period of five columns, 12 and 4
at 15 cycles, 14 and 4 at 12 cycles, and 19 and 4 at 9 cycles. The
coefficient words are read in the pass setup only, so the coefficient port
has no place in the sensor schedule. Every intermediate value sits in its own register for as
long as it is needed. A multiplier takes its operands only from these
registers, one cycle after the value is formed at the earliest, because an
operand select fed straight from the combining adder was the unit's longest
path. The first multiplier stage keeps the radix-4 Booth rows in carry-save
form, and the second stage adds the sum and carry pair. The schedule is
computed by ``model/gen_field_layer.py``, which writes it into the
``olv_field_layer`` package. Because the schedule is
static, the sensors of a pass must arrive exactly one period apart, and the RTL
asserts this. The latency from a sensor to its first row, ``FM_LATENCY``, is
46, 44, 51, 51 and 44 cycles at 5 to 9 columns.

Sine interpolation
~~~~~~~~~~~~~~~~~~

Sines follow "High-Performance Coherent Digital Sweep Oscillator Using
Piecewise Parabolic Interpolation" (Samarah and Loffeld), sections III to V.
The wave is folded onto one quadrant, the quadrant is cut into 16 sections,
and each section holds the three coefficients of a parabola in the fraction.
A 16-bit phase splits into the quadrant (bits 15:14), the section (13:10) and
the fraction f (9:0). Odd quadrants mirror the offset to 2^14 - offset, and
their offset 0 gives exactly +-1.0 (16384). Quadrants 2 and 3 negate the
result. The magnitude is evaluated in Horner form at 18 fraction bits::

    sin = (c0 + (((c1 + ((c2 * f) >> 10)) * f) >> 10)) >> 4

c0 has 20 bits, c1 17 bits and c2 12 bits, and c0 carries the half LSB that
rounds the final shift. Unlike the paper, we fit each section's parabola by
least squares over its 1024 fractions and then trim c0 by up to 16 for the
smallest worst error. The 16 coefficient sets (784 bits) sit in logic, as a
case table in ``olv_sine_table`` that ``model/gen_sine_table.py`` generates.
``olv_sincos`` takes one phase per cycle and gives the result five cycles
after its input register.

``python3 -m model.gen_sine_table``, which rewrites the table and then checks
all 65,536 phases, reports a worst error of 0.630 LSB of Q1.14 (at phase
36854). A model call comparing every phase with the correctly rounded sine
finds 2,144 phases one LSB away and none further.

Decay interpolation
~~~~~~~~~~~~~~~~~~~

The decay table has 128 entries per harmonic at steps of 1/64 pitch. Entry e
holds the value d_h(e/64) in Q.15 and the slope, which is the value of entry
e + 1 less that of entry e. The default contents, from
``model/gen_decay_table.py``, are ``d_h(w) = exp(-2 pi h sqrt(2) w / 4)`` for
a 4-pitch magnet period, limited to 32767. The height w (Q.18) gives the
entry from bits 18:12 and a 6-bit fraction from bits 11:6::

    d = value + ((slope * fraction) >> 6)

A negative height uses entry 0 with fraction 0, and a height of 2 pitches or
more uses entry 127 with fraction 63. The table slope also gives the height
derivative. A slope of one LSB per entry is 64 / 2^15 per pitch, so
``(A * 8 * slope) >> 12`` is A d' in sensor LSB per pitch.

Compared with the exponential at every third step of 2^-18 pitch up to
2 pitches (a short call of the model's interpolation), the value is at most
21 LSB of Q.15 off for the fundamental and 91 LSB for the third harmonic, both
near w = 0.01 pitch. On heights that are whole multiples of 1/4096 pitch the
errors are 4.6 and 42 LSB, so most of the error comes from cutting w to
1/4096 pitch rather than from the linear interpolation. Between 0.4 and
0.6 pitch the errors are at most 9.0 LSB (0.08% of the value) and 6.6 LSB. On
a fundamental amplitude of 6,500 LSB that is 1.8 sensor LSB of field, the
same as a height error of less than 1/4096 pitch.

MAC array
---------

Product k of a row is J[i] * J[j] for k < 21, in the order (0,0) (0,1) ...
(0,5) (1,1) ... (5,5), and J[k-21] * r for k = 21 to 26. With C =
``MAC_COLUMNS``, column c takes product ``t * C + c`` in cycle t of the row,
so a row takes ceil(27/C) cycles. Each column adds into a ring of its own
accumulators, which turns by one place per product. The chip is built with
C = 5 (see "Column count"), so a row takes 6 cycles.

A 16 x 16 product is at most 2^30 in magnitude, and 108 rows sum to less than
2^37, so the 40-bit accumulators never overflow. The accumulators are final
``ceil(27/C) + 3`` cycles after the last row and are read out one per cycle
through a registered port.

.. list-table::
   :header-rows: 1

   * - C
     - Row cycles
     - Sensor period
     - MAC cycles per pass
   * - 5
     - 6
     - 18
     - 648
   * - 6
     - 5
     - 15
     - 540
   * - 7, 8
     - 4
     - 12
     - 432
   * - 9
     - 3
     - 9
     - 324

Seven and eight columns give the same schedule, so eight is never worth its
area.

Solver
------

A pass gives the normal matrix A (A_ij = sum of J_i J_j) and the gradient g
(g_i = sum of J_i r) over its 108 rows. The solver solves the damped normal
equations ``(A + lambda I) delta = g`` and the sequencer adds delta to the
slot's pose.

Scaling
~~~~~~~

The solver first moves the matrix into a fixed range. The block exponent e is
the position of the leading one of all non-negative diagonal terms taken
together, at least 7. Every raw word is scaled by 2^(29 - e), so the largest
diagonal term lands in [2^29, 2^30). The off-diagonal terms are bounded by the
diagonal, and a gradient term that grows beyond 40 bits saturates. For
example, a largest diagonal term of 3.0e9 has e = 31 and is stored as
3.0e9 / 4 = 7.5e8.

Damping and singularity
~~~~~~~~~~~~~~~~~~~~~~~

``FIT_DAMPING`` is added to every diagonal term as ``FIT_DAMPING * 2^8`` in
scaled units, which is ``FIT_DAMPING * 2^(e - 21)`` in raw units. The reset
value 0x100 therefore adds 2^16, between 2^-14 and 2^-13 of the largest
diagonal term. It keeps a window that sees some pose components only weakly
(a mover at a corner, for example) from producing huge updates.

A pivot at or below ``FIT_THRESHOLD * 2^8`` makes the solve singular. The
update of that pass is then zero, the pose stays, and the slot's singular
status bit is set for the frame. Note that every pivot of A + lambda I is at
least lambda in exact arithmetic, because A is positive semidefinite. With
the reset values (damping 0x100 above threshold 0x10) only rounding can trip
the rule, so it matters when the host sets the damping at or below the
threshold.

Factorization
~~~~~~~~~~~~~

The solver factors ``A + lambda I = L D L^T`` column by column and carries the
forward substitution along. For column j it forms, from one word and a few
products each::

    D_j  = A_jj + lambda - sum over k < j of U_jk L_jk
    U_ij = A_ij - sum over k < j of U_jk L_ik        (i > j)
    y_j  = g_j - sum over k < j of y_k L_jk
    L_ij = U_ij / D_j,  z_j = y_j / D_j

and then substitutes back, ``x_i = z_i - sum over k > i of L_ki x_k``. The
words are 40 bits, product terms saturate at 42 bits and the sum at 46 bits
before it is stored. L is Q.16 in 24 bits.

The one reciprocal unit normalizes D_j to a 23-bit mantissa m in
[2^22, 2^23) with D_j = m x 2^e', and divides ``q = floor((2^45 - 1) / m)``
two bits per cycle. Then ``L_ij = (U_ij q) >> (29 + e')`` is Q.16 and
``z_j = (y_j q) >> (25 + e')`` is Q.20. The solution x comes out in Q.20 of
1/16 of the pose unit, and the update is
``delta = sat24((x * S) >> 24)``, with S = 2^16 for x, y, z, roll and pitch
and S = round(2^24 / 2 pi) = 2670177 for yaw, which gives delta in pose LSB.

The one multiplier forms a 40 x 24 product in two cycles, on two 20 x 13
arrays that take the factor's low and high 12 bits in turn. A solve issues
124 products: 77 for the column sums, 21 for the scaling by 1/D, 20 for the
back substitution and 6 for the conversion to pose units. These take 248
cycles, and the waits for the six reciprocals and for results that the next
sum reads fill the rest. ``SOLVE_CYCLES`` is 340 from start to done, the same
for every input, which the solver testbench checks on every case.

Pose update
~~~~~~~~~~~

x, y, z, roll and pitch add delta with saturation at 24 bits, and yaw wraps.
The updated pose is the next pass's linearization point and, after the third
iteration, the slot's pose record and the next frame's prediction.

Fit schedule
------------

A pass is one slot's window through the gatherer, the field model and the MAC
array. Its last row leaves the field model
``PASS_SETUP + 35 * P + FM_LATENCY + 2 * R`` cycles after the pass starts,
where R = ceil(27/C) and P = 3 R is the sensor period. ``PASS_SETUP`` (17) is
the gatherer's lead from the pass start to its first sensor, and
``FM_LATENCY`` is the field model's latency from a sensor to its first row.
At five columns this is 17 + 630 + 46 + 12 = 705 cycles.

The accumulators are final ``R + 3`` cycles after the last row. The hand-off
then reads the 27 accumulators into the solver in 28 cycles, and the solve
takes ``SOLVE_CYCLES``. Three rules keep every iteration on the previous
solve's pose:

* A solve's update is held in the solver and committed at the next pass
  boundary, or at once if the MAC array is idle.
* A slot's next pass starts only after its own update is committed.
* A hand-off waits until the solver is free.

The next pass's MAC clear comes ``PASS_SETUP + FM_LATENCY - 1`` cycles after
its start (62 at five columns), which is later than the hand-off's last read
(R + 3 + 27 = 36 cycles after the previous pass's last row at five columns).
So a pass may start right after the previous pass's last row, before its
hand-off, as long as the solver is free to take that hand-off in time. With
four slots the solve of one slot (377 cycles with the hand-off at five
columns) hides behind the next slot's pass at every column count, though at
nine columns only by 9 cycles. Passes then follow each other at the pass length plus one cycle,
the cycle in which the held update is committed.

With fewer slots a slot's next pass has to wait for its own solve. With one
slot every iteration takes the pass, hand-off and solve in sequence, 1,083
cycles at five columns.

Cycle budget
~~~~~~~~~~~~

The latency target is 9,800 core cycles from a frame's last sample at the west
pads to its last pose word at the east pads, with no SPI memory access in
progress. The table gives the worst case, four active slots, at the chosen
five columns, at six and at the upper limit of nine. Every row except the
first is printed by ``python3 -m model.reference --budget`` from the model's
schedule, and ``python3 -m model.engine`` prints the same totals less the
receiver row.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step (four slots)
     - C = 5
     - C = 6
     - C = 9
   * - Receiver, last sample to frame start (testbench)
     - 13
     - 13
     - 13
   * - Frame start to the first pass
     - 1
     - 1
     - 1
   * - Eleven passes, L + 10 (L + 1)
     - 7,776
     - 6,577
     - 4,223
   * - Last pass to its last row, L - 1
     - 705
     - 596
     - 382
   * - Accumulators final, R + 3
     - 9
     - 8
     - 6
   * - Hand-off, 27 reads
     - 28
     - 28
     - 28
   * - Last solve
     - 340
     - 340
     - 340
   * - Last record and end record, 24 bytes at 4 cycles, worst pose clock
       phase
     - 98
     - 98
     - 98
   * - Total
     - 8,970
     - 7,661
     - 5,091
   * - Margin against 9,800
     - 830
     - 2,139
     - 4,709

The field model latency used here is 46, 44 and 44 cycles at 5, 6 and 9
columns, which gives pass lengths L of 706, 597 and 383 cycles. The receiver
row is the worst latency that the top-level testbench measures at five
columns less the model's 8,957. The workload frames measure 8,966 to 8,970
cycles, depending on the sensor clock's phase, and sign-off reports their
worst as ``bench_latency_cycles`` (8,970, in the bench run of the commit that
added the lanes). The workload
run goes on with the shadow case after a chip reset, but prints its figures
before that.

Every cycle of ``PASS_SETUP`` or ``FM_LATENCY`` counts twelve times, once per
pass, while the solve counts once. All three column counts meet the target,
and at five columns the margin is 830 cycles (8.5%).

The testbench checks the start of every pose record against the model's
schedule. The first record of a run sets the distance from the last sensor
sample, and every later record must keep that distance within 7 cycles. The
last sample can land anywhere in a 20 ns sensor clock (3 core cycles) plus one
synchronizer cycle, and a record waits up to 3 cycles for the pose clock. In
the current runs the records lie from 5 cycles early to 4 cycles late, and no
run spreads over more than 5 cycles.

One frame arrives every 14,000 core cycles (``FRAME_PERIOD`` = 5000 sensor
clocks of 20 ns). Its reception takes 144 x 12 = 1,728 sensor clocks, about
4,840 core cycles, and goes into the idle buffer while the previous frame is
still being fitted. At five columns the fit engine is idle from the cycle
after it has queued the end record, 8,884 cycles after the swap in the
model's schedule, so about 5,100 cycles of every frame are left for SPI memory
accesses. The workload run of the testbench measures one end record every
13,998 cycles (``bench_frame_cycles``).

Column count
~~~~~~~~~~~~

``MAC_COLUMNS`` is 5, the smallest legal count, since it gives the smallest
netlist. The planned size is about 86,000 standard cells, from trial synthesis
at five columns, in place of the first estimate of 32,000 for the same
function. The field model's multipliers set it: each sensor needs 168
products, and ten multipliers are needed to form them within the 18-cycle
sensor period at which the MAC array takes its rows. The field model alone is
about 44,000 cells before the final mapping, of which each of the three
lanes takes about 5,300. With the lanes the netlist had 101,920 logic cells
by the sign-off size check (run r14), above the 96,000 that the check
allows, and the final mapping by ``&nf`` takes it to 78,514 (run r16, run
record "Cell mapping in synthesis"). A yosys run (``synth -booth``, then abc mapped to the
slow-corner Liberty) gives 95,872 cells for ``olv_core`` at five columns
against 98,977 at six. Both are estimates before placement, made on the RTL
before the field model took every multiplier operand from a register. The
cost is 1,321 cycles of latency, which shrinks the margin from 2,163 cycles at
six columns to 830 at five. That margin still allows 69 more cycles of ``PASS_SETUP`` or
``FM_LATENCY``, since each of them counts twelve times.

Fit accuracy
------------

The reference model (``model/reference.py``) builds synthetic frames from
known poses with the floating-point field and fits them with the bit-exact
engine. The calibration tables are random within realistic ranges, the
predictions are off by (0.08, -0.06, 0.03) pitch and (0.02, 0.004, -0.004)
rad, and the settings are the reset values at five columns. The table gives
the worst error over the movers of each case, in pitch for x, y and z and in
rad for the angles, from ``python3 -m model.reference``. Each row is one
frame whose tables and noise come from seed 1, so the figures are those of
that frame and not bounds. The noise is Gaussian per sample, in sensor LSB
rms. The MAC array sums exactly, so the column
count changes only the schedule, and the figures are the same as at six
columns.

.. list-table::
   :header-rows: 1

   * - Case
     - Noise
     - x
     - y
     - z
     - yaw
     - roll
     - pitch
     - Status
   * - centre
     - 0
     - 0.00004
     - 0.00009
     - 0.00011
     - 0.00002
     - 0.00002
     - 0.00003
     - 0
   * - centre
     - 4
     - 0.00018
     - 0.00053
     - 0.00015
     - 0.00003
     - 0.00001
     - 0.00006
     - 0
   * - edge
     - 0
     - 0.00012
     - 0.00018
     - 0.00006
     - 0.00000
     - 0.00005
     - 0.00001
     - clipped
   * - edge
     - 4
     - 0.00070
     - 0.00048
     - 0.00029
     - 0.00010
     - 0.00020
     - 0.00004
     - clipped
   * - corner
     - 0
     - 0.00008
     - 0.00019
     - 0.00022
     - 0.00000
     - 0.00001
     - 0.00006
     - clipped
   * - corner
     - 4
     - 0.00057
     - 0.00075
     - 0.00054
     - 0.00038
     - 0.00044
     - 0.00005
     - clipped
   * - two movers
     - 0
     - 0.00209
     - 0.00188
     - 0.00017
     - 0.00035
     - 0.00006
     - 0.00107
     - second clipped
   * - two movers
     - 4
     - 0.00188
     - 0.00218
     - 0.00006
     - 0.00041
     - 0.00003
     - 0.00116
     - second clipped
   * - four movers
     - 0
     - 0.00031
     - 0.00036
     - 0.00097
     - 0.00031
     - 0.00022
     - 0.00053
     - 0
   * - four movers
     - 4
     - 0.00070
     - 0.00096
     - 0.00103
     - 0.00051
     - 0.00038
     - 0.00055
     - 0
   * - three movers, 6-pitch triangle
     - 0
     - 0.00587
     - 0.01456
     - 0.02272
     - 0.00603
     - 0.01656
     - 0.02050
     - spacing on all three at this placement, third clipped
   * - three movers, 6-pitch triangle
     - 4
     - 0.00551
     - 0.01482
     - 0.02278
     - 0.00620
     - 0.01665
     - 0.02033
     - spacing on all three at this placement, third clipped

The synthetic frames cut each
mover's field at 4 pitches from its centre whenever more than one mover is
present, the distance of the default reach, while the field model describes an
unbounded array. The four movers of this frame, at the minimum spacing, are
then fitted to within 0.0011 pitch and 0.0006 rad, a figure of this one frame
and not a bound. The three movers on a 6-pitch
triangle put two other movers in reach of one sensor, and both fields are
subtracted there. The poses of this frame are still off by up to 0.023 pitch
and 0.021 rad, with and without noise, which is again a figure of the frame
and not a bound, because the frames cut each mover's own field at 4
pitches while a corner of each window lies 4.1 to 4.2 pitches from its mover,
where the model's field goes on. At the pins the bench's triangle, with the
lower mover at (6.06, 3.30) so that its window stays within 4 pitches, is
fitted to within 0.0042 pitch or rad after its first frame and 0.0003 after
its second.

The next table gives bounds over many frames, with the median and the worst
of each set, where a frame's error is the
largest over its movers and over x, y and z in pitch, or over the three
angles in rad. Each seed from 1 to 100 (one mover) or 1 to 10 (two movers)
draws both the tables and the noise. A single mover is fitted at the
centre, edge and corner poses of the accuracy table and at each of them moved
by -0.3 or +0.3 pitch along x, y or both, which gives nine placements each.
The two movers are 6 pitches apart. They are the table's pair moved by -0.8
to +0.8 pitch along x and -0.5 to +0.6 pitch along y in steps of 0.1 pitch
(204 placements), and the same pair centred at (5.75, 5.75), turned 30, 45,
60 or 90 degrees from x and moved by -0.3, 0 or +0.3 pitch along x and y
(36 placements). Each two-mover set runs with and without noise.

.. list-table::
   :header-rows: 1

   * - Case
     - Reach
     - Noise
     - Frames
     - Median, pitch
     - Median, rad
     - Worst, pitch
     - Worst, rad
   * - one mover
     - 4
     - 0
     - 2,700
     - 0.00015
     - 0.00004
     - 0.00039
     - 0.00016
   * - one mover
     - 4
     - 4
     - 2,700
     - 0.00049
     - 0.00022
     - 0.00178
     - 0.00104
   * - two movers
     - 4
     - 0 and 4
     - 4,800
     - 0.00430
     - 0.00217
     - 0.03159
     - 0.03659
   * - two movers
     - 3
     - 0 and 4
     - 4,800
     - 0.03067
     - 0.02316
     - 0.05279
     - 0.04898

A single mover is therefore fitted to within 0.00178 pitch and 0.00104 rad
with 4 LSB of noise, and the corner is the worst placement. With two movers
the field ends at the reach radius, so a sensor near 4 pitches from the
neighbour is subtracted or not depending on the neighbour's small estimation
error. The error then depends on the placement and the tables, and two
movers at the minimum spacing are fitted to within 0.032 pitch and 0.037 rad
over these frames.

``python3 -m model.reference --spacing`` fits two movers side by side at
several spacings, without noise, in the table's two-mover frame (seed 1)
with the second mover moved along x. The runs take the first plan's reach of
3 pitches and the default of 4 pitches, with fields that end at 4 pitches or
at 5 pitches, one pitch beyond the default reach.

.. list-table::
   :header-rows: 1

   * - Reach
     - Spacing
     - Field ends at
     - x
     - y
     - z
     - yaw
     - roll
     - pitch
   * - 3
     - 5
     - 4
     - 0.02899
     - 0.02837
     - 0.01088
     - 0.00686
     - 0.02718
     - 0.00401
   * - 3
     - 6
     - 4
     - 0.02515
     - 0.04517
     - 0.03531
     - 0.02859
     - 0.01406
     - 0.03891
   * - 3
     - 7
     - 4
     - 0.00006
     - 0.00010
     - 0.00013
     - 0.00008
     - 0.00001
     - 0.00006
   * - 3
     - 8
     - 4
     - 0.00006
     - 0.00009
     - 0.00017
     - 0.00003
     - 0.00001
     - 0.00006
   * - 4
     - 5
     - 4
     - 0.00424
     - 0.01029
     - 0.02017
     - 0.00286
     - 0.01256
     - 0.00542
   * - 4
     - 6
     - 4
     - 0.00209
     - 0.00188
     - 0.00017
     - 0.00035
     - 0.00006
     - 0.00107
   * - 4
     - 7
     - 4
     - 0.00006
     - 0.00010
     - 0.00013
     - 0.00008
     - 0.00001
     - 0.00006
   * - 4
     - 8
     - 4
     - 0.00006
     - 0.00009
     - 0.00017
     - 0.00003
     - 0.00001
     - 0.00006
   * - 4
     - 5
     - 5
     - 0.04020
     - 0.05215
     - 0.02104
     - 0.00334
     - 0.04894
     - 0.00690
   * - 4
     - 6
     - 5
     - 0.03354
     - 0.04306
     - 0.02954
     - 0.02738
     - 0.01347
     - 0.02341
   * - 4
     - 7
     - 5
     - 0.03192
     - 0.02418
     - 0.01106
     - 0.02043
     - 0.02455
     - 0.02725
   * - 4
     - 8
     - 5
     - 0.00006
     - 0.00009
     - 0.00017
     - 0.00003
     - 0.00001
     - 0.00006

With fields ending at 4 pitches and the old reach of 3 pitches, the
neighbour's field between 3 and 4 pitches from it was in reach of no slot at
spacings of 5 and 6 pitches, and it biased both poses of this frame by up to
0.045 pitch and 0.039 rad. The default reach of 4 pitches subtracts it, and
at the minimum spacing of 6 pitches this frame's bias drops to 0.0021 pitch
and 0.0011 rad. Over the 4,800 two-mover frames above, the larger reach
lowers the median error from 0.031 to 0.0043 pitch and the worst from 0.053
to 0.032 pitch. At 5 pitches, below the minimum spacing, 0.020 pitch
remains. If the real field
reaches a pitch further than the reach radius, the bias comes back (up to
0.043 pitch at 6 pitches), so the reset value suits magnets whose field is
negligible beyond 4 pitches, and the host raises ``FIT_REACH`` for others. In
short, the arithmetic supports about 10^-4 pitch, and the accuracy with
several movers is set by how far the real field departs from the unbounded
model at a mover's edge.

Memories
--------

All seven memories are IHP ``RM_IHPSG13_1P_*_c2_bm_bist`` macros behind one
wrapper per size, with ``A_DLY`` tied high and all bit masks set.

.. list-table::
   :header-rows: 1
   :widths: 16 14 36 16 18

   * - Instance
     - Macro
     - Contents
     - Read by
     - Written by
   * - ``u_fb0``, ``u_fb1``
     - 256x48
     - frame buffers, words 0 to 143
     - gatherer
     - receiver
   * - ``u_offset``
     - 256x48
     - offsets, words 0 to 143
     - gatherer
     - SPI
   * - ``u_gain``
     - 256x48
     - gains, words 0 to 143
     - gatherer
     - SPI
   * - ``u_trim``
     - 256x32
     - placement trims, words 0 to 143
     - gatherer
     - SPI
   * - ``u_coef``
     - 256x64
     - coefficients, four words for each of 64 movers
     - field model
     - SPI
   * - ``u_decay``
     - 256x32
     - decay table, 128 entries for each harmonic
     - field model
     - SPI

The slow-corner read takes 5.26 to 5.55 ns from ``A_CLK`` to ``A_DOUT``
according to the macros' Liberty, depending on the clock slew and the load.
With 0.2 ns of uncertainty and about 0.3 ns of register setup this leaves
1.1 to 1.4 ns of the 7.14 ns cycle, before clock skew. So read data goes
straight into a register with no logic in between, and the clock tree must
not deliver a macro's clock later than its read registers' clock. The
gatherer reads four macros in the same cycle, and the field model reads the
coefficient and decay tables in its own cycles. An SPI access runs only while
the fit engine is idle, and the BIST controller takes the macros over through
their BIST ports.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - SDC clock
     - Source
     - Period
     - Clocks
   * - ``core_clk``
     - ``clk_i``
     - 7.142857 ns
     - datapath, memories, registers, pose port
   * - ``sensor_clk``
     - ``sensor_clk_i``
     - 20 ns
     - receiver front end, frame timer, conversion start
   * - ``spi_clk``
     - ``spi_sck_i``
     - 100 ns or more
     - SPI shift register
   * - ``pose_clk``
     - ``pose_clk_o``
     - 28.571428 ns
     - forwarded ``core_clk`` / 4, declared on the output port
   * - ``scan_clk``
     - ``clk_i``
     - 40 ns
     - every flop, in ``shift`` only

The core clock enters at ``u_pad_n_clk``, eighth of the sixteen pads on the
north side, so its tree starts near the middle of the die's top edge. It must
reach every sink within 3.5 ns of the pad with a skew within 0.6 ns. The
sensor clock enters at ``u_pad_w_sensor_clk`` in the middle of the sensor
pads and passes a test clock mux (``olv_clock_mux``, one ``sg13g2_mux2_2``)
before a short tree to the capture flops, which sit by the west pads. We plan
about 1.5 ns from the mux to those flops at the slow corner, since the board
holds the data only 2 ns after the clock edge. The SPI clock takes the same
kind of mux and a short tree, because MISO leaves on the falling edge and has
only half a period. The pad and register budgets of every port are derived
in "I/O budget". Register banks with a load enable are clocked through
``olv_clock_gate`` (``sg13g2_slgcp_1``), whose test enable is ``scan_en_i``.

The clock tree stage (``flow/cts.tcl``) builds the trees with the tree
builder and then finishes the core tree itself. The kit's Liberty limits every
net to a fanout of 8, clock nets included, so leaves are clustered by eight
flops within 100 um, and a clock net that still drives more than eight loads
is split by location under new buffers (the tree builder left five gated
roots at 16). Each clock buffer is then sized for its load. It gets the
smallest of ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` whose
slew at its loads stays within 0.15 ns at the slow corner for a leaf, or
0.08 ns for a buffer that drives buffers, since those delays add up along
the tree. The ``clk_i`` pad drives one ``sg13g2_buf_16`` right behind it,
because the pad's own output gave 0.59 ns of slew into the 1.1 mm to the
root.

The tree builder hangs the 146 clock gates on one tree and the ungated flops
on another, and it does not balance the gated subtrees (two to five buffer
levels) against the rest. The stage therefore measures the mean latency
behind each clock gate and at the root of the ungated tree, and delays the
early ones with delay cells (``flow/clock_balance.tcl``). A leaf buffer whose
flops still come more than 0.1 ns early gets a delay cell of its own, and one
whose flops come more than 0.1 ns late the next larger size.

The SRAM clock pins and the test legs of the two clock muxes are taken off
``clk_i`` before the tree is built, and each is fed afterwards by a short
buffer chain from the nearest net above the clock gates that arrives early
enough. Delay cells then set every SRAM 0.35 ns ahead of the mean latency of
its interface registers (the registers that take its outputs or drive its
inputs). At the slow corner the macro's input hold is 0.92 ns on the address
and 1.04 ns on data, against about 0.46 ns of flop clock-to-output, so the
lead of 0.3 to 0.4 ns covers most of it and the read path gains the same.
The timing repair after the tree mends the rest of the macro input holds
with delay cells at the pins.

In ``shift`` the sensor and SPI registers take ``clk_i`` through the test leg
of their mux, and the sign-off holds every register on a port path (every
flop, through the scan enable) within 1.2 ns of the scan clock's mean
latency. The test leg is therefore set so that the domain's registers centre
on the core flops' mean latency. The functional leg is left as it is, so the
sensor capture timing in operation does not change.

Clock nets carry a non-default rule of twice the minimum spacing (0.42 um on
Metal2 to Metal5) and route on Metal3 to Metal5 (``clock_wire_layers`` in
``flow/settings.tcl``). On those layers the wire resistance is 0.63 to
1.54 ohm/um, against 2.5 ohm/um for the kit's mixed clock estimate, and the
wider spacing halves the coupling to neighbours, so the skew that the tree
is balanced for at placement holds after routing. The clock stage estimates
clock parasitics on the same layers. Global routing must give clock nets the
same layer range (``set_routing_layers -clock $clock_layers``) and keep the
rule.

On the first pass's placement (run ``clock_tree_rework``, slow corner,
placement parasitics, clock wires on Metal3 to Metal5) the core clock reached
its flops and SRAMs 2.60 to 3.16 ns after the pad, every SRAM 0.33 to 0.37 ns
ahead of its interface registers, and in ``shift`` every register lay within
0.64 ns of the scan clock's mean. The tree has 3,250 buffers (2,345 of size
4, 612 of size 8, 293 of size 16), 555 delay cells, and no clock net over
eight loads. With the kit's mixed clock wire estimate, which stands for
routing on any layer, the same tree reads 3.60 ns of insertion, so the clock
layer range is needed to meet 3.5 ns. At the typical corner 37 clock pins
are still over 150 ps of slew, up to 247 ps.

Inputs are timed from the clock's edge at its pin, while their registers see
the clock only after its tree, so several inputs missed hold by up to 2.8 ns.
Each is mended by a chain of ``sg13g2_dlygate4sd3_1`` right behind its pad
(``flow/port_delay.tcl``), never by buffers at every endpoint. The chain is
sized from a timing session for each of ``func`` and ``shift`` at the slow
and the fast corner (``flow/port_hold.tcl``, one corner loaded in each) for a
hold margin of 0.1 ns. On the run above the chains were:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Input
     - Delay cells
     - Worst hold or removal before, slow corner
   * - ``spi_mosi_i``
     - 5
     - -1.11 ns in ``func``
   * - ``spi_cs_n_i``
     - 2
     - removal at the SPI reset
   * - ``scan_en_i``
     - 3
     - -1.48 ns in ``shift``, 12,841 endpoints
   * - ``scan_in_i[1:3]``
     - 5 each
     - about -2.8 ns in ``shift``
   * - ``sensor_data_i[3:0]``, ``sensor_strobe_i``
     - 4 to 5 each
     - -2.80 ns in ``shift``

After them no input misses hold or removal in ``func``, ``shift`` or
``mbist`` at the slow or the fast corner (worst +0.156 ns, ``sensor_strobe_i``
in ``shift`` at the fast corner).

The pose clock is bit 1 of a two-bit counter in the core domain, driven out
through ``u_pad_e_pose_clk`` between the pose data pads. The pose data, valid
and interrupt registers load only in the core cycle after the pose clock
rises, so a byte launched there has three core cycles to the next pose edge.
The constraints state this as a setup multicycle of 3 from ``core_clk`` to
``pose_clk`` with its matching hold multicycle of 3. An assertion in
``olv_pose_tx``, active in every testbench run, checks that the registers
change in no other cycle.

The sensor and SPI domains cross to the core through two-flop synchronizers
(``olv_sync``), a Gray-pointer FIFO for the sensor words, and held data with
toggle requests for SPI transfers and for the frame period. The frame period
needs its handshake because the end of a BIST restarts the timer in a core
cycle that the host does not see, so a FRAME_PERIOD write can come exactly as
the timer takes the period. These crossings are bounded by one core period and
their hold checks are cut, with the reasons given in the constraints.

Resets
~~~~~~

``rst_n_i`` asserts asynchronously and is released through a two-flop
synchronizer in each of the core and sensor domains. The SPI logic is reset
while ``rst_n_i`` is low or ``spi_cs_n_i`` is high and leaves reset directly
at the falling chip select, since SCK runs only during a transfer. The
receiver and the fit engine also have soft resets from ``CTRL``, and a BIST
run holds both. Reset lengths and their effects are given in "Olivinex-PE
interface", section "Resets". In test mode the synchronizer flops are held out
of reset and every domain reset is forced inactive, so that scan shift cannot
reset the logic that it loads.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Mode
     - ``test_mode_i``
     - ``scan_en_i``
     - Timed
   * - ``func``
     - 0
     - 0
     - all functional clocks, every port budget
   * - ``shift``
     - 1
     - free
     - ``scan_clk`` on every flop, shift and capture paths, scan pins
   * - ``mbist``
     - 0
     - 0
     - functional clocks with the BIST enable register held at 1, so the
       controller and the macros' BIST pins are timed

In ``shift`` the test muxes put the sensor and SPI domains on ``clk_i``, each
on its own tree. The scan enable has no case value there, so the functional
paths between the trees are timed in capture as well.

Scan
~~~~

The floorplan stage swaps every flop for its scan twin before the outline is
sized, and the global placement stage stitches them (``flow/scan_stitch.tcl``)
into four chains by location, each over one quarter of the core in a column
that it runs up and back down. The frozen netlist has 13,416 flops: 12,975 on
the core tree, 327 on the sensor tree and 114 on the SPI tree (one of them,
``spi_miso``, on the falling edge). Each chain holds 3,354 flops. Each tree is
one unbroken run of its chain, sensor first, then SPI, then core, and a lockup
latch (``sg13g2_dllrq_1``, open while the launching clock is low) sits at each
change of tree, four in all in chains 0 and 1. The falling-edge flop heads its
chain, so chain 0 shifts out after 3,353 clocks. No chain ends on the first
stage of a synchronizer. The tails reach the ``scan_out_o`` pads through an
AND with the scan enable, so the pads stay low in operation. Each AND takes
the enable from its pad net, ahead of the enable's hold delay and buffer
tree, since the path from ``scan_en_i`` to ``scan_out_o`` carries both
tester windows (I/O budget, "Scan"). The tree stage connects them there
after it puts in the port delay chains, and the ECO stage checks it again.
At 25 MHz one load takes 3,354 x 40 ns = 134 us.

The scan enable reaches its 13,416 scan pins through a tree of 1,919 buffers
that the placement stage builds by location, eight loads a buffer
(``flow/scan_enable_tree.tcl``), since the repair of so wide a net took over
20 minutes. The leaves are ``sg13g2_buf_2``, since each drives eight pins
a few tens of um apart, and the upper levels ``sg13g2_buf_8``.

Shift and capture time every tree from one clock, and each tree has its own
insertion, so the first stage of a synchronizer between two functional
domains can miss hold there, while the flow's own constraints treat that
crossing as asynchronous (run ``fifth_pass``: -0.25 ns at 12 endpoints after
routing). A stage of its own after the clock trees (``flow/shift_hold.tcl``)
repairs hold under the ``shift`` constraints, with the 0.05 ns margin of the
other stages. On the trees of run ``fifth_pass`` it found -0.312 ns at 81
endpoints and put in 115 buffers. The chains are checked on every placed database by the floorplan
check and shifted through in simulation by ``make -f flow/Makefile scan-sim``.

Floorplan
---------

Outline
~~~~~~~

The die is square, with a seal ring, and its core is sized from the
synthesized area at 53% utilization, not counting the keep-out::

    core side = sqrt((cells + macros) / 0.53 + 350^2)

rounded up to a multiple of 30.24 um, which is a whole number of sites
(0.48 um) and of rows (3.78 um). The core starts 362.88 um from the die edge,
the multiple of 30.24 um nearest to the 375 um of the pad ring (70 um bond
pads, 70 um to the seal ring, 180 um pads and room for the core rings). The
netlist of the five-column placement run ``placement_slew_bound`` has
1,521,922 um^2 of cells (scan flops included) and 475,557 um^2 of macros, so::

    sqrt(1,997,479 / 0.53 + 122,500) = 1,972.7 um  ->  1,995.84 um core
    die = 2 x 362.88 + 1,995.84 = 2,721.60 um

The outline is now fixed at these figures (RTL freeze): a die of 2,721.60 x
2,721.60 um (7,406,907 um^2) and a core of 1,995.84 x 1,995.84 um
(3,983,377 um^2, 3,860,877 um^2 less the keep-out). The frozen netlist fills
51.7% of the core less the keep-out at synthesis, since the next step of the
grid down, 1,965.60 um, would give 53.4%. The field model's lanes for the
other movers came after freeze, and with them the netlist fills 56.0% of the
same core at synthesis (1,685,583 um^2 of cells with scan flops on run r16,
mapped by ``&nf``, run record "Cell mapping in synthesis"). The outline is therefore
held at 56% since then, and the floorplan stage fails if a later netlist
needs a larger core at 56%.

Placement, the clock trees and repair add cells to the synthesized netlist.
The floorplan check holds every placed database between 54% and 62%, and the
utilization check (``make -f flow/Makefile utilization``) holds the routed
one to the same 62%, so the outline keeps room for the detailed placer and the
router. Before the lanes these bands were 51% to 59%. On run ``fifth_pass`` the additions came to 9 points after routing
(60.8%), more than the band allows. Their largest parts were the tie cells
(6,803 of them, one for each flop without a reset and each tied macro pin,
49,400 um^2), the clock trees (57,000 um^2), the fanout buffers of the
placement's timing repair (80,500 um^2 of ``sg13g2_buf_1``) and the scan
enable tree (30,200 um^2). Tied pins in each 50 um square now share one tie
cell, up to the kit's fanout limit of 8 (``flow/tie_share.tcl``), which
took that placement's ties to 1,164 (-40,900 um^2).

Pad ring
~~~~~~~~

Each side has sixteen pads, and every group faces its partner on the board:
the sensor port west, the pose port east, the host north and test south.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Side
     - Order
     - Pads
   * - west
     - south to north
     - reserved 0 to 3, VSS, VDD, sensor_data_0, sensor_data_1,
       sensor_strobe, sensor_clk, sensor_data_2, sensor_data_3, IOVSS, IOVDD,
       sensor_conv, VSS
   * - north
     - west to east
     - VDD, VSS, spi_miso, spi_mosi, spi_cs_n, spi_sck, clk, VDD, VSS,
       rst_n, IOVDD, IOVSS, VDD, VSS, VDD, VSS
   * - east
     - south to north
     - VDD, IOVSS, IOVDD, pose_data_0 to pose_data_3, pose_clk, pose_valid,
       pose_data_4 to pose_data_7, IOVDD, IOVSS, pose_irq
   * - south
     - west to east
     - test_mode, scan_en, scan_in_0, scan_in_1, VDD, VSS, scan_in_2,
       scan_in_3, VDD, VSS, scan_out_0 to scan_out_3, VDD, VSS

Signal inputs use ``sg13g2_IOPadIn`` and every signal output
``sg13g2_IOPadOut16mA``, the scan outputs included. The scan outputs had
``sg13g2_IOPadOut4mA`` pads at first, which take about 9 ns into 10 pF at the
slow corner and miss the shift window on the path from the scan enable.
``sg13g2_IOPadOut30mA`` would gain only 0.15 ns over the 16 mA pad at that
load and switch twice the current into the I/O ground. The "I/O budget" sheet gives
the arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cell
     - Pads
   * - ``sg13g2_IOPadIn``
     - sensor_data_0 to sensor_data_3, sensor_strobe, sensor_clk, spi_mosi,
       spi_cs_n, spi_sck, clk, rst_n, test_mode, scan_en, scan_in_0 to
       scan_in_3
   * - ``sg13g2_IOPadOut16mA``
     - sensor_conv, spi_miso, pose_data_0 to pose_data_7, pose_clk,
       pose_valid, pose_irq, scan_out_0 to scan_out_3
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - VDD, VSS (9 each)
   * - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - IOVDD, IOVSS (4 each)
   * - ``sg13g2_IOPadAnalog``
     - reserved 0 to 3

The instances are named ``u_pad_<side>_<name>`` in the RTL top, and
``flow/pad_order.tcl`` holds the same order. The ring holds 9 VDD and 9 VSS
pads for the core and 4 IOVDD and 4 IOVSS pads for the pad ring, and with the
34 signal pads and the 4 reserved pads that makes 64. The clock pad is the
seventh from the west, where it faces the gap in the north macro row, and the
sensor clock and strobe pads face the gap between the frame buffers (see
"Macros" below). The pose clock sits in the middle of the pose data so
that data and clock see the same pad and wire. The four reserved analog pads
are the first four of the west side from the south-west corner, for the
process monitor that is placed in the keep-out at tape-out. I/O filler closes
every gap in the ring.

The supply counts are derived in "Supply pads" below.

Macros
~~~~~~

Each macro is a strip 118.78 um deep with all its signal pins on one long edge
(596.48 um for 256x48, 416.64 um for 256x32 and 784.48 um for 256x64). The
first full pass stacked them in a west column of pairs that faced each other
across 80 um channels, and each channel had to carry the nets of two pin
edges out through its mouth. Global routing overflowed there (667), and the
detours set the worst paths, the clock skew after routing and the router's
shorts (run record "First full pass").

The macros now stand along three core edges, each with its pin edge facing the
open core, so that no channel holds the pins of two macros. The LEFs allow
R90, so the frame buffers stand upright on the west edge with their pins
facing east. Macros keep 20 um from each other and from the core edge.
Coordinates are from the die's origin.

.. list-table::
   :header-rows: 1

   * - Macro
     - Edge
     - Orientation
     - Pins face
     - Box (um)
   * - ``u_fb0``
     - west
     - R90
     - east
     - (382.88, 732.88) to (501.66, 1329.36)
   * - ``u_fb1``
     - west
     - R90
     - east
     - (382.88, 1603.46) to (501.66, 2199.94)
   * - ``u_offset``
     - north
     - R0
     - south
     - (521.70, 2219.94) to (1118.18, 2338.72)
   * - ``u_gain``
     - north
     - R0
     - south
     - (1258.50, 2219.94) to (1854.98, 2338.72)
   * - ``u_trim``
     - north
     - R0
     - south
     - (1874.82, 2219.94) to (2291.46, 2338.72)
   * - ``u_coef``
     - south
     - MX
     - north
     - (732.90, 382.88) to (1517.38, 501.66)
   * - ``u_decay``
     - south
     - MX
     - north
     - (1537.38, 382.88) to (1954.02, 501.66)

The west edge above the keep-out holds the two frame buffers with a 274 um
gap between them, which faces the sensor clock and strobe pads. The other
sensor pads stand behind the frame buffers, and their wires run round the
macro ends in the space between the pad row and the core. The north row starts
20 um east of ``u_fb1`` and ends 47 um short of the core's east edge. Its 140 um
gap between ``u_offset`` and ``u_gain`` faces the clock pad, so that the clock
root enters the core near the middle of the north side. The SPI pads stand
behind ``u_offset`` and the reset pad behind ``u_gain``, and their wires route
round the strips. The SPI inputs and the reset have tens of nanoseconds to
spare. The SPI output leaves on the falling SCK edge and must reach the board
by the next rising edge, a 10 ns window of which its pad takes about 4.2 ns
at the slow corner, so the wire round ``u_offset`` (about 0.2 ns) fits. The field-model tables lie along the south edge east of the
keep-out with the field model above them. ``flow/floorplan.tcl`` finds every
macro by its instance name and stops if the west edge leaves less than 250 um
between the frame buffers or the north row does not fit.

A turned macro's Metal4 supply bars run horizontally, parallel to Metal5, so
the Metal5 straps of the other macros would meet them only by chance. The
turned frame buffers get a macro grid of their own, with upright TopMetal1
straps (2 um wide at a 12 um pitch) joined to every bar by via stacks through
Metal5. The floorplan check counts a via on each of the 152 supply bars of
each frame buffer.

Pin edges against tracks
^^^^^^^^^^^^^^^^^^^^^^^^

A pin edge that faces the core spreads its nets in the direction that leaves
the macro: horizontally on Metal3 and Metal5 in front of a frame buffer, and
vertically on Metal2 and Metal4 under the north row and over the south row.
The table counts the driven nets at each pin edge (the BIST data input is one
net to all its pins) against the tracks of those two layers along the edge,
before the router's derating. ``flow/macro_interface.py`` gives these figures
from a placed database.

.. list-table::
   :header-rows: 1

   * - Macro
     - Nets
     - Pin edge (um)
     - Tracks along the edge
     - Nets per track
   * - ``u_fb0``, ``u_fb1``
     - 128
     - 589.9
     - 2,809 (Metal3, Metal5)
     - 0.05
   * - ``u_offset``, ``u_gain``
     - 128
     - 589.9
     - 2,458 (Metal2, Metal4)
     - 0.05
   * - ``u_trim``
     - 93
     - 410.1
     - 1,709 (Metal2, Metal4)
     - 0.05
   * - ``u_coef``
     - 162
     - 777.9
     - 3,241 (Metal2, Metal4)
     - 0.05
   * - ``u_decay``
     - 93
     - 410.1
     - 1,709 (Metal2, Metal4)
     - 0.05

In the north-west corner the band in front of ``u_fb1`` and the band under
``u_offset`` cross over an area of about 80 x 80 um. The frame buffer's nets
leave it eastwards on Metal3 and Metal5, and the table's southwards on Metal2
and Metal4, so the two sets cross on different layers and share no track. The
trial global route of the placement (run ``floorplan_edges``) had no overflow
there or anywhere else.

Read registers
^^^^^^^^^^^^^^

The slow-corner read leaves about 0.7 ns between the macro's output and its
register, so every register that takes a macro's read data, directly or
through one gate, is held by a placement region to a band 80 um deep in front
of the macro's pin edge (``flow/macro_regions.tcl``). These are the BIST
capture registers, which SPI reads use as well, and the read registers of the
gatherer and the field model. The gatherer's frame word reads either frame
buffer through the buffer select, so its region spans both bands and the gap
between them, and each bit sits between the two pins that it reads.

Address and write-data registers drive several macros (the sensor index
addresses all five sensor tables), so they cannot sit by every macro, and
their paths have several nanoseconds to spare. They are placed by the placer.

A turned SRAM is as clean as the kit's own: one RM_IHPSG13_1P_256x48_c2_bm_bist
in each of R0, MX and R90, alone in an empty top cell, passes the main rules of
the kit's deck ``ihp-sg13g2.drc`` (density not run) with no marker beyond the
eight Metal1 pin off-grid markers that the kit's GDS shows alone in
RM_IHPSG13_1P_BLDRV (``make -f flow/Makefile macro-orientation``, run
``fill_density``).

South-west keep-out
~~~~~~~~~~~~~~~~~~~

The south-west 350 x 350 um of the core is kept free of every layer below
TopMetal2, fill included. It has no rows or cells, and an obstruction covers
it on every routing, cut and front-end layer, so only TopMetal2 crosses it.

The kit judges density in 800 um windows on a 400 um step from the die's
corner, and adds a row and a column of windows that end on the top and right
edges (at 1,921.6 um here). Every metal from Metal1 to Metal5 must cover 25%
to 75% of each window, and 35% to 60% of the die. The keep-out lies in four
windows, and an empty corner of that size stays within reach of the 25%
minimum:

.. list-table::
   :header-rows: 1

   * - Window (um)
     - Keep-out in it (um^2)
     - Empty fraction
     - Needed on the rest
   * - 0 to 800, 0 to 800
     - 122,500
     - 19.1%
     - 30.9%
   * - 0 to 800, 400 to 1,200 (and its mirror)
     - 109,508
     - 17.1%
     - 30.2%
   * - 400 to 1,200, 400 to 1,200
     - 97,894
     - 15.3%
     - 29.5%

The fill's open pattern alone (3 um squares on a 4.2 um pitch) covers 51% of
free ground, and the routing beside the keep-out adds to it, so no window
needs more fill than the rest of the die.

Fill and density
~~~~~~~~~~~~~~~~

``flow/fill.py`` fills each metal from Metal1 to Metal5 wherever it finds free
ground, which is everything inside the seal ring that keeps the kit's filler
spacing of 0.42 um (MFil.c) from the layer's wiring, pins and the cells that
draw the layer, outside the keep-out. It works in 200 um tiles and three
passes from large shapes to small ones:

.. list-table::
   :header-rows: 1

   * - Pass
     - Shape (um)
     - Gap (um)
     - Fills
   * - open
     - 3 x 3
     - 1.2
     - open ground, at about 51%
   * - along
     - 1 x 4.6, along the layer's routing direction
     - 0.42
     - channels between wires
   * - square
     - 1 x 1
     - 0.42
     - what is left

No shape is narrower than 1 um (MFil.a1) or wider than 5 um (MFil.a2). KLayout
chooses the pattern origin for each piece of free ground, and now and then two
pieces end closer than 0.42 um. Every shape at such a spot is taken out, about
one in 1,000. TopMetal1 and TopMetal2 get 5 um squares on an 8 um pitch at
3 um spacing, and Activ with GatPoly shares one tile pattern clear of every
cell.

``make check-gds`` checks the keep-out and every density window and global
figure that the kit's density deck judges (Activ, GatPoly, Metal1 to Metal5,
TopMetal1, TopMetal2). On the first full pass's routed layout, filled again
(run ``fill_density``), the worst windows and the die are:

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst window
     - Die
     - Limits, window and die
   * - Activ
     - 29.0%
     - 35.9%
     - 25 to 65%, 35 to 55%
   * - GatPoly
     -
     - 15.6%
     - none, 15% or more
   * - Metal1
     - 34.5%
     - 44.7%
     - 25 to 75%, 35 to 60%
   * - Metal2
     - 28.4%
     - 37.6%
     - 25 to 75%, 35 to 60%
   * - Metal3
     - 31.3%
     - 49.4%
     - 25 to 75%, 35 to 60%
   * - Metal4
     - 31.5%
     - 51.4%
     - 25 to 75%, 35 to 60%
   * - Metal5
     - 40.1%
     - 55.6%
     - 25 to 75%, 35 to 60%
   * - TopMetal1
     -
     - 42.0%
     - none, 25 to 70%
   * - TopMetal2
     -
     - 36.8%
     - none, 25 to 70%

The worst metal windows lie in the routed core, at 1,200 to 2,000 um in x and
800 to 1,600 um in y. Beside the keep-out the lowest window is Metal2 at 30.5%
(400 to 1,200 um both ways). GatPoly and Activ over the die have the least
room, at 0.6 and 0.9 points above their minima.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - Metal1
     - follow-pin rails on every row
     - 0.44
     - 3.78
   * - Metal5
     - straps over the macros, joining their Metal4 supply pins
     - 2.0
     - 12.0
   * - TopMetal1
     - vertical core straps, core ring
     - 2.2, ring 10
     - 75.6
   * - TopMetal2
     - horizontal core straps, core ring
     - 2.2, ring 10
     - 75.6

The two rings run 4.5 um outside the core, 2 um apart, with VDD outside, and
meet the pads only through the supply pad straps described below. The rails
join TopMetal1 through via stacks, and the macro straps join the macros'
Metal4 pins and TopMetal1. Signals route on Metal2 to Metal5, with Metal1 left
to cell pins and rails, which keeps within the specification's Metal1 to
Metal5.

Supply pads
~~~~~~~~~~~

The core takes its supply through nine VDD and nine VSS pads
(``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``), and the pad ring takes its own
through four IOVDD and four IOVSS pads. The pad ring's rails run through every
pad cell by abutment, so each of the four nets is one rail around the die.
Inside the ring, each core supply pad has its own 10 um strap to its core ring,
and no other pad is tied to the rings:

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Net
     - Sides
     - Strap
   * - VDD
     - north, south
     - TopMetal2 from the outer ring onto the pad's TopMetal2 pin
   * - VDD
     - east, west
     - TopMetal2 onto the pad's TopMetal2 pin, 25 TopVia2 cuts to the ring
   * - VSS
     - north, south
     - TopMetal1 under the VDD ring onto the pad's TopMetal1 rail, 25 TopVia2
       cuts to the inner ring
   * - VSS
     - east, west
     - TopMetal2 over the VDD ring, 25 TopVia2 cuts at the ring and 25 on the
       pad's TopMetal1 rail

``flow/grid.tcl`` draws the straps after pdngen, each from the pad's middle
or, where the other net's core straps run out to the outer ring, moved along
the pad until it keeps its spacing from them. We do not use pdngen's
``-connect_to_pads`` because it reaches only the pads of the east and west
sides, and there it ties the rings to whichever pad cell lies in front of them.

Static IR drop is judged with each core net fed only at the pad ends of its
nine straps (the sources of the sign-off power settings, written by
``flow/supply_sources.py`` from the grid database, and checked against the
grid by ``check-floorplan``). IOVDD and IOVSS have no wires of their own, so
they are fed where the bond pad joins each of their pads.

The limits are the specification's 2.5% of the supply per net (30 mV at
1.2 V) and the technology LEF's DC current limits. The LEF gives a bare value
for each cut layer, which we read as a limit per cut.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layer
     - Limit
     - Supply use
   * - Metal1
     - 1 mA/um
     - rails, 0.44 um
   * - Metal2 to Metal5
     - 2 mA/um
     - via stacks, macro straps
   * - Via1 to Via4
     - 0.4 mA a cut
     - via stacks
   * - TopVia1
     - 1.4 mA a cut
     - via stacks
   * - TopMetal1
     - 15 mA/um
     - straps, ring, VSS pad straps
   * - TopVia2
     - 10 mA a cut
     - strap crossings (one cut), ring and pad joints
   * - TopMetal2
     - 16 mA/um
     - straps, ring, pad straps

The kit states no current rating for its supply pad cells (their Liberty,
their LEF and the I/O library's documentation have none), so a pad is judged
by its strap. A 10 um TopMetal2 strap carries 160 mA, a TopMetal1 strap
150 mA and a 25-cut TopVia2 joint 250 mA. ``make current-density`` checks every
segment and via of the sign-off current tables against these limits and
prints the current at each feed point.

We sized the counts on the grid of the placed design before routing
(run ``supply_grid_pads``), because sign-off cannot measure power on a
database without routed nets. The estimate solves the TopMetal1 and TopMetal2
mesh with its rings, pad straps and TopVia2 joints, and loads it evenly
outside the keep-out. It leaves out the pad ring's own rails, so no current
passes along the ring from one pad to another, which makes it pessimistic. The
drop and the currents scale with the core current, so the table gives them at
100 mA (120 mW at 1.2 V):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Pads a net
     - VDD drop (mV)
     - VSS drop (mV)
     - Largest pad current (mA)
     - Worst top-metal density (mA/um)
   * - 9 (the ring)
     - 10.5
     - 10.3
     - 15.0
     - 1.5
   * - 5
     - 13.4
     - 15.3
     - 25.4
     - 2.5
   * - 3
     - 25.1
     - 24.7
     - 40.2
     - 4.0

The rails and the via stacks from Metal1 to TopMetal1 add about 0.3 mV at
100 mA (some 6,300 stacks of about 18 ohm, and 38 um of rail on each side of
a stack). With nine pads a net, the 30 mV limit is therefore reached near
280 mA of core current, or about 330 mW. The estimate put every current below
30% of its limit there, but the routed check below reads 62% on the SRAMs'
Metal4 pins, 42% on TopVia2 and 41% on the Metal1 rails at about 113 mA, which
would reach their limits near 180 mA (Metal4) and 270 mA (TopVia2). The drop and
the SRAM supply pins therefore set the headroom together, not the pads. Five pads would hold the limit only to about 190 mA, and three to
about 120 mA. Fed all along its ring instead, the mesh alone drops 5.4 mV
(VDD) and 5.0 mV (VSS) per 100 mA, so about half of the drop with nine pads
lies in the rings between the pads and half in the mesh.

The I/O supply counts are not measured. Sign-off leaves the pads' own current
out of power and IR drop, and the kit gives no rating for the I/O supply pads
either. The east side carries eleven 16 mA outputs on two IOVDD and two IOVSS
pads, which is the densest group. Its average current follows from the board
load. The pose clock charges 10 pF to 3.3 V at 35 MHz, which is 1.2 mA, and a
data or valid line at most half of that, so the side draws about 6.5 mA. What
sets the I/O count is therefore the peak when all eleven switch together (up to
176 mA), and that simultaneous switching is not analysed here.

The measured figures come from the sign-off run on the routed database of
run ``first_full_pass``, with the workload's steady window, and from our
current-density check on its current tables (``make current-density``), which
takes each wire at the narrowest width that the grid draws on its layer and
each via as one cut, so its densities are upper bounds:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Routed run
   * - Power (mW)
     - 136 in all: 70.7 internal, 65.3 switching, 0.03 leakage (sum of the
       run's instance table)
   * - IR drop, VDD and VSS (mV, %)
     - 9.0 mV (0.75%) and 9.2 mV (0.76%), against 30 mV (2.5%)
   * - Worst current density by layer
     - 62% of the limit on Metal4 (SRAM supply pins), 42% on TopVia2, 41% on
       the Metal1 rails, 33% on TopMetal2, 31% on TopMetal1, at most 22% on
       the other layers
   * - Current at each supply pad (mA)
     - VDD 6.6 to 11.6, VSS 7.3 to 11.4

Timing corners
~~~~~~~~~~~~~~

Sign-off times the slow corner with the maximum RC and the fast corner with
the minimum. Its SPEF files carry the nominal extraction of the kit's rules
with a capacitance unit of 1.12 pF at the slow corner and 0.88 pF at the fast
one, and the resistance is nominal at both. The flow's stages use the same
corners: each scales the platform's wire estimates by 1.12 and 0.88 for its
two corners (``flow/corner_rc.tcl``), and the ECO stage writes one SPEF a
corner in the same way.

The stages first used the nominal estimates and extraction for both corners,
and the difference was large. On the routed database of run
``second_pass_rtl`` the flow's extraction read -0.08 ns of setup and sign-off
read -0.58 ns, on the same path (a field-model decode whose weak gates drive
long wires, 12% more load on each net of the path). With the corner scaling
the flow's extraction of that database reads -0.582 ns, the sign-off figure.

The margins of the repairs are set by stage:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Repair
     - Margin
     - Reason
   * - setup after the clock tree
     - 0.6 ns
     - setup reads about 0.6 ns worse at global routing
   * - setup after global routing
     - 0.05 ns
     - the last repair before routing
   * - hold, every stage, and in ``shift`` after the clock trees
     - 0.05 ns
     - kept small, since every hold buffer adds area
   * - hold at the input ports
     - 0.1 ns
     - delay cells behind the pads are sized for both corners
   * - slew and capacitance after global routing
     - 20%
     - the frame buffers' read nets routed 7% to 17% over the macro's
       64 fF limit

ECO stage
~~~~~~~~~

The flow's last stage mends the routed database from its extracted wires,
in five OpenROAD sessions (``flow/eco_extract.tcl``, ``flow/eco_shift.tcl``,
``flow/eco.tcl``, then ``flow/eco_extract.tcl`` again and
``flow/eco_close.tcl``):

* Extraction writes one SPEF a corner with the sign-off's maximum and
  minimum RC, in a session of its own, since extraction drops the router's
  patches from the wires in memory.
* The shift session reads the ``shift`` constraints that the sign-off uses.
  It checks that the scan output gates take the scan enable from its pad
  net ("Scan") and repairs what routing left of shift hold, up to the
  operation session's limits. It places its cells and lists the nets that
  it changed, and routes nothing.
* The operation session repairs slew and load (``repair_design``), setup by
  delay cells at early leaves and then by sizing alone at up to 1,000
  endpoints, and then hold up to 0.3 ns at up to 200 endpoints. A leaf
  buffer that drives only flops gets a delay cell at its input when those
  flops capture setup misses from an earlier launch clock
  (``flow/useful_skew.tcl``, trial record "Trial useful_skew").
  The delay counts from the capture's early arrival, so it may take that
  arrival no later than the latest core clock sink's early arrival, which
  keeps the skew that our clock report measures. The closing session uses
  the same step and bound. Its repairs, like the shift session's, estimate the nets
  that they change from the placement, with the extracted SPEF read over
  the rest; with no estimate the resizer used wire load models, which this
  kit lacks, and sized the new buffers of ``fifth_pass``'s ECO on no wire.
  Buffers that the repairs leave driving nothing are removed, since the
  router stops on a net that holds its driver alone (DRT-0222 on
  ``sixth_pass``). The session then puts in the diodes for the first
  routing's antenna misses and a diode on each standard-cell input that an
  SRAM output drives (``flow/macro_diodes.tcl``, 382 on run
  ``fifth_pass``), since the SRAMs' LEFs carry no antenna values and
  ``check_antennas`` cannot judge those nets. Its legalization moves only
  new and resized cells, the others being locked for it (on a trial with
  300 cells resized on run ``fifth_pass``'s global route, 186 moved and no
  other).
* With ``eco_route_all`` set (the flow's setting) every net is then routed
  anew from its global route; otherwise only the nets of new, resized or
  moved cells, of the shift session's list, of pins whose access point moved
  and of the pins listed in ``eco_reroute_pins``. Routing only those did not
  converge on run ``fifth_pass``: the router stopped on pins of unchanged
  cells (DRT-1231) or piled up violations (run record "Fifth pass"). No
  antenna round follows (``eco_antenna_rounds``), since each is another
  pass of the router over the die. Before routing every net anew, the stage
  therefore puts in diodes for the new global routes at a 50% ratio margin,
  with every other cell locked so that none leaves its net's global route,
  since routing broke the ratio on 51 nets of ``fifth_pass`` that the global
  stage's 30% had passed, and on 24 more after the ECO's own routing. The
  clock rule's double spacing is taken off Metal2, where clock nets only
  reach their pins, because both routings of ``fifth_pass`` ended on a
  Metal2 marker between a clock net and a signal beside a pin. Fillers go
  in, pin access runs, and the stage stops if a standard cell's signal pin
  has no access point. The routing may run 24 iterations.
* Last, it fills two shapes of one supply net that stand closer than their
  layer's spacing (a pad strap beside a core strap gave one TM1.b and one
  TM2.b marker on run ``fourth_pass``).
* The closing session works on the extracted wires of that new routing,
  since routing every net anew changes the wires on which the operation
  session judged slews and loads, and breaks the antenna ratio on nets of
  its own. After the operation session of ``sixth_pass`` the sign-off found
  setup and hold met but one SRAM data input at 0.648 ns of slew (600 um of
  wire from an ``sg13g2_buf_2``), one SRAM output at 65.6 fF (its two diodes
  included) and 27 nets over the antenna ratio. The session first puts in
  diodes for the antenna misses on the routed wires (``repair_antennas``,
  every other cell locked), then repairs slew and load on the extracted
  wires at a 10% margin, legalizes only the new and resized cells, and routes
  the diodes and the changed nets, every other net keeping its wires. On
  ``sixth_pass``'s final database the slew and load repair put in 37
  fanout buffers, since the resizer counts a diode as a load, and one of
  them took setup to -0.167 ns, so setup is mended by sizing and hold by
  buffers after the repair, as in the operation session. The routing of the
  changed nets then left 5 nets over the ratio, 4 of them nets of the new
  buffers, which had no wires when the diodes went in, so up to two antenna
  rounds follow (diodes on the routed wires, then routing again). On that
  database the session put in 28 diodes, resized 41 cells, added 74 buffers,
  routed 212 nets again, and its one antenna round 12 more diodes; the
  sign-off then found setup +0.061 ns, hold +0.022 ns, every electrical
  item met, no antenna net and no marker but the reserved pads' shorts
  (run record "Sixth pass"). Before its repairs the session also reads the
  core clock's arrival at every flop and SRAM clock pin on the extracted
  wires. Where they spread over more than 0.55 ns (our clock report allows
  0.6 ns), each flop that comes more than 0.55 ns ahead of the latest sink
  gets an ``sg13g2_dlygate4sd1_1`` of its own at its clock pin, and each
  clock buffer (``sg13g2_buf_2`` to ``sg13g2_buf_8``) that drives a sink
  more than 0.55 ns behind the earliest remaining one is sized up a step. On
  ``sixth_pass``'s final database that was 4 flops and 53 buffers, which
  took the spread from 0.645 ns to 0.581 ns by the placement estimate of
  the changed nets, and after the session's routing our clock report on its
  extraction read 0.581 ns with an insertion of 3.332 ns, setup +0.061 ns
  and hold +0.022 ns. After its first antenna repair the session also
  measures every SRAM input pin, as the routed cumulative ratio that
  ``check_antennas`` gives for the pin plus the pin's own share from the
  SRAM's LEF (``ANTENNAMAXAREACAR``), which ``check_antennas`` leaves out
  and the kit's deck counts. A pin within 20 of the limit gets a diode beside
  it, and its net is routed again (run record "SRAM input antennas"). The
  setting ``eco_antenna_rounds`` (0) bounds
  the rounds of the operation session alone; its comment in the settings,
  which leaves what ``check_antennas`` still finds to the sign-off, predates
  the closing session and is corrected at the next change of the settings,
  which reruns every stage. In the release run, the whole flow from an empty
  build folder, the session gave the trial's database bit for bit, and the
  sign-off found every electrical and antenna item met (run record
  "Release 1.0").

Changes after RTL freeze
------------------------

The RTL was frozen at the first full pass. Each change since then has a
reason from a check, a run or a failing test. Only the new reset value of
``FIT_REACH`` and the field-model lanes change the poses that the chip
computes.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Change
     - Reason
     - Shown by
   * - ``FIT_REACH`` resets to 0x4000 (4 pitches) in ``olv_regfile``
     - Design review row C1: a reach of 3 pitches left a close neighbour's
       field between 3 and 4 pitches unsubtracted ("Fit accuracy")
     - ``python3 -m model.reference --spacing``; bench runs on the
       regenerated cases
   * - ``scan_out_o[3:0]`` on ``sg13g2_IOPadOut16mA`` in place of
       ``sg13g2_IOPadOut4mA``
     - Sign-off timing of the first full pass in ``shift``: the scan outputs
       missed the tester window by up to 4.99 ns behind a 4 mA pad ("I/O
       budget", section "Scan")
     - the budget sheet's arithmetic; flat timing in ``shift``, where every
       scan output path closes at both corners from run ``fifth_pass`` on
       (I/O budget sheet)
   * - ``reserved_io[3:0]`` on the reserved pads' ``pad`` pins in
       ``olivinex_pe``
     - Sign-off checks routing and LVS read each reserved bond pad, open on
       its pad's own net, as a short, and the checks' netlist flattening
       wrote ``assign n = n`` for a pad pin on an inner net, so the power, IR
       and routed gate-level benches did not build. On a port the bond pad
       sits on the port's net as at every signal pad.
     - run record "Trial reserved_ports": no short in the routing check's
       trace and the gate-level bench passing on the placed netlist;
       routing, LVS, power and IR at the next full run (not yet run)
   * - ``committed`` in ``olv_fit_seq`` is a packed array
     - Sign-off check ``rtl`` of the first full pass: synthesis took the
       unpacked array for a memory, merged its words in pairs and renamed
       their flops, so the check paired ``committed[1]`` and ``[2]`` (and the
       slot poses loaded from them) with the wrong words
     - ``signoff run --only rtl`` on a fresh synthesis linked into a
       database: all items pass
   * - The reciprocal's leading-one position is encoded from a one-hot mask
     - The same check: the old chain of constant assignments made synthesis
       extract ``leading`` as a state machine, whose unused codes 39 to 63
       load 31 where the RTL holds them, and the check's random start
       states reach those codes
     - the same run; both modules are proved equal to the frozen RTL with
       yosys ``equiv_induct``

   * - The window gatherer gives the field model a lane for each other slot
       in reach, and the field model subtracts every lane's field
       (``olv_window_gather``, ``olv_field_model``, schedule in
       ``olv_field_layer``)
     - Requirements, function: a sensor within reach of a second mover
       subtracts that mover's field, and every other mover in reach is such
       a mover. Only the nearest was subtracted, so on the 6-pitch triangle
       the poses at the pins were off by up to 0.0224 pitch and 0.0209 rad
     - the bench's triangle case against the true poses; the engine bench's
       case with all three lanes in reach; the field unit bench at 5 to 9
       columns
   * - A lane's field is taken as zero out of reach where it is combined,
       and the Jacobian's x and y entries are scaled and saturated straight
       from the sum of their two products (``olv_field_model``)
     - Setup after placement on run r14 (-0.69 ns, in the field model's
       combines) and the synthesis trials of run record "Cell mapping in
       synthesis" (-0.21 ns at the same stage). Both give the same rows
     - the field unit bench at 5, 6 and 9 columns and the top bench
   * - A ``MEM_CMD`` = 2 that comes while ``MEM_BUSY`` is 1 sets
       ``STATUS.MEM_ERROR`` in ``olv_regfile``, as a refused AUTO write does
     - "Olivinex-PE interface", section "Table loading": a write while
       ``MEM_BUSY`` is 1 is not carried out and sets ``MEM_ERROR``, and the
       loading routine of the integration notes finds lost writes by it
     - the bench's repeated command during a fit
   * - The frame period crosses to the sensor domain by a toggle handshake in
       ``olv_receiver``
     - "Olivinex-PE interface", section "Sensor port": the timer takes a
       whole written period. The end of a BIST restarts the timer in a core
       cycle that the host does not see, and the sensor domain took
       ``FRAME_PERIOD`` straight from the register
     - the bench's frame period write at the end of a BIST, under an
       assertion that the value taken is steady around its capture
   * - A receiver reset counts a frame as cut only if the frame is open or
       waits for its swap after the cycle in which the reset request rises
       (``olv_receiver``)
     - "Olivinex-PE interface", section "Resets": a frame cut by
       ``CTRL.RX_RESET`` is dropped with ``RX_ERROR``. A waiting frame that
       swapped in that very cycle was counted, sent its end record and
       still set ``RX_ERROR``
     - the bench's receiver reset swept one core cycle a step over a
       frame's swap, over a waiting frame dropped as an overrun and over a
       conversion start (next row)
   * - Every conversion start toggles a flop that only the chip reset
       clears, and the core counts a start that a receiver reset clears from
       the FIFO before its pop as a cut frame (``olv_receiver``)
     - "Olivinex-PE interface", section "Resets": the frame in progress is
       dropped with ``RX_ERROR`` also when its conversion start has come and
       no word yet. A start still crossing the FIFO, one or two core cycles
       before its pop, was cleared without ``RX_ERROR``
     - the bench's receiver reset swept one core cycle a step from five
       cycles before the start's pop to two after, across the rise of
       ``sensor_conv_o``. The bench times every conversion pulse from the
       pin's edges and holds a cut one to the interface's bound

The two ``rtl`` causes leave the function unchanged, since no input reaches
``leading`` codes above 38 and the memory held the same values as the
registers do now. They failed the check because it compares next states from
random start states and pairs registers by name. ``meas_pipe`` in
``olv_window_gather`` is the same kind of unpacked array, and synthesis widens
it too. The check passes it on this netlist, but another synthesis could pair
its words wrongly in the same way.

Open items and weaknesses
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Conversion pulses cut by a BIST start or rising in reset
     - The bench's conversion monitor holds a pulse that a BIST start cuts
       to the same 50 ns as one that ``CTRL.RX_RESET`` cuts, but no bench
       run starts a BIST during a pulse, so that case is not simulated. The
       monitor does not fail a pulse that rises while the receiver is held
       in reset. Only the check of the first start's distance from the
       timer's start would see one.
   * - Neighbour's field at the reach radius
     - Every other mover in reach is subtracted (design review C1). Two
       movers at the minimum spacing keep up to 0.032 pitch and 0.037 rad,
       the worst of 4,800 model frames over placements, tables and noise,
       because a sensor near 4 pitches from the neighbour is subtracted or
       not depending on the neighbour's estimation error ("Fit accuracy").
       The model's one frame of three movers on a 6-pitch triangle keeps
       up to 0.023 pitch and 0.021 rad. This is that frame's figure, and
       no bound over many triangle frames has been computed.
   * - Mover field edge inside the window
     - The unbounded magnet model biases z by about 0.11 pitch when the
       real field ends 3 pitches from the centre.
   * - Nine MAC columns
     - The pass is only 9 cycles longer than the solve with its hand-off, so
       any longer solve would make the solver set the pass period.
   * - Heights above 2 pitches
     - The decay stops at entry 127, so a mover lifted beyond 2 pitches is
       modelled as if it were at 2 pitches.
   * - Cell count
     - The five-column netlist with a field-model lane for each other mover
       has 78,514 logic cells by the sign-off size check on run r16, mapped
       by ``&nf``, within the 96,000 that it allows. Mapped as before, it had
       101,920 (run r14), and 86,100 before the lanes.
   * - Singularity rule
     - Cannot trip at the reset values of damping and threshold, except
       through rounding.
   * - First full pass
     - Run ``first_full_pass`` reached GDS and the full sign-off, with the
       misses listed in the sign-off's pending list: congestion at the west
       SRAM column and the timing, routing and antenna faults that follow
       from it, clock skew of 1.02 ns after routing, and metal density under
       25% in the windows beside the keep-out.
   * - Core power against the grid
     - The workload's 136 mW drops 9 mV, well inside 2.5%, so nine VDD and
       nine VSS pads hold with room. The vectorless estimate of 456 mW was
       far above the workload.
   * - I/O supply pads
     - Four IOVDD and four IOVSS pads are a plan figure. No run measures the
       pads' own current, and the kit rates none of its supply pads.
