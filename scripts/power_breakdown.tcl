read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set stream [open $::env(POWER_NETLIST) w]

# INSTANCES
# One line per instance with its master and the signal nets on its pins.
# Names keep the database's escapes, which the reader strips as the
# power table does.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set mterm [$iterm getMTerm]
    lappend pins [$mterm getName] [$mterm getIoType] [$net getName]
  }
  puts $stream [join [list I [$inst getName] [$master getName] [$master getType] {*}$pins] \t]
}

# PORTS
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  puts $stream [join [list P [$bterm getName] [$bterm getIoType] [$net getName]] \t]
}

close $stream
puts "netlist written to $::env(POWER_NETLIST)"
