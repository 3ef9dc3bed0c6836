yosys -import

set full_dir $::env(FULL_DIR)
set source_list $::env(FULL_SOURCES)
set synth_options $::env(FULL_SYNTH_OPTIONS)

# SOURCES
# The ECP5 blackboxes go through read_slang so that their parameters reach it.
set datdir [exec yosys-config --datdir]
read_verilog -lib -specify +/lattice/cells_sim_ecp5.v
read_slang --empty-blackboxes $datdir/lattice/cells_bb_ecp5.v -f $source_list --top wicket_tu_top
hierarchy -check -top wicket_tu_top

# SYNTHESIS
synth_ecp5 -top wicket_tu_top {*}$synth_options -json $full_dir/wicket_tu.json
tee -q -o $full_dir/utilisation.txt stat
tee -q -o $full_dir/utilisation.json stat -json
check -assert
