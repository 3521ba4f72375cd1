# Changes of the ECO against the release

Written by flow/eco_changes.py (make eco1-changes) from the patch record, both final DEF files, both density reports, both sign-off reports and the path comparison; do not edit it by hand.

Figures from the run release-1.1. Sign-off verdicts: release PASS, ECO PASS.

Cells: 17 added, 12 removed, 0 moved or resized; 31 fill cells cleared and 34 put back.

| Change | Cell | Type | Place (um) |
| --- | --- | --- | --- |
| added | eco1_cell_0 | sg13g2_inv_1 | 1139.52, 945.00 |
| added | eco1_cell_1 | sg13g2_nor4_1 | 1124.16, 941.22 |
| added | eco1_cell_10 | sg13g2_nand3_1 | 1155.84, 960.12 |
| added | eco1_cell_11 | sg13g2_nand2b_1 | 1165.92, 963.90 |
| added | eco1_cell_12 | sg13g2_nand3_1 | 1161.60, 956.34 |
| added | eco1_cell_13 | sg13g2_inv_1 | 1154.88, 967.68 |
| added | eco1_cell_14 | sg13g2_nand3_1 | 1155.84, 975.24 |
| added | eco1_cell_15 | sg13g2_nand2_1 | 1169.76, 960.12 |
| added | eco1_cell_16 | sg13g2_buf_1 | 1120.32, 948.78 |
| added | eco1_cell_2 | sg13g2_nor4_1 | 1130.40, 963.90 |
| added | eco1_cell_3 | sg13g2_nand2_1 | 1129.92, 952.56 |
| added | eco1_cell_4 | sg13g2_inv_1 | 1130.88, 956.34 |
| added | eco1_cell_5 | sg13g2_a22oi_1 | 1152.96, 956.34 |
| added | eco1_cell_6 | sg13g2_o21ai_1 | 1163.04, 967.68 |
| added | eco1_cell_7 | sg13g2_nand2_1 | 1167.84, 967.68 |
| added | eco1_cell_8 | sg13g2_nand3_1 | 1155.84, 963.90 |
| added | eco1_cell_9 | sg13g2_a21oi_1 | 1176.00, 967.68 |
| removed | _30024_ | sg13g2_a22oi_1 | 1161.60, 960.12 |
| removed | _56818_ | sg13g2_nand2_1 | 1174.08, 963.90 |
| removed | _56819_ | sg13g2_a21oi_1 | 1161.12, 963.90 |
| removed | _56820_ | sg13g2_inv_1 | 1155.84, 960.12 |
| removed | _56821_ | sg13g2_nand2_1 | 1172.16, 963.90 |
| removed | _56822_ | sg13g2_a21oi_1 | 1153.44, 960.12 |
| removed | _56823_ | sg13g2_nor2_1 | 1159.68, 960.12 |
| removed | _56824_ | sg13g2_o21ai_1 | 1157.28, 960.12 |
| removed | _56825_ | sg13g2_o21ai_1 | 1154.40, 956.34 |
| removed | _56826_ | sg13g2_nor2_1 | 1164.48, 960.12 |
| removed | _56827_ | sg13g2_nor3_1 | 1169.76, 963.90 |
| removed | _56828_ | sg13g2_a21o_1 | 1169.76, 960.12 |

Nets: 24 rewired (2 of them neighbours that the router moved), 16 new, 11 removed. Wiring layers that differ: Metal1, Metal2, Metal3, Metal4, Metal5.

