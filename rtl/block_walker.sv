// Block length walker

module block_walker (
  input  logic       clk,

  input  logic       start,
  input  logic [7:0] start_x,
  input  logic [8:0] start_y,
  input  logic [7:0] w_out,
  input  logic [8:0] h_out,
  input  logic [3:0] row_limit,

  output logic       done,
  output logic [3:0] npos,
  output logic [8:0] last_y,
  output logic [7:0] next_x,
  output logic [8:0] next_y
);

  logic [3:0] rows;
  logic       row_end;
  logic       tile_end;

  assign row_end  = (next_x + 8'd1) == w_out;
  assign tile_end = (next_y + 9'd1) == h_out;

  // Take one position a cycle until the block is full or runs out of rows
  always_ff @(posedge clk) begin
    if (start) begin
      done   <= 1'b0;
      npos   <= '0;
      rows   <= 4'd1;
      last_y <= start_y;
      next_x <= start_x;
      next_y <= start_y;
    end else if (!done) begin
      npos   <= npos + 4'd1;
      last_y <= next_y;
      if (row_end) begin
        next_x <= '0;
        next_y <= next_y + 9'd1;
        rows   <= rows + 4'd1;
      end else begin
        next_x <= next_x + 8'd1;
      end
      done <= (npos == 4'd7) || (row_end && (tile_end || (rows == row_limit)));
    end
  end

endmodule
