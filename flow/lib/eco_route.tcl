# ----------------------------------------------------------------------
# eco_route.tcl    Routing of the nets an ECO round changed
# ----------------------------------------------------------------------

# The router can stop on a pin without an access point (DRT-1231) on a
# net that the ECO round did not touch. The error carries only its code,
# so the pin is read from the router's own messages, which are teed into a
# string while it runs. The nets of that pin's cell then lose their wires,
# and so do the nets that the round was routing, since the stopped attempt
# leaves them partly routed: on R16 a retry that routed only what was
# still unrouted ended with 240 nets broken (DRT-0206).
proc route_changed_nets {report nets} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {route_in_passes $report 3} message]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt == 4 || ![regexp {.*Pin (\S+)/([^/\s]+) does not have (?:an )?access point} $messages -> cell pin]} {
      error $message
    }
    catch {drt::step_end}

    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $cell]]
    }
    if {$inst eq "NULL"} {
      error "route: no cell $cell after $message"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
    set cleared 0
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "route: $cell/$pin has no access point, wires of $cleared of [llength $nets] nets removed, attempt [expr {$attempt + 1}]"
  }
}
