// Depthwise parameter memory

module dw_param #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              rst,
  input  logic              checks_on,

  input  logic              wr_en,
  input  logic [7:0]        wr_addr,
  input  logic [255:0]      wr_data,

  input  logic              request,
  input  logic [7:0]        request_base,
  input  logic              request_set,

  output logic [255:0]      param_word,
  output logic [LANES-1:0]  param_load,
  output logic              param_set
);

  // Read lane k's channel ten plus k cycles after the request, one lane a cycle
  localparam int READ_DELAY = 10;

  logic [READ_DELAY+LANES-2:0] request_delay;
  logic [7:0]                  base;
  logic [LANES-1:0]            read_lane;
  logic                        reading;
  logic [7:0]                  read_addr;

  always_ff @(posedge clk) begin
    if (rst)
      request_delay <= '0;
    else
      request_delay <= {request_delay[READ_DELAY+LANES-3:0], request};
  end

  always_ff @(posedge clk) begin
    if (request) begin
      base      <= request_base;
      param_set <= request_set;
    end
  end

  assign read_lane = request_delay[READ_DELAY+LANES-2:READ_DELAY-1];
  assign reading   = |read_lane;

  always_comb begin
    read_addr = base;
    for (int k = 0; k < LANES; k++)
      if (read_lane[k])
        read_addr = base + 8'(k);
  end

  // Register the macro inputs
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic [255:0] macro_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end else begin
      macro_ce <= wr_en || reading;
      macro_we <= wr_en;
    end
  end

  always_ff @(posedge clk) begin
    macro_addr <= wr_en ? wr_addr : read_addr;
    if (wr_en)
      macro_wdata <= wr_data;
  end

  sram_256x256 u_sram (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  // Register the word and hand it to its lane
  logic [1:0][LANES-1:0] load_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_delay <= '0;
      param_load <= '0;
    end else begin
      load_delay[0] <= wr_en ? '0 : read_lane;
      load_delay[1] <= load_delay[0];
      param_load    <= load_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    if (|load_delay[1])
      param_word <= macro_rdata;
  end

  always_ff @(posedge clk) begin
    if (checks_on && !rst && wr_en)
      assert (!reading) else $error("dw_param: a parameter write meets a lane load");
  end

endmodule
