source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design nosaxa_iba
read_sdc $::env(SDC)

# outline
set m $core_margin
set xn $notch_x
set yn $notch_y
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width 0 $die_width $yn $xn $yn $xn $die_height 0 $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] $m [expr {$die_width - $m}] [expr {$yn - $m}] \
                   [expr {$xn - $m}] [expr {$yn - $m}] [expr {$xn - $m}] [expr {$die_height - $m}] \
                   $m [expr {$die_height - $m}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left $m
set core_right [expr {$die_width - $m}]
set core_bottom $m
set core_top [expr {$die_height - $m}]

# macros by master and hierarchy
set shard_macros [dict create]
set engine_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x64"} {
    lappend engine_macros $name
    continue
  }
  if {![string match fakeregfile_* $master]} continue
  if {![regexp {^g_shard\\?\[([0-9]+)\\?\]\.u_shard\.(.*)$} $name -> shard path]} {
    error "macro $name lies in no shard"
  }
  switch -regexp -matchvar match -- $path {
    {^u_rmw\.u_(state|config|usage)\..*u_(lower|upper)\.} { set role [lindex $match 1]; set half [lindex $match 2] }
    {^u_heap\.u_(upper|lower)\.} { set role heap; set half [lindex $match 1] }
    default { error "macro $name has no known role" }
  }
  if {[dict exists $shard_macros $shard $role $half]} { error "two $role $half memories in shard $shard" }
  dict set shard_macros $shard $role $half $name
}
if {[lsort -integer [dict keys $shard_macros]] ne $shard_order || [llength $engine_macros] != 4} {
  error "expected shards $shard_order and 4 engine memories, found [dict keys $shard_macros] and\
    [llength $engine_macros]"
}

proc macro_size {name} {
  set master [[$::block findInst $name] getMaster]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

proc snap {value step {direction ceil}} {
  if {$direction eq "ceil"} {
    expr {ceil($value / $step - 1e-6) * $step}
  } else {
    expr {floor($value / $step + 1e-6) * $step}
  }
}

# upright only: MY puts the pins on the east edge, R0 on the west edge
# The signal pins stand on M4 at the pin edge, 0.024 um from the ends of the memory's own M4 supply stripes.
# Where an M5 track runs over them, the router reaches them by vias whose M4 ends break the spacing to those
# stripes, and no round of routing clears it, so a macro off the core edge moves up to seven sites into its
# spine until its pins lie midway between two M5 tracks.
proc place_macro {name x y orient {direction ceil}} {
  set inst [$::block findInst $name]
  $inst setOrient $orient
  set x [snap $x $::site_width]
  if {abs($x - $::core_left) > 1e-6} {
    set width [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
    set pin [expr {$orient eq "MY" ? $x + $width - 0.012 : $x + 0.012}]
    set step [expr {$orient eq "MY" ? $::site_width : -$::site_width}]
    set best 0
    set best_offset 1.0
    for {set k 0} {$k < 8} {incr k} {
      set phase [expr {fmod(($pin + $k * $step - $::m5_track_offset) / $::m5_track_pitch, 1.0)}]
      if {abs($phase - 0.5) < $best_offset - 1e-6} { set best $k; set best_offset [expr {abs($phase - 0.5)}] }
    }
    set x [expr {$x + $best * $step}]
  }
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round([snap $y 0.048 $direction] * $::dbu)}]
  $inst setPlacementStatus FIRM
}

# a column of two macros against the south or north edge, the lower half nearest the edge
proc place_column {shard role x orient edge} {
  set halves [dict get $::shard_macros $shard $role]
  set y [expr {$edge eq "south" ? $::core_bottom : $::core_top}]
  foreach half {lower upper} {
    if {![dict exists $halves $half]} { error "shard $shard has no $role $half memory" }
    set name [dict get $halves $half]
    set height [lindex [macro_size $name] 1]
    # two macros abut only where the height is on the 0.048 um grid; otherwise the snapped gap between them
    # would be narrower than the M4 spacing that their obstructions need (0.032 um between the two heap
    # levels of every shard in the first routes), so it grows by macro_gap
    if {$edge eq "south"} {
      if {abs([snap $y 0.048] - $y) > 1e-6} { set y [expr {$y + $::macro_gap}] }
      place_macro $name $x $y $orient
      set y [expr {[snap $y 0.048] + $height}]
    } else {
      set bottom [expr {$y - $height}]
      if {abs([snap $bottom 0.048 floor] - $bottom) > 1e-6} { set bottom [expr {$bottom - $::macro_gap}] }
      set y [snap $bottom 0.048 floor]
      place_macro $name $x $y $orient floor
    }
  }
  return $y
}

