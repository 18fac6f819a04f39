# core outline
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set mid [expr {($core_lx + $core_ux) / 2.0}]

# channels and bands
set bank_channel 10.0
set fifo_channel 7.5
set least_channel 5.0
set north_band 4.0
set south_band 8.0
set mid_gap 8.0
set end_gap 8.0
set cluster_gap 6.0
set least_gap 1.0

# names as the netlist wrote them, less the escapes of generate blocks
proc path_of {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [path_of $inst]]} {
      lappend found [list [path_of $inst] $inst]
    }
  }
  if {[llength $found] == 0} {
    error "no macro matches $pattern"
  }
  set macros {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend macros [lindex $item 1]
  }
  return $macros
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc index_of {inst word} {
  if {![regexp "${word}\\\[?(\\d+)" [path_of $inst] -> index]} {
    error "no index after $word in [path_of $inst]"
  }
  return $index
}

# pins lie on the west edge in R0, so a pair of MY then R0 faces one channel
# with its pins, and pairs stand back to back
proc row_width {macros channel} {
  set width 0.0
  foreach {first second} $macros {
    set width [expr {$width + [macro_width $first] + $channel}]
    if {$second ne ""} {
      set width [expr {$width + [macro_width $second]}]
    }
  }
  return $width
}

proc channel_count {macros} {
  return [expr {([llength $macros] + 1) / 2}]
}

# row of pairs, by lower edge, upper edge or centred in the free room
proc place_row {macros x y channel {align bottom}} {
  foreach {first second} $macros {
    set pair_width [row_width [concat $first $second] $channel]
    if {$align eq "free"} {
      lassign [free_span $x [expr {$x + $pair_width}]] floor ceiling
      set y [expr {($floor + $ceiling) / 2.0}]
      foreach inst [concat $first $second] {
        if {$ceiling - $floor < [macro_height $inst] + 2 * $::least_gap} {
          error [format "%s needs %.1f um of height and finds %.1f um" [path_of $inst] [macro_height $inst] [expr {$ceiling - $floor}]]
        }
      }
    }
    place_at $first $x $y MY $align
    set x [expr {$x + [macro_width $first]}]
    set box [$first getBBox]
    lappend ::channels [list $x [ord::dbu_to_microns [$box yMin]] [expr {$x + $channel}] [ord::dbu_to_microns [$box yMax]]]
    set x [expr {$x + $channel}]
    if {$second ne ""} {
      place_at $second $x $y R0 $align
      set x [expr {$x + [macro_width $second]}]
    }
  }
}

