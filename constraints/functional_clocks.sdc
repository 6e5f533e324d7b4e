# Clocks of the func and mbist modes

set core_period 7.142857
set sensor_period 20.0
set spi_period 100.0
set pose_period [expr {4 * $core_period}]

# core_clk
create_clock -name core_clk -period $core_period [get_ports clk_i]

# sensor_clk
create_clock -name sensor_clk -period $sensor_period [get_ports sensor_clk_i]

# spi_clk
create_clock -name spi_clk -period $spi_period [get_ports spi_sck_i]

# pose_clk
# The divided clock is forwarded, so it is declared on the output port and the pose
# port budget counts from the edge that the controller sees at that pin.
create_generated_clock -name pose_clk -source [get_ports clk_i] -divide_by 4 [get_ports pose_clk_o]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
