Olivinex-PE plan
================

Olivinex-PE estimates the six-degree-of-freedom pose of up to four maglev
movers above one conveyor tile. Every 100 us frame it reads 144 three-axis Hall
sensors, fits each mover's pose with three Gauss-Newton iterations and streams
the poses to the motion controller. It is one flat level, ``olivinex_pe``, in
IHP SG13G2 at 140 MHz (7.142857 ns), with seven single-port SRAMs and a 64-pad
ring.

Number formats
--------------

Lengths are counted in sensor pitches. Sensor (row, column) sits nominally at
x = column, y = row, so the tile covers 0 to 11 pitches in both axes. Qm.n is
a two's-complement number with n fraction bits. Every shift in the datapath is
an arithmetic right shift (rounding towards minus infinity), and every
narrowing is a saturation to the target width unless a wrap is stated.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Notes
   * - pose x, y, z
     - Q8.16, 24 bits
     - z is the height of the magnet surface above the sensor plane
   * - pose yaw
     - unsigned 24 bits, 2^24 = one turn
     - wraps
   * - pose roll, pitch
     - Q8.16 rad, 24 bits
     - first-order tilts
   * - sensor sample, offset
     - 16 bits, sensor LSB
     -
   * - gain
     - Q2.14, 16 bits
     - corrected = sat16(((raw - offset) * gain) >> 14)
   * - placement trim dx, dy
     - Q4.12 pitch, 16 bits each
     - trim word bits 31:16 dx, 15:0 dy
   * - relative position, reach radius
     - Q4.12 pitch, 16 bits
     -
   * - field B, residual r
     - 16 bits, sensor LSB
     - r = sat16(measured - modelled)
   * - Jacobian entry J
     - 16 bits
     - sensor LSB per 1/16 of the pose unit (pitch or rad)
   * - accumulator
     - 40 bits
     - sum of 16 x 16 products over 108 rows
   * - sine, cosine
     - Q1.14, 16 bits
     -

Offsets and gains are stored as one 48-bit word per sensor, bits 47:32 for x,
31:16 for y, 15:0 for z. The frame buffer word of sensor i is at address i.

Unit boundaries
---------------

The fit engine is a pipeline of four units with fixed latencies. The
boundaries below are shared by the RTL and the reference model.

1. The window gatherer emits one sensor every ``3 * ceil(27/MAC_COLUMNS)``
   core cycles: the relative position (dx, dy) of the sensor from the mover,
   in tile axes, Q4.12; the corrected measurement (three components); a zero
   flag for a clipped position; and, when another mover is in reach, that
   mover's relative position and number.
2. The field model evaluator emits three Jacobian rows per sensor (x, y and z
   axis), each six entries J[0..5] for x, y, z, yaw, roll, pitch and the
   residual r. A clipped sensor gives three zero rows.
3. The MAC array has ``MAC_COLUMNS`` columns. Product k of a row is
   J[i] * J[j] for k < 21, in the order (0,0) (0,1) ... (0,5) (1,1) ... (5,5),
   and J[k-21] * r for k = 21 to 26. Column c takes product ``t * MAC_COLUMNS + c``
   in cycle t of the row. The 27 accumulators are 40 bits wide.
4. The solver takes the 27 accumulators, the damping and the threshold, and
   returns the update of the six pose components in pose units and a
   singular flag.

Fit schedule
------------

A pass is one slot's window (36 sensors, 108 rows) through the MAC array. At
C = ``MAC_COLUMNS`` a pass takes 108 x ceil(27/C) cycles plus a fixed fill and
drain, and the accumulators take 27 cycles to hand off to the solver. The
solver has one fixed latency. Three rules keep every iteration on the previous
solve's pose:

* A solve's update is held in the solver and committed at the next pass
  boundary, or at once if the MAC array is idle.
* A slot's next pass starts only after its own update is committed.
* A hand-off waits until the solver is free.

Active slots are served in slot order, three iterations each, interleaved
round robin. The schedule therefore depends only on the set of active slots and
on C, and the reference model reproduces it cycle for cycle.
