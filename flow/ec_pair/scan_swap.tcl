# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan_swap: no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# Replace every plain flop by its scan twin
# The twin has the plain flop's pins and adds SCD and SCE, so the flop is
# made anew under its own name and takes over its nets. SCE goes to scan_en
# now, SCD stays open until the chains are stitched by location.
set swapped 0
foreach inst [$block getInsts] {
    set kind [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(dfrbpq?)_(\d)$} $kind -> family size]} {
        continue
    }
    set twin [$db findMaster sg13g2_s${family}_$size]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin for $kind"
    }
    set name [$inst getName]
    set connections {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL"} {
            lappend connections [[$pin getMTerm] getName] $net
        }
    }
    $inst rename ${name}_plain
    set scan [odb::dbInst_create $block $twin $name]
    foreach {terminal net} $connections {
        [$scan findITerm $terminal] connect $net
    }
    [$scan findITerm SCE] connect $enable_net
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan_swap: $swapped flops swapped to scan flops"
if {$swapped == 0} {
    error "scan_swap: no flop found"
}
