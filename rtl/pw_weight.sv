// Pointwise weight memories

module pw_weight #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        rst,

  input  logic                        pw_wr_en,
  input  logic [1:0]                  pw_wr_macro,
  input  logic [7:0]                  pw_wr_addr,
  input  logic [127:0]                pw_wr_data,

  input  logic                        read,
  input  logic [$clog2(64/LANES)-1:0] read_group,
  input  logic [7:0]                  read_channel,
  output logic [LANES-1:0][7:0]       weight
);

  localparam int CHUNK_BITS = $clog2(16 / LANES);

  // Register the macro inputs
  logic [3:0]            enable_q;
  logic                  write_q;
  logic [7:0]            addr_q;
  logic [127:0]          wdata_q;
  logic                  read_q;
  logic [1:0]            macro_q;
  logic [CHUNK_BITS-1:0] chunk_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= '0;
      write_q  <= 1'b0;
      read_q   <= 1'b0;
    end else begin
      write_q <= pw_wr_en;
      read_q  <= read && !pw_wr_en;
      for (int macro = 0; macro < 4; macro++) begin
        if (pw_wr_en)
          enable_q[macro] <= (pw_wr_macro == 2'(macro));
        else
          enable_q[macro] <= read && (read_group[CHUNK_BITS+1:CHUNK_BITS] == 2'(macro));
      end
    end
  end

  always_ff @(posedge clk) begin
    addr_q  <= pw_wr_en ? pw_wr_addr : read_channel;
    wdata_q <= pw_wr_data;
    macro_q <= read_group[CHUNK_BITS+1:CHUNK_BITS];
    chunk_q <= read_group[CHUNK_BITS-1:0];
  end

  // Macros, one for each 16 output channels
  logic [3:0][127:0] rdata;

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    sram_256x128 u_sram (
      .clk   (clk),
      .scan_en (scan_en),
      .ce    (enable_q[macro]),
      .we    (write_q),
      .addr  (addr_q),
      .wdata (wdata_q),
      .rdata (rdata[macro])
    );
  end

  // Select the group's weights from the read word
  logic                  read_d;
  logic [1:0]            macro_d;
  logic [CHUNK_BITS-1:0] chunk_d;
  logic [127:0]          word;

  always_ff @(posedge clk) begin
    if (rst)
      read_d <= 1'b0;
    else
      read_d <= read_q;
  end

  always_ff @(posedge clk) begin
    macro_d <= macro_q;
    chunk_d <= chunk_q;
  end

  assign word = rdata[macro_d];

  always_ff @(posedge clk) begin
    if (read_d)
      weight <= word[chunk_d * LANES * 8 +: LANES * 8];
  end

  // Arm the checks at the first reset, since state before it is arbitrary
  // The flag feeds only assertions, so synthesis drops it and its start value matters to simulation alone.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst)
      checks_armed <= 1'b1;
  end

  // Check that configuration never meets a read
  write_during_read : assert property (@(posedge clk) disable iff (!checks_armed || rst) !(pw_wr_en && read));

endmodule
