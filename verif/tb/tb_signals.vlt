`verilator_config
// Nets the reset cases watch to time and check their accesses
public_flat_rd -module "decode_top" -var "rst_*"
public_flat_rd -module "decode_top" -var "smp_valid"
public_flat_rd -module "decode_top" -var "smp_index"
public_flat_rd -module "decode_top" -var "gm_rx_dv"
public_flat_rd -module "decode_top" -var "rp_valid"
public_flat_rd -module "decode_top" -var "rp_ready"
public_flat_rd -module "decode_top" -var "report_ready"
public_flat_rd -module "decode_top" -var "rs_ready"
public_flat_rd -module "shell" -var "reset_request"
public_flat_rd -module "shell" -var "rst_adc"
public_flat_rd -module "shell" -var "capture_valid"
public_flat_rd -module "shell" -var "epoch"
public_flat_rd -module "register_hub" -var "state"
public_flat_rd -module "register_hub" -var "domain_in_reset"
public_flat_rd -module "USRMCLK" -var "USRMCLKI"
