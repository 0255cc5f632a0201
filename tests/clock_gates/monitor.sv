module clock_gate_monitor (
    input logic clk,
    input logic enable,
    input logic gated_clk
);

    logic expected;
    logic armed = 1'b0;

    always @(negedge clk) begin
        armed <= 1'b1;
    end

    // with scan_en low the gate must pass exactly the edges that its enable asked for before the edge
    always @(posedge clk) begin
        expected = enable;
        #0.05;
        if (armed && gated_clk !== expected) begin
            $display("BENCH FAIL clock gate %m passed %b with enable %b at %0.3f ns", gated_clk, expected, $realtime);
            $fatal(1);
        end
    end

endmodule

bind clock_gate clock_gate_monitor u_monitor (
    .clk      (clk),
    .enable   (enable),
    .gated_clk(gated_clk)
);
