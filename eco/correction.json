{
  "spare_radius_um": 600.0,
  "kinds": {
    "inv_2": "sg13g2_inv_2",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "a21oi": "sg13g2_a21oi_1",
    "a22oi": "sg13g2_a22oi_1",
    "o21ai": "sg13g2_o21ai_1",
    "mux2": "sg13g2_mux2_1",
    "buf_4": "sg13g2_buf_4"
  },
  "taps": {
    "_30986_": "haddr[11:6] is not 0",
    "_30985_": "haddr[5:4] is not 0",
    "_30972_": "haddr[3:2] is not 0",
    "_30960_": "no word write is selected",
    "_30987_": "word address 0"
  },
  "gates": [
    {"output": "rev2_high_zero", "kind": "nor2", "inputs": {"A": "_30986_", "B": "_30985_"}},
    {"output": "rev2_bad_write", "kind": "a21oi", "inputs": {"A1": "_30972_", "A2": "rev2_high_zero", "B1": "_30960_"}},
    {"output": "rev2_error_start_n", "kind": "nor2", "inputs": {"A": "@u_ahb_regs.hreadyout$_DFF_PN1_/D", "B": "rev2_bad_write"}},
    {"output": "rev2_error_start", "kind": "inv_2", "inputs": {"A": "rev2_error_start_n"}},
    {"output": "rev2_response_n", "kind": "nor2", "inputs": {"A": "@u_ahb_regs.hresp$_DFF_PN0_/D", "B": "rev2_bad_write"}},
    {"output": "rev2_response", "kind": "inv_2", "inputs": {"A": "rev2_response_n"}},
    {"output": "rev2_read_data0_old_n", "kind": "inv_2", "inputs": {"A": "@u_ahb_regs.hrdata\\[0\\]$_DFF_PN0_/D"}},
    {"output": "rev2_read_data0", "kind": "nor2", "inputs": {"A": "rev2_read_data0_old_n", "B": "_30987_"}},
    {"output": "rev2_read_data1_n", "kind": "a21oi", "inputs": {"A1": "@u_ahb_regs.hrdata\\[0\\]$_DFF_PN0_/D", "A2": "_30987_", "B1": "@u_ahb_regs.hrdata\\[1\\]$_DFF_PN0_/D"}},
    {"output": "rev2_read_data1", "kind": "inv_2", "inputs": {"A": "rev2_read_data1_n"}}
  ],
  "pins": {
    "u_ahb_regs.hreadyout$_DFF_PN1_/D": "rev2_error_start",
    "u_ahb_regs.hresp$_DFF_PN0_/D": "rev2_response",
    "u_ahb_regs.hrdata\\[0\\]$_DFF_PN0_/D": "rev2_read_data0",
    "u_ahb_regs.hrdata\\[1\\]$_DFF_PN0_/D": "rev2_read_data1"
  }
}
