# enables of clock gate copies that clock macros

# a clock gate and its copies (cts_setup.tcl) share one enable net when the tree is built. Setup
# repair may then rebuild that net as a tree of inverter pairs, so that the gate and its copies take
# the same function through different inverters. A comparison of the layout with the RTL follows
# buffers alone from a copy's enable, and a copy whose enable comes from another cell than its
# gate's finds no partner: the macros that the copy clocks stay unproved (speed grade 1600, run 43:
# three copies of the context store's gate, whose four macros' clock pins and 139 registers were
# undecided). Under such a gate's enable, where every pin of the tree sees the value of its root,
# each inverter becomes the buffer of the nearest drive with the same threshold voltage, and the
# tree's nets are kept from later repairs

source [file join [file dirname [info script]] routed_edits.tcl]

# the driver pin of a net, or "" for a port or an undriven net
proc gate_enable_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the net from which a pin's value comes through repeaters whose masters match the pattern
proc gate_enable_root {iterm pattern} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [gate_enable_driver $net]
    if {$driver eq "" || ![regexp $pattern [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "gate enables: no root within 64 repeaters of [[$iterm getInst] getName]"
}

# the buffer for an inverter: the kit has no BUFx1, and no buffer of 11 or 13
proc gate_enable_buffer {master} {
  if {![regexp {^INVx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
    error "gate enables: no buffer for $master"
  }
  set sizes {1 2 2 2 3 3 4 4 5 5 6 6f 8 8 11 10 13 12}
  if {![dict exists $sizes $size]} {
    error "gate enables: no buffer for $master"
  }
  set buffer "BUFx[dict get $sizes $size]_ASAP7_75t_$vt"
  if {[[ord::get_db] findMaster $buffer] eq "NULL"} {
    error "gate enables: the kit has no $buffer"
  }
  return $buffer
}

# the repeaters under a root net, each with the parity of the inverters up to its output, the pins
# that the tree feeds with theirs, and the tree's nets
proc gate_enable_tree {root} {
  set repeaters {}
  set sinks {}
  set nets [list $root]
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set next [expr {[string match {INV*} $master] ? 1 - $parity : $parity}]
        lappend repeaters [list $inst $next]
        set output [[$inst findITerm Y] getNet]
        lappend nets $output
        lappend queue [list $output $next]
      } else {
        lappend sinks [list $iterm $parity]
      }
    }
  }
  return [list $repeaters $sinks $nets]
}

# whether a clock gate's output reaches a macro's pin through the clock tree's repeaters
proc gate_enable_clocks_macro {gate} {
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        return 1
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

# the copies that clock a macro and take their enable, through buffers alone, from another cell
# than their gate; each is printed
proc gate_enable_apart {} {
  set block [ord::get_db_block]
  set apart {}
  foreach inst [$block getInsts] {
    if {![string match {ICG*} [[$inst getMaster] getName]] || ![regexp {^(.*)_copy[0-9]+$} [$inst getName] -> gate_name]} {
      continue
    }
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
      error "gate enables: [$inst getName] has no gate $gate_name"
    }
    if {![gate_enable_clocks_macro $inst]} {
      continue
    }
    set copy_root [gate_enable_root [$inst findITerm ENA] {^(BUF|HB)}]
    set gate_root [gate_enable_root [$gate findITerm ENA] {^(BUF|HB)}]
    if {[$copy_root getId] != [$gate_root getId]} {
      puts "gate enables: [$inst getName] clocks a macro and takes its enable from [$copy_root getName], its gate from [$gate_root getName]"
      lappend apart $inst
    }
  }
  return $apart
}

# the inverters under the enables of those copies become buffers where every pin of the tree keeps
# its value, and the trees' nets are marked for repairs to leave; returns the instances changed
proc gate_enable_buffers {} {
  set block [ord::get_db_block]
  set roots {}
  foreach copy [gate_enable_apart] {
    set root [gate_enable_root [$copy findITerm ENA] {^(BUF|HB|INV)}]
    if {[lsearch -exact $roots $root] < 0} {
      lappend roots $root
    }
  }
  set swapped {}
  foreach root $roots {
    lassign [gate_enable_tree $root] repeaters sinks nets
    set odd [lsearch -all -index 1 $sinks 1]
    if {[llength $odd] > 0} {
      error "gate enables: the tree of [$root getName] feeds [llength $odd] pins through an odd count of inverters"
    }
    foreach item $repeaters {
      set inst [lindex $item 0]
      set master [[$inst getMaster] getName]
      if {[string match {INV*} $master]} {
        set buffer [gate_enable_buffer $master]
        if {![$inst swapMaster [[ord::get_db] findMaster $buffer]]} {
          error "gate enables: [$inst getName] could not become $buffer"
        }
        puts "gate enables: [$inst getName] under [$root getName] from $master to $buffer"
        lappend swapped $inst
      }
    }
    foreach net $nets {
      $net setDoNotTouch 1
    }
  }
  puts "gate enables: [llength $swapped] inverters became buffers under [llength $roots] enables"
  return $swapped
}

# on a routed design: the buffers are legalized with every other cell held, and the nets at their
# pins are routed again
proc gate_enable_buffers_routed {} {
  global_route -start_incremental
  set swapped [gate_enable_buffers]
  if {[llength $swapped] > 0} {
    routed_edit_place $swapped
  }
  routed_edit_route [routed_edit_nets $swapped]
  return [llength $swapped]
}
