// Tile testbench

`timescale 1ns/1ps

module sado_tile_tb;

  localparam int MAX_RECORDS = 512;
  localparam int LATENCY_LIMIT = 88;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int RESET_CYCLES = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         job_in_valid = 1'b0;
  logic [1:0]   job_in_target = '0;
  logic [167:0] job_in_data = '0;
  logic         job_out_valid;
  logic [1:0]   job_out_target;
  logic [167:0] job_out_data;
  logic [3:0]   row_in_valid = '0;
  logic [11:0]  row_in_index = '0;
  logic [255:0] row_in_data = '0;
  logic [2:0]   row_out_valid;
  logic [8:0]   row_out_index;
  logic [191:0] row_out_data;
  logic         res_in_valid = 1'b0;
  logic [63:0]  res_in_data = '0;
  logic         res_out_valid;
  logic [63:0]  res_out_data;
  logic [3:0]   scan_out;

  sado_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'b0),
    .scan_out       (scan_out),
    .job_in_valid   (job_in_valid),
    .job_in_target  (job_in_target),
    .job_in_data    (job_in_data),
    .job_out_valid  (job_out_valid),
    .job_out_target (job_out_target),
    .job_out_data   (job_out_data),
    .row_in_valid   (row_in_valid),
    .row_in_index   (row_in_index),
    .row_in_data    (row_in_data),
    .row_out_valid  (row_out_valid),
    .row_out_index  (row_out_index),
    .row_out_data   (row_out_data),
    .res_in_valid   (res_in_valid),
    .res_in_data    (res_in_data),
    .res_out_valid  (res_out_valid),
    .res_out_data   (res_out_data)
  );

  // Case files
  logic [215:0] job_records [MAX_RECORDS];
  logic [511:0] lattices [256];
  logic [63:0]  expected_records [MAX_RECORDS];
  logic [63:0]  expected [int];
  int           arrival [int];

  string test;
  string cases;
  real   period_ns;
  int    errors;
  int    cycle;
  int    job_count;
  int    next_job;
  int    next_arrival;
  int    latency;
  int    results;
  int    passed_results;
  int    dropped;
  bit    in_reset;
  int    reset_at_job;
  int    reset_start;
  int    reset_end;

  // Load state of the job in its first eight cycles
  int           load_row;
  int           load_start;
  logic [511:0] load_lattice;

  // Inputs of the last cycle, for the feedthrough checks
  logic         last_job_valid;
  logic [1:0]   last_job_target;
  logic [167:0] last_job_data;
  logic [3:0]   last_row_valid;
  logic [11:0]  last_row_index;
  logic [255:0] last_row_data;
  logic         last_res_valid;
  logic [63:0]  last_res_data;

  // Result word of the last cycle, which must hold between results
  logic [63:0]  last_out_data;
  bit           out_data_known;

  task automatic fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 10) begin
      $finish;
    end
  endtask

  function automatic logic [255:0] random_wide();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Return 1 when an own result is due in the given cycle
  function automatic bit own_result_due(int when);
    if (latency < 0) begin
      return 1'b1;
    end
    foreach (arrival[tag]) begin
      if (arrival[tag] + latency == when) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Send nothing while rst_n is low
  function automatic bit driving_blocked();
    return cycle >= reset_start && cycle < reset_end;
  endfunction

  // Check one cycle of outputs against the inputs of the cycle before
  task automatic check_outputs();
    int tag;
    int own_latency;

    // Check the job bus
    if (in_reset) begin
      if (job_out_valid || row_out_valid != 3'b0 || res_out_valid) begin
        fail("a valid output is high during reset");
      end
      out_data_known = 1'b0;
      return;
    end
    if (job_out_valid !== (last_job_valid && last_job_target != 2'd0)) begin
      fail($sformatf("job_out_valid %0d after job_in_valid %0d target %0d", job_out_valid, last_job_valid,
                     last_job_target));
    end else if (job_out_valid && (job_out_target !== last_job_target - 2'd1 || job_out_data !== last_job_data)) begin
      fail("passed job changed");
    end

    // Check the passed lanes
    for (int lane = 0; lane < 3; lane++) begin
      if (row_out_valid[lane] !== last_row_valid[lane + 1]) begin
        fail($sformatf("row_out_valid[%0d] differs from lane %0d", lane, lane + 1));
      end else if (row_out_valid[lane]
                   && (row_out_index[3 * lane +: 3] !== last_row_index[3 * (lane + 1) +: 3]
                       || row_out_data[64 * lane +: 64] !== last_row_data[64 * (lane + 1) +: 64])) begin
        fail($sformatf("passed lane %0d changed", lane + 1));
      end
    end

    // Check that the result word holds between results
    if (!res_out_valid && out_data_known && res_out_data !== last_out_data) begin
      fail($sformatf("res_out_data changed from %h to %h while res_out_valid is low", last_out_data, res_out_data));
    end
    last_out_data = res_out_data;
    out_data_known = 1'b1;

    // Check the result chain
    if (last_res_valid) begin
      if (!res_out_valid || res_out_data !== last_res_data) begin
        fail($sformatf("res_in %h not passed, res_out_valid %0d data %h", last_res_data, res_out_valid, res_out_data));
      end else begin
        passed_results++;
      end
    end else if (res_out_valid) begin
      tag = int'(res_out_data[23:0]);
      if (!arrival.exists(tag)) begin
        fail($sformatf("result %h has a tag with no job in flight", res_out_data));
      end else begin
        own_latency = cycle - arrival[tag];
        if (res_out_data !== expected[tag]) begin
          fail($sformatf("tag %06h result %h, expected %h", tag, res_out_data, expected[tag]));
        end
        if (latency < 0) begin
          latency = own_latency;
          $display("tile latency %0d cycles", latency);
        end else if (own_latency != latency) begin
          fail($sformatf("tag %06h latency %0d, first job %0d", tag, own_latency, latency));
        end
        if (own_latency > LATENCY_LIMIT) begin
          fail($sformatf("latency %0d above %0d", own_latency, LATENCY_LIMIT));
        end
        arrival.delete(tag);
        results++;
      end
    end
  endtask

  // Drive the inputs of the next cycle
  task automatic drive_inputs();
    logic [215:0] record;
    logic [3:0]   lanes_valid;
    logic [255:0] lanes_data;
    logic [11:0]  lanes_index;
    int           tag;

    // Start an own job or pass a job to a neighbour
    job_in_valid = 1'b0;
    job_in_target = 2'($urandom_range(1, 3));
    job_in_data = 168'(random_wide());
    if (!driving_blocked() && next_job <= job_count && cycle >= next_arrival) begin
      record = job_records[next_job];
      tag = int'(record[23:0]);
      job_in_valid = 1'b1;
      job_in_target = 2'd0;
      job_in_data = {record[175:32], record[23:0]};
      arrival[tag] = cycle;
      load_row = 0;
      load_start = int'(record[202:200]);
      load_lattice = lattices[record[31:24]];
      next_job++;
      if (next_job <= job_count) begin
        next_arrival = cycle + int'(job_records[next_job][183:176]);
      end
    end else if (!driving_blocked() && $urandom_range(0, 2) == 0) begin
      job_in_valid = 1'b1;
    end

    // Put the job's rows on lane 0, random traffic on lanes 1 to 3
    lanes_valid = 4'($urandom);
    lanes_index = 12'($urandom);
    lanes_data = random_wide();
    lanes_valid[0] = 1'b0;
    if (load_row < 8) begin
      lanes_valid[0] = 1'b1;
      lanes_index[2:0] = 3'((load_start + load_row) % 8);
      lanes_data[63:0] = load_lattice[64 * ((load_start + load_row) % 8) +: 64];
      load_row++;
    end
    row_in_valid = lanes_valid;
    row_in_index = lanes_index;
    row_in_data = lanes_data;

    // Send a foreign result where the tile has none of its own
    res_in_valid = 1'b0;
    res_in_data = {random_wide()}[63:0];
    if (!driving_blocked() && $urandom_range(0, 3) == 0 && !own_result_due(cycle + 1)) begin
      res_in_valid = 1'b1;
    end
  endtask

  task automatic keep_inputs();
    last_job_valid = job_in_valid;
    last_job_target = job_in_target;
    last_job_data = job_in_data;
    last_row_valid = row_in_valid;
    last_row_index = row_in_index;
    last_row_data = row_in_data;
    last_res_valid = res_in_valid;
    last_res_data = res_in_data;
  endtask

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog: %0d of %0d results after %0d cycles", results, job_count, cycle);
    $finish;
  end

  // Run
  initial begin
    int seed;

    if (!$value$plusargs("test=%s", test)) begin
      test = "full_rate";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh({cases, "/tile_", test, "_jobs.hex"}, job_records);
    $readmemh({cases, "/tile_", test, "_lattices.hex"}, lattices);
    $readmemh({cases, "/tile_", test, "_expected.hex"}, expected_records);
    job_count = int'(job_records[0]);
    if (job_count < 1 || job_count >= MAX_RECORDS || int'(expected_records[0]) != job_count) begin
      $display("BENCH FAIL cannot read the cases of test %s from %s", test, cases);
      $finish;
    end
    for (int index = 1; index <= job_count; index++) begin
      expected[int'(expected_records[index][23:0])] = expected_records[index];
    end
    $display("tile test %s: %0d jobs at %0.3f ns", test, job_count, period_ns);
    reset_at_job = test == "gaps" ? job_count - 8 : job_count + 1;

    latency = -1;
    next_job = 1;
    next_arrival = RESET_CYCLES + 4;
    load_row = 8;
    reset_start = 0;
    reset_end = RESET_CYCLES;
    in_reset = 1'b1;

    while (next_job <= job_count || arrival.size() > 0 || last_res_valid) begin
      @(negedge clk);
      cycle++;
      keep_inputs();
      in_reset = cycle > reset_start && cycle <= reset_end;
      check_outputs();

      // Release the reset, then reset once in mid-traffic in the gaps test
      if (cycle == reset_end) begin
        rst_n = 1'b1;
      end
      if (next_job == reset_at_job && cycle == next_arrival - 1 && latency >= 0) begin
        $display("reset with %0d jobs in flight", arrival.size());
        dropped += arrival.size();
        arrival.delete();
        rst_n = 1'b0;
        reset_start = cycle;
        reset_end = cycle + RESET_CYCLES;
        next_arrival = reset_end + 40;
        reset_at_job = -1;
        load_row = 8;
      end
      drive_inputs();
      if (cycle % 500 == 0) begin
        $display("cycle %0d: %0d jobs sent, %0d results", cycle, next_job - 1, results);
      end
    end

    // Report
    repeat (4) @(negedge clk);
    $display("%0d results checked, %0d dropped by the reset, %0d foreign results passed", results, dropped,
             passed_results);
    if (results + dropped != job_count) begin
      fail($sformatf("%0d results for %0d jobs", results + dropped, job_count));
    end
    if (passed_results == 0) begin
      fail("no foreign result was passed");
    end
    if (latency < 0) begin
      fail("no latency measured");
    end else begin
      $display("FIGURE tile_latency_cycles %0d", latency);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
