// Top four-state reset testbench

`timescale 1ns/1ps

module sado_top_four_state_tb;

  // Figures of the interface
  localparam int CORE_RESET_CYCLES = 16;
  localparam int BOTH_RESET_TAIL_CYCLES = 12;
  localparam int ACLK_STOP_EDGES = 3;
  localparam real PERIOD_NS = 0.909;

  // Bench limits
  localparam int IDLE_CYCLES = 64;
  localparam int WAIT_LIMIT = 64;
  localparam int REPORT_LIMIT = 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic [175:0] job_data = 'x;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [127:0] fill_data = 'x;
  logic [9:0]   fill_addr = 'x;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_credit = 1'b0;
  logic         s_axi_aclk;
  logic         s_axi_aresetn = 1'bx;
  logic [7:0]   s_axi_awaddr = 'x;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = 'x;
  logic [3:0]   s_axi_wstrb = 'x;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [7:0]   s_axi_araddr = 'x;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'b0),
    .scan_out      (scan_out)
  );

  int    errors;
  int    checks;
  int    clk_edges;
  bit    resets_applied;
  string phase = "power-up";

  // Report the first unknown outputs
  task automatic expect_known(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (errors < REPORT_LIMIT) begin
        $display("FAIL %s is %b in %s at %0.3f ns", name, value, phase, $realtime);
      end
      errors++;
    end
    checks++;
  endtask

  // Check the control outputs that the specification fixes at this point
  task automatic check_outputs();
    if (!resets_applied) begin
      return;
    end
    expect_known("job_ready", job_ready);
    expect_known("fill_ready", fill_ready);
    if (clk_edges >= 1) begin
      expect_known("res_valid", res_valid);
    end
    if (clk_edges >= ACLK_STOP_EDGES) begin
      expect_known("s_axi_aclk", s_axi_aclk);
    end
    expect_known("s_axi_awready", s_axi_awready);
    expect_known("s_axi_wready", s_axi_wready);
    expect_known("s_axi_bvalid", s_axi_bvalid);
    expect_known("s_axi_arready", s_axi_arready);
    expect_known("s_axi_rvalid", s_axi_rvalid);
  endtask

  // Clock
  initial begin
    forever begin
      #(PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  // Count clk edges from the fall of the resets, and check just after every clk edge and halfway through each phase
  always @(clk) begin
    if (clk && resets_applied) begin
      clk_edges++;
    end
    #(PERIOD_NS / 8.0);
    check_outputs();
    #(PERIOD_NS / 8.0);
    check_outputs();
  end

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Read one register and wait for its data
  task automatic read_register(logic [7:0] address);
    int waited = 0;

    @(negedge s_axi_aclk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (!(s_axi_arvalid && s_axi_arready)) begin
      @(posedge s_axi_aclk);
      #(PERIOD_NS / 4.0);
      waited++;
      if (waited > WAIT_LIMIT) begin
        $display("FAIL read of %02h not accepted", address);
        errors++;
        return;
      end
    end
    @(negedge s_axi_aclk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    while (!s_axi_rvalid) begin
      @(negedge s_axi_aclk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        $display("FAIL read of %02h has no data", address);
        errors++;
        return;
      end
    end
    $display("read %02h: %h", address, s_axi_rdata);
    @(posedge s_axi_aclk);
    #(PERIOD_NS / 4.0);
    s_axi_rready = 1'b0;
  endtask

  initial begin
    $display("four-state test of sado_top: both resets from an unknown start");

    // Start with both resets unknown, then assert them between two clk edges, with the ports idle and the data
    // inputs unknown
    #(PERIOD_NS / 4.0);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    #(PERIOD_NS / 16.0);
    resets_applied = 1'b1;
    $display("%0.3f ns: both resets fall", $realtime);
    cycles(CORE_RESET_CYCLES);
    $display("%0.3f ns: rst_n rises after %0d clk cycles", $realtime, CORE_RESET_CYCLES);
    phase = "core reset release";
    rst_n = 1'b1;
    cycles(BOTH_RESET_TAIL_CYCLES);
    $display("%0.3f ns: s_axi_aresetn rises %0d clk cycles later", $realtime, BOTH_RESET_TAIL_CYCLES);
    phase = "AXI reset release";
    s_axi_aresetn = 1'b1;

    // Stay idle, then read STATUS through the register port
    phase = "idle after both resets";
    cycles(IDLE_CYCLES);
    phase = "register read";
    read_register(8'h04);
    phase = "idle after the read";
    cycles(IDLE_CYCLES);

    // Report
    $display("%0d output samples checked, %0d unknown", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("FOUR STATE PASS");
      $finish;
    end
    $display("FOUR STATE FAIL");
    $fatal(1, "control outputs unknown after reset");
  end

endmodule
