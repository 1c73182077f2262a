source [file dirname [info script]]/settings.tcl
set out_dir $::env(LAYOUT_DIR)
file mkdir $out_dir
set_thread_count $place_threads

read_physical_libraries
read_libraries
read_verilog $::env(NETLIST)
link_design je_slice
read_sdc $::env(SDC)

set block [ord::get_db_block]
set cell_area [scan_cell_area]
puts [format "cells after scan insertion: %.1f um2" $cell_area]

# macros by master and hierarchy name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set ket_buffers {}
set boys_table {}
foreach inst [macros_of fakeram_256x64] {
  if {[string match -nocase *boys* [$inst getName]]} {
    lappend boys_table $inst
  } else {
    lappend ket_buffers $inst
  }
}
set r_banks [macros_of fakeregfile_128x64]
set j_store [macros_of fakeregfile_64x64]
if {[llength $ket_buffers] != 2 || [llength $boys_table] != 1 || [llength $r_banks] != 2 || [llength $j_store] != 1} {
  error "expected 2 ket buffers, 1 Boys table, 2 R banks and 1 J store; found [llength $ket_buffers], [llength $boys_table], [llength $r_banks], [llength $j_store]"
}
set west_column [concat $ket_buffers $boys_table]
set east_column [concat $j_store $r_banks]

proc column_size {column} {
  set width 0.0
  set height 0.0
  foreach inst $column {
    set master [$inst getMaster]
    set width [expr {max($width, [$master getWidth] / 1000.0)}]
    set height [expr {$height + [$master getHeight] / 1000.0 + $::macro_gap}]
  }
  return [list $width [expr {$height - $::macro_gap}]]
}
lassign [column_size $west_column] west_width west_height
lassign [column_size $east_column] east_width east_height

# outline from the utilization target
# The columns stand flush with the south corners of the core, so only their inner and upper halos cost core area.
set blocked [expr {($west_width + $macro_halo) * ($west_height + $macro_halo) + ($east_width + $macro_halo) * ($east_height + $macro_halo)}]
set core_needed [expr {$cell_area * 100.0 / $slice_utilization + $blocked}]
set margin $slice_core_margin
if {$slice_width eq ""} {
  # solve (W - 2m)(H - 2m) = core area with H = W / aspect
  set height_ratio [expr {1.0 / $slice_aspect}]
  set a $height_ratio
  set b [expr {-2.0 * $margin * (1.0 + $height_ratio)}]
  set c [expr {4.0 * $margin * $margin - $core_needed}]
  set width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set slice_width [expr {ceil($width / $slice_outline_step) * $slice_outline_step}]
  set pair_height [expr {2 * $row_height}]
  set slice_height [expr {round($slice_width * $height_ratio / $pair_height) * $pair_height}]
  set slice_height [expr {max($slice_height, ceil(($west_height + 2 * $margin + $macro_halo) / $pair_height) * $pair_height)}]
}
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$slice_width - $margin}]
set core_y1 [expr {$slice_height - $margin}]
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $blocked}]
puts [format "slice outline: %.3f x %.3f um, core %.3f x %.3f um" $slice_width $slice_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "starting utilization: %.2f%% of %.1f um2" [expr {100.0 * $cell_area / $free_area}] $free_area]

initialize_floorplan -die_area [list 0 0 $slice_width $slice_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
source $tracks_script

# west column with the ket buffers nearest the spine, pins facing east
set y $core_y0
foreach inst $west_column {
  place_macro -macro_name [$inst getName] -location [list $core_x0 $y] -orientation MY
  $inst setPlacementStatus FIRM
  set y [expr {$y + [[$inst getMaster] getHeight] / 1000.0 + $macro_gap}]
}

# east column with the J store nearest the spine, pins facing west
set y $core_y0
foreach inst $east_column {
  set x [expr {$core_x1 - [[$inst getMaster] getWidth] / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  set y [expr {$y + [[$inst getMaster] getHeight] / 1000.0 + $macro_gap}]
}

# taps, with rows cut back to leave the halos empty
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# pins on the spine side, the broadcast under the ket buffers and the returns under the J store
set_io_pin_constraint -pin_names [get_ports {broadcast_*}] -region bottom:0-[expr {0.55 * $slice_width}]
set_io_pin_constraint -pin_names [get_ports {bra_* config_clear}] -region bottom:[expr {0.25 * $slice_width}]-[expr {0.75 * $slice_width}]
set_io_pin_constraint -pin_names [get_ports {hermite_* status*}] -region bottom:[expr {0.45 * $slice_width}]-$slice_width
set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_en test_mode scan_in* scan_out*}] -region bottom:*
place_pins -hor_layers M4 -ver_layers $slice_pin_layer -corner_avoidance 2

write_db $out_dir/1_floorplan.odb
write_def $out_dir/1_floorplan.def
