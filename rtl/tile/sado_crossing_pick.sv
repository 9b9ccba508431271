// First crossing pick

module sado_crossing_pick #(
  parameter int ENTRIES = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Samples from the march evaluator
  input  logic               in_valid,
  input  logic signed [24:0] in_f,
  input  logic [3:0]         in_index,
  input  logic               in_slot,
  input  logic [ENTRIES-1:0] in_entry,

  // Bracket, valid one cycle after the last sample
  output logic               out_valid,
  output logic               out_hit,
  output logic signed [24:0] out_f0,
  output logic signed [24:0] out_f1,
  output logic [3:0]         out_start_index,
  output logic               out_slot,
  output logic [ENTRIES-1:0] out_entry
);

  localparam int SAMPLES = 16;
  localparam int LEVELS  = 4;

  // Keep the distances of one march
  logic [SAMPLES-1:0]             sample_write;
  logic [SAMPLES-1:0][24:0]       sample_f;

  for (genvar sample = 0; sample < SAMPLES; sample++) begin : gen_write
    assign sample_write[sample] = in_valid && in_index == 4'(sample);
  end

  sado_register_bank #(
    .WIDTH   (25),
    .ENTRIES (SAMPLES)
  ) u_samples (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (sample_write),
    .write_data   (in_f),
    .entries      (sample_f)
  );

  // Mark the sign changes
  // The last sample is taken from the evaluator output in the cycle before its slot is written.
  logic [SAMPLES-1:0] negative;
  logic [SAMPLES-1:0] change;

  for (genvar sample = 0; sample < SAMPLES - 1; sample++) begin : gen_negative
    assign negative[sample] = sample_f[sample][24];
  end

  assign negative[SAMPLES-1] = in_f[24];
  assign change[0]           = 1'b0;

  for (genvar sample = 1; sample < SAMPLES; sample++) begin : gen_change
    assign change[sample] = negative[sample] ^ negative[sample - 1];
  end

  // Form the prefix OR of the changes in a tree of depth four
  logic [LEVELS:0][SAMPLES-1:0] prefix;

  assign prefix[0] = change;

  for (genvar level = 1; level <= LEVELS; level++) begin : gen_level
    localparam int SPAN = 1 << (level - 1);

    for (genvar sample = 0; sample < SAMPLES; sample++) begin : gen_node
      if (sample >= SPAN) begin : gen_combine
        assign prefix[level][sample] = prefix[level - 1][sample] | prefix[level - 1][sample - SPAN];
      end else begin : gen_pass
        assign prefix[level][sample] = prefix[level - 1][sample];
      end
    end
  end

  // Keep only the first change
  logic [SAMPLES-1:1] first;

  for (genvar sample = 1; sample < SAMPLES; sample++) begin : gen_first
    assign first[sample] = change[sample] & ~prefix[LEVELS][sample - 1];
  end

  logic               last_sample;
  logic [SAMPLES-1:1] pick_first;

  assign last_sample = in_valid && in_index == 4'(SAMPLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= last_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (last_sample) begin
      pick_first <= first;
      out_hit    <= prefix[LEVELS][SAMPLES-1];
      out_slot   <= in_slot;
      out_entry  <= in_entry;
    end
  end

  // Select the bracket ends
  always_comb begin
    out_f0          = '0;
    out_f1          = '0;
    out_start_index = '0;
    for (int sample = 1; sample < SAMPLES; sample++) begin
      out_f0          = out_f0 | ({25{pick_first[sample]}} & sample_f[sample - 1]);
      out_f1          = out_f1 | ({25{pick_first[sample]}} & sample_f[sample]);
      out_start_index = out_start_index | ({4{pick_first[sample]}} & 4'(sample - 1));
    end
  end

endmodule
