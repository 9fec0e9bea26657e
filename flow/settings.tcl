# Layout settings, by stage of the flow

set design mfe_tile
set platform $::env(PLATFORM_DIR)
set results $::env(LAYOUT_RESULTS)
set_thread_count 4

# inputs
set tech_lef $::env(TECH_LEF)
set rc_file $::env(TECH_RC)
set netlist $::env(LAYOUT_NETLIST)
set sdc_file $::env(LAYOUT_SDC)
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeregfile_128x64.lef \
  $platform/lef/fakeram_256x64.lef]

# Slow corner only: placement is timed at SS, the fast corner joins after the
# tree. The tile uses LVT and SLVT cells alone. RVT buffers are read only
# because the constraints model the port drivers with one.
set liberty_files {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend liberty_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend liberty_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
lappend liberty_files $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram_256x64.lib

# floorplan
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set start_utilization 0.48
set aspect_ratio 1.4
# Core frozen at RTL freeze: the size that the measured area at 48% and 1.4:1 gave
set frozen_core_size {207.36 147.96}
set core_margin 2.16
# Macro corners and the core height step on 2.16 um, eight rows and 45 M4 tracks,
# so that every macro's M4 pins land on tracks.
set macro_grid 2.16
set west_strip 30.0
set buffer_master fakeregfile_128x64
set table_master fakeram_256x64
set macro_halo_x 2.16
set macro_halo_y 1.08
# channel = 14 um of rows plus the two halos
set macro_channel 18.36

# pins
# Pins stay off M6 and M7: the straps there reach the die edge, and pins
# placed among them were shorted or shut in.
set pin_layers_horizontal {M4}
set pin_layers_vertical {M5}

# power grid
# M6 straps lie on rails of their own net and spread current across the
# rows. At 0.288 um a strap and its spacing stop short of the M7 stacks on
# the neighbouring rails of the other net; the next width of the M6 width
# table would block them. Half the M6 pitch must be an odd number of rows,
# so that both nets land on their own rails.
set rail_width 0.018
set strap_width_m6 0.288
set strap_pitch_m6 3.78
set strap_width_m7 0.544
set strap_pitch_m7 5.76
set via_cut_pitch 0.078
# Around the buffer macros, out to this margin, and over the whole west
# strip with the link inputs, the M7 straps are 4.32 um apart for each net
# against 5.76 um elsewhere. The M6 straps over the macro rows may be closer
# too, but the straps over the macro pins take what is left of the M6
# budget, so both pitches are seven rows between the nets. Each layer then
# takes just under 30% of its tracks over the die.
set dense_margin 4.0
set m7_dense_west_margin 30.0
set m7_dense_pitch 4.32
set m6_dense_pitch 3.78
# The regular straps start 1.08 um into the core. Over the buffer macros the
# straps come in pairs, 1.44 um between the centres of VDD and VSS, and a
# regular strap nearer than its width and 0.2 um to a pair strap is dropped.
set m7_first_offset 1.08
set m7_pair_spacing 1.44
set m7_strap_gap 0.2
# Buffer macro columns 1 and 2, counted from the west, draw the most and get
# three pairs of straps, evenly spaced, in place of two.
set buffer_columns_three_pairs {1 2}
# Each rail end at a macro's back or at the core's west and east edge gets a
# narrow pair of straps, so that a stack of each net lies within 1 um of it.
# The inner strap's edge stays 0.156 um from the halo, over the deck's 0.072,
# and the grid builder wants a strap's offset and width inside the core.
set rail_end_strap_width 0.16
set rail_end_inner 0.30
set rail_end_outer 0.75
# The east strip draws least and gives up M7 track share.
set m7_east_span {170.0 184.0}
set m7_east_pitch 11.52
# Macro supply pins are M4 strips at 0.384 um, VSS first at the macro's edge.
set macro_pin_pitch 0.768
set macro_first_vss_pin 0.048
# The macro grids reach over the halos in x, to the rail ends, and in y
# half a row short of them: the rail on a halo's edge in y runs on past the
# macro and keeps its stacks only outside a grid, while the rails inside
# the halo end at it in x and must stay under the grid.
set macro_grid_halo_y 0.945
set macro_strap_width_m6 0.16
set macro_strap_pitch_m6 1.536
set macro_strap_width_m5 0.12
set macro_strap_pitch_m5 1.045
# The deck wants 30 nm between V1 corners where neither cut has an M2 end
# cap, and the router knows only the 18 nm of the LEF. Each grid V1 array is
# kept free of signal cuts for this much around it during detailed routing.
set grid_v1_keepout 0.012

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 20

# scan
set scan_flop_pattern {DFFHQNx*}
set scan_flop_prefix SDFH
set scan_out_gate_master AND2x2_ASAP7_75t_L
set scan_flop_suffix _ASAP7_75t_L
set synchronizer_first_stage {*first_stage*}
set core_chains 16
set ring_chain 16

# spare cells
# Groups on a grid of 26 x 18.5 um leave every cell within about 16 um of
# one. The cells of a group are listed with the row of the group they take.
set spare_columns 8
set spare_rows 8
set spare_ring_groups 2
set spare_edge_clearance 3.0
set spare_cells {
  flop  SDFHx1_ASAP7_75t_L  0
  xor2  XOR2x1_ASAP7_75t_L  0
  aoi22 AOI22x1_ASAP7_75t_L 0
  oai22 OAI22x1_ASAP7_75t_L 0
  inv0  INVx2_ASAP7_75t_L   1
  inv1  INVx2_ASAP7_75t_L   1
  nand0 NAND2x1_ASAP7_75t_L 1
  nand1 NAND2x1_ASAP7_75t_L 1
  nor0  NOR2x1_ASAP7_75t_L  1
  nor1  NOR2x1_ASAP7_75t_L  1
  buf   BUFx4_ASAP7_75t_L   1
  tielo TIELOx1_ASAP7_75t_L 1
}

# placement and repair
# Flops and clock gates stay in LVT when repair sizes them.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx* SDFL* ICGx*DC* *_ASAP7_75t_R
  SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
# The pattern above also bars the hold delay cells, which hold repair alone
# may use: one HB4xp67 gives the delay of several small buffers.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set placement_density 0.62
set clock_insertion_estimate 300
set max_fanout 24
set min_routing_layer M2
set max_routing_layer M7
set setup_margin 0
# Hold margins
# After the tree and at global route only real misses are repaired, and the
# ECO stage repairs on extracted wires at the margin that the hold
# correlation with the sign-off gives. A margin just under zero keeps the
# repair from padding every end that meets hold narrowly, which at zero
# added 1,150 buffers at global route.
set cts_hold_margin -0.01
set route_hold_margin -0.01

# pin-side rail ends
# A macro's pin side has no stack near the rail ends, which keeps the pin
# escape open, so clock cells and cells of drive 8 or more stay off the last
# 3 um of those rails. The flow clears 3.3 um to leave room for legalization.
set pin_side_keepoff 3.3
set high_drive_min 8
# No M7 strap, and so no stack, within this distance of a pin-side rail end
set pin_side_stack_clearance 1.2

# clock tree
# The tree's own skew is held to half of the specification's 80 ps, which
# counts the SRAM clock pins too.
set clock_max_skew 40
set sram_gate_master ICGx5_ASAP7_75t_L
set early_clock_gates {*u_link_rx.u_input_gate.u_icg}
set paired_clock_gates {u_read_gate.u_icg u_beat_gate.u_icg}
set sram_group_buffer BUFx16f_ASAP7_75t_SL

# ECO on the routed layout
# Near the margin the flow's extracted hold at FF read at most 1.36 ps above
# the sign-off's on release 2.0's attempt 1 and 1.74 ps on its clean build of
# commit ed349a2 (make hold-correlation, record r27), so the margin leaves
# 0.76 ps above the larger.
set eco_setup_margin 5
set eco_hold_margin 2.5

# options of the router's own, from the make include's hook file
proc cts_skew_options {skew} {
  return {}
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# steps used by several stages
proc scan_twin {master_name} {
  global scan_flop_prefix scan_flop_suffix
  regsub {^DFFHQN(x[0-9]+)_.*$} $master_name "${scan_flop_prefix}\\1${scan_flop_suffix}" twin
  return $twin
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Each V1 array of the grid, widened by the keep-out, becomes a V1 obstruction
# for the detailed router. The caller destroys them after routing.
proc add_grid_v1_keepouts {} {
  global grid_v1_keepout
  set block [ord::get_db_block]
  set v1 [[[ord::get_db] getTech] findLayer V1]
  set keepout [expr {round($grid_v1_keepout * [$block getDefUnits])}]
  set keepouts {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
          continue
        }
        set cuts {}
        foreach via_box [[$box getBlockVia] getBoxes] {
          if {[$via_box getTechLayer] eq $v1} {
            lappend cuts [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]
          }
        }
        if {$cuts eq {}} {
          continue
        }
        lassign [$box getViaXY] x y
        set left [tcl::mathfunc::min {*}[lmap {a b c d} $cuts {set a}]]
        set bottom [tcl::mathfunc::min {*}[lmap {a b c d} $cuts {set b}]]
        set right [tcl::mathfunc::max {*}[lmap {a b c d} $cuts {set c}]]
        set top [tcl::mathfunc::max {*}[lmap {a b c d} $cuts {set d}]]
        lappend keepouts [odb::dbObstruction_create $block $v1 \
          [expr {$x + $left - $keepout}] [expr {$y + $bottom - $keepout}] \
          [expr {$x + $right + $keepout}] [expr {$y + $top + $keepout}]]
      }
    }
  }
  puts "V1 keep-outs: [llength $keepouts]"
  return $keepouts
}

