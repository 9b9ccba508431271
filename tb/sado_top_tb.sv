// Top testbench

`timescale 1ns/1ps

module sado_top_tb;

  // Figures of the specification and the interface
  localparam int BLOCK_LATENCY_LIMIT = 108;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int BOTH_RESET_TAIL_CYCLES = 12;
  localparam int CREDIT_DEPTH_MAX = 64;
  localparam int QUEUE_DEPTH = 64;
  localparam int CREDIT_USE_CYCLES = 2;

  // Bench limits
  localparam int MAX_JOBS = 2048;
  localparam int MAX_FILLS = 1024;
  localparam int MAX_PHASES = 64;
  localparam int WATCHDOG_CYCLES = 140000;
  localparam int WAIT_LIMIT = 4000;
  localparam int COUNTER_HALF = 65536;

  // Record fields, as written by the case generator
  localparam int FLAG_DRAIN = 1;
  localparam int FLAG_PROBE = 2;
  localparam int FILL_FLAG_AFTER_DISPATCH = 1;
  localparam int RACE_TRIALS = 14;
  localparam int SINGLE_LOAD_TRIALS = 32;
  localparam int WAIT_TRIALS = 8;

  // Register map
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] ERROR = 8'h08;
  localparam logic [7:0] JOBS_ACCEPTED = 8'h10;
  localparam logic [7:0] RESULTS_SENT = 8'h14;
  localparam logic [7:0] HITS = 8'h18;
  localparam logic [7:0] FILL_BEATS = 8'h1C;
  localparam logic [7:0] STALL_CREDIT = 8'h20;
  localparam logic [7:0] STALL_TILE = 8'h24;
  localparam logic [7:0] STALL_FILL = 8'h28;
  localparam logic [31:0] CONTROL_RESET = 32'h0000FF01;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic [175:0] job_data = '0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [127:0] fill_data = '0;
  logic [9:0]   fill_addr = '0;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_credit = 1'b0;
  logic         s_axi_aclk;
  logic         s_axi_aresetn = 1'b0;
  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_out;

  sado_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_data      (job_data),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .fill_addr     (fill_addr),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_credit    (res_credit),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (8'b0),
    .scan_out      (scan_out)
  );

  // Case files
  logic [215:0] job_records [MAX_JOBS];
  logic [191:0] fill_records [MAX_FILLS];
  logic [63:0]  expected_records [MAX_JOBS];
  logic [63:0]  expected [int];
  int           job_count;
  int           fill_count;
  int           phase_job_first [MAX_PHASES];
  int           phase_job_end [MAX_PHASES];
  int           phase_fill_first [MAX_PHASES];
  int           phase_fill_end [MAX_PHASES];

  string test;
  string cases;
  real   period_ns;
  int    errors;
  int    cycle;
  event  step_done;
  int    pending_forks;

  // Phase being driven
  bit phase_running;
  int phase;
  int job_index;
  int fill_index;
  int phase_jobs_accepted;
  int phase_fills_accepted;
  int phase_results;
  int job_wait_start;
  int fill_wait_start;
  bit job_taken;
  bit fill_taken;
  int job_limit = MAX_JOBS;

  // Jobs in flight, oldest first
  int accepted_tags [$];
  int accept_cycle [int];
  bit probe_job [int];
  int result_cycles [$];
  int probe_latencies [$];

  // Counts since the last core reset
  int jobs_accepted;
  int results_received;
  int hits_received;
  int fill_beats;
  int credits_granted;
  int results_total;
  int last_result_cycle;

  // Credit return
  bit credit_auto;
  int credit_depth;
  int race_dispatch_cycle;
  int credit_delay_max;
  int credit_pending;
  int credit_due [$];
  int last_credit_cycle;

  // Reset state
  bit core_running;
  int core_reset_start;
  int core_release_cycle;
  int ready_rise_latency;
  int first_cycle;
  int aclk_low_since;
  bit last_aclk;
  int aclk_rise_cycle;

  // Offers that traversal keeps up across a core reset
  bit job_held = 1'b0;
  bit fill_held = 1'b0;
  bit credit_held = 1'b0;
  bit dropped_tags [int];

  // AXI master
  bit          axi_abort;
  logic        late_awready;
  logic        late_wready;
  logic        late_bvalid;
  logic [1:0]  late_bresp;
  logic        late_arready;
  logic        late_rvalid;
  logic [31:0] late_rdata;
  logic [1:0]  late_rresp;
  bit          axi_random_timing;
  int          read_transfer_cycle;
  int          write_transfer_cycle;

  task automatic fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  // Step the job, fill and credit engine at every falling clk edge

  task automatic take_result();
    int tag;
    int latency;

    if (!res_valid) begin
      return;
    end
    tag = int'(res_data[23:0]);
    if (dropped_tags.exists(tag)) begin
      fail($sformatf("result %h for a job offered during the core reset", res_data));
    end
    if (accepted_tags.size() == 0) begin
      fail($sformatf("result %h with no job in flight", res_data));
      return;
    end
    if (tag != accepted_tags[0]) begin
      fail($sformatf("result tag %06h out of order, oldest job %06h", tag, accepted_tags[0]));
      foreach (accepted_tags[index]) begin
        if (accepted_tags[index] == tag) begin
          accepted_tags.delete(index);
          break;
        end
      end
    end else begin
      void'(accepted_tags.pop_front());
    end
    if (!expected.exists(tag)) begin
      fail($sformatf("result %h has an unknown tag", res_data));
    end else if (res_data !== expected[tag]) begin
      fail($sformatf("tag %06h result %h, expected %h", tag, res_data, expected[tag]));
    end
    if (accept_cycle.exists(tag)) begin
      latency = cycle - accept_cycle[tag];
      if (probe_job.exists(tag)) begin
        probe_latencies.push_back(latency);
        $display("cycle %0d: block latency %0d cycles without contention", cycle, latency);
      end
      accept_cycle.delete(tag);
    end
    results_received++;
    results_total++;
    hits_received += int'(res_data[24]);
    phase_results++;
    result_cycles.push_back(cycle);
    last_result_cycle = cycle;
    if (results_received > credits_granted) begin
      fail($sformatf("%0d results against %0d credits", results_received, credits_granted));
    end
    if (credit_auto) begin
      credit_due.push_back(cycle + $urandom_range(0, credit_delay_max));
    end
  endtask

  task automatic drive_credit();
    while (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      credit_pending++;
    end
    res_credit = !core_running && credit_held;
    if (core_running && credit_pending > 0) begin
      res_credit = 1'b1;
      credit_pending--;
      credits_granted++;
      last_credit_cycle = cycle;
    end
  endtask

  task automatic drive_job();
    logic [215:0] record;
    int           tag;
    int           flags;

    if (job_taken) begin
      job_valid = 1'b0;
      job_taken = 1'b0;
      job_index++;
    end

    // Replace an offer held over the core reset in the first open cycle
    if (job_held && core_running) begin
      job_valid = 1'b0;
      job_held = 1'b0;
    end
    if (!core_running || !phase_running) begin
      return;
    end
    if (!job_valid && job_index < phase_job_end[phase] && phase_jobs_accepted < job_limit) begin
      record = job_records[job_index];
      flags = int'(record[207:204]);
      if (phase_fills_accepted >= int'(record[199:184])
          && ((flags & (FLAG_DRAIN | FLAG_PROBE)) == 0 || accepted_tags.size() == 0)) begin
        if (job_wait_start < 0) begin
          job_wait_start = cycle;
        end
        if (cycle >= job_wait_start + int'(record[183:176])) begin
          job_valid = 1'b1;
          job_data = record[175:0];
          dropped_tags.delete(int'(record[23:0]));
        end
      end
    end
    if (job_valid && job_ready) begin
      tag = int'(job_data[23:0]);
      accepted_tags.push_back(tag);
      accept_cycle[tag] = cycle;
      if ((int'(job_records[job_index][207:204]) & FLAG_PROBE) != 0) begin
        probe_job[tag] = 1'b1;
      end
      jobs_accepted++;
      phase_jobs_accepted++;
      job_taken = 1'b1;
      job_wait_start = -1;
    end
  endtask

  task automatic drive_fill();
    logic [191:0] record;

    if (fill_taken) begin
      fill_valid = 1'b0;
      fill_taken = 1'b0;
      fill_index++;
    end
    if (fill_held && core_running) begin
      fill_valid = 1'b0;
      fill_held = 1'b0;
    end
    if (!core_running || !phase_running) begin
      return;
    end
    if (!fill_valid && fill_index < phase_fill_end[phase]) begin
      record = fill_records[fill_index];
      if (phase_jobs_accepted >= int'(record[155:140]) && phase_results >= int'(record[171:156])
          && ((int'(record[183:180]) & FILL_FLAG_AFTER_DISPATCH) == 0 || cycle >= race_dispatch_cycle)) begin
        if (fill_wait_start < 0) begin
          fill_wait_start = cycle;
        end
        if (cycle >= fill_wait_start + int'(record[179:172])) begin
          fill_valid = 1'b1;
          fill_data = record[127:0];
          fill_addr = record[137:128];
        end
      end
    end
    if (fill_valid && fill_ready) begin
      fill_beats++;
      phase_fills_accepted++;
      fill_taken = 1'b1;
      fill_wait_start = -1;
    end
  endtask

  // Check what the ports show in and around the resets
  task automatic check_ports();
    bit core_quiet;

    // Check the core ports during the core reset
    core_quiet = !core_running && cycle > core_reset_start && cycle < first_cycle;
    if (core_quiet && (job_ready || fill_ready || res_valid)) begin
      fail($sformatf("core reset: job_ready %0d fill_ready %0d res_valid %0d", job_ready, fill_ready, res_valid));
    end

    // Check the AXI outputs during the AXI reset
    if (!s_axi_aresetn && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)) begin
      fail("AXI reset: a ready or valid output is high");
    end

    // Check that aclk divides clk by two, stops low in the core reset and restarts
    if (s_axi_aclk && !last_aclk) begin
      aclk_rise_cycle = cycle;
    end
    if (core_running && cycle > core_release_cycle + 4 && s_axi_aclk == last_aclk) begin
      fail("s_axi_aclk does not toggle every clk cycle");
    end
    if (!core_running && !test_mode && rst_n == 1'b0 && cycle >= core_reset_start + 3 && s_axi_aclk) begin
      fail("s_axi_aclk runs during the core reset");
    end
    if (core_running && cycle == core_release_cycle + 4 && aclk_rise_cycle <= core_release_cycle) begin
      fail("s_axi_aclk has not restarted three cycles after the core reset");
    end
    last_aclk = s_axi_aclk;
  endtask

  // Sample the AXI outputs for the master, one half clk cycle before the next aclk edge
  task automatic sample_axi();
    late_awready = s_axi_awready;
    late_wready = s_axi_wready;
    late_bvalid = s_axi_bvalid;
    late_bresp = s_axi_bresp;
    late_arready = s_axi_arready;
    late_rvalid = s_axi_rvalid;
    late_rdata = s_axi_rdata;
    late_rresp = s_axi_rresp;
  endtask

  task automatic engine_step();
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at cycle %0d: %0d results, %0d jobs in flight", cycle, results_total,
               accepted_tags.size());
      $finish;
    end

    // Find the first cycle after the core reset
    if (!core_running && rst_n && cycle > core_release_cycle && job_ready) begin
      core_running = 1'b1;
      first_cycle = cycle;
    end
    check_ports();
    sample_axi();
    if (core_running) begin
      take_result();
    end
    drive_credit();
    drive_job();
    drive_fill();
  endtask

  // Check that every high phase of s_axi_aclk lasts a full clk period, also when rst_n falls inside it
  realtime aclk_rise_time;
  bit      aclk_seen;

  initial begin
    aclk_seen = 1'b0;
    forever begin
      @(posedge s_axi_aclk);
      aclk_rise_time = $realtime;
      aclk_seen = 1'b1;
      @(negedge s_axi_aclk);
      if (aclk_seen && $realtime - aclk_rise_time < 0.99 * period_ns) begin
        fail($sformatf("s_axi_aclk high for %.3f ns, less than one clk period", $realtime - aclk_rise_time));
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      engine_step();
      ->step_done;
    end
  end

  task automatic cycles(int count);
    repeat (count) @(step_done);
  endtask

  // Wait for the blocks forked by a run
  task automatic wait_forks();
    while (pending_forks > 0) begin
      cycles(1);
    end
  endtask

  task automatic start_phase(int number);
    if (phase_job_first[number] == phase_job_end[number] && phase_fill_first[number] == phase_fill_end[number]) begin
      fail($sformatf("phase %0d has no records", number));
    end
    phase = number;
    job_index = phase_job_first[number];
    fill_index = phase_fill_first[number];
    phase_jobs_accepted = 0;
    phase_fills_accepted = 0;
    phase_results = 0;
    job_wait_start = -1;
    fill_wait_start = -1;
    job_taken = 1'b0;
    fill_taken = 1'b0;
    phase_running = 1'b1;
  endtask

  function automatic bit phase_finished();
    return job_index >= phase_job_end[phase] && fill_index >= phase_fill_end[phase] && accepted_tags.size() == 0;
  endfunction

  task automatic finish_phase();
    int waited = 0;
    int last_results = results_total;

    while (!phase_finished()) begin
      cycles(1);
      waited = results_total != last_results ? 0 : waited + 1;
      last_results = results_total;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("phase %0d stalls: job %0d, fill %0d, %0d jobs in flight, %0d results", phase,
                       job_index, fill_index, accepted_tags.size(), phase_results));
        $finish;
      end
    end
    phase_running = 1'b0;
    $display("cycle %0d: phase %0d done, %0d results in total", cycle, phase, results_total);
  endtask

  task automatic run_phase(int number);
    start_phase(number);
    finish_phase();
  endtask

  task automatic stop_phase();
    phase_running = 1'b0;
    job_valid = 1'b0;
    fill_valid = 1'b0;
  endtask

  // Grant credits from the first cycle after the core reset
  task automatic grant(int count);
    credit_pending += count;
  endtask

  // Keep the job and fill offers up over the reset, raising one where none is open
  task automatic hold_offers();
    int index;

    phase_running = 1'b0;
    job_taken = 1'b0;
    fill_taken = 1'b0;
    index = job_index < phase_job_end[phase] ? job_index : phase_job_first[phase];
    if (!job_valid && index >= 0) begin
      job_data = job_records[index][175:0];
      job_valid = 1'b1;
    end
    index = fill_index < phase_fill_end[phase] ? fill_index : phase_fill_first[phase];
    if (!fill_valid && index >= 0) begin
      fill_data = fill_records[index][127:0];
      fill_addr = fill_records[index][137:128];
      fill_valid = 1'b1;
    end
    if (job_valid) begin
      dropped_tags[int'(job_data[23:0])] = 1'b1;
    end
    job_held = job_valid;
    fill_held = fill_valid;
  endtask

  // Assert the core reset after this cycle's step
  // Traversal is reset with the core and drops its offers, unless keep_offers holds them and res_credit high
  // through the reset.
  task automatic assert_core_reset(bit keep_offers = 1'b0);
    rst_n = 1'b0;
    core_running = 1'b0;
    core_reset_start = cycle;
    core_release_cycle = WATCHDOG_CYCLES;
    first_cycle = WATCHDOG_CYCLES;
    if (keep_offers) begin
      hold_offers();
    end else begin
      stop_phase();
    end
    credit_held = keep_offers;
    res_credit = keep_offers;
    credit_pending = 0;
    credit_due.delete();
    accepted_tags.delete();
    accept_cycle.delete();
    jobs_accepted = 0;
    results_received = 0;
    hits_received = 0;
    fill_beats = 0;
    credits_granted = 0;

    // Check that both ports close before the next clk edge
    fork
      begin
        #(period_ns / 4.0);
        if (job_ready || fill_ready) begin
          fail($sformatf("job_ready %0d fill_ready %0d after rst_n falls, before the next clk edge", job_ready,
                         fill_ready));
        end
      end
    join_none
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  // Hold the core reset for a number of cycles, then wait for job_ready
  task automatic core_reset(int length, bit keep_offers = 1'b0);
    assert_core_reset(keep_offers);
    cycles(length);
    release_core_reset();
    wait_first_cycle();
    grant(credit_depth);
  endtask

  // Wait until the step of the cycle before the first cycle after the core reset
  task automatic wait_first_cycle();
    int waited = 0;

    while (cycle + 1 < core_release_cycle + ready_rise_latency) begin
      cycles(1);
    end
    if (ready_rise_latency == 0) begin
      while (!core_running) begin
        cycles(1);
        waited++;
        if (waited > 100) begin
          fail("job_ready does not rise after the core reset");
          $finish;
        end
      end
    end
  endtask

  // Check that the first cycle came exactly when it should
  task automatic check_first_cycle();
    if (!core_running || first_cycle != core_release_cycle + ready_rise_latency) begin
      fail($sformatf("job_ready rose in cycle %0d, %0d cycles after rst_n, expected %0d", first_cycle,
                     first_cycle - core_release_cycle, ready_rise_latency));
    end
  endtask

  task automatic assert_axi_reset();
    s_axi_aresetn = 1'b0;
    axi_abort = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // Release the AXI reset in the first half of an aclk cycle
  task automatic release_axi_reset();
    @(posedge s_axi_aclk);
    @(step_done);
    s_axi_aresetn = 1'b1;
    axi_abort = 1'b0;
  endtask

  // Hold the AXI reset over a number of aclk edges
  task automatic axi_reset(int length);
    assert_axi_reset();
    repeat (length - 1) @(posedge s_axi_aclk);
    release_axi_reset();
  endtask

  // Sample at the aclk edge, drive at the clk falling edge after it
  task automatic axi_edge();
    @(posedge s_axi_aclk);
  endtask

  task automatic axi_drive_point();
    @(step_done);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output bit done);
    int address_delay;
    int data_delay;
    int response_delay;
    int elapsed = 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;

    done = 1'b0;
    address_delay = axi_random_timing ? $urandom_range(0, 2) : 0;
    data_delay = axi_random_timing ? $urandom_range(0, 2) : 0;
    response_delay = axi_random_timing ? $urandom_range(0, 2) : 0;
    axi_edge();
    axi_drive_point();
    while (!(address_done && data_done)) begin
      if (axi_abort) begin
        return;
      end
      if (!address_done && elapsed >= address_delay) begin
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
      end
      if (!data_done && elapsed >= data_delay) begin
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1'b1;
      end
      axi_edge();
      if (axi_abort) begin
        return;
      end
      if (s_axi_wvalid && late_wready) begin
        write_transfer_cycle = cycle;
      end
      address_done |= s_axi_awvalid && late_awready;
      data_done |= s_axi_wvalid && late_wready;
      axi_drive_point();
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
      elapsed++;
      if (elapsed > WAIT_LIMIT) begin
        fail($sformatf("AXI write to %02h not accepted", address));
        return;
      end
    end

    // Take the response
    elapsed = 0;
    while (1) begin
      s_axi_bready = elapsed >= response_delay;
      axi_edge();
      if (axi_abort) begin
        return;
      end
      if (s_axi_bready && late_bvalid) begin
        if (late_bresp != 2'b00) begin
          fail($sformatf("AXI write to %02h answered %0d", address, late_bresp));
        end
        axi_drive_point();
        s_axi_bready = 1'b0;
        done = 1'b1;
        return;
      end
      axi_drive_point();
      elapsed++;
      if (elapsed > WAIT_LIMIT) begin
        fail($sformatf("AXI write to %02h has no response", address));
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output bit done);
    int address_delay;
    int response_delay;
    int elapsed = 0;

    done = 1'b0;
    data = '0;
    address_delay = axi_random_timing ? $urandom_range(0, 2) : 0;
    response_delay = axi_random_timing ? $urandom_range(0, 2) : 0;
    axi_edge();
    axi_drive_point();
    while (1) begin
      if (axi_abort) begin
        return;
      end
      if (elapsed >= address_delay) begin
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
      end
      axi_edge();
      if (axi_abort) begin
        return;
      end
      if (s_axi_arvalid && late_arready) begin
        read_transfer_cycle = cycle;
        axi_drive_point();
        s_axi_arvalid = 1'b0;
        break;
      end
      axi_drive_point();
      elapsed++;
      if (elapsed > WAIT_LIMIT) begin
        fail($sformatf("AXI read of %02h not accepted", address));
        return;
      end
    end

    // Take the data
    elapsed = 0;
    while (1) begin
      s_axi_rready = elapsed >= response_delay;
      axi_edge();
      if (axi_abort) begin
        return;
      end
      if (s_axi_rready && late_rvalid) begin
        if (late_rresp != 2'b00) begin
          fail($sformatf("AXI read of %02h answered %0d", address, late_rresp));
        end
        data = late_rdata;
        axi_drive_point();
        s_axi_rready = 1'b0;
        done = 1'b1;
        return;
      end
      axi_drive_point();
      elapsed++;
      if (elapsed > WAIT_LIMIT) begin
        fail($sformatf("AXI read of %02h has no data", address));
        return;
      end
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    bit done;

    axi_write(address, data, strobe, done);
    if (!done) begin
      fail($sformatf("AXI write to %02h did not complete", address));
    end
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    bit done;

    axi_read(address, data, done);
    if (!done) begin
      fail($sformatf("AXI read of %02h did not complete", address));
    end
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] value, string name);
    logic [31:0] data;

    read_register(address, data);
    if (data !== value) begin
      fail($sformatf("%s reads %h, expected %h", name, data, value));
    end
  endtask

  // Compare the event counters with the bench's counts while the block is idle
  task automatic check_counters(string when);
    $display("cycle %0d: counters %s: %0d jobs, %0d results, %0d hits, %0d fill beats", cycle, when, jobs_accepted,
             results_received, hits_received, fill_beats);
    expect_register(JOBS_ACCEPTED, jobs_accepted, "JOBS_ACCEPTED");
    expect_register(RESULTS_SENT, results_received, "RESULTS_SENT");
    expect_register(HITS, hits_received, "HITS");
    expect_register(FILL_BEATS, fill_beats, "FILL_BEATS");
  endtask

  // Check STATUS of an idle block once every credit has come back
  task automatic check_idle_status(int credits);
    while (credit_due.size() > 0 || credit_pending > 0) begin
      cycles(1);
    end
    cycles(CREDIT_USE_CYCLES);
    expect_register(STATUS, 32'(credits) << 8, "STATUS when idle");
  endtask

  task automatic power_up(int depth);
    int waited = 0;

    // Hold both resets, release the AXI reset 12 clk cycles after the core reset
    core_reset_start = 0;
    core_release_cycle = WATCHDOG_CYCLES;
    first_cycle = WATCHDOG_CYCLES;
    cycles(CORE_RESET_CYCLES + 4);
    release_core_reset();
    pending_forks++;
    fork
      begin
        cycles(BOTH_RESET_TAIL_CYCLES);
        repeat (AXI_RESET_CYCLES) @(posedge s_axi_aclk);
        release_axi_reset();
        pending_forks--;
      end
    join_none
    while (!core_running) begin
      cycles(1);
      waited++;
      if (waited > 100) begin
        fail("job_ready does not rise after power-up");
        $finish;
      end
    end
    ready_rise_latency = first_cycle - core_release_cycle;
    $display("cycle %0d: core reset ends, job_ready rises %0d cycles after rst_n", cycle, ready_rise_latency);
    credit_depth = depth;
    grant(depth);
    while (!s_axi_aresetn || credit_pending > 0) begin
      cycles(1);
    end
    cycles(4);
  endtask

  task automatic report_latency();
    int block_latency;

    if (probe_latencies.size() == 0) begin
      fail("no job without contention was measured");
      return;
    end
    block_latency = probe_latencies[0];
    foreach (probe_latencies[index]) begin
      if (probe_latencies[index] != block_latency) begin
        fail($sformatf("block latency %0d differs from %0d", probe_latencies[index], block_latency));
      end
    end
    if (block_latency > BLOCK_LATENCY_LIMIT) begin
      fail($sformatf("block latency %0d above %0d", block_latency, BLOCK_LATENCY_LIMIT));
    end
    $display("FIGURE block_latency_cycles %0d", block_latency);
  endtask

  task automatic run_workload();
    int first_index;
    int last_index;
    real rate;

    credit_delay_max = 1;
    power_up(CREDIT_DEPTH_MAX);
    run_phase(0);

    // Measure the rate over the sustained jobs, leaving out the first and last queue fill
    first_index = 1 + QUEUE_DEPTH;
    last_index = result_cycles.size() - 8 - QUEUE_DEPTH;
    rate = 16.0 * real'(last_index - first_index) / real'(result_cycles[last_index] - result_cycles[first_index]);
    $display("steady window: results %0d to %0d, cycles %0d to %0d", first_index, last_index,
             result_cycles[first_index], result_cycles[last_index]);
    $display("FIGURE jobs_per_16_cycles %0.2f", rate);
    if (rate < 7.0) begin
      fail($sformatf("%0.2f jobs per 16 cycles on the workload, below 7", rate));
    end
    report_latency();
    check_counters("after the workload");
    check_idle_status(CREDIT_DEPTH_MAX);
  endtask

  task automatic run_gaps();
    credit_delay_max = 12;
    axi_random_timing = 1'b1;
    power_up(48 + $urandom_range(0, 16));
    run_phase(0);
    check_counters("after random gaps");
  endtask

  // Refill a lattice while two jobs load it, or while one job loads it and one loads another lattice; the credits
  // decide when they leave the queue. The wait trials come last and refill while two jobs load, in four beat orders,
  // so that the job sent after the refill waits at the head while beats of its lattice are written one by one; each
  // must raise STALL_FILL. The mixed phase RACE_TRIALS runs after all trials.
  task automatic run_fill_races();
    int number;
    int jobs;
    bit single_load;
    bit wait_trial;
    logic [31:0] stall_before;
    logic [31:0] stall_after;

    credit_auto = 1'b0;
    power_up(0);
    for (int trial = 0; trial < RACE_TRIALS + SINGLE_LOAD_TRIALS + WAIT_TRIALS; trial++) begin
      number = trial < RACE_TRIALS ? trial : trial + 1;
      single_load = trial >= RACE_TRIALS && trial < RACE_TRIALS + SINGLE_LOAD_TRIALS;
      wait_trial = trial >= RACE_TRIALS + SINGLE_LOAD_TRIALS;
      if (wait_trial) begin
        read_register(STALL_FILL, stall_before);
      end
      race_dispatch_cycle = WATCHDOG_CYCLES;
      start_phase(number);
      while (phase_jobs_accepted < 2) begin
        cycles(1);
      end
      cycles(12);

      // Grant so that the bank phase of the raced load moves on by one from trial to trial, against the round robin,
      // which moves on by the trial's jobs
      if (single_load) begin
        jobs = phase_job_end[number] - phase_job_first[number];
        while ((cycle + (trial - RACE_TRIALS) * (jobs - 1)) % 8 != 0) begin
          cycles(1);
        end
      end
      grant(2);
      race_dispatch_cycle = cycle + 2 + CREDIT_USE_CYCLES;
      while (phase_fills_accepted < phase_fill_end[number] - phase_fill_first[number]) begin
        cycles(1);
      end
      grant(1);
      finish_phase();
      if (wait_trial) begin
        read_register(STALL_FILL, stall_after);
        if (stall_after == stall_before) begin
          fail($sformatf("wait trial %0d: STALL_FILL did not count, so the job after the refill never waited at the head",
                         trial - RACE_TRIALS - SINGLE_LOAD_TRIALS));
        end
      end
    end
    credit_auto = 1'b1;
    credit_delay_max = 2;
    grant(CREDIT_DEPTH_MAX);
    run_phase(RACE_TRIALS);
    check_counters("after the fill races");
    check_idle_status(CREDIT_DEPTH_MAX);
  endtask

  task automatic run_credits();
    logic [31:0] data;
    int          results_before;

    // Return one credit in the last cycle of the reset, where it is lost, and one in the first cycle
    credit_auto = 1'b0;
    credit_depth = 0;
    core_reset_start = 0;
    core_release_cycle = WATCHDOG_CYCLES;
    first_cycle = WATCHDOG_CYCLES;
    pending_forks++;
    fork
      begin
        cycles(CORE_RESET_CYCLES + 12);
        repeat (AXI_RESET_CYCLES) @(posedge s_axi_aclk);
        release_axi_reset();
        pending_forks--;
      end
    join_none
    cycles(CORE_RESET_CYCLES + 4);
    release_core_reset();
    while (!core_running) begin
      cycles(1);
      if (!core_running) begin
        res_credit = 1'b1;
      end
      if (cycle > core_release_cycle + 100) begin
        fail("job_ready does not rise after power-up");
        $finish;
      end
    end
    ready_rise_latency = first_cycle - core_release_cycle;
    res_credit = 1'b1;
    credits_granted = 1;
    $display("cycle %0d: one credit in the first cycle, %0d cycles after rst_n, the others lost", cycle,
             ready_rise_latency);
    cycles(1);
    res_credit = 1'b0;
    while (!s_axi_aresetn) begin
      cycles(1);
    end
    expect_register(STATUS, 32'h00000100, "STATUS after one credit");

    // Dispatch one of three jobs against the single credit
    start_phase(0);
    cycles(600);
    if (results_received != 1) begin
      fail($sformatf("%0d results against a single credit", results_received));
    end
    expect_register(STATUS, 32'h00000002, "STATUS with two jobs waiting for credits");
    read_register(STALL_CREDIT, data);
    if (data == 0) begin
      fail("STALL_CREDIT does not count");
    end
    grant(2);
    finish_phase();

    // Sustain jobs with a depth of two
    credit_auto = 1'b1;
    credit_delay_max = 3;
    grant(2);
    run_phase(1);
    check_idle_status(2);

    // Over-return after a reset, then clear the error
    core_reset(CORE_RESET_CYCLES);
    cycles(1);
    check_first_cycle();
    credit_auto = 1'b0;
    grant(CREDIT_DEPTH_MAX + 6);
    cycles(CREDIT_DEPTH_MAX + 12);
    expect_register(STATUS, 32'h01004000, "STATUS after an over-return");
    expect_register(ERROR, 32'h00000001, "ERROR after an over-return");
    write_register(ERROR, 32'h00000000);
    expect_register(ERROR, 32'h00000001, "ERROR after writing 0");
    write_register(ERROR, 32'hFFFFFFFF);
    expect_register(ERROR, 32'h00000000, "ERROR after writing 1");
    expect_register(STATUS, 32'h00004000, "STATUS after clearing the error");

    // Use exactly the 64 credits held
    credits_granted = CREDIT_DEPTH_MAX;
    start_phase(2);
    while (results_received < CREDIT_DEPTH_MAX && cycle < WATCHDOG_CYCLES) begin
      cycles(1);
    end
    results_before = results_received;
    cycles(400);
    if (results_received != CREDIT_DEPTH_MAX || results_before != CREDIT_DEPTH_MAX) begin
      fail($sformatf("%0d results against %0d credits", results_received, CREDIT_DEPTH_MAX));
    end
    expect_register(STATUS, 32'h00000010, "STATUS with 16 jobs waiting for credits");
    grant(16);
    finish_phase();
    check_idle_status(0);

    // Take a job and a credit in the first cycle after a reset that clears a credit error
    grant(CREDIT_DEPTH_MAX + 1);
    cycles(CREDIT_DEPTH_MAX + 8);
    expect_register(ERROR, 32'h00000001, "ERROR after a second over-return");
    core_reset(CORE_RESET_CYCLES);
    credit_auto = 1'b1;
    grant(8);
    start_phase(3);
    cycles(1);
    check_first_cycle();
    if (jobs_accepted != 1) begin
      fail("job in the first cycle after the core reset not accepted");
    end
    finish_phase();
    check_counters("after the credit tests");
    expect_register(ERROR, 32'h00000000, "ERROR after the core reset");

    // Follow job_ready and fill_ready at a full queue and a full fill buffer
    run_queue_ready();
    run_buffer_ready();
  endtask

  // Run traffic, hit it with a core reset while an AXI transfer is in progress
  task automatic run_core_reset();
    logic [31:0] control;
    logic [31:0] data;
    bit          done;
    int          offset;
    int          length;
    int          phase_count;

    credit_auto = 1'b1;
    credit_delay_max = 4;
    axi_random_timing = 1'b1;
    power_up(CREDIT_DEPTH_MAX);
    run_phase(0);
    control = CONTROL_RESET;
    phase_count = 10;
    for (int number = 1; number <= phase_count; number++) begin
      start_phase(number);
      cycles(1);
      if (number > 1) begin
        check_first_cycle();
        if (jobs_accepted != 1 || fill_beats != 1) begin
          fail($sformatf("first cycle after the core reset: %0d jobs, %0d fill beats accepted", jobs_accepted,
                         fill_beats));
        end
      end
      if (number == phase_count) begin
        break;
      end
      cycles($urandom_range(30, 260));

      // Start an AXI transfer and reset the core a few cycles into it
      offset = number % 6;
      length = CORE_RESET_CYCLES + (number % 3) * 7;
      if (number % 2 == 1) begin
        control = {16'h0, 8'($urandom_range(1, 255)), 8'h01};
        pending_forks++;
        fork
          begin
            axi_write(CONTROL, control, 4'hF, done);
            if (!done) begin
              fail("AXI write caught by the core reset did not complete");
            end
            pending_forks--;
          end
        join_none
      end else begin
        pending_forks++;
        fork
          begin
            axi_read(CONTROL, data, done);
            if (!done || data !== control) begin
              fail($sformatf("AXI read caught by the core reset: done %0d data %h, expected %h", done, data,
                             control));
            end
            pending_forks--;
          end
        join_none
      end
      cycles(offset);
      $display("cycle %0d: core reset for %0d cycles, %0d jobs in flight", cycle, length, accepted_tags.size());
      core_reset(length);
    end
    finish_phase();
    wait_forks();
    expect_register(CONTROL, control, "CONTROL after core resets");
    write_register(CONTROL, CONTROL_RESET);
    check_counters("after the core resets");
    check_idle_status(CREDIT_DEPTH_MAX);
    run_resets_in_traffic();
  endtask

  // Reset the AXI domain alone in mid-traffic, and access it in the first cycle after
  task automatic run_axi_reset();
    logic [31:0] data;
    bit          done;
    int          results_before;

    credit_auto = 1'b1;
    credit_delay_max = 2;
    axi_random_timing = 1'b1;
    power_up(CREDIT_DEPTH_MAX);
    run_phase(0);
    start_phase(1);
    while (phase_results < 20) begin
      cycles(1);
    end
    for (int round = 0; round < 6; round++) begin
      cycles($urandom_range(20, 80));
      write_register(CONTROL, {16'h0, 8'($urandom_range(1, 255)), 8'h01});
      pending_forks++;
      fork
        begin
          if (round % 2 == 0) begin
            axi_write(CONTROL, 32'h00000001, 4'hF, done);
          end else begin
            axi_read(STATUS, data, done);
          end
          pending_forks--;
        end
      join_none
      cycles(round);
      results_before = results_total;
      $display("cycle %0d: AXI reset for %0d aclk cycles", cycle, AXI_RESET_CYCLES + round);
      axi_reset(AXI_RESET_CYCLES + round);
      wait_forks();
      expect_register(CONTROL, CONTROL_RESET, "CONTROL in the first cycle after the AXI reset");
      if (results_total == results_before && accepted_tags.size() > 0) begin
        fail("no result during the AXI reset");
      end
    end
    finish_phase();
    check_counters("after the AXI resets");
    check_idle_status(CREDIT_DEPTH_MAX);
  endtask

  // Reset at minimum length from a random state, in every clk cycle of an AXI write
  task automatic run_reset_minimum();
    logic [31:0] control;
    logic [31:0] written;
    bit          done;
    int          number;

    credit_auto = 1'b1;
    credit_delay_max = 6;
    axi_random_timing = 1'b1;
    power_up(CREDIT_DEPTH_MAX);
    run_phase(0);
    control = CONTROL_RESET;
    number = 1;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 8; offset++) begin
        start_phase(number);
        cycles($urandom_range(10, 120));

        // Write CONTROL and reset some cycles after the write starts
        written = {16'h0, 8'($urandom_range(1, 255)), 8'h01};
        pending_forks++;
        fork
          begin
            axi_write(CONTROL, written, 4'hF, done);
            pending_forks--;
          end
        join_none
        @(posedge s_axi_aclk);
        cycles(1 + offset);
        if (kind == 0) begin
          core_reset(CORE_RESET_CYCLES);
          control = written;
        end else if (kind == 1) begin
          axi_reset(AXI_RESET_CYCLES);
          control = CONTROL_RESET;
        end else begin
          assert_axi_reset();
          core_reset(CORE_RESET_CYCLES);
          pending_forks++;
          fork
            begin
              cycles(BOTH_RESET_TAIL_CYCLES - (cycle - core_release_cycle));
              release_axi_reset();
              pending_forks--;
            end
          join_none
          control = CONTROL_RESET;
        end

        // Access every port in the first cycle after the core reset
        if (kind != 1) begin
          start_phase(number + 1);
          cycles(1);
          check_first_cycle();
          if (jobs_accepted != 1 || fill_beats != 1) begin
            fail($sformatf("first cycle after the core reset: %0d jobs, %0d fill beats accepted", jobs_accepted,
                           fill_beats));
          end
        end
        wait_forks();
        if (kind == 0 && !done) begin
          fail("AXI write caught by the core reset did not complete");
        end
        if (kind == 1) begin
          expect_register(CONTROL, control, "CONTROL in the first cycle after the AXI reset");
          finish_phase();
          start_phase(number + 1);
        end
        expect_register(CONTROL, control, $sformatf("CONTROL after reset kind %0d offset %0d", kind, offset));
        if (kind != 1) begin
          expect_register(RESULTS_SENT, results_received, "RESULTS_SENT after the core reset");
        end
        finish_phase();
        number += 2;
      end
    end
    check_counters("after the minimum resets");
    check_idle_status(CREDIT_DEPTH_MAX);
  endtask

  // Wait until the phase has taken a number of jobs
  task automatic wait_for_jobs(int count);
    int waited = 0;

    while (phase_jobs_accepted < count) begin
      cycles(1);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%0d jobs accepted, waiting for %0d", phase_jobs_accepted, count));
        $finish;
      end
    end
  endtask

  // Offer one job outside the phases and wait for its transfer
  task automatic offer_job(int index);
    int tag;
    int waited = 0;

    job_data = job_records[index][175:0];
    job_valid = 1'b1;
    while (!job_ready) begin
      cycles(1);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("job offered by hand not accepted");
        $finish;
      end
    end
    tag = int'(job_data[23:0]);
    accepted_tags.push_back(tag);
    accept_cycle[tag] = cycle;
    jobs_accepted++;
    cycles(1);
    job_valid = 1'b0;
  endtask

  // Reset the core while traversal keeps its offers and res_credit up, first in each cycle of a fill beat sequence
  // and then at random points of the traffic
  task automatic run_resets_in_traffic();
    int number;
    int delay;
    int length;
    int depth;

    for (int round = 0; round < 16; round++) begin
      number = round % 10 + 1;
      delay = round < 12 ? round : $urandom_range(20, 90);
      length = round < 12 ? CORE_RESET_CYCLES : CORE_RESET_CYCLES + $urandom_range(1, 12);
      depth = $urandom_range(8, 48);

      // Start a phase with its fill beats and reset the core in cycle delay of it
      start_phase(number);
      cycles(1 + delay);
      $display("cycle %0d: core reset for %0d cycles with offers up, in cycle %0d of phase %0d", cycle, length, delay,
               number);
      $display("  %0d fill beats transferred, %0d jobs in flight", phase_fills_accepted - int'(fill_taken),
               accepted_tags.size() - int'(job_taken));
      credit_depth = depth;
      core_reset(length, 1'b1);

      // Take a job and a fill beat in the first open cycle, and count credits from there on
      start_phase(number % 10 + 1);
      cycles(1);
      check_first_cycle();
      if (jobs_accepted != 1 || fill_beats != 1) begin
        fail($sformatf("first cycle after a reset with offers up: %0d jobs, %0d fill beats accepted", jobs_accepted,
                       fill_beats));
      end
      finish_phase();
      check_counters("after a reset with offers up");
      check_idle_status(depth);
      expect_register(ERROR, 32'h0, "ERROR after a reset with res_credit high");
    end
  endtask

  // Return one credit to a full queue and check job_ready up to the cycle after the dispatch and beyond
  // The head leaves CREDIT_USE_CYCLES after the credit, and the port opens in the next cycle. The expected
  // pattern lists job_ready from the cycle after the credit.
  task automatic check_dispatch_opens(string expected);
    int credit_cycle;
    int offset;

    grant(1);
    cycles(1);
    credit_cycle = last_credit_cycle;
    for (offset = 1; offset <= expected.len(); offset++) begin
      cycles(1);
      if (job_ready !== (expected[offset - 1] == "1")) begin
        fail($sformatf("job_ready %0d %0d cycles after a credit to a full queue, expected %s", job_ready, offset,
                       expected));
      end
    end
  endtask

  // Fill the queue against no credits and follow job_ready around the last entry
  task automatic run_queue_ready();
    logic [31:0] data;
    int          first_transfer;
    int          last_transfer;
    int          full_cycle;

    credit_auto = 1'b0;
    credit_depth = 0;
    core_reset(CORE_RESET_CYCLES);

    // Stream 64 jobs into a queue that cannot dispatch
    job_limit = QUEUE_DEPTH;
    start_phase(2);
    wait_for_jobs(QUEUE_DEPTH);
    first_transfer = accept_cycle[accepted_tags[0]];
    last_transfer = accept_cycle[accepted_tags[QUEUE_DEPTH - 1]];
    $display("cycle %0d: 64 jobs streamed in cycles %0d to %0d", cycle, first_transfer, last_transfer);
    if (last_transfer - first_transfer != QUEUE_DEPTH - 1) begin
      fail($sformatf("64 jobs streamed in %0d cycles", last_transfer - first_transfer + 1));
    end
    repeat (24) begin
      cycles(1);
      if (job_ready) begin
        fail($sformatf("job_ready high %0d cycles after the transfer that filled the queue", cycle - last_transfer));
      end
    end
    expect_register(STATUS, 32'(QUEUE_DEPTH), "STATUS with a full queue");

    // Dispatch one job, then expect job_ready in every second cycle at 63 jobs without an offer
    check_dispatch_opens("00101010101010");
    read_register(STATUS, data);
    if (data[14:0] != 15'(QUEUE_DEPTH - 1)) begin
      fail($sformatf("STATUS %h with 63 jobs queued and no credit", data));
    end

    // Close the port in the cycle after the transfer that brings the level to 64, also against a new offer
    job_limit = QUEUE_DEPTH + 2;
    wait_for_jobs(QUEUE_DEPTH + 1);
    full_cycle = cycle;
    repeat (24) begin
      cycles(1);
      if (job_ready) begin
        fail($sformatf("job_ready high %0d cycles after the transfer that filled the queue", cycle - full_cycle));
      end
    end
    if (phase_jobs_accepted != QUEUE_DEPTH + 1 || !job_valid) begin
      fail($sformatf("%0d jobs accepted, job_valid %0d, with a full queue", phase_jobs_accepted, job_valid));
    end

    // Take the waiting offer in the cycle that opens the port
    check_dispatch_opens("00100");
    if (phase_jobs_accepted != QUEUE_DEPTH + 2) begin
      fail($sformatf("%0d jobs accepted after two dispatches from a full queue", phase_jobs_accepted));
    end

    // Drain the queue and check every result
    job_limit = MAX_JOBS;
    credit_auto = 1'b1;
    grant(16);
    finish_phase();
    check_counters("after the queue ready test");
    check_idle_status(18);
  endtask

  // Refill a lattice with its own contents while one job loads it, so that its first beat waits until the load
  // ends, and follow fill_ready around four held beats. The cycles count from the dispatch; each pattern lists the
  // cycles that raise an offer and the expected fill_ready, from cycle 1.
  task automatic run_buffer_ready();
    string offers [2] = '{"11100000000", "11100100000"};
    string expected_ready [2] = '{"11110101011", "11110100011"};
    int    beats [$];
    int    index;
    int    beat;
    int    offset;
    int    dispatch_cycle;
    int    waited;
    bit    taken;

    credit_auto = 1'b0;
    credit_depth = 0;
    core_reset(CORE_RESET_CYCLES);
    foreach (offers[pattern]) begin
      // Queue one job of phase 2 and find the beats of its lattice
      index = phase_job_first[2] + pattern;
      offer_job(index);
      cycles(8);
      beats.delete();
      for (int fill = phase_fill_first[2]; fill < phase_fill_end[2]; fill++) begin
        if (fill_records[fill][137:130] == job_records[index][31:24]) begin
          beats.push_back(fill);
        end
      end

      // Return one credit, so that the job is dispatched two cycles later
      grant(1);
      cycles(1);
      dispatch_cycle = last_credit_cycle + CREDIT_USE_CYCLES;
      $display("cycle %0d: fill pattern %s against a load of lattice %0d dispatched in cycle %0d", cycle,
               offers[pattern], job_records[index][31:24], dispatch_cycle);
      beat = 0;
      taken = 1'b0;
      while (cycle < dispatch_cycle + offers[pattern].len()) begin
        cycles(1);
        offset = cycle - dispatch_cycle;
        if (taken) begin
          fill_valid = 1'b0;
          taken = 1'b0;
          beat++;
        end
        if (!fill_valid && offset >= 1 && offers[pattern][offset - 1] == "1") begin
          fill_data = fill_records[beats[beat]][127:0];
          fill_addr = fill_records[beats[beat]][137:128];
          fill_valid = 1'b1;
        end
        if (offset >= 1 && fill_ready !== (expected_ready[pattern][offset - 1] == "1")) begin
          fail($sformatf("fill_ready %0d in cycle %0d after the dispatch, expected %s", fill_ready, offset,
                         expected_ready[pattern]));
        end
        if (fill_valid && fill_ready) begin
          fill_beats++;
          taken = 1'b1;
        end
      end

      // Finish an offer still open
      waited = 0;
      while (fill_valid) begin
        cycles(1);
        if (taken) begin
          fill_valid = 1'b0;
        end else if (fill_ready) begin
          fill_beats++;
          taken = 1'b1;
        end
        waited++;
        if (waited > WAIT_LIMIT) begin
          fail("fill beat offered by hand not accepted");
          $finish;
        end
      end
    end

    // Wait for both results
    waited = 0;
    while (accepted_tags.size() > 0) begin
      cycles(1);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("no result for a job offered by hand");
        $finish;
      end
    end
    check_counters("after the fill ready test");
    check_idle_status(0);
  endtask

  // Check that no result follows another by exactly the secant spacing on a single tile
  task automatic check_result_spacing(int from_index);
    int spacing;

    for (int index = from_index + 1; index < result_cycles.size(); index++) begin
      spacing = result_cycles[index] - result_cycles[index - 1];
      if (spacing < 16 || spacing == 22) begin
        fail($sformatf("one tile gave results %0d cycles apart", spacing));
      end
    end
  endtask

  // Read a counter twice and return its rise and the clk cycles between the two samples
  task automatic read_pair(logic [7:0] address, int spacing, output int difference, output int elapsed);
    logic [31:0] first;
    logic [31:0] second;
    int          first_cycle_read;

    read_register(address, first);
    first_cycle_read = read_transfer_cycle;
    repeat (spacing) @(posedge s_axi_aclk);
    read_register(address, second);
    elapsed = read_transfer_cycle - first_cycle_read;
    difference = int'(second - first);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] stalls [3];
    logic [31:0] stalls_after [3];
    logic [7:0]  unmapped [5] = '{8'h0C, 8'h2C, 8'h30, 8'h80, 8'hFC};
    logic [31:0] old_control;
    int          difference;
    int          elapsed;
    int          reference;
    int          older;
    int          tile;
    int          mask;
    int          results_before;
    int          aclk_edges;
    logic        last_aclk_level;

    credit_auto = 1'b1;
    credit_delay_max = 2;
    power_up(CREDIT_DEPTH_MAX);

    // Read every register after reset
    expect_register(CONTROL, CONTROL_RESET, "CONTROL after reset");
    check_idle_status(CREDIT_DEPTH_MAX);
    expect_register(ERROR, 32'h0, "ERROR after reset");
    for (logic [7:0] address = 8'h10; address <= 8'h28; address += 8'h04) begin
      expect_register(address, 32'h0, $sformatf("counter %02h after reset", address));
    end
    foreach (unmapped[index]) begin
      expect_register(unmapped[index], 32'h0, "unmapped address");
    end
    expect_register(8'h02, CONTROL_RESET, "CONTROL with address bits [1:0] set");

    // Write CONTROL byte by byte
    write_register(CONTROL, 32'h00000000, 4'b0001);
    expect_register(CONTROL, 32'h0000FF00, "CONTROL after clearing byte 0");
    write_register(CONTROL, 32'h00005A00, 4'b0010);
    expect_register(CONTROL, 32'h00005A00, "CONTROL after writing byte 1");
    write_register(CONTROL, 32'hFFFF00FF, 4'b1101);
    expect_register(CONTROL, 32'h00005A01, "CONTROL after writing bytes 0, 2 and 3");
    write_register(CONTROL, 32'hFFFFFFFF);
    expect_register(CONTROL, CONTROL_RESET, "CONTROL after writing all ones");

    // Write and read CONTROL at once; a read in the cycle of the write returns the old value
    for (int attempt = 0; attempt < 4; attempt++) begin
      pending_forks++;
      fork
        begin
          write_register(CONTROL, 32'h0000A501 ^ 32'(attempt << 8));
          pending_forks--;
        end
      join_none
      read_register(CONTROL, data);
      wait_forks();
      old_control = attempt == 0 ? CONTROL_RESET : 32'h0000A501 ^ 32'((attempt - 1) << 8);
      if (read_transfer_cycle == write_transfer_cycle && data !== old_control) begin
        fail($sformatf("read in the cycle of a write returns %h, not the old value %h", data, old_control));
      end
    end
    expect_register(CONTROL, 32'h0000A601, "CONTROL after the last of four writes");
    write_register(CONTROL, CONTROL_RESET);

    // Ignore writes to read-only and unmapped addresses
    write_register(STATUS, 32'hFFFFFFFF);
    write_register(JOBS_ACCEPTED, 32'h12345678);
    write_register(STALL_FILL, 32'hFFFFFFFF);
    write_register(8'h40, 32'hFFFFFFFF);
    check_idle_status(CREDIT_DEPTH_MAX);
    expect_register(CONTROL, CONTROL_RESET, "CONTROL after ignored writes");
    expect_register(JOBS_ACCEPTED, 32'h0, "JOBS_ACCEPTED after a write");
    expect_register(STALL_FILL, 32'h0, "STALL_FILL after a write");
    run_phase(0);

    // Hold jobs while the block is disabled; no stall counter counts
    write_register(CONTROL, 32'h0000FF00);
    start_phase(1);
    cycles(100);
    foreach (stalls[index]) begin
      read_register(STALL_CREDIT + 8'(4 * index), stalls[index]);
    end
    cycles(100);
    foreach (stalls[index]) begin
      read_register(STALL_CREDIT + 8'(4 * index), stalls_after[index]);
      if (stalls_after[index] != stalls[index]) begin
        fail($sformatf("stall counter %0d counts while the block is disabled", index));
      end
    end
    if (phase_results != 0) begin
      fail("a job was dispatched while the block is disabled");
    end
    expect_register(STATUS, 32'h0000400C, "STATUS with 12 jobs held");
    write_register(CONTROL, CONTROL_RESET);
    finish_phase();

    // Give jobs to one tile only
    tile = $urandom_range(0, 7);
    write_register(CONTROL, 32'h00000001 | (32'h100 << tile));
    reference = result_cycles.size();
    start_phase(2);
    while (!phase_finished()) begin
      read_register(STATUS, data);
      if ((data[23:16] & ~(8'h01 << tile)) != 0) begin
        fail($sformatf("TILE_BUSY %02h with only tile %0d enabled", data[23:16], tile));
      end
    end
    finish_phase();
    check_result_spacing(reference);

    // Change the tile mask while jobs run
    start_phase(3);
    mask = 8'hFF;
    reference = 8'hFF;
    while (!phase_finished()) begin
      older = reference;
      reference = mask;
      mask = $urandom_range(1, 255);
      write_register(CONTROL, 32'h00000001 | (32'(mask) << 8));
      repeat (8) begin
        read_register(STATUS, data);
        if ((data[23:16] & ~8'(mask | reference | older)) != 0) begin
          fail($sformatf("TILE_BUSY %02h with tile mask %02h", data[23:16], mask));
        end
      end
    end
    finish_phase();
    write_register(CONTROL, CONTROL_RESET);

    // Count hits and misses
    run_phase(4);
    check_counters("after hits and misses");

    // Send jobs 22 cycles apart to one tile
    write_register(CONTROL, 32'h00000101);
    reference = result_cycles.size();
    run_phase(5);
    check_result_spacing(reference);
    write_register(CONTROL, CONTROL_RESET);

    // Count credit stalls, then tile stalls
    credit_depth = 0;
    core_reset(CORE_RESET_CYCLES);
    credit_auto = 1'b0;
    start_phase(6);
    cycles(60);
    read_pair(STALL_CREDIT, 40, difference, elapsed);
    if (difference != elapsed) begin
      fail($sformatf("STALL_CREDIT rose by %0d in %0d cycles without credits", difference, elapsed));
    end

    // Let the credit stall count carry into its upper half
    read_pair(STALL_CREDIT, COUNTER_HALF / 2 + 64, difference, elapsed);
    if (difference != elapsed) begin
      fail($sformatf("STALL_CREDIT rose by %0d in %0d cycles across its upper half", difference, elapsed));
    end
    read_pair(STALL_TILE, 10, difference, elapsed);
    if (difference != 0) begin
      fail("STALL_TILE counts without credits");
    end
    credit_auto = 1'b1;
    credit_depth = CREDIT_DEPTH_MAX;
    grant(CREDIT_DEPTH_MAX);
    finish_phase();
    write_register(CONTROL, 32'h00000001);
    start_phase(7);
    cycles(60);
    read_pair(STALL_TILE, 40, difference, elapsed);
    if (difference != elapsed) begin
      fail($sformatf("STALL_TILE rose by %0d in %0d cycles with every tile disabled", difference, elapsed));
    end
    read_pair(STALL_CREDIT, 10, difference, elapsed);
    if (difference != 0) begin
      fail("STALL_CREDIT counts with credits held");
    end
    write_register(CONTROL, CONTROL_RESET);
    finish_phase();

    // Send a job right after its lattice's fill
    foreach (stalls[index]) begin
      read_register(STALL_CREDIT + 8'(4 * index), stalls[index]);
    end
    results_before = cycle;
    run_phase(8);
    foreach (stalls[index]) begin
      read_register(STALL_CREDIT + 8'(4 * index), stalls_after[index]);
    end
    if (stalls_after[0] != stalls[0] || stalls_after[1] != stalls[1]) begin
      fail("credit or tile stalls counted on an idle block");
    end
    if (int'(stalls_after[2] - stalls[2]) > cycle - results_before) begin
      fail("STALL_FILL counts more cycles than passed");
    end
    check_counters("after the register tests");
    check_idle_status(CREDIT_DEPTH_MAX);

    // Reset the core in test mode, where the synchronizers pass rst_n and the divider keeps running
    test_mode = 1'b1;
    assert_core_reset();
    aclk_edges = 0;
    last_aclk_level = s_axi_aclk;
    repeat (CORE_RESET_CYCLES) begin
      cycles(1);
      aclk_edges += int'(s_axi_aclk != last_aclk_level);
      last_aclk_level = s_axi_aclk;
    end
    if (aclk_edges < CORE_RESET_CYCLES - 1) begin
      fail($sformatf("s_axi_aclk changed %0d times in a core reset in test mode", aclk_edges));
    end
    release_core_reset();
    while (!core_running && cycle < core_release_cycle + ready_rise_latency) begin
      cycles(1);
    end
    if (!core_running) begin
      fail("job_ready does not rise after a core reset in test mode");
    end
    $display("cycle %0d: core reset in test mode ends, job_ready rises %0d cycles after rst_n", cycle,
             first_cycle - core_release_cycle);

    // Return to functional mode
    test_mode = 1'b0;
    core_reset(CORE_RESET_CYCLES);
    check_idle_status(CREDIT_DEPTH_MAX);
  endtask

  task automatic run_r9();
    credit_auto = 1'b1;
    power_up(CREDIT_DEPTH_MAX);
    run_phase(0);
    report_latency();
    check_counters("after R9");
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Assert the core reset 1 ps after time 0
  // The synchronizer clears on the falling edge of rst_n. A cell model sees no edge in a signal that starts low,
  // so in a netlist the ports would clear one edge late at power-up.
  initial begin
    #0.001;
    rst_n = 1'b0;
  end

  // Index the records by phase
  task automatic load_cases();
    string prefix;
    int    record_phase;

    prefix = {cases, "/top_", test};
    $readmemh({prefix, "_jobs.hex"}, job_records);
    $readmemh({prefix, "_fills.hex"}, fill_records);
    $readmemh({prefix, "_expected.hex"}, expected_records);
    job_count = int'(job_records[0]);
    fill_count = int'(fill_records[0]);
    if (job_count < 1 || job_count >= MAX_JOBS || fill_count >= MAX_FILLS
        || int'(expected_records[0]) != job_count) begin
      $display("BENCH FAIL cannot read the cases of test %s from %s", test, cases);
      $finish;
    end
    for (int number = 0; number < MAX_PHASES; number++) begin
      phase_job_first[number] = -1;
      phase_job_end[number] = -1;
      phase_fill_first[number] = -1;
      phase_fill_end[number] = -1;
    end
    for (int index = job_count; index >= 1; index--) begin
      record_phase = int'(job_records[index][215:208]);
      expected[int'(expected_records[index][23:0])] = expected_records[index];
      if (job_records[index][23:0] !== expected_records[index][23:0]) begin
        $display("BENCH FAIL job %0d and its expected result differ in tag", index);
        $finish;
      end
      if (phase_job_end[record_phase] < 0) begin
        phase_job_end[record_phase] = index + 1;
      end
      phase_job_first[record_phase] = index;
    end
    for (int index = fill_count; index >= 1; index--) begin
      record_phase = int'(fill_records[index][191:184]);
      if (phase_fill_end[record_phase] < 0) begin
        phase_fill_end[record_phase] = index + 1;
      end
      phase_fill_first[record_phase] = index;
    end
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    load_cases();
    $display("top test %s: %0d jobs, %0d fill beats at %0.3f ns", test, job_count, fill_count, period_ns);
    credit_auto = 1'b1;
    core_reset_start = 0;
    core_release_cycle = WATCHDOG_CYCLES;
    first_cycle = WATCHDOG_CYCLES;
    aclk_rise_cycle = -1;

    case (test)
      "workload": run_workload();
      "gaps": run_gaps();
      "fill_races": run_fill_races();
      "credits": run_credits();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "reset_minimum": run_reset_minimum();
      "registers": run_registers();
      "r9": run_r9();
      default: fail($sformatf("unknown test %s", test));
    endcase

    cycles(4);
    if (accepted_tags.size() != 0) begin
      fail($sformatf("%0d jobs without a result", accepted_tags.size()));
    end
    $display("%0d results checked in %0d cycles", results_total, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
