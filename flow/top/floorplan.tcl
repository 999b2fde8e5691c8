# ============================================================================
# floorplan.tcl: die, rows, partitions and pins of the top
# ============================================================================

source flow/top/common.tcl

foreach path [list $tech_lef $cell_lef $part_lef $netlist $sdc_file] {
  need_file $path
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $part_lef
read_libraries
read_verilog $netlist
link_design hist_top
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set db     [ord::get_db]
set dbu    [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $part_cell]

proc round_up {value step} {
  return [expr {(($value + $step - 1) / $step) * $step}]
}

# ----------------------------------------------------------------------------
# Partition size and strap step
# ----------------------------------------------------------------------------

set part_w [$master getWidth]
set part_h [$master getHeight]

set strap_x {}
foreach net {VDD VSS} {
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend strap_x [$box xMin]
      }
    }
  }
}
set strap_x [lsort -integer -unique $strap_x]
if {[llength $strap_x] < 2} {
  error "the partition has fewer than two TopMetal1 supply straps"
}
set strap_step [expr {[lindex $strap_x 1] - [lindex $strap_x 0]}]
foreach left [lrange $strap_x 0 end-1] right [lrange $strap_x 1 end] {
  if {$right - $left != $strap_step} {
    set strap_step 0
  }
}

# ----------------------------------------------------------------------------
# Channel width and die size
# ----------------------------------------------------------------------------

set site [to_dbu $site_width]
set row  [to_dbu $row_height]

# The widest channel on the site grid, but one that keeps the straps of
# neighbouring partitions on the common step of the supply straps is taken
# first. VDD and VSS then swap places from one partition to the next.
set channel [expr {[to_dbu $channel_max] / $site * $site}]
for {set width $channel} {$width >= [to_dbu $channel_min]} {incr width -$site} {
  if {$strap_step > 0 && ($part_w + $width) % $strap_step == 0} {
    set channel $width
    break
  }
}
set part_step [expr {$part_w + $channel}]

set core_x0 [to_dbu $core_margin_x]
set core_y0 [to_dbu $core_margin_y]
set part_x0 [round_up [to_dbu $side_margin] $site]
set part_y0 [expr {$core_y0 + round(([to_dbu $south_strip] - $core_y0) / double($row)) * $row}]

set rows    [expr {round(($part_y0 + $part_h + [to_dbu $top_strip] - 2 * $core_y0) / double($row))}]
set core_y1 [expr {$core_y0 + $rows * $row}]
set die_h   [expr {$core_y1 + $core_y0}]

set east    [expr {$part_x0 + 3 * $part_step + $part_w + [to_dbu $side_margin]}]
set core_x1 [expr {$core_x0 + [round_up [expr {$east - 2 * $core_x0}] $site]}]
set die_w   [expr {$core_x1 + $core_x0}]

initialize_floorplan \
  -die_area  [list 0 0 [to_um $die_w] [to_um $die_h]] \
  -core_area [list [to_um $core_x0] [to_um $core_y0] [to_um $core_x1] [to_um $core_y1]] \
  -site $site_name

# The platform's own tracks miss the cells' grid, so Metal1 to Metal5 take the
# site width across and a ninth of the row upward.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set index 0
foreach inst [partition_insts] {
  set x [to_um [expr {$part_x0 + $index * $part_step}]]
  place_inst -name [$inst getName] -location [list $x [to_um $part_y0]] -orientation R0 -status FIXED
  incr index
}
# Rows stop 15 um short of each partition, so the channels carry wires and
# no cells: cells placed there overflowed the router at the channel mouths.
# The half-micron above and below keeps the strip rails off the partitions'
# Metal1 obstruction.
cut_rows -halo_width_x 15 -halo_width_y 0.5 -row_min_width 12

set report [open $build_dir/reports/floorplan.rpt w]
puts $report [format "die                %9.2f x %8.2f um" [to_um $die_w] [to_um $die_h]]
puts $report [format "core               %9.2f x %8.2f um" [to_um [expr {$core_x1 - $core_x0}]] [to_um [expr {$core_y1 - $core_y0}]]]
puts $report [format "partition          %9.2f x %8.2f um" [to_um $part_w] [to_um $part_h]]
puts $report [format "strap step         %9.2f um" [to_um $strap_step]]
puts $report [format "channel            %9.2f um" [to_um $channel]]
puts $report [format "south strip        %9.2f um" [to_um $part_y0]]
puts $report [format "top strip          %9.2f um" [to_um [expr {$die_h - $part_y0 - $part_h}]]]
foreach inst [partition_insts] {
  set box [$inst getBBox]
  puts $report [format "%-18s %9.2f %8.2f um" [$inst getName] [to_um [$box xMin]] [to_um [$box yMin]]]
}
close $report

# ----------------------------------------------------------------------------
# Pixel pins, straight under their partition pins
# ----------------------------------------------------------------------------

set half_h [expr {[lindex $pin_size 1] / 2.0}]
foreach port [get_ports {pix_valid* pix_bin* pix_ready*}] {
  set name  [get_full_name $port]
  set bterm [$block findBTerm $name]
  set target NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $part_cell} {
      set target $iterm
    }
  }
  if {$target eq "NULL"} {
    error "pixel port $name does not go straight to a partition"
  }
  set mpin  [lindex [[$target getMTerm] getMPins] 0]
  set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  set box   [$target getBBox]
  set x     [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name $name -layer $layer -location [list $x $half_h] -pin_size $pin_size
}

# ----------------------------------------------------------------------------
# Other pins, by edge
# ----------------------------------------------------------------------------

set die_x [to_um $die_w]
set mid_x [expr {$die_x / 2.0}]

proc pin_region {edge from to patterns} {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "no ports match $patterns"
  }
  set_io_pin_constraint -pin_names $ports -region [format "%s:%.2f-%.2f" $edge $from $to]
}

pin_region bottom 12 40 {core_clk core_rst_n}
pin_region bottom 40 160 {scan_in* scan_out* scan_en test_mode}
pin_region bottom [expr {$mid_x - 15}] [expr {$mid_x + 15}] {shot_strobe frame_strobe}

pin_region top 12 80 {ring_clk ring_rst_n ring_in_*}
pin_region top [expr {$die_x - 80}] [expr {$die_x - 12}] {ring_out_*}
pin_region top [expr {$mid_x - 120}] [expr {$mid_x + 120}] {hist_t*}
pin_region top [expr {$mid_x + 140}] [expr {$mid_x + 260}] {exp_*}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 2 -min_distance_in_tracks

save_checkpoint 2_1_floorplan
