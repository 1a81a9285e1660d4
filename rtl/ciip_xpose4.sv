// ============================================================================
// ciip_xpose4.sv  4x4 corner turn, columns in and rows out
// ============================================================================

module ciip_xpose4 (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [1:0]       in_column,
  input  logic [3:0][15:0] in_data,

  output logic             out_valid,
  output logic [1:0]       out_row,
  output logic [3:0][15:0] out_data
);

  // The tile in flight and the one being read share the 16 registers. Writes
  // alternate between column and row orientation from tile to tile, so that
  // each write lands in the cells freed by the read of the same cycle.
  logic [3:0][3:0][15:0] grid;
  logic                  write_mode;
  logic                  read_mode;
  logic                  reading;
  logic [1:0]            read_index;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (write_mode) begin
          grid[in_column][lane] <= in_data[lane];
        end else begin
          grid[lane][in_column] <= in_data[lane];
        end
      end
    end
  end

  // Tile and read sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_mode <= 1'b0;
      read_mode  <= 1'b0;
      reading    <= 1'b0;
      read_index <= '0;
    end else begin
      if (reading) begin
        read_index <= read_index + 2'd1;
        if (read_index == 2'd3) begin
          reading <= 1'b0;
        end
      end
      if (in_valid && in_column == 2'd3) begin
        write_mode <= !write_mode;
        read_mode  <= write_mode;
        reading    <= 1'b1;
        read_index <= '0;
      end
    end
  end

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      out_data[column] = read_mode ? grid[column][read_index] : grid[read_index][column];
    end
  end

  assign out_valid = reading;
  assign out_row   = read_index;

  // A column may only overwrite rows of the previous tile already read
  always_ff @(posedge clk) begin
    if (rst_n && in_valid && reading) begin
      assert (in_column <= read_index);
    end
  end

endmodule
