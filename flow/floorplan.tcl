source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design nosaxa_iba
read_sdc $::env(SDC)

# outline
set x0 0.0
set y0 0.0
set x1 $die_width
set y1 $die_height
set xn $notch_x
set yn $notch_y
set m $core_margin
initialize_floorplan -site $site \
  -die_area [list $x0 $y0 $x1 $y0 $x1 $yn $xn $yn $xn $y1 $x0 $y1] \
  -core_area [list [expr {$x0 + $m}] [expr {$y0 + $m}] [expr {$x1 - $m}] [expr {$y0 + $m}] \
                   [expr {$x1 - $m}] [expr {$yn - $m}] [expr {$xn - $m}] [expr {$yn - $m}] \
                   [expr {$xn - $m}] [expr {$y1 - $m}] [expr {$x0 + $m}] [expr {$y1 - $m}]]
source $platform/openRoad/make_tracks.tcl

# macros by master and instance name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shard_macros [dict create]
set engine_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x64"} {
    lappend engine_macros $name
  } elseif {[string match fakeregfile_* $master]} {
    if {![regexp {shard[^0-9.]*([0-9]+)} $name -> shard]} {
      error "macro $name lies in no shard"
    }
    if {$master eq "fakeregfile_32x46"} {
      set role heap
    } elseif {[regexp -nocase {state} $name]} {
      set role state
    } elseif {[regexp -nocase {conf|cfg} $name]} {
      set role config
    } elseif {[regexp -nocase {usage} $name]} {
      set role usage
    } else {
      error "macro $name has no known role"
    }
    set names {}
    if {[dict exists $shard_macros $shard $role]} { set names [dict get $shard_macros $shard $role] }
    dict set shard_macros $shard $role [lappend names $name]
  }
}
set shard_count [dict size $shard_macros]
if {$shard_count != 8 || [llength $engine_macros] != 4} {
  error "expected 8 shards and 4 engine memories, found $shard_count and [llength $engine_macros]"
}

set tall_width 8.36
set tall_height 33.6
set heap_height 16.8
set ram_width 16.72
set ram_height 42.0
# the memories are no whole number of sites wide, so abutting backs keep two sites apart after snapping
set group_width [expr {2 * $tall_width + $spine_width + 2 * $site_width}]
set core_left [expr {$x0 + $m}]
set core_right [expr {$x1 - $m}]
set core_bottom [expr {$y0 + $m}]
set core_top [expr {$y1 - $m}]

proc snap {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# a column's pins face the spine: the west column is mirrored so that its pins lie on its east edge
proc place_column {name x y orient} {
  set inst [$::block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round([snap $x 0.054] * $::dbu)}] [expr {round([snap $y 0.048] * $::dbu)}]
  $inst setPlacementStatus FIRM
}

proc roles {shard} {
  set roles [dict get $::shard_macros $shard]
  foreach role {state config usage heap} count {1 1 1 2} {
    if {![dict exists $roles $role] || [llength [dict get $roles $role]] != $count} {
      error "shard $shard needs $count $role memories"
    }
  }
  return $roles
}

# south shards: heap and usage at the die edge, state and configuration above them towards the intake
set south_order {0 1 2 3 4 5}
set south_left [list $core_left [expr {$core_left + $group_width}] [expr {$core_left + 2 * $group_width}] \
  [expr {$core_right - 3 * $group_width}] [expr {$core_right - 2 * $group_width}] [expr {$core_right - $group_width}]]
set group_box [dict create]
foreach shard $south_order left $south_left {
  set roles [roles $shard]
  set right [expr {$left + $tall_width + $spine_width}]
  lassign [lsort [dict get $roles heap]] level5 level6
  place_column [lindex [dict get $roles usage] 0] $left $core_bottom MY
  place_column [lindex [dict get $roles state] 0] $left [expr {$core_bottom + $tall_height}] MY
  place_column $level5 $right $core_bottom R0
  place_column $level6 $right [expr {$core_bottom + $heap_height}] R0
  place_column [lindex [dict get $roles config] 0] $right [expr {$core_bottom + $tall_height}] R0
  dict set group_box $shard [list $left $core_bottom [expr {$left + $group_width}] [expr {$yn - $m}]]
}

# engine memories in the north-west corner, facing each other across the engine's own spine
set north_right [expr {$xn - $m}]
set engine_spine [expr {$north_right - $core_left - 2 * $group_width - 2 * $ram_width - 2 * $site_width}]
lassign [lsort -dictionary $engine_macros] ram0 ram1 ram2 ram3
place_column $ram0 $core_left [expr {$core_top - $ram_height}] MY
place_column $ram1 $core_left [expr {$core_top - 2 * $ram_height}] MY
place_column $ram2 [expr {$core_left + $ram_width + $engine_spine}] [expr {$core_top - $ram_height}] R0
place_column $ram3 [expr {$core_left + $ram_width + $engine_spine}] [expr {$core_top - 2 * $ram_height}] R0

