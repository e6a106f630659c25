source [file dirname [info script]]/common.tcl

read_kit
read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC_FILE)

# OUTLINE
# Die and core coincide, so the macros can sit on the die edge with no short rows outside them.
source $::env(OUTLINE_TCL)
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]

# TRACKS
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064

# The switch top runs its crossbar buses over the block on every third vertical M7
# track, so the block keeps two tracks in three, laid as two grids at three times the pitch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7_pitch [expr {round(0.064 * $dbu)}]
set m7_offset [expr {round(0.016 * $dbu)}]
set m7_step [expr {$m7_pitch * $::env(M7_TRACK_OF)}]
set die [$block getDieArea]
set m7_grid [odb::dbTrackGrid_create $block [[ord::get_db_tech] findLayer M7]]
for {set track 0} {$track < $::env(M7_TRACK_KEEP)} {incr track} {
    set origin [expr {$m7_offset + $track * $m7_pitch}]
    $m7_grid addGridPatternX $origin [expr {([$die xMax] - $origin) / $m7_step + 1}] $m7_step
}
$m7_grid addGridPatternY $m7_offset [expr {([$die yMax] - $m7_offset) / $m7_pitch + 1}] $m7_pitch

make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

write_def $stage_dir/outline.def
