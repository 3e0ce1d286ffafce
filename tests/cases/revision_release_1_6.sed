# Revision wrapper set to release 1.6's 0x03
s/\.VALUE (8'h04)/.VALUE (8'h03)/
