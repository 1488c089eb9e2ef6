s/ ( spare_g26_xnor2_0 A )//
s/^\( *- fix_wp_full\) /\1 ( spare_g26_xnor2_0 A ) /
