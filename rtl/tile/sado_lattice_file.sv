// Lattice register file

module sado_lattice_file #(
  parameter int ENTRIES = 3,
  parameter int GROUPS  = 2
) (
  input  logic                          clk,
  input  logic                          scan_en,

  // Row writes
  input  logic                          write_valid,
  input  logic [ENTRIES-1:0]            write_entry,
  input  logic [2:0]                    write_row,
  input  logic [63:0]                   write_data,

  // Vertex reads in groups of three ports, one-hot entry a group and one-hot coordinates a port
  input  logic [GROUPS-1:0][ENTRIES-1:0]  read_entry,
  input  logic [3*GROUPS-1:0][8:0]        read_x,
  input  logic [3*GROUPS-1:0][8:0]        read_y,
  output logic [3*GROUPS-1:0][10:0]       read_data
);

  localparam int CODE_BITS    = 11;
  localparam int VERTICES     = 45;
  localparam int LATTICE_BITS = VERTICES * CODE_BITS;
  localparam int ROW_BITS     = 64;
  localparam int ROWS         = 8;
  localparam int PORTS        = 3 * GROUPS;

  logic [ENTRIES-1:0][LATTICE_BITS-1:0] lattice;

  // Store rows, one clock gate per entry and row
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    for (genvar row = 0; row < ROWS; row++) begin : gen_row
      localparam int LOW  = row * ROW_BITS;
      localparam int BITS = (LATTICE_BITS - LOW < ROW_BITS) ? LATTICE_BITS - LOW : ROW_BITS;

      logic            row_clk;
      logic [BITS-1:0] value;

      sado_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write_valid && write_entry[entry] && write_row == 3'(row)),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        value <= write_data[BITS-1:0];
      end

      assign lattice[entry][LOW +: BITS] = value;
    end
  end

  // Select the entry of each group
  // The three ports of a group always read the lattice of one job.
  logic [GROUPS-1:0][LATTICE_BITS-1:0] selected;

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    logic [ENTRIES:0][LATTICE_BITS-1:0] partial;

    assign partial[0] = '0;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
      assign partial[entry + 1] = partial[entry] | ({LATTICE_BITS{read_entry[group][entry]}} & lattice[entry]);
    end

    assign selected[group] = partial[ENTRIES];
  end

  // Read ports
  for (genvar port = 0; port < PORTS; port++) begin : gen_port
    logic [VERTICES-1:0] select;

    // Decode the vertex
    for (genvar y = 0; y <= 8; y++) begin : gen_select_y
      for (genvar x = 0; x <= 8 - y; x++) begin : gen_select_x
        localparam int NUMBER = 9 * y - y * (y - 1) / 2 + x;

        assign select[NUMBER] = read_x[port][x] & read_y[port][y];
      end
    end

    // Gather each code bit
    for (genvar bit_index = 0; bit_index < CODE_BITS; bit_index++) begin : gen_bit
      logic [VERTICES-1:0] column;

      for (genvar vertex = 0; vertex < VERTICES; vertex++) begin : gen_column
        assign column[vertex] = selected[port / 3][vertex * CODE_BITS + bit_index];
      end

      assign read_data[port][bit_index] = |(select & column);
    end
  end

endmodule
