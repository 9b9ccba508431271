// Secant fraction divider

module sado_divider #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic signed [24:0]    in_f0,
  input  logic signed [24:0]    in_f1,
  input  logic [SIDE_WIDTH-1:0] in_side,

  // Side of the request one cycle before the quotient
  output logic                  early_valid,
  output logic [SIDE_WIDTH-1:0] early_side,

  // Quotient floor(|f0| * 2^20 / (|f0| + |f1|)), eleven cycles later
  output logic                  out_valid,
  output logic [20:0]           out_quotient,
  output logic [SIDE_WIDTH-1:0] out_side
);

  localparam int STAGES = 10;

  logic [STAGES:0]                 stage_valid;
  logic [STAGES-1:0][24:0]         stage_remainder;
  logic [STAGES-1:0][24:0]         stage_divisor;
  logic [STAGES-1:0][26:0]         stage_triple;
  logic [STAGES:0][20:0]           stage_quotient;
  logic [STAGES:0][SIDE_WIDTH-1:0] stage_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:0], in_valid};
    end
  end

  // Add the magnitudes
  // The signs differ, so |f0| + |f1| is the difference of the two, taken in the right order. Both orders
  // are formed at once and the sign of f0 picks one.
  logic               negative;
  logic signed [24:0] magnitude;
  logic [24:0]        divisor_positive;
  logic [24:0]        divisor_negative;
  logic [26:0]        triple_positive;
  logic [26:0]        triple_negative;
  logic [24:0]        divisor;
  logic [26:0]        triple;
  logic               exact;

  assign negative         = in_f0[24];
  assign magnitude        = negative ? -in_f0 : in_f0;
  assign divisor_positive = in_f0 - in_f1;
  assign divisor_negative = in_f1 - in_f0;

  // Form three times the divisor from the same operands, in parallel
  assign triple_positive = 27'(in_f0) + (27'(in_f0) <<< 1) - 27'(in_f1) - (27'(in_f1) <<< 1);
  assign triple_negative = 27'(in_f1) + (27'(in_f1) <<< 1) - 27'(in_f0) - (27'(in_f0) <<< 1);

  assign divisor = negative ? divisor_negative : divisor_positive;
  assign triple  = negative ? triple_negative : triple_positive;

  // Set the integer bit when f1 is zero, which leaves no remainder
  assign exact = in_f1 == '0;

  logic [24:0]           first_remainder;
  logic [24:0]           first_divisor;
  logic [26:0]           first_triple;
  logic                  first_quotient;
  logic [SIDE_WIDTH-1:0] first_side;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      first_remainder <= exact ? '0 : magnitude;
      first_divisor   <= divisor;
      first_triple    <= triple;
      first_quotient  <= exact;
      first_side      <= in_side;
    end
  end

  assign stage_remainder[0] = first_remainder;
  assign stage_divisor[0]   = first_divisor;
  assign stage_triple[0]    = first_triple;
  assign stage_quotient[0]  = 21'(first_quotient);
  assign stage_side[0]      = first_side;

  // Divide in radix 4
  // All three trial differences are formed at once, and the largest one that is not negative is kept.
  // The remainder stays below the divisor, so bits 26 and 25 of the kept trial are zero, and the
  // last stage keeps only the digit.
  for (genvar stage = 1; stage <= STAGES; stage++) begin : gen_stage
    logic [1:0]            digit;
    // verilator lint_off UNUSEDSIGNAL
    logic [27:0]           scaled;
    logic [27:0]           trial_one;
    logic [27:0]           trial_two;
    logic [27:0]           trial_three;
    logic [24:0]           kept;
    // verilator lint_on UNUSEDSIGNAL
    logic [20:0]           quotient_register;
    logic [SIDE_WIDTH-1:0] side_register;

    assign scaled      = {1'b0, stage_remainder[stage - 1], 2'b00};
    assign trial_one   = scaled - {3'b000, stage_divisor[stage - 1]};
    assign trial_two   = scaled - {2'b00, stage_divisor[stage - 1], 1'b0};
    assign trial_three = scaled - {1'b0, stage_triple[stage - 1]};

    always_comb begin
      if (!trial_three[27]) begin
        digit = 2'd3;
        kept  = 25'(trial_three);
      end else if (!trial_two[27]) begin
        digit = 2'd2;
        kept  = 25'(trial_two);
      end else if (!trial_one[27]) begin
        digit = 2'd1;
        kept  = 25'(trial_one);
      end else begin
        digit = 2'd0;
        kept  = 25'(scaled);
      end
    end

    always_ff @(posedge clk) begin
      if (stage_valid[stage - 1]) begin
        quotient_register <= {stage_quotient[stage - 1][18:0], digit};
        side_register     <= stage_side[stage - 1];
      end
    end

    assign stage_quotient[stage] = quotient_register;
    assign stage_side[stage]     = side_register;

    // Carry the remainder and divisors to every stage but the last
    if (stage < STAGES) begin : gen_carry
      logic [24:0] remainder_register;
      logic [24:0] divisor_register;
      logic [26:0] triple_register;

      always_ff @(posedge clk) begin
        if (stage_valid[stage - 1]) begin
          remainder_register <= kept;
          divisor_register   <= stage_divisor[stage - 1];
          triple_register    <= stage_triple[stage - 1];
        end
      end

      assign stage_remainder[stage] = remainder_register;
      assign stage_divisor[stage]   = divisor_register;
      assign stage_triple[stage]    = triple_register;
    end
  end

  assign early_valid  = stage_valid[STAGES - 1];
  assign early_side   = stage_side[STAGES - 1];
  assign out_valid    = stage_valid[STAGES];
  assign out_quotient = stage_quotient[STAGES];
  assign out_side     = stage_side[STAGES];

endmodule