proc place_at {inst x y orientation align} {
  if {$align eq "top"} {
    set y [expr {$y - [macro_height $inst]}]
  } elseif {$align eq "free"} {
    set y [expr {$y - [macro_height $inst] / 2.0}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# the room left between the bands at the long edges and the placed macros
# above and below the span from x0 to x1, widened by a channel so that no
# macro's pins end up facing the side of another
proc free_span {x0 x1} {
  set x0 [expr {$x0 - $::fifo_channel}]
  set x1 [expr {$x1 + $::fifo_channel}]
  set floor [expr {$::core_ly + $::south_band}]
  set ceiling [expr {$::core_uy - $::north_band}]
  set middle [expr {($::core_ly + $::core_uy) / 2.0}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set lx [ord::dbu_to_microns [$box xMin]]
    set ux [ord::dbu_to_microns [$box xMax]]
    if {$ux <= $x0 || $lx >= $x1} {
      continue
    }
    set ly [ord::dbu_to_microns [$box yMin]]
    set uy [ord::dbu_to_microns [$box yMax]]
    if {$uy <= $middle} {
      set floor [expr {max($floor, $uy)}]
    } elseif {$ly >= $middle} {
      set ceiling [expr {min($ceiling, $ly)}]
    }
  }
  return [list $floor $ceiling]
}

# pool banks at both ends of the south edge
set ::channels {}
array set high_of {}
foreach high [macros_matching {u_pool.*high*}] {
  set high_of([index_of $high bank]) $high
}
set bank_width 0.0
foreach low [macros_matching {u_pool.*low*}] {
  set bank [index_of $low bank]
  set pair [list $low $high_of($bank)]
  set bank_width [row_width $pair $bank_channel]
  if {$bank < 4} {
    set x [expr {$core_lx + $bank * $bank_width}]
  } else {
    set x [expr {$core_ux - (8 - $bank) * $bank_width}]
  }
  place_row $pair $x $core_ly $bank_channel
}
set bank_channels $::channels
set ::channels {}

# ingest fifos under the north edge

# the fifo channels narrow, down to the least width, so that both rows fit
# between the pool's ends and leave each end a gap free of macros, through
# which the band above the pool stays open to the buses of that end
set port0 [macros_matching {u_ingest0.*}]
set port1 [macros_matching {u_ingest1.*}]
set half [expr {($core_ux - $core_lx) / 2.0 - 4 * $bank_width - $mid_gap / 2.0 - $end_gap}]
set ingest_channel [expr {min($fifo_channel, ($half - [row_width $port0 0.0]) / [channel_count $port0])}]
if {$ingest_channel < $least_channel} {
  error [format "the ingest fifos leave %.2f um channels between the pool's ends" $ingest_channel]
}
set fifo_top [expr {$core_uy - $north_band}]
place_row $port0 [expr {$mid - $mid_gap / 2.0 - [row_width $port0 $ingest_channel]}] $fifo_top $ingest_channel top
place_row $port1 [expr {$mid + $mid_gap / 2.0}] $fifo_top $ingest_channel top

# tile writer fifos at mid-south, the flow table and context to their west and the allocator to
# their east

# no two of these rows share an x range, so that below the ingest fifos every cut across the centre
# keeps at least 40 um of height free of macros for the buses that run the length of the strip
set tile [macros_matching {u_tile.*}]
set tile_width [row_width $tile $fifo_channel]
set cluster [concat [macros_matching {u_lookup.*}] [macros_matching {u_context.*}]]
set cluster_width [row_width $cluster $fifo_channel]
set allocator [macros_matching {u_alloc.*}]
set allocator_width [row_width $allocator $fifo_channel]

# the tile row is centred unless the cluster, kept off the west gap, pushes it east
set cluster_x [expr {$core_lx + 4 * $bank_width + $end_gap}]
set tile_x [expr {max($mid - $tile_width / 2.0, $cluster_x + $cluster_width + $cluster_gap)}]
set allocator_x [expr {$tile_x + $tile_width + $cluster_gap}]
if {$allocator_x + $allocator_width > $core_ux - 4 * $bank_width - $end_gap} {
  error [format "the centre rows overrun the east gap by %.1f um" \
    [expr {$allocator_x + $allocator_width - ($core_ux - 4 * $bank_width - $end_gap)}]]
}
place_row $tile $tile_x [expr {$core_ly + $south_band}] $fifo_channel
place_row $cluster $cluster_x 0 $fifo_channel free
place_row $allocator $allocator_x 0 $fifo_channel free

# channel keep-outs

# the fifo, table and context channels carry the pins of two macros each, so
# soft blockages keep global placement out of them and leave their fixed taps
# legal
foreach box $::channels {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box {ord::microns_to_dbu $value}]]
  $blockage setSoft
}

# the lower part of each bank channel, where the srams' read data pins lie, takes cells at half
# density, so that the read merge of four banks spreads over several channels and the height of
# each, and does not crowd the wires of three banks' buses into one channel
set read_pins_top [expr {$core_ly + 0.45 * [macro_height [lindex [macros_matching {u_pool.*}] 0]]}]
foreach box $bank_channels {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block {*}[lmap value [list $x0 $y0 $x1 $read_pins_top] {ord::microns_to_dbu $value}]]
  $blockage setMaxDensity 50
  $blockage setSoft
}

# placement check
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "macro [path_of $inst] has no place"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [path_of $inst] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [path_of $inst] and [path_of $other] overlap"
    }
  }
  lappend placed $inst
}
puts [format "macros: %d placed, ingest channels %.2f um" [llength $placed] $ingest_channel]
