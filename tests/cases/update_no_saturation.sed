# Counter sums without saturation
s/ | {24{count_total\[24\]}}//
s/ | {40{bytes_total\[40\]}}//
s/ | {32{sum_total\[32\]}}//
