# Power table input

make_bad.py takes a sign-off run folder (power/instances.tsv and report.json) and the final netlist of the same chip, writes one bad copy of the report for each case below, and runs flow/power_table.py on each. Every case must fail with the reason given, or the script exits with 1. Each case keeps its inputs and log.txt in its own folder.

| Case | Change to the good inputs |
| --- | --- |
| truncated | instances.tsv cut in the middle of a line halfway down |
| cut_at_line | instances.tsv without its last quarter of lines |
| foreign_instance | a register added that the netlist does not hold |
| bad_number | the first register's total_w given as n/a |
| row_total | the first register's total_w doubled |
| wrong_cell | the first register given another cell than in the netlist |
| off_total | power_mw of report.json raised by 1% |
| empty | instances.tsv empty |
| negative_switching | the first register's switching_w given as -1e-06 (total_w kept the sum) |
| orphan_leaf_buffer | a leaf_buffer_N on the gated clock of a leaf gate (a regional gate where the netlist has no leaf gate) that drives nothing, compared with the good chip by `--after` |
| truncated_netlist | the first half of the netlist |
| missing_netlist | a netlist path that does not exist |
