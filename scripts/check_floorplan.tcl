# Floorplan and scan check

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level $::env(CHECK_LEVEL)
puts "check_floorplan: $level on [file tail $::env(CHECK_ODB)]"
set failures 0

proc result { passed message } {
  global failures
  if { $passed } {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc microns { value } {
  return [ord::dbu_to_microns $value]
}

# Targets of each level
if { $level eq "tile" } {
  set utilization_max 58.0
  set top_signal_layer M6
  set top_supply_layer M6
  set supply_pin_layer M6
  set sides {
    west {{job_in_* row_in_* res_in_*} {M4 M6}}
    east {{job_out_* row_out_* res_out_*} {M4 M6}}
    south {{clk rst_n test_mode scan_*} {M5}}
  }
} elseif { $level eq "top" } {
  set utilization_max 54.0
  # Rails within 4.0 um of a feed of their supply: the core straps every 5.4 um leave 2.7 um in open rows, and a
  # row that ran 5.3 um from its only feed held the top's largest drop in signoff-top-3
  set rail_feed_max 4.0
  set top_signal_layer M7
  set top_supply_layer M9
  set supply_pin_layer M9
  set sides {
    west {{job_* fill_*} {M4 M6}}
    east {{res_*} {M4 M6}}
    south {{clk rst_n test_mode scan_* s_axi_*} {M5 M7}}
  }
} else {
  error "check_floorplan: unknown level $level"
}

# Sum cell and macro areas
# Tap cells count as cells at both levels, as in the sign-off command's placement figures. Filler and decap cells
# (class CORE SPACER), which the routed databases hold, do not.
set core [$block getCoreArea]
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } elseif { [$master isCore] && [$master getType] ne "CORE_SPACER" } {
    set cell_area [expr { $cell_area + $area }]
    if { [$master getType] eq "CORE_WELLTAP" } {
      set tap_area [expr { $tap_area + $area }]
    }
  }
}

