create_clock -name clk_core -period 8.333 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