| Change | Net | Layers before | Layers after |
| --- | --- | --- | --- |
| rewired | _01717_ | Metal1 Metal2 Metal3 | Metal1 Metal2 Metal3 |
| moved by the router | _01719_ | Metal1 Metal2 Metal3 | Metal1 Metal2 Metal3 |
| rewired | _01722_ | Metal1 Metal2 Metal3 Metal4 | Metal1 Metal2 Metal3 Metal4 |
| rewired | _01723_ | Metal1 Metal2 Metal3 | Metal1 Metal2 |
| rewired | _01724_ | Metal1 Metal2 Metal3 | Metal1 Metal2 Metal3 |
| rewired | _01728_ | Metal1 Metal2 Metal3 | Metal1 Metal2 Metal3 |
| rewired | _01755_ | Metal1 Metal2 Metal3 | Metal1 Metal2 Metal3 |
| rewired | _01756_ | Metal1 Metal2 Metal3 | Metal1 Metal2 Metal3 |
| rewired | _01773_ | Metal1 Metal2 Metal3 | Metal1 Metal2 Metal3 Metal4 |
| rewired | _14293_ | Metal1 Metal2 Metal3 Metal4 Metal5 | Metal1 Metal2 Metal3 Metal4 Metal5 |
| rewired | _14296_ | Metal1 Metal2 Metal3 | Metal1 Metal2 Metal3 |
| rewired | _14297_ | Metal1 Metal2 Metal3 | Metal1 Metal2 Metal3 |
| rewired | _14303_ | Metal1 Metal2 Metal3 | Metal1 Metal2 Metal3 |
| moved by the router | _28570_ | Metal1 Metal2 | Metal1 Metal2 |
| rewired | u_core.u_run_control.bucket_index[0] | Metal1 Metal2 Metal3 | Metal1 Metal2 Metal3 |
| rewired | u_core.u_run_control.bucket_index[1] | Metal1 Metal2 Metal3 Metal4 | Metal1 Metal2 Metal3 Metal4 |
| rewired | u_core.u_run_control.bucket_index[2] | Metal1 Metal2 Metal3 Metal4 | Metal1 Metal2 Metal3 |
| rewired | u_core.u_run_control.bucket_index[3] | Metal1 Metal2 Metal3 | Metal1 Metal2 Metal3 Metal4 |
| rewired | u_core.u_run_control.bucket_index[4] | Metal1 Metal2 Metal3 | Metal1 Metal2 Metal3 |
| rewired | u_core.u_run_control.bucket_index[5] | Metal1 Metal2 Metal3 | Metal1 Metal2 Metal3 |
| rewired | u_core.u_run_control.bucket_index[6] | Metal1 Metal2 Metal3 | Metal1 Metal2 Metal3 |
| rewired | u_core.u_run_control.bucket_index[7] | Metal1 Metal2 Metal3 | Metal1 Metal2 Metal3 |
| rewired | u_core.u_run_control.error_last_turn | Metal1 Metal2 Metal3 | Metal1 Metal2 Metal3 |
| rewired | u_core.u_run_control.error_this_turn | Metal1 Metal2 Metal3 | Metal1 Metal2 Metal3 |
| new | eco1_net_0 | - | Metal1 Metal2 Metal3 |
| new | eco1_net_1 | - | Metal1 Metal2 Metal3 |
| new | eco1_net_10 | - | Metal1 Metal2 Metal3 |
| new | eco1_net_11 | - | Metal1 Metal2 |
| new | eco1_net_12 | - | Metal1 Metal2 Metal3 |
| new | eco1_net_13 | - | Metal1 Metal2 Metal3 |
| new | eco1_net_14 | - | Metal1 Metal2 Metal3 Metal4 |
| new | eco1_net_15 | - | Metal1 Metal2 Metal3 |
| new | eco1_net_2 | - | Metal1 Metal2 Metal3 |
| new | eco1_net_3 | - | Metal1 Metal2 |
| new | eco1_net_4 | - | Metal1 Metal2 Metal3 |
| new | eco1_net_5 | - | Metal1 Metal2 Metal3 |
| new | eco1_net_6 | - | Metal1 Metal2 Metal3 |
| new | eco1_net_7 | - | Metal1 Metal2 Metal3 |
| new | eco1_net_8 | - | Metal1 Metal2 Metal3 |
| new | eco1_net_9 | - | Metal1 Metal2 Metal3 |
| removed | _28521_ | Metal1 Metal2 Metal3 | - |
| removed | _28522_ | Metal1 Metal2 Metal3 | - |
| removed | _28523_ | Metal1 Metal2 | - |
| removed | _28524_ | Metal1 Metal2 Metal3 | - |
| removed | _28525_ | Metal1 Metal2 Metal3 | - |
| removed | _28526_ | Metal1 Metal2 Metal3 | - |
| removed | _28527_ | Metal1 Metal2 Metal3 | - |
| removed | _28528_ | Metal1 Metal2 Metal3 | - |
| removed | _28529_ | Metal1 Metal2 Metal3 | - |
| removed | _28530_ | Metal1 Metal2 | - |
| removed | _28531_ | Metal1 Metal2 | - |

