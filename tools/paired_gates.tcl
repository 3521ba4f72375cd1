# RTL as generic gates for paired proofs

set_thread_count $::env(BBM_THREADS)
puts "paired_gates: $::env(BBM_TOP) from $::env(BBM_FILES)"

# Read cells, pads and memories
foreach lib $::env(BBM_LIBS) {
  read_liberty $lib
}

# Keep registers as the RTL writes them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set list [open $::env(BBM_FILES)]
set files [split [string trim [read $list]] "\n"]
close $list
read_rtl -top $::env(BBM_TOP) {*}$files
link_design $::env(BBM_TOP)

# Keep the pads, the clock cells and the scan output gates as instantiated
set_dont_touch [get_cells {u_pad_* *_clock_mux?u_cell *u_gate_*?u_cell u_scan_out_gate_*}]

# Write the design after bit blasting and stop
# The stage holds generic gates with a set pin where the RTL presets a register, so every register
# keeps its polarity. Mapped cells would store such registers inverted, which a paired proof only
# takes with plain clocks, and the stream launch clock comes from a register.
synthesize -dump blast=$::env(BBM_GATES) -stop_after blast
