include = "signoff/olivinex_pe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/olivinex_pe/1_synth.v"
odb = "build/olivinex_pe/final.odb"
gds = "build/olivinex_pe/final.gds"

# timing modes, operation first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# pad cells' views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# memories
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# board drivers, as set in the SDC
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# tester window on every pin in shift and capture
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# output pads into the board
[[timing.macro_pin]]
name = [
  "u_pad_w_sensor_conv/pad",
  "u_pad_n_spi_miso/pad",
  "u_pad_e_pose_data_0/pad", "u_pad_e_pose_data_1/pad", "u_pad_e_pose_data_2/pad", "u_pad_e_pose_data_3/pad",
  "u_pad_e_pose_data_4/pad", "u_pad_e_pose_data_5/pad", "u_pad_e_pose_data_6/pad", "u_pad_e_pose_data_7/pad",
  "u_pad_e_pose_clk/pad", "u_pad_e_pose_valid/pad", "u_pad_e_pose_irq/pad",
  "u_pad_s_scan_out_0/pad", "u_pad_s_scan_out_1/pad", "u_pad_s_scan_out_2/pad", "u_pad_s_scan_out_3/pad",
]
reason = "Every output drives the board's 10 pF. The kit's output pads allow only 0.7 pF (4 mA), 2.1 pF (16 mA) or 2.6 pF (30 mA) and the library's default slew of 1.2 ns on their pad pin, although their delay and slew tables reach 30 pF. These are all the output pads, whatever their drive, and each pad pin is held to its tables' range."

# reserved pads, bonded for the process monitor
[[timing.analog_port]]
name = ["reserved_io"]
reason = "The four reserved analog pads are bonded for the process monitor that is placed in the south-west keep-out at tape-out. Their ports meet only the pads' pad pins, carry no digital signal and take no port budget."

# chip reset
[[crossing]]
scheme = "other"
from = ["rst_n_i"]
to = ["u_core.u_spi_slave.bit_count", "u_core.u_spi_slave.shift_in", "u_core.u_spi_slave.shift_out", "u_core.u_spi_slave.spi_miso"]
reason = "The SPI shift logic is held in reset by rst_n_i or a high chip select and leaves it only at the falling chip select, which must come with SCK low and at least 50 ns before the first SCK edge, so no SCK edge meets the release. The bench starts a transfer as rst_n_i rises (resets case of the frames run) and sweeps the reset over a transfer (reset_sweep run)."

[[crossing]]
scheme = "reset"
from = ["rst_n_i"]
reason = "Chip reset, asserted at once and released through a two-flop synchronizer in each of the core and sensor domains."

[[crossing]]
scheme = "other"
from = ["u_core.u_clock_reset.core_reset_sync.synced"]
to = ["u_core.u_spi_slave.command", "u_core.u_spi_slave.read_toggle", "u_core.u_spi_slave.write_toggle", "u_core.u_spi_slave.reg_wdata", "u_core.u_spi_slave.u_sync_ack.first_stage", "u_core.u_spi_slave.u_sync_ack.data_o"]
reason = "The SPI-side handshake registers share the core's synchronized reset, so they stay in step with the core side of the toggles. It releases two or three core cycles after rst_n_i, inside the 50 ns between the falling chip select and the first SCK edge of a transfer started then, and SCK is idle otherwise. The bench reads ID in a transfer started as rst_n_i rises (frames and reset_sweep runs)."

# receiver reset request, core to sensor
[[crossing]]
scheme = "reset"
from = ["u_core.u_receiver.reset_request_q"]
reason = "CTRL.RX_RESET or a running BIST, registered in the core and released into the sensor domain through the receiver's two-flop reset synchronizer."

# sensor to core: word FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_receiver.word_fifo.wr_gray", "u_core.u_receiver.word_fifo.wr_binary[2]", "u_core.u_receiver.word_fifo.rd_gray", "u_core.u_receiver.word_fifo.rd_binary[2]"]
gated_by = ["u_core.u_receiver.rx_reset_sync.synced"]
reason = "Gray pointers of the sensor-to-core word FIFO, each through a two-flop synchronizer (synthesis shares the top Gray bit with the top bit of the binary count). The write side's synchronizer is cleared by the receiver reset."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_receiver.word_fifo.gen_row[*].row_data"]
reason = "FIFO rows are written in the sensor domain and read in the core only behind the synchronized write pointer, so a row is steady when it is read."

# sensor to core: conversion starts
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_receiver.start_toggle"]
reason = "The conversion start toggle changes once a conversion start, at most once in FRAME_PERIOD sensor clocks, and reaches the core through a two-flop synchronizer reset with the chip."

# core to sensor: frame timer
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regfile.timer_enable"]
gated_by = ["u_core.u_receiver.rx_reset_sync.synced"]
reason = "CTRL.TIMER_EN, a level, through a two-flop synchronizer cleared by the receiver reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_receiver.period_request"]
reason = "The frame period's handover request toggles once a FRAME_PERIOD write and reaches the sensor domain through a two-flop synchronizer reset with the chip."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_receiver.period_source"]
to = ["u_core.u_receiver.period_sensor"]
reason = "The core holds the frame period from the toggle of the handover request until the acknowledge has come back, and the sensor domain takes it only in the clock after the synchronized request toggles."

# sensor to core: frame period acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_receiver.period_ack"]
reason = "The sensor domain's acknowledge of the frame period's handover toggles once a handover and reaches the core through a two-flop synchronizer."

