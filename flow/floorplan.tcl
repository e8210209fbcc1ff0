# ===========================================================================
# floorplan.tcl
# Outline, lane bands, macro strips and pins
# ===========================================================================

source flow/setup.tcl

read_verilog $build/synth/tubeworm4.v
link_design $top
read_sdc constraints/flow.sdc

# Synthesis leaves buffer trees that placement builds anew. Every port
# that switches gets a buffer of its own.
remove_buffers
buffer_ports

# ---------------------------------------------------------------------------
# Cell area by lane
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Repair must leave the wire between each port and its buffer as it is, so
# that no logic meets a port without a buffer between. Scan stitching
# joins the scan ports later, so their nets stay free.
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { $net setDoNotTouch 1 }
}

proc um {value} { return [expr {double($value) / $::dbu}] }

set cell_area  0.0
set macro_area 0.0
array set lane_area {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^u_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane]} {
    if {![info exists lane_area($lane)]} { set lane_area($lane) 0.0 }
    set lane_area($lane) [expr {$lane_area($lane) + $area}]
  }
}
set lanes [llength [array names lane_area]]
if {$lanes == 0 || [llength $macros] != 5 * $lanes} {
  error "floorplan: [llength $macros] macros for $lanes lanes"
}

set sram_master [[ord::get_db] findMaster $sram_cell]
set macro_w     [um [$sram_master getWidth]]
set macro_h     [um [$sram_master getHeight]]
set strip_w     [expr {5 * $macro_w + 4 * $macro_gap}]

puts [format "floorplan: %d lanes, cells %.0f um2, macros %.0f um2" $lanes $cell_area $macro_area]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

proc snap {value step} { return [expr {round(double($value) / $step) * $step}] }

# The frozen core is centred in the frozen die, on the site and row grid
lassign $core_size core_w core_h
lassign $die_size  die_x1 die_y1
set core_x0 [expr {($die_x1 - $core_w) / 2.0}]
set core_y0 [expr {($die_y1 - $core_h) / 2.0}]
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]
foreach {value step} [list $core_x0 $site_width $core_w $site_width $core_y0 $row_height $core_h $row_height] {
  if {abs($value - [snap $value $step]) > 0.001} {
    error "floorplan: $value um is off the $step um grid"
  }
}
if {$core_x0 < $core_margin || $core_y0 < $core_margin} {
  error "floorplan: the core leaves less than $core_margin um to the die edge"
}

# The strips and the least corridors must fit across the core
set least_w [expr {$strip_w + $corridor_least}]
if {$core_w < $least_w} {
  error [format "floorplan: a %.0f um core is narrower than the %.0f um of strips and corridors" $core_w $least_w]
}

set starting [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
puts [format "floorplan: starting utilization %.1f%%, derived outline at %.0f%%" \
  [expr {100 * $starting}] [expr {100 * $utilization}]]
if {abs($starting - $utilization) > 0.02} {
  error "floorplan: the netlist has moved more than 2 points from the frozen outline's utilization"
}

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Track pitches on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0.0 -y_offset 0.0
}
make_tracks TopMetal1 -x_pitch 2.28 -y_pitch 2.28 -x_offset 1.46 -y_offset 1.46
make_tracks TopMetal2 -x_pitch 4.0  -y_pitch 4.0  -x_offset 2.0  -y_offset 2.0

puts [format "floorplan: core %.2f x %.2f um (%.3f mm2), aspect %.2f" \
  $core_w $core_h [expr {$core_w * $core_h / 1e6}] [expr {$core_w / $core_h}]]

# ---------------------------------------------------------------------------
# Lane bands, lane 0 at the north
# ---------------------------------------------------------------------------

# Each band holds its macro strip and, below it, its lane's cells at the
# target density. The south band holds the shared units' cells at the same
# density, and takes what the lanes leave if that is more.
set spare_w     [expr {$core_w - $strip_w}]
set west_w      [snap [expr {$spare_w * $west_share}] $site_width]
puts [format "floorplan: corridors %.1f um west, %.1f um east" $west_w [expr {$spare_w - $west_w}]]
set strip_h     [expr {$macro_h + 2 * $macro_halo}]
set lanes_area  0.0
foreach lane [array names lane_area] { set lanes_area [expr {$lanes_area + $lane_area($lane)}] }
set shared_area [expr {$cell_area - $lanes_area}]
set south_need  [expr {$shared_area / $utilization / $core_w}]
set lanes_need  [expr {$lanes_area / $utilization / $core_w + $lanes * $strip_h}]
set south_h     [snap [expr {max($south_need, $core_h - $lanes_need)}] $row_height]
set logic_h     [expr {$core_h - $south_h - $lanes * $strip_h}]

# Whole rows by largest remainder, so that the lanes' rounding takes no row
# from the south band's share
set free_rows [expr {round(($core_h - $south_h) / $row_height)}]
array set lane_rows {}
set rests {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set exact [expr {($strip_h + $logic_h * $lane_area($lane) / $lanes_area) / $row_height}]
  set lane_rows($lane) [expr {int(floor($exact))}]
  set free_rows [expr {$free_rows - $lane_rows($lane)}]
  lappend rests [list $lane [expr {$exact - floor($exact)}]]
}
foreach item [lsort -real -decreasing -index 1 $rests] {
  if {$free_rows <= 0} break
  incr lane_rows([lindex $item 0])
  incr free_rows -1
}

