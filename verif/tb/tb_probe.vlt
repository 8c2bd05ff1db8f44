`verilator_config
public_flat_rd -module "decode_top" -var "clk_dsp"
public_flat_rd -module "decode_top" -var "ch_*"
public_flat_rd -module "decode_top" -var "rst_*"
public_flat_rd -module "decode_top" -var "smp_*"
public_flat_rd -module "decode_top" -var "epoch"
