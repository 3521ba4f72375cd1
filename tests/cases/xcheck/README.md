# Unknown output input

make_broken.py writes two copies of the chip whose str_frame register has no reset: an RTL copy in which the launch register block of stream_tx.sv loses its reset, and a netlist copy in which the RESET_B pin of the flop behind the str_frame pad is tied high. `make xcheck-bad` requires tests/xcheck/run_xcheck.py to find str_frame unknown after the reset release in both.
