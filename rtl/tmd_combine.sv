// Combiner: sums the lanes' complex products with the rounding constant, and in
// the next cycle saturates the sum to the filter output that write port 1
// stores beside the lanes' residuals. The registered filter output is sliced and
// clamped to the strong layer's largest level, giving decision 0 in slot 5 and
// decision 1 in slot 0.
module tmd_combine #(
    parameter int LANES = 4
) (
    input  logic                  clk,
    input  logic                  scan_en,
    input  logic [2:0]            slot,
    input  logic [3:0]            cfg_mask,
    input  logic [7:0]            cfg_mod,
    input  logic [LANES*27-1:0]   product_real,
    input  logic [LANES*27-1:0]   product_imag,
    input  logic [LANES*28-1:0]   residual,
    output logic [9:0]            decision0,
    output logic [9:0]            decision1,
    output logic [111:0]          wr1_low_data,
    output logic [27:0]           wr1_word_data
);

    // Adder tree with rounding
    logic signed [28:0] sum_real;
    logic signed [28:0] sum_imag;
    logic [18:0]        sum_real_q;
    logic [18:0]        sum_imag_q;

    always_comb begin
        sum_real = 29'sd512;
        sum_imag = 29'sd512;
        for (int a = 0; a < LANES; a++) begin
            sum_real = sum_real + 29'(signed'(product_real[27*a +: 27]));
            sum_imag = sum_imag + 29'(signed'(product_imag[27*a +: 27]));
        end
    end

    always_ff @(posedge clk) begin
        sum_real_q <= sum_real[28:10];
        sum_imag_q <= sum_imag[28:10];
    end

    // Filter output
    function automatic logic [13:0] saturate(input logic [18:0] value);
        logic overflow;
        overflow = value[18:13] != {6{value[18]}};
        saturate = overflow ? {value[18], {13{~value[18]}}} : value[13:0];
    endfunction

    logic [27:0] filter_out;
    logic [27:0] filter_q;

    assign filter_out = {saturate(sum_imag_q), saturate(sum_real_q)};

    always_ff @(posedge clk) begin
        filter_q <= filter_out;
    end

    assign wr1_word_data = filter_out;
    assign wr1_low_data = residual;

    // Largest level, 1 to 15
    function automatic logic [3:0] largest_level(input logic [1:0] modulation);
        largest_level = {&modulation, modulation[1], |modulation, 1'b1};
    endfunction

    logic [1:0] layer_s0;
    logic [1:0] layer_s1;
    logic [3:0] limit0;
    logic [3:0] limit1;

    // Strong layers, the set bits of the mask
    assign layer_s0 = {~cfg_mask[0] & ~cfg_mask[1], ~cfg_mask[0] & (cfg_mask[1] | ~cfg_mask[2])};
    assign layer_s1 = {cfg_mask[3] | cfg_mask[2], cfg_mask[3] | (~cfg_mask[2] & cfg_mask[1])};
    assign limit0 = largest_level(cfg_mod[2*layer_s0 +: 2]);
    assign limit1 = largest_level(cfg_mod[2*layer_s1 +: 2]);

    // Slicer: 2 floor(z / 512) + 1, clamped to the largest level
    function automatic logic [4:0] slice(input logic [13:0] z, input logic [3:0] limit);
        logic signed [5:0] level;
        logic signed [5:0] top;
        level = {z[13:9], 1'b1};
        top = {2'b00, limit};
        if (level > top) begin
            slice = top[4:0];
        end else if (level < -top) begin
            slice = 5'(-top);
        end else begin
            slice = level[4:0];
        end
    endfunction

    // Decisions, one gate each
    logic decision0_clock;
    logic decision1_clock;

    tmd_clock_gate decision0_gate (
        .clk         (clk),
        .enable      (slot == 3'd5),
        .test_enable (scan_en),
        .gated_clk   (decision0_clock)
    );

    tmd_clock_gate decision1_gate (
        .clk         (clk),
        .enable      (slot == 3'd0),
        .test_enable (scan_en),
        .gated_clk   (decision1_clock)
    );

    always_ff @(posedge decision0_clock) begin
        decision0 <= {slice(filter_q[27:14], limit0), slice(filter_q[13:0], limit0)};
    end

    always_ff @(posedge decision1_clock) begin
        decision1 <= {slice(filter_q[27:14], limit1), slice(filter_q[13:0], limit1)};
    end

endmodule
