# -----------------------------------------------------------------------------
# draw_layout.tcl
# Layout pictures of the specification, units coloured
# -----------------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDefUnits]

# Unit groups, first match wins. The number is the GUI's highlight group,
# whose colour the legend repeats.
if {$level eq "rob_slice"} {
  set groups {
    0 green        "Fragment map and read multiplexer" {u_window_update/g_frag_row* fragment_read}
    4 red          "Window update, other"              {u_window_update/*}
    1 yellow       "Release sequencer"                 {u_release_sequencer/*}
    2 cyan         "Timer wheel"                       {u_timer_wheel/*}
    3 magenta      "Ingress queue"                     {u_ingress_queue/*}
    5 dark_green   "Slice registers"                   {u_slice_regs/*}
    6 dark_magenta "Context store, event select"       {u_context_store/* u_event_select/*}
  }
} else {
  set groups {
    0 green        "Landing buffers"                   {u_merge/g_landing*}
    4 red          "Merge and release output"          {u_merge/*}
    1 yellow       "Slice feeders"                     {g_feeder*}
    3 magenta      "Ingress registers"                 {ingress_*}
    2 cyan         "Parser"                            {u_parser/*}
    5 dark_green   "Skid buffer, steer"                {u_skid/* u_steer/*}
    6 dark_magenta "Registers, bridge, AXI4-Lite"      {u_regs/* u_bridge/* u_axil/* u_tick/* u_reset/*}
  }
}

# -----------------------------------------------------------------------------
# Fragment map read multiplexer
# -----------------------------------------------------------------------------

# The multiplexer cells have no names of their own, so they are found as the
# fan-in of the map's read register, back to the first flip-flop or clock gate.
set fragment_read [dict create]
set front {}
foreach inst [$block getInsts] {
  if {[string match u_window_update/stored_frags* [$inst getName]]} {
    lappend front [[$inst findITerm D] getNet]
  }
}

while {[llength $front]} {
  set net [lindex $front end]
  set front [lreplace $front end end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isOutputSignal] || [dict exists $fragment_read [$inst getName]]} continue
    if {[string match SDF* $master] || [string match ICG* $master]} continue
    dict set fragment_read [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend front [$input getNet]
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# Highlights and labels need the GUI, which runs offscreen when
# QT_QPA_PLATFORM is offscreen.
proc draw_picture {} {
  global block level dbu groups fragment_read script_dir

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true

  # Cells by unit
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    set name [$inst getName]
    foreach {group colour label patterns} $groups {
      set hit 0
      foreach pattern $patterns {
        if {$pattern eq "fragment_read"} {
          set hit [dict exists $fragment_read $name]
        } else {
          set hit [string match $pattern $name]
        }
        if {$hit} break
      }
      if {$hit} {
        gui::highlight_inst $name $group
        break
      }
    }
  }

  # Macro labels
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {$level eq "rob_slice"} {
      regexp {g_bank\\?\[(\d+)} [$inst getName] -> bank
      set prefix [dict get {fakeram7_256x32 S fakeregfile_32x46 C fakeregfile_64x64 T} [$master getName]]
      add_label -position $centre -color white -size 16 $prefix$bank
    } else {
      add_label -position $centre -color white -size 20 [string map {u_slice "slice "} [$inst getName]]
    }
  }

  # Legend, east of the slice and south of the top
  set legend {}
  foreach {group colour label patterns} $groups {
    lappend legend $colour $label
  }
  if {$level eq "rob_slice"} {
    lappend legend white "" white "S0 to S7  slot banks" white "C0 to C3  context banks" white "T0, T1  timer wheel banks"
  }
  lappend legend white "Grey  other cells"

  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set row 0
  foreach {colour label} $legend {
    if {$level eq "rob_slice"} {
      set position [list [expr {$width + 4}] [expr {$height - 4 - 6 * $row}]]
    } else {
      set position [list [expr {4 + 170 * ($row % 4)}] [expr {-10 - 14 * ($row / 4)}]]
    }
    if {$label ne ""} {
      add_label -position $position -anchor "left center" -color $colour -size 15 $label
    }
    incr row
  }

  if {$level eq "rob_slice"} {
    set area [list -2 -2 [expr {$width + 78}] [expr {$height + 2}]]
    set pixels 820
  } else {
    set area [list -4 -36 [expr {$width + 4}] [expr {$height + 4}]]
    set pixels 1400
  }

  # Qt writes 32-bit colour, so the picture is rewritten with a palette to
  # keep it small.
  set full [file rootname $::env(LAYOUT_PNG)]_full.png
  save_image -area $area -width $pixels $full
  exec python3 $script_dir/png_palette.py $full $::env(LAYOUT_PNG)
  file delete $full
}

gui::show draw_picture false
