# Stream pad wires apart from the registers' other loads

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
read_timing_views
read_db $::env(BBM_IN)
set block [ord::get_db_block]
source [file join $flow_dir scan.tcl]

# Give every other load of a stream register a buffer of its own
# A stream register's output also feeds logic and the next scan flop. Hold repair on those loads
# put a 0.6 ns delay cell ahead of the whole net, pad included, and took str_data[7] to 0.083 ns of
# setup at slow. With the pad wire alone on the register's output, and that wire kept from
# repair, hold cells can go only on the other loads.
set split_cell sg13g2_buf_2
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^u_core\.u_stream_tx\.str_(data|frame|clk)\M} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  set pad_pin {}
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match u_pad_str_* [$load getName]] || [string match str_clk_center_delay* [$load getName]]} {
      set pad_pin $iterm
    } else {
      lappend others "[$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$pad_pin eq {}} {
    error "stream split: [$inst getName] drives neither a stream pad nor the str_clk delay cell"
  }

  # Buffer the other loads beside the register
  if {[llength $others] > 0} {
    lassign [inst_center $inst] x y
    set name [string map {u_core.u_stream_tx. {} $_DFFE_PP0P_ {} \\ {} [ _ ] {}} [$inst getName]]
    insert_buffer -buffer_cell $split_cell -load_pins [get_pins $others] \
      -location [list [microns $x] [microns $y]] -buffer_name ${name}_split -net_name ${name}_inner
    puts "stream split: [$inst getName] drives [[$pad_pin getInst] getName], its [llength $others] other loads through ${name}_split"
  }

  # Keep every wire from the register to its pad
  set wire $net
  while {1} {
    set_dont_touch [get_nets [$wire getName]]
    incr kept
    set next {}
    foreach iterm [$wire getITerms] {
      set load [$iterm getInst]
      set load_name [$load getName]
      if {![$iterm isOutputSignal] && ([string match str_clk_center_delay* $load_name] || [string match str_clk_pad_buffer* $load_name])} {
        set next [[$load getFirstOutput] getNet]
      }
    }
    if {$next eq {}} {
      break
    }
    set wire $next
  }
}
if {$kept != 12} {
  error "stream split: kept $kept pad wires, expected 12"
}
puts "stream split: $kept wires from the stream registers to their pads kept from repair"

# Legalize
set_wire_values
detailed_placement
check_placement -verbose
write_stage stream_split
