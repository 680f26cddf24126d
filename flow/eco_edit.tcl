# Metal-only change, first step: the change list's connections on the base database
source [file join [file dirname [info script]] config.tcl]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

set eco_dir $::env(ECO_DIR)
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# change list
set spares {}
set new_nets {}
set moves {}
set channel [open $::env(ECO_CHANGES)]
foreach line [split [read $channel] "\n"] {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line eq ""} {
    continue
  }
  switch -- [lindex $line 0] {
    spare { lappend spares [lindex $line 1] }
    net { lappend new_nets [lindex $line 1] }
    pin { lappend moves [lrange $line 1 4] }
    default { fail "change list: cannot read '$line'" }
  }
}
close $channel

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "change list: no instance $name in the base"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "change list: no net $name"
  }
  return $net
}

foreach name $spares {
  if {![string match spare_* $name]} {
    fail "change list: $name is not a spare cell"
  }
  find_inst $name
}

# new nets
foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    fail "change list: net $name exists in the base"
  }
  odb::dbNet_create $block $name
}

# dont_touch comes off only the instances and nets that the list names, and goes back on after
# the edits, with no repair in between.
set touched_insts {}
set touched_nets {}
foreach move $moves {
  lassign $move inst_name pin from to
  lappend touched_insts $inst_name
  foreach net_name [list $from $to] {
    if {$net_name ne "-"} {
      lappend touched_nets $net_name
    }
  }
}
set touched_insts [lsort -unique $touched_insts]
set touched_nets [lsort -unique $touched_nets]
set lifted {}
set lifted_insts 0
foreach name $touched_insts {
  set inst [find_inst $name]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend lifted $inst
    incr lifted_insts
  }
}
set lifted_nets 0
foreach name $touched_nets {
  if {[lsearch -exact $new_nets $name] >= 0} {
    continue
  }
  set net [find_net $name]
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend lifted $net
    incr lifted_nets
  }
}
puts "eco: dont_touch lifted on $lifted_insts of [llength $touched_insts] instances and $lifted_nets of\
  [expr {[llength $touched_nets] - [llength $new_nets]}] nets"

# pin moves
foreach move $moves {
  lassign $move inst_name pin from to
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "change list: $inst_name has no pin $pin"
  }
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$current ne $from} {
    fail "change list: $inst_name/$pin is on $current in the base, not $from"
  }
  if {$net ne "NULL"} {
    $iterm disconnect
  }
  if {$to ne "-"} {
    $iterm connect [find_net $to]
  }
  puts "eco: $inst_name/$pin $from -> $to"
}

foreach object $lifted {
  $object setDoNotTouch 1
}
foreach name $new_nets {
  [find_net $name] setDoNotTouch 1
}

if {[llength [$block getInsts]] != $cells_before} {
  fail "the edits changed the number of instances"
}
write_def $eco_dir/1_edit.def
puts "eco: [llength $moves] pin moves, [llength $new_nets] nets added, [llength $spares] spares taken"
