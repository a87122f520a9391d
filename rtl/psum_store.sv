// Partial-sum store

module psum_store (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            rst,

  input  logic            read,
  input  logic [6:0]      read_addr,
  output logic [1:0][63:0] read_data,

  input  logic            write,
  input  logic [6:0]      write_addr,
  input  logic [1:0][63:0] write_data
);

  // Register the macro inputs
  logic             read_q;
  logic [6:0]       read_addr_q;
  logic             write_q;
  logic [6:0]       write_addr_q;
  logic [1:0][63:0] write_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q  <= 1'b0;
      write_q <= 1'b0;
    end else begin
      read_q  <= read;
      write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q  <= read_addr;
    write_addr_q <= write_addr;
    write_data_q <= write_data;
  end

  // Macros, positions 0 to 3 and 4 to 7
  logic [1:0][63:0] rdata;

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    sram_128x64_1r1w u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .read_en    (read_q),
      .read_addr  (read_addr_q),
      .read_data  (rdata[macro]),
      .write_en   (write_q),
      .write_addr (write_addr_q),
      .write_data (write_data_q[macro]),
      .write_mask ({64{1'b1}})
    );
  end

  // Register the read word
  logic read_d;

  always_ff @(posedge clk) begin
    if (rst)
      read_d <= 1'b0;
    else
      read_d <= read_q;
  end

  always_ff @(posedge clk) begin
    if (read_d)
      read_data <= rdata;
  end

endmodule
