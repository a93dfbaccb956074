`verilator_config

public_flat_rd -module "rebinner_tb" -var "core_clk"
public_flat_rd -module "rebinner_tb" -var "out_valid"
public_flat_rd -module "rebinner_tb" -var "out_ready"
public_flat_rd -module "rebinner_tb" -var "fill_valid"
public_flat_rd -module "rebinner_tb" -var "fill_ready"
public_flat_rd -module "rebinner_tb" -var "activity_window"
