// ----------------------------------------------------------------------------
// observe.vlt : internals read by the side-by-side harness
// ----------------------------------------------------------------------------

`verilator_config

// Power unit
public_flat_rd -module "slice_power" -var "step"
public_flat_rd -module "slice_power" -var "power"
public_flat_rd -module "slice_power" -var "epsilon"
public_flat_rd -module "slice_power" -var "denominator"
public_flat_rd -module "slice_power" -var "leading_zeros"
public_flat_rd -module "slice_power" -var "exponent"
public_flat_rd -module "slice_power" -var "divisor"
public_flat_rd -module "slice_power" -var "quotient"

// Step and tap update
public_flat_rd -module "slice_step" -var "step_valid"
public_flat_rd -module "slice_step" -var "step_i"
public_flat_rd -module "slice_step" -var "step_q"
public_flat_rd -module "slice_update" -var "gain_i"
public_flat_rd -module "slice_update" -var "gain_q"
public_flat_rd -module "canceller_slice" -var "running"
public_flat_rd -module "canceller_slice" -var "update_write_enable"
public_flat_rd -module "canceller_slice" -var "update_write_address"
public_flat_rd -module "canceller_slice" -var "update_write_data"

// The probe writes EPSILON behind the slave's protection.
public_flat_rw -module "axi_control_registers" -var "epsilon"
