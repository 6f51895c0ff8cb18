# FLAT NAMES OF CLONES
# Placement's repair clones a few cells of the crossbar into the top module
# under the original's hierarchical name with a plain slash
# (clone_1_u_xbar/_7854_, and its output net clonenet_1_u_xbar/_3936_).
# The parasitics writer writes that slash as it stands, and the timer,
# reading the file back on the hierarchical design, takes it for a
# hierarchy divider and finds no such instance or net (STA-1648 and
# STA-1650), so those pins and nets go untimed on their parasitics. Each
# such top-module name gets an underscore for the slash, before anything
# is extracted or read, in every session that extracts or reads the
# parasitics of the same database.
proc shg_flat_clone_names { block } {
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match clone_* $name] || ![regexp {[^\\]/} $name] } {
      continue
    }
    set flat [regsub -all {([^\\])/} $name {\1_}]
    if { [$block findInst $flat] ne "NULL" || ![$inst rename $flat] } {
      utl::error FLW 1017 "Cannot rename the clone $name to $flat."
    }
    incr renamed
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if { ![string match clonenet_* $name] || ![regexp {[^\\]/} $name] } {
      continue
    }
    set flat [regsub -all {([^\\])/} $name {\1_}]
    if { [$block findNet $flat] ne "NULL" || ![$net rename $flat] } {
      utl::error FLW 1017 "Cannot rename the clone net $name to $flat."
    }
    incr renamed
  }
  utl::info FLW 1016 "Clone names with a plain slash made flat: $renamed."
  return $renamed
}
