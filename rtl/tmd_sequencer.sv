// Sequencer: counts slots 0 to 5 of each frame and frames mod 4 from the end
// of reset, and derives every register-file address and write enable from
// them. The admission flags of each subcarrier enter a five-stage pipeline in
// slot 5 and advance once per frame, so each phase sees the flags of the
// subcarrier it works on: pass 1, regeneration, pass 2, weak write-back and
// demapper.
module tmd_sequencer #(
    parameter int LANES = 4
) (
    input  logic       clk,
    input  logic       reset,
    input  logic       admit,
    input  logic       admit_first,
    output logic [2:0] slot,
    output logic [1:0] frame,
    output logic [1:0] lane_context,
    output logic [1:0] demap_context,
    output logic [1:0] demap_word,
    output logic [1:0] wr0_context,
    output logic       wr1_low,
    output logic       wr1_high,
    output logic [1:0] wr1_context,
    output logic [1:0] wr1_word,
    output logic       load_w1,
    output logic       load_h,
    output logic       load_w2,
    output logic       demap_valid,
    output logic       demap_first
);

    // The three-lane schedule has not been worked out
    if (LANES != 4) begin : unsupported_lanes
        initial assert (LANES == 4);
    end

    // Frame counter
    always_ff @(posedge clk) begin
        if (reset) begin
            slot <= 3'd0;
            frame <= 2'd0;
        end else if (slot == 3'd5) begin
            slot <= 3'd0;
            frame <= frame + 2'd1;
        end else begin
            slot <= slot + 3'd1;
        end
    end

    // Subcarrier flags, one stage per frame
    logic [4:0] valid_q;
    logic [4:0] first_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_q <= '0;
            first_q <= '0;
        end else if (slot == 3'd5) begin
            valid_q <= {valid_q[3:0], admit};
            first_q <= {first_q[3:0], admit && admit_first};
        end
    end

    // Lane reads: pass 1 on frame f, regeneration on f-1, pass 2 on f-2
    assign lane_context = frame - 2'(slot[2:1]);

    // Demapper reads words 4 to 7 in slots 0 to 3
    assign demap_context = frame;
    assign demap_word = slot[1:0];

    // Unpacker writes the next frame's context in slot 5
    assign wr0_context = frame + 2'd1;

    // Port 1 writes r of f-2, then z_w of f-3, then z_s of f
    assign wr1_low = slot == 3'd1;
    assign wr1_high = slot >= 3'd2;
    assign wr1_context = slot[2] ? frame : frame + (slot[1] ? 2'd1 : 2'd2);
    assign wr1_word = slot[1:0];

    // Coefficient loads in each phase's first read slot of a bundle
    assign load_w1 = slot == 3'd0 && first_q[0];
    assign load_h = slot == 3'd2 && first_q[1];
    assign load_w2 = slot == 3'd4 && first_q[2];

    assign demap_valid = valid_q[4];
    assign demap_first = first_q[4];

endmodule
