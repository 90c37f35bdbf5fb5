# Wire corners

# Capacitance scale of each corner
# The kit's extraction rules hold one nominal model. Sign-off takes the slow
# corner's wires at 1.12 times its capacitance and the fast corner's at 0.88,
# with resistance as extracted, so every estimate and SPEF here does the same.
set ::wire_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Scale the placement and routing estimates
# Each corner gets the platform's layer values with its capacitance scaled.
proc scale_layer_parasitics {platform_dir} {
  source $platform_dir/setRC.tcl
  set in [open $platform_dir/setRC.tcl]
  set lines [split [read $in] "\n"]
  close $in
  foreach corner [sta::corners] {
    set name [$corner name]
    if {![dict exists $::wire_capacitance_scale $name]} {
      error "wire corners: no capacitance scale for corner $name"
    }
    set scale [dict get $::wire_capacitance_scale $name]
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
        set_layer_rc -corner $name -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
        set_wire_rc -corner $name $kind -resistance $res -capacitance [expr {$cap * $scale}]
      }
    }
  }
}

# Extract once and write one SPEF for each corner
# The router's database holds the platform's estimate values in its layers,
# and its extractor splits ground and coupling capacitance otherwise than
# sign-off's. The layout is therefore written as DEF and extracted, as
# sign-off does, in a session of OpenROAD that reads the kit's LEFs.
set ::wire_corners_dir [file dirname [file normalize [info script]]]
proc extract_corner_spefs {lefs rules stem corners} {
  write_def $stem.def
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_DEF) $stem.def
  set ::env(EXTRACT_RULES) $rules
  set ::env(EXTRACT_STEM) $stem
  set ::env(EXTRACT_CORNERS) $corners
  exec openroad -exit -no_splash -threads 4 [file join $::wire_corners_dir extract.tcl] \
    > $stem.extract.log 2>@1
  foreach corner $corners {
    if {![file exists $stem.$corner.spef]} {
      error "wire corners: extraction wrote no $stem.$corner.spef, see $stem.extract.log"
    }
    puts "wire corners: $stem.$corner.spef"
  }
}

# Write the corners' copies of a nominal SPEF
# Only the header's capacitance unit differs between the corners' files.
proc write_scaled_spefs {stem corners} {
  set in [open $stem.spef]
  set text [read $in]
  close $in
  set unit [string first "\n*C_UNIT 1 PF\n" [string range $text 0 4000]]
  if {$unit < 0} {
    error "wire corners: $stem.spef has no capacitance unit of 1 PF"
  }
  foreach corner $corners {
    set scale [dict get $::wire_capacitance_scale $corner]
    set out [open $stem.$corner.spef w]
    puts -nonewline $out [string range $text 0 $unit]
    puts -nonewline $out "*C_UNIT $scale PF"
    puts -nonewline $out [string range $text [expr {$unit + 13}] end]
    close $out
    puts "wire corners: $stem.$corner.spef at [format %.2f $scale] times the nominal capacitance"
  }
}
