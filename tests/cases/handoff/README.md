# Hand-off view inputs

break_views.py takes the folder of good hand-off views and writes one broken copy of it per case, each a folder of links to the good views with one file replaced or left out, and a list cases.txt of the cases. `make handoff-check-bad` runs the part of tests/handoff/check_handoff.py that reads the broken file on each copy and requires it to fail with the message named in cases.txt.

| Case | Broken view | Part that must fail |
| --- | --- | --- |
| lef_pin | bbm_chip.lef without the pin spi_miso | model (pins of abstract and model) |
| spef_cut | typical SPEF cut short at a net two fifths in, still parseable | netlist (drivers without parasitics) |
| sdc_missing | no bbm_chip_shift.sdc | netlist (missing view) |
| lib_direction | fast model with spi_mosi as an output | model (pin directions) |
| str_clk_edge | typical model with the str_clk arcs on the falling core_clk edge | model (launch edge of the stream) |
| bondpad_swap | bond pad list with the nets of str_data[0] and str_data[1] swapped | layout (bond pads against the netlist) |
| gds_top | layout stream of one small cell named bbm_chip_top | layout (top cell) |
| manifest_sum | manifest with a wrong SHA-256 for bbm_chip.lef | manifest |
