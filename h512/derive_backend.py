#!/usr/bin/env python3
"""Layout scripts after placement as the derivative runs them."""

import sys
from pathlib import Path

# Copies: source in the tree that h512/derive.py writes, copy in its folder backend/
# The sources keep their text, so a second run over the same tree gives the same copies. An edit
# that does not match its expected count stops the copy.
COPIES = (
    ("g110/spares.tcl", "spares.tcl"),
    ("lp/cts.tcl", "cts.tcl"),
    ("flow/clock_report.tcl", "clock_report.tcl"),
    ("lp/clock_report.tcl", "leaf_clock_report.tcl"),
    ("flow/check_clock.py", "check_clock.py"),
    ("lp/check_clock.py", "check_leaf_clock.py"),
)

SPARE_OBSTACLES_OLD = """lassign $lp_keepout_box kx0 ky0 kx1 ky1
lappend obstacles [list [expr {$kx0 - $spare_macro_margin}] [expr {$ky0 - $spare_macro_margin}] \\
  [expr {$kx1 + $spare_macro_margin}] [expr {$ky1 + $spare_macro_margin}]]
lassign $lp_core_box core_x0 core_y0 core_x1 core_y1
"""

SPARE_OBSTACLES_NEW = """set channel_obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend channel_obstacles [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \\
      [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [expr {[microns [$box xMin]] - $spare_macro_margin}] [expr {[microns [$box yMin]] - $spare_macro_margin}] \\
    [expr {[microns [$box xMax]] + $spare_macro_margin}] [expr {[microns [$box yMax]] + $spare_macro_margin}]]
  lappend channel_obstacles [lindex $obstacles end]
}
set core_area [$block getCoreArea]
lassign [list [microns [$core_area xMin]] [microns [$core_area yMin]] [microns [$core_area xMax]] [microns [$core_area yMax]]] \\
  core_x0 core_y0 core_x1 core_y1
"""

# The flip-flop goes beside the nearest register of its branch's net only where that place lies
# within reach of the island, and else keeps its slot in the island, still on its branch.
SPARE_BESIDE_OLD = """      lassign [nearest_branch_register $branch [dict get $island cx] [dict get $island cy]] beside bx by
      set flop_master [$inst getMaster]
      set flop_width [microns [$flop_master getWidth]]
      set spot [find_spot $bx [expr {$by + $row_height}] $flop_width $row_height]
      if {$spot eq {}} {
        error "spares: no free place for spare_${number}_dff beside $beside"
      }
      lassign $spot fx fy
"""

SPARE_BESIDE_NEW = """      lassign [nearest_branch_register $branch [dict get $island cx] [dict get $island cy]] beside bx by
      set flop_master [$inst getMaster]
      set flop_width [microns [$flop_master getWidth]]
      set spot [find_spot $bx [expr {$by + $row_height}] $flop_width $row_height]
      if {$spot ne {}} {
        lassign $spot fx fy
        if {hypot($fx + 0.5 * $flop_width - [dict get $island cx], $fy + 0.5 * $row_height - [dict get $island cy]) > $spare_flop_reach} {
          set spot {}
        }
      }
      if {$spot eq {}} {
        lassign [$inst getLocation] fx fy
        set fx [microns $fx]
        set fy [microns $fy]
        set bx [expr {$fx + 0.5 * $flop_width}]
        set by [expr {$fy + 0.5 * $row_height}]
        puts [format "spares: spare_%s_dff keeps its island slot, %s of %s lies beyond reach" $number $beside $branch]
        set beside island
      }
"""

# The channels between the sum macros hold registers but are narrower than an island with the
# macro margin on both sides, so a register out of reach may take an island in a channel with the
# halo alone.
SPARE_COVER_OLD = """  if {![add_island [lindex $worst 1] [lindex $worst 2] "reach [lindex $worst 0]"]} {
    error"""

SPARE_COVER_NEW = """  set placed [add_island [lindex $worst 1] [lindex $worst 2] "reach [lindex $worst 0]"]
  if {!$placed} {
    set kept $obstacles
    set obstacles $channel_obstacles
    set placed [add_island [lindex $worst 1] [lindex $worst 2] "channel reach [lindex $worst 0]"]
    set obstacles $kept
  }
  if {!$placed} {
    error"""

