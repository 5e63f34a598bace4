# Spare cell clusters

# Cells of one cluster by role
# Two-input gates and inverters come at drive 2, so that a spare can drive
# the longer wire to a fix up to 200 um away. The buffers are the repair's
# most used drive (buf_1, also the hold buffer) and the tree's leaf drive
# (buf_4). The flip-flop is the design's register kind before scan.
set spare_roles {
  nand2_0 sg13g2_nand2_2
  nand2_1 sg13g2_nand2_2
  nor2_0 sg13g2_nor2_2
  nor2_1 sg13g2_nor2_2
  inv_0 sg13g2_inv_2
  inv_1 sg13g2_inv_2
  mux2 sg13g2_mux2_1
  aoi21 sg13g2_a21oi_1
  oai21 sg13g2_o21ai_1
  xor2 sg13g2_xor2_1
  buffer_1 sg13g2_buf_1
  buffer_4 sg13g2_buf_4
  flop sg13g2_dfrbpq_1
}
set tie_master sg13g2_tielo
set tie_fanout 7

# Reach of a cluster
# The plan spaces clusters for 180 um, so that legal placement can move a
# cluster by 20 um and every row point still lies within 200 um of one.
set reach 180.0
set single_reach 160.0
set second_reach 220.0
set sample_step 20.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sample the rows
# Each sample is a point on a row's centre line. A sample inside a hard
# blockage or on a row piece narrower than a flip-flop and its neighbours
# takes no cluster, but must still lie within reach of one. Clusters put
# on the top's corner pieces (6.7 um) were pulled 80 um apart by legal
# placement.
set narrow_row 20.0
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc blocked {x y blockages} {
  foreach box $blockages {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set samples {}
set sites {}
set pieces {}
set step [expr {round($sample_step * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box dx] >= $narrow_row * $dbu} {
    lappend pieces [list [$box xMin] [$box xMax] [$box yMin]]
  }
  set xs {}
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
    lappend xs $x
  }
  lappend xs [$box xMax]
  foreach x $xs {
    lappend samples [list $x $y]
    if {[$box dx] >= $narrow_row * $dbu && ![blocked $x $y $blockages]} {
      lappend sites [list $x $y [$box yMin]]
    }
  }
}
if {[llength $sites] == 0} {
  error "spares: no free row sites"
}
puts "spares: [llength $samples] row samples, [llength $sites] free"

# Find the free site nearest a point
proc nearest_site {x y sites} {
  set best {}
  set best_distance {}
  foreach site $sites {
    set distance [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $site
      set best_distance $distance
    }
  }
  return $best
}

# Plan clusters on a diamond lattice
# Points (i, j) * reach with i + j even tile the plane with squares turned
# by 45 degrees, whose Manhattan radius is the reach.
set core [$block getCoreArea]
set pitch [expr {round($reach * $dbu)}]
set centres {}
for {set i 0} {[$core xMin] + $i * $pitch <= [$core xMax] + $pitch} {incr i} {
  for {set j [expr {$i % 2}]} {[$core yMin] + $j * $pitch <= [$core yMax] + $pitch} {incr j 2} {
    set x [expr {[$core xMin] + $pitch / 2 + $i * $pitch}]
    set y [expr {[$core yMin] + $pitch / 2 + $j * $pitch}]
    set site [nearest_site $x $y $sites]
    if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) < $pitch} {
      lappend centres $site
    }
  }
}

