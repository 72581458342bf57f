// Static clock select for test mode
`default_nettype none

module clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire sel,
    output wire clk_out
);

    logic sel_n;

    // Kit cells, so that synthesis cannot fold the select into other logic
    // and leave a path from the unselected clock
    INVx1_ASAP7_75t_R u_select_inverter (
        .A (sel),
        .Y (sel_n)
    );

    AO22x2_ASAP7_75t_R u_select (
        .A1 (sel),
        .A2 (clk1),
        .B1 (sel_n),
        .B2 (clk0),
        .Y  (clk_out)
    );

endmodule

`default_nettype wire
