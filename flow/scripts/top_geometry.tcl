# ============================================================================
# top_geometry.tcl : Tile columns, rows and spine of the block
# ============================================================================

# Tile origins sit on the M5 track pitch, so that the tiles' pins stay on
# the block's tracks; the channel is the nearest width to the setting that
# allows it. The block width is a whole number of sites.
set tile_master [[ord::get_db] findMaster qdec_tile]
set dbu         [[ord::get_db] getDbuPerMicron]

set ::tile_width   [expr {double([$tile_master getWidth])  / $dbu}]
set ::tile_height  [expr {double([$tile_master getHeight]) / $dbu}]

set track_pitch    0.048
set site_width     0.054
set ::column_pitch [expr {ceil(($::tile_width + $::env(TOP_CHANNEL)) / $track_pitch - 0.5) * $track_pitch}]
set ::block_width  [expr {ceil((3 * $::column_pitch + $::tile_width) / $site_width - 1e-6) * $site_width}]
set ::spine_low    $::tile_height
set ::spine_high   [expr {$::tile_height + $::env(TOP_SPINE)}]
set ::block_height [expr {2 * $::tile_height + $::env(TOP_SPINE)}]
