if { $argc != 3 } {
  puts "usage: tclsh eco_change_table.tcl LANE_CHANGES TOP_CHANGES TABLE"
  exit 2
}
lassign $argv lane_file top_file table_file
set columns {level frozen added removed resized moved changed blocks}

proc read_changes { path } {
  if { ![file isfile $path] } {
    puts "FAIL  inputs  $path is missing"
    exit 2
  }
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  if { [llength $lines] != 2 || [split [lindex $lines 0] "\t"] != $::columns } {
    puts "FAIL  inputs  $path is not a table of changes"
    exit 2
  }
  set row [split [lindex $lines 1] "\t"]
  foreach value [lrange $row 1 end] {
    if { ![string is integer -strict $value] } {
      puts "FAIL  inputs  $path holds $value where a count belongs"
      exit 2
    }
  }
  return $row
}
set lane [read_changes $lane_file]
set top [read_changes $top_file]
if { [lindex $lane 0] != "shg_lane" || [lindex $top 0] != "shg_top" } {
  puts "FAIL  inputs  rows [lindex $lane 0] and [lindex $top 0], expected shg_lane and shg_top"
  exit 2
}

# WHOLE BLOCK
# Each lane copy carries the lane's changes, so the block counts the top's
# own cells and the lane's once for each of its copies.
set copies [lindex $top end]
if { $copies == 0 } {
  puts "FAIL  inputs  the top holds no lane"
  exit 2
}
set whole [list "block"]
foreach index {1 2 3 4 5 6} {
  lappend whole [expr { [lindex $top $index] + $copies * [lindex $lane $index] }]
}

set file [open $table_file w]
set line [format "%-26s %9s %7s %7s %7s %7s %7s %7s" level frozen added removed resized moved changed share]
puts $file $line
puts $line
foreach row [list $lane $top $whole] title [list "shg_lane" "shg_top, own cells" "block, $copies lanes and top"] {
  lassign $row name frozen added removed resized moved changed
  set line [format "%-26s %9d %7d %7d %7d %7d %7d %6.2f%%" $title $frozen $added $removed $resized $moved $changed \
    [expr { 100.0 * $changed / $frozen }]]
  puts $file $line
  puts $line
}
close $file
