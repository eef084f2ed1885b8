yosys -import

set top $::env(LEVEL)
set out $::env(OUT_DIR)

# kit cells and macros
read_liberty -lib $::env(SYNTH_LIB)
foreach lib $::env(SRAM_LIBS) {
  read_liberty -lib $lib
}

# design
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# generic synthesis. State machines keep the RTL's encoding: the drain arbiter's lane states, recoded by the
# fsm pass, left 138 registers of the top without a partner in sign-off's comparison with the RTL
# (grd_top-signoff-1). The lane's netlist is the same either way.
synth -top $top -flatten -noabc -nofsm -run :fine -extra-map $::env(ADDER_MAP)
synth -top $top -flatten -noabc -nofsm -run fine: -extra-map $::env(ADDER_MAP)
opt -purge

# register names follow the RTL so that equivalence can pair them
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# registers and latches
techmap -map $::env(LATCH_MAP)
set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(SYNTH_LIB) {*}$dont_use
opt

# logic mapped for delay
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 0.01"
close $constraints
abc -script $::env(ABC_SCRIPT) -liberty $::env(SYNTH_LIB) {*}$dont_use -constr $out/abc.constr -D $::env(CLOCK_PERIOD_PS)

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

tee -o $out/reports/synth_stat.txt stat -liberty $::env(SYNTH_LIB) {*}[concat {*}[lmap lib $::env(SRAM_LIBS) {list -liberty $lib}]]
write_verilog -noexpr -nohex -nodec -noattr $out/1_synth.v
