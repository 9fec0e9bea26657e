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
# Around the buffer macros, out to this margin, the M7 straps are 4.32 um
# apart for each net against 5.76 um elsewhere. The M6 straps over the macro
# rows may be closer too, but the straps over the macro pins take what is
# left of the M6 budget, so both pitches are seven rows between the nets.
# Each layer then takes just under 30% of its tracks over the die.
set dense_margin 8.0
set m7_dense_pitch 4.32
set m6_dense_pitch 3.78
# The first strap is VSS, 1.08 um into the core. Over the buffer macros the
# straps come in pairs, 1.44 um between the centres of VDD and VSS, and a
# regular strap nearer than its width and 0.2 um to a pair strap is dropped.
set m7_first_offset 1.08
set m7_pair_spacing 1.44
set m7_strap_gap 0.2
# Macro supply pins are M4 strips at 0.384 um, VSS first at the macro's edge.
set macro_pin_pitch 0.768
set macro_first_vss_pin 0.048
set macro_strap_width_m6 0.16
set macro_strap_pitch_m6 1.536
set macro_strap_width_m5 0.12
set macro_strap_pitch_m5 2.09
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
# Hold margins follow the measured error of each stage's wire estimate
# against extraction at FF. After the tree only real misses are repaired,
# since global route repairs again. At global route 8 ps leaves about 20
# endpoints short after extraction, and the ECO stage repairs those.
set cts_hold_margin 0
set route_hold_margin 8

# clock tree
set sram_gate_master ICGx5_ASAP7_75t_L
set sram_group_buffer BUFx12f_ASAP7_75t_L

# ECO on the routed layout
# Extracted hold at FF equalled or fell below sign-off's (records r07 to
# r09), so the margins only cover the nets that the ECO reroutes. A larger
# hold margin made the repair pad a thousand endpoints that already met it.
set eco_setup_margin 5
set eco_hold_margin 2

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