# Add clusters where samples lie out of reach
# Lattice points that fall in macros or blockages move to the nearest free
# site, which can leave samples uncovered. A row point with no second
# cluster within 220 um, as at the die's corners, must also lie within
# 160 um of its one cluster, because that cluster's cells spread up to
# 40 um from its centre and every role must stay within 200 um. A new
# cluster goes to the free site nearest the first sample short of either.
set limit [expr {$reach * $dbu}]
set single_limit [expr {$single_reach * $dbu}]
set second_limit [expr {$second_reach * $dbu}]
set distances {}
set reaching {}
foreach sample $samples {
  lassign $sample x y
  set nearest 1e18
  set count 0
  foreach centre $centres {
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    set nearest [expr {min($nearest, $distance)}]
    if {$distance <= $second_limit} {
      incr count
    }
  }
  lappend distances $nearest
  lappend reaching $count
}
set added 0
for {set index 0} {$index < [llength $samples]} {incr index} {
  set nearest [lindex $distances $index]
  if {$nearest <= $single_limit || ($nearest <= $limit && [lindex $reaching $index] > 1)} {
    continue
  }
  lassign [lindex $samples $index] x y
  set centre [nearest_site $x $y $sites]
  set site_distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
  if {$nearest > $limit && $site_distance > $limit} {
    error "spares: no free site within reach of the row point [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  }
  lappend centres $centre
  incr added
  for {set k 0} {$k < [llength $samples]} {incr k} {
    lassign [lindex $samples $k] sx sy
    set distance [expr {abs([lindex $centre 0] - $sx) + abs([lindex $centre 1] - $sy)}]
    if {$distance < [lindex $distances $k]} {
      lset distances $k $distance
    }
    if {$distance <= $second_limit} {
      lset reaching $k [expr {[lindex $reaching $k] + 1}]
    }
  }
}
puts "spares: [expr {[llength $centres] - $added}] clusters on the lattice, $added added for coverage"

# Build the clusters
# Every input is tied low, which also holds the flip-flop in reset with
# its clock still. Gates and tie cells are kept from repair, while the
# flip-flop stays free, since the tree builder stops on a kept register.
set tie [$db findMaster $tie_master]
set tie_output {}
foreach mterm [$tie getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {
    set tie_output [$mterm getName]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cluster 0
set cells 0
foreach centre $centres {
  lassign $centre x y row_y
  set name [format "spare_c%03d" $cluster]
  set members {}
  set inputs {}
  set kept {}
  foreach {role master_name} $spare_roles {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${name}_$role"]
    lappend members $inst
    if {$role ne "flop"} {
      lappend kept $inst
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        lappend inputs [$inst findITerm [$mterm getName]]
      }
    }
  }

  set count [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
  for {set k 0} {$k < $count} {incr k} {
    set inst [odb::dbInst_create $block $tie "${name}_tie_$k"]
    lappend members $inst
    lappend kept $inst
    set net [odb::dbNet_create $block "${name}_low_$k"]
    [$inst findITerm $tie_output] connect $net
    foreach iterm [lrange $inputs [expr {$k * $tie_fanout}] [expr {($k + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }

  # Stack the cells in three rows round the site
  # In one row the cluster spanned 55 um, so a role at its end stood
  # 28 um or more from the centre. Three rows of about 18 um keep every
  # cell within about 12 um before legal placement settles them. Next to
  # a macro's halo the stack moves up or down, so that each of its rows
  # is a wide row piece under the whole stack.
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set half [expr {$width / 6}]

  # Draw a cluster at a row's end inward, so that its stack lies on the row
  # A site may be a row piece's end point. Centred there, half of each
  # stack lay off the row, and legal placement pushed the cells into the
  # narrow piece beside the top's results SRAM, 40.9 um from the cluster's
  # centre.
  foreach piece $pieces {
    lassign $piece x_min x_max y_min
    if {$y_min == $row_y && $x >= $x_min && $x <= $x_max} {
      set x [expr {max($x_min + $half, min($x_max - $half, $x))}]
      break
    }
  }
  set first -1
  foreach candidate {-1 0 -2} {
    set whole 1
    for {set stack 0} {$stack < 3} {incr stack} {
      set bottom [expr {$row_y + ($candidate + $stack) * $row_height}]
      set found 0
      foreach piece $pieces {
        lassign $piece x_min x_max y_min
        if {$y_min == $bottom && $x_min <= $x - $half && $x_max >= $x + $half} {
          set found 1
          break
        }
      }
      if {!$found} {
        set whole 0
        break
      }
    }
    if {$whole} {
      set first $candidate
      break
    }
  }
  set stacks {{} {} {}}
  set stack_widths {0 0 0}
  set before 0
  foreach inst $members {
    set cell_width [[$inst getMaster] getWidth]
    set stack [expr {min(2, int(3.0 * ($before + $cell_width / 2.0) / $width))}]
    lset stacks $stack [concat [lindex $stacks $stack] $inst]
    lset stack_widths $stack [expr {[lindex $stack_widths $stack] + $cell_width}]
    incr before $cell_width
  }
  for {set stack 0} {$stack < 3} {incr stack} {
    set left [expr {$x - [lindex $stack_widths $stack] / 2}]
    set bottom [expr {$row_y + ($first + $stack) * $row_height}]
    foreach inst [lindex $stacks $stack] {
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
      incr cells
    }
  }
  incr cluster
}

# Join the supplies
global_connect
puts "spares: $cluster clusters, $cells cells"
