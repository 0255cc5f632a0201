module foreign_reset (
    input  logic source_clk,
    input  logic source_rst_n,
    input  logic target_clk,
    input  logic target_rst_n,
    input  logic data,
    output logic source_out,
    output logic target_out
);

    logic source_first;
    logic source_reset_n;
    logic target_first;
    logic source_reset_target_n;

    // own domain: asserted at once, released on the clock
    always_ff @(posedge source_clk or negedge source_rst_n) begin
        if (!source_rst_n) begin
            source_first <= 1'b0;
            source_reset_n <= 1'b0;
        end else begin
            source_first <= 1'b1;
            source_reset_n <= source_first;
        end
    end

    // the source reset asserted at once into the target domain, whose register resets synchronously
    always_ff @(posedge target_clk or negedge source_rst_n) begin
        if (!source_rst_n) begin
            target_first <= 1'b0;
            source_reset_target_n <= 1'b0;
        end else begin
            target_first <= 1'b1;
            source_reset_target_n <= target_first;
        end
    end

    always_ff @(posedge source_clk) begin
        if (!source_reset_n) begin
            source_out <= 1'b0;
        end else begin
            source_out <= data;
        end
    end

    always_ff @(posedge target_clk) begin
        if (!target_rst_n || !source_reset_target_n) begin
            target_out <= 1'b0;
        end else begin
            target_out <= data;
        end
    end

endmodule
