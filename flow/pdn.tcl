source [file join [file dirname [info script]] common.tcl]
open_stage 2_2_scan_replace

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps in pairs every 1.35 um, and M6 straps twice the stock width: the lane's share of
# the drop is 0.5 %, and the top feeds each M6 strap only at its M7 stubs. The pairs are offset
# so that none straddles the pin edge of a bank column, where it would get no via to the bank's
# M4 bars.
set pitch 1.35
set pair 0.312
set core [[ord::get_db_block] getCoreArea]
set edges {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach x [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] {
      if {$x != [$core xMin] && $x != [$core xMax]} {
        lappend edges [microns $x]
      }
    }
  }
}
for {set offset 0.3} {$offset < $pitch} {set offset [expr {$offset + 0.048}]} {
  set clear 1
  foreach edge $edges {
    set phase [expr {fmod($edge - $offset + 100 * $pitch, $pitch)}]
    if {$phase < $pair + 0.05 || $phase > $pitch - 0.05} {
      set clear 0
    }
  }
  if {$clear} {
    break
  }
}
if {!$clear} {
  error "no M5 strap offset keeps clear of the bank edges"
}

# rails on M1 and M2, M5 straps down to the rails and across the banks, M6 straps as the pins
# on which the top lands its M7 stubs
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the banks' supply pins are M4 bars across the whole macro, reached by the M5 straps above
define_pdn_grid -name banks -macro -cells $::env(FLOW_BANK_MASTER) -halo 0
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_3_pdn
