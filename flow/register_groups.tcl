# register groups held in one band

# Each context record of the intake, and the registers that sample or drive
# one port, belong together: a record is loaded from the frame port and the
# context macros in one cycle and read by one engine, and a port's registers
# must see one clock arrival for the port budget. Left to the placer, a record
# spread over the channels on both sides of row 3 and its clock branch was
# routed round the row. Each group is held in the band of its port's pins, so
# that it lies on one side of every macro row and one clock tap serves it.

source $::env(FLOW_DIR_SCRIPTS)/zones.tcl

proc is_register {inst} {
  return [string match -nocase {*__*df*} [[$inst getMaster] getName]]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# ports of each group, and the hierarchy of the records
set port_groups {
  frame {frame_valid frame_ready frame_call* frame_bits*}
  symbol {sym_*}
  axi {s_axi_*}
}

proc derive_register_groups {} {
  set block [ord::get_db_block]

  # A register that samples one port and drives another goes with the port
  # that it samples, because an input's budget leaves it the shorter path.
  set bands [dict create]
  set sampled [dict create]
  set driven [dict create]
  foreach {name patterns} $::port_groups {
    set ys {}
    set inputs {}
    set outputs {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        set box [[$block findBTerm [get_full_name $port]] getBBox]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[get_property $port direction] eq "input"} {
          lappend inputs $port
        } else {
          lappend outputs $port
        }
      }
    }
    dict set bands $name [band_of [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    dict set sampled $name {}
    dict set driven $name {}
    if {[llength $inputs]} {
      dict set sampled $name [get_fanout -from $inputs -endpoints_only -only_cells]
    }
    if {[llength $outputs]} {
      dict set driven $name [get_fanin -to $outputs -startpoints_only -only_cells]
    }
  }

  set owner [dict create]
  foreach cells [list $sampled $driven] {
    dict for {name found} $cells {
      foreach cell $found {
        if {[get_full_name $cell] eq ""} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {[is_register $inst] && ![dict exists $owner $inst]} {
          dict set owner $inst $name
        }
      }
    }
  }
  set groups [dict create]
  foreach {name patterns} $::port_groups {
    dict set groups $name [list [dict get $bands $name] {}]
  }
  dict for {inst name} $owner {
    dict set groups $name [list [dict get $bands $name] [concat [lindex [dict get $groups $name] 1] $inst]]
  }

  # A record samples the frame port, so it goes to the frame port's band.
  set frame_band [lindex [dict get $groups frame] 0]
  set records [dict create]
  foreach inst [$block getInsts] {
    if {[is_register $inst] && [regexp {^u_intake\.gen_record\[(\d+)\]\.} [plain_name $inst] -> index]} {
      dict lappend records record$index $inst
    }
  }
  foreach name [lsort [dict keys $records]] {
    dict set groups $name [list $frame_band [dict get $records $name] $::env(RECORD_REACH)]
  }
  return $groups
}

proc write_register_groups {groups path} {
  set file [open $path w]
  dict for {name group} $groups {
    lassign $group band members
    puts $file "$name $band [join [lmap inst $members {plain_name $inst}]]"
  }
  close $file
}

# After global placement, a member outside its band is moved into it by as
# far as it stood outside, reflected at the band's edge, so that the group
# keeps its spread and does not pile up on one line. A member in the spine
# stays in the spine, and one beside a macro goes into the band's channel.
# A record also stays within its reach of the spine, because the engines
# that read it stand there. Left to the placer, half of each record's frame
# registers went to the channel's west end beside the frame pins, and their
# nets to the engines were routed up the side strip beside row 3. The
# members are then held in place while the placer spreads the other cells
# again around them, and legalization finds each a site.
proc reflect_into {y low high} {
  set height [expr {$high - $low}]
  if {$y < $low} {
    return [expr {$low + ($low - $y) % $height}]
  }
  if {$y > $high} {
    return [expr {$high - ($y - $high) % $height}]
  }
  return $y
}

proc move_register_groups {groups} {
  set margin [expr {3 * $::zone_dbu}]
  set moved {}
  dict for {name group} $groups {
    lassign $group band members reach
    set index [band_index $band]
    set low [expr {[lindex $::band_edges $index] + $margin}]
    set high [expr {[lindex $::band_edges [expr {$index + 1}]] - $margin}]
    lassign [band_channel $band] channel_low channel_high
    set count 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set outside_x 0
      if {$reach ne ""} {
        set west [expr {$::spine_x0 - round($reach * $::zone_dbu)}]
        set east [expr {$::spine_x1 + round($reach * $::zone_dbu)}]
        set outside_x [expr {$x < $west || $x > $east}]
      }
      if {[band_of $y] eq $band && !$outside_x} {
        continue
      }
      if {$outside_x} {
        set x [reflect_into $x $west $east]
      }
      if {[band_of $y] ne $band} {
        if {$x > $::spine_x0 && $x < $::spine_x1} {
          set y [reflect_into $y $low $high]
        } else {
          set y [reflect_into $y [expr {$channel_low + $margin}] [expr {$channel_high - $margin}]]
        }
      }
      $inst setLocation $x $y
      lappend moved $inst
      incr count
    }
    puts "register group $name: [llength $members] registers, $count moved into band $band"
  }
  return $moved
}
