# Kloof-BBM functional mode, derivative bbm_chip_h512
# The grade's functional constraints, whose clocks, ports and crossings the derivative keeps.
# HARMONIC, the wider bucket addresses and both halves of every memory are on the core clock, and
# the SPI request address gains bit 8 within the request fields that already cross to the core.

# Mode straps
# test_mode is a board strap, low in functional use. It selects the functional clock at every
# test clock mux and keeps every reset synchronizer in use.
set_case_analysis 0 [get_ports test_mode]

# scan_en is tied low in functional use, so the regional clock gates follow their enables alone.
set_case_analysis 0 [get_ports scan_en]

# With scan_en low the scan inputs reach no register, so they are held here instead of timed.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Clocks at the pads
create_clock -name core -period 6.818 [get_ports core_clk]
create_clock -name dco -period 9.091 [get_ports dig_dco]
create_clock -name sclk -period 50.0 [get_ports spi_sclk]

# Forwarded stream clock
# The stream registers and the str_clk register load on the core clock's rising edge, on alternate
# cycles of one phase register: the byte and frame in the cycle in which it rises, str_clk in the
# cycle in which it falls. str_clk is thus a clock of a quarter of the core rate, generated from
# the core clock through the whole tree to its register and pad, whose edges lie midway between
# two byte launches.
create_generated_clock -name sout -source [get_ports core_clk] -master_clock core \
  -edges {1 5 9} [get_ports str_clk]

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

# Digitizer bus, against dig_dco at its pad
set digitizer [get_ports {dig_data[*] dig_mark}]
set_input_delay -clock dco -min 2.0 $digitizer
set_input_delay -clock dco -max 5.5 $digitizer

# SPI, against the spi_sclk rise at its pad
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock sclk -min 10.0 $spi_inputs
set_input_delay -clock sclk -max 30.0 $spi_inputs

# spi_cs_n falls at least 20 ns before the first sclk rise, so the release of the frame reset
# reaches the falling-edge miso register one sclk cycle after the edge the timer assumes. Hold
# and removal stay on the first edge. The testbench asserts this frame start on every frame
# (its "frame start" check).
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -fall_to [get_clocks sclk]
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -fall_to [get_clocks sclk]

# spi_miso is launched on the fall and is due at the host before the next rise.
set_output_delay -clock sclk -min 0.0 [get_ports spi_miso]
set_output_delay -clock sclk -max 10.0 [get_ports spi_miso]

# Result stream, against both edges of str_clk at its pad
set stream [get_ports {str_data[*] str_frame}]
set_output_delay -clock sout -min -5.5 $stream
set_output_delay -clock sout -max 5.5 $stream
set_output_delay -clock sout -clock_fall -min -5.5 -add_delay $stream
set_output_delay -clock sout -clock_fall -max 5.5 -add_delay $stream

# The timer takes the stream registers for registers that load on every core edge, so it checks
# hold against a byte launched on the very core edge that moves str_clk. The byte and frame load
# only in the cycle in which the phase register rises and str_clk toggles only in the cycle in
# which it falls, so the next byte leaves one core cycle after a str_clk edge at the earliest. Hold
# is checked against that launch. A formal proof of the stream unit shows that no core edge moves
# both str_clk and a stream output, and that a byte holds for at least two core cycles, for frames of
# any length (make h512-stream-proof).
set_multicycle_path -hold 1 -from [get_clocks core] -to $stream

# Chip reset
# rst_n asserts asynchronously and has no clock of its own. The core and dco domains release
# it through synchronizers, and the SPI registers that take it directly hold still until the next
# frame. Its delay is bounded and its hold check dropped.
set_max_delay 6.8 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Core to digitizer domain
# The receiver reset level and the FIFO read pointer in Gray code cross into dco through two-flop
# synchronizers. Their delay is bounded to below the shorter period and hold is not checked.
set_max_delay 6.8 -ignore_clock_latency -from [get_clocks core] -to [get_clocks dco]
set_false_path -hold -from [get_clocks core] -to [get_clocks dco]

# Digitizer to core domain
# The FIFO write pointer in Gray code and the overflow toggle cross through two-flop synchronizers,
# and the FIFO words are read only once that pointer shows them written. Bounded as above.
set_max_delay 6.8 -ignore_clock_latency -from [get_clocks dco] -to [get_clocks core]
set_false_path -hold -from [get_clocks dco] -to [get_clocks core]

# SPI to core domain
# The request and late toggles cross through two-flop synchronizers, and the request fields beside
# them hold still until the core has answered. Bounded to the core period and hold is not checked.
set_max_delay 6.8 -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks core]
set_false_path -hold -from [get_clocks sclk] -to [get_clocks core]

# Core to SPI domain
# The answer toggle crosses through a two-flop synchronizer, and the response word holds still
# until the next request. Bounded as above.
set_max_delay 6.8 -ignore_clock_latency -from [get_clocks core] -to [get_clocks sclk]
set_false_path -hold -from [get_clocks core] -to [get_clocks sclk]

# SPI to digitizer domain, scan chain only
# Chain 2 passes from the sclk flops through a lockup latch into the scan input of a dco flop. The
# kit's scan flops check SCD against the clock whatever SCE holds, so the timer takes this hop for a
# live path between two clocks and times it at their common period. With scan_en low its data never
# reaches the dco flop. It is bounded like the other crossings, and hold is not checked.
set_max_delay 6.8 -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks dco]
set_false_path -hold -from [get_clocks sclk] -to [get_clocks dco]
