# ======================================================================
# ir_maps.tcl : static drop maps of VDD and VSS at a stated load
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] read_layout.tcl]

set ir_dir $::env(IR_DIR)
file mkdir $ir_dir

# ---------------------------------------------------------------- layout
set layout $::env(IR_LAYOUT)
read_layout $layout
set block [ord::get_db_block]

# ---------------------------------------------------------------- resistances
# The kit's layer resistances are in Liberty's units, so the typical
# Liberty is read first.
set lib_dir $platform_dir/lib/NLDM
foreach flavour $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_*] 0]
  }
}
read_liberty $lib_dir/$macro_master.lib
source $platform_dir/setRC.tcl
foreach {layer resistance} $m8_m9_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

# ---------------------------------------------------------------- instance powers
# The power report must list every instance of the layout, with the same
# cell, so that a report of another netlist is refused.  It names
# instances without the layout's escapes.
set power_file $::env(IR_POWER)
set cell_scale $::env(IR_CELL_SCALE)
set macro_mw   $::env(IR_MACRO_MW)
set stream [open $power_file]
set header [split [gets $stream] "\t"]
foreach column {instance cell total_w} {
  set index($column) [lsearch -exact $header $column]
  if {$index($column) < 0} {
    error "$power_file: no column $column in the header"
  }
}

set line_number 1
while {[gets $stream line] >= 0} {
  incr line_number
  set fields [split $line "\t"]
  if {[llength $fields] != [llength $header]} {
    error "$power_file:$line_number: [llength $fields] fields, header has [llength $header]"
  }
  set name  [lindex $fields $index(instance)]
  set cell  [lindex $fields $index(cell)]
  set watts [lindex $fields $index(total_w)]
  if {![string is double -strict $watts] || $watts < 0} {
    error "$power_file:$line_number: power '$watts' of $name is not a number"
  }
  set listed($name) [list $cell $watts]
}
close $stream

set cell_watts  0.0
set macro_watts 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set plain  [string map {\\ {}} $name]
  set master [$inst getMaster]
  if {![info exists listed($plain)]} {
    error "$power_file: no power for instance $plain"
  }
  lassign $listed($plain) cell watts
  if {$cell ne [$master getName]} {
    error "$power_file: $plain is $cell, the layout has [$master getName]"
  }
  unset listed($plain)
  set watts [expr {$watts * $cell_scale}]
  set cell_watts [expr {$cell_watts + $watts}]
  if {[$master isBlock]} {
    set watts [expr {$watts + $macro_mw * 1e-3}]
    set macro_watts [expr {$macro_watts + $macro_mw * 1e-3}]
    incr macro_count
  }
  set_pdnsim_inst_power -inst $name -power $watts
}
if {[array size listed] > 0} {
  error "$power_file: [array size listed] instances are not in the layout, such as [lindex [array names listed] 0]"
}
set total_watts [expr {$cell_watts + $macro_watts}]
puts [format "load: cells %.2f mW at %.2f times the report, %d macros at %.2f mW added, total %.2f mW" \
  [expr {$cell_watts * 1e3}] $cell_scale $macro_count $macro_mw [expr {$total_watts * 1e3}]]

# ---------------------------------------------------------------- feed points
# Each net is fed only at its own points under its own bumps, as sign-off
# feeds it.  A point that lies on no strap of its net stops the run,
# because the solver would otherwise leave it out unreported.
set sources_file   $::env(IR_SOURCES)
set supply_voltage 0.7
set stream [open $sources_file]
set net {}
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  set text [string trim $line]
  if {$text eq "" || [string index $text 0] eq "#" || $text eq "\[power\]" || $text eq "\]"} {
    continue
  }
  if {[regexp {^sources\.(\w+)\s*=\s*\[$} $text -> net]} {
    set feeds($net) {}
    continue
  }
  if {$net ne {} && [regexp {^\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\],?$} $text -> layer x y]} {
    lappend feeds($net) [list $layer $x $y]
    continue
  }
  error "$sources_file:$line_number: unread line '$text'"
}
close $stream

