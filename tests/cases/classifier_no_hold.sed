# Rule mask taken from every slot, not only from a rule write
s/wire \[63:0\] rule_mask = slot_record\[63:0\] & {64{rule_write}};/wire [63:0] rule_mask = slot_record[63:0];/
