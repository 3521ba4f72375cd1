# Spare cells of the release 1.3 base

make_bad.py takes a layout with spare islands (the final DEF of the base, or the DEF of the spare stage) with its islands.tsv and cells.tsv, and writes one folder for each case below.
Each folder holds spares.def, islands.tsv and cells.tsv, with the files that the case leaves unchanged linked to the good ones, and the failure that sp/check_spares.py must give in reason.txt.
A folder with used.txt is checked with that spare named in `--used`.
`make sp-check-spares-bad` requires every case to fail with that reason and no other.

The logic cases use the spares of the middle island in the order of islands.tsv, and the new nets are the output of the core register nearest to the island, as an ECO would connect them.

| Case | Change to the good layout or tables |
| --- | --- |
| moved_one_site | the island's first NAND2 moved right by one site |
| resized | the island's first inverter made the next size up |
| removed | the island's XOR2 removed, with its pins |
| input_off_tie | input A of the island's second NAND2 moved from its tie net to a register output |
| flop_input_off_tie | D of the first spare flip-flop moved from its tie net to a register output |
| flop_other_branch | a spare flip-flop of an island on the ungated branch clocked from the correlator's hub gate instead |
| flop_unclocked | the clock pin of the last spare flip-flop moved to a register output |
| island_out_of_reach | islands.tsv without the island, among those without a flip-flop, whose loss leaves a register farthest out of reach |
| empty_islands | islands.tsv with its header alone |
| used_and_moved | the island's first NOR2 connected to a register output and moved left by one site, and named as used, so that only the move fails |