SPARE_SUMMARY_OLD = """close $island_file
close $cell_file
"""

SPARE_SUMMARY_NEW = """close $island_file
close $cell_file
set offsets [lsort -real $flop_offsets]
set count [llength $offsets]
if {$count} {
  set median [expr {$count % 2 ? [lindex $offsets [expr {$count / 2}]] :
    ([lindex $offsets [expr {$count / 2 - 1}]] + [lindex $offsets [expr {$count / 2}]]) / 2.0}]
  puts [format "spares: %d flip-flops from their islands, max %.1f um, median %.1f um, reach %.1f um" \\
    $count [lindex $offsets end] $median $spare_flop_reach]
  if {[lindex $offsets end] > $spare_flop_reach} {
    error [format "spares: a flip-flop lies %.1f um from its island, over the reach of %.1f um" [lindex $offsets end] $spare_flop_reach]
  }
}
"""

MACRO_BLOCK_NEW = """# Hang each region's macros on buffers of their own
# The accumulators' sixteen macro clock pins exceed the fanout limit of 8, so each bank's column
# takes a buffer at its pins' centre, and the two hang on one buffer midway between them. The tree
# builder then sees the pair as one sink, and both columns arrive together.
set macro_clock_buffer sg13g2_buf_8
set macro_clock_fanout 8
set macro_buffers {}
proc pin_centre {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set sum_x [expr {$sum_x + [lindex $pin 1]}]
    set sum_y [expr {$sum_y + [lindex $pin 2]}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}
foreach unit $hub_gates gate $gate_cells {
  set groups {}
  foreach iterm [[pin_net $gate GCLK] getITerms] {
    set inst [$iterm getInst]
    if {![$inst isBlock]} {
      continue
    }
    set group macros
    if {$unit eq "u_gate_acc"} {
      if {![regexp {\\.u_acc_(?:ph|ch)([01])_(?:low|high)\\.} [$inst getName] -> bank]} {
        error "cts: no bank in the name of [$inst getName]"
      }
      set group bank$bank
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend groups $group [list "[$inst getName]/[[$iterm getMTerm] getName]" [microns $x] [microns $y]]
  }
  if {![dict size $groups]} {
    continue
  }
  set name [string map {u_gate_ {}} $unit]_macro_clock
  set heads {}
  dict for {group pins} $groups {
    if {[llength $pins] > $macro_clock_fanout} {
      error "cts: [llength $pins] macro clock pins of $unit in $group, over the fanout of $macro_clock_fanout"
    }
    set location [pin_centre $pins]
    set buffer_name [expr {[dict size $groups] > 1 ? "${name}_$group" : $name}]
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [lmap pin $pins { lindex $pin 0 }]] \\
      -location $location -buffer_name $buffer_name -net_name $buffer_name]
    lappend macro_buffers [get_full_name $buffer]
    lappend heads [list "[get_full_name $buffer]/A" {*}$location]
    puts [format "cts: %s drives %d macro clock pins of %s from (%.2f, %.2f)" \\
      [get_full_name $buffer] [llength $pins] $unit {*}$location]
  }
  if {[llength $heads] > 1} {
    set location [pin_centre $heads]
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [lmap head $heads { lindex $head 0 }]] \\
      -location $location -buffer_name $name -net_name $name]
    lappend macro_buffers [get_full_name $buffer]
    puts [format "cts: %s drives the %d column buffers of %s from (%.2f, %.2f)" \\
      [get_full_name $buffer] [llength $heads] $unit {*}$location]
  }
}

"""

CORE_ROW_OLD = """row "  every core sink" $core_all
"""

CORE_ROW_NEW = """row "  every core sink" $core_all
set core_regular [dict filter $core_all script {pin time} { expr {![string match spare_* $pin]} }]
row "  without the spare flip-flops" $core_regular
set macro_pin_count [expr {[llength $macro_pins] / 2}]
line "  %-32s %6d" "macro clock pins" $macro_pin_count
line "  %-32s %6d" "spare flip-flops" [expr {[dict size $core_all] - [dict size $core_regular]}]
"""

