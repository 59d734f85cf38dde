# Power grid

source flow/settings.tcl

read_db $build/1_floorplan.odb

# Supply nets
set_voltage_domain -name CORE -power VPWR -ground VGND

# Core grid: rails on met1, met4 straps up to the macro halos, met5 straps across everything as the block pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch -offset [expr {$met4_strap_pitch / 4}]
add_pdn_stripe -grid core_grid -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch -offset [expr {$met5_strap_pitch / 4}]
foreach layers $grid_connections {
  add_pdn_connect -grid core_grid -layers $layers
}

# SRAM grid: via4 from the met5 straps onto each macro's own met4 supply stripes
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {sky130_sram_.*} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# Check that every supply pin reaches the block pins
foreach net {VPWR VGND} {
  if {[catch {check_power_grid -net $net -error_file $reports/power_grid_$net.rpt} message]} {
    stop_flow "check_power_grid $net: $message"
  }
  puts "pdn: $net is connected"
}

# Count the met5 straps of each net over each macro
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach net {VPWR VGND} {
    set crossing 0
    foreach wire [[$block findNet $net] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met5"} continue
        if {[$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax] && [$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax]} {
          incr crossing
        }
      }
    }
    if {$crossing < 2} {
      stop_flow "[$inst getName] is crossed by $crossing met5 straps of $net"
    }
  }
}

write_db $build/2_pdn.odb
