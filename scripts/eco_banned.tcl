# INPUTS
foreach name {ECO_DB ECO_BANNED} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL  inputs           $name is not set"
    exit 2
  }
  if { ![file isfile $::env($name)] } {
    puts "FAIL  inputs           $::env($name) is missing"
    exit 2
  }
}

# BANNED LIST
set banned {}
set file [open $::env(ECO_BANNED)]
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  set line [string trim $line]
  if { $line == "" } {
    continue
  }
  if { ![regexp {^[A-Za-z0-9_]+$} $line] } {
    puts "FAIL  inputs           line $number of $::env(ECO_BANNED) is not a cell name: $line"
    exit 2
  }
  dict set banned $line 0
}
close $file
if { [dict size $banned] == 0 } {
  puts "FAIL  inputs           $::env(ECO_BANNED) lists no cell"
  exit 2
}

read_db $::env(ECO_DB)
set block [ord::get_db_block]

# A list whose names the libraries do not know was written for another kit
# or in another form, and would pass every database.
set known 0
foreach master [dict keys $banned] {
  if { [[ord::get_db] findMaster $master] != "NULL" } {
    incr known
  }
}
if { $known == 0 } {
  puts "FAIL  inputs           none of the [dict size $banned] listed cells is in the database's libraries"
  exit 2
}

# BANNED INSTANCES
set found {}
set instances 0
foreach inst [$block getInsts] {
  incr instances
  set master [[$inst getMaster] getName]
  if { [dict exists $banned $master] } {
    dict incr banned $master
    lappend found "[$inst getName] $master"
  }
}
set found [lsort $found]
if { [info exists ::env(ECO_REPORT)] && $::env(ECO_REPORT) != "" } {
  set report [open $::env(ECO_REPORT) w]
  foreach entry $found {
    puts $report $entry
  }
  close $report
}
set masters {}
dict for {master count} $banned {
  if { $count } {
    lappend masters "$master $count"
  }
}

puts [format "INFO  banned list      %d cells, %d of them in the libraries" [dict size $banned] $known]
puts [format "%-5s banned instances %d of %d instances in %s" [expr { [llength $found] ? "FAIL" : "PASS" }] \
  [llength $found] $instances [$block getName]]
foreach entry [lsort -integer -decreasing -index 1 $masters] {
  puts [format "      %-30s %d" {*}$entry]
}
foreach entry [lrange $found 0 19] {
  puts "      $entry"
}
if { [llength $found] > 20 } {
  puts "      and [expr { [llength $found] - 20 }] more"
}
exit [expr { [llength $found] ? 1 : 0 }]
