# a candidate macro turned upright
s/\(- u_cand_fifo\.u_ram0\.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( [0-9-]* [0-9-]* )\) FS ;/\1 W ;/

# a beam-tracker pin moved to the east edge
/- bt_data\[0\] + NET/,/PLACED/s/PLACED ( [0-9-]* \([0-9-]*\) )/PLACED ( 1448280 \1 )/

# the first scan link cut
0,/ SCD )/s/( [^ ]* SCD )//
