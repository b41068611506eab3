# X-list stream ports whose pins drive 560 to 640 um of wire to their first cell, mostly on met2;
# no free spare lies nearer the pins than that cell, so their nets are routed again on met3 and
# met4, whose resistance is a fifth of met2's
layers xpos_tdata[59] met3 met4
layers xpos_tdata[60] met3 met4
layers xpos_tdata[61] met3 met4
layers xpos_tdata[62] met3 met4
layers xpos_tdata[63] met3 met4
