`timescale 1ns/1ps

module template_grant_monitor (
    input wire       clk,
    input wire       rst_n,
    input wire [2:0] rd_req,
    input wire       acc_read
);

    longint cycle = 0;
    longint template_cycles = 0;
    longint accumulation_reads = 0;
    longint together = 0;
    longint last_template = -1;
    longint last_accumulation = -1;
    longint template_to_accumulation = -1;
    longint accumulation_to_template = -1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n === 1'b1) begin
            if (rd_req[1] === 1'b1 && acc_read === 1'b1) begin
                together <= together + 1;
                if (together < 10) begin
                    $error("GRANT MONITOR: template read request together with an accumulation read at %0.1f ns", $realtime);
                end
            end
            if (rd_req[1] === 1'b1) begin
                template_cycles <= template_cycles + 1;
                last_template <= cycle;
                if (last_accumulation >= 0 && last_accumulation > last_template
                        && (accumulation_to_template < 0 || cycle - last_accumulation < accumulation_to_template)) begin
                    accumulation_to_template <= cycle - last_accumulation;
                end
            end
            if (acc_read === 1'b1) begin
                accumulation_reads <= accumulation_reads + 1;
                last_accumulation <= cycle;
                if (last_template >= 0 && last_template > last_accumulation
                        && (template_to_accumulation < 0 || cycle - last_template < template_to_accumulation)) begin
                    template_to_accumulation <= cycle - last_template;
                end
            end
        end
    end

    function automatic string gap(longint cycles);
        return (cycles < 0) ? "none" : $sformatf("%0d", cycles);
    endfunction

    final begin
        $display("GRANT MONITOR: %0d template request cycles, %0d accumulation reads, %0d together, least gap %s cycles from a template request to the next accumulation read and %s from an accumulation read to the next template request",
            template_cycles, accumulation_reads, together, gap(template_to_accumulation), gap(accumulation_to_template));
    end

endmodule

bind accumulator template_grant_monitor u_template_grant_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .rd_req(rd_req),
    .acc_read(acc_read)
);
