# SCAN LINK BUFFERS
# Placement repair buffers the long scan links of the top. They are taken
# out before the chains are ordered again, and timing repair buffers the
# new links as they need. A buffer belongs to a link when all that its
# output drives is scan inputs, scan_out ports or other such buffers. The
# port buffers stay.
set block [ord::get_db_block]

proc scan_link_load { iterm links } {
  if { ![$iterm isInputSignal] } {
    return 1
  }
  if { [[$iterm getMTerm] getName] == "SI" } {
    return 1
  }
  return [dict exists $links [[$iterm getInst] getName]]
}

set buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match BUF* [[$inst getMaster] getName]] && ![string match input* $name] &&
       ![string match output* $name] } {
    lappend buffers $inst
  }
}

set links [dict create]
set changed 1
while { $changed } {
  set changed 0
  foreach inst $buffers {
    if { [dict exists $links [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net == "NULL" } {
      continue
    }
    set loads 0
    set scan 1
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] == $inst } {
        continue
      }
      incr loads
      if { ![scan_link_load $iterm $links] } {
        set scan 0
        break
      }
    }
    foreach bterm [$net getBTerms] {
      incr loads
      if { ![string match scan_out* [$bterm getName]] } {
        set scan 0
      }
    }
    if { $scan && $loads > 0 } {
      dict set links [$inst getName] 1
      set changed 1
    }
  }
}

set names [dict keys $links]
if { [llength $names] > 0 } {
  remove_buffers {*}$names
}
utl::info FLW 945 "Took [llength $names] buffers off the scan links."

# SHARED LINK BUFFERS
# A buffer that also drives logic stays, and the scan input behind it
# moves to the buffer's input net. The chain order traces flop to flop,
# and in run 25 it stopped at such a buffer, 21 flops before scan_out[35],
# leaving those flops on a branch of the chain.
set moved 0
set changed 1
while { $changed } {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match BUF* [[$inst getMaster] getName]] || [string match input* $name] ||
         [string match output* $name] } {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if { $input == "NULL" || $output == "NULL" } {
      continue
    }
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SI" } {
        $iterm disconnect
        $iterm connect $input
        incr moved
        set changed 1
      }
    }
  }
}
utl::info FLW 946 "Moved $moved scan inputs off buffers that also drive logic."
