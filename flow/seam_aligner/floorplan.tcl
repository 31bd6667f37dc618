# Seam aligner floorplan: outline, macros, fences, pins, taps and power grid

set block [ord::get_db_block]
set row_height 0.27
set site_width 0.054
set tap_distance 25.0

# Macro pins sit on M4 tracks (pitch 0.048 um) only if the macro's y is a
# multiple of 2.16 um, where that pitch meets the 0.27 um rows. The core
# starts on that grid, so every macro y below is snapped to it.
set macro_grid_y 2.16
set die_margin $macro_grid_y

proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }

# Outline
# The outline is the specification's (Floorplan): fixed at RTL freeze from
# the routed content at 53% utilization and 2:1, a core of 327.78 x 163.89 um
# (6,070 sites by 607 rows) in a die with a 2.16 um margin. It is no longer
# sized from the netlist. What the floorplan places is still measured, with
# every flip-flop counted as the scan twin that replaces it, and a netlist
# that fills more than 60% of the core stops here, so that growth is noticed
# and not squeezed in.
set core_width 327.78
set core_height 163.89
set utilisation_limit 0.60

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left $die_margin
set core_bottom $die_margin
set core_right [expr {$die_margin + $core_width}]
set core_top [expr {$die_margin + $core_height}]

# Macros by seam and role
# Each seam's wrappers name their macro u_macro, so the seam number and the
# bank come from the instance path (g_seam[2].u_slice/u_ref/u_macro).
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {g_seam\[(\d)\]\.u_slice/u_(ref|even|odd|pyr)/u_macro$} [plain_name $inst] -> seam bank]} {
        error "floorplan: macro [plain_name $inst] is not one of a slice's four banks"
    }
    dict set banks $seam $bank $inst
}
if {[dict size $banks] != 5 || [llength [concat {*}[dict values $banks]]] != 40} {
    error "floorplan: expected the four banks of five seams, found [dict keys $banks]"
}

set macro_width [ord::dbu_to_microns [[[dict get $banks 0 ref] getMaster] getWidth]]
set warp_height [ord::dbu_to_microns [[[dict get $banks 0 even] getMaster] getHeight]]
set channel 15.0
set halo_x 0.4
set halo_y 0.54

