// Solver sequencer

module seq_ctrl #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // control and receiver
  input  logic                   solve_en,
  input  logic [359:0]           rx_len_flat,
  input  logic                   rx_frame_ok,
  output logic                   seq_clk_req,
  output logic                   solver_busy,
  output logic                   seq_overrun,

  // solution
  output logic                   sol_valid,
  output logic [191:0]           sol_pose_flat,
  output logic [31:0]            sol_status,

  // map unit
  output logic                   spot_we,
  output logic [2:0]             spot_axis,
  output logic [31:0]            spot_data,
  output logic                   map_start,
  input  logic                   map_busy,
  input  logic                   map_done,
  input  logic                   map_load_req,
  input  logic                   map_load_we,
  input  logic [6:0]             map_load_addr,
  input  logic [31:0]            map_load_data,
  output logic                   map_load_grant,

  // register file
  output logic                   rf_ld_we,
  output logic [6:0]             rf_ld_addr,
  output logic [31:0]            rf_ld_data,
  output logic [LANES-1:0][6:0]  rf_a_addr,
  output logic [LANES-1:0]       rf_a_read,
  output logic [6:0]             rf_b_addr,
  output logic                   rf_b_read,
  input  logic [31:0]            rf_b_data,

  // lanes
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0]       lane_first,
  output logic [LANES-1:0]       lane_last,
  output logic [LANES-1:0]       lane_write,
  output logic [LANES-1:0]       lane_negate,
  output logic [LANES-1:0][1:0]  lane_shift,
  output logic [LANES-1:0]       lane_cal,
  output logic [LANES-1:0][6:0]  lane_dest,
  output logic [23:0]            b_operand,
  input  logic [LANES-1:0][47:0] lane_wb_full,

  // reciprocal unit
  output logic                   recip_start,
  output logic [31:0]            recip_threshold,
  input  logic [23:0]            recip_mantissa,
  input  logic                   recip_window,
  input  logic                   recip_flag,
  input  logic                   recip_done_next,

  // host access to the calibration memory
  input  logic                   mem_req,
  input  logic [3:0]             mem_sel,
  input  logic [8:0]             mem_addr,
  input  logic                   mem_we,
  input  logic [63:0]            mem_wdata,
  output logic                   mem_ack,
  output logic [63:0]            mem_rdata,

  // calibration memory
  output logic                   cal_req,
  output logic                   cal_we,
  output logic [5:0]             cal_addr,
  output logic [63:0]            cal_wdata,
  input  logic [63:0]            cal_rdata
);

  // Steps
  typedef enum logic [4:0] {
    S_IDLE, S_HOST, S_LOAD, S_EPS, S_ARM, S_DELTA, S_FLAT, S_START, S_JT, S_JR, S_RR, S_NN, S_LW, S_LL,
    S_BACK, S_OUT, S_THETA, S_SQUARE, S_SPOT, S_SEND, S_MAPGO, S_MODEL, S_TAIL
  } step_t;

  // Operand B sources, modes and pieces of the solution registers
  localparam logic [1:0] B_ONE   = 2'd0;
  localparam logic [1:0] B_RF    = 2'd1;
  localparam logic [1:0] B_RECIP = 2'd2;
  localparam logic [1:0] B_SEQ   = 2'd3;

  localparam logic [1:0] MODE_S = 2'd0;
  localparam logic [1:0] MODE_H = 2'd1;
  localparam logic [1:0] MODE_L = 2'd2;

  localparam logic [2:0] P_THETA  = 3'd0;
  localparam logic [2:0] P_THETA2 = 3'd1;
  localparam logic [2:0] P_HIGH   = 3'd2;
  localparam logic [2:0] P_LOW    = 3'd3;
  localparam logic [2:0] P_PHIGH  = 3'd4;
  localparam logic [2:0] P_PLOW8  = 3'd5;

  // Register-file map
  localparam logic [6:0] A_E8        = 7'd8;
  localparam logic [6:0] A_LH        = 7'd9;
  localparam logic [6:0] A_HEIGHT    = 7'd17;
  localparam logic [6:0] A_TANGENT   = 7'd25;
  localparam logic [6:0] A_DELTA1    = 7'd35;
  localparam logic [6:0] A_JACOBIAN  = 7'd41;
  localparam logic [6:0] A_EPS36     = 7'd56;
  localparam logic [6:0] A_EPS32     = 7'd57;
  localparam logic [6:0] A_INDEX     = 7'd58;
  localparam logic [6:0] A_SHIFT     = 7'd59;
  localparam logic [6:0] A_FLAT      = 7'd67;
  localparam logic [6:0] A_DELTA2    = 7'd89;
  localparam logic [6:0] A_THETA     = 7'd41;
  localparam logic [6:0] A_SQUARE    = 7'd44;
  localparam logic [6:0] A_SPOT      = 7'd47;
  localparam logic [6:0] A_MODEL     = 7'd75;

  localparam logic [5:0] C_THRESHOLD = 6'd57;

  localparam logic [31:0] SPOT_MAX = 32'h01FEFFFF;

  // State
  step_t                step;
  logic                 iteration;
  logic                 pending;
  logic                 started;
  logic                 first;
  logic [1:0]           history;
  logic                 enable_q;
  logic [5:0]           flags_now;
  logic [5:0]           flags_any;
  logic [2:0]           pivot_col;
  logic                 recip_wait;
  logic                 restore;
  logic [4:0]           count;
  logic                 draining;

  logic [2:0]           col;
  logic [4:0]           base;
  logic [4:0]           term;
  logic [1:0]           pair;
  logic [1:0]           sub;
  logic                 lead_active;
  logic                 pipe1_valid;
  logic [4:0]           pipe1_base;
  logic [4:0]           pipe1_term;
  logic [1:0]           pipe1_pair;
  logic [1:0]           pipe1_sub;
  logic                 pipe2_valid;
  logic [4:0]           pipe2_base;
  logic [4:0]           pipe2_term;
  logic [1:0]           pipe2_pair;
  logic [1:0]           pipe2_sub;

  logic [5:0][47:0]     solution;
  logic [1:0][47:0]     previous;
  logic [47:0]          held_even;
  logic [47:0]          held_odd;
  logic [1:0]           held_pair;
  logic [2:0]           model_write;
  logic [31:0]          model_low;
  logic [31:0]          threshold_q;

  logic [1:0]           b_source_q;
  logic [1:0]           b_mode_q;
  logic [23:0]          piece_q;

  logic [LANES-1:0]     open;
  logic [LANES-1:0][6:0] open_dest;
  logic [LANES-1:0]     mul_pending;
  logic [LANES-1:0]     acc_pending;
  logic [LANES-1:0]     wb_pending;
  logic [LANES-1:0][6:0] mul_dest;
  logic [LANES-1:0][6:0] acc_dest;
  logic [LANES-1:0][6:0] wb_dest;
  logic                 mul_capture;
  logic                 acc_capture;
  logic                 wb_capture;
  logic [1:0]           mul_pair;
  logic [1:0]           acc_pair;
  logic [1:0]           wb_pair;
  logic                 mul_pivot;
  logic                 acc_pivot;
  logic                 wb_pivot;

  logic [2:0]           host_count;

  // Step properties
  logic                 cal_step;
  logic                 lane_step;
  logic [2:0]           width;
  logic [4:0]           items;
  logic [4:0]           round_terms;
  logic                 last_round;
  logic                 round_end;
  logic                 step_end;

  // Term generator
  logic [4:0]           gen_base;
  logic [4:0]           gen_term;
  logic [1:0]           gen_pair;
  logic [1:0]           gen_sub;
  logic [LANES-1:0]     gen_valid;
  logic [LANES-1:0]     gen_first;
  logic [LANES-1:0]     gen_last;
  logic [LANES-1:0]     gen_write;
  logic [LANES-1:0]     gen_negate;
  logic [LANES-1:0][1:0] gen_shift;
  logic [LANES-1:0]     gen_cal;
  logic [LANES-1:0][6:0] gen_a;
  logic [LANES-1:0][6:0] gen_dest;
  logic                 gen_capture;
  logic                 gen_pivot;
  logic [1:0]           gen_b_source;
  logic [1:0]           gen_b_mode;
  logic [6:0]           gen_b_addr;
  logic [2:0]           gen_piece;
  logic [2:0]           gen_index;
  logic [6:0]           delta_base;

  logic                 issue_ready;
  logic [LANES-1:0]     lane_ready;
  logic                 hazard;
  logic                 stall;
  logic                 issue;
  logic                 advance;
  logic                 scoreboard_empty;
  logic [5:0]           lead_cal_addr;

  logic [2:0]           select_index;
  logic [47:0]          selected;
  logic [47:0]          add_a;
  logic [47:0]          add_b;
  logic                 add_carry;
  logic [47:0]          add_sum;
  logic [47:0]          piece_source;
  logic [23:0]          piece_value;
  logic signed [24:0]   high_sum;

  logic [39:0]          length_sel;
  logic [48:0]          residual_full;
  logic [31:0]          load_data;
  logic [6:0]           load_addr;
  logic                 seq_load;

  logic [2:0]           out_coord;
  logic [31:0]          send_value;

  logic [9:0]           status_q;
  step_t                next_step;
  logic [2:0]           next_col;
  logic                 next_iteration;
  logic                 lane_done;

  logic                 host_start;
  logic                 frame_go;
  logic                 start_go;
  logic                 map_port_free;

  function automatic logic [6:0] triangle(input logic [2:0] row);
    case (row)
      3'd0:    return 7'd0;
      3'd1:    return 7'd1;
      3'd2:    return 7'd3;
      3'd3:    return 7'd6;
      3'd4:    return 7'd10;
      3'd5:    return 7'd15;
      default: return 7'd21;
    endcase
  endfunction

  function automatic logic [6:0] normal_word(input logic [2:0] row, input logic [2:0] column);
    return 7'd8 + triangle(row) + 7'(column);
  endfunction

  function automatic logic [6:0] factor_word(input logic [2:0] row, input logic [2:0] column);
    return A_JACOBIAN + triangle(row - 3'd1) + 7'(column);
  endfunction

  function automatic logic [23:0] saturate24(input logic [39:0] value);
    if (!value[39] && value[38:23] != 16'd0)
      return 24'h7FFFFF;
    if (value[39] && value[38:23] != 16'hFFFF)
      return 24'h800000;
    return value[23:0];
  endfunction

  function automatic logic [31:0] saturate32(input logic [48:0] value);
    if (!value[48] && value[47:31] != 17'd0)
      return 32'h7FFFFFFF;
    if (value[48] && value[47:31] != 17'h1FFFF)
      return 32'h80000000;
    return value[31:0];
  endfunction

  function automatic logic drains(input step_t value);
    case (value)
      S_EPS, S_ARM, S_START, S_JT, S_JR, S_SPOT, S_MODEL, S_OUT, S_SEND, S_TAIL: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic lane_kind(input step_t value);
    case (value)
      S_IDLE, S_HOST, S_LOAD, S_OUT, S_THETA, S_SEND, S_MAPGO, S_TAIL: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  // Describe the running step
  always_comb begin
    cal_step  = 1'b0;
    lane_step = 1'b1;
    width     = 3'(LANES);
    items     = 5'd8;
    case (step)
      S_EPS: begin
        cal_step = 1'b1;
        width    = 3'd2;
        items    = 5'd2;
      end
      S_ARM, S_START, S_SPOT, S_MODEL: begin
        cal_step = 1'b1;
        width    = 3'd2;
      end
      S_JT, S_JR: begin
        cal_step = 1'b1;
        width    = 3'd2;
        items    = 5'd24;
      end
      S_DELTA: begin
        width = 3'd1;
        items = 5'd1;
      end
      S_FLAT:   width = 3'd1;
      S_SQUARE: begin
        width = 3'd1;
        items = 5'd3;
      end
      S_RR:     items = 5'd8;
      S_NN:     items = 5'(3'd7 - col);
      S_LW:     items = col == 3'd0 ? 5'd1 : 5'(3'd7 - col);
      S_LL:     items = 5'(3'd6 - col);
      S_BACK:   items = 5'd5;
      default:  lane_step = 1'b0;
    endcase
  end

  // Count terms of the running round
  always_comb begin
    case (step)
      S_DELTA, S_FLAT, S_SQUARE: round_terms = 5'd2;
      S_START, S_SPOT:           round_terms = 5'd5;
      S_JR:                      round_terms = 5'd3;
      S_RR:                      round_terms = 5'd13;
      S_NN:                      round_terms = 5'd8;
      S_LW:                      round_terms = col == 3'd0 ? 5'd1 : 5'(col) + 5'd1;
      S_BACK:                    round_terms = base + 5'(width) >= 5'd5 ? 5'd11 : 5'd1 + 5'd2 * (base + 5'(width));
      S_MODEL:                   round_terms = 5'd18;
      default:                   round_terms = 5'd1;
    endcase
  end

  assign last_round = base + 5'(width) >= items;
  assign round_end  = term == round_terms - 5'd1;
  assign step_end   = round_end && last_round && (step != S_NN || col == 3'd5);

  assign delta_base = iteration ? A_DELTA2 : A_DELTA1;

  // Generate the terms of one issue slot
  assign gen_base = cal_step ? pipe2_base : base;
  assign gen_term = cal_step ? pipe2_term : term;
  assign gen_pair = cal_step ? pipe2_pair : pair;
  assign gen_sub  = cal_step ? pipe2_sub : sub;

  always_comb begin
    logic [4:0] item;
    logic [4:0] item_terms;
    logic [2:0] row;
    logic [2:0] k;
    logic       low;
    logic [2:0] coord;

    gen_b_source = B_ONE;
    gen_b_mode   = MODE_S;
    gen_b_addr   = 7'd0;
    gen_piece    = P_THETA;
    gen_index    = 3'd0;
    gen_pivot    = 1'b0;
    low          = !gen_term[0];
    coord        = 3'(gen_term[4:1]);

    // Operand B is common to the lanes
    case (step)
      S_EPS: begin
        gen_b_source = B_RF;
        gen_b_addr   = A_E8;
      end
      S_ARM: begin
        gen_b_source = B_SEQ;
        gen_piece    = P_THETA;
        gen_index    = 3'd2;
      end
      S_DELTA: begin
        gen_b_source = gen_term == 5'd0 ? B_ONE : B_RF;
        gen_b_mode   = MODE_H;
        gen_b_addr   = A_EPS32;
      end
      S_FLAT: begin
        gen_b_source = gen_term == 5'd0 ? B_ONE : B_RF;
        gen_b_addr   = A_TANGENT + 7'(gen_base);
      end
      S_START: begin
        gen_b_source = gen_term == 5'd1 || gen_term == 5'd2 ? B_RF : B_ONE;
        gen_b_addr   = A_INDEX;
      end
      S_JR: begin
        gen_b_source = gen_term == 5'd0 ? B_ONE : gen_term == 5'd1 ? B_SEQ : B_RF;
        gen_piece    = P_THETA2;
        gen_index    = 3'(gen_sub);
        gen_b_addr   = A_DELTA1 + 7'd3 + 7'(gen_sub);
      end
      S_RR: begin
        gen_b_source = gen_term == 5'd0 ? B_ONE : B_RF;
        gen_b_mode   = low ? MODE_L : MODE_H;
        gen_b_addr   = A_DELTA1 + 7'(coord - 3'(low));
      end
      S_NN: begin
        gen_b_source = B_RF;
        gen_b_mode   = MODE_H;
        gen_b_addr   = A_JACOBIAN + 7'd6 * 7'(gen_term) + 7'(col);
      end
      S_LW: begin
        gen_b_source = gen_term == 5'd0 ? B_ONE : B_RF;
        gen_b_mode   = MODE_H;
        gen_b_addr   = factor_word(col, 3'(gen_term - 5'd1));
      end
      S_LL: begin
        gen_b_source = B_RECIP;
      end
      S_BACK: begin
        k            = 3'd5 - (coord - 3'(low));
        gen_b_source = gen_term == 5'd0 ? B_ONE : B_RF;
        gen_b_mode   = low ? MODE_L : MODE_H;
        gen_b_addr   = delta_base + 7'(k);
      end
      S_SQUARE: begin
        gen_b_source = B_RF;
        gen_b_mode   = gen_term == 5'd0 ? MODE_H : MODE_L;
        gen_b_addr   = A_THETA + 7'(gen_base);
      end
      S_SPOT: begin
        gen_b_source = gen_term == 5'd0 ? B_ONE : B_SEQ;
        gen_piece    = gen_term[0] ? P_PHIGH : P_PLOW8;
        gen_index    = gen_term >= 5'd3 ? 3'd1 : 3'd0;
      end
      S_MODEL: begin
        gen_b_source = gen_term < 5'd12 ? B_SEQ : B_RF;
        gen_piece    = gen_term[0] ? P_LOW : P_HIGH;
        gen_index    = gen_term < 5'd12 ? 3'(gen_term[4:1]) : 3'd0;
        gen_b_mode   = gen_term[0] ? MODE_L : MODE_H;
        gen_b_addr   = A_SQUARE + 7'(gen_term[4:1]) - 7'd6;
      end
      default: ;
    endcase

    // Operand A, shift, sign and destination of each lane
    for (int l = 0; l < LANES; l++) begin
      item       = gen_base + 5'(l);
      item_terms = step == S_BACK ? 5'd3 + 5'd2 * item : round_terms;
      gen_valid[l]   = lane_step && l < int'(width) && item < items && gen_term < item_terms;
      gen_first[l]   = gen_term == 5'd0;
      gen_last[l]    = gen_term == item_terms - 5'd1;
      gen_write[l]   = 1'b1;
      gen_negate[l]  = 1'b0;
      gen_shift[l]   = 2'd0;
      gen_cal[l]     = 1'b0;
      gen_a[l]       = 7'd0;
      gen_dest[l]    = 7'd0;
      row            = 3'd0;

      case (step)
        S_EPS: begin
          gen_cal[l]   = 1'b1;
          gen_shift[l] = 2'd3;
          gen_dest[l]  = A_EPS36 + 7'(l);
        end
        S_ARM: begin
          gen_cal[l]   = 1'b1;
          gen_shift[l] = 2'd3;
          gen_dest[l]  = A_SHIFT + 7'(item);
        end
        S_DELTA: begin
          gen_a[l]      = A_EPS36;
          gen_negate[l] = gen_term == 5'd0;
          gen_shift[l]  = gen_term == 5'd0 ? 2'd0 : 2'd3;
          gen_dest[l]   = A_INDEX;
        end
        S_FLAT: begin
          gen_a[l]     = gen_term == 5'd0 ? A_HEIGHT + 7'(item) : A_SHIFT + 7'(item);
          gen_shift[l] = gen_term == 5'd0 ? 2'd0 : 2'd2;
          gen_dest[l]  = A_FLAT + 7'(item);
        end
        S_START: begin
          case (gen_term)
            5'd0: gen_a[l] = 7'(item);
            5'd1: gen_a[l] = A_LH + 7'(item);
            default: gen_a[l] = A_FLAT + 7'(item);
          endcase
          gen_cal[l]    = gen_term == 5'd2 || gen_term == 5'd3;
          gen_shift[l]  = gen_term == 5'd1 || gen_term == 5'd2 ? 2'd3 : 2'd0;
          gen_negate[l] = gen_term == 5'd4;
          gen_dest[l]   = 7'(item);
        end
        S_JT: begin
          gen_cal[l]  = 1'b1;
          gen_dest[l] = A_JACOBIAN + 7'd12 * 7'(gen_pair) + 7'd6 * 7'(l) + 7'(gen_sub);
        end
        S_JR: begin
          gen_cal[l]   = 1'b1;
          gen_shift[l] = gen_term == 5'd0 ? 2'd0 : gen_term == 5'd1 ? 2'd2 : 2'd3;
          gen_dest[l]  = A_JACOBIAN + 7'd12 * 7'(gen_pair) + 7'd6 * 7'(l) + 7'd3 + 7'(gen_sub);
        end
        S_RR: begin
          gen_a[l]      = gen_term == 5'd0 ? 7'(item) : A_JACOBIAN + 7'd6 * 7'(item) + 7'(coord - 3'(low));
          gen_shift[l]  = gen_term == 5'd0 ? 2'd0 : low ? 2'd3 : 2'd2;
          gen_negate[l] = gen_term != 5'd0;
          gen_dest[l]   = 7'(item);
        end
        S_NN: begin
          row          = col + 3'(item);
          gen_a[l]     = row == 3'd6 ? 7'(gen_term) : A_JACOBIAN + 7'd6 * 7'(gen_term) + 7'(row);
          gen_shift[l] = row == 3'd6 ? 2'd2 : 2'd3;
          gen_dest[l]  = normal_word(row, col);
        end
        S_LW: begin
          row           = col + 3'(item);
          gen_a[l]      = gen_term == 5'd0 ? normal_word(row, col) : normal_word(row, 3'(gen_term - 5'd1));
          gen_shift[l]  = gen_term == 5'd0 ? 2'd0 : 2'd2;
          gen_negate[l] = gen_term != 5'd0;
          gen_dest[l]   = normal_word(row, col);
        end
        S_LL: begin
          row          = col + 3'd1 + 3'(item);
          gen_a[l]     = normal_word(row, col);
          gen_shift[l] = (row == 3'd6 ? 2'd2 : 2'd1) + 2'(recip_window);
          gen_dest[l]  = row == 3'd6 ? delta_base + 7'(col) : factor_word(row, col);
        end
        S_BACK: begin
          row           = 3'd4 - 3'(item);
          k             = 3'd5 - (coord - 3'(low));
          gen_a[l]      = gen_term == 5'd0 ? delta_base + 7'(row) : factor_word(k, row);
          gen_shift[l]  = gen_term == 5'd0 ? 2'd0 : low ? 2'd3 : 2'd2;
          gen_negate[l] = gen_term != 5'd0;
          gen_dest[l]   = delta_base + 7'(row);
        end
        S_SQUARE: begin
          gen_a[l]     = A_THETA + 7'(item);
          gen_shift[l] = gen_term == 5'd0 ? 2'd2 : 2'd3;
          gen_dest[l]  = A_SQUARE + 7'(item);
        end
        S_SPOT: begin
          gen_cal[l]   = 1'b1;
          gen_shift[l] = gen_term == 5'd0 ? 2'd0 : gen_term[0] ? 2'd1 : 2'd3;
          gen_dest[l]  = A_SPOT + 7'(item);
        end
        S_MODEL: begin
          gen_cal[l]     = 1'b1;
          gen_shift[l]   = gen_term[0] ? 2'd3 : gen_term < 5'd12 ? 2'd0 : 2'd2;
          gen_write[l]   = 1'b0;
        end
        default: ;
      endcase
    end

    if (step == S_LW && gen_base == 5'd0)
      gen_pivot = 1'b1;
    gen_capture = step == S_MODEL;
  end

  // Read the calibration memory two slots ahead of the lead counters
  always_comb begin
    case (step)
      S_EPS:   lead_cal_addr = 6'd56;
      S_ARM:   lead_cal_addr = 6'd44 + 6'(base[4:1]);
      S_START: lead_cal_addr = (term == 5'd3 ? 6'd58 : 6'd52) + 6'(base[4:1]);
      S_JT:    lead_cal_addr = 6'd3 * 6'(pair) + 6'(sub);
      S_JR:    lead_cal_addr = (term == 5'd0 ? 6'd12 : 6'd24) + 6'd3 * 6'(pair) + 6'(sub);
      S_SPOT:  lead_cal_addr = term == 5'd0 ? 6'd48 + 6'(base[4:1]) : 6'd36 + 6'(base) + 6'(term >= 5'd3);
      S_MODEL: begin
        if (term < 5'd6)
          lead_cal_addr = 6'd3 * 6'(base[4:1]) + 6'(term[4:1]);
        else if (term < 5'd12)
          lead_cal_addr = 6'd9 + 6'd3 * 6'(base[4:1]) + 6'(term[4:1]);
        else
          lead_cal_addr = 6'd18 + 6'd3 * 6'(base[4:1]) + 6'(term[4:1]);
      end
      default: lead_cal_addr = 6'd0;
    endcase
  end

  // Check reads against writes still in the lanes
  always_comb begin
    hazard = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < LANES; p++) begin
        if (gen_valid[l] && !gen_cal[l]) begin
          if (open[p] && open_dest[p] == gen_a[l])
            hazard = 1'b1;
          if (mul_pending[p] && mul_dest[p] == gen_a[l])
            hazard = 1'b1;
          if (acc_pending[p] && acc_dest[p] == gen_a[l])
            hazard = 1'b1;
          if (wb_pending[p] && wb_dest[p] == gen_a[l])
            hazard = 1'b1;
        end
      end
    end
    if (|gen_valid && gen_b_source == B_RF) begin
      for (int p = 0; p < LANES; p++) begin
        if (open[p] && open_dest[p] == gen_b_addr)
          hazard = 1'b1;
        if (mul_pending[p] && mul_dest[p] == gen_b_addr)
          hazard = 1'b1;
        if (acc_pending[p] && acc_dest[p] == gen_b_addr)
          hazard = 1'b1;
        if (wb_pending[p] && wb_dest[p] == gen_b_addr)
          hazard = 1'b1;
      end
    end
  end

  assign scoreboard_empty = !(|open) && !(|mul_pending) && !(|acc_pending) && !(|wb_pending) &&
                            !mul_capture && !acc_capture && !wb_capture && model_write == 3'd0 && !recip_wait;

  // Issue in order; calibration steps start drained and never stall
  assign issue_ready = lane_step && !draining && (cal_step ? pipe2_valid : lead_active);
  assign stall       = !cal_step && (hazard || (gen_b_source == B_RECIP && recip_wait && !recip_done_next));
  assign issue       = issue_ready && !stall;
  assign advance     = lane_step && !draining && lead_active && (cal_step || !stall);

  assign lane_valid  = issue ? gen_valid : '0;

  // Mark the slots whose operands a lane may take. A stalled slot counts, so
  // that these enables stay clear of the hazard check, and it repeats the
  // operands of its issue.
  assign lane_ready  = issue_ready ? gen_valid : '0;
  assign rf_a_read   = lane_ready & ~gen_cal;
  assign rf_b_read   = (|lane_ready && gen_b_source == B_RF) || step == S_LOAD || step == S_OUT || step == S_SEND;
  assign lane_first  = gen_first;
  assign lane_last   = gen_last;
  assign lane_write  = gen_write;
  assign lane_negate = gen_negate;
  assign lane_shift  = gen_shift;
  assign lane_cal    = gen_cal;
  assign lane_dest   = gen_dest;
  assign rf_a_addr   = gen_a;

  // One select and one adder serve the pieces of operand B and the update of the solution
  always_comb begin
    if (step == S_OUT)
      select_index = out_coord;
    else if (step == S_THETA)
      select_index = 3'd3 + 3'(count[1:0]);
    else if (gen_piece == P_THETA || gen_piece == P_THETA2)
      select_index = 3'd3 + gen_index;
    else
      select_index = gen_index;
    case (select_index)
      3'd0:    selected = solution[0];
      3'd1:    selected = solution[1];
      3'd2:    selected = solution[2];
      3'd3:    selected = solution[3];
      3'd4:    selected = solution[4];
      default: selected = solution[5];
    endcase

    if (step == S_OUT) begin
      add_a     = selected;
      add_b     = {{16{rf_b_data[31]}}, rf_b_data} ^ {48{restore}};
      add_carry = restore;
    end else begin
      add_a     = selected << 1;
      add_b     = ~previous[gen_index[0]];
      add_carry = 1'b1;
    end
    add_sum = add_a + add_b + 48'(add_carry);

    piece_source = selected;
    if ((gen_piece == P_PHIGH || gen_piece == P_PLOW8) && history == 2'd2)
      piece_source = add_sum;
    high_sum = $signed({piece_source[47], piece_source[47:24]}) + $signed({24'd0, piece_source[23]});
    case (gen_piece)
      P_THETA:  piece_value = saturate24(piece_source[47:8]);
      P_THETA2: piece_value = saturate24(piece_source[46:7]);
      P_LOW:    piece_value = piece_source[23:0];
      P_PLOW8:  piece_value = {{8{piece_source[23]}}, piece_source[23:8]};
      default:  piece_value = saturate24(40'(high_sum));
    endcase
  end

  // Select operand B for the multiply stage. It changes only in a slot that
  // may issue and is set to one outside the lane steps, so that the lanes'
  // multipliers stay still between terms.
  always_ff @(posedge clk) begin
    if (issue_ready || !lane_step) begin
      b_source_q <= gen_b_source;
      b_mode_q   <= gen_b_mode;
    end
    if (issue_ready)
      piece_q <= piece_value;
  end

  always_comb begin
    case (b_source_q)
      B_RF: begin
        case (b_mode_q)
          MODE_H:  b_operand = rf_b_data[31:8];
          MODE_L:  b_operand = {16'd0, rf_b_data[7:0]};
          default: b_operand = saturate24({{8{rf_b_data[31]}}, rf_b_data});
        endcase
      end
      B_RECIP: b_operand = recip_mantissa;
      B_SEQ:   b_operand = piece_q;
      default: b_operand = 24'd1;
    endcase
  end

  // Track results still in the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open        <= '0;
      mul_pending <= '0;
      acc_pending <= '0;
      wb_pending  <= '0;
      mul_capture <= '0;
      acc_capture <= '0;
      wb_capture  <= '0;
      mul_pivot   <= 1'b0;
      acc_pivot   <= 1'b0;
      wb_pivot    <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_valid[l] && gen_first[l] && !gen_last[l] && gen_write[l])
          open[l] <= 1'b1;
        else if (lane_valid[l] && gen_last[l])
          open[l] <= 1'b0;
        mul_pending[l] <= lane_valid[l] && gen_last[l] && gen_write[l];
      end
      mul_capture <= lane_valid[0] && gen_last[0] && gen_capture;
      acc_pending <= mul_pending;
      wb_pending  <= acc_pending;
      acc_capture <= mul_capture;
      wb_capture  <= acc_capture;
      mul_pivot   <= lane_valid[0] && gen_last[0] && gen_pivot;
      acc_pivot   <= mul_pivot;
      wb_pivot    <= acc_pivot;
    end
  end

  // Move each destination only behind a result that needs it
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (lane_valid[l] && gen_first[l])
        open_dest[l] <= gen_dest[l];
      if (lane_ready[l])
        mul_dest[l] <= gen_dest[l];
      if (mul_pending[l])
        acc_dest[l] <= mul_dest[l];
      if (acc_pending[l])
        wb_dest[l] <= acc_dest[l];
    end
    if (lane_ready[0])
      mul_pair <= gen_base[2:1];
    if (mul_capture)
      acc_pair <= mul_pair;
    if (acc_capture)
      wb_pair <= acc_pair;
  end

  assign recip_start     = wb_pivot;
  assign recip_threshold = threshold_q;

  // Load port: the sequencer's words, else the map unit's
  always_comb begin
    length_sel = rx_len_flat[40 * 8 +: 40];
    for (int a = 0; a < 8; a++) begin
      if (count == 5'(2 * a + 1) || count == 5'(2 * a + 2))
        length_sel = rx_len_flat[40 * a +: 40];
    end
    residual_full = {{5{length_sel[39]}}, length_sel, 4'd0} - {rf_b_data[15], rf_b_data[15:0], model_low};
    load_addr = 7'd0;
    load_data = 32'd0;
    seq_load  = 1'b0;
    if (step == S_LOAD) begin
      seq_load = 1'b1;
      if (count == 5'd0) begin
        load_addr = A_E8;
        load_data = saturate32({{5{length_sel[39]}}, length_sel, 4'd0});
      end else if (count <= 5'd16 && !count[0]) begin
        load_addr = 7'(count[4:1] - 4'd1);
        load_data = saturate32(residual_full);
      end else if (count <= 5'd16) begin
        load_addr = A_LH + 7'(count[4:1]);
        load_data = length_sel[39:8];
      end else begin
        load_addr = A_DELTA1 + 7'(count - 5'd17);
        load_data = 32'd0;
      end
    end else if (step == S_THETA) begin
      seq_load  = 1'b1;
      load_addr = A_THETA + 7'(count);
      load_data = saturate32({selected[47], selected});
    end else if (model_write != 3'd0) begin
      seq_load  = 1'b1;
      load_addr = A_MODEL + 7'd4 * 7'(held_pair) + 7'(3'd4 - model_write);
      case (model_write)
        3'd4:    load_data = held_even[31:0];
        3'd3:    load_data = {{16{held_even[47]}}, held_even[47:32]};
        3'd2:    load_data = held_odd[31:0];
        default: load_data = {{16{held_odd[47]}}, held_odd[47:32]};
      endcase
    end
  end

  assign map_port_free  = (step == S_IDLE || step == S_HOST || step == S_SQUARE || step == S_SPOT ||
                           step == S_SEND || step == S_MAPGO || step == S_MODEL || step == S_TAIL) && !seq_load;
  assign map_load_grant = map_load_req && map_port_free;
  assign rf_ld_we       = seq_load || (map_load_we && map_port_free);
  assign rf_ld_addr     = seq_load ? load_addr : map_load_addr;
  assign rf_ld_data     = seq_load ? load_data : map_load_data;

  // Broadcast port: the lanes' operand B, or the sequencer's own reads
  always_comb begin
    rf_b_addr = gen_b_addr;
    if (step == S_LOAD)
      rf_b_addr = A_MODEL + 7'(count);
    else if (step == S_OUT)
      rf_b_addr = count < 5'd6 ? A_DELTA1 + 7'(count) : A_DELTA2 + 7'(count) - 7'd6;
    else if (step == S_SEND)
      rf_b_addr = A_SPOT + 7'(count);
  end

  // Add the two steps to the solution registers, or take them off again
  always_comb begin
    out_coord = count <= 5'd6 ? 3'(count - 5'd1) : 3'(count - 5'd7);
    send_value = rf_b_data;
    if ($signed(rf_b_data) < 0)
      send_value = 32'd0;
    else if ($signed(rf_b_data) > $signed(SPOT_MAX))
      send_value = SPOT_MAX;
  end

  // Start conditions seen from idle
  assign host_start = mem_req && mem_sel == 4'd8;
  assign start_go   = pending && solve_en && !started;
  assign frame_go   = pending && solve_en && started && map_done;

  // Hold the modelled lengths of a pair, and the low word of one during the load
  always_ff @(posedge clk) begin
    if (wb_capture) begin
      held_even <= lane_wb_full[0];
      held_odd  <= lane_wb_full[1];
    end
    if (step == S_LOAD && count[0])
      model_low <= rf_b_data;
  end

  // Next step when a lane step ends
  always_comb begin
    next_step      = S_IDLE;
    next_col       = 3'd0;
    next_iteration = iteration;
    case (step)
      S_EPS:    next_step = S_ARM;
      S_ARM:    next_step = S_DELTA;
      S_DELTA:  next_step = S_FLAT;
      S_FLAT:   next_step = S_START;
      S_START:  next_step = S_JT;
      S_JT:     next_step = S_JR;
      S_JR:     next_step = iteration ? S_RR : S_NN;
      S_RR:     next_step = S_NN;
      S_NN:     next_step = S_LW;
      S_LW: begin
        next_step = S_LL;
        next_col  = col;
      end
      S_LL: begin
        if (col == 3'd5) begin
          next_step = S_BACK;
        end else begin
          next_step = S_LW;
          next_col  = col + 3'd1;
        end
      end
      S_BACK: begin
        if (iteration) begin
          next_step = S_OUT;
        end else begin
          next_step      = S_JT;
          next_iteration = 1'b1;
        end
      end
      S_SQUARE: next_step = S_SPOT;
      S_SPOT:   next_step = S_SEND;
      S_MODEL:  next_step = S_TAIL;
      default:  ;
    endcase
  end

  assign lane_done = lane_step && !draining &&
                     (cal_step ? !lead_active && !pipe1_valid && pipe2_valid : issue && step_end);

  // Step sequence
  always_ff @(posedge clk or negedge rst_n) begin
    step_t      go;
    logic       go_valid;
    logic [2:0] go_col;

    if (!rst_n) begin
      step        <= S_IDLE;
      iteration   <= 1'b0;
      pending     <= 1'b0;
      started     <= 1'b0;
      first       <= 1'b0;
      history     <= 2'd0;
      enable_q    <= 1'b0;
      flags_now   <= 6'd0;
      flags_any   <= 6'd0;
      pivot_col   <= 3'd0;
      recip_wait  <= 1'b0;
      restore     <= 1'b0;
      count       <= 5'd0;
      draining    <= 1'b0;
      col         <= 3'd0;
      base        <= 5'd0;
      term        <= 5'd0;
      pair        <= 2'd0;
      sub         <= 2'd0;
      lead_active <= 1'b0;
      pipe1_valid <= 1'b0;
      pipe1_base  <= 5'd0;
      pipe1_term  <= 5'd0;
      pipe1_pair  <= 2'd0;
      pipe1_sub   <= 2'd0;
      pipe2_valid <= 1'b0;
      pipe2_base  <= 5'd0;
      pipe2_term  <= 5'd0;
      pipe2_pair  <= 2'd0;
      pipe2_sub   <= 2'd0;
      held_pair   <= 2'd0;
      host_count  <= 3'd0;
      mem_ack     <= 1'b0;
      sol_valid   <= 1'b0;
      status_q    <= 10'd0;
      map_start   <= 1'b0;
      threshold_q <= 32'd0;
      solution    <= '0;
      previous    <= '0;
      model_write <= 3'd0;
    end else begin
      go       = S_IDLE;
      go_valid = 1'b0;
      go_col   = 3'd0;

      enable_q  <= solve_en;
      mem_ack   <= 1'b0;
      sol_valid <= 1'b0;

      if (!solve_en)
        started <= 1'b0;

      // Hold one frame; a newer one replaces it, and clearing solve_en drops it
      if (rx_frame_ok && solve_en)
        pending <= 1'b1;
      else if (!solve_en)
        pending <= 1'b0;

      // Reciprocal in flight and its pivot flag
      if (lane_valid[0] && gen_last[0] && gen_pivot) begin
        recip_wait <= 1'b1;
        pivot_col  <= col;
      end else if (recip_done_next) begin
        recip_wait <= 1'b0;
      end
      if (recip_done_next) begin
        flags_now[pivot_col] <= recip_flag;
        if (recip_flag)
          flags_any[pivot_col] <= 1'b1;
      end

      // Write a held pair of modelled lengths as low and high words
      if (wb_capture) begin
        held_pair   <= wb_pair;
        model_write <= 3'd4;
      end else if (model_write != 3'd0) begin
        model_write <= model_write - 3'd1;
      end

      // Calibration-step pipeline, moving only with a valid slot
      pipe1_valid <= cal_step && advance;
      pipe2_valid <= pipe1_valid;
      if (cal_step && advance) begin
        pipe1_base <= base;
        pipe1_term <= term;
        pipe1_pair <= pair;
        pipe1_sub  <= sub;
      end
      if (pipe1_valid) begin
        pipe2_base <= pipe1_base;
        pipe2_term <= pipe1_term;
        pipe2_pair <= pipe1_pair;
        pipe2_sub  <= pipe1_sub;
      end

      // Lead counters
      if (advance) begin
        if (!round_end) begin
          term <= term + 5'd1;
        end else begin
          term <= 5'd0;
          if (!last_round) begin
            base <= base + 5'(width);
            if (sub == 2'd2) begin
              sub  <= 2'd0;
              pair <= pair + 2'd1;
            end else begin
              sub <= sub + 2'd1;
            end
          end else if (step == S_NN && col != 3'd5) begin
            base <= 5'd0;
            col  <= col + 3'd1;
          end
        end
        if (step_end)
          lead_active <= 1'b0;
      end

      // Wait for the lanes to drain before a step that needs it
      if (draining && scoreboard_empty && (step != S_SEND || !map_busy)) begin
        draining    <= 1'b0;
        lead_active <= lane_step;
        count       <= 5'd0;
        if (step == S_OUT && flags_any == 6'd0) begin
          previous <= solution[1:0];
          if (history != 2'd2)
            history <= history + 2'd1;
        end
      end

      if (lane_done) begin
        go        = next_step;
        go_valid  = 1'b1;
        go_col    = next_col;
        iteration <= next_iteration;
      end

      case (step)
        S_IDLE: begin
          if (host_start) begin
            go       = S_HOST;
            go_valid = 1'b1;
          end else if (start_go) begin
            go       = S_THETA;
            go_valid = 1'b1;
            started  <= 1'b1;
            first    <= 1'b1;
            history  <= 2'd0;
          end else if (frame_go) begin
            go        = S_LOAD;
            go_valid  = 1'b1;
            iteration <= 1'b0;
          end
        end

        S_HOST: begin
          host_count <= host_count + 3'd1;
          if (host_count == (mem_we ? 3'd0 : 3'd2))
            mem_ack <= 1'b1;
          if (host_count == (mem_we ? 3'd1 : 3'd3)) begin
            go       = S_IDLE;
            go_valid = 1'b1;
          end
        end

        S_LOAD: begin
          pending <= 1'b0;
          if (count == 5'd3)
            threshold_q <= cal_rdata[31:0];
          if (rx_frame_ok) begin
            count <= 5'd0;
          end else if (count == 5'd22) begin
            go        = S_EPS;
            go_valid  = 1'b1;
            flags_any <= 6'd0;
          end else begin
            count <= count + 5'd1;
          end
        end

        S_OUT: begin
          if (!draining) begin
            count <= count + 5'd1;
            if (count != 5'd0)
              solution[out_coord] <= add_sum;
            if (count == 5'd12) begin
              if (!restore) begin
                sol_valid <= 1'b1;
                status_q  <= {first, flags_any == 6'd0, 2'b00, flags_now};
                first     <= 1'b0;
              end
              if (!restore && flags_any != 6'd0) begin
                restore <= 1'b1;
                count   <= 5'd0;
              end else begin
                restore  <= 1'b0;
                go       = solve_en ? S_THETA : S_IDLE;
                go_valid = 1'b1;
              end
            end
          end
        end

        S_THETA: begin
          count <= count + 5'd1;
          if (count == 5'd2) begin
            go       = S_SQUARE;
            go_valid = 1'b1;
          end
        end

        S_SEND: begin
          if (!draining) begin
            count <= count + 5'd1;
            if (count == 5'd8) begin
              go       = S_MAPGO;
              go_valid = 1'b1;
            end
          end
        end

        S_MAPGO: begin
          if (!map_start) begin
            map_start <= 1'b1;
          end else if (map_busy) begin
            map_start <= 1'b0;
            go        = S_MODEL;
            go_valid  = 1'b1;
          end
        end

        S_TAIL: begin
          if (!draining) begin
            go       = S_IDLE;
            go_valid = 1'b1;
          end
        end

        default: ;
      endcase

      // Enter the next step with fresh counters
      if (go_valid) begin
        step        <= go;
        col         <= go_col;
        count       <= 5'd0;
        host_count  <= 3'd0;
        base        <= 5'd0;
        term        <= 5'd0;
        pair        <= 2'd0;
        sub         <= 2'd0;
        draining    <= drains(go);
        lead_active <= lane_kind(go) && !drains(go);
      end

      // A frame accepted while solve_en is low ends a load: its lengths have replaced the ones being loaded, and
      // the solver takes no frame then. A load keeps the other step counters at zero, so only the step changes.
      if (step == S_LOAD && rx_frame_ok && !solve_en)
        step <= S_IDLE;
    end
  end

  // Cal memory: lead slot of a calibration step, the threshold, or the host
  always_comb begin
    cal_req   = 1'b0;
    cal_we    = 1'b0;
    cal_addr  = lead_cal_addr;
    cal_wdata = mem_wdata;
    if (step == S_HOST && host_count == 3'd0) begin
      cal_req  = 1'b1;
      cal_we   = mem_we;
      cal_addr = mem_addr[5:0];
    end else if (step == S_LOAD && count == 5'd0) begin
      cal_req  = 1'b1;
      cal_addr = C_THRESHOLD;
    end else if (cal_step && advance && (step != S_START || term == 5'd2 || term == 5'd3)) begin
      // Read for the start step's third and fourth terms only, because its
      // other terms take no calibration word
      cal_req = 1'b1;
    end
  end

  assign mem_rdata = cal_rdata;
  assign spot_we   = step == S_SEND && !draining && count != 5'd0;
  assign spot_axis = 3'(count - 5'd1);
  assign spot_data = send_value;

  // Outputs
  always_comb begin
    for (int c = 0; c < 6; c++)
      sol_pose_flat[32 * c +: 32] = solution[c][35:4];
  end

  assign sol_status  = {22'd0, status_q};
  assign solver_busy = step != S_IDLE || pending;
  assign seq_overrun = rx_frame_ok && solve_en && (pending || step == S_LOAD);
  // Keep the branch running for the cycle that ends a pulse, because a stopped branch would hold it
  assign seq_clk_req = step != S_IDLE || sol_valid || (rx_frame_ok && solve_en) ||
                       (pending && solve_en && (!started || map_done)) || solve_en != enable_q || host_start;

endmodule
