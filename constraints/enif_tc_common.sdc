# Shared by the func, shift and flow modes, which set sdc_mode and func_period before sourcing
# this file. Times are in ps and loads in fF.

# CLOCKS
if {$sdc_mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period $func_period
  set ring_period 5000
}

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift holds every scan flop on its scan input and opens every clock gate, func holds the
# functional path. The flow mode leaves scan_en free, so that placement and hold repair see
# both the functional and the shift paths.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  # scan_en is constant in func and switches only around shift, which runs at 100 MHz and
  # is timed there by the shift mode. The flow gives it nine core periods, so that repair
  # does not size its tree for the functional clock.
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  set_multicycle_path -hold 8 -from [get_ports scan_en]
  # Into the ring-domain scan flops the crossings' one-period bound below would apply instead,
  # counted from the clk arrival at the port registers, so scan_en gets nine periods there too.
  set_max_delay [expr {9 * $func_period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {req_ready tex_* ring_out_* scan_out*}]
set_load 10 [get_ports {mem_req_valid mem_req_addr*}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its delays and checks get 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# REQUEST AND TEXEL INTERFACES (clk)
set request_inputs [get_ports {req_valid req_trilinear req_lane_valid* req_u_* req_v_* req_level_* req_slot_* req_wrap_* req_line_base_* req_sideband_*}]
set_input_delay {*}$core_outside -max 470 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 470 [get_ports {req_ready tex_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {req_ready tex_*}]

# LINE REQUEST AND FILL INTERFACE (clk)
set memory_inputs [get_ports {mem_req_ready mem_fill_valid mem_fill_data*}]
set_input_delay {*}$core_outside -max 590 $memory_inputs
set_input_delay {*}$core_outside -min 0 $memory_inputs
set_output_delay {*}$core_outside -max 590 [get_ports {mem_req_valid mem_req_addr*}]
set_output_delay {*}$core_outside -min 0 [get_ports {mem_req_valid mem_req_addr*}]

# RING INTERFACE (ring_clk)
set_input_delay {*}$ring_outside -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# SCAN PORTS
# Chains 0 to 14 shift on clk and chain 15 on ring_clk.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 470 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 470 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 470 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 470 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# CROSSINGS AND RESETS
# The mode, invalidate, clear and snapshot handshakes cross between clk and ring_clk through
# two-flop synchronizers and qualified holding registers. One core period bounds the skew
# between the bits of a qualified word, and hold has no meaning between unrelated clocks.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $func_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The raw resets are asynchronous and reach only the reset synchronizers, whose clear also
# forces the handshake outputs low. One core period bounds their spread.
set_max_delay $func_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
