// Fill buffer

module sado_fill_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  input  logic [9:0]   fill_addr,
  output logic         fill_ready,

  output logic [1:0]   head_pending,
  output logic [7:0]   head_lattice,
  output logic [1:0]   head_beat,
  output logic [127:0] head_data,
  input  logic [1:0]   head_written,
  output logic [7:0]   head_lattice_following,
  output logic         head_advance,
  output logic         head_new,

  input  logic [7:0]   query_lattice,
  input  logic [7:0]   query_next,
  input  logic         query_load,
  output logic         query_waiting
);

  localparam int unsigned BEATS = 4;

  logic [1:0]   pending_q [BEATS];
  logic [1:0]   pending_next [BEATS];
  logic [9:0]   address_q [BEATS];
  logic [127:0] data_q [BEATS];
  logic [BEATS-1:0] slot_clk;
  logic [BEATS-1:0] slot_load;
  logic [BEATS-1:0] held_next;
  logic [9:0]   address_next [BEATS];
  logic [9:0]   address_stay;
  logic [9:0]   address_advance;
  logic [BEATS-1:0] other_held;
  logic         head_held;
  logic         new_kept;
  logic         new_loaded;
  logic         other_kept;
  logic         other_loaded;
  logic         head_kept;
  logic         head_loaded;
  logic [BEATS-1:0] match_kept;
  logic [BEATS-1:0] match_loaded;
  logic         waiting_q;

  logic [1:0]   write_slot_q;
  logic [1:0]   head_slot_q;
  logic [1:0]   head_slot_next;
  logic [9:0]   head_address_q;
  logic         ready_q;
  logic         accept;
  logic         head_done;

  assign fill_ready = ready_q;
  assign accept = fill_valid & ready_q;

  // Load a beat into the slot at the write pointer
  always_comb begin
    for (int slot = 0; slot < BEATS; slot++) begin
      slot_load[slot] = accept & (write_slot_q == 2'(slot));
    end
  end

  for (genvar slot = 0; slot < BEATS; slot++) begin : g_slot
    sado_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    logic [9:0]   slot_address_q;
    logic [127:0] slot_data_q;

    always_ff @(posedge slot_clk[slot]) begin
      slot_address_q <= fill_addr;
      slot_data_q <= fill_data;
    end

    assign address_q[slot] = slot_address_q;
    assign data_q[slot] = slot_data_q;
  end

  // Present the oldest beat to the banks
  assign head_pending = pending_q[head_slot_q];
  assign head_lattice = head_address_q[9:2];
  assign head_beat = head_address_q[1:0];
  assign head_data = data_q[head_slot_q];
  assign head_done = (head_pending & ~head_written) == 2'b00 && head_pending != 2'b00;

  // Track the rows still waiting in each slot
  always_comb begin
    for (int slot = 0; slot < BEATS; slot++) begin
      pending_next[slot] = pending_q[slot];
      if (head_slot_q == 2'(slot)) begin
        pending_next[slot] = pending_q[slot] & ~head_written;
      end
      if (slot_load[slot]) begin
        pending_next[slot] = 2'b11;
      end
      held_next[slot] = pending_next[slot] != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int slot = 0; slot < BEATS; slot++) begin
        pending_q[slot] <= 2'b00;
      end
      write_slot_q <= 2'd0;
      head_slot_q <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      for (int slot = 0; slot < BEATS; slot++) begin
        pending_q[slot] <= pending_next[slot];
      end
      write_slot_q <= write_slot_q + {1'b0, accept};
      head_slot_q <= head_slot_next;
      ready_q <= held_next != {BEATS{1'b1}};
    end
  end

  // Keep a copy of the head beat's address in its own register, off the slot multiplexer
  assign head_slot_next = head_slot_q + {1'b0, head_done};
  assign address_stay = address_next[head_slot_q];
  assign address_advance = address_next[head_slot_q + 2'd1];

  always_ff @(posedge clk) begin
    head_address_q <= head_done ? address_advance : address_stay;
  end

  assign head_lattice_following = address_q[head_slot_q + 2'd1][9:2];
  assign head_advance = head_done;
  assign head_new = head_done ? slot_load[head_slot_q + 2'd1] : slot_load[head_slot_q];

  // Find a waiting row of next cycle's head lattice one cycle ahead, for either head, with the
  // head slot's own writes of this cycle applied last
  for (genvar slot = 0; slot < BEATS; slot++) begin : g_match
    assign address_next[slot] = slot_load[slot] ? fill_addr : address_q[slot];
    assign other_held[slot] = pending_q[slot] != 2'b00 && head_slot_q != 2'(slot);
    assign match_kept[slot] = other_held[slot] & (address_q[slot][9:2] == query_lattice);
    assign match_loaded[slot] = other_held[slot] & (address_q[slot][9:2] == query_next);
  end

  assign head_held = head_pending != 2'b00;
  assign new_kept = accept & (fill_addr[9:2] == query_lattice);
  assign new_loaded = accept & (fill_addr[9:2] == query_next);
  assign other_kept = |match_kept | new_kept;
  assign other_loaded = |match_loaded | new_loaded;
  assign head_kept = head_held & (head_address_q[9:2] == query_lattice);
  assign head_loaded = head_held & (head_address_q[9:2] == query_next);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting_q <= 1'b0;
    end else if (query_load) begin
      waiting_q <= other_loaded | (head_loaded & ~head_done);
    end else begin
      waiting_q <= other_kept | (head_kept & ~head_done);
    end
  end

  assign query_waiting = waiting_q;

endmodule
