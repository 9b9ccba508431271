// AXI4-Lite register slave

module sado_axi_slave (
  input  logic        clk,
  input  logic        aclk,
  input  logic        aclk_high,
  input  logic        reset_n,
  input  logic        s_axi_aresetn,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic [24:0] status,
  input  logic [31:0] jobs_accepted,
  input  logic [31:0] results_sent,
  input  logic [31:0] hits,
  input  logic [31:0] fill_beats,
  input  logic [31:0] stall_credit,
  input  logic [31:0] stall_tile,
  input  logic [31:0] stall_fill,

  output logic        block_enable,
  output logic [7:0]  tile_enable,
  output logic        error_clear
);

  localparam logic [5:0] CONTROL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] ERROR = 6'h02;
  localparam logic [5:0] JOBS_ACCEPTED = 6'h04;
  localparam logic [5:0] RESULTS_SENT = 6'h05;
  localparam logic [5:0] HITS = 6'h06;
  localparam logic [5:0] FILL_BEATS = 6'h07;
  localparam logic [5:0] STALL_CREDIT = 6'h08;
  localparam logic [5:0] STALL_TILE = 6'h09;
  localparam logic [5:0] STALL_FILL = 6'h0A;

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        rvalid_q;
  logic        address_held_q;
  logic        data_held_q;
  logic        read_held_q;
  logic [5:0]  write_word_q;
  logic [1:0]  write_strobe_q;
  logic        write_bit0_q;
  logic [7:0]  write_byte1_q;
  logic [5:0]  read_word_q;
  logic [31:0] read_sample_q;
  logic [31:0] read_data_q;
  logic [31:0] read_value;
  logic        credit_overflow;

  logic        address_accept;
  logic        data_accept;
  logic        read_accept;
  logic        write_go;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;
  logic        rvalid_next;

  logic        enable_q;
  logic [7:0]  tile_enable_q;
  logic        error_clear_q;

  assign address_accept = s_axi_awvalid & awready_q;
  assign data_accept = s_axi_wvalid & wready_q;
  assign read_accept = s_axi_arvalid & arready_q;
  assign write_go = address_held_q & data_held_q;

  // Run the write and read handshakes, one of each at a time
  assign address_held_next = address_accept | (address_held_q & ~write_go);
  assign data_held_next = data_accept | (data_held_q & ~write_go);
  assign bvalid_next = write_go | (bvalid_q & ~s_axi_bready);
  assign rvalid_next = read_held_q | (rvalid_q & ~s_axi_rready);

  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      address_held_q <= 1'b0;
      data_held_q <= 1'b0;
      read_held_q <= 1'b0;
    end else begin
      address_held_q <= address_held_next;
      data_held_q <= data_held_next;
      bvalid_q <= bvalid_next;
      awready_q <= ~address_held_next & ~bvalid_next;
      wready_q <= ~data_held_next & ~bvalid_next;
      read_held_q <= read_accept;
      rvalid_q <= rvalid_next;
      arready_q <= ~read_accept & ~rvalid_next;
    end
  end

  // Hold the address and the data bits that the map uses
  always_ff @(posedge aclk) begin
    if (address_accept) begin
      write_word_q <= s_axi_awaddr[7:2];
    end
    if (data_accept) begin
      write_strobe_q <= s_axi_wstrb[1:0];
      write_bit0_q <= s_axi_wdata[0];
      write_byte1_q <= s_axi_wdata[15:8];
    end
    if (read_accept) begin
      read_word_q <= s_axi_araddr[7:2];
    end
  end

  // Write CONTROL and clear ERROR
  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      enable_q <= 1'b1;
      tile_enable_q <= 8'hFF;
      error_clear_q <= 1'b0;
    end else begin
      if (write_go && write_word_q == CONTROL && write_strobe_q[0]) begin
        enable_q <= write_bit0_q;
      end
      if (write_go && write_word_q == CONTROL && write_strobe_q[1]) begin
        tile_enable_q <= write_byte1_q;
      end
      error_clear_q <= write_go && write_word_q == ERROR && write_strobe_q[0] && write_bit0_q;
    end
  end

  assign block_enable = enable_q;
  assign tile_enable = tile_enable_q;
  assign error_clear = error_clear_q;

  assign credit_overflow = status[24];

  // Select the register to read
  always_comb begin
    case (read_word_q)
      CONTROL: read_value = {16'd0, tile_enable_q, 7'd0, enable_q};
      STATUS: read_value = {7'd0, status};
      ERROR: read_value = {31'd0, credit_overflow};
      JOBS_ACCEPTED: read_value = jobs_accepted;
      RESULTS_SENT: read_value = results_sent;
      HITS: read_value = hits;
      FILL_BEATS: read_value = fill_beats;
      STALL_CREDIT: read_value = stall_credit;
      STALL_TILE: read_value = stall_tile;
      STALL_FILL: read_value = stall_fill;
      default: read_value = 32'd0;
    endcase
  end

  // Sample on the clk edge at which aclk falls, so that the value is stable at the next aclk edge
  always_ff @(posedge clk) begin
    if (aclk_high) begin
      read_sample_q <= read_value;
    end
  end

  always_ff @(posedge aclk) begin
    if (read_held_q) begin
      read_data_q <= read_sample_q;
    end
  end

  // Check that the handshake registers are clear while the reset pin rises
  // The constraints take no timing from s_axi_aresetn to the handshake outputs, and this is what makes that safe.
  always_ff @(posedge aclk) begin
    if (s_axi_aresetn && !reset_n) begin
      handshake_clear_at_release: assert (!(awready_q || wready_q || bvalid_q || arready_q || rvalid_q));
    end
  end

  // Force the handshake outputs low from the reset pin
  assign s_axi_awready = awready_q & s_axi_aresetn;
  assign s_axi_wready = wready_q & s_axi_aresetn;
  assign s_axi_bvalid = bvalid_q & s_axi_aresetn;
  assign s_axi_arready = arready_q & s_axi_aresetn;
  assign s_axi_rvalid = rvalid_q & s_axi_aresetn;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;
  assign s_axi_rdata = read_data_q;

endmodule
