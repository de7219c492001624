# Scan swap: each flop of the map becomes its scan twin of the same Vt. The
# twin has more pins than the flop, so a new instance takes over its nets and
# its name.

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable]
  [$block findBTerm $scan_enable] connect $enable_net
}

set swapped 0
set unswapped [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_.*)$} $name -> base flavour]} {
    continue
  }
  if {[dict exists $scan_swap_map $base]} {
    set twin [$db findMaster "[dict get $scan_swap_map $base]$flavour"]
    if {$twin eq "NULL"} {
      error "scan swap: $name has no scan twin"
    }
    set flop_name [$inst getName]
    set scan [odb::dbInst_create $block $twin "scan_swap_$swapped"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $scan rename $flop_name
    [$scan findITerm SE] connect $enable_net
    incr swapped
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $base] && ![string match SDF* $base]} {
    dict incr unswapped $name
  }
}
puts "scan swap: $swapped flops swapped"
dict for {name count} $unswapped {
  puts "scan swap: $count instances of $name left without scan"
}
global_connect