# Check utilization by the plan's definition
# At the top, each tile counts with its own cells rather than its outline.
if { $level eq "tile" } {
  set utilization [expr { 100.0 * $cell_area / $core_area }]
  result [expr { $utilization <= $utilization_max }] \
    [format "utilization %.2f%% (cells %.0f um2 over core %.0f um2), at most %.0f%%" \
      $utilization $cell_area $core_area $utilization_max]
} else {
  set tile_db [odb::dbDatabase_create]
  odb::read_db $tile_db $::env(CHECK_TILE_ODB)
  set tile_cell_area 0.0
  foreach inst [[[$tile_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if { [$master isCore] && [$master getType] ne "CORE_SPACER" } {
      set tile_cell_area [expr { $tile_cell_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
    }
  }
  set tile_count 0
  set sram_area 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    if { [$master getName] eq "sado_tile" } {
      incr tile_count
    } else {
      set sram_area [expr { $sram_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
    }
  }
  set all_cells [expr { $cell_area + $tile_count * $tile_cell_area + $sram_area }]
  set utilization [expr { 100.0 * $all_cells / $core_area }]
  result [expr { $utilization <= $utilization_max }] \
    [format "utilization %.2f%% (top cells %.0f, %d tiles of %.0f, SRAMs %.0f um2 over core %.0f um2), at most %.0f%%" \
      $utilization $cell_area $tile_count $tile_cell_area $sram_area $core_area $utilization_max]
  puts [format "INFO utilization with tile outlines as macros %.1f%%" \
    [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
}
puts [format "INFO tap cells %.0f um2 of the level's own cells" $tap_area]

# Stop after utilization on a routed database, whose other figures the sign-off command judges
if { [info exists ::env(CHECK_UTILIZATION_ONLY)] && $::env(CHECK_UTILIZATION_ONLY) } {
  if { $failures } {
    puts "check_floorplan: utilization check failed"
    exit 1
  }
  puts "check_floorplan: utilization check passed"
  exit
}

# Check pin sides and layers
set die [$block getDieArea]
set edges [dict create west [$die xMin] east [$die xMax] south [$die yMin] north [$die yMax]]
set misplaced 0
set matched 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set side ""
  dict for {edge rule} $sides {
    foreach pattern [lindex $rule 0] {
      if { $side eq "" && [string match $pattern $name] } {
        set side $edge
        set layers [lindex $rule 1]
      }
    }
  }
  if { $side eq "" } {
    puts "FAIL pin $name has no side in the plan"
    incr misplaced
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set on_edge [expr { $side in {west east} ?
        ([$box xMin] == [dict get $edges $side] || [$box xMax] == [dict get $edges $side]) :
        ([$box yMin] == [dict get $edges $side] || [$box yMax] == [dict get $edges $side]) }]
      set layer [[$box getTechLayer] getName]
      if { [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER} || !$on_edge || $layer ni $layers } {
        puts "FAIL pin $name is on $layer at ([microns [$box xMin]], [microns [$box yMin]]), planned on the $side edge on $layers"
        incr misplaced
      }
    }
  }
  incr matched
}
result [expr { $misplaced == 0 }] "$matched pins on their planned edges and layers"

# Check the clock pin position
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_x [microns [expr { ([$clock_box xMin] + [$clock_box xMax]) / 2 }]]
if { $level eq "tile" } {
  set middle [microns [expr { ([$die xMin] + [$die xMax]) / 2 }]]
  result [expr { abs($clock_x - $middle) <= 1.0 }] \
    [format "clock pin at x %.2f um, within 1 um of the south edge's middle %.2f um" $clock_x $middle]
} else {
  result [expr { $clock_x - [microns [$die xMin]] <= 10.0 }] \
    [format "clock pin at x %.2f um, within 10 um of the southwest corner" $clock_x]
}

# Check routing layers of the flow and the grid
set tech [ord::get_db_tech]
set max_signal [$tech findLayer $::env(MAX_ROUTING_LAYER)]
result [expr { $::env(MAX_ROUTING_LAYER) eq $top_signal_layer }] \
  "flow routes signals up to $::env(MAX_ROUTING_LAYER), planned $top_signal_layer"
set highest_supply ""
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { [$box isVia] } {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if { $highest_supply eq "" || [$layer getRoutingLevel] > [$highest_supply getRoutingLevel] } {
        set highest_supply $layer
      }
    }
  }
}
set highest_name [expr { $highest_supply eq "" ? "none" : [$highest_supply getName] }]
result [expr { $highest_name eq $top_supply_layer }] "power grid reaches $highest_name, planned $top_supply_layer"
set pin_layers {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
}
result [expr { [dict keys $pin_layers] eq [list $supply_pin_layer] }] \
  "supply pins on [expr { [dict size $pin_layers] ? [dict keys $pin_layers] : "no layer" }], planned $supply_pin_layer"

# Check that every supply pin of every instance is connected
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      if { $floating < 10 } {
        puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      incr floating
    }
  }
}
result [expr { $floating == 0 }] "$floating unconnected supply pins"

# Check that each supply via from M7 up lies inside a wire of the supply on both of its layers, and that every M2
# rail is fed through a via to M3 within rail_feed_max of each of its points
# A via that pdngen put where a strap ends at the edge of the stripe above stuck out of that stripe (V7.AUX.1 at
# the job queue's south edge in signoff-top-2 and signoff-top-3).
if { [info exists rail_feed_max] } {
  set dbu [expr { double([$tech getDbUnitsPerMicron]) }]
  set outside 0
  set rails 0
  set far 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      result 0 "no supply net $name"
      continue
    }
    set wires {}
    set vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getBlockVia]
          if { $via eq "NULL" } {
            set via [$box getTechVia]
          }
          lappend vias [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          dict lappend wires [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set feeds {}
    foreach via $vias {
      lassign $via bottom top x0 y0 x1 y1
      if { $bottom eq "M2" && $top eq "M3" } {
        dict lappend feeds [expr { ($y0 + $y1) / 2 }] [expr { ($x0 + $x1) / 2 }]
      }
      # Vias from M6 to M7 land on the tiles' own M6 pins too, which are not wires of the net
      if { [[$tech findLayer $bottom] getRoutingLevel] < 7 } {
        continue
      }
      foreach layer [list $bottom $top] {
        set inside 0
        if { [dict exists $wires $layer] } {
          foreach wire [dict get $wires $layer] {
            lassign $wire a b c d
            if { $a <= $x0 && $b <= $y0 && $c >= $x1 && $d >= $y1 } {
              set inside 1
              break
            }
          }
        }
        if { !$inside } {
          if { $outside < 10 } {
            puts [format "FAIL %s via %s-%s at (%.3f, %.3f) - (%.3f, %.3f) um outside every %s wire of its net" \
              $name $bottom $top [microns $x0] [microns $y0] [microns $x1] [microns $y1] $layer]
          }
          incr outside
        }
      }
    }
    if { ![dict exists $wires M2] } {
      result 0 "no M2 rails on $name"
      continue
    }
    foreach wire [dict get $wires M2] {
      lassign $wire a b c d
      incr rails
      set y [expr { ($b + $d) / 2 }]
      set xs {}
      if { [dict exists $feeds $y] } {
        foreach x [dict get $feeds $y] {
          if { $x >= $a && $x <= $c } {
            lappend xs $x
          }
        }
      }
      set xs [lsort -real $xs]
      if { [llength $xs] == 0 } {
        set distance [expr { $c - $a }]
      } else {
        set distance [expr { max([lindex $xs 0] - $a, $c - [lindex $xs end]) }]
        for { set i 1 } { $i < [llength $xs] } { incr i } {
          set distance [expr { max($distance, ([lindex $xs $i] - [lindex $xs [expr { $i - 1 }]]) / 2.0) }]
        }
      }
      if { $distance / $dbu > $rail_feed_max } {
        if { $far < 10 } {
          puts [format "FAIL %s rail at y %.3f um from %.3f to %.3f um lies up to %.3f um from a feed (%d feeds)" \
            $name [expr { $y / $dbu }] [microns $a] [microns $c] [expr { $distance / $dbu }] [llength $xs]]
        }
        incr far
      }
    }
  }
  result [expr { $outside == 0 }] "$outside supply vias from M7 up outside a wire of their own layers"
  result [expr { $rails > 0 && $far == 0 }] "$far of $rails M2 rails further than $rail_feed_max um from a feed to M3"
}

