# Board top around the chip model

# Straps
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Clocks at the board ports
create_clock -name core -period 7.505 [get_ports core_clk]
create_clock -name dco -period 10.007 [get_ports dco_clk]
create_clock -name sclk -period 50.0 [get_ports sclk]

# Forwarded stream clock
# The model holds no generated clock, so str_clk is declared at the chip pin. It rises on the second
# core edge of every fourth and falls two core periods later (edges 3, 7 and 11 of core_clk).
create_generated_clock -name sout -source [get_ports core_clk] -edges {3 7 11} [get_pins u_chip/str_clk]
set_propagated_clock [all_clocks]

# Margins as in the chip's own constraints
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
