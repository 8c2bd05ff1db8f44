# Image netlist around the frozen shell

# Shell netlist set aside, shell RTL seen as a black box
yosys read_json $::env(SHELL_JSON)
yosys design -stash shell_netlist
yosys read_verilog -lib -DSYNTHESIS {*}[split $::env(RTL_SHELL)]

# Image logic
yosys read_verilog -DSYNTHESIS {*}[split $::env(RTL_COMMON)] {*}[split $::env(RTL_CORE)] rtl/top/$::env(TOP).v
yosys synth_ecp5 {*}[split $::env(SYNTH_FLAGS)] -top $::env(TOP)

# Shell netlist back in, unchanged
yosys delete =shell
yosys design -copy-from shell_netlist shell
yosys hierarchy -top $::env(TOP)
yosys flatten
yosys tee -o [file rootname $::env(OUT)].stat stat
yosys write_json $::env(OUT)
