module host_tx (
    input  wire        host_clk,
    input  wire        host_rst_n,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        word_valid,
    input  wire [31:0] word_data,
    output reg         word_ready,
    input  wire        host_tx_ready,
    output reg  [7:0]  host_tx_data,
    output reg         host_tx_valid,
    output wire        busy
);

    localparam IDLE = 2'd0;
    localparam DATA = 2'd1;
    localparam FETCH = 2'd2;
    localparam CHECK = 2'd3;

    localparam MARKER = 8'h7e;
    localparam ESCAPE = 8'h7d;

    reg  [1:0]  state;
    reg  [31:0] shift;
    reg  [1:0]  byte_index;
    // no packet has more than 124 payload words
    reg  [6:0]  words_left;
    reg  [7:0]  check;
    reg         escape;

    reg  [1:0]  state_next;
    reg         emit;
    reg  [7:0]  emit_byte;
    reg         escape_next;

    wire        load;
    wire [7:0]  raw;
    wire        special;
    wire        port_rst_n;

    // a new byte may be placed once the last one has moved
    assign load = ~host_tx_valid | host_tx_ready;
    assign raw = (state == CHECK) ? check : shift[31:24];
    assign special = (raw == MARKER) | (raw == ESCAPE);
    // a byte offered and not yet taken is still part of its packet
    assign busy = (state != IDLE) | host_tx_valid;

    // next byte
    always @(*) begin
        state_next = state;
        emit = 1'b0;
        emit_byte = raw;
        escape_next = escape;
        word_ready = 1'b0;

        case (state)
            IDLE: begin
                if (load & word_valid) begin
                    emit = 1'b1;
                    emit_byte = MARKER;
                    word_ready = 1'b1;
                    state_next = DATA;
                end
            end
            FETCH: begin
                if (word_valid) begin
                    word_ready = 1'b1;
                    state_next = DATA;
                end
            end
            default: begin
                if (load) begin
                    emit = 1'b1;
                    if (special & ~escape) begin
                        emit_byte = ESCAPE;
                        escape_next = 1'b1;
                    end else begin
                        emit_byte = escape ? (raw ^ 8'h20) : raw;
                        escape_next = 1'b0;
                        if (state == CHECK) begin
                            state_next = IDLE;
                        end else if (byte_index == 2'd3) begin
                            if (words_left == 7'd0) begin
                                state_next = CHECK;
                            end else if (word_valid) begin
                                word_ready = 1'b1;
                            end else begin
                                state_next = FETCH;
                            end
                        end
                    end
                end
            end
        endcase
    end

    // framing state
    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            state <= IDLE;
            shift <= 32'h00000000;
            byte_index <= 2'd0;
            words_left <= 7'd0;
            check <= 8'h00;
            escape <= 1'b0;
        end else if (clear) begin
            state <= IDLE;
            escape <= 1'b0;
        end else begin
            state <= state_next;
            escape <= escape_next;

            if (word_ready) begin
                shift <= word_data;
                byte_index <= 2'd0;
                words_left <= (state == IDLE) ? word_data[6:0] : words_left - 7'd1;
            end else if (emit & ~escape_next & (state == DATA)) begin
                shift <= {shift[23:0], 8'h00};
                byte_index <= byte_index + 2'd1;
            end

            if (state == IDLE) begin
                check <= 8'h00;
            end else if (emit & ~escape_next & (state == DATA)) begin
                check <= check ^ raw;
            end
        end
    end

    // byte port
    assign port_rst_n = host_rst_n & rst_n;

    always @(posedge host_clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            host_tx_valid <= 1'b0;
        end else if (clear) begin
            host_tx_valid <= 1'b0;
        end else if (load) begin
            host_tx_valid <= emit;
        end
    end

    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            host_tx_data <= 8'h00;
        end else if (load & emit) begin
            host_tx_data <= emit_byte;
        end
    end

endmodule
