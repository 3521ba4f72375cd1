# Clock report input with leaf gates

make_bad.py takes the good clock reports of release 1.2 at the three corners (clock_CORNER.json and clock_CORNER.txt from lp/clock_report.tcl) and writes one folder for each case below, with the failure that lp/check_clock.py must give in reason.txt.
`make lp-check-clock-bad` requires every case to fail with that reason and no other.
The good reports must hold at least one leaf gate, or make_bad.py stops without writing the cases.

The first six cases concern the leaf gates. The cases that need a branch with leaf gates take the first one in the order front end, correlator, accumulators, control, always-on.

| Case | Change to the good reports |
| --- | --- |
| stop_at_gates | the slow report as a walk through buffers and inverters alone gives it: in every branch with leaf gates, each gate clock pin counted as one register, and the branch arrivals and the core insertion and skew taken from the gate clock pins |
| released_walk | the slow report without its leaf gate figures, as flow/clock_report.tcl writes it |
| gates_among_sinks | the leaf gate clock pins of one branch counted among its sinks as well |
| untimed_gates | one leaf gate clock pin without an arrival |
| gate_on_dco | two leaf gates on the dco tree |
| registers_lost | one register missing from the registers behind the leaf gates of one branch |

The other cases are those of tests/cases/clock/README.md, made by the same functions, except insertion_over. The released case moves every core sink later with its spread, and with a good report that leaves less than a tenth of that move to the skew limit, the judged skew then fails too. Here the core sinks at the slow corner are moved so that the latest arrives at 3.45 ns, and every earlier arrival is raised to 3.2 ns, so that only the insertion is over its limit.