proc open_stage {name {constraints 1}} {
  global results liberty_files sdc_file rc_file dont_use_cells
  foreach lib $liberty_files {
    read_liberty $lib
  }
  read_db $results/$name.odb
  if {$constraints} {
    read_sdc $sdc_file
  }
  source $rc_file
  set_dont_use $dont_use_cells
}

# Both corners, from the clock tree on: setup at SS, hold at SS and FF. The
# SRAMs have one view, which serves both.
proc open_stage_corners {name} {
  global results liberty_files sdc_file rc_file dont_use_cells
  define_corners ss ff
  foreach lib $liberty_files {
    read_liberty -corner ss $lib
    regsub {_SS_} $lib {_FF_} fast_lib
    read_liberty -corner ff $fast_lib
  }
  read_db $results/$name.odb
  read_sdc $sdc_file
  source $rc_file
  set_dont_use $dont_use_cells
}

proc report_corner_slack {} {
  foreach corner {ss ff} {
    foreach delay {max min} {
      puts "Worst $delay paths at $corner"
      report_checks -corner $corner -path_delay $delay -format end -group_path_count 1 -digits 1
    }
  }
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

proc repair_hold {margin} {
  global dont_use_cells hold_delay_cells
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $dont_use_cells
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
  write_verilog $results/$name.v
}

proc check_constraints {report} {
  check_setup -verbose > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {[regexp {Warning} $text]} {
    error "constraint check failed, see $report"
  }
}

proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins unconnected"
  }
}

