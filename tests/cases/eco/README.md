# ECO 1 bad inputs

Inputs that the checks of ECO 1 must refuse.

| File | Check | Must fail with |
| --- | --- | --- |
| missing_cell.txt | `make eco1-paths-bad`, a series list for flow/eco_paths.tcl that names a cell the chip lacks | `eco paths: no cell` |
| wrong_goals.toml | `make eco1-goals-bad`, goals for flow/eco_goals.py that the patch does not set | `eco goals: FAIL cells_added` |
