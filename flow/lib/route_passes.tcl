# ----------------------------------------------------------------------
# route_passes.tcl    Detailed routing in stepped passes
# ----------------------------------------------------------------------

# ======================================================================
# Pass schedule
# ======================================================================
# The stock schedule, stepped so that each pass logs its violations and
# memory. The router splits each pass into four checkerboard classes of
# clips and routes a class in batches of up to 1,024 clips, each kept with
# its shapes and a 2 um margin until the batch ends. The largest batch of a
# pass that routes every clip sets the peak (42.0 GB on this die). Under
# the C library's allocator the freed batches also stayed resident, so
# the route stage runs with jemalloc, which returns them.
#
# The router's stepping interface takes the nine values of a pass: clip
# size in GCells, offset, maze iterations, the costs of a route shape, a
# marker and a fixed shape, marker decay, ripup (0 clips with violations,
# 1 every net, 2 nets near violations, 3 unrouted nets only) and whether
# routes follow the global guides.
set route_passes {
  {7  0  3   8   0   8 0.950 1 1}
  {7 -2  3   8   8   8 0.950 1 1}
  {7 -5  3   8   8   8 0.950 1 1}
  {7  0  8   8  32  16 0.950 0 0}
  {7 -1  8   8  32  16 0.950 0 0}
  {7 -2  8   8  32  16 0.950 0 0}
  {7 -3  8   8  32  16 0.950 0 0}
  {7 -4  8   8  32  16 0.950 0 0}
  {7 -5  8   8  32  16 0.950 0 0}
  {7 -6  8   8  32  16 0.950 0 0}
  {7  0  8  16  32  24 0.950 0 0}
  {7 -1  8  16  32  24 0.950 0 0}
  {7 -2  8  16  32  24 0.950 0 0}
  {7 -3  8  16  32  24 0.950 0 0}
  {7 -4  8  16  32  24 0.950 0 0}
  {7 -5  8  16  32  32 0.950 0 0}
  {7 -6  8  16  32  32 0.950 0 0}
  {7 -3  8   8  32  32 0.950 1 0}
  {7  0  8  32  32  32 0.950 0 0}
  {7 -1  8  32  32  32 0.950 0 0}
  {7 -2  8  32  32  80 0.950 0 0}
  {7 -3  8  32  32  80 0.950 0 0}
  {7 -4  8  32  32  80 0.950 0 0}
  {7 -5  8   8  32  80 0.950 2 0}
  {7 -6  8  32  32  80 0.950 0 0}
  {5 -2  8   8  32  80 0.950 1 0}
  {7  0  8  64  64  80 0.950 0 0}
  {7 -1  8  64  64  80 0.950 0 0}
  {7 -2  8  64  64  80 0.950 0 0}
  {7 -3  8  64  64  80 0.950 0 0}
  {7 -4  8   8  32 400 0.950 2 0}
  {7 -5  8  64  64 400 0.950 0 0}
  {7 -6  8  64  64 400 0.950 0 0}
  {3 -1  8   8  32 400 0.950 1 0}
  {7  0  8 128 128 400 0.950 0 0}
  {7 -1  8 128 128 400 0.950 0 0}
  {7 -2  8 128 128 400 0.950 0 0}
  {7 -3  8   8  32 400 0.950 2 0}
  {7 -4  8 128 128 400 0.950 0 0}
  {7 -5  8 128 128 400 0.950 0 0}
  {7 -6  8 128 128 800 0.990 0 0}
  {3 -2  8   8  32 800 0.990 1 0}
  {7  0 16 128 128 800 0.990 0 0}
  {7 -1 16 128 128 800 0.990 0 0}
  {7 -2 16   8  32 800 0.990 2 0}
  {7 -3 16 128 128 800 0.990 0 0}
  {7 -4 16 128 128 800 0.990 0 0}
  {7 -5 16 128 128 800 0.990 0 0}
  {7 -6 16 128 128 800 0.990 0 0}
  {3  0  8   8  32 800 0.990 1 0}
  {7  0 32 256 256 800 0.999 0 0}
  {7 -1 32   8  32 800 0.999 2 0}
  {7 -2 32 256 256 800 0.999 0 0}
  {7 -3 32 256 256 800 0.999 0 0}
  {7 -4 32 256 256 800 0.999 0 0}
  {7 -5 32 256 256 800 0.999 0 0}
  {7 -6 32 256 256 800 0.999 0 0}
  {3 -1  8   8  32 800 0.999 1 0}
  {7  0 64   8  32 800 0.999 2 0}
  {7 -1 64 512 512 800 0.999 0 0}
  {7 -2 64 512 512 800 0.999 0 0}
  {7 -3 64 512 512 800 0.999 0 0}
  {7 -4 64 512 512 800 0.999 0 0}
  {7 -5 64 512 512 800 0.999 0 0}
  {7 -6 64 512 512 800 0.999 0 0}
}

proc memory_use {} {
  set status [open /proc/self/status]
  set text [read $status]
  close $status
  regexp {VmRSS:\s+(\d+)} $text -> resident
  regexp {VmHWM:\s+(\d+)} $text -> peak
  return [format "%.1f GB resident, %.1f GB peak" \
            [expr {$resident / 1048576.0}] [expr {$peak / 1048576.0}]]
}

# A routed block takes its first pass with ripup 3, as the stock router
# does on a database that holds wires. That pass visits every clip and
# routes every unrouted net, so the second and third, which would visit
# every clip again for unrouted nets, are left out. Its clips are 14
# GCells wide, so that a checkerboard class has about 250 clips instead of
# 990 and its batch holds about half the memory, the margin of each clip
# counting less.
set eco_first_clip 14

# The third full pass is left out of the route stage too. On R8 it took
# 1 h 07 min to bring 8,068 violations to 6,121, where the first pass on
# clips with violations alone then took 41 min from 6,121 to 236.
proc route_in_passes {report first_ripup} {
  detailed_route -single_step_dr -output_drc $report -verbose 1

  set pass 0
  foreach arguments $::route_passes {
    if {$pass < 3} {
      lset arguments 7 $first_ripup
    }
    if {($first_ripup == 3 && $pass == 1) || $pass == 2} {
      incr pass
      continue
    }
    if {$first_ripup == 3 && $pass == 0} {
      lset arguments 0 $::eco_first_clip
    }
    drt::step_dr {*}$arguments
    set violations [drt::detailed_route_num_drvs]
    puts "route: pass $pass, clip [lindex $arguments 0], $violations violations, [memory_use]"
    incr pass
    if {$violations == 0} {
      break
    }
  }
  drt::step_end
  puts "route: [drt::detailed_route_num_drvs] violations after $pass passes, [memory_use]"
}
