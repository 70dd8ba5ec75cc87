# Macro queries by master and instance path

# Instances of each role, in natural order of their names (path 2 before path
# 10). Every macro gets exactly one role, so a new or renamed memory stops the
# floorplan.
proc find_macro_roles {roles} {
  set found {}
  set taken {}
  foreach {role master pattern count} $roles {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[[$inst getMaster] getName] ne $master || [dict exists $taken $name]} {
        continue
      }
      if {$pattern eq "" || [regexp -- $pattern $name]} {
        lappend names $name
        dict set taken $name $role
      }
    }
    if {[llength $names] != $count} {
      error "$role: [llength $names] instances of $master match '$pattern', $count expected: $names"
    }
    dict set found $role [lsort -dictionary $names]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ![dict exists $taken [$inst getName]]} {
      error "macro [$inst getName] ([[$inst getMaster] getName]) has no role"
    }
  }
  return $found
}

proc macro_size {master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  list [expr {double([$cell getWidth]) / $units}] [expr {double([$cell getHeight]) / $units}]
}
