// Register file read check, write's own cycle

module reg_file_read_check #(
  parameter int LANES = 4
) (
  input logic                              clk,
  input logic                              scan_en,
  input logic [LANES-1:0]                  wr_en,
  input logic [LANES-1:0]                  wr_half,
  input logic [LANES-1:0][2:0]             wr_pos,
  input logic [LANES-1:0][1:0]             wr_slot,
  input logic [LANES-1:0][7:0]             wr_data,
  input logic [7:0][6+$clog2(LANES)-1:0]   rd_addr,
  input logic [7:0][7:0]                   rd_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANE_BITS  = $clog2(LANES);
  localparam int ENTRY_BITS = 6 + LANE_BITS;
  localparam int ENTRIES    = 1 << ENTRY_BITS;

  // Copy of every entry whose byte is known, from a write or from a read in a cycle without a write to it
  logic [7:0] shadow [ENTRIES];
  bit         known  [ENTRIES];
  longint     own_cycle_reads = 0;

  function automatic logic [ENTRY_BITS-1:0] write_entry(int lane);
    return {wr_half[lane], wr_pos[lane], LANE_BITS'(lane), wr_slot[lane]};
  endfunction

  function automatic bit written_now(logic [ENTRY_BITS-1:0] entry);
    for (int lane = 0; lane < LANES; lane++)
      if (wr_en[lane] !== 1'b0 && write_entry(lane) === entry)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    // Check that a port reading an entry in its write cycle returns the old byte
    for (int lane = 0; lane < LANES; lane++)
      if (wr_en[lane] === 1'b1)
        for (int port = 0; port < 8; port++)
          if (rd_addr[port] === write_entry(lane) && known[write_entry(lane)]) begin
            own_cycle_reads++;
            if (rd_data[port] !== shadow[write_entry(lane)])
              $error("register file %m: port %0d reads entry %0h in the cycle that lane %0d writes it and returns %02h, the old byte is %02h",
                     port, write_entry(lane), lane, rd_data[port], shadow[write_entry(lane)]);
          end

    // Note the bytes that the other ports read
    for (int port = 0; port < 8; port++)
      if (^rd_addr[port] !== 1'bx && !written_now(rd_addr[port])) begin
        shadow[rd_addr[port]] = rd_data[port];
        known[rd_addr[port]]  = 1'b1;
      end

    // Take the writes at the end of the cycle
    // A shift or an unknown enable can write any entry, so the copy is dropped then.
    if (scan_en !== 1'b0 || ^wr_en === 1'bx) begin
      foreach (known[entry])
        known[entry] = 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        if (wr_en[lane] && ^write_entry(lane) !== 1'bx) begin
          shadow[write_entry(lane)] = wr_data[lane];
          known[write_entry(lane)]  = 1'b1;
        end
    end
  end

  final
    $display("register file: %0d reads of an entry in the cycle of its write checked", own_cycle_reads);

endmodule

// Attach to the register file, which is a module of its own in RTL builds only
bind reg_file reg_file_read_check #(.LANES(LANES)) u_read_check (.*);
