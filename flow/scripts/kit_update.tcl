set kinds {slvt_flop aoi_oai_xp aoi_oai_x1}
set banned {}
set file [open $::env(KIT_SWAPS)]
foreach line [split [read $file] "\n"] {
  if { [llength $line] == 4 } {
    dict set banned [lindex $line 0] [lindex $line 1]
  }
}
close $file
if { [dict size $banned] == 0 } {
  utl::error FLW 1201 "$::env(KIT_SWAPS) lists no banned cell."
}

proc read_block { path } {
  if { ![file isfile $path] } {
    utl::error FLW 1202 "Database $path is missing."
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Fill, decap and taps have no signal pin and are not counted.
proc logic_cell { master } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" } {
      return 1
    }
  }
  return 0
}

# BANNED INSTANCES
set required {}
if { [info exists ::env(KIT_REQUIRE_NONE)] } {
  set required $::env(KIT_REQUIRE_NONE)
}
set failed 0
foreach { label path } $::env(KIT_COUNT) {
  set block [read_block $path]
  set counts [dict create {*}[concat {*}[lmap kind $kinds { list $kind 0 }]]]
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![logic_cell $master] } {
      continue
    }
    incr cells
    set name [$master getName]
    if { [dict exists $banned $name] } {
      dict incr counts [dict get $banned $name]
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "%-10s %7d cells, %5d banned: %s" $label $cells $total \
    [join [lmap kind $kinds { format "%s %d" $kind [dict get $counts $kind] }] {, }]]
  if { $total > 0 && $label in $required } {
    puts "kit_update: $label still holds $total banned instances."
    set failed 1
  }
}

# CHANGES
# Instances are matched by name. A cell of the same name and master counts
# as moved when its origin or orientation differs.
if { [info exists ::env(KIT_COMPARE)] && $::env(KIT_COMPARE) != "" } {
  lassign $::env(KIT_COMPARE) before_path after_path
  set before {}
  foreach inst [[read_block $before_path] getInsts] {
    if { [logic_cell [$inst getMaster]] } {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  set added 0
  set resized 0
  set moved 0
  set kept 0
  set added_masters {}
  foreach inst [[read_block $after_path] getInsts] {
    if { ![logic_cell [$inst getMaster]] } {
      continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![dict exists $before $name] } {
      incr added
      dict incr added_masters [regsub {_ASAP7_75t_\w+$} $master {}]
      continue
    }
    lassign [dict get $before $name] old_master old_location old_orient
    dict unset before $name
    if { $old_master != $master } {
      incr resized
    } elseif { $old_location != [$inst getLocation] || $old_orient != [$inst getOrient] } {
      incr moved
    } else {
      incr kept
    }
  }
  set removed [dict size $before]
  set frozen [expr { $kept + $moved + $resized + $removed }]
  set changed [expr { $added + $removed + $resized + $moved }]
  puts [format "changes    %d frozen cells: %d added, %d removed, %d resized, %d moved, %d unchanged" \
    $frozen $added $removed $resized $moved $kept]
  puts [format "changed    %.1f%% of the frozen cells (added, removed, resized and moved against the frozen count)" \
    [expr { 100.0 * $changed / $frozen }]]
  puts "added      [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $added_masters] { format "%s %d" $master $count }] {, }]"
}

if { $failed } {
  exit 1
}
