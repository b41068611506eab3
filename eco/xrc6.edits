# X-list stream ports whose pins drove a long wire to their first cell, each now taken at the pin
# by spares of the X-list port strip
insert xpos_tlast      spare_xpos_ports_clkinv_1 spare_xpos_ports_inv_1
insert xpos_tdata[59]  spare_xpos_ports_clkbuf_1
insert xpos_tdata[60]  spare_xpos_ports_buf_1
