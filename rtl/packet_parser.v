module packet_parser (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        byte_valid,
    input  wire [7:0]  byte_data,
    output wire        byte_pop,
    output reg         cfg_wr,
    output reg         cfg_rd,
    output reg  [7:0]  cfg_addr,
    output reg  [31:0] cfg_wdata,
    input  wire [31:0] cfg_rdata,
    output reg         reply_req,
    output wire [7:0]  reply_addr,
    output reg  [31:0] reply_word,
    input  wire        reply_ack,
    output reg         malformed,
    input  wire        scan_en
);

    localparam HUNT = 3'd0;
    localparam TYPE = 3'd1;
    localparam ADDR = 3'd2;
    localparam DATA = 3'd3;
    localparam CHECK = 3'd4;

    localparam MARKER = 8'h7e;
    localparam ESCAPE = 8'h7d;

    reg  [2:0] state;
    reg        escape;
    reg        is_read;
    reg  [1:0] data_count;
    reg  [7:0] check;

    wire       is_marker;
    wire       is_escape;
    wire       take;
    wire [7:0] value;

    // bytes wait while a reply is pending
    assign byte_pop = byte_valid & ~cfg_rd & ~reply_req;

    assign is_marker = byte_data == MARKER;
    assign is_escape = byte_data == ESCAPE;
    assign take = byte_pop & ~is_marker & (state != HUNT) & (escape | ~is_escape);
    assign value = escape ? (byte_data ^ 8'h20) : byte_data;

    // framing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= HUNT;
            escape <= 1'b0;
            is_read <= 1'b0;
            data_count <= 2'd0;
            cfg_wr <= 1'b0;
            cfg_rd <= 1'b0;
            malformed <= 1'b0;
        end else if (clear) begin
            state <= HUNT;
            escape <= 1'b0;
            cfg_wr <= 1'b0;
            cfg_rd <= 1'b0;
            malformed <= 1'b0;
        end else begin
            cfg_wr <= 1'b0;
            cfg_rd <= 1'b0;
            malformed <= 1'b0;

            if (byte_pop & is_marker) begin
                malformed <= state != HUNT;
                state <= TYPE;
                escape <= 1'b0;
            end else if (byte_pop & (state != HUNT) & ~escape & is_escape) begin
                escape <= 1'b1;
            end else if (take) begin
                escape <= 1'b0;

                case (state)
                    TYPE: begin
                        is_read <= value == 8'h02;
                        if ((value == 8'h01) | (value == 8'h02)) begin
                            state <= ADDR;
                        end else begin
                            malformed <= 1'b1;
                            state <= HUNT;
                        end
                    end
                    ADDR: begin
                        data_count <= 2'd0;
                        state <= is_read ? CHECK : DATA;
                    end
                    DATA: begin
                        data_count <= data_count + 2'd1;
                        if (data_count == 2'd3) begin
                            state <= CHECK;
                        end
                    end
                    default: begin
                        cfg_wr <= ~is_read & (value == check);
                        cfg_rd <= is_read & (value == check);
                        malformed <= value != check;
                        state <= HUNT;
                    end
                endcase
            end
        end
    end

    // Every gate is open while rst_n is low. The simulator then applies a
    // reset that has no falling edge, as the core reset has at power-up.
    wire check_clk;

    clock_gate u_check_gate (
        .clk(clk),
        .enable(~rst_n | (~clear & ((byte_pop & is_marker) | take))),
        .scan_en(scan_en),
        .gated_clk(check_clk)
    );

    always @(posedge check_clk or negedge rst_n) begin
        if (!rst_n) begin
            check <= 8'h00;
        end else if (is_marker) begin
            check <= 8'h00;
        end else begin
            check <= check ^ value;
        end
    end

    // address and data
    wire addr_clk;
    wire data_clk;

    clock_gate u_addr_gate (
        .clk(clk),
        .enable(~rst_n | (take & (state == ADDR))),
        .scan_en(scan_en),
        .gated_clk(addr_clk)
    );

    clock_gate u_data_gate (
        .clk(clk),
        .enable(~rst_n | (take & (state == DATA))),
        .scan_en(scan_en),
        .gated_clk(data_clk)
    );

    always @(posedge addr_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_addr <= 8'h00;
        end else begin
            cfg_addr <= value;
        end
    end

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_wdata <= 32'h00000000;
        end else begin
            cfg_wdata <= {cfg_wdata[23:0], value};
        end
    end

    // register reply, held until the output buffer takes it
    assign reply_addr = cfg_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_req <= 1'b0;
        end else if (clear) begin
            reply_req <= 1'b0;
        end else if (cfg_rd) begin
            reply_req <= 1'b1;
        end else if (reply_ack) begin
            reply_req <= 1'b0;
        end
    end

    wire reply_clk;

    clock_gate u_reply_gate (
        .clk(clk),
        .enable(~rst_n | (~clear & cfg_rd)),
        .scan_en(scan_en),
        .gated_clk(reply_clk)
    );

    always @(posedge reply_clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_word <= 32'h00000000;
        end else begin
            reply_word <= cfg_rdata;
        end
    end

endmodule
