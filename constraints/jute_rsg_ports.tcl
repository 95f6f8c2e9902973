# Jute-RSG clock and ports

set_units -time ps -capacitance fF

# Clock clk
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Widen the derate on fakeram_256x64, whose Liberty has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port groups by edge
set west_inputs [get_ports {rst_n s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set west_outputs [get_ports {s_axis_tready stat_*}]
set east_inputs [get_ports m_axis_tready]
set east_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set south_inputs [get_ports {scan_en test_mode scan_in*}]
set south_outputs [get_ports scan_out*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $west_inputs $east_inputs $south_inputs]
set_load 5 [concat $west_outputs $south_outputs]
set_load 10 $east_outputs

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge: s_axis, rst_n and status
set_input_delay {*}$outside -max $west_budget $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $west_budget $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# East edge: m_axis
set_input_delay {*}$outside -max $east_budget $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max $east_budget $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# South edge: scan and test
set_input_delay {*}$outside -max $south_budget $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max $south_budget $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs
