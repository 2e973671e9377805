# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_propagated_clock [all_clocks]

# FUNCTIONAL MODE
set_case_analysis 0 [get_ports scan_en]

# PORTS
# Every port is timed from or to its clock's edge at the block's clock pin,
# with the loads of the functional constraints and no drivers.
set_input_delay 0 -clock clk [get_ports {in_* scan_in[*]}]
set_input_delay 0 -clock hclk [get_ports {hready hresetn hsel hwrite haddr* hsize* htrans* hwdata* scan_in[15]}]
set_output_delay 0 -clock clk [get_ports {out_* scan_out[*]}]
set_output_delay 0 -clock hclk [get_ports {hrdata* hreadyout hresp scan_out[15]}]
set_load 3 [all_outputs]
