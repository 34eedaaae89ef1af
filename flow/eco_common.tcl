# procs of the release-1.5 ECO stages and its picture

# The database keeps the synthesized names with their brackets escaped, as DEF writes them.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# new registers of a patch from scripts/eco_patch.py, under their database names
proc patch_registers {path} {
  set channel [open $path]
  set registers [dict create]
  foreach line [split [string trim [read $channel]] \n] {
    if {[lindex $line 0] eq "register"} {
      dict set registers [db_name [lindex $line 1]] 1
    }
  }
  close $channel
  return $registers
}

# a net's pins, to tell which nets an edit changed
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
