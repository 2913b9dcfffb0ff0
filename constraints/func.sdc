# CLOCKS
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_disp -period 13.468 [get_ports clk_disp]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -setup 0.405 [get_clocks clk_disp]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_disp}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode: scan shift is off and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset pins reach only the reset synchronizers.
set_case_analysis 0 [get_ports test_mode]

# PORT GROUPS
set west_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set west_outputs [get_ports s_axis_tready]
set east_inputs [get_ports m_axis_tready]
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set disp_scan_inputs [get_ports {scan_in[8]}]
set disp_scan_outputs [get_ports {scan_out[8]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {s_axis_* m_axis_tready scan_in[*] rst_core_n rst_disp_n test_mode scan_en}]
set_load 0.010 [get_ports {s_axis_tready scan_out[*]}]
set_load 0.050 $east_outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set disp_outside [at_mean_arrival clk_disp]

# west stream, clk_core
set_input_delay {*}$core_outside -max 3.5 $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs
set_output_delay {*}$core_outside -max 3.5 $west_outputs
set_output_delay {*}$core_outside -min 0.0 $west_outputs

# east stream, clk_disp
set_input_delay {*}$disp_outside -max 6.0 $east_inputs
set_input_delay {*}$disp_outside -min 0.0 $east_inputs
set_output_delay {*}$disp_outside -max 6.0 $east_outputs
set_output_delay {*}$disp_outside -min 0.0 $east_outputs

# scan chains 0 to 7 in clk_core, chain 8 in clk_disp
set_input_delay {*}$core_outside -max 10.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 10.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$disp_outside -max 10.0 $disp_scan_inputs
set_input_delay {*}$disp_outside -min 0.0 $disp_scan_inputs
set_output_delay {*}$disp_outside -max 10.0 $disp_scan_outputs
set_output_delay {*}$disp_outside -min 0.0 $disp_scan_outputs

# test controls
set_input_delay {*}$core_outside -max 6.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {test_mode scan_en}]

# resets
# A reset pin's 6.0 ns budget counts from the ideal clock edge, since the bound on its path
# below leaves the tree out at capture. Counted from the mean arrival at launch, the tree's
# 2.4 ns at the slow corner fell on the reset path alone, which kept 0.3 ns of the period.
set_input_delay -clock clk_core -max 6.0 [get_ports rst_core_n]
set_input_delay -clock clk_core -min 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_disp -max 6.0 [get_ports rst_disp_n]
set_input_delay -clock clk_disp -min 0.0 [get_ports rst_disp_n]

# CROSSINGS
# The clocks are asynchronous and meet only at the output FIFO, through Gray pointers and
# two-flop synchronizers. Each crossing is bounded to one functional clk_core period, so that a
# pointer bit settles well within a sampling cycle and the bits of a pointer arrive together.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_core] -to [get_clocks clk_disp]
# The same bound holds for the read pointer and the clears going back to clk_core.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_disp] -to [get_clocks clk_core]
# Asynchronous clocks have no hold relation, and the synchronizers absorb any early change.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_disp]
# Asynchronous clocks have no hold relation, and the synchronizers absorb any early change.
set_false_path -hold -from [get_clocks clk_disp] -to [get_clocks clk_core]

# RESETS
# The reset pins assert asynchronously and are released through the reset synchronizers, so
# their paths get the crossing bound in place of a clocked check. Launch and capture both leave
# the tree out: 6.0 ns outside and at most 2.695 ns inside, recovery included.
set_max_delay -ignore_clock_latency 8.695 -from [get_ports {rst_core_n rst_disp_n}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_disp_n}]

# SCAN PORTS
# The scan ports carry data only in shift mode, where scan_en selects the SCD pins. In this
# mode their 10 ns budget exceeds the clk_core period, so only setup is cut and hold stays checked.
set_false_path -setup -from [concat $core_scan_inputs $disp_scan_inputs]
# Scan outputs are observed only in shift mode; hold stays checked.
set_false_path -setup -to [concat $core_scan_outputs $disp_scan_outputs]
