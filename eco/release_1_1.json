{
  "base": "release 1.0",
  "release": "1.1",
  "entry": {
    "source": "eco/read_entry.sv",
    "top": "eco_read_entry",
    "inputs": {
      "old_data[0]": ["net", "u_config.ack_data[0]$_DFFE_PP_", "D"],
      "old_data[1]": ["net", "u_config.ack_data[1]$_DFFE_PP_", "D"],
      "old_data[2]": ["net", "u_config.ack_data[2]$_DFFE_PP_", "D"],
      "old_data[3]": ["net", "u_config.ack_data[3]$_DFFE_PP_", "D"],
      "old_data[4]": ["net", "u_config.ack_data[4]$_DFFE_PP_", "D"],
      "old_data[5]": ["net", "u_config.ack_data[5]$_DFFE_PP_", "D"],
      "old_data[6]": ["net", "u_config.ack_data[6]$_DFFE_PP_", "D"],
      "old_data[7]": ["net", "u_config.ack_data[7]$_DFFE_PP_", "D"],
      "old_data[8]": ["net", "u_config.ack_data[8]$_DFFE_PP_", "D"],
      "landed_n": ["net", "u_config.request_landed$_DFF_P_", "QN"],
      "write_n": ["net", "u_config.request_write$_DFFE_PP_", "QN"],
      "address_n[0]": ["net", "u_config.request_address[0]$_DFFE_PP_", "QN"],
      "address_n[1]": ["net", "u_config.request_address[1]$_DFFE_PP_", "QN"],
      "address_n[2]": ["net", "u_config.request_address[2]$_DFFE_PP_", "QN"],
      "address_n[3]": ["net", "u_config.request_address[3]$_DFFE_PP_", "QN"],
      "address_n[4]": ["net", "u_config.request_address[4]$_DFFE_PP_", "QN"],
      "address_n[5]": ["net", "u_config.request_address[5]$_DFFE_PP_", "QN"],
      "address_n[6]": ["net", "u_config.request_address[6]$_DFFE_PP_", "QN"],
      "address_n[7]": ["net", "u_config.request_address[7]$_DFFE_PP_", "QN"],
      "address_n[8]": ["net", "u_config.request_address[8]$_DFFE_PP_", "QN"],
      "address_n[9]": ["net", "u_config.request_address[9]$_DFFE_PP_", "QN"],
      "address_n[10]": ["net", "u_config.request_address[10]$_DFFE_PP_", "QN"],
      "address_n[11]": ["net", "u_config.request_address[11]$_DFFE_PP_", "QN"],
      "address_n[12]": ["net", "u_config.request_address[12]$_DFFE_PP_", "QN"],
      "address_n[13]": ["net", "u_config.request_address[13]$_DFFE_PP_", "QN"],
      "address_n[14]": ["net", "u_config.request_address[14]$_DFFE_PP_", "QN"],
      "address_n[15]": ["net", "u_config.request_address[15]$_DFFE_PP_", "QN"],
      "lock_losses_n[0]": ["net", "u_config.lock_losses[0]$_DFFE_PP_", "QN"],
      "lock_losses_n[1]": ["net", "u_config.lock_losses[1]$_DFFE_PP_", "QN"],
      "lock_losses_n[2]": ["net", "u_config.lock_losses[2]$_DFFE_PP_", "QN"],
      "lock_losses_n[3]": ["net", "u_config.lock_losses[3]$_DFFE_PP_", "QN"],
      "lock_losses_n[4]": ["net", "u_config.lock_losses[4]$_DFFE_PP_", "QN"],
      "lock_losses_n[5]": ["net", "u_config.lock_losses[5]$_DFFE_PP_", "QN"],
      "lock_losses_n[6]": ["net", "u_config.lock_losses[6]$_DFFE_PP_", "QN"],
      "lock_losses_n[7]": ["net", "u_config.lock_losses[7]$_DFFE_PP_", "QN"]
    },
    "outputs": {
      "new_data[0]": ["u_config.ack_data[0]$_DFFE_PP_", "D"],
      "new_data[1]": ["u_config.ack_data[1]$_DFFE_PP_", "D"],
      "new_data[2]": ["u_config.ack_data[2]$_DFFE_PP_", "D"],
      "new_data[3]": ["u_config.ack_data[3]$_DFFE_PP_", "D"],
      "new_data[4]": ["u_config.ack_data[4]$_DFFE_PP_", "D"],
      "new_data[5]": ["u_config.ack_data[5]$_DFFE_PP_", "D"],
      "new_data[6]": ["u_config.ack_data[6]$_DFFE_PP_", "D"],
      "new_data[7]": ["u_config.ack_data[7]$_DFFE_PP_", "D"],
      "new_data[8]": ["u_config.ack_data[8]$_DFFE_PP_", "D"]
    }
  }
}
