# the two input buffers of chains 3 and 15 trade places, so chain 3 feeds
# the ring_clk chain and the other way round
s/\.A(scan_in\[3\])/.A(scan_in_swapped)/
s/\.A(scan_in\[15\])/.A(scan_in[3])/
s/\.A(scan_in_swapped)/.A(scan_in[15])/
