# Padding for flip-flops, clock gates and cells of four or more inputs

set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} {
      continue
    }
    set name [$master getName]
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        incr inputs
      }
    }
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell eq ""} {
      continue
    }
    if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate] || $inputs >= $rules_padding_min_inputs} {
      lappend padded $name
    }
  }
}
set gates {}
foreach name $padded {
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {[get_property $cell is_clock_gate]} {
    lappend gates $name
  }
}
set others {}
foreach name $padded {
  if {$name ni $gates} {
    lappend others $name
  }
}
set_placement_padding -masters $others -left $rules_padding_sites -right $rules_padding_sites
set_placement_padding -masters $gates -left $rules_gate_padding_sites -right $rules_gate_padding_sites
puts "padding: [llength $others] masters get $rules_padding_sites site each side, [llength $gates] clock gates $rules_gate_padding_sites"
