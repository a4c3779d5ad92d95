source /opt/signoff/sdc.tcl

# CLOCKS
# cfg_clk is asynchronous to clk. Every path between them is bounded below, and none is
# cut by a clock group.
create_clock -name clk -period 7.52 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode holds scan_mode low, so every clock gate follows its enable and both
# resets pass their synchronizers.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable low selects the functional input of every scan flop.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports -filter "direction == output" m_axi_*]

# AXI MASTER
set core [at_mean_arrival clk]
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core -max 3.4 $axi_inputs
set_input_delay {*}$core -min 0.0 $axi_inputs
set_output_delay {*}$core -max 3.4 $axi_outputs
set_output_delay {*}$core -min 0.0 $axi_outputs

# STREAM PORTS
set stream_inputs [get_ports -filter "direction == input" stream_*]
set stream_outputs [get_ports -filter "direction == output" stream_*]
set_input_delay {*}$core -max 2.7 $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 2.7 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# CONFIGURATION RING
set ring [at_mean_arrival cfg_clk]
set ring_inputs [get_ports -filter "direction == input" ring_*]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set_input_delay {*}$ring -max 16.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 16.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# RESETS
# Both reset pins are asynchronous and are sampled only as data by the first flops of
# the reset synchronizers. Each has a zero input delay on its own clock, so that no input
# is left unclocked, and its wire is bounded by one core period instead, which keeps each
# edge within one cycle of every first stage. Hold on an asynchronous input has no meaning.
set resets [get_ports {rst_n cfg_rst_n}]
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$ring 0.0 [get_ports cfg_rst_n]
set_max_delay 7.52 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CROSSINGS
# Every signal from the other clock enters the first stage of a two-flop synchronizer
# (vdsp_sync). The bound of one core period keeps the latency of each synchronizer to
# its two cycles, and hold across asynchronous clocks has no meaning.
set first_stages [get_pins {*_sync*.stage1*/D}]
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks cfg_clk] -to $first_stages
set_false_path -hold -from [get_clocks cfg_clk] -to $first_stages
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks clk] -to $first_stages
set_false_path -hold -from [get_clocks clk] -to $first_stages

# The halt, resume, mode and reset vector bits of one CTRL or RESET_VECTOR write must
# reach their first stages within half a core period of each other. Each bit can then
# pass its synchronizer at most two cycles after another, the margin for which the core
# keeps loading the mode after a halt.
set ring_control [get_cells {u_ring.ctrl_halt* u_ring.ctrl_copy_back* u_ring.ctrl_resume* u_ring.ctrl_reset_vector*}]
set_max_delay 3.76 -ignore_clock_latency -from $ring_control -to [get_pins {u_ring_sync.*stage1*/D}]

# The ring reads the counter snapshot and the halt status straight from their clk holding
# registers. It does so only after their acknowledge has passed a synchronizer, by which
# time the registers have been still for two cfg_clk cycles. The bound keeps the read
# well inside that window.
set holding [get_cells {u_counters.hold_* u_counters.status_halted* u_counters.status_cause* u_counters.status_addr*}]
set_max_delay 7.52 -ignore_clock_latency -from $holding -to [get_clocks cfg_clk]
set_false_path -hold -from $holding -to [get_clocks cfg_clk]

# SCAN PORTS
# The scan ports keep the 16 ns budget that shift mode times. Chain 7 is the ring's and
# the others belong to clk. In functional mode scan_en is held low, so scan_in reaches
# only scan data pins that every flop ignores, and the scan outputs carry the last flop
# of each chain, which nothing outside samples.
set_input_delay {*}$core 16.0 [get_ports {scan_in[0:6]}]
set_output_delay {*}$core 16.0 [get_ports {scan_out[0:6]}]
set_input_delay {*}$ring 16.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring 16.0 [get_ports {scan_out[7]}]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
