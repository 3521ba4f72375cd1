# Kloof-BBM chip: sign-off configuration of the implementation
include = "signoff/bbm_chip.limits.toml"
design = "design.json"

[files]
synth = "build/synth/bbm_chip.v"
def = "build/final/bbm_chip.def"
gds = "build/final/bbm_chip.gds"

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

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement; scan_en is low in functional use"

# Clock-domain crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.req_*", "u_core.u_spi_slave.late_toggle"]
modes = ["func"]
reason = "The SPI holding registers and toggles take rst_n alone, so that spi_cs_n never clears a request. Their release meets no sclk edge that loads them, because the frame logic stays blocked after rst_n until spi_cs_n has been high."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "Chip reset into the reset synchronizers of the core, dco and launch domains and into the SPI answer synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_bridge.ack_toggle", "u_core.u_regfile.rx_reset", "u_core.u_rx_fifo.overflow_toggle", "u_core.u_rx_fifo.read_gray", "u_core.u_rx_fifo.write_gray", "u_core.u_spi_slave.late_toggle", "u_core.u_spi_slave.req_toggle"]
reason = "Toggles, a static level and the FIFO pointers in Gray code, each through a two-flop synchronizer."

[[crossing]]
scheme = "reset"
from = ["u_core.u_spi_slave.u_block.clocked"]
reason = "The frame mark, cleared asynchronously while spi_cs_n is high, enters the core clock through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_fifo.storage"]
reason = "FIFO words are read only at addresses that the synchronized write pointer shows written."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_bridge.rsp_data"]
reason = "The answer word holds still until the next request and is loaded into the SPI shift register only after the synchronized answer toggle."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.req_write", "u_core.u_spi_slave.req_wdata", "u_core.u_spi_slave.req_space", "u_core.u_spi_slave.req_addr"]
reason = "The request fields hold still until the core has answered and are taken only after the synchronized request toggle."

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_slave.u_block.released"]
reason = "The frame release flag from the core clock rises at the first core edge at which the synchronized frame mark shows no sclk rise, and falls only with rst_n. Between frames and before the first sclk rise of a frame it releases the frame logic cleanly. In a frame whose spi_cs_n fell during rst_n, a first sclk rise in the two core cycles before that edge starts the frame logic one bit late, a fault of this release that the README lists."

# Registers that synthesis joined
[[retimed]]
registers = ["u_core.u_peak_fit.*"]
reason = "Synthesis joins the divider's last quotient stage with the fit's quotient register and merges equal side-bundle registers, so the fit's registers have no one-to-one partner. The equivalence check of the flow proves the netlist equal to the RTL."

# Output pads into the 10 pF board load
[[timing.macro_pin]]
name = ["u_pad_str_clk/pad", "u_pad_str_data_*/pad", "u_pad_str_frame/pad", "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad"]
reason = "The specification's 10 pF board load lies above the output pads' Liberty limits of 2.1 pF and 1.2 ns, while their delay tables reach it; the pins are held to the tables' range."

# Activity for power: the workload run's whole periods
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Decks: the extra rules are left out above 10,000 cells, as at a release
[decks]
extra_rules = false
