yosys -import
source [file dirname [info script]]/common.tcl

set reports $build_dir/reports
file mkdir $reports

# kit cells, macros and black boxes
foreach file [concat [cell_libs SS {LVT RVT SLVT}] [macro_libs]] {
  read_liberty -lib $file
}

set slang_args [list -j 4 --top $level --ignore-assertions]
if {$keep_units} {
  lappend slang_args --keep-hierarchy
}
foreach module $::env(BLACKBOX_MODULES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# memories become registers word by word, with the RTL's own read
# registers kept after the read muxes. Widened, the tracker's arrays came out
# as registers of 16 entries each under other names, and merged into the read
# ports, registered reads moved ahead of the muxes as address registers: the
# RTL comparison of slice-i left 473 registers without a partner.
yosys proc
memory -nowiden -nordff

# the top maps each unit in its own module and is flattened after mapping,
# so that every cell keeps the name of its unit, which the floorplan sizes
# the ingress quarters by. The slice is flattened first, which saves a tenth
# of its cells.
if {$keep_units} {
  synth -top $level -run :fine
} else {
  synth -flatten -top $level -run :fine
}
synth -top $level -run fine:check
opt -purge

# clock gating of wide enabled registers
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_width

# register names survive mapping once each bit has its own wire
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops
set main_seq_lib [lindex [cell_libs SS $main_vt] end]
set dff_dont_use {}
foreach pattern $dont_use_cells {
  lappend dff_dont_use -dont_use $pattern
}
dfflibmap -liberty $main_seq_lib {*}$dff_dont_use
opt

# combinational mapping for delay at the slow corner
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle

set abc_args [list -D $clock_period_ps -constr $constraints {*}$dff_dont_use]
foreach file [cell_libs SS $main_vt] {
  lappend abc_args -liberty $file
}
setundef -zero
abc {*}$abc_args

# clean, flat netlist
if {$keep_units} {
  yosys rename -enumerate -pattern cell%
  flatten
}
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

set stat_args {}
foreach file [concat [cell_libs SS {LVT RVT SLVT}] [macro_libs]] {
  lappend stat_args -liberty $file
}
tee -o $reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.tmp

# read_slang hands a black box the local parameters of its RTL, which its
# abstract does not have, so they are taken off the instances
set input [open $build_dir/1_synth.v.tmp]
set output [open $build_dir/1_synth.v w]
set skipping 0
while {[gets $input line] >= 0} {
  if {[regexp {^  (\S+) #\($} $line match module] && [lsearch -exact $::env(BLACKBOX_MODULES) $module] >= 0} {
    set skipping 1
  } elseif {$skipping && [regexp {^  \) (.*)$} $line match rest]} {
    puts $output "  $module $rest"
    set skipping 0
  } elseif {!$skipping} {
    puts $output $line
  }
}
close $input
close $output
file delete $build_dir/1_synth.v.tmp
