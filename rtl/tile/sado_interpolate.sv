// Vertex read, interpolation and compare

module sado_interpolate #(
  parameter int ENTRIES    = 3,
  parameter int SIDE_WIDTH = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic [ENTRIES-1:0]      in_entry,
  input  logic [7:0]              in_i_hot,
  input  logic [7:0]              in_j_hot,
  input  logic                    in_upper,
  input  logic [16:0]             in_alpha,
  input  logic [16:0]             in_beta,
  input  logic [23:0]             in_h,
  input  logic [SIDE_WIDTH-1:0]   in_side,

  // Read ports for d0, dA and dB
  output logic [ENTRIES-1:0]      read_entry,
  output logic [2:0][8:0]         read_x,
  output logic [2:0][8:0]         read_y,
  input  logic [2:0][10:0]        read_data,

  output logic                    out_valid,
  output logic signed [24:0]      out_f,
  output logic [SIDE_WIDTH-1:0]   out_side
);

  // Reduce three addends to a sum and a carry word
  function automatic logic [1:0][32:0] compress(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    logic [1:0][32:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  logic [8:0] x_near;
  logic [8:0] x_far;
  logic [8:0] y_near;
  logic [8:0] y_far;

  // Address the three vertices of the micro-triangle
  assign x_near = {1'b0, in_i_hot};
  assign x_far  = {in_i_hot, 1'b0};
  assign y_near = {1'b0, in_j_hot};
  assign y_far  = {in_j_hot, 1'b0};

  assign read_entry = in_entry;
  assign read_x[0]  = in_upper ? x_far : x_near;
  assign read_y[0]  = in_upper ? y_far : y_near;
  assign read_x[1]  = in_upper ? x_near : x_far;
  assign read_y[1]  = in_upper ? y_far : y_near;
  assign read_x[2]  = in_upper ? x_far : x_near;
  assign read_y[2]  = in_upper ? y_near : y_far;

  // Read the vertices
  logic                  read_valid;
  logic [10:0]           read_d0;
  logic [10:0]           read_d_a;
  logic [10:0]           read_d_b;
  logic [16:0]           read_alpha;
  logic [16:0]           read_beta;
  logic [23:0]           read_h;
  logic [SIDE_WIDTH-1:0] read_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      read_d0    <= read_data[0];
      read_d_a   <= read_data[1];
      read_d_b   <= read_data[2];
      read_alpha <= in_alpha;
      read_beta  <= in_beta;
      read_h     <= in_h;
      read_side  <= in_side;
    end
  end

  // Subtract d0 from the other two vertices and from the height
  logic                     difference_valid;
  logic signed [11:0]       difference_a;
  logic signed [11:0]       difference_b;
  logic signed [24:0]       difference_base;
  logic [16:0]              difference_alpha;
  logic [16:0]              difference_beta;
  logic [SIDE_WIDTH-1:0]    difference_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      difference_a     <= $signed({1'b0, read_d_a}) - $signed({1'b0, read_d0});
      difference_b     <= $signed({1'b0, read_d_b}) - $signed({1'b0, read_d0});
      difference_base  <= 25'(signed'(read_h)) - $signed({5'd0, read_d0, 9'd0});
      difference_alpha <= read_alpha;
      difference_beta  <= read_beta;
      difference_side  <= read_side;
    end
  end

  // Multiply the weights by the differences in slices of four bits
  logic                     product_valid;
  logic [2:0][21:0]         product_a;
  logic [2:0][21:0]         product_b;
  logic signed [24:0]       product_base;
  logic [SIDE_WIDTH-1:0]    product_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (difference_valid) begin
      product_a[0]   <= 22'($signed({1'b0, difference_alpha}) * $signed({1'b0, difference_a[3:0]}));
      product_a[1]   <= 22'($signed({1'b0, difference_alpha}) * $signed({1'b0, difference_a[7:4]}));
      product_a[2]   <= 22'($signed({1'b0, difference_alpha}) * $signed(difference_a[11:8]));
      product_b[0]   <= 22'($signed({1'b0, difference_beta}) * $signed({1'b0, difference_b[3:0]}));
      product_b[1]   <= 22'($signed({1'b0, difference_beta}) * $signed({1'b0, difference_b[7:4]}));
      product_b[2]   <= 22'($signed({1'b0, difference_beta}) * $signed(difference_b[11:8]));
      product_base   <= difference_base;
      product_side   <= difference_side;
    end
  end

  // Sum the products in carry-save form and resolve the eight bits below the point
  // The terms are sign-extended to 33 bits, so the upper 25 bits of the two words add up to floor(S / 2^8).
  logic                     sum_valid;
  logic [24:0]              sum_high;
  logic [24:0]              sum_carry_high;
  logic                     sum_carry_in;
  logic                     sum_half;
  logic                     sum_sticky;
  logic signed [24:0]       sum_base;
  logic [SIDE_WIDTH-1:0]    sum_side;

  logic [2:0][32:0]         term_a;
  logic [2:0][32:0]         term_b;
  logic [1:0][32:0]         first;
  logic [1:0][32:0]         second;
  logic [1:0][32:0]         third;
  logic [1:0][32:0]         fourth;
  logic [8:0]               low;

  for (genvar slice = 0; slice < 3; slice++) begin : gen_term
    assign term_a[slice] = 33'($signed(product_a[slice])) << (4 * slice);
    assign term_b[slice] = 33'($signed(product_b[slice])) << (4 * slice);
  end

  // Compress six terms to two in three levels
  assign first  = compress(term_a[0], term_a[1], term_a[2]);
  assign second = compress(term_b[0], term_b[1], term_b[2]);
  assign third  = compress(first[0], first[1], second[0]);
  assign fourth = compress(third[0], third[1], second[1]);

  // Add the low bytes for the carry into bit 8 and the rounding bits
  assign low = 9'(fourth[0][7:0]) + 9'(fourth[1][7:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_high       <= fourth[0][32:8];
      sum_carry_high <= fourth[1][32:8];
      sum_carry_in   <= low[8];
      sum_half       <= low[7];
      sum_sticky     <= |low[6:0];
      sum_base       <= product_base;
      sum_side       <= product_side;
    end
  end

  // Compare, f = h - d0 * 2^9 - rne(S, 8)
  logic               odd;
  logic               round_up;
  logic signed [24:0] distance;

  // Take the parity of floor(S / 2^8) from bit 0 of the two words and the carry
  assign odd      = sum_high[0] ^ sum_carry_high[0] ^ sum_carry_in;
  assign round_up = sum_half & (sum_sticky | odd);
  assign distance = sum_base - $signed(sum_high) - $signed(sum_carry_high) - $signed({24'd0, sum_carry_in})
                    - $signed({24'd0, round_up});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      out_f    <= distance;
      out_side <= sum_side;
    end
  end

endmodule
