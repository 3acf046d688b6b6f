module cir_dump (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire         half,
    input  wire         abort,
    output wire         rd_req,
    output wire [7:0]   rd_addr,
    input  wire         rd_grant,
    input  wire         rd_data_valid,
    input  wire [127:0] rd_data,
    output wire         seg_req,
    output wire [1:0]   seg_index,
    input  wire         seg_grant,
    output wire         seg_valid,
    output wire [31:0]  seg_word,
    output wire         seg_abort,
    input  wire         seg_cancel,
    input  wire         seg_pause,
    output wire         seg_drained,
    output wire         busy
);

    localparam IDLE = 2'd0;
    localparam REQUEST = 2'd1;
    localparam STREAM = 2'd2;

    reg  [1:0]   state;
    reg          dump_half;
    reg  [1:0]   segment;
    reg  [6:0]   group;
    reg  [4:0]   reads_left;
    reg          pending;
    reg  [2:0]   remaining;
    reg  [127:0] hold;

    wire         stop;
    wire         segment_end;

    assign busy = state != IDLE;
    assign seg_req = state == REQUEST;
    assign seg_index = segment;

    // a read is asked for with up to three words still held, because its data
    // arrive two cycles after the grant, as the last of them leaves
    assign rd_req = (state == STREAM) & ~seg_pause & ~pending & (reads_left != 5'd0) & (remaining != 3'd4);
    assign rd_addr = {dump_half, group};

    assign seg_valid = (state == STREAM) & (remaining != 3'd0);
    assign seg_word = hold[31:0];
    assign seg_abort = abort & ((state == STREAM) | (state == REQUEST));

    // no read in flight and at most one word left, which is not the segment's last
    assign seg_drained = (state == STREAM) & ~pending & ((remaining == 3'd0) | ((remaining == 3'd1) & (reads_left != 5'd0)));

    assign stop = abort | seg_cancel;
    assign segment_end = (reads_left == 5'd0) & ~pending & (remaining == 3'd1);

    // segments of 31 groups, four bins a group
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            dump_half <= 1'b0;
            segment <= 2'd0;
            group <= 7'd0;
            reads_left <= 5'd0;
            pending <= 1'b0;
            remaining <= 3'd0;
        end else if (stop) begin
            state <= IDLE;
            pending <= 1'b0;
            remaining <= 3'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= REQUEST;
                        dump_half <= half;
                        segment <= 2'd0;
                        group <= 7'd0;
                    end
                end
                REQUEST: begin
                    if (seg_grant) begin
                        state <= STREAM;
                        reads_left <= 5'd31;
                    end
                end
                default: begin
                    if (rd_req & rd_grant) begin
                        pending <= 1'b1;
                        group <= group + 7'd1;
                        reads_left <= reads_left - 5'd1;
                    end else if (rd_data_valid) begin
                        pending <= 1'b0;
                    end

                    if (rd_data_valid) begin
                        remaining <= 3'd4;
                    end else if (remaining != 3'd0) begin
                        remaining <= remaining - 3'd1;
                    end

                    if (segment_end) begin
                        segment <= segment + 2'd1;
                        state <= (segment == 2'd3) ? IDLE : REQUEST;
                    end
                end
            endcase
        end
    end

    // The words shift on every cycle without a load. A load is always
    // followed by its four valid cycles, so the word out is only read right
    // after a load or a shift.
    always @(posedge clk) begin
        if (rd_data_valid) begin
            hold <= rd_data;
        end else begin
            hold <= {32'h00000000, hold[127:32]};
        end
    end

endmodule
