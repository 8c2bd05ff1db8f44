`verilator_config
// Ports of the slot-power profiler and snapshot reader, which the Interference checks watch
public_flat_rd -module "profiler_unit" -var "clk_dsp"
public_flat_rd -module "profiler_unit" -var "rst_dsp"
public_flat_rd -module "profiler_unit" -var "pw_*"
public_flat_rd -module "profiler_unit" -var "ph_*"
public_flat_rd -module "profiler_unit" -var "sp_*"
