# Shell netlist, read unchanged by both images
yosys read_verilog -DSYNTHESIS {*}[split $::env(RTL_COMMON)] {*}[split $::env(RTL_SHELL)]
yosys synth_ecp5 {*}[split $::env(SYNTH_FLAGS)] -top shell
yosys tee -o [file rootname $::env(OUT)].stat stat
yosys write_json $::env(OUT)
