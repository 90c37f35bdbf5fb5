# ec_top clock trunk trim

# List a partition's trunk buffers from its gate to its pin
proc clock_trunk_cells {partition} {
  set block [ord::get_db_block]
  set prefix clock_trunk_[$partition getName]_
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] == 0} {
      lappend cells [list [string range $name [string length $prefix] end] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $cells] {lindex $entry 1}]
}

# Change a trunk buffer's size
# The trunk buffers are dont_touch, which the swap must lift for a moment.
proc clock_trunk_resize {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $kept
}

# Measure the clock arrival at a partition pin
proc clock_trunk_arrival {partition} {
  set name [string map {\\ ""} [$partition getName]]
  sta::redirect_string_begin
  report_checks -from [get_pins [$partition getName]/clk_dsp] \
    -format full_clock_expanded -digits 4
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+\S\s+(\S+)/clk_dsp \(ec_pair\)} $line -> time pin]
        && $pin eq $name} {
      return $time
    }
  }
  error "clock trunks: no clock path reaches $name/clk_dsp"
}

# Trim the trunks to one latency
# Arrivals count from the clock port, so each gate's own delay is part of
# what is trimmed. While they spread by more than the tolerance, the latest
# trunk gets back a size on its first stepped-down buffer, or else the
# earliest trunk steps the first of its buffers that is not yet the smallest
# down a size.
proc trim_clock_trunks {tolerance} {
  set block [ord::get_db_block]
  set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ec_pair"} {
      lappend partitions $inst
    }
  }
  set_propagated_clock [all_clocks]
  set limit [expr {4 * [llength [clock_trunk_cells [lindex $partitions 0]]]}]
  for {set round 0} {$round <= $limit} {incr round} {
    estimate_parasitics -placement
    set arrivals [lmap partition $partitions {clock_trunk_arrival $partition}]
    set latest 0
    set earliest 0
    foreach index [lsearch -all $arrivals *] {
      if {[lindex $arrivals $index] > [lindex $arrivals $latest]} {
        set latest $index
      }
      if {[lindex $arrivals $index] < [lindex $arrivals $earliest]} {
        set earliest $index
      }
    }
    set spread [expr {[lindex $arrivals $latest] - [lindex $arrivals $earliest]}]
    if {$spread <= $tolerance} {
      break
    }
    set stepped 0
    foreach inst [clock_trunk_cells [lindex $partitions $latest]] {
      set size [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$size > 0} {
        clock_trunk_resize $inst [lindex $sizes [expr {$size - 1}]]
        set stepped 1
        break
      }
    }
    if {!$stepped} {
      foreach inst [clock_trunk_cells [lindex $partitions $earliest]] {
        set size [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$size >= 0 && $size < [llength $sizes] - 1} {
          clock_trunk_resize $inst [lindex $sizes [expr {$size + 1}]]
          set stepped 1
          break
        }
      }
    }
    if {!$stepped} {
      break
    }
  }
  foreach partition $partitions arrival $arrivals {
    set steps [lmap inst [clock_trunk_cells $partition] {
      string map {sg13g2_buf_ ""} [[$inst getMaster] getName]
    }]
    puts "clock trunks: [$partition getName] arrives at [format %.3f $arrival] ns,\
      buffer sizes $steps"
  }
  puts "clock trunks: spread [format %.3f $spread] ns after $round rounds"
  if {$spread > $tolerance} {
    puts "clock trunks: the spread is over the $tolerance ns tolerance"
  }
}
