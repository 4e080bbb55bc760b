// Position link transmitter

module po_tx (
  input  logic         clk,
  input  logic         clk_po,
  input  logic         rst_n,
  input  logic         po_rst_n,
  input  logic         po_tick,
  input  logic         sync_pulse,
  input  logic         sol_valid,
  input  logic [191:0] sol_pose_flat,
  input  logic [31:0]  sol_status,
  input  logic         rx_frame_err,
  input  logic         seq_overrun,
  input  logic [2:0]   po_delay_setting,
  output logic [2:0]   po_delay_sel,
  output logic         po_clk,
  output logic [7:0]   po_data,
  output logic         po_frame,
  output logic         po_sent,
  output logic [223:0] po_words_flat,
  output logic         po_clk_req
);

  localparam logic [4:0] GAP_SLOT = 5'd28;

  logic         sending;
  logic [4:0]   byte_index;
  logic         queued;
  logic [7:0]   sequence_count;
  logic [7:0]   sequence_now;
  logic         error_seen;
  logic         error_event;
  logic         load;
  logic [191:0] queue_pose;
  logic [10:0]  queue_status;
  logic [191:0] frame_pose;
  logic [7:0]   frame_sequence;
  logic [10:0]  frame_status;
  logic [31:0]  status_word;
  logic [31:0]  frame_word;
  logic [7:0]   frame_byte;

  assign error_event  = rx_frame_err | seq_overrun;
  assign load         = po_tick & ~sending & queued;
  assign sequence_now = sync_pulse ? 8'd0 : sequence_count;

  // Open the framing clock for every event that changes a register behind
  // it, and in reset
  assign po_clk_req = sol_valid | error_event | sync_pulse | po_sent | (po_tick & (sending | queued)) |
                      ~po_rst_n | ~rst_n;

  // Queue one solution. A solution that arrives while one is queued
  // replaces it and keeps its error flag.
  always_ff @(posedge clk_po) begin
    if (sol_valid) begin
      queue_pose   <= sol_pose_flat;
      queue_status <= {error_seen | error_event | (queued & ~load & queue_status[10]),
                       sol_status[9:0]};
    end
  end

  always_ff @(posedge clk_po or negedge po_rst_n) begin
    if (!po_rst_n) begin
      queued     <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      if (sol_valid)
        queued <= 1'b1;
      else if (load)
        queued <= 1'b0;
      if (sol_valid)
        error_seen <= 1'b0;
      else if (error_event)
        error_seen <= 1'b1;
    end
  end

  // Step through the frame, one byte a tick, then one idle byte
  always_ff @(posedge clk_po or negedge po_rst_n) begin
    if (!po_rst_n) begin
      sending        <= 1'b0;
      byte_index     <= 5'd0;
      sequence_count <= 8'd0;
      po_sent        <= 1'b0;
    end else begin
      po_sent        <= load;
      sequence_count <= load ? sequence_now + 8'd1 : sequence_now;
      if (load) begin
        sending    <= 1'b1;
        byte_index <= 5'd1;
      end else if (po_tick && sending) begin
        if (byte_index == GAP_SLOT) begin
          sending    <= 1'b0;
          byte_index <= 5'd0;
        end else begin
          byte_index <= byte_index + 5'd1;
        end
      end
    end
  end

  // Keep the frame being sent, which is also the last solution sent
  always_ff @(posedge clk_po or negedge rst_n) begin
    if (!rst_n) begin
      frame_pose     <= 192'd0;
      frame_sequence <= 8'd0;
      frame_status   <= 11'd0;
    end else if (load) begin
      frame_pose     <= queue_pose;
      frame_sequence <= sequence_now;
      frame_status   <= queue_status;
    end
  end

  assign status_word   = {frame_sequence, 13'd0, frame_status};
  assign po_words_flat = {status_word, frame_pose};

  // Select the next byte, most significant first
  always_comb begin
    case (byte_index[4:2])
      3'd0:    frame_word = frame_pose[31:0];
      3'd1:    frame_word = frame_pose[63:32];
      3'd2:    frame_word = frame_pose[95:64];
      3'd3:    frame_word = frame_pose[127:96];
      3'd4:    frame_word = frame_pose[159:128];
      3'd5:    frame_word = frame_pose[191:160];
      default: frame_word = status_word;
    endcase
    case (byte_index[1:0])
      2'd0:    frame_byte = frame_word[31:24];
      2'd1:    frame_byte = frame_word[23:16];
      2'd2:    frame_byte = frame_word[15:8];
      default: frame_byte = frame_word[7:0];
    endcase
  end

  // Drive the link. Clock, data and frame registers all change on the
  // clk edge after a tick, so the port sees po_clk's own phase. They stay
  // on the ungated clock with po_clk's register and hold by enable, because
  // the board settings rest on no skew between them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      po_clk   <= 1'b0;
      po_data  <= 8'd0;
      po_frame <= 1'b0;
    end else begin
      po_clk <= po_tick;
      if (load) begin
        po_data  <= queue_pose[31:24];
        po_frame <= 1'b1;
      end else if (po_tick && sending && byte_index != GAP_SLOT) begin
        po_data  <= frame_byte;
        po_frame <= 1'b1;
      end else if (po_tick) begin
        po_data  <= 8'd0;
        po_frame <= 1'b0;
      end
    end
  end

  // Load the delay select from PO_DELAY at the clk edge one period after po_clk falls. po_clk is high for one
  // period and low for two, so every tap of the delay line is low then, and a change never cuts or stretches a
  // po_clk pulse at the pin.
  logic po_clk_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      po_clk_last  <= 1'b0;
      po_delay_sel <= 3'd2;
    end else begin
      po_clk_last <= po_clk;
      if (po_clk_last && !po_clk)
        po_delay_sel <= po_delay_setting;
    end
  end

endmodule
