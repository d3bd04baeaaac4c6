// Pad ring for the gate_pads tests, in the layout of Yosys write_verilog -noattr

module pad_ring(clk_in, led, data_bus, mdio);
  input clk_in;
  wire clk_in;
  output led;
  wire led;
  inout [1:0] data_bus;
  wire [1:0] data_bus;
  inout mdio;
  wire mdio;
  wire [1:0] bus_in;
  wire [1:0] bus_out;
  wire bus_oe_n;
  wire clk;
  wire mdio_in;
  wire mdio_out;
  wire mdio_oe_n;
  TRELLIS_IO #(
    .DIR("BIDIR")
  ) \bus_pads[0].pad  (
    .B(data_bus[0]),
    .I(bus_out[0]),
    .O(bus_in[0]),
    .T(bus_oe_n)
  );
  TRELLIS_IO #(
    .DIR("BIDIR")
  ) \bus_pads[1].pad  (
    .B(data_bus[1]),
    .I(bus_out[1]),
    .O(bus_in[1]),
    .T(bus_oe_n)
  );
  TRELLIS_IO #(
    .DIR("INPUT")
  ) clk_pad (
    .B(clk_in),
    .O(clk)
  );
  TRELLIS_IO #(
    .DIR("OUTPUT")
  ) led_pad (
    .B(led),
    .I(clk)
  );
  TRELLIS_IO #(
    .DIR("BIDIR")
  ) mdio_pad (
    .B(mdio),
    .I(mdio_out),
    .O(mdio_in),
    .T(mdio_oe_n)
  );
endmodule
