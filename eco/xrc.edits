# no edit: the ports beyond the hand-off's bound (xpos_tdata[59] to [63] and hclk) have no free
# spare nearer their pins than their present first cells
