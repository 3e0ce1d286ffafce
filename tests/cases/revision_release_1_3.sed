# Revision wrapper set to release 1.3's 0x01
s/\.VALUE (8'h02)/.VALUE (8'h01)/
