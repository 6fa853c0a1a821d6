# ----------------------------------------------------------------------------
# pdn.tcl   Rails, straps and SRAM ring connections
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

connect_supplies
set_voltage_domain -power $power_net -ground $ground_net

# ============================================================================
# Cell grid
# ============================================================================

# The met5 straps are the block's supply pins.
define_pdn_grid -name cell_grid -voltage_domains Core -pins $strap_h_layer

add_pdn_stripe -grid cell_grid -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid cell_grid -layer $strap_v_layer -width $strap_v_width \
    -pitch $strap_v_pitch -offset $strap_v_offset
add_pdn_stripe -grid cell_grid -layer $strap_h_layer -width $strap_h_width \
    -pitch $strap_h_pitch -offset $strap_h_offset

add_pdn_connect -grid cell_grid -layers [list $rail_layer $strap_v_layer]
add_pdn_connect -grid cell_grid -layers [list $strap_v_layer $strap_h_layer]

# ============================================================================
# SRAM grid
# ============================================================================

# The cell grid's met5 straps run on over each SRAM. This grid only adds the
# vias from them down to the vertical met4 sides of its vccd1 and vssd1 rings.
define_pdn_grid -name sram_grid -voltage_domains Core -macro -cells $sram_master \
    -orient $sram_grid_orients -halo [list $sram_halo $sram_halo $sram_halo $sram_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers [list $strap_v_layer $strap_h_layer]

pdngen

# ============================================================================
# Checks
# ============================================================================

foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} result]} {
        stage_failed "power grid of $net: $result"
    }
}

check_stage pdn
save_stage pdn 1
