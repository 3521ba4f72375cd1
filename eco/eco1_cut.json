{
  "registers": [
    "u_core.u_run_control.error_this_turn$_DFFE_PP0P_",
    "u_core.u_run_control.error_last_turn$_DFFE_PP0P_"
  ],
  "select": {
    "index": "u_core.u_run_control.bucket_index[%d]",
    "this": "u_core.u_run_control.error_this_turn",
    "last": "u_core.u_run_control.error_last_turn",
    "old_index": 0,
    "new_index": 128
  },
  "focus": [
    {
      "vector": "u_core.u_run_control.bucket_index[%d]",
      "width": 8,
      "values": [
        0,
        1,
        2,
        126,
        127,
        128,
        129,
        130,
        254,
        255
      ]
    }
  ],
  "max_fanout": 8,
  "buffer": "sg13g2_buf_1"
}
