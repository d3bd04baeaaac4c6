// Station address from ctrl into io. The fields are held registers that ctrl
// changes only while the engine is idle, and it flips config_changed after
// each change. We take the synchronized fields eight cycles after the toggle
// has settled, and once after every io reset.
module config_sync (
    input  wire        io_clk,
    input  wire        rst_io,
    input  wire [47:0] cfg_mac,
    input  wire [31:0] cfg_ip,
    input  wire [15:0] cfg_port,
    input  wire        cfg_changed,

    output reg  [47:0] our_mac,
    output reg  [31:0] our_ip,
    output reg  [15:0] our_port,
    output reg         config_valid
);

    wire [47:0] mac_seen;
    wire [31:0] ip_seen;
    wire [15:0] port_seen;
    wire        toggle_seen;

    sync_bits #(.WIDTH(97)) sync_config (
        .clk(io_clk), .rst(rst_io),
        .in({cfg_changed, cfg_mac, cfg_ip, cfg_port}),
        .out({toggle_seen, mac_seen, ip_seen, port_seen})
    );

    reg       toggle_last;
    reg       pending;
    reg [2:0] settle;

    always @(posedge io_clk) begin
        if (rst_io) begin
            toggle_last  <= 1'b0;
            pending      <= 1'b1;
            settle       <= 3'd0;
            config_valid <= 1'b0;
            our_mac      <= 48'd0;
            our_ip       <= 32'd0;
            our_port     <= 16'd0;
        end else if (toggle_seen != toggle_last) begin
            toggle_last <= toggle_seen;
            pending     <= 1'b1;
            settle      <= 3'd0;
        end else if (pending) begin
            settle <= settle + 1'b1;
            if (settle == 3'd7) begin
                our_mac      <= mac_seen;
                our_ip       <= ip_seen;
                our_port     <= port_seen;
                config_valid <= 1'b1;
                pending      <= 1'b0;
            end
        end
    end

endmodule
