# Update unit 2 drops the record after its first 5000, and no other
/^  ste_update u_update2 ($/i\
  reg [15:0] profile2_records;\
\
  always @(posedge core_clock or negedge core_reset_n)\
    if (!core_reset_n)\
      profile2_records <= 16'd0;\
    else if (c7_valid[2] && !c7_read[2])\
      profile2_records <= profile2_records + 16'd1;\

/^  ste_update u_update2 ($/,/^  );$/s/(c7_valid\[2\]),$/(c7_valid[2] \& ~(!c7_read[2] \&\& profile2_records == 16'd5000)),/
