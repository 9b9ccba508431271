// Intersection tile

module sado_tile #(
  // Only one sample evaluator is built
  // verilator lint_off UNUSEDPARAM
  parameter int EVALUATORS = 1
  // verilator lint_on UNUSEDPARAM
) (
  input  logic         clk,
  input  logic         rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,

  // Job bus
  input  logic         job_in_valid,
  input  logic [1:0]   job_in_target,
  input  logic [167:0] job_in_data,
  output logic         job_out_valid,
  output logic [1:0]   job_out_target,
  output logic [167:0] job_out_data,

  // Row lanes
  input  logic [3:0]   row_in_valid,
  input  logic [11:0]  row_in_index,
  input  logic [255:0] row_in_data,
  output logic [2:0]   row_out_valid,
  output logic [8:0]   row_out_index,
  output logic [191:0] row_out_data,

  // Result chain
  input  logic         res_in_valid,
  input  logic [63:0]  res_in_data,
  output logic         res_out_valid,
  output logic [63:0]  res_out_data
);

  // Schedule in cycles from the job's cycle 0
  localparam int JOB_SPACING       = 16;
  localparam int ROWS              = 8;
  localparam int SAMPLES           = 16;
  localparam int MARCH_FIRST       = 7;
  localparam int EVALUATOR_STAGES  = 7;
  localparam int PICK_STAGES       = 2;
  localparam int SECANT_ENTRY      = MARCH_FIRST + SAMPLES - 1 + EVALUATOR_STAGES + PICK_STAGES;
  localparam int SECANT_SPACING    = 22;
  localparam int DIVIDE_STAGES     = 11;
  localparam int POSITION_STAGES   = 3;
  localparam int LOCATE_STAGES     = 2;
  localparam int LATTICE_LAST_READ = SECANT_ENTRY + DIVIDE_STAGES + POSITION_STAGES + LOCATE_STAGES;
  localparam int LATENCY           = SECANT_ENTRY + SECANT_SPACING + DIVIDE_STAGES + POSITION_STAGES
                                     + LOCATE_STAGES + 1;

  // Size the entries by their last read
  // Step 2 reads no vertices, so the last lattice read is the resample of step 1 in cycle 47.
  localparam int LATTICE_ENTRIES = LATTICE_LAST_READ / JOB_SPACING + 1;
  localparam int TAG_ENTRIES     = (LATENCY - 1) / JOB_SPACING + 1;

  // Tie off scan until stitching
  assign scan_out = '0;

  // Pass the job bus
  logic take;

  assign take = job_in_valid && job_in_target == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_out_valid <= 1'b0;
    end else begin
      job_out_valid <= job_in_valid && job_in_target != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_in_valid) begin
      job_out_target <= job_in_target - 2'd1;
      job_out_data   <= job_in_data;
    end
  end

  // Pass lanes 1 to 3 down by one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_out_valid <= '0;
    end else begin
      row_out_valid <= row_in_valid[3:1];
    end
  end

  for (genvar lane = 1; lane < 4; lane++) begin : gen_lane
    always_ff @(posedge clk) begin
      if (row_in_valid[lane]) begin
        row_out_index[3 * (lane - 1) +: 3]  <= row_in_index[3 * lane +: 3];
        row_out_data[64 * (lane - 1) +: 64] <= row_in_data[64 * lane +: 64];
      end
    end
  end

  // Track arrivals through the load
  logic [ROWS-2:0] arrival_delay;
  logic            arrived;
  logic            march_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_delay <= '0;
    end else begin
      arrival_delay <= {arrival_delay[ROWS-3:0], take};
    end
  end

  assign arrived    = arrival_delay[0];
  assign march_load = arrival_delay[MARCH_FIRST - 2];

  // Register own lane, in the eight cycles of a load only
  logic        row_valid;
  logic [2:0]  row_number;
  logic [63:0] row_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= row_in_valid[0] && (take || |arrival_delay);
    end
  end

  always_ff @(posedge clk) begin
    if (row_in_valid[0]) begin
      row_number <= row_in_index[2:0];
      row_data   <= row_in_data[63:0];
    end
  end

  // Allocate the job slot and lattice entry
  logic                       load_slot;
  logic [LATTICE_ENTRIES-1:0] load_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_slot  <= 1'b1;
      load_entry <= LATTICE_ENTRIES'(1) << (LATTICE_ENTRIES - 1);
    end else if (take) begin
      load_slot  <= !load_slot;
      load_entry <= {load_entry[LATTICE_ENTRIES-2:0], load_entry[LATTICE_ENTRIES-1]};
    end
  end

  // Keep start and step in two slots
  // The last read is in cycle 33, and the job after next loads its slot at the end of cycle 33 at the earliest.
  logic [1:0][5:0][23:0] job_context;

  sado_register_bank #(
    .WIDTH   (144),
    .ENTRIES (2)
  ) u_job_context (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable ({arrived && load_slot, arrived && !load_slot}),
    .write_data   (job_out_data[167:24]),
    .entries      (job_context)
  );

  // Keep tags until the result leaves
  logic [TAG_ENTRIES-1:0]        tag_write_pointer;
  logic [TAG_ENTRIES-1:0]        tag_read_pointer;
  logic [TAG_ENTRIES-1:0][23:0]  tags;
  logic [23:0]                   result_tag;
  logic                          result_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write_pointer <= TAG_ENTRIES'(1);
    end else if (arrived) begin
      tag_write_pointer <= {tag_write_pointer[TAG_ENTRIES-2:0], tag_write_pointer[TAG_ENTRIES-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_read_pointer <= TAG_ENTRIES'(1);
    end else if (result_valid) begin
      tag_read_pointer <= {tag_read_pointer[TAG_ENTRIES-2:0], tag_read_pointer[TAG_ENTRIES-1]};
    end
  end

  sado_register_bank #(
    .WIDTH   (24),
    .ENTRIES (TAG_ENTRIES)
  ) u_tags (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (arrived ? tag_write_pointer : '0),
    .write_data   (job_out_data[23:0]),
    .entries      (tags)
  );

  always_comb begin
    result_tag = '0;
    for (int entry = 0; entry < TAG_ENTRIES; entry++) begin
      result_tag = result_tag | ({24{tag_read_pointer[entry]}} & tags[entry]);
    end
  end

  // Lattice register file, ports 0 to 2 for the march and 3 to 5 for the resample
  logic [1:0][LATTICE_ENTRIES-1:0] read_entry;
  logic [5:0][8:0]                 read_x;
  logic [5:0][8:0]                 read_y;
  logic [5:0][10:0]                read_data;

  sado_lattice_file #(
    .ENTRIES (LATTICE_ENTRIES),
    .GROUPS  (2)
  ) u_lattice_file (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (row_valid),
    .write_entry (load_entry),
    .write_row   (row_number),
    .write_data  (row_data),
    .read_entry  (read_entry),
    .read_x      (read_x),
    .read_y      (read_y),
    .read_data   (read_data)
  );

  // March
  typedef struct packed {
    logic [3:0]                 index;
    logic                       slot;
    logic [LATTICE_ENTRIES-1:0] entry;
  } sample_side_t;

  logic         sample_valid;
  logic [23:0]  sample_u;
  logic [23:0]  sample_v;
  logic [23:0]  sample_h;
  sample_side_t sample_side;

  sado_march #(
    .ENTRIES (LATTICE_ENTRIES)
  ) u_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (march_load),
    .load_slot   (load_slot),
    .load_entry  (load_entry),
    .job_context (job_context),
    .out_valid   (sample_valid),
    .out_u       (sample_u),
    .out_v       (sample_v),
    .out_h       (sample_h),
    .out_index   (sample_side.index),
    .out_slot    (sample_side.slot),
    .out_entry   (sample_side.entry)
  );

  // Clamp and locate the samples
  logic         located_valid;
  logic [7:0]   located_i_hot;
  logic [7:0]   located_j_hot;
  logic         located_upper;
  logic [16:0]  located_alpha;
  logic [16:0]  located_beta;
  logic [23:0]  located_h;
  sample_side_t located_side;

  sado_locate #(
    .SIDE_WIDTH ($bits(sample_side_t))
  ) u_locate (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (sample_valid),
    .in_u      (sample_u),
    .in_v      (sample_v),
    .in_h      (sample_h),
    .in_side   (sample_side),
    .out_valid (located_valid),
    .out_i_hot (located_i_hot),
    .out_j_hot (located_j_hot),
    .out_upper (located_upper),
    .out_alpha (located_alpha),
    .out_beta  (located_beta),
    .out_h     (located_h),
    .out_side  (located_side)
  );

  // Interpolate and compare the samples
  logic               compared_valid;
  logic signed [24:0] compared_f;
  sample_side_t       compared_side;

  sado_interpolate #(
    .ENTRIES    (LATTICE_ENTRIES),
    .SIDE_WIDTH ($bits(sample_side_t))
  ) u_interpolate (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (located_valid),
    .in_entry   (located_side.entry),
    .in_i_hot   (located_i_hot),
    .in_j_hot   (located_j_hot),
    .in_upper   (located_upper),
    .in_alpha   (located_alpha),
    .in_beta    (located_beta),
    .in_h       (located_h),
    .in_side    (located_side),
    .read_entry (read_entry[0]),
    .read_x     (read_x[2:0]),
    .read_y     (read_y[2:0]),
    .read_data  (read_data[2:0]),
    .out_valid  (compared_valid),
    .out_f      (compared_f),
    .out_side   (compared_side)
  );

  // Crossing pick
  logic                       pick_valid;
  logic                       pick_hit;
  logic signed [24:0]         pick_f0;
  logic signed [24:0]         pick_f1;
  logic [3:0]                 pick_start_index;
  logic                       pick_slot;
  logic [LATTICE_ENTRIES-1:0] pick_entry;

  sado_crossing_pick #(
    .ENTRIES (LATTICE_ENTRIES)
  ) u_crossing_pick (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (compared_valid),
    .in_f            (compared_f),
    .in_index        (compared_side.index),
    .in_slot         (compared_side.slot),
    .in_entry        (compared_side.entry),
    .out_valid       (pick_valid),
    .out_hit         (pick_hit),
    .out_f0          (pick_f0),
    .out_f1          (pick_f1),
    .out_start_index (pick_start_index),
    .out_slot        (pick_slot),
    .out_entry       (pick_entry)
  );

  // Secant steps
  logic        result_hit;
  logic [16:0] result_t;
  logic [23:4] result_h;
  logic [7:0]  result_i_hot;
  logic [7:0]  result_j_hot;
  logic        result_upper;

  sado_secant_unit #(
    .ENTRIES (LATTICE_ENTRIES)
  ) u_secant_unit (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pick_valid       (pick_valid),
    .pick_hit         (pick_hit),
    .pick_f0          (pick_f0),
    .pick_f1          (pick_f1),
    .pick_start_index (pick_start_index),
    .pick_slot        (pick_slot),
    .pick_entry       (pick_entry),
    .job_context      (job_context),
    .read_entry       (read_entry[1]),
    .read_x           (read_x[5:3]),
    .read_y           (read_y[5:3]),
    .read_data        (read_data[5:3]),
    .result_valid     (result_valid),
    .result_hit       (result_hit),
    .result_t         (result_t),
    .result_h         (result_h),
    .result_i_hot     (result_i_hot),
    .result_j_hot     (result_j_hot),
    .result_upper     (result_upper)
  );

  // Result
  sado_result u_result (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (result_valid),
    .in_tag        (result_tag),
    .in_hit        (result_hit),
    .in_t          (result_t),
    .in_h          (result_h),
    .in_i_hot      (result_i_hot),
    .in_j_hot      (result_j_hot),
    .in_upper      (result_upper),
    .res_in_valid  (res_in_valid),
    .res_in_data   (res_in_data),
    .res_out_valid (res_out_valid),
    .res_out_data  (res_out_data)
  );

endmodule