# north shards hang from the north edge, mirrored top to bottom against the south ones
set north_left [list [expr {$north_right - 2 * $group_width}] [expr {$north_right - $group_width}]]
foreach shard {6 7} left $north_left {
  set roles [roles $shard]
  set right [expr {$left + $tall_width + $spine_width}]
  lassign [lsort [dict get $roles heap]] level5 level6
  place_column [lindex [dict get $roles usage] 0] $left [expr {$core_top - $tall_height}] MY
  place_column [lindex [dict get $roles state] 0] $left [expr {$core_top - 2 * $tall_height}] MY
  place_column $level5 $right [expr {$core_top - $heap_height}] R0
  place_column $level6 $right [expr {$core_top - 2 * $heap_height}] R0
  place_column [lindex [dict get $roles config] 0] $right [expr {$core_top - 2 * $tall_height}] R0
  dict set group_box $shard [list $left [expr {$yn + $m}] [expr {$left + $group_width}] $core_top]
}

# halos
# rows stop one halo short of every macro edge; the pin edge keeps a wider strip free for the hold buffers
# that come after the clock tree, and the mouth of each spine is kept thin so its wires can leave
proc blockage {x0 y0 x1 y1 soft} {
  set dbu $::dbu
  set box [odb::dbBlockage_create $::block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$soft} { $box setSoft }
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
    blockage [expr {$right + $inner}] $bottom [expr {$right + $pin_halo}] $top 0
  } else {
    blockage [expr {$left - $pin_halo}] $bottom [expr {$left - $inner}] $top 0
  }
}
dict for {shard box} $group_box {
  lassign $box left bottom right top
  set spine_left [expr {$left + $tall_width + $pin_halo}]
  set spine_right [expr {$right - $tall_width - $pin_halo}]
  if {$shard < 6} {
    set mouth [expr {$core_bottom + 2 * $tall_height}]
    blockage $spine_left $mouth $spine_right [expr {$mouth + $mouth_depth}] 1
  } else {
    set mouth [expr {$core_top - 2 * $tall_height}]
    blockage $spine_left [expr {$mouth - $mouth_depth}] $spine_right $mouth 1
  }
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $edge_halo -halo_width_y $edge_halo

# shard fences
# each shard's logic stays in its strip, so that its macro paths stay short. Synthesis keeps the names of
# registers only, so each gate joins the shard that most of its neighbours on nets of up to 64 pins belong
# to, and the gates that lean to the top level stay unfenced
set shard_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^g_shard\\?\[([0-9]+)\\?\]\.} [$inst getName] -> shard]} {
    dict set shard_of [$inst getName] $shard
  } elseif {[regexp {^u_} [$inst getName]]} {
    dict set shard_of [$inst getName] top
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $shard_of $name] || [[$inst getMaster] isBlock]} continue
    set votes [dict create]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[dict exists $shard_of $other_name]} { dict incr votes [dict get $shard_of $other_name] }
      }
    }
    if {![dict size $votes]} continue
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
    dict set shard_of $name [lindex $ranked 0]
    set changed 1
  }
}

dict for {shard box} $group_box {
  lassign $box left bottom right top
  set region [odb::dbRegion_create $block shard_$shard]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region shard_$shard]
  set members 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $shard_of $name] && [dict get $shard_of $name] eq $shard && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  puts "fence shard_$shard: $members cells"
}

# pins
# the west edge carries clocks, resets, time tick, axi and scan below the engine memories; hosts sit on the
# notch edges beside its inner corner, and the grant port at the middle of the south edge
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap term [$::block getBTerms] { $term getName }]] {
      if {[string match $pattern $port] && $port ni $names} { lappend names $port }
    }
  }
  return $names
}
proc pin_row {names layer edge start step} {
  set track 0.048
  set position $start
  foreach name $names {
    set along [expr {0.012 + round(($position - 0.012) / $track) * $track}]
    switch $edge {
      west { set location [list 0.0 $along]; set size {0.24 0.024} }
      south { set location [list $along 0.0]; set size {0.024 0.24} }
      notch_horizontal { set location [list $along $::notch_y]; set size {0.024 0.24} }
      notch_vertical { set location [list $::notch_x $along]; set size {0.24 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
}

set west [port_names {clk axi_clk rst_n axi_rst_n time_tick s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* \
  scan_en scan_mode scan_in* scan_out*}]
set west_top [expr {$core_top - 2 * $ram_height - $pin_halo - 2.0}]
pin_row $west $pin_layer_horizontal west $west_top [expr {-$pin_pitch}]

set south [port_names {grant_valid grant_vf* grant_bytes* grant_active credit_return}]
pin_row $south $pin_layer_vertical south [expr {$xn - [llength $south] * $pin_pitch / 2}] $pin_pitch

pin_row [port_names {host0_* host1_*}] $pin_layer_vertical notch_horizontal [expr {$xn + 2.0}] $pin_pitch
pin_row [port_names {host2_* host3_*}] $pin_layer_horizontal notch_vertical [expr {$yn + 2.0}] $pin_pitch

set unplaced [lmap term [$block getBTerms] { expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]} }]
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

write_db $build/flow/floorplan.odb
