# Kloof-BBM chip, release 3.0: the derivative for rings of 64 to 512 buckets, at the grade's clocks
include = "signoff/bbm_chip_h512.limits.toml"
name = "bbm_chip_h512"

# The release 2.0 sources with the derivative's patches, made by make h512-src
design = "$build/h512/design.json"

[vars]
build = "build"

[files]
synth = "$build/h512/synth/bbm_chip.v"
def = "$build/h512/final/bbm_chip.def"
gds = "$build/h512/final/bbm_chip.gds"

# Pad views for every corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Memory halves, two of each release 2.0 macro
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Modes
# Scan capture times the functional paths with tck on every register, as the tester pulses it
# between a load and an unload.
[[mode]]
name = "func"
sdc = ["constraints/h512_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/h512_capture.sdc"]

# Views of the layout
# The layout holds the pad ring and its bond pads, which the kit's default list lacks. The lists
# follow flow/settings.tcl: the flow platform's views, and the kit's for the memories that the
# platform lacks.
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on the scan chains, open while the clock of the flop in front of them is low, where a chain passes from one clock domain to the next"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement, and scan_en is low in functional use and in capture"

# Clock-domain crossings
# In shift and capture tck clocks every register and rst_n is held released, so these are crossings
# of the functional mode. HARMONIC and both halves of every memory are on the core clock, and the
# request address gains bit 8 within the request fields.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.req_*", "u_core.u_spi_slave.late_toggle"]
modes = ["func"]
reason = "The SPI holding registers and toggles take rst_n alone, so that spi_cs_n never clears a request. Their release meets no sclk edge that loads them, because they load only in a frame whose first sclk rise found the core out of reset, at least eight bits into that frame."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "Chip reset into the reset synchronizers of the core and dco domains and into the SPI answer synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_bridge.ack_toggle", "u_core.u_regfile.rx_reset", "u_core.u_rx_fifo.overflow_toggle", "u_core.u_rx_fifo.read_gray", "u_core.u_rx_fifo.write_gray", "u_core.u_spi_slave.late_toggle", "u_core.u_spi_slave.req_toggle"]
reason = "Toggles, a static level and the FIFO pointers in Gray code, each through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_fifo.storage"]
reason = "FIFO words, each stored with the loss toggle as it was at its write, are read only at addresses that the synchronized write pointer shows written."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_bridge.rsp_data"]
reason = "The answer word holds still until the next request and is loaded into the SPI shift register only after the synchronized answer toggle."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.req_write", "u_core.u_spi_slave.req_wdata", "u_core.u_spi_slave.req_space", "u_core.u_spi_slave.req_addr"]
reason = "The request fields, the address with its bit 8 among them, hold still until the core has answered and are taken only after the synchronized request toggle."

[[crossing]]
scheme = "other"
from = ["u_core.u_core_reset_sync.stage2"]
to = ["u_core.u_spi_slave.u_block.taken"]
reason = "The core reset clears the SPI frame flag asynchronously. Its release meets no sclk edge that changes the flag: the flag loads only at a frame's first sclk rise, from the core's release flag, which is still 0 in the core cycle after the core reset releases, and otherwise holds its value, so every edge near the release loads the reset value."

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_slave.u_block.released"]
reason = "The core's release flag is sampled once a frame, at its first sclk rise, and is then held to the frame's end. It rises a core cycle after the core leaves reset and falls only with rst_n, so a first sclk rise that meets its rise takes the frame in full or ignores it in full, and the flag has settled long before the first request of the frame, eight bits later."

# Registers that synthesis joined
[[retimed]]
registers = ["u_core.u_peak_fit.*"]
reason = "Synthesis joins the divider's last quotient stage with the fit's quotient register and merges equal side-bundle registers, so the fit's registers have no one-to-one partner. The equivalence check of the flow proves the netlist equal to the RTL."

# Output pads into the 10 pF board load
[[timing.macro_pin]]
name = ["u_pad_str_clk/pad", "u_pad_str_data_*/pad", "u_pad_str_frame/pad", "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad"]
reason = "The specification's 10 pF board load lies above the output pads' Liberty limits of 2.1 pF and 1.2 ns, while their delay tables reach it; the pins are held to the tables' range."

# Activity for power: the workload run at H = 512, its whole periods
# The runs of the patched copy read its vectors (+cases) at a harmonic number of their own
# (+harmonic), and their names carry both.
[power]
workload = "test=workload,harmonic=512,cases=cases"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Decks: the extra rules are left out above 10,000 cells, as at a release
[decks]
extra_rules = false
