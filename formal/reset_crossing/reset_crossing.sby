[tasks]
prove
prove_late
short
observable

[options]
mode prove
multiclock on
timeout 300

[engines]
abc pdr

[script]
read_rtlil design.il
read_rtlil mutant.il
read_verilog -formal -sv miter.sv
short: chparam -set MAC_RESET_MAC_EDGES 1 -set MAC_RESET_CORE_EDGES 1 -set CORE_RESET_CORE_EDGES 1 -set CORE_RESET_MAC_EDGES 1 reset_crossing_miter
prep -flatten -top reset_crossing_miter
prove_late: cd reset_crossing_miter
prove_late: connect -set mutant.late design.late
prove_late: cd ..

[files]
miter.sv
~prove_late: design.il rtl/design.il
~prove_late: registers.vh rtl/registers.vh
prove: mutant.il rtl/mutant.il
short: mutant.il rtl/mutant.il
observable: mutant.il rtl/observable.il
prove_late: design.il late/design.il
prove_late: mutant.il late/mutant.il
prove_late: registers.vh late/registers.vh
