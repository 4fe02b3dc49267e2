# generated-by: a hand-written shift mode for two chains
create_clock -name clk -period 40.0000 [get_ports {clk}]
set_case_analysis 1 [get_ports {scan_en}]
set_case_analysis 1 [get_ports {test_mode}]