# shard groups
# shard 0 at the west end of the south edge, shards 2 and 3 east of the selector gap, mirrored so that their
# heap spines face it, and shard 1 hanging from the north edge against the notch, with its spines opening
# towards the intake. Two whole shards in each southern quarter would fill them to about 80% and leave the
# north-west quarter near 30%.
set tall_width [lindex [macro_size [dict get $shard_macros 0 state lower]] 0]
set spacer [expr {2 * $site_width}]
set group_width [expr {($xn - $selector_gap / 2 - $core_left) / 2}]
set spine [expr {floor(($group_width - 4 * $tall_width - 5 * $spacer) / 2 / $site_width) * $site_width}]
set group_used [expr {4 * $tall_width + 2 * $spine + 4 * $spacer}]
set west_columns {state MY config R0 usage MY heap R0}
set east_columns {heap MY usage R0 config MY state R0}
set groups [list \
  0 $core_left south $west_columns \
  1 [expr {$xn - $m - $group_used}] north $west_columns \
  2 [expr {$xn + $selector_gap / 2 + $spacer}] south $east_columns \
  3 [expr {$xn + $selector_gap / 2 + $group_width + $spacer}] south $east_columns]
set spine_boxes {}
set spine_pockets {}
foreach {shard left edge columns} $groups {
  set x $left
  set ends {}
  foreach {role orient} $columns {
    lappend ends [place_column $shard $role $x $orient $edge]
    if {$orient eq "MY"} {
      set x [expr {$x + $tall_width + $spine + $spacer}]
    } else {
      set x [expr {$x + $tall_width + $spacer}]
    }
  }

  # spines between the facing columns, with the mouth where the longer column ends
  foreach {first second} {0 1 2 3} {
    set spine_left [expr {$left + ($first / 2) * (2 * $tall_width + $spine + 2 * $spacer) + $tall_width}]
    set pair [list [lindex $ends $first] [lindex $ends $second]]
    set mouth [expr {$edge eq "south" ? [::tcl::mathfunc::max {*}$pair] : [::tcl::mathfunc::min {*}$pair]}]
    lappend spine_boxes [list $shard $edge [lindex $columns [expr {2 * $first}]] \
      [lindex $columns [expr {2 * $second}]] $spine_left [expr {$spine_left + $spine + $spacer}] $mouth]

    # the pocket over the shorter column, between its end and the mouth
    set short [expr {$edge eq "south" ? [::tcl::mathfunc::min {*}$pair] : [::tcl::mathfunc::max {*}$pair]}]
    if {abs($short - $mouth) > 1e-6} {
      set first_shorter [expr {[lindex $pair 0] == $short}]
      set pocket_left [expr {$first_shorter ? $spine_left - $tall_width : $spine_left + $spine + $spacer}]
      lappend spine_pockets [list $pocket_left [::tcl::mathfunc::min $short $mouth] \
        [expr {$pocket_left + $tall_width}] [::tcl::mathfunc::max $short $mouth]]
    }
  }
}

# engine memories in the north-west corner, two along the west edge and two across the engine's spine
set ram_width [lindex [macro_size [lindex $engine_macros 0]] 0]
set ram_height [lindex [macro_size [lindex $engine_macros 0]] 1]
lassign [lsort -dictionary $engine_macros] ram0 ram1 ram2 ram3
set engine_east [expr {$core_left + $ram_width + $engine_spine}]
# the lower memory of each pair has a pin at its top corner, whose M4 wire broke the spacing to the memory
# above where the two abutted, so they stand macro_gap apart
set ram_lower_y [expr {$core_top - 2 * $ram_height - $macro_gap}]
place_macro $ram0 $core_left [expr {$core_top - $ram_height}] MY floor
place_macro $ram1 $core_left $ram_lower_y MY floor
place_macro $ram2 $engine_east [expr {$core_top - $ram_height}] R0 floor
place_macro $ram3 $engine_east $ram_lower_y R0 floor

# halos
# rows stop one halo short of every macro edge, and the pin edge keeps a wider strip free for the hold
# buffers that come after the clock tree
proc blockage {x0 y0 x1 y1 args} {
  create_blockage -region [list $x0 $y0 $x1 $y1] {*}$args
}
set endcap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set endcap_width [expr {[$endcap getWidth] / double($dbu)}]
set inner [expr {$edge_halo + $endcap_width + 2 * $site_width}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    blockage [expr {$right + $inner}] $bottom [expr {$right + $pin_halo}] $top
  } else {
    blockage [expr {$left - $pin_halo}] $bottom [expr {$left - $inner}] $top
  }
}

