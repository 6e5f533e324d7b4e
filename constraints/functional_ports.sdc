# Port budgets and crossings of the func and mbist modes

# The sensor and SPI budgets are the board's, taken at the clock pad, so they count
# from the clock's edge at its pin and the timer adds the tree's latency.

# Sensor port
set sensor_clock [list -clock sensor_clk]
set sensor_inputs [get_ports {sensor_data_i[*] sensor_strobe_i}]
set_input_delay {*}$sensor_clock -max 9.0 $sensor_inputs
set_input_delay {*}$sensor_clock -min 2.0 $sensor_inputs
set_output_delay {*}$sensor_clock -max [expr {0.4 * $sensor_period}] [get_ports sensor_conv_o]
set_output_delay {*}$sensor_clock -min 0.0 [get_ports sensor_conv_o]

# Pose port
set pose_clock [at_mean_arrival pose_clk]
set pose_outputs [get_ports {pose_data_o[*] pose_valid_o}]
set_output_delay {*}$pose_clock -max 12.0 $pose_outputs
set_output_delay {*}$pose_clock -min -2.0 $pose_outputs
set_output_delay {*}$pose_clock -max [expr {0.4 * $pose_period}] [get_ports pose_irq_o]
set_output_delay {*}$pose_clock -min 0.0 [get_ports pose_irq_o]

# The pose registers load only in the core cycle after the pose clock rises, so data
# launched there has three core cycles to the next pose edge instead of one.
set_multicycle_path -setup -start 3 -from [get_clocks core_clk] -to [get_clocks pose_clk]
# Matching hold: the next byte is launched one core cycle after the capturing pose
# edge, so hold is checked against that launch instead of the one before it.
set_multicycle_path -hold -start 3 -from [get_clocks core_clk] -to [get_clocks pose_clk]

# SPI, mode 0
set spi_clock [list -clock spi_clk]
set spi_inputs [get_ports {spi_mosi_i spi_cs_n_i}]
set_input_delay {*}$spi_clock -max 40.0 $spi_inputs
set_input_delay {*}$spi_clock -min 0.0 $spi_inputs
# MISO leaves on the falling edge, so half a period is left against this budget.
set_output_delay {*}$spi_clock -max 40.0 [get_ports spi_miso_o]
set_output_delay {*}$spi_clock -min 0.0 [get_ports spi_miso_o]

# Chip reset
set_input_delay -clock core_clk 0.0 [get_ports rst_n_i]
# rst_n_i asserts asynchronously and is released through the reset synchronizers, so
# it gets a bound on its spread across the die instead of a board clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n_i]
# Its release is resynchronized in every domain, so no hold check applies.
set_false_path -hold -from [get_ports rst_n_i]

# Sensor and core crossings
# Gray pointers and synchronized handshakes cross here, so the data only needs a
# bound of one core period, and the synchronizers make hold meaningless.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks sensor_clk] -to [get_clocks core_clk]
# Hold across the same crossing is cut because the capture is synchronized.
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks core_clk]
# The frame period crosses the other way by a toggle handshake that holds it, and
# the timer enable as a synchronized level.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sensor_clk]
# Hold on that held data is cut for the same reason.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sensor_clk]

# SPI and core crossings
# Transfer words are held in SPI registers while toggle requests cross through two-flop
# synchronizers, so one core period bounds the held data.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]
# Hold on the held SPI words is cut because the core samples them after the toggle.
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]
# Read data is held in the core until the SPI side has shifted it out.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
# Hold on the held read data is cut for the same reason.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]
