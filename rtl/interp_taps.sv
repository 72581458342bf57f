`default_nettype none

// Products of one bicubic filter lane, split into three terms that the next
// stage adds as main + side - outer. Phase 3 is phase 1 mirrored, so we swap
// the four samples for it and build only phases 0 to 2 from shifts and adds.
module interp_taps #(
    parameter int WIDTH = 9
) (
    input  wire logic        [1:0]       phase,
    input  wire logic signed [WIDTH-1:0] sample [4],
    output logic signed      [WIDTH+5:0] main_term,
    output logic signed      [WIDTH+5:0] side_term,
    output logic signed      [WIDTH+2:0] outer_term
);

    localparam int WIDE = WIDTH + 6;
    localparam int NARROW = WIDTH + 3;

    logic                   mirror;
    logic                   copy;
    logic                   quarter;
    logic signed [WIDE-1:0] near;
    logic signed [WIDE-1:0] far;
    logic signed [WIDE-1:0] far_quarter;
    logic signed [NARROW-1:0] first;
    logic signed [NARROW-1:0] last;

    // mirror phase 3 onto phase 1
    assign mirror = phase == 2'd3;
    assign copy = phase == 2'd0;
    assign quarter = phase[0];
    assign first = NARROW'(mirror ? sample[3] : sample[0]);
    assign near = WIDE'(mirror ? sample[2] : sample[1]);
    assign far = WIDE'(mirror ? sample[1] : sample[2]);
    assign last = NARROW'(mirror ? sample[0] : sample[3]);

    // 64, 53 or 36 on the near sample
    assign main_term = (near <<< 5)
                     + (copy ? (near <<< 5) : (near <<< 2))
                     + (quarter ? (near <<< 4) : '0)
                     + (quarter ? near : '0);

    // 0, 18 or 36 on the far sample
    assign far_quarter = (far <<< 4) + (far <<< 1);
    assign side_term = copy ? '0 : (quarter ? far_quarter : (far_quarter <<< 1));

    // 4 and 0, 3 or 4 on the outer samples, subtracted
    assign outer_term = copy ? '0 : (((first + last) <<< 2) - (quarter ? last : '0));

endmodule

`default_nettype wire
