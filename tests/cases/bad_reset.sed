# the flop behind bt_ready loses its reset, so bt_ready starts unknown and
# stays high for a cycle into a main reset
/\\u_ingest_bt\.ready_q\$_DFF_PP0_ /,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
