// Puccoon-DSC top

module puccoon_dsc #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic         status_busy,
  output logic         status_error
);

  localparam int ENTRY_BITS = 6 + $clog2(LANES);
  localparam int GROUP_BITS = $clog2(64 / LANES);
  localparam int LANE_BITS  = $clog2(LANES);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Register the reset pin, then once for each unit
  logic rst_pin_q;

  always_ff @(posedge clk)
    rst_pin_q <= rst_n;

  logic             rst_stream_in;
  logic             rst_sequencer;
  logic             rst_line_buffer;
  logic             rst_dw_param;
  logic [LANES-1:0] rst_lane;
  logic             rst_pw_array;
  logic             rst_pw_weight;
  logic             rst_psum_store;
  logic             rst_out_param;
  logic             rst_out_requant;
  logic             rst_stream_out;

  always_ff @(posedge clk) begin
    rst_stream_in   <= !rst_pin_q;
    rst_sequencer   <= !rst_pin_q;
    rst_line_buffer <= !rst_pin_q;
    rst_dw_param    <= !rst_pin_q;
    rst_lane        <= {LANES{!rst_pin_q}};
    rst_pw_array    <= !rst_pin_q;
    rst_pw_weight   <= !rst_pin_q;
    rst_psum_store  <= !rst_pin_q;
    rst_out_param   <= !rst_pin_q;
    rst_out_requant <= !rst_pin_q;
    rst_stream_out  <= !rst_pin_q;
  end

  // Enable the assertions once the reset pin has reached the units, since
  // every register, the reset registers too, starts at a random value.
  logic check_armed;
  logic checks_on;

  always_ff @(posedge clk)
    check_armed <= check_armed || !rst_pin_q;

  assign checks_on = rst_n && check_armed;

  // Input stream and layer registers
  logic [8:0]   layer_e;
  logic [6:0]   layer_oc;
  logic [7:0]   layer_w_in;
  logic [8:0]   layer_h_in;
  logic [5:0]   layer_dw_shift;
  logic [5:0]   layer_pw_shift;
  logic [2:0]   layer_slot_width;

  logic         tile_done;
  logic         tile_start;
  logic [11:0]  release_low;
  logic [11:0]  release_high;
  logic [3:0]   release_half;
  logic         tile_waiting;
  logic         params_written;
  logic [11:0]  written_start;
  logic [11:0]  written_end;
  logic [3:0]   written_groups;

  logic         lb_beat_load;
  logic [1:0]   lb_beat_frame;
  logic [1:0]   lb_beat_buffer;
  logic [7:0]   lb_beat_addr;
  logic [127:0] lb_beat_data;
  logic [2:0]   lb_hold_empty;

  logic         dw_wr_en;
  logic [7:0]   dw_wr_addr;
  logic [255:0] dw_wr_data;

  logic         pw_wr_en;
  logic [1:0]   pw_wr_macro;
  logic [7:0]   pw_wr_addr;
  logic [127:0] pw_wr_data;

  logic         op_wr_en;
  logic [5:0]   op_wr_addr;
  logic [63:0]  op_wr_data;

  assign tile_done = m_axis_tvalid && m_axis_tready && m_axis_tlast;

  stream_in u_stream_in (
    .clk            (clk),
    .rst            (rst_stream_in),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .status_busy    (status_busy),
    .status_error   (status_error),
    .tile_done      (tile_done),
    .release_low    (release_low),
    .release_high   (release_high),
    .release_half   (release_half),
    .tile_waiting   (tile_waiting),
    .tile_start     (tile_start),
    .params_written (params_written),
    .written_start  (written_start),
    .written_end    (written_end),
    .written_groups (written_groups),
    .layer_e        (layer_e),
    .layer_oc       (layer_oc),
    .layer_w_in     (layer_w_in),
    .layer_h_in     (layer_h_in),
    .layer_dw_shift (layer_dw_shift),
    .layer_pw_shift (layer_pw_shift),
    .layer_slot_width (layer_slot_width),
    .lb_beat_load   (lb_beat_load),
    .lb_beat_frame  (lb_beat_frame),
    .lb_beat_buffer (lb_beat_buffer),
    .lb_beat_addr   (lb_beat_addr),
    .lb_beat_data   (lb_beat_data),
    .lb_hold_empty  (lb_hold_empty),
    .dw_wr_en       (dw_wr_en),
    .dw_wr_addr     (dw_wr_addr),
    .dw_wr_data     (dw_wr_data),
    .pw_wr_en       (pw_wr_en),
    .pw_wr_macro    (pw_wr_macro),
    .pw_wr_addr     (pw_wr_addr),
    .pw_wr_data     (pw_wr_data),
    .op_wr_en       (op_wr_en),
    .op_wr_addr     (op_wr_addr),
    .op_wr_data     (op_wr_data)
  );

  // Sequencer
  logic                  sweep_issue;
  logic [7:0]            sweep_address;
  logic [4:0]            sweep_word;
  logic [3:0]            sweep_npos;
  logic [7:0]            sweep_row_left;
  logic [7:0]            row_last;
  logic [7:3]            slot_step;
  logic [1:0]            sweep_row;
  logic [2:0]            sweep_byte;
  logic                  sweep_set;
  logic [1:0]            sweep_slot;
  logic                  sweep_half;
  logic [3:0][7:3]       sweep_base;

  logic                  param_request;
  logic [7:0]            param_base;
  logic                  param_request_set;

  logic                  group_issue;
  logic                  group_half;
  logic [GROUP_BITS-1:0] group_index;
  logic                  group_first;
  logic                  group_last;
  logic [3:0]            group_npos;
  logic                  group_tile_last;
  logic                  slice_sent;
  logic                  tile_sent;

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (clk),
    .rst             (rst_sequencer),
    .checks_on       (checks_on),
    .layer_e         (layer_e),
    .layer_oc        (layer_oc),
    .layer_w_in      (layer_w_in),
    .layer_h_in      (layer_h_in),
    .layer_slot_width (layer_slot_width),
    .tile_start      (tile_start),
    .params_written  (params_written),
    .tile_waiting    (tile_waiting),
    .written_start   (written_start),
    .written_end     (written_end),
    .written_groups  (written_groups),
    .release_low     (release_low),
    .release_high    (release_high),
    .release_half    (release_half),
    .sweep_issue     (sweep_issue),
    .sweep_address   (sweep_address),
    .sweep_word      (sweep_word),
    .sweep_npos      (sweep_npos),
    .sweep_row_left  (sweep_row_left),
    .row_last        (row_last),
    .slot_step       (slot_step),
    .sweep_row       (sweep_row),
    .sweep_byte      (sweep_byte),
    .sweep_set       (sweep_set),
    .sweep_slot      (sweep_slot),
    .sweep_half      (sweep_half),
    .sweep_base      (sweep_base),
    .param_request   (param_request),
    .param_base      (param_base),
    .param_set       (param_request_set),
    .group_issue     (group_issue),
    .group_half      (group_half),
    .group_index     (group_index),
    .group_first     (group_first),
    .group_last      (group_last),
    .group_npos      (group_npos),
    .group_tile_last (group_tile_last),
    .slice_sent      (slice_sent)
  );

  // Line buffers
  logic [LANES-1:0][71:0] column;
  logic [2:0]             halo_first;
  logic [2:0]             halo_second;
  logic                   main_valid;
  logic [1:0]             main_frame;
  logic                   main_start;
  logic                   main_set;
  logic [2:0]             main_pos;
  logic [1:0]             main_slot;
  logic                   main_half;
  logic                   main_last;

  line_buffer #(
    .LANES (LANES)
  ) u_line_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst           (rst_line_buffer),
    .checks_on     (checks_on),
    .layer_words   (layer_e[8:3]),
    .sweep_issue   (sweep_issue),
    .sweep_address (sweep_address),
    .sweep_word    (sweep_word),
    .sweep_npos    (sweep_npos),
    .sweep_row_left (sweep_row_left),
    .row_last      (row_last),
    .slot_step     (slot_step),
    .sweep_row     (sweep_row),
    .sweep_byte    (sweep_byte),
    .sweep_set     (sweep_set),
    .sweep_slot    (sweep_slot),
    .sweep_half    (sweep_half),
    .sweep_base    (sweep_base),
    .beat_load     (lb_beat_load),
    .beat_frame    (lb_beat_frame),
    .beat_buffer   (lb_beat_buffer),
    .beat_addr     (lb_beat_addr),
    .beat_data     (lb_beat_data),
    .hold_empty    (lb_hold_empty),
    .column        (column),
    .halo_first    (halo_first),
    .halo_second   (halo_second),
    .main_valid    (main_valid),
    .main_frame    (main_frame),
    .main_start    (main_start),
    .main_set      (main_set),
    .main_pos      (main_pos),
    .main_slot     (main_slot),
    .main_half     (main_half),
    .main_last     (main_last)
  );

  // Depthwise parameters
  logic [255:0]     param_word;
  logic [LANES-1:0] param_load;
  logic             param_set;

  dw_param #(
    .LANES (LANES)
  ) u_dw_param (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst          (rst_dw_param),
    .checks_on    (checks_on),
    .wr_en        (dw_wr_en),
    .wr_addr      (dw_wr_addr),
    .wr_data      (dw_wr_data),
    .request      (param_request),
    .request_base (param_base),
    .request_set  (param_request_set),
    .param_word   (param_word),
    .param_load   (param_load),
    .param_set    (param_set)
  );

  // Depthwise lanes
  logic [LANES-1:0]      rf_wr_en;
  logic [LANES-1:0]      rf_wr_half;
  logic [LANES-1:0][2:0] rf_wr_pos;
  logic [LANES-1:0][1:0] rf_wr_slot;
  logic [LANES-1:0][7:0] rf_wr_data;
  logic [LANES-1:0]      rf_wr_last;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    dw_lane #(
      .INDEX (k)
    ) u_dw_lane (
      .clk         (clk),
      .rst         (rst_lane[k]),
      .scan_en     (scan_en),
      .column      (column[k]),
      .halo_first  (halo_first),
      .halo_second (halo_second),
      .main_valid  (main_valid),
      .main_frame  (main_frame),
      .main_start  (main_start),
      .main_set    (main_set),
      .main_pos    (main_pos),
      .main_slot   (main_slot),
      .main_half   (main_half),
      .main_last   (main_last),
      .param_load  (param_load[k]),
      .param_set   (param_set),
      .param_word  (param_word),
      .dw_shift    (layer_dw_shift),
      .rf_wr_en    (rf_wr_en[k]),
      .rf_wr_half  (rf_wr_half[k]),
      .rf_wr_pos   (rf_wr_pos[k]),
      .rf_wr_slot  (rf_wr_slot[k]),
      .rf_wr_data  (rf_wr_data[k]),
      .rf_wr_last  (rf_wr_last[k])
    );
  end

  // Register file
  logic [7:0][ENTRY_BITS-1:0] rf_rd_addr;
  logic [7:0][7:0]            rf_rd_data;
  logic                       rf_rd_valid;

  reg_file #(
    .LANES (LANES)
  ) u_reg_file (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (rf_wr_en),
    .wr_half (rf_wr_half),
    .wr_pos  (rf_wr_pos),
    .wr_slot (rf_wr_slot),
    .wr_data (rf_wr_data),
    .rd_addr (rf_rd_addr),
    .rd_data (rf_rd_data)
  );

  // Pointwise array
  logic [7:0][7:0]              operand;
  logic                         operand_valid;
  logic                         weight_read;
  logic [GROUP_BITS-1:0]        weight_group;
  logic [7:0]                   weight_channel;
  logic [LANES-1:0][7:0]        weight;
  logic                         psum_read;
  logic [6:0]                   psum_read_addr;
  logic [1:0][63:0]             psum_read_data;
  logic                         psum_write;
  logic [6:0]                   psum_write_addr;
  logic [1:0][63:0]             psum_write_data;
  logic                         op_read;
  logic [5:0]                   op_read_channel;
  logic [LANE_BITS:0]           op_read_tag;
  logic [2:0]                   drain_valid;
  logic [2:0][31:0]             drain_sum;
  logic [2:0][LANE_BITS-1:0]    drain_lane;
  logic [2:0][2:0]              drain_pos;
  logic                         drain_bank;
  logic [1:0]                   drain_slot;
  logic [3:0]                   drain_channel_base;
  logic                         drain_end;
  logic                         drain_slice_end;
  logic [1:0]                   drain_slice;
  logic [3:0]                   drain_npos;
  logic                         drain_tile_end;

  pw_array #(
    .LANES (LANES)
  ) u_pw_array (
    .clk                (clk),
    .rst                (rst_pw_array),
    .scan_en            (scan_en),
    .layer_oc           (layer_oc),
    .group_issue        (group_issue),
    .group_half         (group_half),
    .group_index        (group_index),
    .group_first        (group_first),
    .group_last         (group_last),
    .group_npos         (group_npos),
    .group_tile_last    (group_tile_last),
    .rf_rd_addr         (rf_rd_addr),
    .rf_rd_valid        (rf_rd_valid),
    .rf_rd_data         (rf_rd_data),
    .operand            (operand),
    .operand_valid      (operand_valid),
    .weight_read        (weight_read),
    .weight_group       (weight_group),
    .weight_channel     (weight_channel),
    .weight             (weight),
    .psum_read          (psum_read),
    .psum_read_addr     (psum_read_addr),
    .psum_read_data     (psum_read_data),
    .psum_write         (psum_write),
    .psum_write_addr    (psum_write_addr),
    .psum_write_data    (psum_write_data),
    .param_read         (op_read),
    .param_channel      (op_read_channel),
    .param_tag          (op_read_tag),
    .drain_valid        (drain_valid),
    .drain_sum          (drain_sum),
    .drain_lane         (drain_lane),
    .drain_pos          (drain_pos),
    .drain_bank         (drain_bank),
    .drain_slot         (drain_slot),
    .drain_channel_base (drain_channel_base),
    .drain_end          (drain_end),
    .drain_slice_end    (drain_slice_end),
    .drain_slice        (drain_slice),
    .drain_npos         (drain_npos),
    .drain_tile_end     (drain_tile_end)
  );

  // Pointwise weights
  pw_weight #(
    .LANES (LANES)
  ) u_pw_weight (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst          (rst_pw_weight),
    .pw_wr_en     (pw_wr_en),
    .pw_wr_macro  (pw_wr_macro),
    .pw_wr_addr   (pw_wr_addr),
    .pw_wr_data   (pw_wr_data),
    .read         (weight_read),
    .read_group   (weight_group),
    .read_channel (weight_channel),
    .weight       (weight)
  );

  // Partial sums
  psum_store u_psum_store (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst        (rst_psum_store),
    .read       (psum_read),
    .read_addr  (psum_read_addr),
    .read_data  (psum_read_data),
    .write      (psum_write),
    .write_addr (psum_write_addr),
    .write_data (psum_write_data)
  );

  // Output bias and scale
  logic                op_valid;
  logic [LANE_BITS:0]  op_tag;
  logic [47:0]         op_data;

  out_param #(
    .TAG_BITS (LANE_BITS + 1)
  ) u_out_param (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst        (rst_out_param),
    .op_wr_en   (op_wr_en),
    .op_wr_addr (op_wr_addr),
    .op_wr_data (op_wr_data),
    .read       (op_read),
    .read_addr  (op_read_channel),
    .read_tag   (op_read_tag),
    .data_valid (op_valid),
    .data_tag   (op_tag),
    .data       (op_data)
  );

  // Output requantizers
  logic [2:0]      result_valid;
  logic [2:0][7:0] result;
  logic [2:0][1:0] result_slot;
  logic [2:0][2:0] result_pos;
  logic [2:0][3:0] result_channel;
  logic            slice_ready;
  logic [1:0]      slice_ready_slot;
  logic [1:0]      slice_ready_index;
  logic [3:0]      slice_ready_npos;
  logic            slice_ready_tile_end;

  out_requant #(
    .LANES (LANES)
  ) u_out_requant (
    .clk                  (clk),
    .rst                  (rst_out_requant),
    .layer_pw_shift       (layer_pw_shift),
    .param_valid          (op_valid),
    .param_tag            (op_tag),
    .param_data           (op_data),
    .drain_valid          (drain_valid),
    .drain_sum            (drain_sum),
    .drain_lane           (drain_lane),
    .drain_pos            (drain_pos),
    .drain_bank           (drain_bank),
    .drain_slot           (drain_slot),
    .drain_channel_base   (drain_channel_base),
    .drain_end            (drain_end),
    .drain_slice_end      (drain_slice_end),
    .drain_slice          (drain_slice),
    .drain_npos           (drain_npos),
    .drain_tile_end       (drain_tile_end),
    .result_valid         (result_valid),
    .result               (result),
    .result_slot          (result_slot),
    .result_pos           (result_pos),
    .result_channel       (result_channel),
    .slice_ready          (slice_ready),
    .slice_ready_slot     (slice_ready_slot),
    .slice_ready_index    (slice_ready_index),
    .slice_ready_npos     (slice_ready_npos),
    .slice_ready_tile_end (slice_ready_tile_end)
  );

  // Output stream
  stream_out #(
    .LANES (LANES)
  ) u_stream_out (
    .clk                  (clk),
    .rst                  (rst_stream_out),
    .scan_en              (scan_en),
    .layer_oc             (layer_oc),
    .result_valid         (result_valid),
    .result               (result),
    .result_slot          (result_slot),
    .result_pos           (result_pos),
    .result_channel       (result_channel),
    .slice_ready          (slice_ready),
    .slice_ready_slot     (slice_ready_slot),
    .slice_ready_index    (slice_ready_index),
    .slice_ready_npos     (slice_ready_npos),
    .slice_ready_tile_end (slice_ready_tile_end),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tlast         (m_axis_tlast),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tready        (m_axis_tready),
    .slice_sent           (slice_sent),
    .tile_sent            (tile_sent)
  );

  // Check that a register-file write is readable on every port in the next cycle
  logic [LANES-1:0]                 written;
  logic [LANES-1:0][ENTRY_BITS-1:0] written_entry;
  logic [LANES-1:0][7:0]            written_data;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      written[k]       <= !rst_lane[k] && rf_wr_en[k];
      written_entry[k] <= {rf_wr_half[k], rf_wr_pos[k], LANE_BITS'(k), rf_wr_slot[k]};
      written_data[k]  <= rf_wr_data[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++)
      for (int p = 0; p < 8; p++)
        if (checks_on && written[k] && (rf_rd_addr[p] == written_entry[k]))
          assert (rf_rd_data[p] == written_data[k])
            else $error("register file: entry %0h written by lane %0d is not read back on port %0d in the next cycle",
                        written_entry[k], k, p);
  end

  // Check that each lane's last result of a half is in the operand register within three cycles
  logic [LANES-1:0]                 swap_pending;
  logic [LANES-1:0][1:0]            swap_age;
  logic [LANES-1:0][ENTRY_BITS-1:0] swap_entry;
  logic [LANES-1:0]                 swap_read;
  logic [LANES-1:0][7:0]            swap_data;
  logic [LANES-1:0]                 swap_check;
  logic [LANES-1:0][2:0]            swap_pos;

  always_comb begin
    for (int k = 0; k < LANES; k++)
      swap_read[k] = swap_pending[k] && rf_rd_valid && (rf_rd_addr[swap_entry[k][ENTRY_BITS-2 -: 3]] == swap_entry[k]);
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (rst_lane[k]) begin
        swap_pending[k] <= 1'b0;
      end else if (rf_wr_en[k] && rf_wr_last[k]) begin
        swap_pending[k] <= 1'b1;
        swap_age[k]     <= 2'd1;
        swap_entry[k]   <= {rf_wr_half[k], rf_wr_pos[k], LANE_BITS'(k), rf_wr_slot[k]};
        swap_data[k]    <= rf_wr_data[k];
      end else if (swap_read[k]) begin
        swap_pending[k] <= 1'b0;
      end else if (swap_pending[k]) begin
        swap_age[k] <= swap_age[k] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      swap_check[k] <= !rst_lane[k] && swap_read[k];
      swap_pos[k]   <= swap_entry[k][ENTRY_BITS-2 -: 3];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (checks_on && swap_check[k])
        assert (operand_valid && (operand[swap_pos[k]] == swap_data[k]))
          else $error("swap latency: lane %0d last result is not the operand of position %0d", k, swap_pos[k]);
      if (checks_on && swap_pending[k] && !swap_read[k])
        assert (swap_age[k] < 2'd2)
          else $error("swap latency: lane %0d last result, entry %0h, not in the operand register within three cycles",
                      k, swap_entry[k]);
    end
  end

  // Check the output side's tile count against the output port
  logic tile_done_q;

  always_ff @(posedge clk) begin
    tile_done_q <= !rst_stream_out && tile_done;
    if (checks_on && !rst_stream_out)
      assert (tile_sent == tile_done_q) else $error("stream_out: tile_sent does not follow the tile's last beat");
  end

endmodule
