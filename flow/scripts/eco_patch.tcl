# -----------------------------------------------------------------------------
# eco_patch.tcl
# Gate-level patch commands on a routed database
# -----------------------------------------------------------------------------

# Names are those of the database: flat, with '/' between levels of the
# hierarchy and brackets escaped as odb stores them (u_slice_regs/rdata\[0\]).
# New cells are created unplaced; placement, supplies and routing are left to
# the script that sources the patch.

set eco_cells_added 0
set eco_pins_moved  0

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 730 "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# eco_add INSTANCE MASTER {PIN NET PIN NET ...}
proc eco_add {instance master connections} {
  set block [ord::get_db_block]
  if {[$block findInst $instance] ne "NULL"} {
    utl::error FLW 731 "instance $instance exists already"
  }
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 732 "no master $master for $instance"
  }
  if {[llength $connections] % 2} {
    utl::error FLW 733 "$instance: the connections are not pin and net pairs"
  }

  foreach {pin name} $connections {
    if {[$cell findMTerm $pin] eq "NULL"} {
      utl::error FLW 730 "$instance ($master) has no pin $pin"
    }
  }

  set inst [odb::dbInst_create $block $cell $instance]
  foreach {pin name} $connections {
    [eco_iterm $inst $pin] connect [eco_net $name]
  }
  incr ::eco_cells_added
  return $inst
}

# eco_connect INSTANCE PIN NET
proc eco_connect {instance pin name} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    utl::error FLW 734 "no instance $instance"
  }
  set iterm [eco_iterm $inst $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [eco_net $name]
  incr ::eco_pins_moved
}

proc eco_report {} {
  utl::info FLW 735 "patch: $::eco_cells_added cells added, $::eco_pins_moved pins moved"
}
