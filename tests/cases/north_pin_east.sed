# a trigger primitive pin back at its place on the east edge of the base
/- tp_data\[7\] + NET/,/FIXED\|PLACED/s/\(FIXED\|PLACED\) ( [0-9-]* [0-9-]* )/PLACED ( 1430040 2066820 )/
