yosys -import

set top $::env(TOP)
set out $::env(BUILD)
set units {mld_front_end mld_qr_unit mld_lane_zone mld_bus_interface}

# cell libraries and macros as black boxes
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang --keep-hierarchy --ignore-assertions -D SYNTHESIS --top $top -G LANES=$::env(LANES) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# the four units keep their boundary through mapping, so that the netlist can
# be counted by unit. Their interface signals are register outputs, so no logic
# is lost across the boundary. Everything below a unit is flattened into it.
foreach module [tee -q -s result.string select -list-mod *] {
    set base [lindex [split $module \$] 0]
    if {$base in $units} {
        setattr -mod -set keep_hierarchy 1 $module
    }
}

yosys proc -norom
flatten
opt_expr
opt_clean
wreduce
opt_clean

# every RTL register stays a flop of its own, so that the RTL check can pair
# them one to one. synth would merge registers of equal input, recode the
# state machines and fold address registers into ROMs, so its passes are run
# here with the flops kept and without fsm, ROMs or memory_dff. Register bits
# whose input is a constant still become constants.
setattr -set keep 1 {t:$*dff*}
opt -nodffe -nosdff
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory_collect
opt_clean
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast
opt_clean -purge

# register names survive into the netlist for equivalence
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean -purge

# no adder map, since the kit's full-adder cells give slow carry chains
set dont_use {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt
setundef -zero

set liberty {}
foreach lib $::env(SLOW_LIBS) {
    lappend liberty -liberty $lib
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints

# delay-oriented mapping, two rounds of restructuring before the last map
# ABC_DELAY_PS of 0 leaves out the target, and ABC then maps for its shortest delay.
set script "+&get -n;&st;&dch;&nf {D};&st;&syn2;&if -g -K 6;&synch2;&nf {D};&st;&syn2;&if -g -K 6;&synch2;&nf {D};&put;buffer -c;topo;stime -c;upsize -c {D};dnsize -c {D}"
set target [expr {$::env(ABC_DELAY_PS) ? [list -D $::env(ABC_DELAY_PS)] : {}}]
abc -script $script {*}$liberty {*}$dont_use -constr $out/abc.constr {*}$target

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
insbuf -buf {*}$::env(MIN_BUFFER)

# count by unit before the last flatten
tee -q -o $out/synth_stat.json stat -json -top $top {*}$liberty
tee -o $out/synth_stat.txt stat -top $top {*}$liberty

flatten
opt_clean -purge
check -assert -mapped
tee -q -o $out/synth_flat.json stat -json {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
