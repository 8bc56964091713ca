# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register clock
create_clock -name reg_clk -period 8000 [get_ports reg_clk]
set_clock_uncertainty -setup 240 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so their delays carry 10 % each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]

# Scan enable is held low in functional mode, which keeps the shift paths and
# the clock gates' test enable out of functional timing.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# read data from the phy
set phy_inputs [get_ports {rd_valid* rd_data* rd_tag*}]
set_input_delay {*}$core -max 445 $phy_inputs
set_input_delay {*}$core -min 0 $phy_inputs

# expected data from the pattern generator
set_input_delay {*}$core -max 555 [get_ports exp_data*]
set_input_delay {*}$core -min 0 [get_ports exp_data*]

# fail flags to the sequencer
set_output_delay {*}$core -max 555 [get_ports fail_*]
set_output_delay {*}$core -min 0 [get_ports fail_*]

# core reset
set_input_delay {*}$core -max 555 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# scan ports, idle in this mode
# Chain 15 ends in the reg_clk flip-flops, so its output is timed on reg_clk.
set_input_delay {*}$core -max 555 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -max 555 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$register_port -max 555 [get_ports {scan_out[15]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[15]}]

# register port
set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_port -max 3600 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 3600 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# clock-domain crossings
# Every crossing between clk and reg_clk is bounded by one core period, counted
# without clock latency, and has no hold check. The bound keeps a held word
# settled before the two-flop synchronizer beside it lets the capture happen.
set crossing_bound 1000

# The request register in reg_clk feeds the first stage of its synchronizer in clk.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_cells {u_top.u_regs.u_request_sync.meta*}]
# The request synchronizer takes an asynchronous input, so its first stage has no hold check.
set_false_path -hold -to [get_cells {u_top.u_regs.u_request_sync.meta*}]

# The core acknowledge feeds the first stage of its synchronizer in reg_clk.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_cells {u_top.u_regport.u_ack_sync.meta*}]
# The acknowledge synchronizer takes an asynchronous input, so its first stage has no hold check.
set_false_path -hold -to [get_cells {u_top.u_regport.u_ack_sync.meta*}]

# The register-port reset, registered in reg_clk, feeds a reset synchronizer in clk.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_cells {u_top.u_regs.u_reset_sync.meta*}]
# The reset synchronizer takes an asynchronous input, so its first stage has no hold check.
set_false_path -hold -to [get_cells {u_top.u_regs.u_reset_sync.meta*}]

# Direction, address and write data are held by the handshake while the core
# latches them, two core cycles after the synchronized request rises.
set held_request [get_cells {u_top.u_regport.write* u_top.u_regport.address*}]
set request_latch [get_cells {u_top.u_regs.write_q* u_top.u_regs.address_q* u_top.u_regs.write_data_q*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_request -to $request_latch
# The request fields are stable whenever the core latches them, so they have no hold check.
set_false_path -hold -from $held_request -to $request_latch

# Core read data is held while the acknowledge is up, and reg_rdata loads it two
# register cycles after the synchronized acknowledge rises.
set held_response [get_cells {u_top.u_regs.read_data*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_response -to [get_cells {u_top.u_regport.reg_rdata*}]
# The read data is stable whenever the register side loads it, so it has no hold check.
set_false_path -hold -from $held_response -to [get_cells {u_top.u_regport.reg_rdata*}]

# The lockup latch in front of the reg_clk tail of chain 15 exists only once the
# chains are stitched. In this mode it feeds a scan input that scan_en holds
# unselected, so it is bounded like the other crossings.
set lockup [get_cells -quiet scan_lockup]
if {[llength $lockup] > 0} {
    # the latch is clocked by clk and its scan input belongs to reg_clk
    set_max_delay $crossing_bound -ignore_clock_latency -from $lockup -to [get_clocks reg_clk]
    # the scan input is not selected in this mode, so it has no hold check
    set_false_path -hold -from $lockup -to [get_clocks reg_clk]
}
