source [file join [file dirname [info script]] settings.tcl]

# read design
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $sdc_file
source $rc_file
set_dont_use $dont_use_cells

# measured area, flops at their scan size
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match $scan_flop_pattern [$master getName]]} {
    set master [$db findMaster [scan_twin [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core outline
set table_height [expr {[[$db findMaster $table_master] getHeight] / double($dbu)}]
set table_width [expr {[[$db findMaster $table_master] getWidth] / double($dbu)}]
set buffer_height [expr {[[$db findMaster $buffer_master] getHeight] / double($dbu)}]
set buffer_width [expr {[[$db findMaster $buffer_master] getWidth] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
# The table row sits flush with the north edge: the height is the rows that
# the macro spans plus whole steps of the macro grid, and the macro's top
# stays 0.12 um under the core edge, too little for a row.
set table_rows [expr {int(ceil($table_height / $row_height - 1e-6))}]
set table_span [expr {$table_rows * $row_height}]
set core_height [expr {$table_span + round(($core_height - $table_span) / $macro_grid) * $macro_grid}]
set core_width [expr {ceil($core_area / $core_height / $macro_grid) * $macro_grid}]
# The outline is frozen with the RTL, so later netlists keep the chip's slot.
if {[info exists frozen_core_size]} {
  lassign $frozen_core_size core_width core_height
}
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f%% at start)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# routing tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
# M2 repeats a pattern of seven tracks in each row
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

# group tables, north edge
# Two facing pairs: the first and third face east, the second and fourth
# west, so each channel between a pair holds the lookup for two banks.
# Backs meet with the least gap on the site grid that keeps the M4
# obstructions, which reach the macro edges, at the M4 spacing.
proc on_sites {offset} {
  global site_width
  return [expr {ceil($offset / $site_width - 1e-6) * $site_width}]
}
set m4_spacing [expr {[[[$db getTech] findLayer M4] getSpacing] / double($dbu)}]
set table_y [expr {$core_top - $table_span}]
set table_pitch [on_sites [expr {$table_width + $macro_channel}]]
set table_back [on_sites [expr {$table_width + $m4_spacing}]]
set table_row_width [expr {2 * $table_pitch + $table_back + $table_width}]
set table_x [expr {$core_left + round(($core_width - $table_row_width) / 2.0 / $macro_grid) * $macro_grid}]
set bank 0
foreach table [macros_of $table_master] {
  set x [expr {$table_x + ($bank / 2) * ($table_pitch + $table_back) + ($bank % 2) * $table_pitch}]
  set orientation [expr {$bank % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$table getName] -location [list $x $table_y] -orientation $orientation -exact
  incr bank
}

# cell buffers, centre west
# Pairs 0 to 3 form the north row and 4 to 7 the south row, each macro
# mirrored so that its pins face the channel on its east side.
set buffer_gap [expr {($table_y - $core_bottom - 2 * $buffer_height) / 3.0}]
set south_y [expr {$core_bottom + round($buffer_gap / $macro_grid) * $macro_grid}]
set north_y [expr {$south_y + ceil(($buffer_height + $buffer_gap) / $macro_grid - 1e-6) * $macro_grid}]

# Offset in dbu of a macro's first signal pin centre past the track before it
proc pin_track_offset {inst layer_name} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set lines [$grid getGridX]
  set origin [lindex $lines 0]
  set pitch [expr {[lindex $lines 1] - $origin}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      return [list [expr {(([$box xMin] + [$box xMax]) / 2 - $origin) % $pitch}] $pitch]
    }
  }
  error "[$inst getName] has no signal pin"
}

# The pins are one M4 track wide and reached from M5. Site and M5 pitch
# repeat only every eight sites, so each column moves east by whole sites
# until its pins see the M5 tracks exactly as the first column's do. Pins
# centred 4 to 10 nm west of a track, where the first column's sit 8 nm
# east of one, left hundreds of spacing faults and shorts at the pin edge.
set site_dbu [expr {round($site_width * $dbu)}]
set column_x [on_sites $west_strip]
set pin_offset {}
for {set column 0} {$column < 4} {incr column} {
  set north [get_full_name [get_cells -filter "ref_name == $buffer_master" "*g_buffer\\\[$column\\\]*"]]
  set south [get_full_name [get_cells -filter "ref_name == $buffer_master" "*g_buffer\\\[[expr {$column + 4}]\\\]*"]]
  set x [expr {$core_left + $column_x}]
  place_macro -macro_name $north -location [list $x $north_y] -orientation MY -exact
  set north_inst [$block findInst $north]
  lassign [pin_track_offset $north_inst M5] offset pitch
  $north_inst setPlacementStatus PLACED
  if {$pin_offset eq ""} {
    set pin_offset $offset
  }
  set shift 0
  while {($offset + $shift * $site_dbu) % $pitch != $pin_offset} {
    incr shift
    if {$shift > $pitch} {
      error "no site shift aligns column $column with the M5 tracks"
    }
  }
  set x [expr {$x + $shift * $site_width}]
  place_macro -macro_name $north -location [list $x $north_y] -orientation MY -exact
  place_macro -macro_name $south -location [list $x $south_y] -orientation MY -exact
  puts [format "Buffer column %d at %.3f um, %d sites east, pins %d nm past an M5 track" \
    $column $x $shift [expr {round(1000.0 * $pin_offset / $dbu)}]]
  set column_x [on_sites [expr {$x - $core_left + $buffer_width + $macro_channel}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# rows around the macros
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# pins at their frozen places
# The pins were placed once, for release 1.0, by region: clock and reset
# within 10 um of the south-west corner, each link's bus on its sixteenth of
# the west (inputs) or east (outputs) edge with link 0 in the north, the ring
# over the table row in the north and the test ports in the south. The
# placer orders pins within a region by the netlist, so a new netlist would
# move them. From release 2.0 on, the pins come from a table of release
# 1.2's.
source [file join [file dirname [info script]] pins.tcl]

save_stage 1_floorplan
