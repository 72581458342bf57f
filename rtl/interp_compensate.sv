`default_nettype none

// Intensity compensation of half a reference row a cycle, in two stages: the
// unsigned 8 x 8 product, then offset, rounding, shift and clip. With
// compensation off we use scale 64 and offset 0, which returns the pixel.
module interp_compensate #(
    parameter int HALF = 10
) (
    input  wire logic              clk,
    input  wire logic              rst,
    input  wire logic              load_scale,
    input  wire logic              load_offset,
    input  wire logic              pass_enable,
    input  wire logic [7:0]        pass_scale,
    input  wire logic [15:0]       pass_offset,
    input  wire logic              pixel_valid,
    input  wire logic [8*HALF-1:0] pixels,
    input  wire logic              product_valid,
    output logic      [8*HALF-1:0] compensated
);

    // Settings of the pass
    logic [7:0]         scale;
    logic signed [16:0] offset;

    always_ff @(posedge clk) begin
        if (rst) begin
            scale <= '0;
        end else if (load_scale) begin
            scale <= pass_enable ? pass_scale : 8'd64;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            offset <= '0;
        end else if (load_offset) begin
            offset <= (pass_enable ? 17'($signed(pass_offset)) : 17'sd0) + 17'sd32;
        end
    end

    // Stage 1: product
    logic [15:0] product [HALF];

    always_ff @(posedge clk) begin
        if (rst) begin
            product <= '{default: '0};
        end else if (pixel_valid) begin
            for (int l = 0; l < HALF; l++) begin
                product[l] <= scale * pixels[8*l +: 8];
            end
        end
    end

    // Stage 2: offset and clip
    logic [8*HALF-1:0] clipped;

    for (genvar l = 0; l < HALF; l++) begin : g_clip
        logic signed [17:0] sum;

        assign sum = $signed({2'b00, product[l]}) + 18'(offset);
        assign clipped[8*l +: 8] = sum < 0 ? 8'd0
                                 : (sum[16:14] != 3'd0) ? 8'd255
                                 : sum[13:6];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            compensated <= '0;
        end else if (product_valid) begin
            compensated <= clipped;
        end
    end

endmodule

`default_nettype wire