FIGURES_OLD = """line "figure %s skew_ns %.3f" $corner [lindex $core_figures 1]
"""

FIGURES_NEW = """line "figure %s skew_ns %.3f" $corner [lindex $core_figures 1]
lassign [spread $core_regular] count low mean high
line "figure %s skew_without_spares_ns %.3f" $corner [expr {$high - $low}]
line "figure %s macro_clock_pins %d" $corner $macro_pin_count
"""

# Legalization pushes the registers under an island aside, and that can turn a close vote, so the
# vote is taken again on the legal places.
SPARE_VOTE_OLD = """puts "spares: placement legal at [elapsed]"
"""

SPARE_VOTE_NEW = """puts "spares: placement legal at [elapsed]"

# Vote again on the legal places
# A flip-flop whose branch no longer leads among its island's nearest registers takes the leading
# branch, and the island table follows.
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isBlock] || ![$master isSequential] || [string match sg13g2_*lgcp_* [$master getName]] ||
      [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend registers [list [$inst getName] [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}] \\
    [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}] [clock_branch $inst]]
}
set file [open [file join $out islands.tsv]]
set lines [split [string trimright [read $file] \\n] \\n]
close $file
set rows [list [lindex $lines 0]]
set moved 0
foreach line [lrange $lines 1 end] {
  set fields [split $line \\t]
  lassign $fields number x y reason with_flop branch
  if {$with_flop} {
    lassign [nearest_branch $x $y] leader votes
    set gate u_gate_$branch
    if {![dict exists $votes $gate] || [dict get $votes $gate] < [dict get $votes $leader]} {
      set clock [[$block findInst spare_${number}_dff] findITerm CLK]
      $clock disconnect
      $clock connect [pin_net [$block findInst u_core.$leader.u_cell] GCLK]
      puts "spares: spare_${number}_dff moves from $gate to $leader, whose registers lead the vote on the legal places"
      set branch [string map {u_gate_ {}} $leader]
      incr moved
    }
    lset fields 5 $branch
    lset fields 6 [join [lmap {name count} $votes { string cat [string map {u_gate_ {}} $name] : $count }] ,]
  }
  lappend rows [join $fields \\t]
}
set file [open [file join $out islands.tsv] w]
puts $file [join $rows \\n]
close $file
puts "spares: vote taken again on the legal places, $moved flip-flops moved to another branch"
"""

TCK_DIODE_OLD = """# Keep the tck routes as built
"""

TCK_DIODE_NEW = """# Guard the first buffer of each tck route with a diode
# The pad's own net runs up to a buffer spacing to each route's first buffer, and on the first
# routed layout of the derivative its TopMetal1 wire broke the antenna ratio at the core route's
# buffer. The net is kept as built, so the router's antenna repair leaves it alone.
set tck_diodes {}
foreach iterm [$tck_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match tck_* [$inst getName]]} {
    continue
  }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] [$inst getName]_diode]
  [$diode findITerm A] connect $tck_net
  lassign [$inst getLocation] x y
  $diode setOrient [$inst getOrient]
  $diode setLocation [expr {$x - [[$diode getMaster] getWidth]}] $y
  $diode setPlacementStatus PLACED
  $diode setDoNotTouch 1
  lappend tck_diodes $diode
}
puts "cts: [llength $tck_diodes] diodes beside the first tck buffers"

# Keep the tck routes as built
"""