foreach net {VDD VSS} {
  if {![info exists feeds($net)] || [llength $feeds($net)] == 0} {
    error "$sources_file: no feed point for $net"
  }
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend boxes [list [[$box getTechLayer] getName] \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  set off {}
  set stream [open $ir_dir/$net.sources.loc w]
  foreach feed $feeds($net) {
    lassign $feed layer x y
    set found 0
    foreach box $boxes {
      lassign $box box_layer lx ly ux uy
      if {$box_layer eq $layer && $x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend off "$layer ($x, $y)"
    }
    puts $stream [format "%.3f, %.3f, %.3f, %.3f" $x $y $m9_width \
      [expr {$net eq "VDD" ? $supply_voltage : 0.0}]]
  }
  close $stream
  if {[llength $off] > 0} {
    error "$sources_file: [llength $off] feed points of $net lie on no wire of $net: [join [lrange $off 0 3] {, }]"
  }
  puts "$net: [llength $feeds($net)] feed points, all on straps of $net"
}

# ---------------------------------------------------------------- analysis
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $ir_dir/$net.sources.loc \
    -voltage_file $ir_dir/$net.voltage.csv -error_file $ir_dir/$net.errors.rpt
}

# ---------------------------------------------------------------- worst drop
# The voltage file holds each supply pin of each cell.  Drops are also
# gathered into square bins, worst pin of each, for the maps.
set bin_size 2.0
foreach net {VDD VSS} {
  set reference [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
  set stream [open $ir_dir/$net.voltage.csv]
  gets $stream
  set worst($net) -1.0
  set pins 0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    if {![string is double -strict $volts] || ![string is double -strict $x] || ![string is double -strict $y]} {
      error "$ir_dir/$net.voltage.csv: unread line '$line'"
    }
    incr pins
    set drop [expr {abs($reference - $volts)}]
    if {$drop > $worst($net)} {
      set worst($net) $drop
      set where($net) [list $name $x $y]
    }
    set key [expr {int($x / $bin_size)}],[expr {int($y / $bin_size)}]
    if {![info exists bins($net,$key)] || $drop > $bins($net,$key)} {
      set bins($net,$key) $drop
    }
  }
  close $stream
  if {$pins == 0} {
    error "$ir_dir/$net.voltage.csv: no supply pin"
  }
  puts [format "%s: %d supply pins, worst drop %.2f mV" $net $pins [expr {$worst($net) * 1e3}]]
}

# ---------------------------------------------------------------- maps
# The router draws no pictures, so the maps are written here as PNG
# files.  The colour scale runs from zero to the limit, the same for both
# rails, and a drop over the limit is drawn in magenta.
# Five by seven font, one hex row each
set glyphs {
  0 {0E 11 13 15 19 11 0E} 1 {04 0C 04 04 04 04 0E} 2 {0E 11 01 02 04 08 1F}
  3 {1F 02 04 02 01 11 0E} 4 {02 06 0A 12 1F 02 02} 5 {1F 10 1E 01 01 11 0E}
  6 {06 08 10 1E 11 11 0E} 7 {1F 01 02 04 08 08 08} 8 {0E 11 11 0E 11 11 0E}
  9 {0E 11 11 0F 01 02 0C} . {00 00 00 00 00 0C 0C} , {00 00 00 00 0C 04 08}
  % {18 19 02 04 08 13 03} ( {02 04 08 08 08 04 02} ) {08 04 02 02 02 04 08}
  - {00 00 00 1F 00 00 00} " " {00 00 00 00 00 00 00} V {11 11 11 11 11 0A 04}
  D {1C 12 11 11 11 12 1C} S {0F 10 10 0E 01 01 1E} a {00 00 0E 01 0F 11 0F}
  c {00 00 0E 10 10 11 0E} d {01 01 0D 13 11 11 0F} e {00 00 0E 11 1F 10 0E}
  i {04 00 0C 04 04 04 0E} l {0C 04 04 04 04 04 0E} m {00 00 1A 15 15 11 11}
  o {00 00 0E 11 11 11 0E} p {00 00 1E 11 1E 10 10} r {00 00 16 19 10 10 10}
  s {00 00 0E 10 0E 01 1E} t {08 08 1C 08 08 09 06} u {00 00 11 11 11 13 0D}
  w {00 00 11 11 15 15 0A} x {00 00 11 0A 04 0A 11} n {00 00 16 19 11 11 11}
  v {00 00 11 11 11 0A 04} W {11 11 11 15 15 15 0A} y {00 00 11 11 0F 01 0E}
}

proc rgb {red green blue} {
  return [binary format ccc $red $green $blue]
}

proc scale_colour {fraction} {
  if {$fraction > 1.0} {
    return [rgb 255 0 255]
  }
  set stops {{0 0 160} {0 200 255} {0 220 0} {255 230 0} {230 0 0}}
  set position [expr {max(0.0, $fraction) * 4.0}]
  set index [expr {min(3, int($position))}]
  set part [expr {$position - $index}]
  set colour {}
  foreach low [lindex $stops $index] high [lindex $stops [expr {$index + 1}]] {
    lappend colour [expr {int($low + ($high - $low) * $part)}]
  }
  return [rgb {*}$colour]
}

proc fill_box {image_name lx ly ux uy colour} {
  upvar $image_name image
  set width [expr {$ux - $lx + 1}]
  for {set y $ly} {$y <= $uy} {incr y} {
    lset image $y [string replace [lindex $image $y] [expr {3 * $lx}] [expr {3 * $ux + 2}] \
      [string repeat $colour $width]]
  }
}

proc draw_text {image_name x y text colour} {
  upvar $image_name image
  foreach character [split $text ""] {
    if {![dict exists $::glyphs $character]} {
      error "no glyph for '$character'"
    }
    set row 0
    foreach bits [dict get $::glyphs $character] {
      set bits [scan $bits %x]
      for {set column 0} {$column < 5} {incr column} {
        if {($bits >> (4 - $column)) & 1} {
          set px [expr {$x + 2 * $column}]
          set py [expr {$y + 2 * $row}]
          fill_box image $px $py [expr {$px + 1}] [expr {$py + 1}] $colour
        }
      }
      incr row
    }
    incr x 12
  }
}

proc write_png {path width image} {
  set data {}
  foreach row $image {
    append data \x00 $row
  }
  set stream [open $path wb]
  puts -nonewline $stream \x89PNG\r\n\x1a\n
  foreach {type body} [list IHDR [binary format IIccccc $width [llength $image] 8 2 0 0 0] \
                            IDAT [zlib compress $data 9] IEND {}] {
    puts -nonewline $stream [binary format I [string length $body]]
    puts -nonewline $stream $type$body
    puts -nonewline $stream [binary format I [zlib crc32 $type$body]]
  }
  close $stream
}

set limit_pct    $::env(IR_LIMIT_PCT)
set limit_volts  [expr {$limit_pct / 100.0 * $supply_voltage}]
set die          [$block getDieArea]
set die_ux       [ord::dbu_to_microns [$die xMax]]
set die_uy       [ord::dbu_to_microns [$die yMax]]
set pixels       4
set margin       40
set title_height 50
set scale_height 90
set map_width    [expr {int(ceil($die_ux * $pixels))}]
set map_height   [expr {int(ceil($die_uy * $pixels))}]
set image_width  [expr {$map_width + 2 * $margin}]
set image_height [expr {$title_height + $map_height + $scale_height}]
set white        [rgb 255 255 255]
set black        [rgb 0 0 0]
set empty        [rgb 90 90 90]
set bin_pixels   [expr {int($bin_size * $pixels)}]

foreach net {VDD VSS} {
  set image [lrepeat $image_height [string repeat $white $image_width]]

  # drop bins, north at the top
  for {set bin_y 0} {$bin_y * $bin_size < $die_uy} {incr bin_y} {
    set row [string repeat $white $margin]
    for {set bin_x 0} {$bin_x * $bin_size < $die_ux} {incr bin_x} {
      if {[info exists bins($net,$bin_x,$bin_y)]} {
        set colour [scale_colour [expr {$bins($net,$bin_x,$bin_y) / $limit_volts}]]
      } else {
        set colour $empty
      }
      append row [string repeat $colour $bin_pixels]
    }
    set row [string range $row 0 [expr {3 * ($margin + $map_width) - 1}]]
    append row [string repeat $white $margin]
    set top [expr {$title_height + $map_height - ($bin_y + 1) * $bin_pixels}]
    for {set y [expr {max($top, $title_height)}]} {$y < $top + $bin_pixels} {incr y} {
      lset image $y $row
    }
  }

  # bump pads, VDD outlined in white and VSS in black
  set half [expr {$bump_pad / 2.0}]
  for {set column 0} {$bump_first + $column * $bump_pitch <= $die_ux} {incr column} {
    for {set row 0} {$bump_first + $row * $bump_pitch <= $die_uy} {incr row} {
      set bump_net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
      set colour [expr {$bump_net eq "VDD" ? $white : $black}]
      set bump_x [expr {$bump_first + $column * $bump_pitch}]
      set bump_y [expr {$bump_first + $row * $bump_pitch}]
      set lx [expr {$margin + int(($bump_x - $half) * $pixels)}]
      set ux [expr {$margin + int(($bump_x + $half) * $pixels)}]
      set uy [expr {$title_height + $map_height - int(($bump_y - $half) * $pixels)}]
      set ly [expr {$title_height + $map_height - int(($bump_y + $half) * $pixels)}]
      fill_box image $lx $ly $ux [expr {$ly + 2}] $colour
      fill_box image $lx [expr {$uy - 2}] $ux $uy $colour
      fill_box image $lx $ly [expr {$lx + 2}] $uy $colour
      fill_box image [expr {$ux - 2}] $ly $ux $uy $colour
      draw_text image [expr {$lx + 6}] [expr {$ly + 6}] $bump_net $colour
    }
  }

  # worst point
  lassign $where($net) name x y
  set px [expr {$margin + int($x * $pixels)}]
  set py [expr {$title_height + $map_height - int($y * $pixels)}]
  fill_box image [expr {$px - 8}] [expr {$py - 1}] [expr {$px + 8}] [expr {$py + 1}] $black
  fill_box image [expr {$px - 1}] [expr {$py - 8}] [expr {$px + 1}] [expr {$py + 8}] $black

  # title
  draw_text image $margin 16 [format "%s drop, worst %.2f mV (%.2f%%) at (%.1f, %.1f) um, limit %.2f mV, cells x%.2f, macros %.2f mW" \
    $net [expr {$worst($net) * 1e3}] [expr {$worst($net) / $supply_voltage * 100.0}] $x $y \
    [expr {$limit_volts * 1e3}] $cell_scale $macro_mw] $black

  # colour scale
  set scale_top [expr {$title_height + $map_height + 20}]
  set scale_width 800
  for {set step 0} {$step < $scale_width} {incr step} {
    fill_box image [expr {$margin + $step}] $scale_top [expr {$margin + $step}] [expr {$scale_top + 24}] \
      [scale_colour [expr {double($step) / ($scale_width - 1)}]]
  }
  foreach fraction {0.0 0.25 0.5 0.75 1.0} {
    set tick_x [expr {$margin + int($fraction * ($scale_width - 1))}]
    fill_box image $tick_x [expr {$scale_top + 24}] [expr {$tick_x + 1}] [expr {$scale_top + 32}] $black
    draw_text image [expr {$tick_x - 20}] [expr {$scale_top + 38}] \
      [format %.2f [expr {$fraction * $limit_volts * 1e3}]] $black
  }
  set key_x [expr {$margin + $scale_width + 40}]
  draw_text image $key_x [expr {$scale_top + 6}] "mV drop" $black
  fill_box image [expr {$key_x + 120}] $scale_top [expr {$key_x + 144}] [expr {$scale_top + 24}] [scale_colour 2.0]
  draw_text image [expr {$key_x + 152}] [expr {$scale_top + 6}] "over limit" $black
  fill_box image [expr {$key_x + 290}] $scale_top [expr {$key_x + 314}] [expr {$scale_top + 24}] $empty
  draw_text image [expr {$key_x + 322}] [expr {$scale_top + 6}] "no supply pin" $black

  write_png $ir_dir/${net}_drop.png $image_width $image
}

# ---------------------------------------------------------------- summary
set verdict PASS
set stream [open $ir_dir/ir_summary.txt w]
foreach channel [list stdout $stream] {
  puts $channel "layout        $layout"
  puts $channel "power report  $power_file"
  puts $channel "feed points   $sources_file"
  puts $channel [format "load          cells x %.2f, %.2f mW a macro added, %.2f mW in all" \
    $cell_scale $macro_mw [expr {$total_watts * 1e3}]]
  puts $channel [format "limit         %.2f%% of %.2f V = %.2f mV" $limit_pct $supply_voltage [expr {$limit_volts * 1e3}]]
  foreach net {VDD VSS} {
    lassign $where($net) name x y
    set pct [expr {$worst($net) / $supply_voltage * 100.0}]
    set result [expr {$worst($net) <= $limit_volts ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
      set verdict FAIL
    }
    puts $channel [format "%-4s drop     %6.2f mV  %5.2f%%  at (%.1f, %.1f) um, %s  %s" \
      $net [expr {$worst($net) * 1e3}] $pct $x $y $name $result]
  }
  puts $channel "IR MAPS $verdict"
}
close $stream

if {$verdict ne "PASS"} {
  exit 1
}
