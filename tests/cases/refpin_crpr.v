// Probe of how the flow's timer and sign-off's timer take a port budget
// with a reference pin (scripts/refpin_crpr.tcl, make probe-refpin-crpr).
// Four sg13g2_buf_1 stages clock two registers; rr is the reference
// register of every port budget. Paths: register ra to output o, input d to
// register ra, and input e straight to output p, like a block's chains;
// register rb, which shares only the first two stages with rr, to output q.
module refpin_crpr (
    input  clk,
    input  d,
    input  e,
    output o,
    output p,
    output q
);
    wire c1, c2, c3, c4, qa, qr, qb;
    sg13g2_buf_1 b1 (.A(clk), .X(c1));
    sg13g2_buf_1 b2 (.A(c1), .X(c2));
    sg13g2_buf_1 b3 (.A(c2), .X(c3));
    sg13g2_buf_1 b4 (.A(c3), .X(c4));
    sg13g2_dfrbp_1 ra (.CLK(c4), .D(d), .RESET_B(1'b1), .Q(qa), .Q_N());
    sg13g2_dfrbp_1 rr (.CLK(c4), .D(qa), .RESET_B(1'b1), .Q(qr), .Q_N());
    sg13g2_buf_1 bo (.A(qa), .X(o));
    sg13g2_buf_1 bp (.A(e), .X(p));
    sg13g2_dfrbp_1 rb (.CLK(c2), .D(d), .RESET_B(1'b1), .Q(qb), .Q_N());
    sg13g2_buf_1 bq (.A(qb), .X(q));
endmodule
