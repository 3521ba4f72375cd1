# Kloof-BBM scan shift mode

# Mode straps
# test_mode high selects tck at every test clock mux and holds every synchronized reset released.
set_case_analysis 1 [get_ports test_mode]

# scan_en stays high for the whole shift, which opens every regional clock gate and selects the
# scan input of every register.
set_case_analysis 1 [get_ports scan_en]

# Functional inputs held by the tester
# The tester holds rst_n released and spi_cs_n high while it shifts, so neither the reset nor the
# SPI frame latch moves during a shift.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports spi_cs_n]

# The digitizer and SPI data lines are parked low by the tester during a shift.
set_case_analysis 0 [get_ports {dig_data[*] dig_mark spi_mosi}]

# Scan clock at its pad
create_clock -name tck -period 40.0 [get_ports tck]

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Scan chains, against the tck rise at its pad
set_input_delay -clock tck -min 5.0 [get_ports {scan_in[*]}]
set_input_delay -clock tck -max 15.0 [get_ports {scan_in[*]}]
set_output_delay -clock tck -min 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock tck -max 15.0 [get_ports {scan_out[*]}]

# Functional outputs during a shift
# The stream and SPI outputs toggle with the chain contents while tck shifts, and the tester does
# not sample them in this mode. They get a delay so that their paths exist, and are then cut.
set functional_outputs [get_ports {str_clk str_data[*] str_frame spi_miso}]
set_output_delay -clock tck 0.0 $functional_outputs
set_false_path -to $functional_outputs
