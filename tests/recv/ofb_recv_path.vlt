`verilator_config
// the package serves the whole top, so this unit leaves most of it unused
lint_off -rule UNUSEDPARAM -file "*rtl/ofb_pkg.sv"