# File in backend/, old text, new text, count
EDITS = (
    # Derivative's outline
    ("spares.tcl", SPARE_OBSTACLES_OLD, SPARE_OBSTACLES_NEW, 1),
    ("spares.tcl",
     "set flops 0\nset index 0\n",
     "set flops 0\nset index 0\n\n"
     "# Keep each flip-flop within reach of its island, so that an ECO finds it beside its logic\n"
     "set flop_offsets {}\nset spare_flop_reach 95.0\n", 1),
    ("spares.tcl", SPARE_BESIDE_OLD, SPARE_BESIDE_NEW, 1),
    ("spares.tcl",
     "      set offset [expr {hypot($fx + 0.5 * $flop_width - [dict get $island cx], $fy + 0.5 * $row_height - [dict get $island cy])}]\n",
     "      set offset [expr {hypot($fx + 0.5 * $flop_width - [dict get $island cx], $fy + 0.5 * $row_height - [dict get $island cy])}]\n"
     "      lappend flop_offsets $offset\n", 1),
    ("spares.tcl", SPARE_COVER_OLD, SPARE_COVER_NEW, 1),
    ("spares.tcl", SPARE_SUMMARY_OLD, SPARE_SUMMARY_NEW, 1),
    ("spares.tcl", SPARE_VOTE_OLD, SPARE_VOTE_NEW, 1),
    ("spares.tcl", "# Spare-cell islands of the 110 MHz grade\n", "# Spare-cell islands of the derivative\n", 1),

    # Macro clock buffers
    ("cts.tcl", "# Chip clock tree of release 1.2, with leaf gates\n", "# Chip clock tree of the derivative\n", 1),

    ("cts.tcl", TCK_DIODE_OLD, TCK_DIODE_NEW, 1),

    # Clock report with the derivative's macro clock pins and spare flip-flops
    ("clock_report.tcl",
     "source [file join [file dirname [file normalize [info script]]] common.tcl]\n",
     "source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]\n", 1),
    ("clock_report.tcl", CORE_ROW_OLD, CORE_ROW_NEW, 1),
    ("clock_report.tcl", FIGURES_OLD, FIGURES_NEW, 1),
    ("leaf_clock_report.tcl",
     "source [file join $leaf_dir clock_walk.tcl]\n",
     "source [file join $leaf_dir .. lp clock_walk.tcl]\n", 1),
    ("leaf_clock_report.tcl",
     "source [file join $leaf_dir .. flow clock_report.tcl]\n",
     "source [file join $leaf_dir clock_report.tcl]\n", 1),

    # Clock targets over the derivative's fourteen macros and 22 macro clock pins
    ("check_clock.py", "MACROS = 7\n", "MACROS = 14\nMACRO_CLOCK_PINS = 22\n", 1),
    ("check_clock.py",
     "    # Regional gates\n",
     "    if len(macro_times) != MACRO_CLOCK_PINS:\n"
     "        raise Missing(f\"{len(macro_times)} macro clock pins on the core tree, the chip has {MACRO_CLOCK_PINS}\")\n\n"
     "    # Regional gates\n", 1),
    ("check_leaf_clock.py",
     'sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))\n',
     "sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))\n", 1),
)

# Blocks replaced whole: file, first line, line that follows the block, replacement
BLOCKS = (
    ("cts.tcl", "# Hang each region's macros on a buffer of their own\n", "# Legalize around the fixed cells\n",
     MACRO_BLOCK_NEW),
)


def fail(message):
    sys.exit(f"derive backend: FAIL {message}")


def main():
    if len(sys.argv) != 2:
        fail("usage: derive_backend.py TREE")
    tree = Path(sys.argv[1])
    out = tree / "backend"
    out.mkdir(exist_ok=True)
    texts = {}
    for source, name in COPIES:
        path = tree / source
        if not path.exists():
            fail(f"{path} does not exist, run h512/derive.py first")
        texts[name] = path.read_text()

    # Apply the edits
    for name, old, new, count in EDITS:
        found = texts[name].count(old)
        if found != count:
            fail(f"{name}: '{old.strip().splitlines()[0]}' found {found} times, expected {count}")
        texts[name] = texts[name].replace(old, new)
        print(f"derive backend: {name}: {count} x '{old.strip().splitlines()[0]}'")
    for name, first, after, replacement in BLOCKS:
        text = texts[name]
        if text.count(first) != 1 or text.count(after) != 1 or text.index(first) > text.index(after):
            fail(f"{name}: block '{first.strip()}' to '{after.strip()}' not found once")
        start, end = text.index(first), text.index(after)
        texts[name] = text[:start] + replacement + text[end:]
        print(f"derive backend: {name}: block '{first.strip()}' replaced")

    # Write the copies
    for name, text in texts.items():
        (out / name).write_text(text)
    print(f"derive backend: wrote {len(texts)} scripts to {out}")


if __name__ == "__main__":
    main()
