rtl/ofb_pkg.sv
rtl/ofb_src_port.sv
rtl/ofb_send_alloc.sv
