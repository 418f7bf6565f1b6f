yosys -import

set top $::env(DESIGN)
set out $::env(LEVEL_DIR)
set timing_libs $::env(SS_LIBS)

# LIBRARIES
foreach lib [concat $timing_libs $::env(MACRO_LIBS)] {
  read_liberty -lib -overwrite $lib
}

# RTL
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
foreach {name value} $::env(SYNTH_PARAMETERS) {
  lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top
yosys proc

# REGISTER ARRAYS
# Arrays are mapped to flops word by word here, ahead of the memory passes
# in synth. Those widen an array and merge its words (credit[0] to credit[7]
# came out as two 16-bit words), and the sign-off rtl check then cannot pair
# the flops with the RTL's.
memory_collect
memory_map

# REGISTERS KEPT APART
# Equal registers that the floorplan places apart, such as the corridor
# copies for each pair of partitions and the reset tree's register for each
# unit, would otherwise be merged into one flop with a long wire. The kept
# flops are split into single bits, because wreduce still narrows a kept
# register whose bits all take one input (rst_part_n).
if {[llength $::env(KEEP_REGISTERS)]} {
  set outputs [lmap pattern $::env(KEEP_REGISTERS) {string cat w: $pattern}]
  select -count {*}$outputs %u %ci1 t:\$*dff* %i
  setattr -set keep 1 {*}$outputs %u %ci1 t:\$*dff* %i
  simplemap a:keep t:\$*dff* %i
}

# GENERIC SYNTHESIS
# No adder map: the kit's full adder cells made slower carry chains than
# the generic logic that ABC maps for delay.
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v {*}$::env(SYNTH_ARGS)
yosys rename -wire
opt -purge

# FLOPS
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt

# GATES
setundef -zero
set liberty_args {}
foreach lib $timing_libs {
  lappend liberty_args -liberty $lib
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use -constr $out/abc.constr -D $::env(CLOCK_PERIOD)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf BUFx2_ASAP7_75t_L A Y

# BLACKBOX PARAMETERS
# A hardened block is read by its own views, so its instances may carry no
# parameter override, which the timer's netlist reader would reject.
foreach module $::env(SYNTH_BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline {\n\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# CHECK AND WRITE
check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$liberty_args

# VT SHARE
# SLVT may take at most 32% of the cells.
set stat [open $out/synth_stat.txt]
set counts [dict create L 0 R 0 SL 0]
foreach line [split [read $stat] \n] {
  if {[regexp {^\s+([0-9]+)\s+\S+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count vt]} {
    dict incr counts $vt $count
  }
}
close $stat
set total [tcl::mathop::+ {*}[dict values $counts]]
set stat [open $out/synth_stat.txt a]
puts $stat "\nVt share of [format %d $total] kit cells"
dict for {vt count} $counts {
  puts $stat [format "  %-4s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $stat
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
