// ============================================================================
// spare_register.v -- two-bit register from one spare set
// ============================================================================

module spare_register (
    input  wire       clk,
    input  wire       rst,
    input  wire       clr,
    input  wire [1:0] d,
    output wire [1:0] q
);

    wire low;
    wire keep;
    wire d0_n;
    wire d1_n;

    TIELOx1_ASAP7_75t_R u_hold (.L(low));

`ifdef SPARE_RECIPE_WRONG
    INVx2_ASAP7_75t_R   u_keep (.A(clr), .Y(keep));
`else
    NOR2x1_ASAP7_75t_R  u_keep (.A(clr), .B(rst), .Y(keep));
`endif

    AOI21x1_ASAP7_75t_R u_d0 (.A1(d[0]), .A2(keep), .B(low), .Y(d0_n));
    NAND2x1_ASAP7_75t_R u_d1 (.A(d[1]), .B(keep), .Y(d1_n));

    SDFHx1_ASAP7_75t_R  u_q0 (.CLK(clk), .D(d0_n), .SE(low), .SI(low), .QN(q[0]));
    SDFHx1_ASAP7_75t_R  u_q1 (.CLK(clk), .D(d1_n), .SE(low), .SI(low), .QN(q[1]));

endmodule
