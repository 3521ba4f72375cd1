# Unknown output input

make_broken.py writes two copies of the chip whose str_frame register has no reset: an RTL copy in which the launch register block of stream_tx.sv loses its reset, and a netlist copy in which the RESET_B pin of the flop behind the str_frame pad is tied high. `make xcheck-bad` requires tests/xcheck/run_xcheck.py to find str_frame unknown after the reset release in both.

With `--rtl-frame-mark` it also writes an RTL copy in which the SPI frame mark (`clocked` in spi_frame_block.sv) loses its clear by the deselect. A mark that starts at 1 blocks the first frame, so the ID reads 0x00000000. `make xcheck-bad` requires at least one of the two-state runs from a random start to fail on this copy.
