// Demapper: reads the four filter outputs of a subcarrier in slots 0 to 3, one
// layer a cycle, and turns each into eight 6-bit LLRs in a six-stage pipeline.
// The max-log LLR of a bit is linear in x (bit c0) or |x| (the other bits) on
// every 512-wide piece of |x|, so a table gives its slope and offset before the
// layer gain, rounding and clamp. The four layers are gathered into one word.
module tmd_demapper (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic [2:0]   slot,
    input  logic         demap_valid,
    input  logic         demap_first,
    input  logic [27:0]  demap_data,
    input  logic [3:0]   cfg_mask,
    input  logic [7:0]   cfg_mod,
    input  logic [15:0]  cfg_exp,
    input  logic [63:0]  gains,
    output logic         gains_loaded,
    output logic         llr_we,
    output logic [191:0] llr_word
);

    // Max-log pieces: L_raw = slope * v - 64 * offset, where v is x for c0 (offset
    // negated for x < 0) and |x| for c1 to c3. Index {c, modulation, piece}, the
    // piece being min(|x| / 512, 7); bits above the modulation order are zero.
    localparam logic [639:0] SLOPE = {
        // c3
         -5'sd1,  -5'sd1,   5'sd1,   5'sd1,  -5'sd1,  -5'sd1,   5'sd1,   5'sd1,
          5'sd0,   5'sd0,   5'sd0,   5'sd0,   5'sd0,   5'sd0,   5'sd0,   5'sd0,
          5'sd0,   5'sd0,   5'sd0,   5'sd0,   5'sd0,   5'sd0,   5'sd0,   5'sd0,
          5'sd0,   5'sd0,   5'sd0,   5'sd0,   5'sd0,   5'sd0,   5'sd0,   5'sd0,
        // c2
         -5'sd2,  -5'sd1,  -5'sd1,  -5'sd2,   5'sd2,   5'sd1,   5'sd1,   5'sd2,
         -5'sd1,  -5'sd1,  -5'sd1,  -5'sd1,  -5'sd1,  -5'sd1,   5'sd1,   5'sd1,
          5'sd0,   5'sd0,   5'sd0,   5'sd0,   5'sd0,   5'sd0,   5'sd0,   5'sd0,
          5'sd0,   5'sd0,   5'sd0,   5'sd0,   5'sd0,   5'sd0,   5'sd0,   5'sd0,
        // c1
         -5'sd4,  -5'sd3,  -5'sd2,  -5'sd1,  -5'sd1,  -5'sd2,  -5'sd3,  -5'sd4,
         -5'sd2,  -5'sd2,  -5'sd2,  -5'sd2,  -5'sd2,  -5'sd1,  -5'sd1,  -5'sd2,
         -5'sd1,  -5'sd1,  -5'sd1,  -5'sd1,  -5'sd1,  -5'sd1,  -5'sd1,  -5'sd1,
          5'sd0,   5'sd0,   5'sd0,   5'sd0,   5'sd0,   5'sd0,   5'sd0,   5'sd0,
        // c0
          5'sd8,   5'sd7,   5'sd6,   5'sd5,   5'sd4,   5'sd3,   5'sd2,   5'sd1,
          5'sd4,   5'sd4,   5'sd4,   5'sd4,   5'sd4,   5'sd3,   5'sd2,   5'sd1,
          5'sd2,   5'sd2,   5'sd2,   5'sd2,   5'sd2,   5'sd2,   5'sd2,   5'sd1,
          5'sd1,   5'sd1,   5'sd1,   5'sd1,   5'sd1,   5'sd1,   5'sd1,   5'sd1
    };
    localparam logic [1151:0] OFFSET = {
        // c3
        -9'sd56, -9'sd56,  9'sd40,  9'sd40, -9'sd24, -9'sd24,   9'sd8,   9'sd8,
          9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,
          9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,
          9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,
        // c2
       -9'sd104, -9'sd48, -9'sd48, -9'sd88,  9'sd40,  9'sd16,  9'sd16,  9'sd24,
        -9'sd24, -9'sd24, -9'sd24, -9'sd24, -9'sd24, -9'sd24,   9'sd8,   9'sd8,
          9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,
          9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,
        // c1
       -9'sd176,-9'sd120, -9'sd72, -9'sd32, -9'sd32, -9'sd56, -9'sd72, -9'sd80,
        -9'sd40, -9'sd40, -9'sd40, -9'sd40, -9'sd40, -9'sd16, -9'sd16, -9'sd24,
         -9'sd8,  -9'sd8,  -9'sd8,  -9'sd8,  -9'sd8,  -9'sd8,  -9'sd8,  -9'sd8,
          9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,
        // c0
        9'sd224, 9'sd168, 9'sd120,  9'sd80,  9'sd48,  9'sd24,   9'sd8,   9'sd0,
         9'sd48,  9'sd48,  9'sd48,  9'sd48,  9'sd48,  9'sd24,   9'sd8,   9'sd0,
          9'sd8,   9'sd8,   9'sd8,   9'sd8,   9'sd8,   9'sd8,   9'sd8,   9'sd0,
          9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0,   9'sd0
    };

    // Gains of the current bundle
    logic [63:0] gain_q;
    logic        gain_clock;

    tmd_clock_gate gain_gate (
        .clk         (clk),
        .enable      (slot == 3'd0 && demap_first),
        .test_enable (scan_en),
        .gated_clk   (gain_clock)
    );

    always_ff @(posedge gain_clock) begin
        gain_q <= gains;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            gains_loaded <= 1'b0;
        end else begin
            gains_loaded <= slot == 3'd0 && demap_first;
        end
    end

    // Layer of each word, from the mask
    logic [3:0] layer_mask;
    logic [1:0] layer;

    assign layer_mask = slot[1] ? ~cfg_mask : cfg_mask;
    assign layer = slot[0]
        ? {layer_mask[3] | layer_mask[2], layer_mask[3] | (~layer_mask[2] & layer_mask[1])}
        : {~layer_mask[0] & ~layer_mask[1], ~layer_mask[0] & (layer_mask[1] | ~layer_mask[2])};

    // Stage 1: read
    logic [27:0] x_q;
    logic [1:0]  layer1_q;

    always_ff @(posedge clk) begin
        x_q <= demap_data;
        layer1_q <= layer;
    end

    // Stage 2: piece lookup
    logic [1:0]  modulation;
    logic [13:0] x2_q [2];
    logic [13:0] magnitude2_q [2];
    logic [4:0]  slope2_q [2][4];
    logic [8:0]  offset2_q [2][4];
    logic [1:0]  layer2_q;

    assign modulation = cfg_mod[2*layer1_q +: 2];

    for (genvar d = 0; d < 2; d++) begin : lookup
        logic [13:0] x;
        logic [13:0] magnitude;
        logic [2:0]  piece;

        assign x = x_q[14*d +: 14];
        assign magnitude = x[13] ? 14'(-x) : x;
        assign piece = magnitude[13:12] != 2'b00 ? 3'd7 : magnitude[11:9];

        for (genvar c = 0; c < 4; c++) begin : bits
            logic [6:0] index;
            logic [8:0] offset;

            assign index = {2'(c), modulation, piece};

            if (c == 0) begin : sign
                assign offset = x[13] ? 9'(-OFFSET[9*index +: 9]) : OFFSET[9*index +: 9];
            end else begin : magnitude_only
                assign offset = OFFSET[9*index +: 9];
            end

            always_ff @(posedge clk) begin
                slope2_q[d][c] <= SLOPE[5*index +: 5];
                offset2_q[d][c] <= offset;
            end
        end

        always_ff @(posedge clk) begin
            x2_q[d] <= x;
            magnitude2_q[d] <= magnitude;
        end
    end

    always_ff @(posedge clk) begin
        layer2_q <= layer1_q;
    end

    // Stage 3: raw LLR
    logic signed [16:0] raw3_q [2][4];
    logic [15:0]        gain3_q;
    logic [1:0]         layer3_q;

    for (genvar d = 0; d < 2; d++) begin : linear
        for (genvar c = 0; c < 4; c++) begin : bits
            logic signed [14:0] v;
            logic signed [19:0] raw;

            if (c == 0) begin : sign
                assign v = 15'(signed'(x2_q[d]));
            end else begin : magnitude_only
                assign v = {1'b0, magnitude2_q[d]};
            end

            assign raw = signed'(slope2_q[d][c]) * v - 20'(signed'({offset2_q[d][c], 6'd0}));

            always_ff @(posedge clk) begin
                raw3_q[d][c] <= raw[16:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        gain3_q <= gain_q[16*layer2_q +: 16];
        layer3_q <= layer2_q;
    end

    // Stage 4: gain products of each byte
    logic signed [24:0] high4_q [2][4];
    logic signed [24:0] low4_q [2][4];
    logic [1:0]         layer4_q;

    for (genvar d = 0; d < 2; d++) begin : scale
        for (genvar c = 0; c < 4; c++) begin : bits
            always_ff @(posedge clk) begin
                high4_q[d][c] <= raw3_q[d][c] * signed'({1'b0, gain3_q[15:8]});
                low4_q[d][c] <= raw3_q[d][c] * signed'({1'b0, gain3_q[7:0]});
            end
        end
    end

    always_ff @(posedge clk) begin
        layer4_q <= layer3_q;
    end

    // Stage 5: full product over 2^15
    logic signed [17:0] scaled5_q [2][4];
    logic [1:0]         layer5_q;

    for (genvar d = 0; d < 2; d++) begin : sum
        for (genvar c = 0; c < 4; c++) begin : bits
            logic signed [32:0] product;

            assign product = (33'(high4_q[d][c]) <<< 8) + 33'(low4_q[d][c]);

            always_ff @(posedge clk) begin
                scaled5_q[d][c] <= product[32:15];
            end
        end
    end

    always_ff @(posedge clk) begin
        layer5_q <= layer4_q;
    end

    // Stage 6: exponent, rounding and clamp
    // The shifted value is floor(P / 2^(15+e)), so adding 1 and halving rounds it as
    // specified. Clamping it to -63..62 first yields exactly the -31..31 clamp.
    logic [3:0]   exponent;
    logic [47:0]  llrs;
    logic [191:0] word_q;

    assign exponent = cfg_exp[4*layer5_q +: 4];

    for (genvar d = 0; d < 2; d++) begin : round
        for (genvar c = 0; c < 4; c++) begin : bits
            logic signed [17:0] shifted;
            logic signed [6:0]  clamped;
            logic signed [6:0]  rounded;

            assign shifted = scaled5_q[d][c] >>> exponent;
            assign clamped = shifted > 18'sd62 ? 7'sd62 : shifted < -18'sd63 ? -7'sd63 : shifted[6:0];
            assign rounded = (clamped + 7'sd1) >>> 1;
            assign llrs[6*(2*c+d) +: 6] = rounded[5:0];
        end
    end

    // The words read again in slots 4 and 5 land at the ends of slots 3 and 4 of the
    // next frame, as llr_word is taken or later, and before the next subcarrier's own.
    for (genvar l = 0; l < 4; l++) begin : gather
        logic layer_clock;

        tmd_clock_gate layer_gate (
            .clk         (clk),
            .enable      (layer5_q == l),
            .test_enable (scan_en),
            .gated_clk   (layer_clock)
        );

        always_ff @(posedge layer_clock) begin
            word_q[48*l +: 48] <= llrs;
        end
    end

    assign llr_word = word_q;

    // The last layer is gathered in slot 2 of the next frame
    logic pending_valid_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            pending_valid_q <= 1'b0;
        end else if (slot == 3'd3) begin
            pending_valid_q <= demap_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            llr_we <= 1'b0;
        end else begin
            llr_we <= slot == 3'd2 && pending_valid_q;
        end
    end

endmodule
