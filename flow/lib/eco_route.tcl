# ----------------------------------------------------------------------
# eco_route.tcl    Routing of the nets an ECO round changed
# ----------------------------------------------------------------------

# The router can stop on a pin without an access point (DRT-1231) on a
# net that the ECO round did not touch. The nets of that pin's cell then
# lose their wires too, and the route starts again. The error carries only
# its code, so the pin is read from the router's own messages, which are
# teed into a string while it runs.
proc route_changed_nets {report} {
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
    set cleared 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "route: $cell/$pin has no access point, wires of its $cleared nets removed, attempt [expr {$attempt + 1}]"
  }
}
