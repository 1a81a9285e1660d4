// ============================================================================
// ciip_dct_tree.sv  Sum of constant products in carry-save form
// ============================================================================

module ciip_dct_tree #(
  parameter int                    SLOTS      = 1,
  parameter int                    IN_W       = 8,
  parameter int                    SUM_W      = 16,
  parameter logic [SLOTS-1:0][6:0] K_WIDE     = '0,
  parameter logic [SLOTS-1:0][6:0] K_SHORT    = '0,
  parameter bit                    WIDE_SPLIT = 1'b0
) (
  input  logic [(WIDE_SPLIT ? SLOTS * 7 + 1 : 1)-1:0] wide,
  input  logic [SLOTS-1:0][IN_W-1:0]                  value,
  input  logic [SLOTS-1:0]                            negate,
  input  logic [SUM_W-1:0]                            offset,
  output logic [SUM_W-1:0]                            sum,
  output logic [SUM_W-1:0]                            carry
);

  // A negated slot adds the ones' complement of its value. The caller puts
  // the missing K per negated slot into offset, together with its rounding.
  //
  // With WIDE_SPLIT the width select comes as one copy per constant bit
  // (index slot * 7 + bit) and one for the sign row (index SLOTS * 7), so
  // that the caller can drive each product row from its own flop.

  function automatic int row_count();
    int count;
    count = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        if (K_WIDE[slot][bit_index] || K_SHORT[slot][bit_index]) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic int row_slot(input int row);
    int count;
    count = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        if (K_WIDE[slot][bit_index] || K_SHORT[slot][bit_index]) begin
          if (count == row) begin
            return slot;
          end
          count++;
        end
      end
    end
    return 0;
  endfunction

  function automatic int row_bit(input int row);
    int count;
    count = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        if (K_WIDE[slot][bit_index] || K_SHORT[slot][bit_index]) begin
          if (count == row) begin
            return bit_index;
          end
          count++;
        end
      end
    end
    return 0;
  endfunction

  localparam int PRODUCT_ROWS = row_count();
  localparam int ROWS         = PRODUCT_ROWS + 2;

  // Each row carries its value with the sign bit inverted, as an unsigned
  // number, and one constant row takes back 2^(IN_W-1) per enabled row. This
  // keeps the sign extensions out of the tree.
  function automatic logic [SUM_W-1:0] sign_offset(input bit use_wide);
    logic [SUM_W-1:0] total;
    total = '0;
    for (int row = 0; row < PRODUCT_ROWS; row++) begin
      if (use_wide ? K_WIDE[row_slot(row)][row_bit(row)] : K_SHORT[row_slot(row)][row_bit(row)]) begin
        total -= SUM_W'(1) << (IN_W - 1 + row_bit(row));
      end
    end
    return total;
  endfunction

  localparam logic [SUM_W-1:0] SIGN_WIDE  = sign_offset(1'b1);
  localparam logic [SUM_W-1:0] SIGN_SHORT = sign_offset(1'b0);

  // Slot values, complemented and with the sign bit inverted
  logic [SLOTS-1:0][IN_W-1:0] biased;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign biased[slot] = (value[slot] ^ {IN_W{negate[slot]}}) ^ {1'b1, {(IN_W - 1){1'b0}}};
  end

  // Shifted rows, one per set bit of either constant
  logic [ROWS-1:0][SUM_W-1:0] rows;

  for (genvar row = 0; row < PRODUCT_ROWS; row++) begin : g_row
    localparam int SLOT      = row_slot(row);
    localparam int BIT_INDEX = row_bit(row);

    logic enable;

    assign enable    = wide[WIDE_SPLIT ? SLOT * 7 + BIT_INDEX : 0] ? K_WIDE[SLOT][BIT_INDEX]
                                                                    : K_SHORT[SLOT][BIT_INDEX];
    assign rows[row] = enable ? SUM_W'(biased[SLOT]) << BIT_INDEX : '0;
  end

  assign rows[PRODUCT_ROWS]     = offset;
  assign rows[PRODUCT_ROWS + 1] = wide[WIDE_SPLIT ? SLOTS * 7 : 0] ? SIGN_WIDE : SIGN_SHORT;

  ciip_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (SUM_W)
  ) u_csa (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
