# Partition floorplan

source $::env(RDR_FLOW_LIB)/floorplan.tcl
set block [ord::get_db_block]

# Remove the synthesis buffers before measuring
remove_buffers

# Swap in scan registers
# Done before the power grid exists, where scan_replace is stable.
scan_replace

# Size the core from the synthesised area
# Cells and the staging buffer fill 54% of a core 1.3 times as tall as wide.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram $inst
  }
}
set sram_master [$sram getMaster]
set sram_width [rdr_um [$sram_master getWidth]]
set sram_height [rdr_um [$sram_master getHeight]]

lassign [rdr_design_area] cell_area macro_area
set utilization 0.54
set aspect 1.3
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]

# Leave room east of the staging buffer for the read channel pins
set sram_halo 10.0
set channel_pin_span 40.0
set core_width [expr {max($core_width, $sram_width + $sram_halo + $channel_pin_span)}]
set core_height [expr {$core_area / $core_width}]

set site_width 0.48
set row_height 3.78
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set core_width [rdr_snap_up $core_width [expr {2 * $site_width}]]
set core_height [rdr_snap_up $core_height [expr {2 * $row_height}]]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "floorplan: cells %.0f um2, staging buffer %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, aspect %.2f" \
  $core_width $core_height $die_width $die_height [expr {$die_height / $die_width}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(MAKE_TRACKS)
rdr_report_utilization floorplan

# Place the staging buffer
# It sits against the south edge on the west side, mirrored so that its
# pins face north into the logic that reads and writes it.
set sram_x $margin_x
set sram_y $margin_y
rdr_place_macro $sram $sram_x $sram_y MX
puts [format "floorplan: %s at %.2f %.2f, MX" [$sram getName] $sram_x $sram_y]

# Place the read channel pins on the south edge, east of the staging buffer
set east_of_sram [expr {$sram_x + $sram_width + $sram_halo}]
rdr_pin_span {clk_rd rst_rd_n rd_data* rd_valid rd_qual*} bottom $east_of_sram [expr {$margin_x + $core_width}]

# Place the top's pins along the north edge, in the order of the top's lanes
# The divided clocks and the core reset take the middle, between the
# fragment header and the fragment data. Configuration comes in west of
# them and the status counters leave east of them.
set middle [expr {$die_width / 2}]
set west $margin_x
set span $core_width
rdr_pin_span {scan_clk test_mode scan_en scan_in* scan_out*} top [expr {$west + 0.02 * $span}] [expr {$west + 0.10 * $span}]
rdr_pin_span {cfg_*} top [expr {$west + 0.12 * $span}] [expr {$west + 0.34 * $span}]
rdr_pin_span {frag_take frag_drop frag_offer frag_frame* frag_block* frag_rank*} top [expr {$west + 0.36 * $span}] [expr {$middle - 8}]
rdr_pin_span {clk_div2 clk_div4 rst_n} top [expr {$middle - 6}] [expr {$middle + 6}]
rdr_pin_span {frag_data* frag_valid frag_last} top [expr {$middle + 8}] [expr {$west + 0.64 * $span}]
rdr_pin_span {st_*} top [expr {$west + 0.66 * $span}] [expr {$west + 0.98 * $span}]
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 0.84
