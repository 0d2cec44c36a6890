# CLOCK MARGINS
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# EVENT PORTS
set event_inputs [get_ports {ev_valid[*] ev_time[*] ev_code[*] ev_seq[*] ev_sync}]
set_input_delay {*}$outside -max 3.8 $event_inputs
set_input_delay {*}$outside -min 0.0 $event_inputs
set_output_delay {*}$outside -max 3.8 [get_ports {ev_ready[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {ev_ready[*]}]

# TRIGGER OUTPUTS
set trigger_outputs [get_ports {trig_valid[*] trig_fine[*] trig_code[*]}]
set_output_delay {*}$outside -max 2.8 $trigger_outputs
set_output_delay {*}$outside -min 0.0 $trigger_outputs

# VECTOR BUS
set_input_delay {*}$outside -max 3.5 [get_ports {vec_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {vec_in[*]}]
set_output_delay {*}$outside -max 3.5 [get_ports {vec_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {vec_out[*]}]

# BIST STATUS
set bist_outputs [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$outside -max 3.5 $bist_outputs
set_output_delay {*}$outside -min 0.0 $bist_outputs

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# APB CROSSING
# The bridge holds address, data and direction stable while its request is high, and the main side holds the
# read data while its acknowledge is high. Each flag crosses through a two-flop synchronizer, so the held bus
# needs only to arrive within one main clock period.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 7.0
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 7.0
# Hold between the asynchronous clocks has no meaning, since the two edges keep no fixed relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ASYNCHRONOUS INPUTS
# The resets and mbist_en keep no relation to either clock and enter through synchronizers. Each takes a zero
# input delay on the clock that synchronizes it, so that its paths are traced, and a bound of half a main clock
# period in place of the setup or recovery check, which keeps the synchronizers' resolution time whole.
set_input_delay 0.0 -clock clk [get_ports {rst_n mbist_en}]
set_input_delay 0.0 -clock pclk [get_ports presetn]
set async_inputs [get_ports {rst_n presetn mbist_en}]
set_max_delay -ignore_clock_latency -from $async_inputs 3.5
# Hold and removal are meaningless for an input that may change at any time.
set_false_path -hold -from $async_inputs
