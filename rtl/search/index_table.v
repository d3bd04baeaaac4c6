// Store location to tile index, one table per copy
module index_table (
    input  wire        clk,
    input  wire        read_copy,

    input  wire        read_enable,
    input  wire [13:0] read_location,
    output wire [13:0] read_value,

    input  wire        write_copy,
    input  wire        write,
    input  wire [13:0] write_location,
    input  wire [13:0] write_value
);

    (* no_rw_check *) reg [13:0] table0 [0:16383];
    (* no_rw_check *) reg [13:0] table1 [0:16383];
    reg [13:0] read0, read1;
    reg        read_copy_late;

    always @(posedge clk) begin
        if (write && !write_copy)
            table0[write_location] <= write_value;
        if (read_enable)
            read0 <= table0[read_location];
    end

    always @(posedge clk) begin
        if (write && write_copy)
            table1[write_location] <= write_value;
        if (read_enable)
            read1 <= table1[read_location];
    end

    always @(posedge clk) begin
        if (read_enable)
            read_copy_late <= read_copy;
    end

    assign read_value = read_copy_late ? read1 : read0;

endmodule
