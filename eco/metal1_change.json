{
  "module": "rxdm_metal1_change",
  "inputs": {
    "address": {"registers": [
      "u_host_bridge.core_address[0]", "u_host_bridge.core_address[1]", "u_host_bridge.core_address[2]",
      "u_host_bridge.core_address[3]", "u_host_bridge.core_address[4]", "u_host_bridge.core_address[5]",
      "u_host_bridge.core_address[6]", "u_host_bridge.core_address[7]", "u_host_bridge.core_address[8]",
      "u_host_bridge.core_address[9]", "u_host_bridge.core_address[10]", "u_host_bridge.core_address[11]",
      "u_host_bridge.core_address[12]", "u_host_bridge.core_address[13]", "u_host_bridge.core_address[14]",
      "u_host_bridge.core_address[15]"]},
    "request": {"register": "u_host_bridge.core_req"},
    "write": {"register": "u_host_bridge.core_we"},
    "done": {"register": "u_regs.acc_done"},
    "memory_request": {"register": "u_regs.mem_req"},
    "read_wait": {"register": "u_regs.read_wait"},
    "held_valid": {"register": "u_regs.held_valid"},
    "clear_bit": {"register": "u_host_bridge.core_wdata[4]"},
    "replaced": {"new_register": "u_regs.errors[4]"},
    "read_data_old": {"pins": [
      "u_host_bridge.read_data[0]/D", "u_host_bridge.read_data[1]/D", "u_host_bridge.read_data[4]/D"]}
  },
  "outputs": {
    "read_data_next": {"pins": [
      "u_host_bridge.read_data[0]/D", "u_host_bridge.read_data[1]/D", "u_host_bridge.read_data[4]/D"]},
    "replaced_next": {"new_register": "u_regs.errors[4]", "pin": "D"}
  },
  "new_registers": {
    "u_regs.errors[4]": {"like": "u_regs.errors[3]"}
  }
}
