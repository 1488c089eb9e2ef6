s/ ( spare_g01_nor2_1 A )//
s/^\( *- spare_g01_low_1\) /\1 ( spare_g01_nor2_1 A ) /
