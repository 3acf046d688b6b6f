`timescale 1ns / 1ps

module revision_read_tb;

reg clk_core = 1'b0;
reg clk_sample = 1'b0;
reg clk_host = 1'b0;
reg rst_core_n = 1'b0;
reg rst_sample_n = 1'b0;
reg rst_host_n = 1'b0;
reg [7:0] host_rx_data = 8'h00;
reg host_rx_valid = 1'b0;
wire [1:0] fe_ctrl;
wire host_rx_ready;
wire [7:0] host_tx_data;
wire host_tx_valid;
wire irq;
wire [4:0] status;

uwbrx_chip u_chip (
    .clk_core(clk_core),
    .clk_sample(clk_sample),
    .clk_host(clk_host),
    .rst_core_n(rst_core_n),
    .rst_sample_n(rst_sample_n),
    .rst_host_n(rst_host_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .time_sync(1'b0),
    .sample_i(15'h0000),
    .sample_q(15'h0000),
    .sample_valid(1'b0),
    .fe_ctrl(fe_ctrl),
    .host_rx_data(host_rx_data),
    .host_rx_valid(host_rx_valid),
    .host_rx_ready(host_rx_ready),
    .host_tx_data(host_tx_data),
    .host_tx_valid(host_tx_valid),
    .host_tx_ready(1'b1),
    .irq(irq),
    .status(status)
);

always #3.759 clk_core = ~clk_core;
always #5.008 clk_sample = ~clk_sample;
always #10.0 clk_host = ~clk_host;

localparam int READY_LIMIT = 2000;
localparam int REPLY_LIMIT = 20000;

// The die's host outputs change only on rising edges of clk_host, so the value seen at a falling edge
// is the one that the next rising edge takes. Both directions are sampled and driven there.
byte unsigned received[$];
int unknown_outputs = 0;
always @(negedge clk_host) begin
    if (rst_host_n) begin
        if ($isunknown({host_tx_valid, host_rx_ready}) || (host_tx_valid && $isunknown(host_tx_data))) begin
            unknown_outputs++;
        end else if (host_tx_valid) begin
            received.push_back(host_tx_data);
        end
    end
end

task automatic fail(input string reason);
    $display("REVISION READ FAIL: %s", reason);
    $fatal(1, reason);
endtask

task automatic send_byte(input byte unsigned value);
    int waited = 0;
    logic ready;
    host_rx_data = value;
    host_rx_valid = 1'b1;
    do begin
        ready = host_rx_ready;
        @(negedge clk_host);
        if (++waited > READY_LIMIT) begin
            fail($sformatf("host_rx_ready stayed low for %0d cycles at byte 0x%02x", READY_LIMIT, value));
        end
    end while (ready !== 1'b1);
    host_rx_valid = 1'b0;
endtask

// marker, then each byte escaped as the framing asks, the check byte last
task automatic send_packet(input byte unsigned body[$]);
    byte unsigned check = 8'h00;
    send_byte(8'h7e);
    foreach (body[k]) begin
        check ^= body[k];
    end
    body.push_back(check);
    foreach (body[k]) begin
        if (body[k] == 8'h7e || body[k] == 8'h7d) begin
            send_byte(8'h7d);
            send_byte(body[k] ^ 8'h20);
        end else begin
            send_byte(body[k]);
        end
    end
endtask

task automatic take_byte(output byte unsigned value, input bit escaped_allowed);
    int waited = 0;
    while (received.size() == 0) begin
        @(negedge clk_host);
        if (++waited > REPLY_LIMIT) begin
            fail($sformatf("no reply byte within %0d host cycles", REPLY_LIMIT));
        end
    end
    value = received.pop_front();
    if (escaped_allowed && value == 8'h7d) begin
        take_byte(value, 1'b0);
        value ^= 8'h20;
    end else if (value == 8'h7e) begin
        fail("marker inside the reply");
    end
endtask

// every packet up to the register reply, whose one payload word is returned
task automatic take_reply(input byte unsigned address, output logic [31:0] value);
    forever begin
        byte unsigned header[4];
        byte unsigned check = 8'h00;
        byte unsigned last;
        int words;
        int waited = 0;
        while (received.size() == 0 || received[0] != 8'h7e) begin
            if (received.size() > 0) begin
                void'(received.pop_front());
            end else begin
                @(negedge clk_host);
                if (++waited > REPLY_LIMIT) begin
                    fail($sformatf("no reply packet within %0d host cycles", REPLY_LIMIT));
                end
            end
        end
        void'(received.pop_front());
        foreach (header[k]) begin
            take_byte(header[k], 1'b1);
            check ^= header[k];
        end
        words = {header[2], header[3]};
        value = 32'h0;
        for (int k = 0; k < 4 * words; k++) begin
            byte unsigned payload;
            take_byte(payload, 1'b1);
            check ^= payload;
            if (k < 4) begin
                value = {value[23:0], payload};
            end
        end
        take_byte(last, 1'b1);
        $display("packet type 0x%02x field 0x%02x, %0d words, check 0x%02x against 0x%02x", header[0], header[1], words,
            last, check);
        if (last != check) begin
            fail("the reply's check byte is wrong");
        end
        if (header[0] == 8'h13) begin
            if (header[1] != address || words != 1) begin
                fail($sformatf("reply of register 0x%02x with %0d words to a read of 0x%02x", header[1], words, address));
            end
            return;
        end
    end
endtask

initial begin
    logic [31:0] expected;
    logic [31:0] value;

    if (!$value$plusargs("expect=%h", expected)) begin
        fail("no expected value (+expect=HEX)");
    end

    // every domain reset together, then released on a falling edge of its own clock
    repeat (20) @(negedge clk_host);
    rst_core_n = 1'b1;
    rst_sample_n = 1'b1;
    rst_host_n = 1'b1;
    repeat (50) @(negedge clk_host);

    send_packet('{8'h02, 8'h13});
    take_reply(8'h13, value);
    $display("REV reads 0x%08x, expected 0x%08x", value, expected);
    if (unknown_outputs != 0) begin
        fail($sformatf("host port outputs unknown at %0d falling edges after reset", unknown_outputs));
    end
    if (value !== expected) begin
        fail($sformatf("REV 0x%08x, not 0x%08x", value, expected));
    end
    $display("REVISION READ PASS");
    $finish;
end

endmodule
