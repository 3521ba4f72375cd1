# Clock report input

make_bad.py takes the good clock reports of the three corners (clock_CORNER.json and clock_CORNER.txt from flow/clock_report.tcl) and writes one folder for each case below, with the failure that flow/check_clock.py must give in reason.txt. `make check-clock-bad` requires every case to fail with that reason.

| Case | Change to the good reports |
| --- | --- |
| skew_over | core sinks at the slow corner spread over 0.65 ns |
| insertion_over | every core sink at the slow corner moved later, so that the latest arrives at 3.6 ns |
| gate_spread | the accumulator gate at the slow corner 0.2 ns after the other regional gates |
| dco_skew | capture registers at the slow corner spread over 0.55 ns |
| corner_missing | no reports of the typical corner |
| truncated | the fast JSON report cut in half |
| empty | the slow JSON report empty |
| figure_missing | the slow report without its dco capture figures |
| macro_off_tree | the first macro's clock pins missing from the core sinks of the slow report |
| estimated | the slow report taken with wires estimated from the placement |
| untimed_sinks | three core sinks without an arrival in the slow report |
| stray_registers | five more registers on the core clock than behind the five gates |
| stale_text | the slow text report giving another insertion delay than its JSON |
| wrong_corner | the typical JSON report in place of the fast one |
