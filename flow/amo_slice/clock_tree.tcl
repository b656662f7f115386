# Clock wires are estimated with M5's resistance (19 ohm/um) in place of the
# platform's 51 ohm/um, because the tree is routed on M4 to M6.
set_wire_rc -clock -layer M5

# buffers
set_cts_config -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L
