# WIRE PARASITICS FOR ESTIMATES
# The platform's layer and wire values are nominal. Sign-off extracts the layout once with the kit's rules
# and times its slow corner with that capacitance scaled by 1.12 and its fast corner by 0.88 (the C_UNIT of
# each corner's SPEF). Every estimate here takes the same factors, so that repairs size drivers for the
# loads that sign-off will time: on nominal wires, R4's flow read -1.059 ns of setup on the same layout on
# which sign-off read -1.554 (R4 record). The platform's script is sourced through wrappers that repeat each
# capacitance at every corner with its factor. A session that loads one corner takes that corner's factor
# from rc_corner, or else the slow one, which flow/kit.tcl loads alone.
set ::rc_scale {slow 1.12 typ 1.0 fast 0.88}

proc scaled_rc {command args} {
  set names {}
  if {[info exists ::corners]} {
    set names $::corners
  }
  if {![llength $names]} {
    set corner [expr {[info exists ::rc_corner] ? $::rc_corner : "slow"}]
    set at [lsearch -exact $args -capacitance]
    if {$at >= 0} {
      lset args [expr {$at + 1}] [expr {[lindex $args [expr {$at + 1}]] * [dict get $::rc_scale $corner]}]
    }
    return [$command {*}$args]
  }
  foreach corner $names {
    if {![dict exists $::rc_scale $corner]} {
      error "no capacitance factor for corner $corner"
    }
    set scaled $args
    set at [lsearch -exact $scaled -capacitance]
    if {$at >= 0} {
      lset scaled [expr {$at + 1}] [expr {[lindex $scaled [expr {$at + 1}]] * [dict get $::rc_scale $corner]}]
    }
    $command {*}$scaled -corner $corner
  }
}

rename set_layer_rc nominal_set_layer_rc
rename set_wire_rc nominal_set_wire_rc
proc set_layer_rc {args} { scaled_rc nominal_set_layer_rc {*}$args }
proc set_wire_rc {args} { scaled_rc nominal_set_wire_rc {*}$args }
source $::env(PLATFORM_DIR)/setRC.tcl
rename set_layer_rc ""
rename set_wire_rc ""
rename nominal_set_layer_rc set_layer_rc
rename nominal_set_wire_rc set_wire_rc
