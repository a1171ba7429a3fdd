// Tomintoul-MD top: edge units, sequencer, register file, lanes, combiner and demapper
module tomintoul #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,

    input  logic         smp_valid,
    input  logic         smp_header,
    input  logic [95:0]  smp_data,
    output logic         smp_ready,

    input  logic         coef_valid,
    input  logic         coef_last,
    input  logic [127:0] coef_data,
    output logic         coef_ready,

    output logic         llr_valid,
    output logic [191:0] llr_data,
    output logic [3:0]   llr_slot,
    input  logic         llr_ready
);

    logic                reset;
    logic                reset_early;

    // Sequencer
    logic [2:0]          slot;
    logic [1:0]          lane_context;
    logic [1:0]          demap_context;
    logic [1:0]          demap_word;
    logic [1:0]          wr0_context;
    logic                wr1_low;
    logic                wr1_high;
    logic [1:0]          wr1_context;
    logic [1:0]          wr1_word;
    logic                load_w1;
    logic                load_h;
    logic                load_w2;
    logic                demap_valid;
    logic                demap_first;

    // Unpacker and coefficient memory
    logic                fetch;
    logic [6:0]          fetch_bundle;
    logic                release_table;
    logic                use_full;
    logic [6:0]          use_bundles;
    logic                use_bad;
    logic                word_ready;
    logic [639:0]        coef_word;
    logic                room;
    logic                reserve;
    logic                wr0_en;
    logic [111:0]        wr0_data;
    logic                admit;
    logic                admit_first;
    logic [3:0]          cfg_mask;
    logic [7:0]          cfg_mod;
    logic [15:0]         cfg_exp;

    // Datapath
    logic [111:0]        lane_data;
    logic [27:0]         demap_data;
    logic [9:0]          decision0;
    logic [9:0]          decision1;
    logic [LANES*27-1:0] product_real;
    logic [LANES*27-1:0] product_imag;
    logic [LANES*28-1:0] residual;
    logic [111:0]        wr1_low_data;
    logic [27:0]         wr1_word_data;
    logic                gains_loaded;
    logic                llr_we;
    logic [191:0]        llr_word;
    logic [3:0]          slot_number;

    // Scan chains are stitched in the layout
    assign scan_out = 8'd0;

    tmd_reset_sync u_reset_sync (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .reset       (reset),
        .reset_early (reset_early)
    );

    tmd_unpacker u_unpacker (
        .clk           (clk),
        .reset         (reset),
        .reset_early   (reset_early),
        .scan_en       (scan_en),
        .smp_valid     (smp_valid),
        .smp_header    (smp_header),
        .smp_data      (smp_data),
        .smp_ready     (smp_ready),
        .slot          (slot),
        .fetch         (fetch),
        .fetch_bundle  (fetch_bundle),
        .release_table (release_table),
        .use_full      (use_full),
        .use_bundles   (use_bundles),
        .use_bad       (use_bad),
        .word_ready    (word_ready),
        .room          (room),
        .reserve       (reserve),
        .gains_loaded  (gains_loaded),
        .llr_we        (llr_we),
        .slot_number   (slot_number),
        .wr0_en        (wr0_en),
        .wr0_data      (wr0_data),
        .admit         (admit),
        .admit_first   (admit_first),
        .cfg_mask      (cfg_mask),
        .cfg_mod       (cfg_mod),
        .cfg_exp       (cfg_exp)
    );

    tmd_coef_mem u_coef_mem (
        .clk           (clk),
        .reset         (reset),
        .reset_early   (reset_early),
        .scan_en       (scan_en),
        .coef_valid    (coef_valid),
        .coef_last     (coef_last),
        .coef_data     (coef_data),
        .coef_ready    (coef_ready),
        .fetch         (fetch),
        .fetch_bundle  (fetch_bundle),
        .release_table (release_table),
        .use_full      (use_full),
        .use_bundles   (use_bundles),
        .use_bad       (use_bad),
        .word_ready    (word_ready),
        .coef_word     (coef_word)
    );

    tmd_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk           (clk),
        .reset         (reset),
        .admit         (admit),
        .admit_first   (admit_first),
        .slot          (slot),
        .frame         (),
        .lane_context  (lane_context),
        .demap_context (demap_context),
        .demap_word    (demap_word),
        .wr0_context   (wr0_context),
        .wr1_low       (wr1_low),
        .wr1_high      (wr1_high),
        .wr1_context   (wr1_context),
        .wr1_word      (wr1_word),
        .load_w1       (load_w1),
        .load_h        (load_h),
        .load_w2       (load_w2),
        .demap_valid   (demap_valid),
        .demap_first   (demap_first)
    );

    tmd_regfile u_regfile (
        .clk           (clk),
        .scan_en       (scan_en),
        .wr0_en        (wr0_en),
        .wr0_context   (wr0_context),
        .wr0_data      (wr0_data),
        .wr1_low       (wr1_low),
        .wr1_high      (wr1_high),
        .wr1_context   (wr1_context),
        .wr1_word      (wr1_word),
        .wr1_low_data  (wr1_low_data),
        .wr1_word_data (wr1_word_data),
        .lane_context  (lane_context),
        .lane_data     (lane_data),
        .demap_context (demap_context),
        .demap_word    (demap_word),
        .demap_data    (demap_data)
    );

    // Lane a takes antenna a and SRAM a's slice of the read register
    for (genvar a = 0; a < LANES; a++) begin : g_lane
        tmd_lane u_lane (
            .clk          (clk),
            .scan_en      (scan_en),
            .slot         (slot),
            .load_w1      (load_w1),
            .load_h       (load_h),
            .load_w2      (load_w2),
            .coef_vector  ({coef_word[512+16*a+15:512+16*a], coef_word[128*a+127:128*a]}),
            .read_data    (lane_data[28*a+27:28*a]),
            .decision0    (decision0),
            .decision1    (decision1),
            .product_real (product_real[27*a+26:27*a]),
            .product_imag (product_imag[27*a+26:27*a]),
            .residual     (residual[28*a+27:28*a])
        );
    end

    tmd_combine #(
        .LANES (LANES)
    ) u_combine (
        .clk           (clk),
        .scan_en       (scan_en),
        .slot          (slot),
        .cfg_mask      (cfg_mask),
        .cfg_mod       (cfg_mod),
        .product_real  (product_real),
        .product_imag  (product_imag),
        .residual      (residual),
        .decision0     (decision0),
        .decision1     (decision1),
        .wr1_low_data  (wr1_low_data),
        .wr1_word_data (wr1_word_data)
    );

    tmd_demapper u_demapper (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .slot         (slot),
        .demap_valid  (demap_valid),
        .demap_first  (demap_first),
        .demap_data   (demap_data),
        .cfg_mask     (cfg_mask),
        .cfg_mod      (cfg_mod),
        .cfg_exp      (cfg_exp),
        .gains        (coef_word[639:576]),
        .gains_loaded (gains_loaded),
        .llr_we       (llr_we),
        .llr_word     (llr_word)
    );

    tmd_softbit_buf u_softbit_buf (
        .clk         (clk),
        .reset       (reset),
        .reset_early (reset_early),
        .scan_en     (scan_en),
        .llr_we      (llr_we),
        .llr_word    (llr_word),
        .slot_number (slot_number),
        .reserve     (reserve),
        .room        (room),
        .llr_valid   (llr_valid),
        .llr_data    (llr_data),
        .llr_slot    (llr_slot),
        .llr_ready   (llr_ready)
    );

endmodule