# SPI transfer handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.read_toggle", "u_core.u_spi_slave.write_toggle"]
reason = "Read and write requests toggle once a transfer in the SPI domain and reach the core through two-flop synchronizers."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.read_ack"]
reason = "The core's read answer toggles once a read and reaches the SPI domain through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.command", "u_core.u_spi_slave.reg_wdata"]
reason = "Command and write data are held in the SPI domain from their last SCK edge until the next transfer, and the core takes them only on the synchronized toggle."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.read_data"]
to = ["u_core.u_spi_slave.shift_out"]
reason = "Read data is held in the core after its answer toggles, and the SPI side loads it at bit 16 only when the synchronized answer has arrived."

# test inputs
[[crossing]]
scheme = "static"
from = ["test_mode_i", "scan_en_i"]
reason = "Test mode and scan enable are held low in operation and change only with the clocks stopped on the tester."

# scan, stitched after placement
[[inserted]]
hold = { scan_en_i = 0 }
ports = ["scan_in_i", "scan_out_o"]
stage = "layout"
reason = "The flow stitches the scan chains after global placement, from the scan input pads through every flop's scan data pin to the scan output pads, which the RTL ties low. With the scan enable low every flop takes its functional input and the chain outputs are gated off."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches of the scan chains, one wherever a chain passes from one clock tree to another. Each is open while the launching flop's clock is low, and feeds only the next flop's scan data pin."

# Power on the sustained workload, from the first frame's end record to the last one's
# The sources are written by flow/supply_sources.py from the grid database. VDD and VSS are
# fed at the pad ends of their 18 supply straps and nowhere else. IOVDD and IOVSS have no
# wires, so they are fed where the bond pad joins each of their eight pads.
[power]
workload = "test=workload,seed=1"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
mode = "func"
corner = "typ_1p20V_25C"
sources.VDD = [
  ["TopMetal2", 2432.000, 407.000],  # u_pad_e_vdd_0
  ["TopMetal2", 407.000, 2432.000],  # u_pad_n_vdd_0
  ["TopMetal2", 1296.000, 2432.000],  # u_pad_n_vdd_1
  ["TopMetal2", 1931.000, 2432.000],  # u_pad_n_vdd_2
  ["TopMetal2", 2185.000, 2432.000],  # u_pad_n_vdd_3
  ["TopMetal2", 915.000, 289.000],  # u_pad_s_vdd_0
  ["TopMetal2", 1423.000, 289.000],  # u_pad_s_vdd_1
  ["TopMetal2", 2185.000, 289.000],  # u_pad_s_vdd_2
  ["TopMetal2", 289.000, 1042.000],  # u_pad_w_vdd_0
]
sources.VSS = [
  ["TopMetal1", 534.000, 2412.000],  # u_pad_n_vss_0
  ["TopMetal1", 1423.000, 2412.000],  # u_pad_n_vss_1
  ["TopMetal1", 2058.000, 2412.000],  # u_pad_n_vss_2
  ["TopMetal1", 2312.500, 2412.000],  # u_pad_n_vss_3
  ["TopMetal1", 1042.000, 309.000],  # u_pad_s_vss_0
  ["TopMetal1", 1556.500, 309.000],  # u_pad_s_vss_1
  ["TopMetal1", 2312.500, 309.000],  # u_pad_s_vss_2
  ["TopMetal2", 309.000, 915.000],  # u_pad_w_vss_0
  ["TopMetal2", 309.000, 2312.500],  # u_pad_w_vss_1
]
sources.IOVDD = [
  ["TopMetal2", 2579.500, 661.000],  # u_pad_e_iovdd_0
  ["TopMetal2", 2579.500, 2058.000],  # u_pad_e_iovdd_1
  ["TopMetal2", 1677.000, 2579.500],  # u_pad_n_iovdd_0
  ["TopMetal2", 141.500, 2058.000],  # u_pad_w_iovdd_0
]
sources.IOVSS = [
  ["TopMetal2", 2579.500, 534.000],  # u_pad_e_iovss_0
  ["TopMetal2", 2579.500, 2185.000],  # u_pad_e_iovss_1
  ["TopMetal2", 1804.000, 2579.500],  # u_pad_n_iovss_0
  ["TopMetal2", 141.500, 1931.000],  # u_pad_w_iovss_0
]

# coverage points that no input reaches
[[coverage.exclude]]
module = "olv_field_model"
text = ["shaped = width_code == 2'd0 ? 24'sd131071", "shaped = width_code == 2'd0 ? -24'sd131072"]
reason = "The multiplier's 18-bit and 24-bit limits cannot be reached. The 18-bit mode takes a sine or cosine (at most 16,384 in magnitude) times a relative position (16 bits), so |product >> 13| is at most 65,536 against 131,071. The 24-bit mode takes a tilt limited to 16 bits or the 16-bit spatial frequency times an 18-bit frame position, so |product >> 11| stays under 2^22 against 2^23 - 1. The 20-bit limits of both signs are reached by the limit cases."

[[coverage.exclude]]
module = "olv_spi_slave"
text = ["shift_out <= read_ready ? read_data : '0;"]
reason = "The core's answer toggles four core cycles after the command byte's toggle reaches it, and the answer's synchronizer in the SPI domain takes two more SCK edges, so it is in at bit 10 of 16 at 10 MHz, and at SCK edge 14 of 16 in test mode, where SCK is clk_i. The zero answer is a guard that no transfer within the interface's limits reaches."

[[coverage.exclude]]
module = "olv_mbist"
text = ["if (!access_busy) begin"]
reason = "Reachable, not reached from the pins. The BIST start must reach the controller within the three cycles in which an SPI access runs. Two SPI writes are at least 4.9 us apart, so from the pins only an access that waited for a fit can meet it, as the fit ends, and aiming the BIST write at that cycle takes a sweep over several frames. The memory system's unit bench starts BIST in the cycle after an access starts and checks that it waits for the access and then passes."
