// Pad ring for the gate_pads tests, in the layout of Yosys write_verilog -noattr

module pad_ring(clk_in, led, data_bus);
  input clk_in;
  wire clk_in;
  inout led;
  wire led;
  inout [1:0] data_bus;
  wire [1:0] data_bus;
  wire [1:0] bus_in;
  wire [1:0] bus_out;
  wire bus_oe_n;
  wire clk;
  wire led_in;
  wire led_oe_n;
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
    .DIR("BIDIR")
  ) led_pad (
    .B(led),
    .I(clk),
    .O(led_in),
    .T(led_oe_n)
  );
endmodule
