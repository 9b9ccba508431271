// Sample march

module sado_march #(
  parameter int ENTRIES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Start of a march, with the job's slot and lattice entry
  input  logic                  load,
  input  logic                  load_slot,
  input  logic [ENTRIES-1:0]    load_entry,
  input  logic [1:0][5:0][23:0] job_context,

  // One sample a cycle
  output logic                  out_valid,
  output logic [23:0]           out_u,
  output logic [23:0]           out_v,
  output logic [23:0]           out_h,
  output logic [3:0]            out_index,
  output logic                  out_slot,
  output logic [ENTRIES-1:0]    out_entry
);

  logic [5:0][23:0] job;
  logic [2:0][23:0] step;

  assign job = job_context[load_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_index <= '0;
    end else if (load) begin
      out_valid <= 1'b1;
      out_index <= '0;
    end else if (out_valid) begin
      out_valid <= out_index != 4'd15;
      out_index <= out_index + 4'd1;
    end
  end

  // Accumulate the step
  // The step is copied at the load, which keeps the context select out of the adders.
  always_ff @(posedge clk) begin
    if (load) begin
      out_u     <= job[0];
      out_v     <= job[1];
      out_h     <= job[2];
      step      <= job[5:3];
      out_slot  <= load_slot;
      out_entry <= load_entry;
    end else if (out_valid) begin
      out_u <= out_u + step[0];
      out_v <= out_v + step[1];
      out_h <= out_h + step[2];
    end
  end

endmodule
