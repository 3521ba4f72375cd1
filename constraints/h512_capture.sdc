# Kloof-BBM scan capture mode, derivative bbm_chip_h512

# Mode straps
# test_mode high selects tck at every test clock mux, so the core, dco and sclk registers form one
# domain. It also holds the synchronized resets, the SPI frame reset and the SPI holding reset
# released, as in shift.
set_case_analysis 1 [get_ports test_mode]

# scan_en low selects the functional input of every register. The regional and inferred clock gates
# take scan_en as their test enable, so each one follows its functional enable and none is forced open.
set_case_analysis 0 [get_ports scan_en]

# Chip reset held by the tester
# The tester holds rst_n released for the whole pattern, as in shift. With test_mode high it reaches
# only the clears of the two reset synchronizers, whose outputs test_mode overrides, so a pulse would
# test no functional path and would clear those stages between the load and the capture edge.
set_case_analysis 1 [get_ports rst_n]

# Scan inputs parked by the tester
# With scan_en low no register loads its scan input, but the kit's scan flops check SCD against the
# clock whatever SCE holds. The tester parks the scan inputs low in capture, so they are held here
# instead of timed, as in the functional mode.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Test clock at its pad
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

# Functional inputs, driven by the tester against the tck rise at its pad
# spi_cs_n reaches only the SPI frame resets, which test_mode holds released, so its budget times
# no path in this mode.
set functional_inputs [get_ports {dig_data[*] dig_mark spi_mosi spi_cs_n}]
set_input_delay -clock tck -min 5.0 $functional_inputs
set_input_delay -clock tck -max 15.0 $functional_inputs

# Functional outputs, strobed by the tester against the tck rise at its pad
set functional_outputs [get_ports {str_data[*] str_frame}]
set_output_delay -clock tck -min 0.0 $functional_outputs
set_output_delay -clock tck -max 15.0 $functional_outputs

# spi_miso, strobed against the tck fall at its pad
# Its register launches on the falling edge in every mode, as SPI mode 0 needs, and its pad alone
# takes about 4.9 ns into the 10 pF load, so a strobe 15 ns before the next rise cannot be met from a
# launch at the fall. The tester strobes it with the same budget against the next fall instead.
set_output_delay -clock tck -clock_fall -min 0.0 [get_ports spi_miso]
set_output_delay -clock tck -clock_fall -max 15.0 [get_ports spi_miso]

# Stream clock and scan outputs, cut in this mode
# The str_clk register is a scan flop, so the tester observes its captured value through the chain
# and does not strobe the forwarded clock's pad in capture. The first bit of each chain leaves
# scan_out after the capture edge over the same register, output gate and pad that shift times
# against the same budget. These outputs get a delay so that their paths exist, and are then cut.
set cut_outputs [get_ports {str_clk scan_out[*]}]
set_output_delay -clock tck 0.0 $cut_outputs
set_false_path -to $cut_outputs
