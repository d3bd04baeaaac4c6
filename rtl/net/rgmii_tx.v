// RGMII transmit: bytes to the rising and falling nibbles of the output cells
module rgmii_tx (
    input  wire       io_clk,
    input  wire       rst_io,
    input  wire       line_en,
    input  wire       line_er,
    input  wire [7:0] line_data,
    output reg  [3:0] txd_rise,
    output reg  [3:0] txd_fall,
    output reg        ctl_rise,
    output reg        ctl_fall
);

    always @(posedge io_clk) begin
        if (rst_io) begin
            txd_rise <= 4'd0;
            txd_fall <= 4'd0;
            ctl_rise <= 1'b0;
            ctl_fall <= 1'b0;
        end else begin
            txd_rise <= line_en ? line_data[3:0] : 4'd0;
            txd_fall <= line_en ? line_data[7:4] : 4'd0;
            ctl_rise <= line_en;
            ctl_fall <= line_en ^ line_er;
        end
    end

endmodule
