// MAC lane for one antenna. Each cycle it registers one coefficient and one
// operand chosen by the slot (W1 rows on the samples, H columns on the two
// decisions, W2 rows on the residual) and multiplies them in two stages. The
// regeneration products are subtracted from four times the sample, and the
// rounded, saturated residual is presented for write port 1 in slot 1.
module tmd_lane (
    input  logic         clk,
    input  logic         scan_en,
    input  logic [2:0]   slot,
    input  logic         load_w1,
    input  logic         load_h,
    input  logic         load_w2,
    input  logic [143:0] coef_vector,
    input  logic [27:0]  read_data,
    input  logic [9:0]   decision0,
    input  logic [9:0]   decision1,
    output logic [26:0]  product_real,
    output logic [26:0]  product_imag,
    output logic [27:0]  residual
);

    // Coefficients, one gate per phase
    logic        w1_clk;
    logic        h_clk;
    logic        w2_clk;
    logic [47:0] w1_q;
    logic [47:0] h_q;
    logic [47:0] w2_q;

    tmd_clock_gate w1_gate (
        .clk         (clk),
        .enable      (load_w1),
        .test_enable (scan_en),
        .gated_clk   (w1_clk)
    );

    tmd_clock_gate h_gate (
        .clk         (clk),
        .enable      (load_h),
        .test_enable (scan_en),
        .gated_clk   (h_clk)
    );

    tmd_clock_gate w2_gate (
        .clk         (clk),
        .enable      (load_w2),
        .test_enable (scan_en),
        .gated_clk   (w2_clk)
    );

    always_ff @(posedge w1_clk) begin
        w1_q <= coef_vector[47:0];
    end

    always_ff @(posedge h_clk) begin
        h_q <= coef_vector[95:48];
    end

    always_ff @(posedge w2_clk) begin
        w2_q <= coef_vector[143:96];
    end

    // Multiplier inputs
    // A phase's first slot of a new bundle takes its coefficient straight from
    // the read register, in the same cycle as the phase register loads.
    logic [23:0] coefficient;
    logic [27:0] operand;
    logic [23:0] coefficient_q;
    logic [27:0] operand_q;
    logic [27:0] sample_q;

    always_comb begin
        case (slot)
            3'd0:    coefficient = load_w1 ? coef_vector[23:0] : w1_q[23:0];
            3'd1:    coefficient = w1_q[47:24];
            3'd2:    coefficient = load_h ? coef_vector[71:48] : h_q[23:0];
            3'd3:    coefficient = h_q[47:24];
            3'd4:    coefficient = load_w2 ? coef_vector[119:96] : w2_q[23:0];
            default: coefficient = w2_q[47:24];
        endcase
    end

    always_comb begin
        case (slot)
            3'd2:    operand = {{9{decision0[9]}}, decision0[9:5], {9{decision0[4]}}, decision0[4:0]};
            3'd3:    operand = {{9{decision1[9]}}, decision1[9:5], {9{decision1[4]}}, decision1[4:0]};
            default: operand = read_data;
        endcase
    end

    always_ff @(posedge clk) begin
        coefficient_q <= coefficient;
        operand_q <= operand;
    end

    logic sample_clock;

    tmd_clock_gate sample_gate (
        .clk         (clk),
        .enable      (slot == 3'd2),
        .test_enable (scan_en),
        .gated_clk   (sample_clock)
    );

    always_ff @(posedge sample_clock) begin
        sample_q <= read_data;
    end

    // Complex multiply
    logic signed [11:0] coefficient_re;
    logic signed [11:0] coefficient_im;
    logic signed [13:0] operand_re;
    logic signed [13:0] operand_im;
    logic signed [25:0] re_re_q;
    logic signed [25:0] im_im_q;
    logic signed [25:0] re_im_q;
    logic signed [25:0] im_re_q;

    assign coefficient_re = coefficient_q[11:0];
    assign coefficient_im = coefficient_q[23:12];
    assign operand_re = operand_q[13:0];
    assign operand_im = operand_q[27:14];

    always_ff @(posedge clk) begin
        re_re_q <= coefficient_re * operand_re;
        im_im_q <= coefficient_im * operand_im;
        re_im_q <= coefficient_re * operand_im;
        im_re_q <= coefficient_im * operand_re;
    end

    always_ff @(posedge clk) begin
        product_real <= 27'(re_re_q) - 27'(im_im_q);
        product_imag <= 27'(re_im_q) + 27'(im_re_q);
    end

    // Regeneration
    // Only two sums count: 4y + 2 - H0 d0 formed in slot 5 and the H1 d1 taken off in
    // slot 0, so the residual is ready in slot 1. Each term register loads only in its
    // own slot, and the residual is read only in slot 1, so what it shows in the other
    // slots is of no use.
    logic signed [18:0] term0_real_q;
    logic signed [18:0] term0_imag_q;
    logic signed [18:0] term1_real;
    logic signed [18:0] term1_imag;
    logic [16:0]        term1_real_q;
    logic [16:0]        term1_imag_q;
    logic               term0_clock;
    logic               term1_clock;

    assign term1_real = term0_real_q - product_real[18:0];
    assign term1_imag = term0_imag_q - product_imag[18:0];

    tmd_clock_gate term0_gate (
        .clk         (clk),
        .enable      (slot == 3'd5),
        .test_enable (scan_en),
        .gated_clk   (term0_clock)
    );

    tmd_clock_gate term1_gate (
        .clk         (clk),
        .enable      (slot == 3'd0),
        .test_enable (scan_en),
        .gated_clk   (term1_clock)
    );

    always_ff @(posedge term0_clock) begin
        term0_real_q <= {{3{sample_q[13]}}, sample_q[13:0], 2'b10} - product_real[18:0];
        term0_imag_q <= {{3{sample_q[27]}}, sample_q[27:14], 2'b10} - product_imag[18:0];
    end

    always_ff @(posedge term1_clock) begin
        term1_real_q <= term1_real[18:2];
        term1_imag_q <= term1_imag[18:2];
    end

    // Residual
    function automatic logic [13:0] saturate(input logic [16:0] value);
        logic overflow;
        overflow = value[16:13] != {4{value[16]}};
        saturate = overflow ? {value[16], {13{~value[16]}}} : value[13:0];
    endfunction

    assign residual = {saturate(term1_imag_q), saturate(term1_real_q)};

endmodule
