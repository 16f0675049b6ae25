source flow/settings.tcl
set build $::env(BUILD_DIR)
set top $::env(TOP)
set_thread_count $threads

foreach lef $lefs {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $build/1_synth.v
link_design $top
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# fixed outline, snapped to the site grid; the start utilization is measured, not set
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_master $found
  }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "floorplan: core %.3f x %.2f um, start utilization %.3f" $core_width $core_height \
  [expr {$used_area / ($core_width * $core_height)}]]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

# macros by master and name
set data_macros {}
set tag_macros {}
set mask_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 { lappend data_macros $inst }
    fakeram_32x46 { lappend tag_macros $inst }
    fakeregfile_128x64 { lappend mask_macros $inst }
  }
}
if {[llength $data_macros] != 32 || [llength $tag_macros] != 8 || [llength $mask_macros] != 1} {
  error "floorplan: expected 32 data, 8 tag and 1 mask macro, found [llength $data_macros], [llength $tag_macros] and [llength $mask_macros]"
}

set data_master [[lindex $data_macros 0] getMaster]
set data_width [microns [$data_master getWidth]]
set data_height [microns [$data_master getHeight]]
set pair_width [expr {2 * $data_width + $data_channel}]
set array_width [expr {4 * $pair_width}]
set data_pitch [expr {$data_height + $data_row_gap}]
set array_height [expr {4 * $data_pitch}]
set array_lx [expr {$core_lx + floor(($core_ux - $east_channel - $array_width - $core_lx) / $site_width) * $site_width}]
set array_ly $core_ly
set array_ux [expr {$array_lx + $array_width}]
set array_uy [expr {$array_ly + $array_height}]
if {$array_lx < $core_lx + 20} {
  error "floorplan: the core is too narrow for the data array"
}

# data array: bank rows from the south, way pairs facing a shared channel
set channels {}
foreach inst $data_macros {
  set name [$inst getName]
  if {![regexp {way(\d+)_bank(\d+)(?:_half(\d+))?} $name -> way bank half]} {
    error "floorplan: no way and bank in $name"
  }
  set column [expr {$half eq "" ? $way : 2 * $way + $half}]
  set pair [expr {$column / 2}]
  set pair_lx [expr {$array_lx + $pair * $pair_width}]
  set y [expr {$array_ly + $bank * $data_pitch}]
  if {$column % 2 == 0} {
    place_macro -macro_name $name -location [list $pair_lx $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$pair_lx + $data_width + $data_channel}] $y] -orientation R0
  }
  dict set channels $pair [list [expr {$pair_lx + $data_width}] [expr {$pair_lx + $data_width + $data_channel}]]
}

# tag column west of the array, pins facing west
set tag_master [[lindex $tag_macros 0] getMaster]
set tag_width [microns [$tag_master getWidth]]
set tag_pitch [expr {ceil([microns [$tag_master getHeight]] / 0.048) * 0.048 + $tag_row_gap}]
set tag_lx [expr {$array_lx - $tag_gap - $tag_width}]
foreach inst $tag_macros {
  set name [$inst getName]
  if {![regexp {way(\d+)(?:_half(\d+))?} $name -> way half]} {
    error "floorplan: no way in $name"
  }
  set index [expr {$half eq "" ? $way : 2 * $way + $half}]
  place_macro -macro_name $name -location [list $tag_lx [expr {$array_ly + $index * $tag_pitch}]] -orientation R0
}

# mask macro in the north-east corner, pins facing west
set mask [lindex $mask_macros 0]
set mask_master [$mask getMaster]
set mask_x [expr {$core_ux - [microns [$mask_master getWidth]]}]
set mask_y [expr {floor(($core_uy - [microns [$mask_master getHeight]]) / 0.048) * 0.048}]
place_macro -macro_name [$mask getName] -location [list $mask_x $mask_y] -orientation R0

# rows around the macros, then taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# row pieces between macros are too short for tapcell, so every row without a tap gets one at each end
set tap_master [[ord::get_db] findMaster $tap_cell]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set lx [$box xMin]
  set ux [$box xMax]
  set y [$box yMin]
  set found 0
  if {[dict exists $tapped $y]} {
    foreach x [dict get $tapped $y] {
      if {$x >= $lx && $x < $ux} {
        set found 1
      }
    }
  }
  if {$found} continue
  foreach x [list $lx [expr {$ux - [$tap_master getWidth]}]] {
    set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
    incr added
  }
}
puts "floorplan: $added taps in row pieces that tapcell left without one"

# soft blockages at the channel mouths and along the east channel
dict for {pair edges} $channels {
  lassign $edges lx ux
  create_blockage -soft -region [list [expr {$lx - $mouth_overhang}] $array_uy [expr {$ux + $mouth_overhang}] [expr {$array_uy + $mouth_depth}]]
}
create_blockage -soft -region [list $array_ux $core_ly $core_ux [expr {$array_uy + $mouth_depth}]]

# pins where release 1.0 placed them, so that a top level takes later views without a new floorplan.
# The file was written from that release's layout, where place_pins had put clk and rst_n mid-west,
# the core ports on the west edge, the L2 ports on the north edge east of a third of the die and the
# scan ports on the south edge west of the tag column.
set tech [[ord::get_db] getTech]
set pin_file [open $pin_positions]
set placed_pins 0
while {[gets $pin_file line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign $line name direction layer_name x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: $name of the pin file is not a port"
  }
  if {[string tolower [$bterm getIoType]] ne $direction} {
    error "floorplan: $name is [$bterm getIoType] here and $direction in the pin file"
  }
  set dbu_per_nm [expr {[$block getDbUnitsPerMicron] / 1000.0}]
  set pin [odb::dbBPin_create $bterm]
  set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu_per_nm)}}]
  odb::dbBox_create $pin [$tech findLayer $layer_name] {*}$box
  $pin setPlacementStatus PLACED
  incr placed_pins
}
close $pin_file

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no place in the pin file"
  }
}
puts "floorplan: $placed_pins pins placed from $pin_positions"

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 1.0

# a pair of M7 straps down each data channel, where the way select draws its current
set channel_offset [expr {[lindex [dict get $channels 0] 0] + $data_channel / 2 - $core_lx - $m7_width - $channel_strap_gap / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $channel_strap_gap -pitch $pair_width \
  -offset $channel_offset -number_of_straps 4
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# denser straps over the macros, which draw most of the current through their M4 pins
define_pdn_grid -name macros -macro -voltage_domains CORE -default -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width $m5_width -pitch $m5_array_pitch -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width $m6_width -pitch $m6_array_pitch -offset 0.6
add_pdn_stripe -grid macros -layer M7 -width $m7_width -pitch $m7_array_pitch -offset 1.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch {0.08 0.08}
pdngen

# scan flops in place of the plain ones: same pins plus SE and SI, SE on scan_en
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} continue
  set scan_master [[ord::get_db] findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
  set pins {}
  foreach pin {CLK D QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "floorplan: $swapped flops swapped for scan flops"

# checks
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
report_design_area

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