set band_top $core_y1
array set band_bottom {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set height [expr {$lane_rows($lane) * $row_height}]
  set band_bottom($lane) [expr {$band_top - $height}]
  puts [format "floorplan: lane %d band %.2f to %.2f um" $lane $band_bottom($lane) $band_top]
  set band_top $band_bottom($lane)
}
set south_top $band_top
puts [format "floorplan: south band %.2f to %.2f um, %.0f um needed" $core_y0 $south_top $south_need]
if {$south_top - $core_y0 < $south_need - $row_height} {
  error "floorplan: the lane bands leave too little south band"
}

# ---------------------------------------------------------------------------
# Macro strips
# ---------------------------------------------------------------------------

# Each strip lies along its band's north side in R0, so that the pins on the
# macros' lower edge face the lane's logic. The gaps between macros are
# blocked for cells and left to vertical routes.
proc find_macro {lane unit} {
  set pattern "u_lane?${lane}?.${unit}.*u_macro"
  set found {}
  foreach inst $::macros {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

set lane_top $core_y1
for {set lane 0} {$lane < $lanes} {incr lane} {
  set y [expr {$core_y0 + floor(($lane_top - $macro_halo - $macro_h - $core_y0) / $row_height) * $row_height}]
  set x [expr {$core_x0 + $west_w}]
  foreach unit $macro_order {
    set inst [find_macro $lane $unit]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    create_blockage -region [list \
      [expr {max($core_x0, $x - $macro_halo)}] [expr {max($core_y0, $y - $macro_halo)}] \
      [expr {min($core_x1, $x + $macro_w + $macro_halo)}] [expr {min($core_y1, $y + $macro_h + $macro_halo)}]]
    set x [expr {$x + $macro_w + $macro_gap}]
  }
  set lane_top $band_bottom($lane)
}

# ---------------------------------------------------------------------------
# Lane regions
# ---------------------------------------------------------------------------

# Each lane's band is a region, which global placement fills with that
# lane's cells and macros
set lane_top $core_y1
for {set lane 0} {$lane < $lanes} {incr lane} {
  set region [odb::dbRegion_create $block "lane_$lane"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($core_x0 * $dbu)}] [expr {round($band_bottom($lane) * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round($lane_top * $dbu)}]
  odb::dbGroup_create $region "lane_$lane"
  set lane_top $band_bottom($lane)
}

# Rows stop at the keep-out, so that no rail runs under a macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Beside each strip the corridors are the only way between the bands, and
# filled with cells their mouths overflowed in global routing, so cells
# there are kept to a lower density. The rows along the edges stay free of
# it for the port registers, and on the west edge for the receive paths'
# hold cells too, since the legalizer keeps to the density.
set lane_top $core_y1
for {set lane 0} {$lane < $lanes} {incr lane} {
  set strip_top    [expr {min($core_y1, $lane_top)}]
  set strip_bottom [expr {max($core_y0, $lane_top - $strip_h - $row_height)}]
  create_blockage -max_density $corridor_density \
    -region [list [expr {$core_x0 + $port_row_depth + $port_hold_width}] $strip_bottom \
                  [expr {$core_x0 + $west_w - $macro_halo}] $strip_top]
  create_blockage -max_density $corridor_density \
    -region [list [expr {$core_x0 + $west_w + $strip_w + $macro_halo}] $strip_bottom \
                  [expr {$core_x1 - $port_row_depth}] $strip_top]
  set lane_top $band_bottom($lane)
}

# Along the west and east edges the logic is kept sparse, so that the hold
# buffers that repair adds to a port's path find room near its pin. Where
# the rows there were full, legalization took them up to 112 um away.
create_blockage -max_density $edge_density \
  -region [list $core_x0 $core_y0 [expr {$core_x0 + $edge_depth}] $core_y1]
create_blockage -max_density $edge_density \
  -region [list [expr {$core_x1 - $edge_depth}] $core_y0 $core_x1 $core_y1]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc ports {pattern} {
  return [lmap port [get_ports $pattern] { get_full_name $port }]
}

set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
set third_x  [expr {$die_x1 / 3.0}]

# Receive ports on the west edge, branch A above branch B, clock and reset
# between them
set_io_pin_constraint -region left:[expr {$middle_y + 40}]-$core_y1 \
  -pin_names [ports {rxa_valid rxa_start rxa_tag* rxa_data*}]
set_io_pin_constraint -region left:$core_y0-[expr {$middle_y - 40}] \
  -pin_names [ports {rxb_valid rxb_start rxb_tag* rxb_data*}]
set_io_pin_constraint -region left:[expr {$middle_y - 30}]-[expr {$middle_y + 30}] \
  -pin_names [ports {clk rst_n}]

# Merged port on the east edge, each lane's bytes beside its band and the
# frame signals below the last lane's bytes
set control_top [expr {$south_top + 60.0}]
set lane_top $core_y1
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names {}
  for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
    lappend names "tx_data\[$bit\]" "tx_status\[$bit\]"
  }
  set bottom [expr {max($band_bottom($lane), $control_top)}]
  set_io_pin_constraint -region right:$bottom-$lane_top -pin_names $names
  set lane_top $band_bottom($lane)
}
set_io_pin_constraint -region right:$core_y0-$control_top \
  -pin_names [ports {tx_valid tx_start tx_end tx_tag*}]

# APB, TAP and test ports on the south edge, west to east
set_io_pin_constraint -region bottom:$core_x0-$third_x \
  -pin_names [ports {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}]
set_io_pin_constraint -region bottom:$third_x-[expr {2 * $third_x}] \
  -pin_names [ports {tck trst_n tms tdi tdo tdo_en}]
set_io_pin_constraint -region bottom:[expr {2 * $third_x}]-$core_x1 \
  -pin_names [ports {test_mode scan_en scan_in* scan_out*}]

place_pins -hor_layers $pin_layer_edge_we -ver_layers $pin_layer_edge_sn -min_distance 2

save_stage floorplan
