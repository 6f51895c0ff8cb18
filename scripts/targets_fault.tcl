set check [file join [file dirname [file normalize [info script]]] check_floorplan.tcl]
set source_db $::env(CHECK_DB)
set fault_db [file join $::env(FAULT_DIR) 6_final_fault.odb]
set signal_layer M6
set fault_layer M7

proc run_check { database log } {
  set ::env(CHECK_DB) $database
  set failed [catch { exec openroad -exit -no_init -no_splash -threads 1 $::check > $log 2>@1 }]
  set file [open $log]
  set lines [split [read $file] "\n"]
  close $file
  return [list $failed [lsearch -all -inline -regexp $lines {^(PASS|FAIL|INFO) }]]
}

proc give_up { message } {
  puts "TARGETS FAULT FAILED: $message"
  exit 1
}

# CLEAN RUN
# The source must pass, so that every failure below comes from the edits.
lassign [run_check $source_db [file join $::env(FAULT_DIR) clean.log]] failed lines
if { $failed } {
  give_up "$source_db does not pass the check, see clean.log"
}
if { ![regexp {SLVT share\s+(\d+) of (\d+) cells \S+, at most (\d+)} [join $lines "\n"] -> slvt counted allowed] } {
  give_up "no SLVT share in clean.log"
}
if { ![regexp {signal wire layers\s+(\d+) shapes} [join $lines "\n"] -> shapes] } {
  give_up "no signal wire layers in clean.log"
}

# The swap leaves one SLVT cell more than the check allows.
set swaps [expr { $allowed + 1 - $slvt }]

# EDITS
read_db $source_db
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]

# Move the first segment of a plain routed signal net to the fault layer.
# Only nets written as paths of points and tech vias are taken, so the wire
# can be encoded again as it was.
set decoder [odb::dbWireDecoder]
set moved ""
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [$net getWire] == "NULL" } {
    continue
  }
  set paths {}
  set plain 1
  $decoder begin [$net getWire]
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op == $odb::dbWireDecoder_PATH } {
      lappend paths [list [$decoder getLayer] [$decoder getWireType]]
    } elseif { $op == $odb::dbWireDecoder_POINT } {
      lset paths end [concat [lindex $paths end] [list point [$decoder getPoint]]]
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA } {
      lset paths end [concat [lindex $paths end] [list via [$decoder getTechVia]]]
    } else {
      set plain 0
      break
    }
  }
  if { !$plain } {
    continue
  }
  set segment -1
  for { set index 0 } { $index < [llength $paths] } { incr index } {
    if { [lmap {kind item} [lrange [lindex $paths $index] 2 end] { set kind }] == {point point} } {
      set segment $index
      break
    }
  }
  if { $segment < 0 } {
    continue
  }
  set from [[lindex $paths $segment 0] getName]
  lset paths $segment 0 [$tech findLayer $fault_layer]
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    $encoder newPath [lindex $path 0] [lindex $path 1]
    foreach {kind item} [lrange $path 2 end] {
      if { $kind == "point" } {
        $encoder addPoint {*}$item
      } else {
        $encoder addTechVia $item
      }
    }
  }
  $encoder end
  set moved [$net getName]
  puts "Moved one $from segment of $moved to $fault_layer."
  break
}
if { $moved == "" } {
  give_up "no plain routed signal net in $source_db"
}

# Swap logic cells to their SLVT twins.
set swapped 0
foreach inst [$block getInsts] {
  if { $swapped == $swaps } {
    break
  }
  set master [$inst getMaster]
  if { [$master getType] != "CORE" || ![regexp {^(.*_ASAP7_75t_)[LR]$} [$master getName] -> stem] } {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if { $twin != "NULL" && [$inst swapMaster $twin] } {
    incr swapped
  }
}
if { $swapped != $swaps } {
  give_up "$swapped of $swaps cells swapped to SLVT"
}
puts "Swapped $swapped cells to SLVT."
write_db $fault_db

# FAULT RUN
# The run must fail on exactly these two, with the injected figures.
set expected [list \
  "signal wire layers\\s+$shapes shapes .*, 1 above $signal_layer \\($fault_layer 1\\)$" \
  [format {SLVT share\s+%d of %d cells } [expr { $slvt + $swaps }] $counted]]
lassign [run_check $fault_db [file join $::env(FAULT_DIR) fault.log]] failed lines
set failures [lsearch -all -inline -regexp $lines {^FAIL }]
puts [join $failures "\n"]
set matched [expr { $failed && [llength $failures] == [llength $expected] }]
foreach pattern $expected {
  if { [lsearch -regexp $failures $pattern] < 0 } {
    set matched 0
  }
}
if { !$matched } {
  give_up "the check did not report exactly the injected faults, see fault.log"
}
puts "TARGETS FAULT PASSED"
exit 0
