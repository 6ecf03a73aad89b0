source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# units keep their boundaries until after mapping, wrappers dissolve into them
setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy $::env(DESIGN_NAME) {*}$::env(SYNTH_WRAPPERS)

# coarse synthesis
synth -flatten -run :fine {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# registers take the name of the signal they hold
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# flip-flops: DFFHQx4 is barred, so every flop maps to DFFHQN, which has a scan twin
set primary_libs [lsearch -all -inline $::env(LIB_FILES) "*_$::env(PRIMARY_VT)_*"]
set primary_args {}
foreach lib $primary_libs {
  lappend primary_args -liberty $lib
}
dfflibmap {*}$primary_args {*}$lib_dont_use_args
opt
setundef -zero

# logic maps to the main threshold only, repair chooses others by slack
set constr [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constr "set_load $::env(ABC_LOAD_IN_FF)"
close $constr
abc -script $abc_script {*}$primary_args {*}$lib_dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# cell count by unit, before the units dissolve
tee -o $::env(REPORTS_DIR)/synth_stat_units.txt stat {*}$lib_args

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# The netlist carries no source paths. The database keeps them, and a
# checkout in another folder then built a slightly different layout.
setattr -unset src
setattr -mod -unset src
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
