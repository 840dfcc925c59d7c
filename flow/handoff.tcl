# hand-off views of the routed block, one kind of view a session

source $::env(FLOW_DIR_SCRIPTS)/corners.tcl
read_db $::env(HANDOFF_SOURCE)/$::env(DESIGN_NAME).odb

set view_base $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)

# timing view and parasitics of one corner
# Only this corner's libraries are loaded. With several corners in one
# session the fast model would take the slow corner's clock arrivals.
if {$::env(HANDOFF_VIEW) eq "timing"} {
  set corner $::env(TIMING_CORNER)
  set ::clock_tree_built 1
  read_constraints $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]

  # The technology LEF gives the cut layers no resistance, so the kit's via
  # values are set before extraction, as sign-off does.
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(RC_RULES_[string toupper $corner])
  write_spef ${view_base}_$corner.spef
  read_spef ${view_base}_$corner.spef

  write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    ${view_base}_$corner.lib
}

# constraints of one mode with plain values
# The parasitics of every corner are read first, so that the register taken
# as the port reference is the one nearest the mean arrival at all three.
if {$::env(HANDOFF_VIEW) eq "constraints"} {
  foreach corner $::env(TIMING_CORNER) {
    read_spef -corner $corner ${view_base}_$corner.spef
  }
  set ::clock_tree_built 1
  read_constraints $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -digits 4 $stage_dir/$::env(DESIGN_NAME)_$::env(HANDOFF_MODE).written.sdc
}

# abstract
# The met4 and met5 straps become pins of VDD and VSS. Their wires and the
# via4 cuts onto met5 are then taken out of this session's database, which is
# never saved, so that met5 stays open to the chip grid apart from the pins.
# Met1 to met4 carry the routing and are obstructed over the whole block.
# A met4 strap pin stops at the core's top edge, because the north edge,
# where the receive bank abuts, carries no pin.
if {$::env(HANDOFF_VIEW) eq "abstract"} {
  set block [ord::get_db_block]
  set core_top [[$block getCoreArea] yMax]

  proc via_top_layer {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [[$via getTopLayer] getName]
  }

  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          if {[via_top_layer $box] eq "met5"} {
            odb::dbSBox_destroy $box
          }
          continue
        }
        set layer [$box getTechLayer]
        set layer_name [$layer getName]
        if {$layer_name ni {met4 met5}} {
          continue
        }
        set top [$box yMax]
        if {$layer_name eq "met4"} {
          set top [expr {min($top, $core_top)}]
        }
        set pin [odb::dbBPin_create $bterm]
        $pin setPlacementStatus FIRM
        odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] $top
        odb::dbSBox_destroy $box
        incr straps
      }
    }
    puts "$name: $straps straps as pins"
  }

  write_abstract_lef -bloat_occupied_layers $view_base.lef
}
