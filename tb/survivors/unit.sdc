# core clock of a unit proved on its own
create_clock -name core_clk -period 8.0 [get_ports clk]
