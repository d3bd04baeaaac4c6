// Single-cycle pulse across clock domains through a toggle.
// Pulses closer together than about three destination cycles merge.
module pulse_sync (
    input  wire src_clk,
    input  wire src_rst,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_rst,
    output wire dst_pulse
);

    reg src_toggle;
    always @(posedge src_clk) begin
        if (src_rst)
            src_toggle <= 1'b0;
        else if (src_pulse)
            src_toggle <= ~src_toggle;
    end

    wire dst_toggle;
    sync_bits #(.WIDTH(1)) sync_toggle (
        .clk(dst_clk), .rst(dst_rst), .in(src_toggle), .out(dst_toggle)
    );

    reg dst_toggle_last;
    always @(posedge dst_clk) begin
        if (dst_rst)
            dst_toggle_last <= 1'b0;
        else
            dst_toggle_last <= dst_toggle;
    end

    assign dst_pulse = dst_toggle ^ dst_toggle_last;

endmodule