proc check_macros {} {
  global site_width row_height
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set faults 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "Macro $name is not fixed"
      incr faults
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      puts "Macro $name lies outside the core"
      incr faults
    }
    if {($x0 - [$core xMin]) % round($site_width * $dbu) != 0 || ($y0 - [$core yMin]) % round($row_height * $dbu) != 0} {
      puts "Macro $name is off the placement grid"
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        puts "Macros $name and $other_name overlap"
        incr faults
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {$faults > 0} {
    error "$faults macro faults"
  }
  puts "Macros: [llength $boxes] fixed, inside the core, on the grid, apart"
}

# Rows beside each macro's pin side, out to the keep-off: x0 y0 x1 y1 in dbu
# and the side of the macro that the pins face
proc pin_side_zones {} {
  global macro_halo_x macro_halo_y pin_side_keepoff
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set halo_x [expr {round($macro_halo_x * $dbu)}]
  set halo_y [expr {round($macro_halo_y * $dbu)}]
  set keepoff [expr {round($pin_side_keepoff * $dbu)}]
  set zones {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set pins_x {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend pins_x [[$iterm getBBox] xCenter]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$pins_x] / double([llength $pins_x])}]
    if {$mean > [$box xCenter]} {
      set side east
      set x0 [expr {[$box xMax] + $halo_x}]
      set x1 [expr {$x0 + $keepoff}]
    } else {
      set side west
      set x1 [expr {[$box xMin] - $halo_x}]
      set x0 [expr {$x1 - $keepoff}]
    }
    lappend zones [list $x0 [expr {[$box yMin] - $halo_y}] $x1 [expr {[$box yMax] + $halo_y}] $side]
  }
  return $zones
}

proc keeps_off_pin_sides {inst} {
  global high_drive_min
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    return 1
  }
  if {[string match ICG* $master] || [string match clock_* [$inst getName]] || [string match clkbuf_* [$inst getName]]} {
    return 1
  }
  if {[regexp {x([0-9]+)} $master -> drive] && $drive >= $high_drive_min} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Moves clock and high-drive cells out of the pin-side zones, away from the
# macro, ahead of legalization. Locked cells stay.
proc clear_pin_sides {} {
  global site_width
  set block [ord::get_db_block]
  set zones [pin_side_zones]
  set site [expr {round($site_width * [$block getDefUnits])}]
  set origin [[$block getCoreArea] xMin]
  set push [expr {round(1.0 * [$block getDefUnits])}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] || ![keeps_off_pin_sides $inst]} {
      continue
    }
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone x0 y0 x1 y1 side
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        # on the site grid, a little past the zone, since the legalizer
        # then takes the nearest free site
        if {$side eq "east"} {
          set x [expr {$origin + int(ceil(($x1 + $push - $origin) / double($site))) * $site}]
        } else {
          set x [expr {$origin + int(floor(($x0 - $push - [$box getDX] - $origin) / double($site))) * $site}]
        }
        $inst setLocation $x [$box yMin]
        incr moved
        break
      }
    }
  }
  puts "Clock and high-drive cells moved off pin-side rail ends: $moved"
  return $moved
}

# Legalization may push a moved cell back into a zone, so the two alternate
# until nothing moves.
proc legalize_clear_of_pin_sides {} {
  for {set round 0} {$round < 4} {incr round} {
    set moved [clear_pin_sides]
    detailed_placement
    if {$moved == 0} {
      return
    }
  }
  if {[clear_pin_sides] > 0} {
    error "clock or high-drive cells remain on pin-side rail ends after legalization"
  }
}
