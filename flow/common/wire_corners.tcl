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

# Restore the kit's layer values
# The platform's estimate script writes its own per-micron values into the
# database, five times the kit's sheet resistance on Metal2 and a tenth of
# its cut resistance, which extraction would then use. Each routing layer
# gets back the technology LEF's resistance and capacitance, and each cut
# layer its resistance.
proc restore_layer_values {tech_lef} {
  set in [open $tech_lef]
  set layer ""
  set restored 0
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [[ord::get_db_tech] findLayer $name]
    } elseif {[regexp {^\s*END\s+\S+\s*$} $line]} {
      set layer ""
    } elseif {$layer eq "" || $layer eq "NULL"} {
      continue
    } elseif {[regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> sheet ohms]} {
      $layer setResistance $ohms
      incr restored
    } elseif {[regexp {^\s*CAPACITANCE\s+CPERSQDIST\s+([0-9.eE+-]+)\s*;} $line -> farads]} {
      $layer setCapacitance $farads
    } elseif {[regexp {^\s*EDGECAPACITANCE\s+([0-9.eE+-]+)\s*;} $line -> farads]} {
      $layer setEdgeCapacitance $farads
    }
  }
  close $in
  if {$restored == 0} {
    error "wire corners: no layer resistance found in $tech_lef"
  }
}

# Extract once and write one SPEF for each corner
# Only the header's capacitance unit differs between the corners' files.
proc write_corner_spefs {rules tech_lef stem corners} {
  restore_layer_values $tech_lef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $stem.spef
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