# the mouth of each spine is kept thin so that its wires can leave
foreach entry $spine_boxes {
  lassign $entry shard edge west east spine_left spine_right mouth
  set depth [expr {$edge eq "south" ? $mouth_depth : -$mouth_depth}]
  blockage [expr {$spine_left + $pin_halo}] [::tcl::mathfunc::min $mouth [expr {$mouth + $depth}]] \
    [expr {$spine_right - $pin_halo}] [::tcl::mathfunc::max $mouth [expr {$mouth + $depth}]] -soft
}

# the wires that leave a spine's mouth turn over the pocket above its shorter column, so the pocket is kept
# thin as well; the heap column's pocket of shard 2 held four one-track overflows after the route's repair in
# the first layout of run 035
foreach pocket $spine_pockets {
  blockage {*}$pocket -soft
}

# the late change needs room beside the heap levels, so a strip of the heap spine along their pin edge is
# kept for spare gates and later buffers. The router's legalizer treats a partial blockage as a full one,
# and would push the spares out of it, so the strip is soft.
set eco_strips [dict create]
foreach entry $spine_boxes {
  lassign $entry shard edge west east spine_left spine_right mouth
  if {$west ne "heap" && $east ne "heap"} continue
  set heap [[$block findInst [dict get $shard_macros $shard heap lower]] getBBox]
  set upper [[$block findInst [dict get $shard_macros $shard heap upper]] getBBox]
  set bottom [expr {min([$heap yMin], [$upper yMin]) / double($dbu)}]
  set top [expr {max([$heap yMax], [$upper yMax]) / double($dbu)}]
  if {$east eq "heap"} {
    set strip [list [expr {$spine_right - $pin_halo - $eco_strip_width}] $bottom \
      [expr {$spine_right - $pin_halo}] $top]
  } else {
    set strip [list [expr {$spine_left + $pin_halo}] $bottom \
      [expr {$spine_left + $pin_halo + $eco_strip_width}] $top]
  }
  blockage {*}$strip -soft
  dict set eco_strips $shard $strip
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $edge_halo -halo_width_y $edge_halo

# pins
# the west edge carries clocks, resets, time tick, axi and scan between shard 0 and the engine memories;
# hosts sit on the notch edges beside its inner corner, and the grant port at the middle of the south edge
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap term [$::block getBTerms] { $term getName }]] {
      if {[string match $pattern $port] && $port ni $names} { lappend names $port }
    }
  }
  return $names
}
# The location is the pin's centre, so each pin stands half its length inside the edge. The router takes
# the notch for an obstruction, and a pin that touches it breaks the end-of-line rules, so pins on the notch
# stop a gap short of it.
proc pin_row {names layer edge start step} {
  set track 0.048
  set depth 0.24
  set inset [expr {$depth / 2}]
  set position $start
  foreach name $names {
    set along [expr {0.012 + round(($position - 0.012) / $track) * $track}]
    switch $edge {
      west { set location [list $inset $along]; set size [list $depth 0.024] }
      south { set location [list $along $inset]; set size [list 0.024 $depth] }
      notch_horizontal {
        set location [list $along [expr {$::notch_y - $::notch_pin_gap - $inset}]]
        set size [list 0.024 $depth]
      }
      notch_vertical {
        set location [list [expr {$::notch_x - $::notch_pin_gap - $inset}] $along]
        set size [list $depth 0.024]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
}

set west [port_names {clk axi_clk rst_n axi_rst_n time_tick s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* \
  scan_en scan_mode scan_in* scan_out*}]
set west_top [expr {$core_top - 2 * $ram_height - $pin_halo - 2.0}]
set west_bottom [expr {$west_top - [llength $west] * $pin_pitch}]
set shard_top [expr {$core_bottom + 2 * [lindex [macro_size [dict get $shard_macros 0 state lower]] 1]}]
if {$west_bottom < $shard_top + $mouth_depth} { error "the west pins reach down to the shard 0 macros" }
pin_row $west $pin_layer_horizontal west $west_top [expr {-$pin_pitch}]

set south [port_names {grant_valid grant_vf* grant_bytes* grant_active credit_return}]
pin_row $south $pin_layer_vertical south [expr {$xn - [llength $south] * $pin_pitch / 2}] $pin_pitch

pin_row [port_names {host0_* host1_*}] $pin_layer_vertical notch_horizontal [expr {$xn + 2.0}] $pin_pitch
pin_row [port_names {host2_* host3_*}] $pin_layer_horizontal notch_vertical [expr {$yn + 2.0}] $pin_pitch

set unplaced [lmap term [$block getBTerms] { expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]} }]
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

# the placement step reads the strips back for the spare gates
set handle [open $build/flow/floorplan_boxes.tcl w]
puts $handle [list set eco_strips $eco_strips]
close $handle

report_design_area
write_db $build/flow/floorplan.odb