proc place_bank {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# North band
# Seam s is a pair of columns facing each other across a 15 um channel: the
# reference bank mirrored (pins east), then the even and odd warp banks
# stacked in R0 (pins west). Neighbouring pairs stand back to back, and the
# band is centred, which leaves rows of about 30 um at both ends. Macros are
# 16.72 um wide, which is no whole number of sites, so two macros back to back
# keep one site or a little more between them: closer than that, their M4
# obstructions break the spacing rule.
set pair_width [expr {2 * $macro_width + $channel}]
set band_width [expr {5 * $pair_width}]
if {$band_width + 2 * (14.0 + $halo_x) > $core_width} {
    error "floorplan: the north band ($band_width um) does not fit a core of $core_width um"
}
set even_y [snap_down [expr {$core_top - $warp_height}] $macro_grid_y]
set odd_y [snap_down [expr {$even_y - $warp_height}] $macro_grid_y]
set band_bottom $odd_y

set x [snap_down [expr {$core_left + ($core_width - $band_width) / 2}] $site_width]
set north_channels {}
for {set seam 0} {$seam < 5} {incr seam} {
    place_bank [dict get $banks $seam ref] $x $odd_y MY
    set channel_left [expr {$x + $macro_width}]
    set warp_x [snap_up [expr {$channel_left + $channel}] $site_width]
    place_bank [dict get $banks $seam even] $warp_x $even_y R0
    place_bank [dict get $banks $seam odd] $warp_x $odd_y R0
    lappend north_channels $seam [list $channel_left $band_bottom $warp_x $core_top]
    set x [snap_up [expr {$warp_x + $macro_width + $site_width}] $site_width]
}
set band_left [ord::dbu_to_microns [[[dict get $banks 0 ref] getBBox] xMin]]
set band_right [ord::dbu_to_microns [[[dict get $banks 4 even] getBBox] xMax]]

# Pyramid row
# The five pyramid banks hang from the south edge under the engine. Seams 0
# and 1, and 2 and 3, face each other across a channel, and seam 4 faces east
# into a channel of its own, so that every bank has its slice's logic in front
# of its pins.
set row_width [expr {5 * $macro_width + 3 * $channel}]
set x [snap_down [expr {$core_left + ($core_width - $row_width) / 2}] $site_width]
set pyramid_left $x
set pyramid_channels {}
foreach {west east} {0 1 2 3 4 {}} {
    place_bank [dict get $banks $west pyr] $x $core_bottom MY
    set channel_left [expr {$x + $macro_width}]
    set channel_right [snap_up [expr {$channel_left + $channel}] $site_width]
    lappend pyramid_channels [concat $west $east] [list $channel_left $core_bottom $channel_right [expr {$core_bottom + $warp_height}]]
    if {$east ne ""} {
        place_bank [dict get $banks $east pyr] $channel_right $core_bottom R0
        set x [snap_up [expr {$channel_right + $macro_width + $site_width}] $site_width]
    }
}
set pyramid_right $channel_right
set pyramid_top [expr {$core_bottom + $warp_height}]

# Channel fences
# Each channel holds its own banks' logic and nothing else: the slice's
# registers and test multiplexers for those banks, with the gates between
# them, go into an exclusive region over the channel.
foreach {seam box} $north_channels {
    set members [slice_cells $seam {ref even odd}]
    make_fence north_channel_$seam $box $members
}
foreach {seams box} $pyramid_channels {
    set members {}
    foreach seam $seams {
        lappend members {*}[slice_cells $seam pyr]
    }
    make_fence pyramid_channel_[join $seams _] $box $members
}

# Pins
# The receiver link enters on the west edge and the ISP links leave on the
# east edge, both within the logic band between the two macro rows. APB,
# clocks, resets and test pins take the south edge east of the pyramid row.
set band_low [expr {$pyramid_top + 2.0}]
set band_high [expr {$band_bottom - 2.0}]
set south_low [expr {$pyramid_right + 5.0}]
set south_high [expr {$core_right - 5.0}]
set rx_pins {}
set isp_pins {}
set south_pins {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[string match rx_* $name]} {
        lappend rx_pins $name
    } elseif {[string match isp_* $name]} {
        lappend isp_pins $name
    } elseif {[$term getSigType] ni {POWER GROUND}} {
        lappend south_pins $name
    }
}
set_io_pin_constraint -pin_names $rx_pins -region left:$band_low-$band_high
set_io_pin_constraint -pin_names $isp_pins -region right:$band_low-$band_high
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_low-$south_high
place_pins -hor_layers M4 -ver_layers M5

# Taps
# A halo of 0.4 um leaves 14.2 um rows in a 15 um channel, so that no row
# beside a macro is too short for taps.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Utilization of what the floorplan placed: cells (as scan twins), taps and
# macros over the core
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_cell} {
        set tap_area [expr {$tap_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set placed_share [expr {($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
          $cell_area $tap_area $macro_area $core_width $core_height [expr {100 * $placed_share}]]
if {$placed_share > $utilisation_limit} {
    error [format "floorplan: cells, taps and macros fill %.1f%% of the fixed core, over %.0f%%; the netlist has grown" \
               [expr {100 * $placed_share}] [expr {100 * $utilisation_limit}]]
}

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M1 and M2 rails, M5 and M6 straps, M7 to reach the mesh, and the M8 and M9
# mesh that carries the bumps. The cut pitches keep the V6 and V8 arrays
# within the kit's spacing rules.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Each macro gets M5 straps across its M4 rails, tied up to the core's M6.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64} -halo 0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
