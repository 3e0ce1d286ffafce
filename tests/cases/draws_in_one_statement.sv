// Draws sharing one statement

module draws_in_one_statement;
  import ste_model_pkg::*;
  import ste_tb_pkg::*;

  ste_random random;
  logic [24:0] profile;
  logic [63:0] mask;
  logic [63:0] pair;

  // draw a profile setting in one call
  function automatic logic [24:0] random_profile();
    return profile_value(random.chance(90), random.chance(50), random.range(0, 7), random.range(0, 7),
                         random.range(0, 511));
  endfunction

  // draw a profile setting through another function
  function automatic logic [24:0] drawn_profile();
    return random_profile();
  endfunction

  initial begin
    random = new(64'd1);
    profile = random_profile();
    mask = random.next64() & random.next64();
    pair = {random.next(), random.next()};
    profile = drawn_profile() | {24'd0, random.chance(50)};
    if (random.chance(50))
      mask = random.next64();
  end
endmodule
