// ============================================================================
// spare_register_tb.sv -- spare two-bit register against its behaviour
// ============================================================================

`timescale 1ns / 1ps

module spare_register_tb;

    logic       clk = 1'b0;
    logic       rst;
    logic       clr;
    logic [1:0] d;
    logic [1:0] q;
    logic [1:0] expected;
    int         errors = 0;

    spare_register u_register (.clk(clk), .rst(rst), .clr(clr), .d(d), .q(q));

    always #0.5 clk = ~clk;

    initial begin
        rst = 1'b1;
        clr = 1'b0;
        d   = 2'b11;
        @(posedge clk);
        @(negedge clk);
        expected = 2'b00;
        repeat (2000) begin
            rst = ($urandom_range(7) == 0);
            clr = ($urandom_range(3) == 0);
            d   = $urandom_range(3);
            @(posedge clk);
            expected = (rst || clr) ? 2'b00 : d;
            @(negedge clk);
            if (q !== expected) begin
                errors++;
                if (errors <= 5) $display("ERROR: rst %b clr %b d %b, q %b, expected %b", rst, clr, d, q, expected);
            end
        end
        if (errors == 0) $display("SPARE_REGISTER PASS");
        else $display("SPARE_REGISTER FAIL: %0d of 2000 cycles wrong", errors);
        $finish;
    end

endmodule
