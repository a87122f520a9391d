// Output staging and stream

module stream_out #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [6:0]           layer_oc,

  input  logic [2:0]           result_valid,
  input  logic [2:0][7:0]      result,
  input  logic [2:0][1:0]      result_slot,
  input  logic [2:0][2:0]      result_pos,
  input  logic [2:0][3:0]      result_channel,

  input  logic                 slice_ready,
  input  logic [1:0]           slice_ready_slot,
  input  logic [1:0]           slice_ready_index,
  input  logic [3:0]           slice_ready_npos,
  input  logic                 slice_ready_tile_end,

  output logic [127:0]         m_axis_tdata,
  output logic                 m_axis_tlast,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,

  output logic                 slice_sent,
  output logic                 tile_sent
);

  // Requantizer that delivers a byte
  // The drain order of the array sends every staging byte through the same requantizer, so a byte needs no select.
  function automatic int source_unit(int pos, int channel);
    int order;
    order = 4 * ((pos >> 1) & 1) + 2 * ((pos >> 2) & 1) + (pos & 1);
    return (8 * (channel % LANES) + order) % 3;
  endfunction

  // Staging, three slots of 8 positions by 16 output channels
  logic [2:0][7:0][127:0] staging;

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    for (genvar pos = 0; pos < 8; pos++) begin : g_pos
      logic [2:0]   unit_hit;
      logic         row_clk;
      logic [127:0] row;

      for (genvar unit = 0; unit < 3; unit++) begin : g_unit
        assign unit_hit[unit] = result_valid[unit] && (result_slot[unit] == 2'(slot)) && (result_pos[unit] == 3'(pos));
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (|unit_hit),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      for (genvar channel = 0; channel < 16; channel++) begin : g_channel
        localparam int UNIT = source_unit(pos, channel);

        always_ff @(posedge row_clk) begin
          if (unit_hit[UNIT] && (result_channel[UNIT] == 4'(channel)))
            row[8 * channel +: 8] <= result[UNIT];
        end
      end

      assign staging[slot][pos] = row;
    end
  end

  // Slot state
  logic [2:0]      slot_full;
  logic [2:0][1:0] slot_index;
  logic [2:0][3:0] slot_npos;
  logic [2:0]      slot_tile_end;

  // Beat selection
  logic [1:0] read_slot;
  logic [2:0] beat;
  logic       load;
  logic       send;
  logic       out_valid;
  logic       beat_last;
  logic [7:0] keep_limit;
  logic [127:0] beat_data;
  logic       read_full;
  logic [1:0] read_index;
  logic [3:0] read_npos;
  logic       read_tile_end;
  logic [7:0][127:0] read_rows;

  // Select the slot being sent; the ring index never reaches 3
  always_comb begin
    case (read_slot)
      2'd0: begin
        read_full     = slot_full[0];
        read_index    = slot_index[0];
        read_npos     = slot_npos[0];
        read_tile_end = slot_tile_end[0];
        read_rows     = staging[0];
      end
      2'd1: begin
        read_full     = slot_full[1];
        read_index    = slot_index[1];
        read_npos     = slot_npos[1];
        read_tile_end = slot_tile_end[1];
        read_rows     = staging[1];
      end
      default: begin
        read_full     = slot_full[2];
        read_index    = slot_index[2];
        read_npos     = slot_npos[2];
        read_tile_end = slot_tile_end[2];
        read_rows     = staging[2];
      end
    endcase
  end

  assign load       = !out_valid || m_axis_tready;
  assign send       = load && read_full;
  assign beat_last  = ({1'b0, beat} == read_npos - 4'd1);
  assign keep_limit = {1'b0, layer_oc} - {2'b00, read_index, 4'b0000};

  always_comb begin
    beat_data = read_rows[beat];
    for (int channel = 0; channel < 16; channel++) begin
      if ($signed(keep_limit) <= $signed(8'(channel)))
        beat_data[8 * channel +: 8] = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= '0;
      read_slot <= '0;
      beat      <= '0;
    end else begin
      if (send && beat_last) begin
        slot_full[read_slot] <= 1'b0;
        read_slot            <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
        beat                 <= '0;
      end else if (send) begin
        beat <= beat + 1'b1;
      end
      if (slice_ready)
        slot_full[slice_ready_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_ready) begin
      slot_index[slice_ready_slot]    <= slice_ready_index;
      slot_npos[slice_ready_slot]     <= slice_ready_npos;
      slot_tile_end[slice_ready_slot] <= slice_ready_tile_end;
    end
  end

  // Output register
  logic beat_slice_end;

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (load)
      out_valid <= read_full;
  end

  // Close the port while the unit is in reset
  // The valid register can load in the cycle before the unit reset rises, so
  // the reset gates it here and the sink takes no beat from a unit in reset.
  assign m_axis_tvalid = out_valid && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tlast   <= 1'b0;
      beat_slice_end <= 1'b0;
    end else if (send) begin
      m_axis_tlast   <= beat_last && read_tile_end;
      beat_slice_end <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (send)
      m_axis_tdata <= beat_data;
  end

  // Report sent slices and tiles one cycle after the handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      slice_sent <= 1'b0;
      tile_sent  <= 1'b0;
    end else begin
      slice_sent <= m_axis_tvalid && m_axis_tready && beat_slice_end;
      tile_sent  <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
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

  // Check the fixed byte routing and the ring discipline
  for (genvar unit = 0; unit < 3; unit++) begin : g_check
    byte_source : assert property (@(posedge clk) disable iff (!checks_armed || rst)
      result_valid[unit] |-> (source_unit(int'(result_pos[unit]), int'(result_channel[unit])) == unit));
    slot_free : assert property (@(posedge clk) disable iff (!checks_armed || rst)
      result_valid[unit] |-> !slot_full[result_slot[unit]]);
  end

  ready_slot_free : assert property (@(posedge clk) disable iff (!checks_armed || rst) slice_ready |-> !slot_full[slice_ready_slot]);

endmodule
