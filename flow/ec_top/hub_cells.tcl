# ec_top hub membership

# Adopt new cells inside the hub
# Tree and repair buffers join no group. Those placed inside the hub would
# be pushed out of its exclusive region, so they join it instead.
proc hub_adopt {} {
  set block [ord::get_db_block]
  set group [$block findGroup hub]
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set adopted 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr adopted
    }
  }
  puts "hub fence: $adopted new cells adopted"
}

# Gather stray repair cells into the hub
# Repair put some hold and slew buffers of hub nets in the margins below and
# above the SRAM stack, whose nets then ran round the stack's ends. A cell
# outside the hub whose every other pin lies in the hub moves to the centre
# of those pins and joins the hub. Two passes take chains of such cells.
proc hub_gather {} {
  set block [ord::get_db_block]
  set group [$block findGroup hub]
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set gathered 0
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" || [$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        continue
      }
      set xs {}
      set ys {}
      set inside 1
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          set inside 0
        }
        foreach other [$net getITerms] {
          set owner [$other getInst]
          if {$owner eq $inst} {
            continue
          }
          lassign [$other getAvgXY] found px py
          if {!$found} {
            lassign [$owner getLocation] px py
          }
          if {[[$owner getMaster] getName] eq "ec_pair" || $px < [$box xMin] || $px >= [$box xMax] \
              || $py < [$box yMin] || $py >= [$box yMax]} {
            set inside 0
          }
          lappend xs $px
          lappend ys $py
        }
      }
      if {!$inside || [llength $xs] == 0} {
        continue
      }
      set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $cx $cy
      $group addInst $inst
      incr gathered
    }
  }
  puts "hub fence: $gathered stray cells gathered"
}

# Bring clock tree buffers back into the hub
# The tree builder places a buffer at the centre of its pins, and where
# that lies in the full hub the legalizer moves it out to the hub's edge,
# from where its wires run round the SRAMs. Such a buffer moves back to the
# centre of its pins, joins the hub and takes the tree's strongest buffer,
# because it was sized for the wires at the edge. Two passes take a buffer
# that drives another one outside.
proc hub_gather_tree {} {
  set block [ord::get_db_block]
  set strongest [[ord::get_db] findMaster sg13g2_buf_16]
  set group [$block findGroup hub]
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set gathered 0
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] || [$inst getGroup] ne "NULL" || [$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        continue
      }
      set xs {}
      set ys {}
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} {
            continue
          }
          lassign [$other getAvgXY] found px py
          if {!$found} {
            lassign [[$other getInst] getLocation] px py
          }
          lappend xs $px
          lappend ys $py
        }
      }
      if {[llength $xs] == 0} {
        continue
      }
      set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      if {$cx < [$box xMin] || $cx >= [$box xMax] || $cy < [$box yMin] || $cy >= [$box yMax]} {
        continue
      }
      $inst setLocation $cx $cy
      $inst swapMaster $strongest
      $group addInst $inst
      incr gathered
    }
  }
  puts "hub fence: $gathered clock tree buffers gathered"
}
