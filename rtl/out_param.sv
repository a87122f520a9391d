// Output bias and scale memory

module out_param #(
  parameter int TAG_BITS = 3
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                rst,

  input  logic                op_wr_en,
  input  logic [5:0]          op_wr_addr,
  input  logic [63:0]         op_wr_data,

  input  logic                read,
  input  logic [5:0]          read_addr,
  input  logic [TAG_BITS-1:0] read_tag,

  output logic                data_valid,
  output logic [TAG_BITS-1:0] data_tag,
  output logic [47:0]         data
);

  // Register the macro inputs
  logic                enable_q;
  logic                write_q;
  logic                read_q;
  logic [5:0]          addr_q;
  logic [63:0]         wdata_q;
  logic [TAG_BITS-1:0] tag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
      read_q   <= 1'b0;
    end else begin
      enable_q <= op_wr_en || read;
      write_q  <= op_wr_en;
      read_q   <= read && !op_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    addr_q  <= op_wr_en ? op_wr_addr : read_addr;
    wdata_q <= op_wr_data;
    tag_q   <= read_tag;
  end

  // Macro, one output channel a word
  logic [63:0] rdata;

  sram_128x64 u_sram (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (enable_q),
    .we    (write_q),
    .addr  ({1'b0, addr_q}),
    .wdata (wdata_q),
    .rdata (rdata)
  );

  // Register the read word, whose bits 63:48 hold no field
  logic                read_d;
  logic [TAG_BITS-1:0] tag_d;
  logic [15:0]         unused_field;

  assign unused_field = rdata[63:48];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_d     <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_d     <= read_q;
      data_valid <= read_d;
    end
  end

  always_ff @(posedge clk) begin
    tag_d    <= tag_q;
    data_tag <= tag_d;
    if (read_d)
      data <= rdata[47:0];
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
  write_during_read : assert property (@(posedge clk) disable iff (!checks_armed || rst) !(op_wr_en && read));

endmodule
