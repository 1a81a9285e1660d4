// ============================================================================
// ciip_rate_chain.sv  Rice parameter walk over eight scan positions
// ============================================================================

module ciip_rate_chain (
  input  logic [7:0][7:0] level,
  input  logic [4:0]      rice_in,
  output logic [7:0][7:0] quotient,
  output logic [7:0][2:0] fixed,
  output logic [4:0]      rice_out
);

  // The Rice parameter is one-hot (bit k set for k = 0..4). level[7] is
  // walked first. Positions 3 to 0 are walked from all five start values
  // while positions 7 to 4 run, and the real start then selects, which
  // halves the depth of the chain.
  function automatic logic [4:0] rice_step(input logic [4:0] rice, input logic [7:0] value);
    logic [3:0] above;
    above = {value > 8'd24, value > 8'd12, value > 8'd6, value > 8'd3};
    return {rice[4] | (rice[3] & above[3]),
            (rice[3] & ~above[3]) | (rice[2] & above[2]),
            (rice[2] & ~above[2]) | (rice[1] & above[1]),
            (rice[1] & ~above[1]) | (rice[0] & above[0]),
            rice[0] & ~above[0]};
  endfunction

  logic [4:0] upper_used [8];
  logic [4:0] lower_used [4];
  logic [4:0] rice_used  [8];
  logic [4:0] rice_middle;
  logic [4:0] guess_used [5][4];
  logic [4:0] guess_out  [5];
  logic [4:0] rice;
  logic [7:0] remainder;

  // Upper half
  always_comb begin
    upper_used[7] = rice_in;
    for (int pos = 6; pos >= 4; pos--) begin
      upper_used[pos] = rice_step(upper_used[pos + 1], level[pos + 1]);
    end
    rice_middle = rice_step(upper_used[4], level[4]);
  end

  // Lower half from every start value
  always_comb begin
    for (int start = 0; start < 5; start++) begin
      guess_used[start][3] = 5'(1 << start);
      for (int pos = 2; pos >= 0; pos--) begin
        guess_used[start][pos] = rice_step(guess_used[start][pos + 1], level[pos + 1]);
      end
      guess_out[start] = rice_step(guess_used[start][0], level[0]);
    end
  end

  // Selection by the real start
  always_comb begin
    rice_out = '0;
    for (int pos = 0; pos < 4; pos++) begin
      lower_used[pos] = '0;
    end
    for (int start = 0; start < 5; start++) begin
      for (int pos = 0; pos < 4; pos++) begin
        lower_used[pos] = lower_used[pos] | ({5{rice_middle[start]}} & guess_used[start][pos]);
      end
      rice_out = rice_out | ({5{rice_middle[start]}} & guess_out[start]);
    end
  end

  always_comb begin
    for (int pos = 0; pos < 4; pos++) begin
      rice_used[pos] = lower_used[pos];
    end
    for (int pos = 4; pos < 8; pos++) begin
      rice_used[pos] = upper_used[pos];
    end
  end

  // Bits of each position at its parameter
  always_comb begin
    for (int pos = 0; pos < 8; pos++) begin
      remainder     = level[pos] - 8'd3;
      rice          = rice_used[pos];
      quotient[pos] = '0;
      fixed[pos]    = '0;
      if (level[pos] >= 8'd3) begin
        for (int k = 0; k < 5; k++) begin
          quotient[pos] = quotient[pos] | ({8{rice[k]}} & (remainder >> k));
          fixed[pos]    = fixed[pos]    | ({3{rice[k]}} & 3'(k + 1));
        end
      end
    end
  end

endmodule
