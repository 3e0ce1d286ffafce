# Revision wrapper set to release 1.5's 0x02
s/\.VALUE (8'h03)/.VALUE (8'h02)/
