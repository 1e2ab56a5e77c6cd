# Power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The via stacks of the straps below the mesh leave a pad of minimum width on
# M7. Each strap is centred between the two free tracks of a group of three,
# so that its pad keeps clear of the reserved tracks on both sides. Returns
# the offset, which the grid builder takes to a strap's centre line, from a
# box's left edge to the first such strap at least start um inside it.
proc free_track_offset {left start} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
  set tracks [$grid getGridX]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set index 0
  foreach x $tracks {
    if {$index % 3 == 1 && $x >= $left + $start * $dbu} {
      return [expr {double($x + $pitch / 2 - $left) / $dbu}]
    }
    incr index
  }
  utl::error FLW 721 "no free M7 track inside the box"
}
set block [ord::get_db_block]
set core [$block getCoreArea]

# Core grid: M1 and M2 rails under the cell rows, narrow M5 straps from the
# rails to the mesh, and the M8 and M9 mesh. The M5 pitch of 2.688 um (one
# pair in each two groups of M7 tracks) halves the rail length to the nearest
# strap; at 5.376 um the drop estimate read 3.1% and 3.2% at single cells. The M5 pair and its pitch span
# whole groups of three M7 tracks, so every strap keeps its place between the
# reserved tracks. On the planned outline VSS has half as many bumps as VDD,
# so M8 gives VSS two straps for each one of VDD. VSS current from the top
# and bottom bands runs along the M9 straps to its only bump row, and around
# the VDD pads, which cut the VSS straps beneath them. M9 therefore gives
# VSS three straps for each one of VDD, at the 2 um that the kit's rules
# allow at most. With the feed along the straps under each pad, the drop
# estimate on a routed layout read 1.66% on VSS and 1.73% on VDD, against
# 2.52% and 2.11% with 1 um straps at a 6 um pitch fed once a strap.
# Wider or sparser M8 straps cost VDD more in via stacks than they gave.
# Long straps on M8 and M9 need 1 um of spacing. The via cuts keep the
# pitches that the kit's rules ask for on V5 to V8.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) \
  -offset [free_track_offset [$core xMin] 1.0] -starts_with POWER
add_pdn_stripe -grid core -layer M8 -nets {VSS VDD VSS} -width 1.0 -spacing 1.0 -pitch 6.0 -offset 0.5 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -nets {VSS VDD VSS VSS} -width 2.0 -spacing 1.0 -pitch 12.0 -offset 0.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -min_width_layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids: M5 straps across each staging macro join its M4 supply pins
# and rise to the mesh like the core straps. Each column of macros shares one
# x, so one grid for each orientation keeps all straps on free tracks.
foreach orientation {MY R0} {
  set left ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq $orientation} {
      set left [[$inst getBBox] xMin]
    }
  }
  if {$left eq ""} {
    utl::error FLW 722 "no macro stands in orientation $orientation"
  }
  define_pdn_grid -name macro_$orientation -voltage_domains CORE -macro -orient $orientation \
    -cells fakeregfile_128x64 -halo {1.0 0.5 1.0 0.5} -grid_over_boundary
  add_pdn_stripe -grid macro_$orientation -layer M5 -width 0.12 -spacing 0.072 -pitch 2.688 \
    -offset [free_track_offset $left 0.5] -starts_with POWER
  add_pdn_connect -grid macro_$orientation -layers {M4 M5}
  add_pdn_connect -grid macro_$orientation -layers {M5 M8} -min_width_layers {M6 M7} -cut_pitch 0.078
}
