// Pointwise register file

module reg_file #(
  parameter int LANES = 4
) (
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic [LANES-1:0]                       wr_en,
  input  logic [LANES-1:0]                       wr_half,
  input  logic [LANES-1:0][2:0]                  wr_pos,
  input  logic [LANES-1:0][1:0]                  wr_slot,
  input  logic [LANES-1:0][7:0]                  wr_data,
  input  logic [7:0][6+$clog2(LANES)-1:0]        rd_addr,
  output logic [7:0][7:0]                        rd_data
);

  localparam int LANE_BITS  = $clog2(LANES);
  localparam int ENTRY_BITS = 6 + LANE_BITS;
  localparam int ENTRIES    = 1 << ENTRY_BITS;
  localparam int ROW_BYTES  = 32;
  localparam int GROUPS     = ENTRIES / 16;

  logic [ENTRIES-1:0][7:0] entry;

  // Rows of one half and one lane, each behind its own clock gate
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic                      row_write;
      logic                      row_clk;
      logic [ROW_BYTES-1:0][7:0] row;

      assign row_write = wr_en[lane] && (wr_half[lane] == half[0]);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (row_write),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      // Write the addressed byte of the row
      always_ff @(posedge row_clk) begin
        for (int index = 0; index < ROW_BYTES; index++) begin
          if ({wr_pos[lane], wr_slot[lane]} == index[4:0])
            row[index] <= wr_data[lane];
        end
      end

      // Place the row at entries {half, pos, lane, slot}
      for (genvar pos = 0; pos < 8; pos++) begin : g_pos
        for (genvar slot = 0; slot < 4; slot++) begin : g_slot
          assign entry[(((half * 8 + pos) * LANES + lane) * 4) + slot] = row[pos * 4 + slot];
        end
      end
    end
  end

  // Read ports, a 16:1 select inside each group of 16 entries, then a select over the groups
  for (genvar port = 0; port < 8; port++) begin : g_port
    logic [GROUPS-1:0][7:0] group_data;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign group_data[group] = entry[group * 16 + int'(rd_addr[port][3:0])];
    end

    assign rd_data[port] = group_data[rd_addr[port][ENTRY_BITS-1:4]];
  end

  // Check that a write in one cycle is seen on every port in the next
  for (genvar port = 0; port < 8; port++) begin : g_check_port
    for (genvar lane = 0; lane < LANES; lane++) begin : g_check_lane
      write_to_read_latency : assert property (
        @(posedge clk)
        $past(wr_en[lane])
        && (rd_addr[port] == {$past(wr_half[lane]), $past(wr_pos[lane]), LANE_BITS'(lane), $past(wr_slot[lane])})
        |-> (rd_data[port] == $past(wr_data[lane]))
      );
    end
  end

endmodule
