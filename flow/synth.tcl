yosys -import

set image_dir $::env(IMAGE_DIR)

# The ECP5 blackboxes go through read_slang, which then sees their
# parameters. Imported from yosys they would arrive without them.
set datdir [exec yosys-config --datdir]
read_verilog -lib -specify +/lattice/cells_sim_ecp5.v
# The pin-level image keeps the placeholder logic behind the pins.
set top_parameters {}
if {[info exists ::env(PLACEHOLDER)]} {
    lappend top_parameters -G PLACEHOLDER=$::env(PLACEHOLDER)
}
read_slang --empty-blackboxes $datdir/lattice/cells_bb_ecp5.v -f flow/sources.f --top wicket_tu_top {*}$top_parameters
hierarchy -check -top wicket_tu_top

synth_ecp5 -top wicket_tu_top -json $image_dir/wicket_tu.json
tee -q -o $image_dir/utilisation.txt stat
check -assert
