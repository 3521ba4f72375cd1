# Chip testbench inputs that must fail

bad_markers.py copies the markers case of the folder above into a work folder, changes one thing in each copy and runs the chip testbench's markers run on it with `+cases=FOLDER`. Every copy must end in BENCH FAIL with the check given below.

| Case | Change to the markers case | Check that fails |
| --- | --- | --- |
| flag | header bit 6 of the restarted period cleared in markers_periods.hex | markers period 2 (frame header flags) |
| bank | the restarted period given the other bank in markers_periods.hex | markers period 2 (frame header bank) |
| missing | markers_turns.hex left out | reference data |
| empty | markers_periods.hex empty | reference data |

open_gate.py writes a copy of rtl/ in which the front-end clock gate has its test enable inverted, so that the gate stays open in functional mode. tb/run_gate_probes.py must fail on it with `--rtl FOLDER`, in both simulators, at the idle window's clock gates check.