# Check that every macro is placed, fixed, inside the core, on the grid and clear of the others
set illegal 0
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
    incr illegal
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "FAIL macro $name lies outside the core"
    incr illegal
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    puts "FAIL macro $name is off the manufacturing grid"
    incr illegal
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$other getName] > $name &&
         min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin]) &&
         min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin]) } {
      puts "FAIL macro $name overlaps [$other getName]"
      incr illegal
    }
  }
}
result [expr { $illegal == 0 }] "[llength $macros] macros placed, fixed, inside the core and apart"

# Check the keep-out around each macro
if { [llength $macros] } {
  set keep_out [ord::microns_to_dbu $::env(MACRO_KEEP_OUT)]
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL} || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set zone [$macro getBBox]
      if { [$box xMax] > [$zone xMin] - $keep_out && [$box xMin] < [$zone xMax] + $keep_out &&
           [$box yMax] > [$zone yMin] - $keep_out && [$box yMin] < [$zone yMax] + $keep_out } {
        if { $intruders < 10 } {
          puts "FAIL [$inst getName] lies within $::env(MACRO_KEEP_OUT) um of [$macro getName]"
        }
        incr intruders
      }
    }
  }
  result [expr { $intruders == 0 }] "$intruders cells inside the $::env(MACRO_KEEP_OUT) um keep-out of the macros"
}

