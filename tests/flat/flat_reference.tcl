# -----------------------------------------------------------------------------
# flat_reference.tcl
# Port reference registers of the top alone
# -----------------------------------------------------------------------------

# Read by sta. FLAT_MODE, FLAT_CORNER, FLAT_TOP, FLAT_SLICE_VIEWS and
# FLAT_REFERENCE (the file written) come from flat_timing.sh.
set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set top       $::env(FLAT_TOP)
set kit       $::env(FLAT_KIT_LIB)
set views     $::env(FLAT_SLICE_VIEWS)
set reference $::env(FLAT_REFERENCE)
set helper    /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Libraries and netlist
# -----------------------------------------------------------------------------

# The sign-off times the top with its own copy of the sequential cells'
# Liberty, in which a clock gate still passes the clock while scan enable is
# held high. The same copy is read here, so that shift mode has the same
# clocked registers.
set sequential $top/liberty$kit
foreach vt {LVT SLVT} {
  foreach file [concat [glob $kit/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_*] \
                  [glob $sequential/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*]] {
    read_liberty $file
  }
}
set macros {fakeram7_256x32 fakeregfile_32x46 fakeregfile_64x64}
foreach sram $macros {
  read_liberty $kit/$sram.lib
}
lappend macros rob_slice
read_liberty $views/rob_slice_[dict get {SS slow TT typ FF fast} $corner].lib

read_verilog $top/layout/final.v
link_design rob_top
read_spef $top/parasitics/$corner.spef

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Each at_mean_arrival call of the SDC is passed on to the helper's own
# procedure, and the register it returns is kept for the flat session.
# In openroad the helper leaves the LEF's blocks out of the mean. sta has no
# LEF and would count each slice's clock pin as a register, so the macros
# are named to it here.
set chosen [dict create]
proc record_arrival {command code result operation} {
  if {$code != 0 || [file normalize [lindex $command end]] ne $::helper} {
    return
  }
  proc ::clock_arrival::macros {} [list return $::macros]
  if {[info commands ::helper_arrival] ne ""} {
    rename ::helper_arrival {}
  }
  rename ::at_mean_arrival ::helper_arrival
  proc ::at_mean_arrival {clock} {
    set words [helper_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "at_mean_arrival $clock returned no reference pin: $words"
    }
    set name [lindex $words 1]
    set pin [get_full_name [lindex $words $at+1]]
    if {[dict exists $::chosen $name] && [dict get $::chosen $name] ne $pin} {
      error "at_mean_arrival $name returned both [dict get $::chosen $name] and $pin"
    }
    dict set ::chosen $name $pin
    return $words
  }
}
trace add execution source leave record_arrival

set ::clock_tree_built 1
source $::env(FLAT_PROJECT)/constraints/rob_top_$mode.sdc

# -----------------------------------------------------------------------------
# Reference pins
# -----------------------------------------------------------------------------

if {![dict size $chosen]} {
  error "the $mode constraints chose no reference pin"
}
set file [open $reference.part w]
dict for {clock pin} $chosen {
  if {[regexp {\s} $pin]} {
    error "reference pin '$pin' of $clock contains white space"
  }
  puts $file "$clock $pin"
  puts "FLAT REFERENCE $mode $corner $clock $pin"
}
close $file
file rename -force $reference.part $reference
