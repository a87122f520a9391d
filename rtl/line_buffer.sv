// Line buffers and sweep read engine

module line_buffer #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    rst,
  input  logic                    checks_on,

  input  logic [5:0]              layer_words,

  input  logic                    sweep_issue,
  input  logic [7:0]              sweep_address,
  input  logic [4:0]              sweep_word,
  input  logic [3:0]              sweep_npos,
  input  logic [7:0]              sweep_row_left,
  input  logic [7:0]              row_last,
  input  logic [7:3]              slot_step,
  input  logic [1:0]              sweep_row,
  input  logic [2:0]              sweep_byte,
  input  logic                    sweep_set,
  input  logic [1:0]              sweep_slot,
  input  logic                    sweep_half,
  input  logic [3:0][7:3]         sweep_base,

  input  logic                    beat_load,
  input  logic [1:0]              beat_frame,
  input  logic [1:0]              beat_buffer,
  input  logic [7:0]              beat_addr,
  input  logic [127:0]            beat_data,
  output logic [2:0]              hold_empty,

  output logic [LANES-1:0][71:0]  column,
  output logic [2:0]              halo_first,
  output logic [2:0]              halo_second,
  output logic                    main_valid,
  output logic [1:0]              main_frame,
  output logic                    main_start,
  output logic                    main_set,
  output logic [2:0]              main_pos,
  output logic [1:0]              main_slot,
  output logic                    main_half,
  output logic                    main_last
);

  localparam logic [1:0] KIND_MAIN   = 2'd0;
  localparam logic [1:0] KIND_FIRST  = 2'd1;
  localparam logic [1:0] KIND_SECOND = 2'd2;

  // Two sweep engines, so that a sweep can start its halo reads while the previous one ends
  logic                  engine_select;

  always_ff @(posedge clk) begin
    if (rst)
      engine_select <= 1'b0;
    else if (sweep_issue)
      engine_select <= !engine_select;
  end

  logic [1:0][2:0]       engine_read;
  logic [1:0][2:0][1:0]  engine_kind;
  logic [1:0][2:0][7:0]  engine_addr;
  logic [1:0][2:0][1:0]  engine_row;
  logic [1:0][2:0][2:0]  engine_byte;
  logic [1:0]            engine_main;
  logic [1:0][1:0]       engine_main_frame;
  logic [1:0]            engine_main_start;
  logic [1:0][2:0]       engine_main_pos;
  logic [1:0]            engine_main_last;
  logic [1:0]            engine_set;
  logic [1:0][1:0]       engine_slot;
  logic [1:0]            engine_half;
  logic [1:0][3:0][7:3]  engine_base;

  for (genvar e = 0; e < 2; e++) begin : g_engine
    logic              busy;
    logic signed [4:0] position;
    logic [1:0]        phase;
    logic [7:0]        address;
    logic [7:0]        start;
    logic [4:0]        word;
    logic [3:0]        npos;
    logic [7:0]        row_left;
    logic              row_end;
    logic              row_start;
    logic [1:0]        row;
    logic [2:0]        byte_offset;
    logic              set;
    logic [1:0]        slot;
    logic              half;
    logic [3:0][7:3]   base;

    // Load a sweep and step through its positions and frames
    always_ff @(posedge clk) begin
      if (rst) begin
        busy <= 1'b0;
      end else if (sweep_issue && (engine_select == e[0])) begin
        busy <= 1'b1;
      end else if (busy && (position == $signed({1'b0, npos}) - 5'sd1) && (phase == 2'd2)) begin
        busy <= 1'b0;
      end
    end

    logic [7:0] next_address;
    logic       next_is_break;

    assign next_is_break = (position >= 0) && row_end;

    always_comb begin
      if (position < 0)
        next_address = start;
      else if (next_is_break)
        next_address = 8'(word);
      else
        next_address = address + 8'(layer_words);
    end

    // Start a block of fewer than eight positions late, so that its reads
    // end, and the fill that it belongs to ends, as for eight positions.
    // Blocks of 8 and 7 positions in turn then keep the lanes and the array
    // in step, where an early fill would hold the next sweeps back.
    always_ff @(posedge clk) begin
      if (sweep_issue && (engine_select == e[0])) begin
        position       <= $signed(5'(sweep_npos)) - 5'sd9;
        phase          <= 2'd1;
        start          <= sweep_address;
        word           <= sweep_word;
        npos           <= sweep_npos;
        row_left       <= sweep_row_left;
        row_end        <= (sweep_row_left == '0);
        row_start      <= 1'b0;
        row            <= sweep_row;
        byte_offset    <= sweep_byte;
        set            <= sweep_set;
        slot           <= sweep_slot;
        half           <= sweep_half;
        base           <= sweep_base;
      end else if (busy) begin
        if (phase == 2'd2) begin
          phase    <= 2'd0;
          position <= position + 5'sd1;
          address  <= next_address;
          if (position >= 0) begin
            row_start <= row_end;
            if (row_end) begin
              row_left  <= row_last;
              row_end   <= (row_last == '0);
              row       <= row + 2'd1;
              base[row] <= base[row] + slot_step;
            end else begin
              row_left  <= row_left - 8'd1;
              row_end   <= (row_left == 8'd1);
            end
          end
        end else begin
          phase <= phase + 2'd1;
        end
      end
    end

    // Request one read per frame: the main column, or a halo column ahead of a window start
    // A window starts at the block's first position and at every row break.
    // The bases of row R also serve the halo reads of row R + 1, so the
    // engine moves them on only when the position enters the new row.
    logic current_start;
    logic next_start;

    assign current_start = (position == 5'sd0) || ((position > 0) && row_start);
    assign next_start    = (position == -5'sd1) || next_is_break;

    always_comb begin
      for (int f = 0; f < 3; f++) begin
        logic signed [4:0] target;
        logic [7:0]        window_address;
        engine_read[e][f] = 1'b0;
        engine_kind[e][f] = KIND_MAIN;
        engine_addr[e][f] = address + {layer_words, 1'b0};
        engine_row[e][f]  = row;
        engine_byte[e][f] = byte_offset;
        target            = (2'(f) > phase) ? position : position + 5'sd1;
        window_address    = (2'(f) > phase) ? address : next_address;
        if (2'(f) == phase) begin
          engine_read[e][f] = busy && (position >= 0) && (position < $signed({1'b0, npos}));
        end else begin
          engine_read[e][f] = busy && (target >= 0) && (target < $signed({1'b0, npos})) &&
                              ((2'(f) > phase) ? current_start : next_start);
          engine_row[e][f]  = ((2'(f) > phase) || !next_is_break) ? row : row + 2'd1;
          if (2'(f) == ((phase == 2'd2) ? 2'd0 : phase + 2'd1)) begin
            engine_kind[e][f] = KIND_SECOND;
            engine_addr[e][f] = window_address + 8'(layer_words);
          end else begin
            engine_kind[e][f] = KIND_FIRST;
            engine_addr[e][f] = window_address;
          end
        end
      end
    end

    assign engine_main[e]       = busy && (position >= 0) && (position < $signed({1'b0, npos}));
    assign engine_main_frame[e] = phase;
    assign engine_main_start[e] = current_start;
    assign engine_main_pos[e]   = position[2:0];
    assign engine_main_last[e]  = (slot == 2'd3) && (position == $signed({1'b0, npos}) - 5'sd1);
    assign engine_set[e]        = set;
    assign engine_slot[e]       = slot;
    assign engine_half[e]       = half;
    assign engine_base[e]       = base;
  end

  // Merge the two engines; they never read one frame in the same cycle
  // Each memory reads the column word ORed with its own slot base. The two
  // share no bit, and the OR comes ahead of the engine select, so that the
  // path into the address registers gains no carry chain.
  logic [2:0]            request;
  logic [2:0][1:0]       request_kind;
  logic [2:0][3:0][7:0]  request_addr;
  logic [2:0][1:0]       request_row;
  logic [2:0][2:0]       request_byte;

  always_comb begin
    for (int f = 0; f < 3; f++) begin
      request[f]      = engine_read[0][f] || engine_read[1][f];
      request_kind[f] = engine_read[1][f] ? engine_kind[1][f] : engine_kind[0][f];
      request_row[f]  = engine_read[1][f] ? engine_row[1][f]  : engine_row[0][f];
      request_byte[f] = engine_read[1][f] ? engine_byte[1][f] : engine_byte[0][f];
      for (int m = 0; m < 4; m++) begin
        if (engine_read[1][f])
          request_addr[f][m] = engine_addr[1][f] | {engine_base[1][m], 3'b000};
        else
          request_addr[f][m] = engine_addr[0][f] | {engine_base[0][m], 3'b000};
      end
    end
  end

  logic       lane_main;
  logic       lane_engine;

  assign lane_main   = engine_main[0] || engine_main[1];
  assign lane_engine = engine_main[1];

  // Hold one beat for each frame until its macro is free
  // A sweep never waits, so a beat's two words go in cycles in which the
  // sweeps do not read the macro that they belong to.
  logic [2:0]            hold_valid;
  logic [2:0]            hold_second;
  logic [2:0][1:0]       hold_buffer;
  logic [2:0][7:0]       hold_addr;
  logic [2:0][127:0]     hold_data;
  logic [2:0]            write_go;

  always_comb begin
    for (int f = 0; f < 3; f++)
      write_go[f] = hold_valid[f] && !(request[f] && (hold_buffer[f] != (request_row[f] + 2'd3)));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid  <= '0;
      hold_second <= '0;
    end else begin
      for (int f = 0; f < 3; f++) begin
        if (beat_load && (beat_frame == 2'(f))) begin
          hold_valid[f]  <= 1'b1;
          hold_second[f] <= 1'b0;
        end else if (write_go[f]) begin
          hold_valid[f]  <= !hold_second[f];
          hold_second[f] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 3; f++) begin
      if (beat_load && (beat_frame == 2'(f))) begin
        hold_buffer[f] <= beat_buffer;
        hold_addr[f]   <= beat_addr;
        hold_data[f]   <= beat_data;
      end
    end
  end

  assign hold_empty = ~hold_valid;

  // Register the macro inputs
  logic [2:0][3:0]       macro_ce;
  logic [2:0][3:0]       macro_we;
  logic [2:0][3:0][7:0]  macro_addr;
  logic [2:0][63:0]      macro_wdata;
  logic [2:0][3:0][63:0] macro_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= '0;
      macro_we <= '0;
    end else begin
      for (int f = 0; f < 3; f++) begin
        for (int m = 0; m < 4; m++) begin
          logic reading;
          logic writing;
          reading        = request[f] && (2'(m) != (request_row[f] + 2'd3));
          writing        = write_go[f] && (hold_buffer[f] == 2'(m));
          macro_ce[f][m] <= reading || writing;
          macro_we[f][m] <= writing;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 3; f++) begin
      for (int m = 0; m < 4; m++) begin
        if (write_go[f] && (hold_buffer[f] == 2'(m)))
          macro_addr[f][m] <= {hold_addr[f][7:1], hold_second[f]};
        else
          macro_addr[f][m] <= request_addr[f][m];
      end
      if (write_go[f])
        macro_wdata[f] <= hold_second[f] ? hold_data[f][127:64] : hold_data[f][63:0];
    end
  end

  for (genvar f = 0; f < 3; f++) begin : g_frame
    for (genvar m = 0; m < 4; m++) begin : g_row
      sram_256x64 u_sram (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (macro_ce[f][m]),
        .we    (macro_we[f][m]),
        .addr  (macro_addr[f][m]),
        .wdata (macro_wdata[f]),
        .rdata (macro_rdata[f][m])
      );
    end
  end

  // Carry the read context to the data and to the lanes
  logic [0:0][2:0][1:0] row_delay;
  logic [0:0][2:0][2:0] byte_delay;
  logic [2:0][2:0]      request_delay;
  logic [2:0][2:0][1:0] kind_delay;

  always_ff @(posedge clk) begin
    row_delay[0]  <= request_row;
    byte_delay[0] <= request_byte;
    kind_delay[0] <= request_kind;
    kind_delay[1] <= kind_delay[0];
    kind_delay[2] <= kind_delay[1];
  end

  always_ff @(posedge clk) begin
    if (rst)
      request_delay <= '0;
    else begin
      request_delay[0] <= request;
      request_delay[1] <= request_delay[0];
      request_delay[2] <= request_delay[1];
    end
  end

  // Work out the row and byte indexes while the macros are read
  logic [2:0][2:0][1:0]       row_select;
  logic [2:0][LANES-1:0][2:0] byte_select;

  always_ff @(posedge clk) begin
    for (int f = 0; f < 3; f++) begin
      for (int r = 0; r < 3; r++)
        row_select[f][r] <= row_delay[0][f] + 2'(r);
      for (int k = 0; k < LANES; k++)
        byte_select[f][k] <= byte_delay[0][f] + 3'(k);
    end
  end

  // Select the three window rows and each lane's byte
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int f = 0; f < 3; f++) begin
        for (int r = 0; r < 3; r++) begin
          logic [63:0] word;
          word = macro_rdata[f][row_select[f][r]];
          column[k][24*f+8*r +: 8] <= word[8*byte_select[f][k] +: 8];
        end
      end
    end
  end

  always_comb begin
    for (int f = 0; f < 3; f++) begin
      halo_first[f]  = request_delay[2][f] && (kind_delay[2][f] == KIND_FIRST);
      halo_second[f] = request_delay[2][f] && (kind_delay[2][f] == KIND_SECOND);
    end
  end

  // Delay the main-read tags by the read latency
  logic [2:0]       main_valid_delay;
  logic [2:0][10:0] main_tag_delay;
  logic [10:0]      main_tag;

  assign main_tag = {engine_main_last[lane_engine], engine_half[lane_engine], engine_slot[lane_engine],
                     engine_main_pos[lane_engine], engine_set[lane_engine], engine_main_start[lane_engine],
                     engine_main_frame[lane_engine]};

  always_ff @(posedge clk) begin
    if (rst)
      main_valid_delay <= '0;
    else
      main_valid_delay <= {main_valid_delay[1:0], lane_main};
  end

  always_ff @(posedge clk) begin
    main_tag_delay[0] <= main_tag;
    main_tag_delay[1] <= main_tag_delay[0];
    main_tag_delay[2] <= main_tag_delay[1];
  end

  assign main_valid = main_valid_delay[2];
  assign main_frame = main_tag_delay[2][1:0];
  assign main_start = main_tag_delay[2][2];
  assign main_set   = main_tag_delay[2][3];
  assign main_pos   = main_tag_delay[2][6:4];
  assign main_slot  = main_tag_delay[2][8:7];
  assign main_half  = main_tag_delay[2][9];
  assign main_last  = main_tag_delay[2][10];

  // Check that a beat is only loaded into an empty holding register
  always_ff @(posedge clk) begin
    if (checks_on && !rst && beat_load)
      assert (!hold_valid[beat_frame] && (beat_frame != 2'd3) && !beat_addr[0])
        else $error("line_buffer: beat loaded into a busy holding register");
  end

endmodule
