# CLOCKS
create_clock -name clk -period 889 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shifting is off in normal operation.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# CORE CLOCK PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set streams [get_ports {tone_valid tone_first tone_data[*] est_valid est_first est_data[*]}]
set_input_delay {*}$core -max 356 $streams
set_input_delay {*}$core -min 0 $streams
set_output_delay {*}$core -max 356 [get_ports {tone_ready est_ready}]
set_output_delay {*}$core -min 0 [get_ports {tone_ready est_ready}]

set_input_delay {*}$core -max 400 [get_ports {slot_valid slot_number[*]}]
set_input_delay {*}$core -min 0 [get_ports {slot_valid slot_number[*]}]

set_input_delay {*}$core -max 445 [get_ports pt_in_data[*]]
set_input_delay {*}$core -min 0 [get_ports pt_in_data[*]]
set_output_delay {*}$core -max 445 [get_ports pt_out_data[*]]
set_output_delay {*}$core -min 0 [get_ports pt_out_data[*]]

set_input_delay {*}$core -max 489 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 489 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# APB CLOCK PORTS
set apb [at_mean_arrival pclk]

set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN PORTS
# Scan ports carry no data while scan_en is held at 0, and the specification gives them no
# budget in this mode. They keep the one-period bound of the asynchronous inputs, without hold.
set_max_delay 889 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 889 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
