# Cover distances to groups of spare cells

# Least of x+y, x-y, -x+y and -x-y over a group of points
proc corner_sums {points} {
  set sums {1e30 1e30 1e30 1e30}
  foreach point $points {
    lassign $point x y
    set sums [lmap sum $sums value [list [expr {$x + $y}] [expr {$x - $y}] [expr {-$x + $y}] [expr {-$x - $y}]] {
      expr {min($sum, $value)}
    }]
  }
  return $sums
}

# Distance from each point to its nearest site, a site being a group of cells
# The distance to a site is its farthest cell's, the largest of the four
# corner terms. Points are binned on a grid, and a site is tried for a bin's
# points only when its least distance to the bin is below the smallest
# farthest distance of any site, so the result is exact.
proc nearest_sites {points sites} {
  global grid_pitch
  set bins {}
  set index 0
  foreach point $points {
    lassign $point label x y
    dict lappend bins [list [expr {int(floor($x / $grid_pitch))}] [expr {int(floor($y / $grid_pitch))}]] $index
    incr index
  }
  set nearest [lrepeat [llength $points] {}]
  dict for {bin members} $bins {
    lassign $bin column row
    set x0 [expr {$column * $grid_pitch}]
    set y0 [expr {$row * $grid_pitch}]
    set x1 [expr {$x0 + $grid_pitch}]
    set y1 [expr {$y0 + $grid_pitch}]
    set bound 1e30
    set lows {}
    foreach site $sites {
      lassign $site label pp pm mp mm
      set bound [expr {min($bound, max($x1 + $y1 - $pp, $x1 - $y0 - $pm, -$x0 + $y1 - $mp, -$x0 - $y0 - $mm))}]
      lappend lows [expr {max($x0 + $y0 - $pp, $x0 - $y1 - $pm, -$x1 + $y0 - $mp, -$x1 - $y1 - $mm)}]
    }
    set candidates [lmap site $sites low $lows { if {$low <= $bound} { set site } else continue }]
    foreach index $members {
      lassign [lindex $points $index] label x y
      set best 1e30
      set best_site ""
      foreach site $candidates {
        lassign $site site_label pp pm mp mm
        set distance [expr {max($x + $y - $pp, $x - $y - $pm, -$x + $y - $mp, -$x - $y - $mm)}]
        if {$distance < $best} {
          set best $distance
          set best_site $site_label
        }
      }
      lset nearest $index [list $best $best_site]
    }
  }
  return $nearest
}
