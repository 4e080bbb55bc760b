// Pivot reciprocal unit

module recip_unit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [31:0] pivot,
  input  logic [31:0] threshold,

  output logic [23:0] mantissa,
  output logic        window,
  output logic        flag,
  output logic        done_next,
  output logic        busy
);

  logic [2:0]  step;
  logic [31:0] taken;
  logic        flag_q;
  logic [4:0]  zeros;
  logic [31:0] normalised;
  logic [23:0] m_q;
  logic [9:0]  seed;
  logic [9:0]  seed_q;
  logic [3:0]  shift_q;
  logic        window_q;
  logic [24:0] work_q;
  logic [16:0] x1_q;

  logic [24:0] mul_a;
  logic [16:0] mul_b;
  logic [41:0] mul_p;
  logic [25:0] x2_plus_one;
  logic [23:0] quotient;

  // Take the pivot only with its start pulse, because the lane's result
  // that carries it changes with every term
  assign taken = start ? pivot : 32'd0;

  // Normalise the pivot as it arrives
  always_comb begin
    zeros = 5'd31;
    for (int b = 0; b < 32; b++) begin
      if (taken[b])
        zeros = 5'(31 - b);
    end
  end

  assign normalised = taken << zeros;

  // Look up the seed of the first Newton-Raphson step
  always_comb begin
    case (normalised[30:25])
      6'd0: seed = 10'd1016;
      6'd1: seed = 10'd1001;
      6'd2: seed = 10'd986;
      6'd3: seed = 10'd971;
      6'd4: seed = 10'd957;
      6'd5: seed = 10'd943;
      6'd6: seed = 10'd930;
      6'd7: seed = 10'd917;
      6'd8: seed = 10'd904;
      6'd9: seed = 10'd892;
      6'd10: seed = 10'd880;
      6'd11: seed = 10'd868;
      6'd12: seed = 10'd857;
      6'd13: seed = 10'd846;
      6'd14: seed = 10'd835;
      6'd15: seed = 10'd824;
      6'd16: seed = 10'd814;
      6'd17: seed = 10'd804;
      6'd18: seed = 10'd794;
      6'd19: seed = 10'd785;
      6'd20: seed = 10'd776;
      6'd21: seed = 10'd767;
      6'd22: seed = 10'd758;
      6'd23: seed = 10'd749;
      6'd24: seed = 10'd741;
      6'd25: seed = 10'd732;
      6'd26: seed = 10'd724;
      6'd27: seed = 10'd716;
      6'd28: seed = 10'd708;
      6'd29: seed = 10'd701;
      6'd30: seed = 10'd694;
      6'd31: seed = 10'd686;
      6'd32: seed = 10'd679;
      6'd33: seed = 10'd672;
      6'd34: seed = 10'd665;
      6'd35: seed = 10'd659;
      6'd36: seed = 10'd652;
      6'd37: seed = 10'd646;
      6'd38: seed = 10'd639;
      6'd39: seed = 10'd633;
      6'd40: seed = 10'd627;
      6'd41: seed = 10'd621;
      6'd42: seed = 10'd615;
      6'd43: seed = 10'd610;
      6'd44: seed = 10'd604;
      6'd45: seed = 10'd599;
      6'd46: seed = 10'd593;
      6'd47: seed = 10'd588;
      6'd48: seed = 10'd583;
      6'd49: seed = 10'd577;
      6'd50: seed = 10'd572;
      6'd51: seed = 10'd567;
      6'd52: seed = 10'd563;
      6'd53: seed = 10'd558;
      6'd54: seed = 10'd553;
      6'd55: seed = 10'd548;
      6'd56: seed = 10'd544;
      6'd57: seed = 10'd539;
      6'd58: seed = 10'd535;
      6'd59: seed = 10'd531;
      6'd60: seed = 10'd526;
      6'd61: seed = 10'd522;
      6'd62: seed = 10'd518;
      6'd63: seed = 10'd514;
      default: seed = 10'd514;
    endcase
  end

  // Share one multiplier between the Newton-Raphson steps
  always_comb begin
    case (step)
      3'd1: begin
        mul_a = 25'(m_q);
        mul_b = 17'(seed_q);
      end
      3'd2: begin
        mul_a = {8'd0, ~work_q[16:0]};
        mul_b = 17'(seed_q);
      end
      3'd3: begin
        mul_a = 25'(m_q);
        mul_b = x1_q;
      end
      default: begin
        mul_a = ~work_q;
        mul_b = x1_q;
      end
    endcase
  end

  assign mul_p       = mul_a * mul_b;
  assign x2_plus_one = mul_p[41:16] + 26'd1;
  assign quotient    = work_q[24] ? 24'hFFFFFF : work_q[23:0];

  // Step through two Newton-Raphson steps and the final scaling
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step     <= 3'd0;
      flag_q   <= 1'b0;
      window_q <= 1'b0;
      mantissa <= 24'd0;
    end else begin
      case (step)
        3'd0: begin
          if (start) begin
            step     <= 3'd1;
            flag_q   <= $signed(taken) <= $signed(threshold) || $signed(taken) < 32'sd512;
            window_q <= !($signed(taken) <= $signed(threshold) || $signed(taken) < 32'sd512) && zeros <= 5'd14;
          end
        end
        3'd5: begin
          step     <= 3'd0;
          mantissa <= flag_q ? 24'h7FFFFF : quotient >> shift_q;
        end
        default: step <= step + 3'd1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (step == 3'd0 && start) begin
      m_q     <= normalised[31:8];
      seed_q  <= seed;
      shift_q <= zeros <= 5'd14 ? 4'(5'd15 - zeros) : 4'(5'd23 - zeros);
    end
    if (step == 3'd1)
      work_q <= 25'(mul_p[41:17]);
    if (step == 3'd2)
      x1_q <= mul_p[25:9];
    if (step == 3'd3)
      work_q <= mul_p[40:16];
    if (step == 3'd4)
      work_q <= x2_plus_one[25:1];
  end

  assign window    = window_q;
  assign flag      = flag_q;
  assign done_next = step == 3'd5;
  assign busy      = step != 3'd0;

endmodule
