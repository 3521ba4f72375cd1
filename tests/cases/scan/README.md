# Scan shift input

break_chain.py writes a copy of a netlist in which the scan input (SCD) of the middle flop of chain 0 is tied low, together with the chain table of the good netlist. `make scan-bad` runs tests/scan/run_scan.py on the copy with that table and requires the shift itself to fail on chain 0, while chains 1 and 2 still pass.
