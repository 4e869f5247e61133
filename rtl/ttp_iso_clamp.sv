module ttp_iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             iso_n,
  output logic [WIDTH-1:0] data_out
);

  // one kit AND gate per bit, placed in the always-on region
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    sg13g2_and2_1 u_and (
      .A (data_in[bit_index]),
      .B (iso_n),
      .X (data_out[bit_index])
    );
  end

endmodule
