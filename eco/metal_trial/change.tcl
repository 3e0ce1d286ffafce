# Trial fix on release 1.7

# Move revision bit 3 to its tie-high, for revision 0x0C
move_revision_bit 3 high

# Register bit 1 of the bad command count in Gray code
# The spare XOR of the group beside the counter takes the next values of count bits 0 and 1 from the D pins
# of their flops, and the spare flop of the same group drives bit 31 of status register 6 in place of the
# count's top bit.
connect_pin spare_band_15_xor2 A [pin_net {u_command.bad_commands[0]$_DFFE_PP0P_} D]
connect_pin spare_band_15_xor2 B [pin_net {u_command.bad_commands[1]$_DFFE_PP0P_} D]
create_net bad_count_gray_next
connect_pin spare_band_15_xor2 X bad_count_gray_next
connect_pin spare_band_15_flop0 D bad_count_gray_next
connect_pin _27839_ A1 [pin_net spare_band_15_flop0 Q]
