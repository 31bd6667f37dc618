// Output FIFO of one blended strip. Pixels are written by column as the blend
// pass delivers them, and the strip is released to the ISP link once its last
// column is in. Beats then leave in order through the output registers.
module output_fifo #(
    parameter LANES = 4
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               scan_en,

    input  wire               write_valid,
    input  wire [5:0]         write_column,
    input  wire [LANES-1:0]   write_lanes,
    input  wire [LANES*12-1:0] write_pixels,
    input  wire               write_last,
    input  wire [2:0]         write_seam,

    output wire               strip_held,

    output reg                isp_strip_valid,
    input  wire               isp_strip_ready,
    output reg  [47:0]        isp_strip_data,
    output reg  [2:0]         isp_strip_seam,
    output reg                isp_strip_last
);

    // Pixel storage, one gated bank per column
    wire [63:0] column_select = {63'd0, write_valid} << write_column;
    wire [11:0] stored [0:63];

    genvar column;
    genvar lane;
    generate
        for (column = 0; column < 64; column = column + 1) begin : g_column
            wire [LANES-1:0] hit;
            wire [11:0]      lane_pixel [0:LANES-1];
            wire [11:0]      merged [0:LANES];
            reg  [11:0]      pixel_q;
            wire             pixel_clk;

            assign merged[0] = 12'd0;

            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
                if (lane <= column) begin : g_reach
                    assign hit[lane] = column_select[column - lane] & write_lanes[lane];
                end else begin : g_short
                    assign hit[lane] = 1'b0;
                end
                assign lane_pixel[lane] = hit[lane] ? write_pixels[lane * 12 +: 12] : 12'd0;
                assign merged[lane + 1] = merged[lane] | lane_pixel[lane];
            end

            clock_gate u_pixel_gate (
                .clk         (clk),
                .enable      (|hit),
                .test_enable (scan_en),
                .gated_clk   (pixel_clk)
            );

            always @(posedge pixel_clk) begin
                pixel_q <= merged[LANES];
            end

            assign stored[column] = pixel_q;
        end
    endgenerate

    // Strip held until its 16th beat has gone to the output registers
    reg       held_q;
    reg [3:0] read_beat_q;
    reg [2:0] held_seam_q;

    wire output_free = ~isp_strip_valid | isp_strip_ready;
    wire load_beat   = held_q & output_free;
    wire strip_done  = write_valid & write_last;

    always @(posedge clk) begin
        if (rst) begin
            held_q      <= 1'b0;
            read_beat_q <= 4'd0;
        end else begin
            if (strip_done)
                held_q <= 1'b1;
            else if (load_beat & (read_beat_q == 4'd15))
                held_q <= 1'b0;
            if (load_beat)
                read_beat_q <= read_beat_q + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (strip_done)
            held_seam_q <= write_seam;
    end

    // Output registers of the strip link
    wire [11:0] beat_pixel [0:3];
    wire        beat_clk;

    assign beat_pixel[0] = stored[{read_beat_q, 2'd0}];
    assign beat_pixel[1] = stored[{read_beat_q, 2'd1}];
    assign beat_pixel[2] = stored[{read_beat_q, 2'd2}];
    assign beat_pixel[3] = stored[{read_beat_q, 2'd3}];

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (load_beat),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge clk) begin
        if (rst)
            isp_strip_valid <= 1'b0;
        else if (load_beat)
            isp_strip_valid <= 1'b1;
        else if (isp_strip_ready)
            isp_strip_valid <= 1'b0;
    end

    always @(posedge beat_clk) begin
        isp_strip_data <= {beat_pixel[3], beat_pixel[2], beat_pixel[1], beat_pixel[0]};
        isp_strip_seam <= held_seam_q;
    end

    // A control output, so it is known from reset on
    always @(posedge clk) begin
        if (rst)
            isp_strip_last <= 1'b0;
        else if (load_beat)
            isp_strip_last <= (read_beat_q == 4'd15);
    end

    assign strip_held = held_q;

    // A pass only starts when the previous strip has left the storage.
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(write_valid && held_q));
        end
    end

endmodule
