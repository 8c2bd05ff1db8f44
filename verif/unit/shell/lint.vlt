`verilator_config
// Behavioural primitive models and the register endpoint are linted by their own owners
lint_off -file "*/verif/sim/*"
lint_off -file "*/rtl/shell/reg_endpoint.v"
lint_off -rule TIMESCALEMOD
lint_off -rule DECLFILENAME
lint_off -rule SYNCASYNCNET
lint_off -rule ZERODLY -file "*/verif/sim/*"
