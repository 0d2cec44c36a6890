# WIRE PARASITICS FOR ESTIMATES
# The platform's layer and wire values are nominal. Sign-off extracts the layout once with the kit's rules
# and times its slow corner with that capacitance scaled by 1.12 and its fast corner by 0.88 (the C_UNIT of
# each corner's SPEF). On nominal wires, R4's flow read -1.059 ns of setup on the same layout on which
# sign-off read -1.554 (R4 record).
#
# The stages from the global route on, whose estimates follow routes, set rc_factors to 1 before sourcing
# this file and take the same factors. Placement and the tree stage keep nominal values: their Steiner
# estimates miss the route's detours by far more than 12% (R4's worst net: 56 fF estimated after the tree,
# 110 fF routed), and with the factors their setup repair stopped converging (trial T1 from R4's global
# placement: placement 22 minutes against 6, and the tree stage's repair 1,040 iterations at -1.284 ns on
# port 0 without gain, where R4's ended after 174).
#
# The platform's script is sourced through wrappers that repeat each capacitance at every corner with its
# factor. A session that loads one corner takes that corner's factor from rc_corner, or else the slow one,
# which flow/kit.tcl loads alone.
if {[info exists ::rc_factors] && $::rc_factors} {
  set ::rc_scale {slow 1.12 typ 1.0 fast 0.88}
} else {
  set ::rc_scale {slow 1.0 typ 1.0 fast 1.0}
}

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
