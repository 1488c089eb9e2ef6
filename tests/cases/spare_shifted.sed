# deliberate test fault: one spare inverter moved a site east
s/^\( *- spare_g13_inv_0 sg13g2_inv_2 + FIXED ( \)345120 665280 \() FS ;\)$/\1345600 665280 \2/
