# Release 1.2 register enables

The power patch `rtl.patch` gives the data registers of the datapath pipelines of release 1.1 an enable, so that a stage holds in a cycle without a bucket. `make lp-src` applies it after the ECO 1 patches to a copy of the sources in the build folder, and synthesis infers clock gates on the core clock from these enables.

Each stage's data registers load on the valid tag that is loaded in the same cycle, so a tag and its data always move together and a valid stage sees exactly the data of release 1.1. The valid tags themselves still load on every cycle, because a held tag would repeat a bucket in the read-modify-write of the accumulators. A register that serves more than one flow loads on the OR of their valids.

| Unit | Registers | Enable | Flows | Bits |
| --- | --- | --- | --- | --- |
| deconv | `tree_rows`, `tree_meta` | `release_valid` | centred buckets | 612 |
| deconv | `merged_sum`, `merged_carry`, `merge_meta` | `tree_valid` | buckets | 112 |
| deconv | `out_meta`, `out_z0`, `out_z1` | `merge_valid` | buckets | 44 |
| correlator | `merge_meta`, `merge_sum`, `merge_carry` | `product_valid` | buckets | 186 |
| correlator | `out_meta`, `out_cm`, `out_c0`, `out_cp` | `merge_valid` | buckets | 84 |
| divider | stage `s+1`: `equal`, `remainder`, `denominator`, `side`, `quotient` | `valid[s]` | divisions, one per bucket | 8 x 130 |
| peak_fit | `delta_*` | `in_valid` | buckets | 87 |
| peak_fit | `clip_*` | `delta_valid` | buckets | 111 |
| peak_fit | `scale_*` | `quotient_valid` | buckets | 138 |
| peak_fit | `product_*` | `scale_valid` | buckets | 73 |
| peak_fit | `diff_*` | `product_valid` | buckets | 72 |
| peak_fit | `weigh_*` | `diff_valid` | buckets | 118 |
| peak_fit | `out_meta`, `out_phase`, `out_charge` | `weigh_valid` | buckets | 48 |
| accumulator | `take_*` | `take_next` (`in_valid & in_meta[META_ACC]`) | accumulating buckets | 46 |
| accumulator | `read_*` | `take_valid` | accumulating buckets | 46 |
| accumulator | `ph_read`, `ch_read` | `read_valid \| idle1_valid` | bucket reads, idle-bank reads of the stream drain and the host | 128 |
| accumulator | `sum_*` | `read_valid` | accumulating buckets | 46 |
| stream_tx | `rest` | `send` (was `slot`) | sent frame bytes | 56 |

The read registers beside the accumulator macros must load after an idle-bank read with no bucket in flight. When `RUN` is cleared and the last period has swapped, the stream drains the idle bank while no bucket flows, and a drain word read in a cycle without a bucket would otherwise repeat the word before.

The other read registers beside the macros already had an enable for their own flow in release 1.1 and are unchanged: `template_q` (`wait_valid`) and `host_rdata` (`host_read`) of the correlator, `entry_q` (`scale_valid`) and `host_rdata` of the fit, `host_rdata` of the snapshot (`host_reading`), and `stream_data` and `host_rdata` of the accumulator. `bkt_word` and `bkt_meta` of run control load on every popped word, which serves both the pipeline and the snapshot.

Small groups of control flops that load on every cycle are left as they are: `write_bank` of the accumulator, its `idle1_*` and `idle2_*` bank and stream tags (three flops a stage) and `drain_ack_bank` of the register file. A leaf gate drives about eight flops, so a gate on one to three of them would cost more clock power than it saves.

## Flow scripts

The scripts of releases 1.0 and 1.1 stay as released, so the stages of 1.2 that differ have scripts of their own here, and the other stages run the released scripts on the 1.2 build (lp/lp.mk).

| Script | Stage | What differs from 1.0 |
| --- | --- | --- |
| floorplan.tcl | floorplan | takes the outline of 1.1 instead of sizing the core from the netlist, and ties every leaf gate's test enable to scan_en |
| cts.tcl | clock tree | regroups the leaf gates by place (leaf_gates.tcl), takes the tck buffers of placement off, balances the regions on their registers through the leaf gates (clock_walk.tcl), builds the trees without sg13g2_buf_16 |
| recover.tcl | after routing | gives setup slack above 0.2 ns at slow to smaller cells and routes the changes |
| clock_report.tcl, check_clock.py, trunk_doc.py | clock report | walk through the leaf gates to the registers and list the gate pins apart |
| check_enables.py, enable_activity.py | own check | count the clock edges of every leaf gate in the workload window |
| flush_check.sv, flush_unit_tb.sv, check_flush.py | own check | valid tags clear after every flush |
