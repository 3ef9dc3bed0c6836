yosys -import

set image_dir $::env(IMAGE_DIR)

# The ECP5 blackboxes go through read_slang, which then sees their
# parameters. Imported from yosys they would arrive without them.
set datdir [exec yosys-config --datdir]
read_verilog -lib -specify +/lattice/cells_sim_ecp5.v
read_slang --empty-blackboxes $datdir/lattice/cells_bb_ecp5.v -f flow/sources.f --top wicket_tu_top
hierarchy -check -top wicket_tu_top

synth_ecp5 -top wicket_tu_top -json $image_dir/wicket_tu.json
tee -q -o $image_dir/utilisation.txt stat
check -assert
