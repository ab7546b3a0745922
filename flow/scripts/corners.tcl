source [file join [file dirname [info script]] load.tcl]

# Stages from the clock tree on are timed at SS for setup and hold and at FF for hold, in one session.
# The SRAMs have a typical view only, which both corners read.
proc load_corners {stage} {
  define_corners ss ff
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ff $lib
  }
  read_db $::env(OUT)/$stage.odb
  read_timing_setup
  set_routing_layers -signal $::env(ROUTING) -clock $::env(CLOCK_ROUTING)
  clock_wire_rc
}

# The platform's clock wire RC (51 ohm/um) is a lower layer's; the tree runs on M4 to M6, so it is
# estimated as M5 (19 ohm/um). setRC.tcl resets it, so this follows every read of the timing setup.
proc clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}

# Constraints again once the tree stands: the port delays then refer to the mean register arrival
proc read_built_clock_setup {} {
  set ::clock_tree_built 1
  read_timing_setup
  clock_wire_rc
  set_propagated_clock [all_clocks]
}

# Data-net slew is repaired to 128 ps, 32 ps inside the 160 ps of the signed-off constraints, so that the
# B0 limit of 110 ps is an ECO of few cells. The limit is set in the repair session only.
proc repair_slew_limit {} {
  set_max_transition 128 [current_design]
}

# Hold repair with the kit's delay cells. The flow keeps the weak *xp* cells out of repair, which left the
# resizer BUFx2, about 11 ps at FF: partition run P8d's clock-tree stage put 958 hold buffers into one
# 25 by 21 um square by the ingress entry registers and their input buffers, most of them in chains of two or
# three, and the router did not converge there. HB4xp67 gives about 29 ps at FF for 1.4 times BUFx2's area,
# and the resizer picks it by delay per area once it is allowed. It is allowed for the hold repair only.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}
