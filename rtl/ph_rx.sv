// Phase link receiver

module ph_rx (
  input  logic         ph_clk,
  input  logic         ph_rst_n,
  input  logic [7:0]   ph_data,
  input  logic         ph_frame,
  input  logic         test_mode,
  input  logic         clk,
  input  logic         clk_rx,
  input  logic         rst_n,
  output logic         rx_clk_req,
  output logic [359:0] rx_len_flat,
  output logic         rx_frame_ok,
  output logic         rx_frame_err
);

  localparam logic [1:0]  IDLE       = 2'd0;
  localparam logic [1:0]  FRAME      = 2'd1;
  localparam logic [1:0]  DRAIN      = 2'd2;
  localparam logic [4:0]  LAST_PAIR  = 5'd20;
  localparam logic [1:0]  WORD       = 2'b00;
  localparam logic [1:0]  FIRST_WORD = 2'b01;
  localparam logic [1:0]  END_BAD    = 2'b10;
  localparam logic [1:0]  END_GOOD   = 2'b11;
  localparam logic [31:0] CHECK_SEED = 32'h5A5A_5A5A;

  logic [7:0]  rise_data;
  logic        rise_frame;
  logic [7:0]  fall_data;
  logic        fall_frame;
  logic        last_fall_frame;
  logic [1:0]  state;
  logic [1:0]  state_next;
  logic [4:0]  pair_count;
  logic [15:0] word_high;
  logic [31:0] check_acc;
  logic [31:0] check_word;
  logic [31:0] word;
  logic        frame_start;
  logic        in_frame;
  logic        check_ok;
  logic        dropped;
  logic        push;
  logic [1:0]  push_kind;
  logic [3:0]  wr_bin;
  logic [3:0]  wr_gray;
  logic [3:0]  wr_bin_next;
  logic [3:0]  rd_gray_ph;
  logic        full;
  logic [33:0] fifo [8];
  logic        frame_clk;
  logic [7:0]  fifo_clk;
  logic [3:0]  rd_bin;
  logic [3:0]  rd_gray;
  logic [3:0]  rd_bin_next;
  logic [3:0]  wr_gray_clk;
  logic        pop;
  logic        popped;
  logic        reading;
  logic [33:0] entry;
  logic        entry_last;
  logic        entry_first;
  logic        data_pop;
  logic [3:0]  stage_index;
  logic        accept;
  logic        reject;
  logic [3:0]  word_count;
  logic        primed;
  logic [39:0] length [9];
  logic [31:0] offset [9];
  logic [39:0] candidate [9];
  logic [39:0] unwrap_length;
  logic [31:0] unwrap_offset;
  logic [31:0] unwrap_low;
  logic [32:0] unwrap_step;
  logic [7:0]  unwrap_high;

  // Capture the rising-edge byte in ph_clk
  always_ff @(posedge ph_clk or negedge ph_rst_n) begin
    if (!ph_rst_n)
      rise_frame <= 1'b0;
    else
      rise_frame <= ph_frame;
  end

  always_ff @(posedge ph_clk) begin
    rise_data <= ph_data;
  end

  // Capture the falling-edge byte. Its frame bit resets high so that a
  // frame already running when the reset ends is not taken as a start.
  always_ff @(negedge ph_clk or negedge ph_rst_n) begin
    if (!ph_rst_n)
      fall_frame <= 1'b1;
    else
      fall_frame <= ph_frame;
  end

  always_ff @(negedge ph_clk) begin
    fall_data <= ph_data;
  end

  // Take one byte pair at each rising edge. It holds the bytes of the
  // previous rising edge and of the falling edge after it.
  assign word        = {word_high, rise_data, fall_data};
  assign frame_start = (state == IDLE) & rise_frame & ~last_fall_frame;
  assign in_frame    = (state == FRAME) | frame_start;
  assign check_ok    = (check_acc ^ CHECK_SEED) == check_word;

  // Classify the pair
  always_comb begin
    push       = 1'b0;
    push_kind  = WORD;
    state_next = state;
    if (in_frame) begin
      if (pair_count == LAST_PAIR) begin
        push       = 1'b1;
        push_kind  = (~rise_frame & check_ok & ~dropped) ? END_GOOD : END_BAD;
        state_next = rise_frame ? DRAIN : IDLE;
      end else if (!rise_frame || !fall_frame) begin
        push       = 1'b1;
        push_kind  = END_BAD;
        state_next = (rise_frame | fall_frame) ? DRAIN : IDLE;
      end else begin
        push       = pair_count[0] & (pair_count != 5'd19);
        push_kind  = (pair_count == 5'd1) ? FIRST_WORD : WORD;
        state_next = FRAME;
      end
    end else if (state == DRAIN && !rise_frame && !fall_frame) begin
      state_next = IDLE;
    end
  end

  // Step the frame state
  always_ff @(posedge ph_clk or negedge ph_rst_n) begin
    if (!ph_rst_n) begin
      last_fall_frame <= 1'b1;
      state           <= IDLE;
      pair_count      <= 5'd0;
    end else begin
      last_fall_frame <= fall_frame;
      state           <= state_next;
      if (state_next == FRAME)
        pair_count <= pair_count + 5'd1;
      else
        pair_count <= 5'd0;
    end
  end

  // Stop the assembly registers between frames, because ph_clk keeps
  // running while the link is idle
  icg u_icg_frame (
    .clk     (ph_clk),
    .en      (in_frame),
    .test_en (test_mode),
    .gclk    (frame_clk)
  );

  // Assemble words and the check
  always_ff @(posedge frame_clk) begin
    if (in_frame && !pair_count[0])
      word_high <= {rise_data, fall_data};
    if (in_frame && pair_count == 5'd1)
      check_acc <= word;
    else if (push && !push_kind[1])
      check_acc <= check_acc ^ word;
    if (in_frame && pair_count == 5'd19)
      check_word <= word;
  end

  // Write the FIFO. An entry that finds it full is dropped, and its frame
  // can then only end as bad. The first word is tagged, so that the clk
  // side restarts its count there even when an end was dropped.
  for (genvar row = 0; row < 8; row++) begin : g_fifo_row
    logic        write_row;
    logic [33:0] fifo_word;

    // Clock each FIFO row only for its own write
    assign write_row = push & ~full & (wr_bin[2:0] == 3'(row));

    icg u_icg_row (
      .clk     (ph_clk),
      .en      (write_row),
      .test_en (test_mode),
      .gclk    (fifo_clk[row])
    );

    always_ff @(posedge fifo_clk[row]) begin
      if (write_row)
        fifo_word <= {push_kind, word};
    end

    assign fifo[row] = fifo_word;
  end

  always_ff @(posedge ph_clk or negedge ph_rst_n) begin
    if (!ph_rst_n)
      dropped <= 1'b0;
    else if (frame_start)
      dropped <= 1'b0;
    else if (push && full)
      dropped <= 1'b1;
  end

  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge ph_clk or negedge ph_rst_n) begin
    if (!ph_rst_n) begin
      wr_bin  <= 4'd0;
      wr_gray <= 4'd0;
    end else if (push && !full) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Bring the read pointer into ph_clk
  sync2 #(.WIDTH(4)) u_sync_rd (
    .clk   (ph_clk),
    .rst_n (ph_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_ph)
  );

  assign full = wr_gray == {~rd_gray_ph[3:2], rd_gray_ph[1:0]};

  // Bring the write pointer into clk
  sync2 #(.WIDTH(4)) u_sync_wr (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray),
    .q     (wr_gray_clk)
  );

  // Read one entry a cycle into a clk register, so that every enable
  // behind it starts at a clk register and not at the crossing
  assign pop         = rd_gray != wr_gray_clk;
  assign rd_bin_next = rd_bin + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      popped <= 1'b0;
    else
      popped <= pop;
  end

  // Keep the receiver clock open from a frame's first word until its end
  // entry has been counted. The request holds pop itself, so the edge that
  // takes the first word passes, and the read pointer moves only on edges
  // that pass. The clock is open in reset too, because a simulator that sees
  // no falling reset edge resets a flop only at its clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reading <= 1'b0;
    else if (pop)
      reading <= 1'b1;
    else if (popped && entry_last)
      reading <= 1'b0;
  end

  assign rx_clk_req = pop | reading | ~rst_n;

  always_ff @(posedge clk_rx) begin
    if (pop)
      entry <= fifo[rd_bin[2:0]];
  end

  assign entry_last  = entry[33];
  assign entry_first = entry[33:32] == FIRST_WORD;
  assign data_pop    = popped & ~entry_last;
  assign stage_index = entry_first ? 4'd0 : word_count;
  assign accept      = popped & (entry[33:32] == END_GOOD) & (word_count == 4'd9);
  assign reject      = popped & ((entry_last & ~accept) | (entry_first & (word_count != 4'd0)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
    end else if (pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // Count words, stopping at 10 for a frame with too many. A first word
  // that finds a frame unfinished rejects it.
  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n)
      word_count <= 4'd0;
    else if (popped && entry_last)
      word_count <= 4'd0;
    else if (data_pop && (entry_first || word_count != 4'd10))
      word_count <= stage_index + 4'd1;
  end

  // Pulse the outcome on the ungated clock, because each pulse ends in the
  // cycle after the gate closes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_frame_ok  <= 1'b0;
      rx_frame_err <= 1'b0;
    end else begin
      rx_frame_ok  <= accept;
      rx_frame_err <= reject;
    end
  end

  // Mark the first frame
  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n)
      primed <= 1'b0;
    else if (accept)
      primed <= 1'b1;
  end

  // Unwrap each word as it arrives into a candidate length. Each axis
  // keeps the offset from its phase to the low half of its length, which
  // no later frame changes, so the new low half is the phase plus the
  // offset. The high byte steps by one where the low half wrapped in the
  // direction of the step.
  always_comb begin
    unwrap_length = length[0];
    unwrap_offset = offset[0];
    for (int i = 1; i < 9; i++)
      if (stage_index == 4'(i)) begin
        unwrap_length = length[i];
        unwrap_offset = offset[i];
      end
  end

  assign unwrap_low  = entry[31:0] + unwrap_offset;
  assign unwrap_step = {1'b0, unwrap_low} - {1'b0, unwrap_length[31:0]};
  assign unwrap_high = unwrap_length[39:32] + {{7{unwrap_step[31] & ~unwrap_step[32]}},
                                                unwrap_step[31] ^ unwrap_step[32]};

  // Keep the candidate, or the offset of a first frame
  for (genvar i = 0; i < 9; i++) begin : g_axis
    always_ff @(posedge clk_rx) begin
      if (data_pop && stage_index == 4'(i))
        candidate[i] <= primed ? {unwrap_high, unwrap_low} : {8'd0, 32'd0 - entry[31:0]};
      if (accept && !primed)
        offset[i] <= candidate[i][31:0];
    end

    // Commit every axis in one edge
    always_ff @(posedge clk_rx or negedge rst_n) begin
      if (!rst_n)
        length[i] <= 40'd0;
      else if (accept)
        length[i] <= primed ? candidate[i] : 40'd0;
    end

    assign rx_len_flat[40*i +: 40] = length[i];
  end

endmodule
