// Block without its end

module draws_unbalanced;
  import ste_tb_pkg::*;

  ste_random random;
  int value;

  initial begin
    random = new(64'd1);
    value = random.range(0, 7);
    if (value > 3) begin
      value = value + random.range(0, 7);
  end
endmodule
