# Clock enable inputs

These scripts write inputs that lp/check_enables.py must pass or refuse. The check counts the rising edges behind each leaf clock gate in the workload window and bounds a datapath gate by the buckets of that window.

| Script | Writes | Result of the check |
| --- | --- | --- |
| leaf_gate.py | a copy of a netlist without leaf gates in which one `sg13g2_slgcp_1` clocks eight registers: the merged carry rows of the deconvolution, enabled by `tree_valid` (`--unit deconv`), or the phase read registers beside accumulator macro 0, enabled by `read_valid \| idle1_valid` (`--unit accumulator`) | passes, at about 0.75 of the core edges in both, because the idle bank reads fall in cycles with a bucket read |
| open_enable.py | a copy of a netlist in which the GATE pin of one datapath leaf gate is tied to 1'b1 | fails with the gate's edges over its bound |
| stuck_gate.py | a copy of an activity folder in which the output of one datapath leaf gate never rises | fails with the gate that never opens |

Each netlist copy goes through lp/enable_activity.py before the check, so that the bench passes on it and its dump is its own. On release 1.1, which has no leaf gates, you build the good copies with leaf_gate.py and the bad ones from those. A 1.1 netlist given with `--require-gates` must fail as well.
