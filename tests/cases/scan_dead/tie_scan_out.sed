# cut chain 5 from its output and tie the port to 0
s/\(scan_out\[5\]\)/(scan_dead_5)/
/^ *output \[23:0\] scan_out;$/a\
 wire scan_dead_5;\
 assign scan_out[5] = 1'b0;
