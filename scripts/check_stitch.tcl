# Scan stitching may only add SI connections, the scan port buffers and the nets of outputs
# that were unloaded, and remove tie cells. Every other pin of every cell keeps
# its net. The check compares the placed database before stitching with the one after it.
# STITCH_BAD = 1 moves one flop's D input to another net first, which the check must reject.

proc connections {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set result [dict create]
  foreach inst [$block getInsts] {
    set pins [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set result [$inst getName] [list [[$inst getMaster] getName] $pins]
  }
  return $result
}

set before [connections $::env(STITCH_BEFORE)]
set after [connections $::env(STITCH_AFTER)]

# bad input
if {[info exists ::env(STITCH_BAD)] && $::env(STITCH_BAD) eq "1"} {
  set name [lindex [lmap {inst entry} $after {expr {[dict exists [lindex $entry 1] SI] ? $inst : [continue]}}] 0]
  set pins [lindex [dict get $after $name] 1]
  dict set pins D [dict get $pins SI]
  dict set after $name [list [lindex [dict get $after $name] 0] $pins]
  puts "bad input: D of $name moved to [dict get $pins SI]"
}

set failures {}
set compared 0
set scan_inputs 0
set new_nets 0
foreach {name entry} $before {
  if {![dict exists $after $name]} {
    if {![string match TIE* [lindex $entry 0]]} {
      lappend failures "$name ([lindex $entry 0]) was removed"
    }
    continue
  }
  lassign $entry master pins
  lassign [dict get $after $name] after_master after_pins
  if {$master ne $after_master} {
    lappend failures "$name changed from $master to $after_master"
  }
  dict for {pin net} $after_pins {
    if {$pin eq "SI"} {
      incr scan_inputs
    } elseif {![dict exists $pins $pin]} {
      incr new_nets
    } elseif {[dict get $pins $pin] ne $net} {
      lappend failures "$name/$pin moved from [dict get $pins $pin] to $net"
    }
  }
  dict for {pin net} $pins {
    if {![dict exists $after_pins $pin]} {
      lappend failures "$name/$pin lost its net [dict get $pins $pin]"
    }
  }
  incr compared
}
set added [lmap name [dict keys $after] {expr {[dict exists $before $name] ? [continue] : $name}}]
foreach name $added {
  if {![regexp {^scan_(in|out)_[0-9]+_buffer$} $name]} {
    lappend failures "$name ([lindex [dict get $after $name] 0]) was added"
  }
}

puts "stitch: $compared cells compared, $scan_inputs SI pins connected, $new_nets unloaded outputs given a net, [llength $added] port buffers added"
foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "stitch check FAIL: [llength $failures] differences beyond the scan connections"
  exit 1
}
puts "stitch check PASS"
