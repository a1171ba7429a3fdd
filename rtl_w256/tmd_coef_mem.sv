// Two SRAM pairs of 256 bits and the 128-bit SRAM 4 hold two coefficient tables
// of up to 69 bundles, table A at addresses 0 to 68 and table B at 128 to 196.
// Beats arrive through a two-entry skid, and the beat of lane 0 or 2 waits in a
// hold register until the beat of its partner lane writes the pair whole. The
// unpacker reads whole bundles of the use table into clock-gated read registers,
// and a read takes the SRAMs for its cycle while the waiting beat stays in the skid.
module tmd_coef_mem (
    input  logic         clk,
    input  logic         reset,
    input  logic         reset_early,
    input  logic         scan_en,

    // Coefficient port
    input  logic         coef_valid,
    input  logic         coef_last,
    input  logic [127:0] coef_data,
    output logic         coef_ready,

    // Unpacker
    input  logic         fetch,
    input  logic [6:0]   fetch_bundle,
    input  logic         release_table,
    output logic         use_full,
    output logic [6:0]   use_bundles,
    output logic         use_bad,
    output logic         word_ready,
    output logic [639:0] coef_word
);

    localparam int MAX_BUNDLES = 69;

    // Skid buffer, whose head register drives the write bus
    logic         head_valid;
    logic         head_last;
    logic [127:0] head_data;
    logic         spare_valid;
    logic         spare_last;
    logic [127:0] spare_data;
    logic         pop;
    logic [1:0]   held;
    logic [1:0]   held_bound;
    logic         arrival;

    // Tables
    logic         fill_table;
    logic         use_table;
    logic [1:0]   full;
    logic [6:0]   bundles [2];
    logic [1:0]   bad;
    logic [1:0]   full_next;
    logic         fill_next;
    logic [2:0]   beat;
    logic [6:0]   bundle;
    logic         discard;
    logic         write;
    logic         bundle_done;

    // SRAM side
    logic         read;
    logic [6:0]   read_bundle;
    logic [7:0]   address;
    logic [127:0] held_word;
    logic [255:0] pair_data [2];
    logic [127:0] gain_data;
    logic         read_pending;
    logic         gain_clock;
    logic [127:0] gain_word;

    // Beat acceptance
    assign discard = bundle == MAX_BUNDLES[6:0];
    assign pop = head_valid && !full[fill_table] && (discard || !read);
    assign write = pop && !discard;
    assign bundle_done = beat == 3'd4;

    // Table state after this cycle
    always_comb begin
        full_next = full;
        if (pop && head_last) begin
            full_next[fill_table] = 1'b1;
        end
        if (release_table) begin
            full_next[use_table] = 1'b0;
        end
    end

    assign fill_next = fill_table ^ (pop && head_last);

    // Ready is computed as if a beat arrives at every edge where ready is high,
    // which keeps coef_valid out of the ready flop's logic.
    assign held = {1'b0, head_valid} + {1'b0, spare_valid};
    assign held_bound = held - {1'b0, pop} + {1'b0, coef_ready};

    always_ff @(posedge clk) begin
        if (reset_early) begin
            coef_ready <= 1'b0;
        end else if (reset) begin
            coef_ready <= 1'b1;
        end else begin
            coef_ready <= !full_next[fill_next] && held_bound <= 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (!head_valid || pop) begin
            head_valid <= spare_valid || (coef_valid && coef_ready);
            spare_valid <= spare_valid && coef_valid && coef_ready;
        end else begin
            spare_valid <= spare_valid || (coef_valid && coef_ready);
        end
    end

    // The head loads only when a beat moves into it. An empty head that followed
    // the port would toggle the SRAMs' write bus in every idle cycle, and it is
    // never written to an SRAM.
    assign arrival = spare_valid || (coef_valid && coef_ready);

    always_ff @(posedge clk) begin
        if ((!head_valid || pop) && arrival) begin
            head_last <= spare_valid ? spare_last : coef_last;
            head_data <= spare_valid ? spare_data : coef_data;
        end
    end

    always_ff @(posedge clk) begin
        if (coef_ready && (spare_valid || (head_valid && !pop))) begin
            spare_last <= coef_last;
            spare_data <= coef_data;
        end
    end

    // Beat and bundle counters and table state
    // A table that ran past 69 bundles keeps its bundle count at 69, so discard
    // stays set until its coef_last and marks the table bad.
    always_ff @(posedge clk) begin
        if (reset) begin
            beat <= 3'd0;
            bundle <= 7'd0;
            fill_table <= 1'b0;
            use_table <= 1'b0;
            full <= 2'b00;
            bad <= 2'b00;
        end else begin
            full <= full_next;
            fill_table <= fill_next;
            if (pop && head_last) begin
                beat <= 3'd0;
                bundle <= 7'd0;
                bundles[fill_table] <= bundle + {6'd0, bundle_done && !discard};
                bad[fill_table] <= !bundle_done || discard;
            end else if (pop && bundle_done) begin
                beat <= 3'd0;
                bundle <= bundle + {6'd0, !discard};
            end else if (pop) begin
                beat <= beat + 3'd1;
            end
            if (release_table) begin
                use_table <= !use_table;
            end
        end
    end

    assign use_full = full[use_table];
    assign use_bundles = bundles[use_table];
    assign use_bad = bad[use_table];

    // Bundle reads start a cycle after the request, so the unpacker's decision
    // does not reach the SRAM pins and the skid in the same cycle.
    always_ff @(posedge clk) begin
        if (reset) begin
            read <= 1'b0;
        end else begin
            read <= fetch;
        end
    end

    always_ff @(posedge clk) begin
        read_bundle <= fetch_bundle;
    end

    // SRAM address
    assign address = read ? {use_table, read_bundle} : {fill_table, bundle};

    // Hold register for the beats of lanes 0 and 2
    // It has no valid flag. A held beat whose table ends before its partner
    // arrives is simply never written, since only the partner's beat writes a pair.
    always_ff @(posedge clk) begin
        if (write && (beat == 3'd0 || beat == 3'd2)) begin
            held_word <= head_data;
        end
    end

    // Pairs, each with its gated read register
    for (genvar p = 0; p < 2; p++) begin : g_pair
        logic         pair_write;
        logic         pair_clock;
        logic [255:0] slice;

        assign pair_write = write && beat == 3'(2 * p + 1);

        tmd_sram_256x256 u_sram (
            .clk   (clk),
            .ce    (read || pair_write),
            .we    (pair_write),
            .addr  (address),
            .wdata ({head_data, held_word}),
            .rdata (pair_data[p])
        );

        tmd_clock_gate u_gate (
            .clk         (clk),
            .enable      (read_pending),
            .test_enable (scan_en),
            .gated_clk   (pair_clock)
        );

        always_ff @(posedge pair_clock) begin
            slice <= pair_data[p];
        end

        assign coef_word[256*p+255:256*p] = slice;
    end

    // SRAM 4 and its read register
    tmd_sram_256x128 u_sram4 (
        .clk   (clk),
        .ce    (read || (write && bundle_done)),
        .we    (write && bundle_done),
        .addr  (address),
        .wdata (head_data),
        .rdata (gain_data)
    );

    tmd_clock_gate u_gate4 (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (gain_clock)
    );

    always_ff @(posedge gain_clock) begin
        gain_word <= gain_data;
    end

    assign coef_word[639:512] = gain_word;

    // Word ready, a cycle after the read
    always_ff @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
            word_ready <= 1'b0;
        end else begin
            read_pending <= read;
            if (fetch) begin
                word_ready <= 1'b0;
            end else if (read_pending) begin
                word_ready <= 1'b1;
            end
        end
    end

endmodule
