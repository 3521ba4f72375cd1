# Worst path and fill coupling inputs

These files are written by hand and must be refused.

| Case | Used by | Why it must fail |
| --- | --- | --- |
| one_net.spef | `make worst-paths-bad`, as the fast corner's parasitics | a valid file that annotates the core_clk port net alone, so nearly every driver is left without parasitics |
| missing.spef | `make worst-paths-bad`, as the fast corner's parasitics | it does not exist, so a corner has no parasitics |
| no_clocks.sdc | `make worst-paths-bad`, as the functional constraints | it creates no clock, so the timing report holds no path |
| no_rows.txt | `make fill-coupling-bad`, as the report with fill | a worst-paths report cut short after its first table row |

missing.spef is not in this folder, on purpose.

`make fill-coupling-bad` also gives the layout stream before fill (build/gds/bbm_chip.gds) to the fill reader, which must refuse it for having no fill.
