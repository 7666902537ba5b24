yosys -import

set top $::env(TOP)
set build $::env(BUILD)
set slow_lib $::env(LIB_SLOW)
set period_ps [expr {int($::env(CLOCK_PERIOD_NS) * 1000)}]

# cells kept out of the netlist
set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdly*
  sky130_fd_sc_hd__*_0 sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfrtn_* sky130_fd_sc_hd__dfsbp_*
  sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfbbp_*
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# kit cells and macros
read_liberty -lib $slow_lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}

# design
read_slang --top $top -G DFE_TAPS=$::env(DFE_TAPS) {*}$::env(RTL_FILES)
hierarchy -check -top $top

# generic synthesis
# multipliers become Booth trees, multi-operand sums carry-save trees with a prefix final adder, and
# carry-propagate adders Kogge-Stone prefix adders; the default $macc, $lcu and $mul maps are ripple
# chains, which miss 12.5 ns at ss
synth -top $top -flatten -run begin:coarse
yosys proc
flatten
# the equalizer lanes' copies of the slot registers, of x_valid and of the restart flag stay apart: merged, one
# flop drives the slot selects of every lane across the die (the worst path on global-route parasitics, 10.5 ns
# of buffer tree)
select -assert-min 3 w:*_slot_copy w:*_lms_copy w:*_valid_copy w:*_clear_copy %u %u %u %ci1 c:* %i
setattr -set keep 1 w:*_slot_copy w:*_lms_copy w:*_valid_copy w:*_clear_copy %u %u %u %ci1 c:* %i
# undefined power-up values stay undefined (-keepdc): no register is merged into a twin or replaced by the
# constant that it would load, so every register of the RTL keeps a flop of its own name for the rtl proof
opt_expr
opt_clean
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce
peepopt
opt_clean
booth
alumacc
arith_tree -final prefix
share
opt -keepdc
memory -nomap
opt_clean
# synth -run fine: spelled out, since it takes no -keepdc
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -keepdc
chformal -remove
delete t:\$print

# register names
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_DLATCH*
opt -purge -keepdc

# flip-flops
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

# gates, mapped against the clock period at the slow corner
# the stock script with a delay target kept the design near 100,000 cells, where a map-and-buffer script
# gave 130,000
setundef -zero
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $constraints "set_load 0.01"
close $constraints
# abc maps every path up to its target, or up to its worst path when it misses the target, so the logic of
# each cycle fills the period less the target's margin, and paths that cross the die need that margin for
# their wires. at the period less 2,500 ps the run of 0475e9b placed the merge adder into y_i and the
# NCO's phase adder far across the die from their flops, each after about 9.9 ns of logic, and they missed
# setup by up to 1.5 ns after the first ECO round. at the period less 4,500 ps the mapping reaches
# 9,193 ps against 9,923, for the same cell count (run record "Synthesis delay target trial")
set target_ps [expr {$period_ps - 4500}]
abc -liberty $slow_lib {*}$dont_use_args -constr $build/abc.constr -D $target_ps

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
check -assert -mapped

tee -o $build/reports/synth_stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