Fill, density after fill (release, ECO):

| Layer | Release | ECO | Change (points) |
| --- | --- | --- | --- |
| Activ | 39.80% | 39.80% | +0.00 |
| GatPoly | 15.65% | 15.64% | -0.01 |
| Metal1 | 45.22% | 45.22% | +0.00 |
| Metal2 | 52.86% | 52.86% | +0.00 |
| Metal3 | 56.86% | 56.86% | +0.00 |
| Metal4 | 53.79% | 53.79% | +0.00 |
| Metal5 | 53.01% | 53.01% | +0.00 |
| TopMetal1 | 49.61% | 49.61% | +0.00 |
| TopMetal2 | 43.88% | 43.88% | +0.00 |

Slack of sign-off, worst of each mode and corner (ns):

| Figure | Release | ECO | Change |
| --- | --- | --- | --- |
| hold_slack_func_fast_1p32V_m40C_ns | 0.128 | 0.128 | +0.000 |
| hold_slack_func_slow_1p08V_125C_ns | 0.386 | 0.386 | +0.000 |
| hold_slack_func_typ_1p20V_25C_ns | 0.218 | 0.218 | +0.000 |
| hold_slack_shift_fast_1p32V_m40C_ns | 0.128 | 0.128 | +0.000 |
| hold_slack_shift_slow_1p08V_125C_ns | 0.386 | 0.386 | +0.000 |
| hold_slack_shift_typ_1p20V_25C_ns | 0.218 | 0.218 | +0.000 |
| setup_slack_func_fast_1p32V_m40C_ns | 0.996 | 0.996 | +0.000 |
| setup_slack_func_slow_1p08V_125C_ns | 0.433 | 0.433 | -0.000 |
| setup_slack_func_typ_1p20V_25C_ns | 0.833 | 0.833 | +0.000 |
| setup_slack_shift_fast_1p32V_m40C_ns | 5.617 | 5.617 | +0.000 |
| setup_slack_shift_slow_1p08V_125C_ns | 6.789 | 6.789 | +0.000 |
| setup_slack_shift_typ_1p20V_25C_ns | 6.037 | 6.037 | +0.000 |

Enable and swap paths, worst of each group, with the replaced and the new cells in series (ns):

```
path group                                    corner check    before    after   change
enable registers to the gates                 slow   hold      0.507    0.507   +0.000
enable registers to the gates                 slow   setup     4.832    4.832   +0.000
into the enable registers                     slow   hold      0.609    0.609   +0.000
into the enable registers                     slow   setup     1.759    1.594   -0.165
into the enable registers through the cut     slow   hold      1.678    1.735   +0.057
into the enable registers through the cut     slow   setup     2.346    2.347   +0.001
into the swap registers                       slow   hold      1.224    1.224   +0.000
into the swap registers                       slow   setup     2.682    2.516   -0.166
into the swap registers through the cut       slow   hold      2.380    2.437   +0.057
into the swap registers through the cut       slow   setup     3.269    3.287   +0.018
swap register to the memories                 slow   hold      0.564    0.563   -0.001
swap register to the memories                 slow   setup     4.572    4.572   +0.000
through the cut                               slow   hold      0.700    0.723   +0.023
through the cut                               slow   setup     2.346    2.347   +0.001
enable registers to the gates                 fast   hold      0.177    0.177   +0.000
enable registers to the gates                 fast   setup     6.295    6.295   +0.000
into the enable registers                     fast   hold      0.195    0.195   +0.000
into the enable registers                     fast   setup     5.073    5.006   -0.067
into the enable registers through the cut     fast   hold      0.646    0.666   +0.020
into the enable registers through the cut     fast   setup     5.299    5.300   +0.001
into the swap registers                       fast   hold      0.451    0.451   +0.000
into the swap registers                       fast   setup     5.459    5.392   -0.067
into the swap registers through the cut       fast   hold      0.912    0.933   +0.021
into the swap registers through the cut       fast   setup     5.685    5.687   +0.002
swap register to the memories                 fast   hold      0.198    0.198   +0.000
swap register to the memories                 fast   setup     6.204    6.204   +0.000
through the cut                               fast   hold      0.255    0.261   +0.006
through the cut                               fast   setup     5.289    5.290   +0.001
eco paths: every enable and swap path meets setup and hold before and after
```
