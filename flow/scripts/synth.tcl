source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# arrays and register copies
# Arrays are mapped to flops element by element before memory_share and opt_mem_widen can regroup their
# words, so that the flops carry the RTL's element names. Flops are kept, because opt_merge would fold a
# register into its twin, and the proof against the RTL pairs registers one to one.
memory_collect
memory_map
setattr -set keep 1 t:\$*dff*

# clock gates
# The wrapper is kept whole, so that every gate keeps the instance name that the scan and clock scripts
# look for. Yosys infers no gates of its own: a gate with its test enable tied off would stop shift.
setattr -mod -set keep_hierarchy 1 pdec_clock_gate*

# synchronizers keep their two stages apart and named
setattr -mod -set keep_hierarchy 1 pdec_sync*

# coarse synthesis
# Carry chains map to a Kogge-Stone lookahead, because the default ripple is far too slow for 850 MHz.
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :fine {*}$::env(SYNTH_ARGS)
convert_liberty_areas
if {[env_var_exists_and_non_empty SYNTH_BLACKBOXES]} {
  # a hardened partition is a macro here and counts as no logic
  setattr -mod -set gate_cost_equivalent 0 {*}[lmap name $::env(SYNTH_BLACKBOXES) {string cat = $name}]
}
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# unloaded flops
setattr -unset keep t:\$_*DFF*
opt_clean
setattr -set keep 1 t:\$_*DFF*

# flops take the names of the registers they hold, for the proof against the RTL
yosys rename -wire {t:$_*DFF*}
opt -purge

# flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# The partition's instance leaves its parameters behind, because the later steps read it as a macro, which
# takes none.
if {[env_var_exists_and_non_empty SYNTH_BLACKBOXES]} {
  foreach name $::env(SYNTH_BLACKBOXES) {
    set cells [tee -q -s result.string dump t:$name]
    foreach {match parameter} [regexp -all -inline {parameter \\(\S+)} $cells] {
      setparam -unset $parameter t:$name
    }
  }
}

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
select -assert-none t:DFFHQx4_ASAP7_75t_*
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
