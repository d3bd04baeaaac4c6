// Request arbiter for the SDRAM controller.
// Upload writes come first, then scan reads, then the sort-run port, but a
// waiting scan read gets the next burst after at most two upload bursts in a
// row. The upload DMA holds its turn while it has a frame to write, even
// between its requests, because a sort-run or scan burst granted in such a gap
// takes longer than a short frame on the link. The choice is registered, so a
// new request waits one cycle before it can be granted. Refresh is handled
// inside the controller.
module mem_arbiter (
    input  wire        clk,
    input  wire        rst,

    input  wire        upload_valid,
    input  wire        upload_hold,
    output wire        upload_ready,
    input  wire [23:0] upload_address,
    input  wire [7:0]  upload_words,
    input  wire [15:0] upload_wr_data,
    output wire        upload_wr_take,

    input  wire        scan_valid,
    output wire        scan_ready,
    input  wire [23:0] scan_address,
    input  wire [7:0]  scan_words,
    output wire        scan_rd_valid,

    input  wire        run_valid,
    output wire        run_ready,
    input  wire        run_write,
    input  wire [23:0] run_address,
    input  wire [7:0]  run_words,
    input  wire [15:0] run_wr_data,
    output wire        run_wr_take,
    output wire        run_rd_valid,

    output wire        req_valid,
    input  wire        req_ready,
    output wire        req_write,
    output wire [23:0] req_address,
    output wire [7:0]  req_words,
    output wire [1:0]  req_client,

    input  wire        wr_take,
    input  wire [1:0]  wr_client,
    output wire [15:0] wr_data,
    input  wire        rd_valid,
    input  wire [1:0]  rd_client
);

    localparam [1:0] CLIENT_UPLOAD = 2'd0;
    localparam [1:0] CLIENT_SCAN   = 2'd1;
    localparam [1:0] CLIENT_RUN    = 2'd2;

    reg [1:0] upload_streak;
    reg [1:0] grant;

    wire upload_wants = upload_valid || upload_hold;
    wire scan_turn    = scan_valid && (upload_streak == 2'd2 || !upload_wants);

    wire [1:0] grant_next = scan_turn    ? CLIENT_SCAN :
                            upload_wants ? CLIENT_UPLOAD :
                            run_valid    ? CLIENT_RUN : grant;

    always @(posedge clk) begin
        if (rst)
            grant <= CLIENT_UPLOAD;
        else
            grant <= grant_next;
    end

    // The address goes to the SDRAM pins' registers in the cycle of the grant,
    // so it is selected a cycle early into a register. A request is offered to
    // the controller only once its client has held it for a cycle, and a client
    // holds its address while its valid is up, so the register always holds the
    // offered address (tb_mem_top asserts this).
    reg [23:0] address_held;
    reg        granted_seen;

    wire upload_take = upload_valid && upload_ready;
    wire scan_take   = scan_valid && scan_ready;
    wire run_take    = run_valid && run_ready;

    always @(posedge clk) begin
        address_held <= grant_next == CLIENT_UPLOAD ? upload_address :
                        grant_next == CLIENT_SCAN   ? scan_address : run_address;
        granted_seen <= !rst && (grant_next == CLIENT_UPLOAD ? upload_valid && !upload_take :
                                 grant_next == CLIENT_SCAN   ? scan_valid && !scan_take :
                                                               run_valid && !run_take);
    end

    wire pick_upload = grant == CLIENT_UPLOAD;
    wire pick_scan   = grant == CLIENT_SCAN;
    wire pick_run    = grant == CLIENT_RUN;

    assign req_valid   = granted_seen && (pick_upload ? upload_valid : pick_scan ? scan_valid : run_valid);
    assign req_client  = grant;
    assign req_write   = pick_upload || (pick_run && run_write);
    assign req_address = address_held;
    assign req_words   = pick_upload ? upload_words : pick_scan ? scan_words : run_words;

    assign upload_ready = req_ready && granted_seen && pick_upload;
    assign scan_ready   = req_ready && granted_seen && pick_scan;
    assign run_ready    = req_ready && granted_seen && pick_run;

    always @(posedge clk) begin
        if (rst)
            upload_streak <= 2'd0;
        else if (req_valid && req_ready)
            upload_streak <= pick_upload ? upload_streak + {1'b0, upload_streak != 2'd2} : 2'd0;
    end

    assign wr_data        = (wr_client == CLIENT_UPLOAD) ? upload_wr_data : run_wr_data;
    assign upload_wr_take = wr_take && wr_client == CLIENT_UPLOAD;
    assign run_wr_take    = wr_take && wr_client == CLIENT_RUN;
    assign scan_rd_valid  = rd_valid && rd_client == CLIENT_SCAN;
    assign run_rd_valid   = rd_valid && rd_client == CLIENT_RUN;

endmodule
