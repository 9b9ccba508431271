// Gated register bank

module sado_register_bank #(
  parameter int WIDTH   = 8,
  parameter int ENTRIES = 2
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic [ENTRIES-1:0]            write_enable,
  input  logic [WIDTH-1:0]              write_data,
  output logic [ENTRIES-1:0][WIDTH-1:0] entries
);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    sado_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entries[entry] = value;
  end

endmodule
