// Secant resample unit

module sado_secant_unit #(
  parameter int ENTRIES = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Step 1 requests from the crossing pick
  input  logic                    pick_valid,
  input  logic                    pick_hit,
  input  logic signed [24:0]      pick_f0,
  input  logic signed [24:0]      pick_f1,
  input  logic [3:0]              pick_start_index,
  input  logic                    pick_slot,
  input  logic [ENTRIES-1:0]      pick_entry,

  // Start and step of the two job slots
  input  logic [1:0][5:0][23:0]   job_context,

  // Read ports 3 to 5
  output logic [ENTRIES-1:0]      read_entry,
  output logic [2:0][8:0]         read_x,
  output logic [2:0][8:0]         read_y,
  input  logic [2:0][10:0]        read_data,

  // New point of step 2
  output logic                    result_valid,
  output logic                    result_hit,
  output logic [16:0]             result_t,
  output logic [23:4]             result_h,
  output logic [7:0]              result_i_hot,
  output logic [7:0]              result_j_hot,
  output logic                    result_upper
);

  localparam int COORDINATES = 4;
  localparam int T_INDEX     = 3;
  localparam int SLICES      = 5;
  localparam logic [20:0] ONE = 21'h10_0000;

  typedef struct packed {
    logic               second;
    logic               hit;
    logic               slot;
    logic [ENTRIES-1:0] entry;
  } request_side_t;

  typedef struct packed {
    logic [COORDINATES-1:0][23:0]   origin;
    logic [COORDINATES-2:0][23:0]   delta;
    logic [20:0]                    delta_t;
  } span_t;

  typedef struct packed {
    span_t              span;
    logic signed [24:0] f0;
    logic signed [24:0] f1;
  } bracket_t;

  // Register requests from the pick (step 1) or the narrowing (step 2)
  // Step 2 enters 22 cycles after step 1, through one difference, ten divider, three position, two locate,
  // five interpolation stages and the narrowing. The dispatcher never sends a job 22 cycles after the previous one.
  logic                          request_valid;
  request_side_t                 request_side;
  logic signed [24:0]            request_f0;
  logic signed [24:0]            request_f1;
  logic [3:0]                    request_start_index;

  logic                          narrow_valid;
  request_side_t                 narrow_side;
  logic signed [24:0]            narrow_f0;
  logic signed [24:0]            narrow_f1;

  request_side_t                 pick_side;

  assign pick_side.second = 1'b0;
  assign pick_side.hit    = pick_hit;
  assign pick_side.slot   = pick_slot;
  assign pick_side.entry  = pick_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= pick_valid | narrow_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (narrow_valid) begin
      request_side <= narrow_side;
      request_f0   <= narrow_f0;
      request_f1   <= narrow_f1;
    end else if (pick_valid) begin
      request_side        <= pick_side;
      request_f0          <= pick_f0;
      request_f1          <= pick_f1;
      request_start_index <= pick_start_index;
    end
  end

  // Check that step 2 of one job never meets step 1 of the next
  always_ff @(posedge clk) begin
    if (rst_n) begin
      single_request: assert (!(pick_valid && narrow_valid));
    end
  end

  // Keep the step 1 bracket by job slot
  // The narrowing reads it last in cycle 52, and the job after next writes the slot in cycle 63 at the earliest.
  logic [1:0]        ends_enable;
  logic [1:0][49:0]  ends;
  span_t [1:0]       spans;
  bracket_t [1:0]    brackets;

  assign ends_enable[0] = request_valid && !request_side.second && !request_side.slot;
  assign ends_enable[1] = request_valid && !request_side.second && request_side.slot;

  sado_register_bank #(
    .WIDTH   (50),
    .ENTRIES (2)
  ) u_ends (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (ends_enable),
    .write_data   ({request_f0, request_f1}),
    .entries      (ends)
  );

  for (genvar slot = 0; slot < 2; slot++) begin : gen_bracket
    assign brackets[slot] = {spans[slot], ends[slot]};
  end

  // Form the span one cycle after the request, which gives the multiply its own cycle
  logic       span_valid;
  logic       span_slot;
  logic [3:0] span_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
    end else begin
      span_valid <= request_valid && !request_side.second;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && !request_side.second) begin
      span_slot  <= request_side.slot;
      span_index <= request_start_index;
    end
  end

  // Place end 0 at start + (s - 1) * step, with the step as the delta
  logic [5:0][23:0]             job;
  logic [COORDINATES-2:0][23:0] start_origin;
  span_t                        span_write;

  assign job = job_context[span_slot];

  for (genvar coordinate = 0; coordinate < COORDINATES - 1; coordinate++) begin : gen_start
    assign start_origin[coordinate] = job[coordinate] + 24'(span_index) * job[3 + coordinate];
  end

  assign span_write.origin  = {{span_index, 20'd0}, start_origin};
  assign span_write.delta   = job[5:3];
  assign span_write.delta_t = ONE;

  sado_register_bank #(
    .WIDTH   ($bits(span_t)),
    .ENTRIES (2)
  ) u_spans (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable ({span_valid && span_slot, span_valid && !span_slot}),
    .write_data   (span_write),
    .entries      (spans)
  );

  // Divide
  logic          divide_valid;
  logic [20:0]   divide_quotient;
  request_side_t divide_side;

  sado_divider #(
    .SIDE_WIDTH ($bits(request_side_t))
  ) u_divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (request_valid),
    .in_f0        (request_f0),
    .in_f1        (request_f1),
    .in_side      (request_side),
    .out_valid    (divide_valid),
    .out_quotient (divide_quotient),
    .out_side     (divide_side)
  );

  // Take the job's bracket for step 1 and the narrowed one for step 2
  span_t                        narrowed;
  logic [COORDINATES-2:0][23:0] bracket_delta;
  logic [20:0]                  bracket_delta_t;
  logic [COORDINATES-1:0][23:0] multiply_delta;

  assign bracket_delta   = brackets[divide_side.slot].span.delta;
  assign bracket_delta_t = brackets[divide_side.slot].span.delta_t;

  for (genvar coordinate = 0; coordinate < COORDINATES - 1; coordinate++) begin : gen_delta
    assign multiply_delta[coordinate] = divide_side.second ? narrowed.delta[coordinate] : bracket_delta[coordinate];
  end

  assign multiply_delta[T_INDEX] = 24'(divide_side.second ? narrowed.delta_t : bracket_delta_t);

  // Multiply each delta by q in slices of four bits, the last with the integer bit
  logic                                        multiply_valid;
  request_side_t                               multiply_side;
  logic [COORDINATES-1:0][SLICES-1:0][43:0]    multiply_term;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= divide_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (divide_valid) begin
      multiply_side <= divide_side;
    end
  end

  for (genvar coordinate = 0; coordinate < COORDINATES; coordinate++) begin : gen_multiply
    for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
      localparam int LOW   = 4 * slice;
      localparam int WIDTH = (slice == SLICES - 1) ? 5 : 4;

      logic signed [WIDTH+23:0] partial;

      always_ff @(posedge clk) begin
        if (divide_valid) begin
          partial <= $signed({1'b0, divide_quotient[LOW +: WIDTH]}) * $signed(multiply_delta[coordinate]);
        end
      end

      assign multiply_term[coordinate][slice] = 44'(partial) << LOW;
    end
  end

  // Sum the slices and keep the bits for rounding at bit 20
  logic                          sum_valid;
  request_side_t                 sum_side;
  logic [COORDINATES-1:0][23:0]  sum_quotient;
  logic [COORDINATES-1:0]        sum_half;
  logic [COORDINATES-1:0]        sum_sticky;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_valid) begin
      sum_side <= multiply_side;
    end
  end

  for (genvar coordinate = 0; coordinate < COORDINATES; coordinate++) begin : gen_sum
    logic [43:0] product;

    assign product = multiply_term[coordinate][0] + multiply_term[coordinate][1] + multiply_term[coordinate][2]
                     + multiply_term[coordinate][3] + multiply_term[coordinate][4];

    always_ff @(posedge clk) begin
      if (multiply_valid) begin
        sum_quotient[coordinate] <= product[43:20];
        sum_half[coordinate]     <= product[19];
        sum_sticky[coordinate]   <= |product[18:0];
      end
    end
  end

  // Round to nearest even and add the origin
  logic [COORDINATES-1:0][23:0]  position_origin;
  logic                          position_valid;
  request_side_t                 position_side;
  logic [COORDINATES-1:0][23:0]  position;

  assign position_origin = sum_side.second ? narrowed.origin : brackets[sum_side.slot].span.origin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
    end else begin
      position_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      position_side <= sum_side;
    end
  end

  for (genvar coordinate = 0; coordinate < COORDINATES; coordinate++) begin : gen_position
    logic round_up;

    assign round_up = sum_half[coordinate] & (sum_sticky[coordinate] | sum_quotient[coordinate][0]);

    always_ff @(posedge clk) begin
      if (sum_valid) begin
        position[coordinate] <= position_origin[coordinate] + sum_quotient[coordinate] + 24'(round_up);
      end
    end
  end

  // Keep the step 1 point for the narrowing
  // It is written in cycle 44 and read in cycle 52, so the next job cannot overwrite it first.
  logic [COORDINATES-1:0][23:0] first_point;

  sado_register_bank #(
    .WIDTH   (COORDINATES * 24),
    .ENTRIES (1)
  ) u_first_point (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (position_valid && !position_side.second),
    .write_data   (position),
    .entries      (first_point)
  );

  // Clamp and locate the new point
  typedef struct packed {
    logic [16:0]   t;
    request_side_t request;
  } located_side_t;

  logic          located_valid;
  logic [7:0]    located_i_hot;
  logic [7:0]    located_j_hot;
  logic          located_upper;
  logic [16:0]   located_alpha;
  logic [16:0]   located_beta;
  logic [23:0]   located_h;
  located_side_t located_side;

  sado_locate #(
    .SIDE_WIDTH ($bits(located_side_t))
  ) u_locate (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (position_valid),
    .in_u      (position[0]),
    .in_v      (position[1]),
    .in_h      (position[2]),
    .in_side   ({position[T_INDEX][23:7], position_side}),
    .out_valid (located_valid),
    .out_i_hot (located_i_hot),
    .out_j_hot (located_j_hot),
    .out_upper (located_upper),
    .out_alpha (located_alpha),
    .out_beta  (located_beta),
    .out_h     (located_h),
    .out_side  (located_side)
  );

  // Interpolate and compare
  // Only step 1 reads the lattice, because the result needs no surface height.
  typedef struct packed {
    logic hit;
    logic slot;
  } compare_side_t;

  logic               compare_valid;
  logic signed [24:0] compare_f;
  compare_side_t      compare_side;

  sado_interpolate #(
    .ENTRIES    (ENTRIES),
    .SIDE_WIDTH ($bits(compare_side_t))
  ) u_interpolate (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (located_valid && !located_side.request.second),
    .in_entry   (located_side.request.entry),
    .in_i_hot   (located_i_hot),
    .in_j_hot   (located_j_hot),
    .in_upper   (located_upper),
    .in_alpha   (located_alpha),
    .in_beta    (located_beta),
    .in_h       (located_h),
    .in_side    ({located_side.request.hit, located_side.request.slot}),
    .read_entry (read_entry),
    .read_x     (read_x),
    .read_y     (read_y),
    .read_data  (read_data),
    .out_valid  (compare_valid),
    .out_f      (compare_f),
    .out_side   (compare_side)
  );

  // Narrow the bracket
  // The new point replaces the end whose sign it shares.
  bracket_t narrow_bracket;
  logic     replace_near;
  span_t    narrow_span;

  assign narrow_valid   = compare_valid;
  assign narrow_bracket = brackets[compare_side.slot];
  assign replace_near   = compare_f[24] == narrow_bracket.f0[24];

  logic [COORDINATES-2:0][23:0] narrow_origin;
  logic [COORDINATES-2:0][23:0] narrow_delta;

  for (genvar coordinate = 0; coordinate < COORDINATES - 1; coordinate++) begin : gen_narrow
    logic [23:0] origin;
    logic [23:0] far_delta;
    logic [23:0] near_delta;

    assign origin     = narrow_bracket.span.origin[coordinate];
    assign far_delta  = origin + narrow_bracket.span.delta[coordinate] - first_point[coordinate];
    assign near_delta = first_point[coordinate] - origin;

    assign narrow_origin[coordinate] = replace_near ? first_point[coordinate] : origin;
    assign narrow_delta[coordinate]  = replace_near ? far_delta : near_delta;
  end

  // Narrow t, whose deltas lie in [0, ONE]
  logic [20:0] t_far_delta;
  logic [20:0] t_near_delta;

  assign t_far_delta  = 21'(narrow_bracket.span.origin[T_INDEX] + 24'(narrow_bracket.span.delta_t) - first_point[T_INDEX]);
  assign t_near_delta = 21'(first_point[T_INDEX] - narrow_bracket.span.origin[T_INDEX]);

  assign narrow_span.origin  = {replace_near ? first_point[T_INDEX] : narrow_bracket.span.origin[T_INDEX], narrow_origin};
  assign narrow_span.delta   = narrow_delta;
  assign narrow_span.delta_t = replace_near ? t_far_delta : t_near_delta;

  // Send the narrowed bracket back as step 2
  assign narrow_side.second = 1'b1;
  assign narrow_side.hit    = compare_side.hit;
  assign narrow_side.slot   = compare_side.slot;
  assign narrow_side.entry  = '0;
  assign narrow_f0          = replace_near ? compare_f : narrow_bracket.f0;
  assign narrow_f1          = replace_near ? narrow_bracket.f1 : compare_f;

  // Keep the narrowed span for step 2
  // Step 2 reads it last in cycle 66, and the next job writes it in cycle 68 at the earliest.
  sado_register_bank #(
    .WIDTH   ($bits(span_t)),
    .ENTRIES (1)
  ) u_narrowed (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (narrow_valid),
    .write_data   (narrow_span),
    .entries      (narrowed)
  );

  // Hand the step 2 point to the result stage
  assign result_valid = located_valid && located_side.request.second;
  assign result_hit   = located_side.request.hit;
  assign result_t     = located_side.t;
  assign result_h     = located_h[23:4];
  assign result_i_hot = located_i_hot;
  assign result_j_hot = located_j_hot;
  assign result_upper = located_upper;

endmodule
