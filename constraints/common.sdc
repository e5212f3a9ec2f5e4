# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs ship a typical view only. Their corners follow the kit's own sequential delays
# (specification, Implementation notes, SRAM input hold): 1.40 at SS and 0.75 at FF, with the
# OCV derate on top, so their arcs take 1.40 x 1.05 late and 0.75 x 0.95 early, and their setup
# checks 1.40. One SDC serves both corners of a session, so each side takes its worse corner:
# the late side is then pessimistic at FF and the early side at SS, where neither binds. Hold
# checks keep the view's 50 ps, which overstates FF; the flow's SRAM input hold guard band
# covers SS.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -early 0.7125 -cell_delay $typical_only
set_timing_derate -late 1.47 -cell_delay $typical_only
set_timing_derate -late 1.40 -cell_check $typical_only

# RESETS
# Both raw resets are asynchronous at the pins and only reach the first stage of a
# two-flop synchronizer in their own domain. One core period bounds the wire to it.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB HANDSHAKE
# Request, acknowledge and the core reset state cross through two-flop synchronizers.
# Address, write data and read data are held stable while the synchronized request or
# acknowledge qualifies them, so only their skew against one core period matters.
# The bound runs between registers, so that ports timed against both clocks keep their budgets.
set apb_registers [all_registers -clock pclk]
set core_registers [all_registers -clock clk]
set_max_delay 889 -ignore_clock_latency -from $apb_registers -to $core_registers
set_false_path -hold -from $apb_registers -to $core_registers
set_max_delay 889 -ignore_clock_latency -from $core_registers -to $apb_registers
set_false_path -hold -from $core_registers -to $apb_registers
