Written by eco2/changes.py, remade with `make masks-changes`, which runs `python3 eco2/changes.py build/sp/final/bbm_chip.def build/eco2/final/bbm_chip.def --masks build/eco2/masks/masks.json --out build/eco2/masks/changes.md --target masks-changes`.

# Changes of the ECO against its base

The ECO's final database `build/eco2/final/bbm_chip.def` is compared with the base's `build/sp/final/bbm_chip.def`. The masks come from the stream comparison in `build/eco2/masks/masks.json`.

No cell is added, removed, resized or moved. Both databases hold 117330 cells, each with the same master, place and orientation.

## Cells whose connections changed

| Cell | Role | Master | Place (um) | Pin | Net before | Net after |
| --- | --- | --- | --- | --- | --- | --- |
| _31186_ | logic | sg13g2_a22oi_1 | 1340.64, 948.78 N | A2 | u_core.u_run_control.period_mark_error | u_core.u_run_control.ended_mark_error_eco2 |
| spare_i30_or2_0 | spare | sg13g2_or2_1 | 1407.84, 1035.72 FS | A | spare_i30_low_2 | u_core.u_run_control.period_mark_error |
| spare_i30_or2_0 | spare | sg13g2_or2_1 | 1407.84, 1035.72 FS | B | spare_i30_low_1 | _05502_ |
| spare_i30_or2_0 | spare | sg13g2_or2_1 | 1407.84, 1035.72 FS | X | - | u_core.u_run_control.ended_mark_error_eco2 |

## Nets changed

| Net | Change | Pins | Pins added | Pins removed | Layers of the changed wiring |
| --- | --- | --- | --- | --- | --- |
| _05502_ | pins changed and wiring changed | _31045_/Y _31047_/A2 _31050_/B1 _31198_/B spare_i30_or2_0/B u_core.u_run_control.mark_error$_DFF_PP0_/D | spare_i30_or2_0/B | - | Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 |
| spare_i30_low_1 | pins changed and wiring changed | spare_i30_and2_0/A spare_i30_and2_0/B spare_i30_nor2_0/A spare_i30_nor2_0/B spare_i30_nor2_1/A spare_i30_nor2_1/B spare_i30_tielo_1/L_LO | - | spare_i30_or2_0/B | Metal1 Metal2 Metal3 Via1 Via2 |
| spare_i30_low_2 | pins changed and wiring changed | spare_i30_a21oi_0/A1 spare_i30_mux2_0/A0 spare_i30_mux2_0/A1 spare_i30_mux2_0/S spare_i30_tielo_2/L_LO spare_i30_xor2_0/A spare_i30_xor2_0/B | - | spare_i30_or2_0/A | Metal1 Metal2 Metal3 Via1 Via2 |
| u_core.u_run_control.ended_mark_error_eco2 | new | _31186_/A2 spare_i30_or2_0/X | _31186_/A2 spare_i30_or2_0/X | - | Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3 |
| u_core.u_run_control.period_mark_error | pins changed and wiring changed | _31197_/B_N spare_i30_or2_0/A u_core.u_run_control.period_mark_error$_DFFE_PP0P_/Q u_core.u_run_control.period_mask[1]$_DFFE_PP0P_/SCD | spare_i30_or2_0/A | _31186_/A2 | Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3 |

## Masks

Masks changed: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5.

The changed wiring also has shapes on Metal1, which the stream comparison finds unchanged: each of those shapes lies within a shape of the same layer that both streams draw, such as the cell pins that the changed vias land on.

| GDS layer | Name | Kind | XOR polygons | XOR area (um2) | Texts |
| --- | --- | --- | --- | --- | --- |
| 10/0 | Metal2.drawing | metal | 14 | 3.697 | same |
| 10/22 | Metal2.filler | metal | 4 | 4.000 | same |
| 19/0 | Via1.drawing | metal | 3 | 0.153 | same |
| 29/0 | Via2.drawing | metal | 16 | 0.574 | same |
| 30/0 | Metal3.drawing | metal | 24 | 102.610 | same |
| 30/22 | Metal3.filler | metal | 126 | 292.000 | same |
| 49/0 | Via3.drawing | metal | 32 | 1.155 | same |
| 50/0 | Metal4.drawing | metal | 19 | 73.024 | same |
| 50/22 | Metal4.filler | metal | 96 | 198.640 | same |
| 66/0 | Via4.drawing | metal | 2 | 0.072 | same |
| 67/0 | Metal5.drawing | metal | 1 | 44.410 | same |
| 67/22 | Metal5.filler | metal | 56 | 68.000 | same |