# Check the top's tile array and SRAM orientation
if { $level eq "top" } {
  set tiles {}
  set banks {}
  set queues {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if { $master eq "sado_tile" && [regexp {tile[^0-9]*([0-7])} [$inst getName] -> index] } {
      dict set tiles $index $inst
    } elseif { $master eq "fakeram_256x64" } {
      lappend banks $inst
    } elseif { $master eq "fakeregfile_64x64" } {
      lappend queues $inst
    }
  }
  result [expr { [dict size $tiles] == 8 }] "[dict size $tiles] tiles found by index"

  # Rows face the central channel
  set wrong 0
  dict for {index inst} $tiles {
    set planned [expr { $index < 4 ? "R0" : "MX" }]
    if { [$inst getOrient] ne $planned } {
      puts "FAIL tile [$inst getName] is [$inst getOrient], planned $planned"
      incr wrong
    }
  }
  result [expr { $wrong == 0 }] "north tiles in R0 and south tiles in MX"

  # Channels between tile columns and between the rows
  set widest 0.0
  foreach row {0 4} {
    for {set column 0} {$column < 3} {incr column} {
      set west [[dict get $tiles [expr { $row + $column }]] getBBox]
      set east [[dict get $tiles [expr { $row + $column + 1 }]] getBBox]
      set widest [expr { max($widest, [microns [expr { [$east xMin] - [$west xMax] }]]) }]
    }
  }
  result [expr { $widest > 0 && $widest <= 12.0 }] [format "plain channels at most %.3f um wide, limit 12 um" $widest]
  set central [microns [expr { [[[dict get $tiles 0] getBBox] yMin] - [[[dict get $tiles 4] getBBox] yMax] }]]
  result [expr { $central >= 5.0 && $central <= 6.0 }] [format "central channel %.3f um, planned 5.67 um" $central]

  # Signal pins of each SRAM face the hub's dispatch lane or, for the queue, the hub's logic to the east
  set lane_west 0
  set lane_east [$die xMax]
  foreach inst $banks {
    set box [$inst getBBox]
    set center [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set hub_middle [ord::microns_to_dbu [expr { [microns [$core xMin]] + $::env(HUB_WIDTH) / 2 }]]
    if { $center < $hub_middle } {
      set lane_west [expr { max($lane_west, [$box xMax]) }]
    } else {
      set lane_east [expr { min($lane_east, [$box xMin]) }]
    }
  }
  set wrong 0
  set near [ord::microns_to_dbu 0.1]
  foreach inst [concat $banks $queues] {
    set box [$inst getBBox]
    if { [[$inst getMaster] getName] eq "fakeregfile_64x64" } {
      set pin_x [[[$inst findITerm wen_in] getBBox] xMax]
      set facing [expr { abs([$box xMax] - $pin_x) < $near }]
    } else {
      set pin_box [[$inst findITerm we_in] getBBox]
      set facing [expr { abs([$pin_box xMax] - $lane_west) < $near || abs([$pin_box xMin] - $lane_east) < $near }]
    }
    if { !$facing } {
      puts "FAIL [$inst getName] in [$inst getOrient] turns its pins away from the hub logic"
      incr wrong
    }
  }
  result [expr { $wrong == 0 }] "[llength $banks] banks face the dispatch lane and [llength $queues] queue macros face east"
}

# Check that every flop is a scan flop on scan_en or its buffers, apart from the planned exceptions
set excluded [expr { [info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {} }]
set scan_enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $scan_enable_nets]} {incr index} {
  foreach iterm [[lindex $scan_enable_nets $index] getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [string match BUF* [$master getName]] } {
      lappend scan_enable_nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
set scan_flops 0
set plain_flops 0
set wrong 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { [string match SDFH* $master] } {
    incr scan_flops
    if { [[$inst findITerm SE] getNet] ni $scan_enable_nets } {
      puts "FAIL scan flop $name has SE off the scan_en tree"
      incr wrong
    }
  } elseif { [regexp {^(DFF|SDF|DHL|DLL)} $master] } {
    set allowed 0
    foreach pattern $excluded {
      if { [string match $pattern $name] } {
        set allowed 1
      }
    }
    if { $allowed } {
      incr plain_flops
    } else {
      puts "FAIL $name is a plain $master"
      incr wrong
    }
  }
}
result [expr { $wrong == 0 && $scan_flops > 0 }] "$scan_flops scan flops on scan_en, $plain_flops planned plain flops"

# Check the share of SLVT cells
set slvt_cells 0
set core_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isCore] && [$master getType] ne "CORE_WELLTAP" } {
    incr core_cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt_cells
    }
  }
}
set slvt_share [expr { $core_cells ? 100.0 * $slvt_cells / $core_cells : 0.0 }]
result [expr { $slvt_share <= 35.0 }] [format "SLVT %.1f%% of %d cells, at most 35%%" $slvt_share $core_cells]

if { $failures } {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
