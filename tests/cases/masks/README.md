# Mask list and change list inputs

The scripts write altered copies of a final stream or DEF that eco2/mask_list.py and eco2/changes.py must pass or refuse. `make masks-bad` and `make masks-changes-bad` run them on the 1.2 database unless MASKS_BASE_GDS and MASKS_BASE_DEF name another. not_a_stream.gds is written by hand and is a line of text, so no layout reader can take it.

| Script or file | Writes | Result |
| --- | --- | --- |
| move_cell.py `--move 5` | the stream with its lowest, leftmost `sg13g2_nand2_1` moved by 5 um | mask_list fails with `base layers changed` |
| move_cell.py `--add Metal2` | the stream with a 2 um square on Metal2.drawing in a clear place | mask_list passes with Metal2.drawing alone changed, and fails with `--frozen Metal2` |
| move_cell.py `--unnamed` | the stream with a square on the first layer from 255 down that the kit does not name | mask_list fails with `layers that the kit does not name` |
| the first 50 MB of the stream, and not_a_stream.gds | streams that cannot be read | mask_list fails with `cannot read` |
| reconnect_def.py `--reconnect` | the DEF with inputs A and B of its first `sg13g2_or2_1` moved to two other nets, and a Metal2 wire added to one of them | changes passes and lists both pins |
| reconnect_def.py `--move 4.8`, `--resize sg13g2_or2_2` | the DEF with that cell moved or given another master | changes fails with `cells moved` or `cells resized` |
| reconnect_def.py `--truncate` | the DEF cut in the middle of its nets | changes fails with `no complete NETS section` |

The stream of the base compared with itself must pass with no layer changed.
