yosys -import
lassign $argv work_dir sync_file crossing_file
set choice_map [file join [file dirname [info script]] pmux_choice.v]

read_verilog $sync_file $crossing_file
hierarchy -top vrx_xing_reset
procs
flatten
hierarchy -top vrx_xing_reset

proc selected_wires {file selection} {
  tee -q -o $file dump {*}$selection
  set listing [open $file]
  set wires {}
  foreach line [split [read $listing] \n] {
    if {[regexp {^\s*wire\s+(width\s+(\d+)\s+)?.*\\(\S+)$} $line -> - width name]} {
      lappend wires $name [expr {$width eq "" ? 1 : $width}]
    }
  }
  close $listing
  return $wires
}

# every register on one output, so that the miter can start both copies in
# the same state
set names {}
set bits 0
foreach {name width} [selected_wires $work_dir/registers.txt {t:$dff %co1:+$dff[Q] w:* %i}] {
  lappend names $name
  incr bits $width
}
if {$bits == 0} {
  error "no registers in vrx_xing_reset"
}
add -output registers $bits
connect -set registers [join $names ,]
set header [open $work_dir/registers.vh w]
puts $header "localparam REGISTER_BITS = $bits;"
close $header

# choices of the late synchronizer model on one undriven wire, which the
# miter gives to both copies
set late {}
foreach {name width} [selected_wires $work_dir/late.txt {w:*.late}] {
  lappend late $name
}
if {[llength $late] > 0} {
  add -wire late [llength $late]
  connect -set [join $late ,] late
}
design -save rtl

renames vrx_xing_reset reset_crossing_design
write_rtlil $work_dir/design.il

# invert bit 0 of the run-state decode of a_state in the next value of one
# register, and nowhere else
proc mutant {register file} {
  global work_dir choice_map
  design -load rtl
  select -set cone w:$register {*}{%ci1:+$dff[Q] %ci1:+$dff[D] %ci*:-$dff}
  select -set decode @cone {*}{t:$logic_not %i w:a_state %co1 %i}
  select -assert-count 1 @decode
  mutate -list 1 -mode inv -port A -portbit 0 -o $work_dir/$file.mutation @decode
  script $work_dir/$file.mutation

  # the inverted decode selects two branches in the stop state, where the
  # multiplexer's value is undefined, so it takes either branch in each cycle
  select -set multiplexer @decode {*}{%co2 t:$pmux %i}
  select -assert-count 1 @multiplexer
  techmap -autoproc -map $choice_map @multiplexer

  renames vrx_xing_reset reset_crossing_mutant
  write_rtlil $work_dir/$file.il
}

mutant a_request mutant
mutant a_state observable
