// ============================================================================
// ciip_skid.sv  Register slice with registered ready
// ============================================================================

module ciip_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Two entries used in turn. A free entry at the write pointer loads every
  // cycle and neither handshake reaches a data enable, which keeps the port
  // valids and readies off the wide load nets.
  logic [WIDTH-1:0] entry [2];
  logic [1:0]       full;
  logic             wr_ptr;
  logic             rd_ptr;
  logic             in_fire;
  logic             out_fire;
  logic [1:0]       count_next;

  assign in_fire    = in_valid & in_ready;
  assign out_fire   = out_valid & out_ready;
  assign out_valid  = full[rd_ptr];
  assign out_data   = entry[rd_ptr];
  assign count_next = 2'(full[0]) + 2'(full[1]) + 2'(in_fire) - 2'(out_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full     <= 2'b00;
      wr_ptr   <= 1'b0;
      rd_ptr   <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (in_fire && wr_ptr == k[0])
          full[k] <= 1'b1;
        else if (out_fire && rd_ptr == k[0])
          full[k] <= 1'b0;
      end
      if (in_fire)
        wr_ptr <= !wr_ptr;
      if (out_fire)
        rd_ptr <= !rd_ptr;
      in_ready <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (!full[k] && wr_ptr == k[0])
        entry[k] <= in_data;
    end
  end

endmodule
