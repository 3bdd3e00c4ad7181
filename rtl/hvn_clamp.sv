// Isolation clamp that forces a bus from the switched lanes to 0.
module hvn_clamp #(
  parameter int WIDTH = 1,
  parameter int SLICE = 32,                    // clamps on one enable
  localparam int ENABLES = (WIDTH + SLICE - 1) / SLICE
) (
  input  logic [WIDTH-1:0]   data_in,
  input  logic [ENABLES-1:0] enable,           // 1 passes the data, 0 clamps it
  output logic [WIDTH-1:0]   data_out
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A(data_in[bit_index]),
      .B(enable[bit_index / SLICE]),
      .Y(data_out[bit_index])
    );
  end

endmodule
