// Clamp and locate

module sado_locate #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic [23:0]           in_u,
  input  logic [23:0]           in_v,
  input  logic [23:0]           in_h,
  input  logic [SIDE_WIDTH-1:0] in_side,

  output logic                  out_valid,
  output logic [7:0]            out_i_hot,
  output logic [7:0]            out_j_hot,
  output logic                  out_upper,
  output logic [16:0]           out_alpha,
  output logic [16:0]           out_beta,
  output logic [23:0]           out_h,
  output logic [SIDE_WIDTH-1:0] out_side
);

  localparam logic [19:0] LIMIT = '1;

  logic                  clamp_valid;
  logic [19:0]           clamp_u;
  logic [19:0]           clamp_v;
  logic [23:0]           clamp_h;
  logic [SIDE_WIDTH-1:0] clamp_side;

  logic [19:0]           u_clamped;
  logic [19:0]           v_limit;
  logic [19:0]           v_clamped;

  // Clamp u into [0, ONE - 1]
  always_comb begin
    if (in_u[23]) begin
      u_clamped = '0;
    end else if (|in_u[22:20]) begin
      u_clamped = LIMIT;
    end else begin
      u_clamped = in_u[19:0];
    end
  end

  // Clamp v into [0, ONE - 1 - uc]
  assign v_limit = ~u_clamped;

  always_comb begin
    if (in_v[23]) begin
      v_clamped = '0;
    end else if (|in_v[22:20] || in_v[19:0] > v_limit) begin
      v_clamped = v_limit;
    end else begin
      v_clamped = in_v[19:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_valid <= 1'b0;
    end else begin
      clamp_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      clamp_u    <= u_clamped;
      clamp_v    <= v_clamped;
      clamp_h    <= in_h;
      clamp_side <= in_side;
    end
  end

  logic [16:0] cell_u;
  logic [16:0] cell_v;
  logic        upper;

  // Split into cell and offset
  assign cell_u = clamp_u[16:0];
  assign cell_v = clamp_v[16:0];
  assign upper  = 18'(cell_u) + 18'(cell_v) >= 18'h2_0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= clamp_valid;
    end
  end

  // Register cell, triangle half and weights
  always_ff @(posedge clk) begin
    if (clamp_valid) begin
      out_i_hot <= 8'(1) << clamp_u[19:17];
      out_j_hot <= 8'(1) << clamp_v[19:17];
      out_upper <= upper;
      out_alpha <= upper ? -cell_u : cell_u;
      out_beta  <= upper ? -cell_v : cell_v;
      out_h     <= clamp_h;
      out_side  <= clamp_side;
    end
  end

endmodule
