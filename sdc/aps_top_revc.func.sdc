# Top constraints of revision C, functional mode

set clock_period 833
set ring_period 10000
set outside_driver BUFx4_ASAP7_75t_L
set port_load 5

# Core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Hold scan_en and test_mode at 0 as in functional operation. A flow that needs
# hold repair on the shift paths sets ::free_test_ports to 1 and leaves them free.
if {![info exists ::free_test_ports] || !$::free_test_ports} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Drive and load every port
set_driving_cell -lib_cell $outside_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the table and queue macros by 10%, because their Liberty is a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Descriptors and decisions, abutting the ingress pipeline
set slice_inputs [get_ports {s*_desc_valid s*_desc_data[*]}]
set slice_outputs [get_ports {s*_desc_ready s*_dec_valid s*_dec_tag[*] s*_dec_uplink[*]}]
set_input_delay {*}$core_outside -max 300 $slice_inputs
set_input_delay {*}$core_outside -min 0 $slice_inputs
set_output_delay {*}$core_outside -max 300 $slice_outputs
set_output_delay {*}$core_outside -min 0 $slice_outputs

# Queue depths from the traffic manager
set depth_inputs [get_ports {tm_depth_valid tm_depth[*]}]
set_input_delay {*}$core_outside -max 375 $depth_inputs
set_input_delay {*}$core_outside -min 0 $depth_inputs

# Path-quality reports
set report_inputs [get_ports {rpt_valid[*] rpt_data[*]}]
set_input_delay {*}$core_outside -max 420 $report_inputs
set_input_delay {*}$core_outside -min 0 $report_inputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan and test ports, 40% of their chain's period. Chain 20 is the ring chain.
set core_test_inputs [get_ports {scan_en test_mode}]
set core_test_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_test_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_test_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max [expr {0.4 * $clock_period}] $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $clock_period}] $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_in[20]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_out[20]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[20]}]

# Bound the ring crossings to one core period, from the registers that launch them.
# The ring node's request, direction, address and data cross into clk, and the ring port's read
# data, acknowledge and reset flag into ring_clk. Both directions pass two-flop synchronizers, and
# the handshake holds address, data and direction stable, so hold between the domains is never at
# risk. The launching registers are named by their RTL names, so that a crossing from any other
# register stays timed and fails, and a count that differs stops the constraints here.
set ring_launch [get_cells {request$* request_write$* request_address[*]$* request_data[*]$*}]
set core_launch [get_cells {read_data[*]$* acknowledge$* core_in_reset$*}]
if {[llength $ring_launch] != 26 || [llength $core_launch] != 18} {
    error "ring crossings: [llength $ring_launch] of 26 ring_clk and [llength $core_launch] of 18 clk launching registers found"
}
set_max_delay $clock_period -ignore_clock_latency -from $ring_launch -to [get_clocks clk]
set_max_delay $clock_period -ignore_clock_latency -from $core_launch -to [get_clocks ring_clk]
set_false_path -hold -from $ring_launch -to [get_clocks clk]
set_false_path -hold -from $core_launch -to [get_clocks ring_clk]

# Bound the asynchronous resets to one core period. Each enters its own two-flop
# synchronizer, and test_mode alone passes it straight to the registers.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
